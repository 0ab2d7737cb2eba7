# Tile abstract from the routed tile: the LEF, and a Liberty model at one corner
# Each corner is written from its own session, because a model written with several corners loaded
# takes the slow corner's clock-to-output at the fast one too.
source flow/common.tcl
set corner $::env(CORNER)
read_views $corner
read_db $out/final.odb
set timing_view 1
set ::clock_tree_built 1
read_constraints func
set_parasitics
read_spef $out/final.spef

file mkdir $out/abstract
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/abstract/$design.lef
}
write_timing_model -library_name ${design}_$corner -cell_name $design $out/abstract/$design.$corner.lib
