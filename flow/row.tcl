# Tile row geometry, shared by both levels

# Spacing between tiles and at both ends of the row, and the gap under it for the symbol pins
set row_channel 4.32
set row_end_margin 5.4
set row_south_margin 2.16

# Height of the north band over the tiles, which holds the 46.8 um point table and logic rows
set north_band 62.0
