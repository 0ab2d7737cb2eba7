# Diagnostic global route of a stage's database, with the routing stage's layers and adjustment,
# that leaves overflow in place and dumps the congestion heat map for flow/heatmap.py.
# OpenROAD fills its heat maps only with the GUI built up, so this runs as
#   xvfb-run -a openroad -gui -exit -no_init flow/congestion.tcl
# with LEVEL, OUT (a scratch folder holding STAGE.odb), STAGE, ITERATIONS (of the router's
# overflow repair) and THREADS set. It writes
# OUT/congestion.STAGE.rpt (gcells with overflow) and OUT/congestion.STAGE.csv (every gcell).
source flow/common.tcl
set stage $::env(STAGE)
# Port budgets follow the tree once it is built, so the flag is set before the SDC is read.
set ::clock_tree_built [expr {$stage ne "placed"}]
load_stage_corners $stage
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2-$max_layer $route_adjustment
# A level may reserve more of a layer within a region (route_region_adjustments: box in um,
# layer and fraction).
if {[info exists route_region_adjustments]} {
  foreach {box layer adjustment} $route_region_adjustments {
    set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
  }
}
global_route -allow_congestion -congestion_iterations $::env(ITERATIONS) \
  -congestion_report_file $out/congestion.$stage.rpt -verbose
gui::dump_heatmap Routing $out/congestion.$stage.csv
estimate_parasitics -global_routing
report_checks -scenes slow -path_delay max -format slack_only -digits 1
report_checks -scenes fast -path_delay min -format slack_only -digits 1
