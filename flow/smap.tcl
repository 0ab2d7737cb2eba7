# Top level settings

set design smap
set sdc_file constraints/smap.sdc
set level_macros {fakeregfile_128x64 fakeram7_64x256}
set tile_views build/smap_tile/abstract
set level_blocks [list smap_tile [dict create \
  lef $tile_views/smap_tile.lef \
  slow $tile_views/smap_tile.slow.lib \
  fast $tile_views/smap_tile.fast.lib \
  typical $tile_views/smap_tile.typical.lib]]
source flow/row.tcl

# Synthesis
# The first threshold voltage gives the flops.
set vt_list {LVT RVT SLVT}
set synth_blackboxes {smap_tile}
set synth_delay_ps 941
# The credit loop must close in one cycle. Its adders' Brent-Kung carry network left it 50 ps short
# in a trial synthesis of the loop alone (ideal clock, no wires: 968 ps from credit to credit), and
# 903 ps with a Kogge-Stone one, for 7% more area in the loop (flow/synth.tcl).
set synth_prefix_adders {smap_credit_loop.sv}

# Floorplan
# The outline was derived from the routed tile's row at RTL freeze, and is fixed. Buffer macros
# sit in facing pairs around their pin channels. The chunk rotation sends about 2,000 nets across
# the middle of the die, more than M6 alone carries over a memory, so the middle of the memory
# row is left open and the point table stands at the west end of the row. In run 009 the open
# middle (90 um) was filled by the rotation, and the window registers were placed out under the
# columns beside it, so that about 1,000 of their nets crossed each end of the open middle in the
# band below the memories (the column read data would be 512 a side), and the band's M2 and M4
# were 70% full there, where every leftover violation of the detailed route lay. The open middle
# is 130 um wide, which still leaves the row centred on the die with the point table at its west
# end.
set die_outline {635.040 105.840}
set core_margin 1.08
set macro_top_margin 2.16
set pin_channel 12.096
set pair_gap 21.6
set table_slot 0
set center_gap 130
set pin_layers_vertical {M5 M7}
set pin_layers_horizontal {M4 M6}

# The band below each end of the open middle is held to a lower placement density over
# corner_span (um into the open middle, um under the memories); flow/floorplan_smap.tcl.
set corner_density 70
set corner_span {12 18}

# Scan
# The reset synchronizers stay off the chains.
set scan_exclude {*u_reset_sync.*}
# The first stages of the other synchronizers are scan flops that stay off the chains.
set scan_unstitched {*sync.stage1_reg*}

# Power grid and taps
set macro_halo 1.08

# Placement and repair
# Setup is repaired to a margin at placement, to leave room for the clock tree and routing. The
# placement density is lower than the tile's, so that the rotation and the window registers
# spread within the open middle rather than under the memories.
set place_density 0.55
set setup_margin 20
# The credit loop must close in one cycle. Left to the placer, its registers were split between
# the register port at the west edge and the open middle, and its worst path ran out to the middle
# and back (430 um, -44.8 ps at the placement stage at ideal clocks, run 024's placement). Its
# registers, with the configuration registers that it reads, are anchored together in the gap
# between columns 5 and 6, west of the 6/7 pin channel. Anchored at the west end of the open
# middle instead, beside column 7, the register port's 70-odd nets to them crossed column 7 on
# M6 with the west columns' read data, and the first global route left 71 tracks over there
# (run 026); in the gap it left 5, and the loop closed on the global routes (run 027).
set place_anchors {credit_loop {203 86 7} {u_credit_loop.* active_init* active_rate*
  active_setting* pending_init* pending_rate* pending_setting* pending_valid_reg run_reg
  issuing_reg frame_act_reg decision_valid_reg}}
set max_layer M7

# Clock tree
# The tree's root sits in the middle of the row, so the builder runs a trunk to it from the west
# pin and balances the registers, the gates and each tile's clock pin from there. A tile counts
# with the insertion delay of its Liberty view.
set gate_move_sinks 50
# The tiles have a buffer tree of their own along their clock pins (flow/clock_feeds.tcl). On the
# tree builder's macro tree, their subtree and 180 ps of insertion set every other branch's
# latency, about 850 ps, and the 5% derate on that cost the credit loop its cycle.
set tile_clock_tree 1
set macro_clock_pins {fakeregfile_128x64 {rclk wclk} fakeram7_64x256 {clk}}
set memory_pins_per_leaf 2
set clock_buffer_sizes {4 8 12}
set clock_cluster_size 20
set clock_cluster_diameter 30
# The tree builder's leaves span up to 186 um where the registers are sparse, so every tree with a
# leaf wider than 1.5 times clock_leaf_span is regrouped by place (flow/clock_leaves.tcl).
set clock_leaf_span 30.0
set cts_setup_margin 10
set hold_margin 10
set hold_delay_cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}

