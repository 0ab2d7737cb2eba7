# Placement gate: the checks that stop the flow (and CI) after global placement
source flow/common.tcl
read_views slow
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
read_db $::out/$stage.odb
set block [ord::get_db_block]
set failures {}

# Constraints
# A warning while the SDC is read means a name that matches nothing, or an option that was
# dropped, and an unconstrained endpoint is a path that no budget covers. Each mode is checked in
# a session of its own.
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
sta::redirect_string_begin
read_constraints $mode
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
  if {[string match "*WARNING*" $line] || [string match "*ERROR*" $line]} {
    lappend failures "$mode sdc: $line"
  }
}
# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so in shift
# the enable is freed here to let the gated registers be seen (sign-off times them as held).
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
sta::redirect_string_begin
check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -verbose
set report [string trim [sta::redirect_string_end]]
if {$report ne ""} {
  foreach line [lrange [split $report "\n"] 0 20] {
    lappend failures "$mode check_setup: $line"
  }
}

# Macros
# Each block instance is placed and fixed, lies inside the core on the manufacturing grid, and
# overlaps no other block.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  foreach value [list [$box xMin] [$box yMin]] {
    if {$value % $grid != 0} {
      lappend failures "macro $name is off the manufacturing grid"
      break
    }
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach {other others_box} $boxes {
    if {[$box xMin] < [lindex $others_box 2] && [lindex $others_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $others_box 3] && [lindex $others_box 1] < [$box yMax]} {
      lappend failures "macro $name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Supplies
# Every supply pin of every instance is on a supply net of its own kind, and each supply net
# is one connected grid.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  lappend failures "[expr {$unconnected - 10}] more supply pins are unconnected"
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    lappend failures "power grid $net_name: $message"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  error "[llength $failures] placement gate failures on $level $stage in $mode"
}
puts "placement gate passed on $level $stage in $mode"
