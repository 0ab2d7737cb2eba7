# Block Liberty model at one corner, from the routed top
# Each corner is written from its own session with that corner's parasitics, because a model
# written with several corners loaded takes the slow corner's clock-to-output at the fast one too.
source flow/common.tcl
set corner $::env(CORNER)
set handoff $::env(HANDOFF)
read_views $corner
read_db $out/final.odb
set ::clock_tree_built 1

# Drivers stay out of the model, since it would count the SDC's clock driver into every arc, and
# the chip drives the pins with its own cells. The SDC's set_driving_cell lines are skipped.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_constraints func
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
read_spef $handoff/$design.$corner.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/$design.$corner.lib
