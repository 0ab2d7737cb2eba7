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
proc route_globally {report} {
  file delete $report
  global_route -congestion_iterations $::route_congestion_iterations -allow_congestion \
    -congestion_report_file $report -verbose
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
# The design is then routed globally once more from scratch, because the incremental router
# stopped on this block (GRT-0228). A level may leave the repairs to the ECO stage, where the
# parasitics are extracted.
if {![info exists route_repairs]} {
  set route_repairs {design setup hold}
}
if {[llength $route_repairs]} {
  if {"design" in $route_repairs} {
    repair_design
  }
  if {"setup" in $route_repairs} {
    repair_timing -setup -setup_margin 0 -repair_tns 100
  }
  if {"hold" in $route_repairs} {
    repair_hold $hold_margin
  }
  detailed_placement
  global_connect
  route_globally $out/reports/congestion.repaired.rpt
  estimate_parasitics -global_routing
  report_corners groute.func
}

# The database keeps the global routes as guides, so that detailed routing can start from here.
save_stage grouted
