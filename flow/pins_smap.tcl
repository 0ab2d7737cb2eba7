# Top pins

proc span_of {inst} {
  set box [$inst getBBox]
  list [expr {[$box xMin] / double($::dbu)}] [expr {[$box xMax] / double($::dbu)}]
}

set middle [expr {$die_width / 2}]

# FEC data above the column that stores each 64-bit chunk
set chunk_bits [expr {[llength [get_ports fec_data*]] / [llength $columns]}]
foreach column $columns {
  lassign [span_of $column] x0 x1
  set chunk [index_of $column g_column]
  set_io_pin_constraint -pin_names [bus_bits fec_data [expr {$chunk * $chunk_bits}] $chunk_bits] \
    -region top:[format "%.3f-%.3f" $x0 $x1]
}

# FEC handshake and frame start near the middle of the north edge
set_io_pin_constraint -pin_names [get_ports {fec_valid fec_ready frame_start}] \
  -region top:[format "%.3f-%.3f" [expr {$middle - 5}] [expr {$middle + 5}]]

# Symbols under the outputs of the tile that drives them
set tile_bits [expr {[llength [get_ports sym_data*]] / $tile_count}]
foreach tile $tiles {
  lassign [span_of $tile] x0 x1
  set_io_pin_constraint -pin_names [bus_bits sym_data [expr {[index_of $tile g_tile] * $tile_bits}] $tile_bits] \
    -region bottom:[format "%.3f-%.3f" [expr {$x0 + 0.5}] [expr {$x1 - 0.5}]]
}

# Symbol valid and mode under the middle channel of the tile row
set west_tile [lindex $tiles [expr {$tile_count / 2 - 1}]]
set east_tile [lindex $tiles [expr {$tile_count / 2}]]
set channel_x0 [lindex [span_of $west_tile] 1]
set channel_x1 [lindex [span_of $east_tile] 0]
set_io_pin_constraint -pin_names [get_ports {sym_valid sym_mode*}] \
  -region bottom:[format "%.3f-%.3f" $channel_x0 $channel_x1]

# Clocks, resets, register port and test controls on the west edge, over the tile row
# The core clock enters in the middle of that span, where its trunk to the centre starts.
set band_y0 [expr {$row_south_margin + $tile_height + 1}]
set band_y1 [expr {$die_height - 1}]
set band_middle [expr {($band_y0 + $band_y1) / 2}]
set_io_pin_constraint -pin_names [get_ports clk] \
  -region left:[format "%.3f-%.3f" [expr {$band_middle - 0.5}] [expr {$band_middle + 0.5}]]
set_io_pin_constraint \
  -pin_names [get_ports {cfg_clk rst_n cfg_rst_n cfg_req cfg_we cfg_addr* cfg_wdata* cfg_ack cfg_rdata* scan_in* scan_en test_mode}] \
  -region left:[format "%.3f-%.3f" $band_y0 $band_y1]

# Scan outputs on the east edge
set_io_pin_constraint -pin_names [get_ports scan_out*] \
  -region right:[format "%.3f-%.3f" $band_y0 $band_y1]

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -corner_avoidance 1 -min_distance 2 -min_distance_in_tracks
