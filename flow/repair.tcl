# Timing-driven repair at the slow corner
source flow/common.tcl
load_stage stitch

# Tie cells
# Synthesis leaves one tie cell of each kind for the whole level, so each load gets its own
# copy beside it.
set tag [vt_tag [lindex $vt_list 0]]
foreach {tie port} {TIELOx1 L TIEHIx1 H} {
  if {[llength [get_cells -quiet -filter "ref_name == ${tie}_ASAP7_75t_$tag" *]]} {
    repair_tie_fanout -separation 0.5 ${tie}_ASAP7_75t_$tag/$port
  }
}
estimate_parasitics -placement

# Port buffers and electrical repair
# The test controls are freed for this step, because their case values would leave the scan
# enable net, which reaches every flop, without buffers.
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
set port_buffer BUFx2_ASAP7_75t_$tag
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design
set_case_analysis 0 $test_controls

# Setup repair
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
global_connect
save_stage repair
