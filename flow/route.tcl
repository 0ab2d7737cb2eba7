# Detailed route, fill and extraction
source flow/common.tcl
set ::clock_tree_built 1
load_stage_corners grouted
set block [ord::get_db_block]
# Clock nets start at clock_min_layer (default M4); a level may raise it to the layer that the
# clock wire estimate uses (flow/common.tcl).
if {![info exists clock_min_layer]} {
  set clock_min_layer M4
}
set_routing_layers -signal M2-$max_layer -clock $clock_min_layer-$max_layer
file mkdir $out/reports

# Antennas
# The kit's technology LEF states no antenna rules and the library has no diode, so this check
# can only confirm that nothing is to be repaired.
check_antennas

# Detailed route
# The router writes its violations after every pass, so a long route shows where they stay. A
# level may end the route after a number of passes, with what is left written down.
set route_options {}
if {[info exists route_end_iteration]} {
  lappend route_options -droute_end_iter $route_end_iteration
}
detailed_route -output_drc $out/reports/route_drc.rpt -drc_report_iter_step 1 -verbose 1 {*}$route_options

# Fill
# Rows keep the threshold voltage of the cells on them, so every flavour's filler is offered.
filler_placement [concat {*}[lmap vt $vt_list {lmap name $fill_cells {format %s_ASAP7_75t_%s $name [vt_tag $vt]}}]]
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the router's patches.
save_stage routed
write_def $out/routed.def

# Routed timing from extracted parasitics
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/routed.spef
}
report_corners routed.func
