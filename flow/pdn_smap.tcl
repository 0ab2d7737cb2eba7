# Top grid
# Rails on M1 and M2, M5 and M6 straps, and the main supply on M8 and M9, whose M9 straps are the
# block's supply pins. M6 and M8 both run east to west, so narrow M7 straps on a wide pitch land
# the M8 straps on M6, over the tiles as well as over the logic.

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.4 -pitch 10.8 -offset 2.0
# M8 and M9 carry no signals, so they are twice as dense as the first grid, which dropped 3.3% at
# the memories (run 008). In a trial on the placed top, halving both pitches took the drop from
# 3.0% to 1.8%.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Vias above M6 are spread to the kit's cut spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Memories: their M4 supply pins meet M5 straps of their own
# A buffer macro is 8.4 um wide, so the top's M5 pitch left one strap of each net over it, and
# that strap carried the whole macro's current. Straps at half the pitch give three of each, and
# took the trial's drop from 1.8% to 1.3%.
define_pdn_grid -name memories -macro -cells $level_macros -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# Tiles: their M5 supply straps meet the M6 straps above them
# The rows start one halo above the tiles, so the first row's VSS rail (y 44.82 um) lay exactly on
# the halo's north edge, where the top's M5 straps ended, and got no via down from them: it met
# the grid only at six straps that pass in the channels, 157 um apart, and sign-off read a 56.4%
# drop at its middle (run 016). The grid's halo on the tiles' north side is one row smaller than
# the rows' keep-out, so the straps reach past that rail: on run 016's floorplan the rail then
# meets 118 straps, and the grid probe on its placement reads 0.57 mV on the rail for 5.94 mV.
define_pdn_grid -name tiles -macro -cells smap_tile -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo [expr {$macro_halo - 0.27}]]
add_pdn_connect -grid tiles -layers {M5 M6}
