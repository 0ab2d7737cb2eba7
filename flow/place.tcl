# Global placement
source flow/common.tcl
load_stage taps

# A level may fence groups of registers into boxes (place_regions: name, box in um, name
# patterns). The placer keeps each group inside its box and every other cell outside it, and the
# fences stay in the database until the detailed placement (flow/detail.tcl).
if {[info exists place_regions]} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach {name box patterns} $place_regions {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    lassign [lmap v $box {expr {round($v * $dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [[ord::get_db_block] getInsts] {
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          $group addInst $inst
          incr members
          break
        }
      }
    }
    puts "place region $name: $members instances in $box um"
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
save_stage global
