# Burdock-SMAP top constraints for both modes, chosen by SIGNOFF_MODE (func or shift)

if {![info exists ::SIGNOFF_MODE]} {
  set ::SIGNOFF_MODE func
}
set mode $::SIGNOFF_MODE
if {$mode ni {func shift}} {
  error "SIGNOFF_MODE must be func or shift, not $mode"
}
set_units -time ps -capacitance fF

# Clocks
# The core and configuration clocks are asynchronous. Every path between them is a crossing
# with its own bound below, so no clock group is set.
if {$mode eq "func"} {
  set clk_period 941
  set cfg_clk_period 5000
} else {
  set clk_period 10000
  set cfg_clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Functional mode holds scan enable and test mode low, and shift mode holds both high.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk cfg_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 3 [all_outputs]

# On-chip variation
# The buffer and point-table macros have a typical view only, so they take a wider derate.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

source /opt/signoff/sdc.tcl
set outside_clk [at_mean_arrival clk]
set outside_cfg [at_mean_arrival cfg_clk]

# Asynchronous resets
# Each reset is asserted asynchronously and released through its own synchronizer. The port has
# a zero delay on its clock only so that it counts as constrained, and the bound keeps the tree to
# the synchronizers within one core period.
set reset_ports [get_ports {rst_n cfg_rst_n}]
set_input_delay {*}$outside_clk 0 [get_ports rst_n]
set_input_delay {*}$outside_cfg 0 [get_ports cfg_rst_n]
if {$mode eq "func"} {
  set_max_delay -ignore_clock_latency 941 -from $reset_ports
  set_false_path -hold -from $reset_ports
} else {
  # Both resets are held released while the chains shift. In test mode each reset port drives
  # the logic directly, past its synchronizer, and that path carries nothing while scan enable
  # is high.
  set_case_analysis 1 $reset_ports
}

if {$mode eq "func"} {
  # FEC stream, north edge
  set_input_delay {*}$outside_clk -max 376 [get_ports {fec_valid fec_data*}]
  set_input_delay {*}$outside_clk -min 0 [get_ports {fec_valid fec_data*}]
  set_output_delay {*}$outside_clk -max 423 [get_ports fec_ready]
  set_output_delay {*}$outside_clk -min 0 [get_ports fec_ready]

  # Frame start, from a framer across the die
  set_input_delay {*}$outside_clk -max 470 [get_ports frame_start]
  set_input_delay {*}$outside_clk -min 0 [get_ports frame_start]

  # Symbols, south edge
  set_output_delay {*}$outside_clk -max 376 [get_ports {sym_valid sym_mode* sym_data*}]
  set_output_delay {*}$outside_clk -min 0 [get_ports {sym_valid sym_mode* sym_data*}]

  # Register port, west edge
  set_input_delay {*}$outside_cfg -max 2500 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
  set_input_delay {*}$outside_cfg -min 0 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
  set_output_delay {*}$outside_cfg -max 2500 [get_ports {cfg_ack cfg_rdata*}]
  set_output_delay {*}$outside_cfg -min 0 [get_ports {cfg_ack cfg_rdata*}]

  # Scan and test ports
  # Chains 0 to 7 run on clk and chain 8 on cfg_clk.
  set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
  set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
  set_input_delay {*}$outside_clk -max [expr {0.25 * $clk_period}] [concat $core_scan_in [get_ports {scan_en test_mode}]]
  set_input_delay {*}$outside_clk -min 0 [concat $core_scan_in [get_ports {scan_en test_mode}]]
  set_output_delay {*}$outside_clk -max [expr {0.25 * $clk_period}] $core_scan_out
  set_output_delay {*}$outside_clk -min 0 $core_scan_out
  set_input_delay {*}$outside_cfg -max [expr {0.25 * $cfg_clk_period}] [get_ports {scan_in[8]}]
  set_input_delay {*}$outside_cfg -min 0 [get_ports {scan_in[8]}]
  set_output_delay {*}$outside_cfg -max [expr {0.25 * $cfg_clk_period}] [get_ports {scan_out[8]}]
  set_output_delay {*}$outside_cfg -min 0 [get_ports {scan_out[8]}]
} else {
  # Shift mode ports, a quarter of the period each way
  set core_inputs [get_ports {fec_valid fec_data* frame_start scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
  set core_outputs [get_ports {fec_ready sym_valid sym_mode* sym_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
  set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata* scan_in[8]}]
  set cfg_outputs [get_ports {cfg_ack cfg_rdata* scan_out[8]}]
  set_input_delay {*}$outside_clk -max [expr {0.25 * $clk_period}] $core_inputs
  set_input_delay {*}$outside_clk -min 0 $core_inputs
  set_output_delay {*}$outside_clk -max [expr {0.25 * $clk_period}] $core_outputs
  set_output_delay {*}$outside_clk -min 0 $core_outputs
  set_input_delay {*}$outside_cfg -max [expr {0.25 * $cfg_clk_period}] $cfg_inputs
  set_input_delay {*}$outside_cfg -min 0 $cfg_inputs
  set_output_delay {*}$outside_cfg -max [expr {0.25 * $cfg_clk_period}] $cfg_outputs
  set_output_delay {*}$outside_cfg -min 0 $cfg_outputs
}

# Register port crossings
# The request level enters the core through a two-flop synchronizer, and the held address, write
# flag and data are stable from before the request rises until the acknowledge falls, so the core
# takes them on the synchronized request edge. Each path is bounded to one core period, leaving
# the synchronizer's second edge as margin, and has no hold check.
set from_config [get_cells {req_to_core_reg held_addr*_reg held_we_reg held_wdata*_reg}]
set to_core [get_cells {u_regs.u_request_sync.stage1_reg u_regs.request_addr*_reg u_regs.request_we_reg u_regs.request_wdata*_reg}]
set_max_delay -ignore_clock_latency 941 -from $from_config -to $to_core
set_false_path -hold -from $from_config -to $to_core

# The acknowledge and the core's reset state return through two-flop synchronizers, and the read
# data is held stable while the acknowledge is high, so the configuration side takes it after the
# synchronized acknowledge. Bounded and without hold checks as above.
set from_core [get_cells {ack_from_core_reg core_alive_reg rdata_from_core*_reg}]
set to_config [get_cells {u_cfg_port.u_ack_sync.stage1_reg u_cfg_port.u_alive_sync.stage1_reg cfg_rdata*_reg}]
set_max_delay -ignore_clock_latency 941 -from $from_core -to $to_config
set_false_path -hold -from $from_core -to $to_config
