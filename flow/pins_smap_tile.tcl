# Tile pins

set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]

# Lanes, west to east
set lane_count [llength [lsort -unique [lmap inst [$block getInsts] {
  if {![regexp {^g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} continue
  set lane
}]]]
set lane_width [expr {$die_width / $lane_count}]
set group_bits [expr {[llength [get_ports in_groups*]] / $lane_count}]
set symbol_bits [expr {[llength [get_ports out_data*]] / $lane_count}]

# Clock in the middle of the north edge
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [get_ports clk] \
  -region top:[expr {$middle - 0.5}]-[expr {$middle + 0.5}]

# Bit groups over their lanes, symbols under them
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set span [format "%.3f-%.3f" [expr {$lane * $lane_width + 0.5}] [expr {($lane + 1) * $lane_width - 0.5}]]
  set_io_pin_constraint -pin_names [bus_bits in_groups [expr {$lane * $group_bits}] $group_bits] \
    -region top:$span
  set_io_pin_constraint -pin_names [bus_bits out_data [expr {$lane * $symbol_bits}] $symbol_bits] \
    -region bottom:$span
}

# Row fields and controls along the north edge
set_io_pin_constraint -pin_names [get_ports {in_row* in_valid in_thirteen reset scan_en test_mode}] \
  -region top:*

# Scan chains, west to east
set_io_pin_constraint -pin_names [get_ports scan_in*] -region left:*
set_io_pin_constraint -pin_names [get_ports scan_out*] -region right:*

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -corner_avoidance 1 -min_distance 2 -min_distance_in_tracks
