# Floorplan: outline, rows, tracks, pins and macros
source flow/common.tcl

read_physical
read_views slow
read_verilog $out/synth.v
link_design $design
read_constraints func

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

proc bus_bits {name first count} {
  set ports {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend ports [get_ports "$name\[$bit\]"]
  }
  return $ports
}

source flow/floorplan_$level.tcl
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
source flow/pins_$level.tcl

report_design_area
save_stage floorplan
