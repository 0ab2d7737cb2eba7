# Global placement
source flow/common.tcl
load_stage taps

# A level may anchor groups of registers during global placement (place_anchors: name, the
# lower left corner in um and a column count, name patterns). The group's registers stand in a
# compact array there, 2.7 um apart along a row and every second row, fixed while the placer
# places the rest around them, and are movable again for legalization. A fence was tried first
# for the top's credit loop: the placer counts the level's whole fixed area against a region's
# own, so a fence had to be about 900 um2 for 50 um2 of registers, and it kept every other cell
# out of that area (run 025).
set anchored {}
if {[info exists place_anchors]} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach {name corner patterns} $place_anchors {
    lassign $corner x0 y0 columns
    set members {}
    foreach inst [[ord::get_db_block] getInsts] {
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          lappend members $inst
          break
        }
      }
    }
    set k 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members] {
      set x [expr {round($x0 * $dbu) + ($k % $columns) * round(2.7 * $dbu)}]
      set y [expr {round($y0 * $dbu) + ($k / $columns) * round(0.54 * $dbu)}]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend anchored $inst
      incr k
    }
    puts "place anchor $name: $k registers from $x0 $y0 um in $columns columns"
  }
}

# A level may add placer options (place_options). Routability-driven placement runs the global
# router, so it gets the route stage's layers and reserves.
set options {}
if {[info exists place_options]} {
  set options $place_options
}
if {"-routability_driven" in $options} {
  if {![info exists clock_min_layer]} {
    set clock_min_layer M4
  }
  set_routing_layers -signal M2-$max_layer -clock $clock_min_layer-$max_layer
  set_global_routing_layer_adjustment M2-$max_layer $route_adjustment
  if {[info exists route_region_adjustments]} {
    foreach {box layer adjustment} $route_region_adjustments {
      set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
    }
  }
}
global_placement -density $place_density -timing_driven {*}$options
foreach inst $anchored {
  $inst setPlacementStatus PLACED
}
save_stage global
