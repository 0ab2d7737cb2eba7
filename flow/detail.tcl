# Detailed placement
source flow/common.tcl
load_stage repair

detailed_placement
optimize_mirroring
check_placement -verbose

# Repair buffers join the supply nets
global_connect
estimate_parasitics -placement
report_stage placed.func
save_stage placed
