# Clock arrivals at the top's tile pins, memory clock pins and credit-loop registers
# LEVEL=smap OUT=BUILD STAGE=cts|grouted|routed|final CORNER=slow|fast openroad -exit -no_init tests/clock/arrivals.tcl
# The tree stage reads placement estimates, grouted the global routes, routed and final their
# extracted SPEF. One corner is loaded a session, since a session with several mixes their
# latencies.
source flow/common.tcl
set stage $::env(STAGE)
set corner $::env(CORNER)
read_views $corner
read_db $out/$stage.odb
set ::clock_tree_built 1
read_constraints func
set_parasitics
switch $stage {
  cts {
    estimate_parasitics -placement
  }
  grouted {
    estimate_parasitics -global_routing
  }
  default {
    if {![file exists $out/$stage.spef]} {
      error "no $out/$stage.spef"
    }
    read_spef $out/$stage.spef
  }
}

# Pins
set pins {}
foreach inst [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]] {
  set master [[[ord::get_db_block] findInst $inst] getMaster]
  switch [$master getName] {
    smap_tile {
      lappend pins "tile $inst/clk"
    }
    fakeregfile_128x64 {
      if {[regexp {g_column\\?\[(\d+)\\?\]} $inst -> column] && $column % 2 == 0} {
        lappend pins "memory $inst/rclk" "memory $inst/wclk"
      }
    }
    fakeram7_64x256 {
      lappend pins "memory $inst/clk"
    }
  }
}
foreach pattern {u_credit_loop.credit[0]_reg u_credit_loop.credit[23]_reg u_credit_loop.offset[6]_reg
                 issuing_reg decision_valid_reg
                 decision_shift[0]_reg decision_shift[31]_reg} {
  set cells [get_cells -quiet $pattern]
  if {![llength $cells]} {
    set cells [get_cells -quiet [string map {u_credit_loop. {}} $pattern]]
  }
  if {![llength $cells]} {
    error "no register $pattern"
  }
  lappend pins "loop [get_full_name [lindex $cells 0]]/CLK"
}

set report $out/reports/clock_arrivals.$stage.$corner.txt
file mkdir [file dirname $report]
set stream [open $report w]
puts $stream "clock arrivals, stage $stage, corner $corner, rising, ps"
foreach entry $pins {
  lassign $entry kind name
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no pin $name"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival > 1e6} {
    error "no clock arrival at $name"
  }
  puts $stream [format "%-7s %-60s %7.1f" $kind $name $arrival]
}
close $stream
puts "wrote $report"
