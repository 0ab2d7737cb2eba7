# Global route, with repair on the global routes where the level asks for it
source flow/common.tcl
set ::clock_tree_built 1
load_stage_corners cts
set block [ord::get_db_block]

# Global route
# Congestion is judged here. The router repairs overflow for a number of rounds and leaves the
# rest in place, and the stage stops when more than route_overflow_limit tracks are left over, so
# detailed routing starts only on a design with at most a few local hot spots. The router writes
# its report only when overflow is left.
if {![info exists route_overflow_limit]} {
  set route_overflow_limit 0
}
if {![info exists route_congestion_iterations]} {
  set route_congestion_iterations 100
}
proc count_overflow {report} {
  set overflow 0
  if {[file exists $report]} {
    set stream [open $report]
    foreach line [split [read $stream] \n] {
      if {[string match *capacity:* $line]} {
        if {![regexp {overflow:(\d+)} $line -> count]} {
          error "unread line in $report: $line"
        }
        incr overflow $count
      }
    }
    close $stream
  }
  return $overflow
}

proc route_nets {report} {
  file delete $report
  global_route -congestion_iterations $::route_congestion_iterations -allow_congestion \
    -congestion_report_file $report -verbose
  return [count_overflow $report]
}

# Clock nets first
# A level may route its clock nets alone before the signals (route_clock_first). Each clock wire
# guide then holds one track of its layer under an obstruction while the signals are routed, so
# that the signals' congestion rounds cannot push the tree's nets onto detours. The router
# rewrites the guides only of the nets that it routes, so the clock guides stay as the clock
# pass left them. Both passes' segments are read back at the end, since the router would
# otherwise hold only the signals' routes, and the session's parasitics would leave out the
# clock wires.
if {![info exists route_clock_first]} {
  set route_clock_first 0
}
proc route_clock_nets {report} {
  set block [ord::get_db_block]
  set clock_nets [sta::find_all_clk_nets]
  set clock_names [dict create]
  foreach net $clock_nets {
    dict set clock_names [$net getName] 1
  }
  set signal_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $clock_names [$net getName]]} {
      lappend signal_nets $net
    }
  }
  set base [file rootname $report]

  # Clock pass
  foreach net $signal_nets {
    $net setSpecial
  }
  set clock_overflow [route_nets $base.clock.rpt]
  write_global_route_segments $base.clock.segments

  # Clock guides held
  # Guides in the same row or column of gcells on a layer take neighbouring tracks.
  set obstructions {}
  set taken [dict create]
  foreach net $clock_nets {
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      if {$layer ne [$guide getViaLayer]} continue
      set box [$guide getBox]
      set grid [$block findTrackGrid $layer]
      set pitch [$layer getPitch]
      set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
      if {$horizontal} {
        set low [$box yMin]
        set high [$box yMax]
        set origin [lindex [$grid getGridPatternY 0] 0]
      } else {
        set low [$box xMin]
        set high [$box xMax]
        set origin [lindex [$grid getGridPatternX 0] 0]
      }
      set line "[$layer getName] $low"
      dict incr taken $line
      set count [dict get $taken $line]
      set shift [expr {$count % 2 ? $count / 2 : -$count / 2}]
      set track [expr {$origin + (($low + $high) / 2 - $origin) / $pitch * $pitch + $shift * $pitch}]
      if {$track - $pitch / 2 < $low || $track + $pitch / 2 > $high} continue
      if {$horizontal} {
        set rect [list [$box xMin] [expr {$track - $pitch / 2}] [$box xMax] [expr {$track + $pitch / 2}]]
      } else {
        set rect [list [expr {$track - $pitch / 2}] [$box yMin] [expr {$track + $pitch / 2}] [$box yMax]]
      }
      lappend obstructions [odb::dbObstruction_create $block $layer {*}$rect]
    }
  }

  # Signal pass
  foreach net $signal_nets {
    $net clearSpecial
  }
  foreach net $clock_nets {
    $net setSpecial
  }
  set overflow [route_nets $report]
  write_global_route_segments $base.signal.segments

  # Normal nets again
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  foreach net $clock_nets {
    $net clearSpecial
  }
  set stream [open $base.segments w]
  foreach part {clock signal} {
    set part_stream [open $base.$part.segments]
    puts -nonewline $stream [read $part_stream]
    close $part_stream
    file delete $base.$part.segments
  }
  close $stream
  read_global_route_segments $base.segments
  file delete $base.segments
  puts [format "clock nets: %d routed first, %d tracks over, %d guides held" \
    [llength $clock_nets] $clock_overflow [llength $obstructions]]
  return [expr {$clock_overflow + $overflow}]
}

