# Global placement
source flow/common.tcl
load_stage taps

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
