# Block Liberty model against timing on the routed top at the same corner
# CORNER=slow|fast [LIBERTY=FILE] LEVEL=smap OUT=build/smap THREADS=N openroad -exit -no_init SCRIPT

source flow/common.tcl
set corner $::env(CORNER)
set liberty build/handoff/$design.$corner.lib
if {[info exists ::env(LIBERTY)]} {
  set liberty $::env(LIBERTY)
}
set spef build/handoff/$design.$corner.spef

set ::failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL liberty $::corner: $message"
}

proc finish {summary} {
  if {[llength $::failures]} {
    puts "liberty $::corner: FAIL, [llength $::failures] failed, $summary"
    exit 1
  }
  puts "liberty $::corner: PASS, $summary"
  exit 0
}

foreach file [list $liberty $spef $out/final.odb] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
if {[llength $::failures]} {
  finish "nothing compared"
}

# Model arcs
# The writer puts one statement on each line. Each pin keeps its capacitance and its timing
# groups, and a line that is neither a group, an attribute nor a closing brace stops the check.
proc read_model {file} {
  set model {}
  set stack {}
  set number 0
  set in [open $file]
  while {[gets $in line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group name]} {
      lappend stack $group
      switch $group {
        pin {
          set pin $name
          dict set model $pin capacitance ""
          dict set model $pin arcs {}
        }
        timing {
          set arc {}
        }
        cell_rise - cell_fall - rise_constraint - fall_constraint {
          set table $group
          dict set arc $table {}
        }
      }
    } elseif {$line eq "\}"} {
      if {[lindex $stack end] eq "timing"} {
        dict with model $pin {
          lappend arcs $arc
        }
      }
      set stack [lrange $stack 0 end-1]
    } elseif {[regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;?$} $line -> key value]} {
      set value [string trim $value]
      if {[lindex $stack end] eq "pin" && $key eq "capacitance"} {
        dict set model $pin capacitance $value
      } elseif {[lindex $stack end] eq "timing"} {
        dict set arc $key $value
      }
    } elseif {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> key value]} {
      if {[lindex $stack end] in {cell_rise cell_fall rise_constraint fall_constraint} && $key in {index_1 values}} {
        set numbers [lmap word [split [string map {\" ""} $value] ,] {string trim $word}]
        dict set arc $table $key $numbers
      }
    } else {
      close $in
      error "$file line $number is not read: $line"
    }
  }
  close $in
  if {[llength $stack]} {
    error "$file ends inside [lindex $stack end]"
  }
  return $model
}

if {[catch {read_model $liberty} model]} {
  fail $model
  finish "nothing compared"
}

proc model_arc {pin type related} {
  if {![dict exists $::model $pin]} {
    fail "no pin $pin in the model"
    return {}
  }
  foreach arc [dict get $::model $pin arcs] {
    if {[dict exists $arc timing_type] && [dict get $arc timing_type] eq $type &&
        (![dict exists $arc related_pin] || [dict get $arc related_pin] eq $related)} {
      return $arc
    }
  }
  fail "no $type arc of $pin from $related in the model"
  return {}
}

# A scalar table, or a table along the load, read between its points and past its ends
proc table_value {arc table {load 0}} {
  if {![dict exists $arc $table values]} {
    return ""
  }
  set values [dict get $arc $table values]
  if {![dict exists $arc $table index_1]} {
    return [lindex $values 0]
  }
  set loads [dict get $arc $table index_1]
  set last [expr {[llength $loads] - 2}]
  set i 0
  while {$i < $last && $load > [lindex $loads [expr {$i + 1}]]} {
    incr i
  }
  lassign [lrange $loads $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

# Routed top, as the model was written
# The model is made without the SDC's drivers, port delays, output loads and derates, so the
# drivers are skipped and the derates removed here too. The loads stay and are added to the model's pin capacitance below.
read_views $corner
read_db $out/final.odb
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_constraints func
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
read_spef $spef
unset_timing_derate

set compared 0
set largest 0.0
set largest_item ""
proc compare {item model_ps sta_ps} {
  if {$model_ps eq "" || $sta_ps eq ""} {
    fail "$item: no figure (model '$model_ps', sta '$sta_ps')"
    return
  }
  set difference [expr {abs($model_ps - $sta_ps)}]
  set allowed [expr {max(0.01 * abs($sta_ps), 0.5)}]
  incr ::compared
  if {$difference > $::largest} {
    set ::largest $difference
    set ::largest_item $item
  }
  set line [format "%-34s model %9.3f ps  sta %9.3f ps  difference %6.3f ps (allowed %.3f)" \
    $item $model_ps $sta_ps $difference $allowed]
  if {$difference > $allowed} {
    fail $line
  } else {
    puts "  $line"
  }
}

# Input setup
# The model's setup value of an input is the worst over its endpoints of the data delay from the
# pin, less the capture clock's latency from its clock pin, plus the register's setup time, with
# no uncertainty. The worst setup path from the port gives the same three parts: its arrival at
# the endpoint less its arrival at the port (the SDC's input delay and its reference clock), the
# target clock's latency and the check's margin.
set inputs {
  cfg_req cfg_we cfg_addr[0] cfg_addr[7] cfg_wdata[0] cfg_wdata[31]
  fec_valid fec_data[0] fec_data[517] fec_data[1023] frame_start
}
foreach name $inputs {
  set port [get_ports -quiet $name]
  if {![llength $port]} {
    fail "no port $name on the top"
    continue
  }
  foreach rf {rise fall} {
    set ends [find_timing_paths -${rf}_from $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      fail "setup $name $rf: no path on the top"
      continue
    }
    set worst [lindex [lsort -real -index 0 [lmap end $ends {list [$end slack] $end}]] 0 1]
    set path [$worst path]
    set clock [get_name [$worst target_clk]]
    set sta_setup [expr {1e12 * ([$worst data_arrival_time] - [[$path start_path] arrival] \
      - [$worst target_clk_delay] + [$worst margin])}]
    set arc [model_arc $name setup_rising $clock]
    set model_setup [expr {[llength $arc] ? [table_value $arc ${rf}_constraint] : ""}]
    compare "setup $name $rf ($clock)" $model_setup $sta_setup
  }
}

# Output delay
# The model's arc is the latest arrival at the pin after the clock edge at the clock pin, as a
# table along the load. The chip's load of a pin is its capacitance in the model, which is the
# block's own wire and pins, and the outside load, here the SDC's 3 fF. The latest path to the
# port, with that load, starts at the rising edge at time 0.
set outputs {
  cfg_ack cfg_rdata[0] cfg_rdata[31] fec_ready
  sym_valid sym_mode[0] sym_mode[5] sym_data[0] sym_data[1441] sym_data[2879]
}
foreach name $outputs {
  set port [get_ports -quiet $name]
  if {![llength $port]} {
    fail "no port $name on the top"
    continue
  }
  set outside [expr {1e15 * ([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max])}]
  foreach rf {rise fall} {
    set ends [find_timing_paths -${rf}_to $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      fail "delay $name $rf: no path on the top"
      continue
    }
    set worst [lindex [lsort -real -index 0 [lmap end $ends {list [$end slack] $end}]] 0 1]
    set sta_delay [expr {1e12 * [$worst data_arrival_time]}]
    set clock [get_name [$worst target_clk]]
    set arc [model_arc $name rising_edge $clock]
    set model_delay ""
    if {[llength $arc]} {
      set load [expr {[dict get $model $name capacitance] + $outside}]
      set model_delay [table_value $arc cell_$rf $load]
    }
    compare "delay $name $rf ($clock)" $model_delay $sta_delay
  }
}

# Clock insertion
# The model's clock tree paths are the earliest and latest arrival at the registers and memory
# clock pins of the top, which report_clock_latency gives from the same session.
sta::redirect_string_begin
report_clock_latency -digits 3
set report [sta::redirect_string_end]
set latencies {}
foreach line [split $report \n] {
  if {[regexp {^Clock (\S+)$} $line -> clock_name]} continue
  if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> edge]} continue
  if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> early late]} {
    dict set latencies $clock_name $edge [list $early $late]
  }
}
foreach clock_name {clk cfg_clk} {
  foreach edge {rise fall} {
    if {![dict exists $latencies $clock_name $edge]} {
      fail "report_clock_latency gives no $edge latency of $clock_name"
      continue
    }
    lassign [dict get $latencies $clock_name $edge] early late
    foreach side {min max} sta_latency [list $early $late] {
      set arc [model_arc $clock_name ${side}_clock_tree_path ""]
      set model_latency [expr {[llength $arc] ? [table_value $arc cell_$edge] : ""}]
      compare "insertion $clock_name $side $edge" $model_latency $sta_latency
    }
  }
}

finish [format "%d figures compared, largest difference %.3f ps (%s)" $compared $largest $largest_item]