proc route_globally {report} {
  if {$::route_clock_first} {
    set overflow [route_clock_nets $report]
  } else {
    set overflow [route_nets $report]
  }
  puts "global route: $overflow tracks over capacity, at most $::route_overflow_limit allowed"
  if {$overflow > $::route_overflow_limit} {
    error "global route left $overflow tracks over capacity"
  }
}

# Clock nets start at clock_min_layer (default M4); a level may raise it to the layer that the
# clock wire estimate uses (flow/common.tcl).
if {![info exists clock_min_layer]} {
  set clock_min_layer M4
}
set_routing_layers -signal M2-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment M2-$max_layer $route_adjustment
# A level may reserve more of a layer within a region (route_region_adjustments: box in um,
# layer and fraction).
if {[info exists route_region_adjustments]} {
  foreach {box layer adjustment} $route_region_adjustments {
    set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
  }
}
file mkdir $out/reports
route_globally $out/reports/congestion.rpt
estimate_parasitics -global_routing
report_corners groute.before.func

# Repair on the global routes
# A level may leave the repairs to the ECO stage, where the parasitics are extracted. After the
# repairs the design is routed again, either from scratch or, with route_changed_nets_only, only
# the nets that the repairs and the legalizer changed, so that every other net keeps its first
# route. The incremental route of the top once stopped here (GRT-0228) when setup and hold were
# repaired on the global routes as well.
if {![info exists route_repairs]} {
  set route_repairs {design setup hold}
}
if {![info exists route_changed_nets_only]} {
  set route_changed_nets_only 0
}
if {[llength $route_repairs]} {
  if {"design" in $route_repairs} {
    # A level may repair slew, capacitance and fanout here with the scan controls free, as the
    # placement's repair does (flow/repair.tcl): held at 0 by case analysis, the scan enable
    # tree's nets are constant, and the resizer leaves them as the placement estimated them.
    if {[info exists route_design_scan_free] && $route_design_scan_free} {
      set test_controls [get_ports {scan_en test_mode}]
      unset_case_analysis $test_controls
      repair_design
      set_case_analysis 0 $test_controls
    } else {
      repair_design
    }
  }
  if {"setup" in $route_repairs} {
    repair_timing -setup -setup_margin 0 -repair_tns 100
  }
  if {"hold" in $route_repairs} {
    repair_hold $hold_margin
  }
  if {$route_changed_nets_only} {
    # The repairs route the nets that they change themselves, so the incremental route opens only
    # after them, for the cells that the legalizer moves.
    global_route -start_incremental -allow_congestion
    detailed_placement
    global_connect
    set report $out/reports/congestion.repaired.rpt
    file delete $report
    global_route -end_incremental -allow_congestion -congestion_report_file $report
    set overflow [count_overflow $report]
    puts "global route of the changed nets: $overflow tracks over capacity, at most $route_overflow_limit allowed"
    if {$overflow > $route_overflow_limit} {
      error "global route left $overflow tracks over capacity"
    }
  } else {
    detailed_placement
    global_connect
    route_globally $out/reports/congestion.repaired.rpt
  }
  estimate_parasitics -global_routing
  report_corners groute.func
}

# The database keeps the global routes as guides, so that detailed routing can start from here.
save_stage grouted
