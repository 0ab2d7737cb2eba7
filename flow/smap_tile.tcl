# Lane tile settings

set design smap_tile
set sdc_file constraints/smap_tile.sdc
set level_macros {}
set level_blocks {}
source flow/row.tcl

# Synthesis
# The first threshold voltage gives the flops.
set vt_list {LVT RVT SLVT}
set synth_blackboxes {}
set synth_delay_ps 941

# Floorplan
# The outline is sized from the synthesized cells with scan flops in place of plain ones, plus an
# allowance for taps and repair buffers, at the target utilization.
set utilization 0.58
set placement_growth 0.07
set core_margin 1.08
set pin_layers_vertical {M3 M5}
set pin_layers_horizontal {M4}

# Scan
# The tile has no reset synchronizer, so every flop goes on the chains.
set scan_exclude {}
set scan_unstitched {}

# Power grid and taps
set strap_pitch 2.976
set macro_halo 0

# Placement and repair
# Setup is repaired to a margin at placement, to leave room for the clock tree and routing.
set place_density 0.70
set setup_margin 20
set max_layer M5

# Clock tree
# About 1,300 flops behind four stage gates, clustered in groups that one BUFx4 drives
set gate_move_sinks 50
set macro_clock_pins {}
set clock_buffer_sizes {4 8 12}
set clock_cluster_size 20
set clock_cluster_diameter 20
set cts_setup_margin 10
set hold_margin 10

# Routing
set route_adjustment 0.25
set fill_cells {FILLER FILLERxp5}
