# Lane tile constraints for both modes, chosen by SIGNOFF_MODE (func or shift)

if {![info exists ::SIGNOFF_MODE]} {
  set ::SIGNOFF_MODE func
}
set mode $::SIGNOFF_MODE
if {$mode ni {func shift}} {
  error "SIGNOFF_MODE must be func or shift, not $mode"
}
set_units -time ps -capacitance fF

# Core clock
if {$mode eq "func"} {
  set clk_period 941
} else {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls
# Functional mode holds scan enable and test mode low, and shift mode holds both high. The tile
# does not read test_mode, so its case value only documents the mode.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
# Timing views are written without drivers, because the model would count the clock driver into
# every arc and the top drives the tile's pins with its own cells.
set data_inputs [all_inputs -no_clocks]
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
}
set_load 3 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$mode eq "func"} {
  # Feeder slice inputs
  # The slice registers sit right above the tile, so an input arrives after a scan flop's
  # clock-to-output and one repeater (about 105 ps at SS with derate), rounded up to 120 ps.
  set feeder_inputs [get_ports {in_valid in_thirteen in_groups* in_row*}]
  set_input_delay {*}$outside -max 120 $feeder_inputs
  set_input_delay {*}$outside -min 0 $feeder_inputs

  # Core reset
  # The synchronous reset comes from one register of the top's reset controller and runs along
  # the tile row to every tile, so it gets the budget of a north-edge input.
  set_input_delay {*}$outside -max 376 [get_ports reset]
  set_input_delay {*}$outside -min 0 [get_ports reset]

  # Symbol outputs
  # The block's 376 ps outside the top, plus the top's port buffer and its short wire to the
  # south edge (about 40 ps at SS with derate).
  set_output_delay {*}$outside -max 420 [get_ports out_data*]
  set_output_delay {*}$outside -min 0 [get_ports out_data*]

  # Scan ports
  set scan_ports [get_ports {scan_in* scan_en test_mode}]
  set_input_delay {*}$outside -max [expr {0.25 * $clk_period}] $scan_ports
  set_input_delay {*}$outside -min 0 $scan_ports
  set_output_delay {*}$outside -max 420 [get_ports scan_out*]
  set_output_delay {*}$outside -min 0 [get_ports scan_out*]
} else {
  # Shift mode ports, a quarter of the period each way
  set_input_delay {*}$outside -max [expr {0.25 * $clk_period}] $data_inputs
  set_input_delay {*}$outside -min 0 $data_inputs
  set_output_delay {*}$outside -max [expr {0.25 * $clk_period}] [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]
}
