# Global placement
source flow/common.tcl
load_stage taps

global_placement -density $place_density -timing_driven
save_stage global
