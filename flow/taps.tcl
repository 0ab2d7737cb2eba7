# Well taps and end caps
source flow/common.tcl
load_stage pdn

set tap_cell TAPCELL_ASAP7_75t_[vt_tag [lindex $vt_list 0]]
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
global_connect
save_stage taps