# Routing
# Clock nets start on M4. In run 008 clock branches across the memory row came out slower on the
# global routes than the tree stage's M5 estimate (a leaf buffer in a memory pin channel took
# 111.7 ps against 60.4 ps), but routed from M5 up, where every horizontal clock wire must take
# M6 beside the rotation's nets, the global route of run 009 restarted its congestion rounds
# three times in 50 minutes and dropped the rules of the tiles' clock tree, so it was stopped.
set clock_min_layer M4
# The clock nets are routed before the signals, and their guides hold their tracks while the
# signals are routed (flow/groute.tcl). In run 010 the congestion rounds sent the tree's nets at
# the ends of the open middle, where the rotation's nets cross, on detours of up to five times
# their half-perimeter (delaynet_11_clk 259 um for 50 um), and the memories' feeds came out up
# to 168 ps later than the tree stage estimated.
set route_clock_first 1
# Usage is under a third of the resource, and the band's hot spots are where the rotation crosses
# the middle, so the global router keeps a smaller reserve than in the tile. In the north band M2
# keeps 30% of its tracks for the cells' pins: in run 009 the crossing took 70% of the band's M2
# at the ends of the open middle, where the detailed route's shorts and spacing faults on M2 and
# M3 stayed. Under the tiles M2 carries the jogs of the 2,880 symbol outputs to their pins, and
# the same reserve there left 188 tracks over along the south edge (run 010, first start).
set route_adjustment 0.10
set route_region_adjustments {{0 43.74 635.04 105.84} M2 0.30}
# A diagnostic route of the tree stage left 71 tracks over after three rounds, all at the edges
# of the two columns beside the open middle of the memory row, which detailed routing can clear.
set route_congestion_iterations 30
set route_overflow_limit 100
# Slew, capacitance, fanout, setup and hold are repaired on the global routes. Slew is repaired
# with the scan controls free, since run 024 reached the routed design with 692 slew misses on the
# scan enable tree. The tree stage's hold margin is lost on the global routes (run 024: +8.7 ps at
# the tree stage, -13.2 ps on the global routes). Setup repair there ran 16 minutes without
# finishing its first pass over 1,421 failing endpoints (run 005), but at run 026's 42 it added
# 81 s to the stage (18 cells resized, 5 buffers) and took setup from -67.3 to -2.8 ps.
set route_repairs {design setup hold}
set route_design_scan_free 1
# Only the nets that the repairs and the legalizer change are routed again, so that every other
# net keeps its first route. In run 012 the second route from scratch sent the read address net
# of columns 10 to 15 (net7207), which no repair had touched, on a 264 um detour across the open
# middle, and its load went from 25.0 to 44.7 fF.
set route_changed_nets_only 1
# The detailed route runs until it reports no violations. The pass limit is a guard only: runs
# 006 and 009 fell to a few hundred violations by the fifth pass (157 left after 14 in run 006).
set route_end_iteration 24
# The ECO stage repairs slew, setup and hold on the routed design's own parasitics, routes the
# touched nets again from new guides (every net from its guide when more than 500 are touched),
# and runs a second round when a miss is left (flow/eco.tcl). In run 007 its repairs added 5,656
# hold buffers and its incremental global route did not finish; in run 018 the first round
# touched 996 nets and the second 112.
set eco_repairs 1
set eco_route_congestion_iterations 5
# Up to 1,000 touched nets, the ECO stage's route keeps the other nets' wires. A route of every
# net from its guide takes as long as the route stage (4 h 4 min at 12 threads in run 027), while
# run 022's incremental route, with 266 nets touched, ran its passes over the whole block in 16
# minutes each; run 023's first round touched 681 nets.
set eco_incremental_route_limit 1000
# A stop on DRT-1231 clears the named pin's net and starts the route again with the other wires
# kept, up to eight times, before every net is routed from its guide: in run 027's first round
# the stop came 8 minutes into the first pass (g_tile[1].slice_groups[75]_reg/SE).
set eco_pin_retries 8
set fill_cells {FILLER FILLERxp5}
