Run 019: the VSS rail above the tiles, and the clock tree's wide leaves
=======================================================================

Two of run 016's open sign-off classes, the VSS drop and the clock slew,
were traced to their causes on run 016's own databases, and a fix for each
was judged before routing: the grid at the power grid stage and with the
grid probe, the clock tree at the tree and global route stages. Each stage
ran alone in a scratch clone, with run 015's build of the top (the same
floorplan, placement and tree as run 016) as its input, at two or four
threads.

VSS drop
--------

Sign-off's drop on VSS in run 016 was 56.4% (395 mV at (167.0, 44.8) um).
All 3,675 points of its ``ir/VSS.voltage.csv`` over 14 mV lie at y = 44.82
um, on one rail: the bottom VSS rail of the first row above the tiles. The
rows are cut back one halo (1.08 um) from the tiles, whose tops are at 43.74
um, and the top's M5 straps end at the tiles' grid halo, on the same line.
Read from run 016's final database, the rail's M1 and M2 shapes run the
whole width of the die and meet the grid only through six M5 straps, at x
= 1.32, 82.32, 238.92, 395.52, 552.12 and 633.12 um: the straps that pass
down through the tile channels. Between them the rail runs 157 um alone,
and the worst point is near the middle of the span from 82.3 to 238.9 um.

Fix (commit 03212fc): the tiles' grid halo is 0.27 um (one row) smaller on
their north side than the rows' keep-out, so the straps reach past the rail.
The power grid stage on run 016's floorplan then gives the rail 118
connections (M5 straps from y = 44.649 um, each with its via stack down to
M1). The grid probe (``tests/ir/grid_probe.tcl`` with ``NET=VSS``, static,
typical corner, default activity, memories at the sign-off limits' power)
on run 016's placement, with each grid rebuilt on it:

.. list-table::
   :header-rows: 1

   * - Grid probe, VSS
     - Run 016's grid
     - Tiles' north halo 0.81 um
   * - Worst on the rail at y = 44.82 um
     - 5.94 mV (output14903, x 317.4 um)
     - 0.57 mV
   * - Worst of the net
     - 8.57 mV (memory column 8)
     - 8.57 mV (memory column 8)

The probe reads far less than sign-off on the same rail (5.94 mV against
395 mV), so it shows the rail's share, not sign-off's figure. No routed top
has the new grid yet.

Clock slew
----------

Sign-off's clock slew misses in run 016 (146 pins over 60 ps at TT, worst
202.8 ps at ``u_reset_sync.g_copies.copy_stage[0]_reg/CLK``) all sit on a
few leaves of the tree. The tree builder puts the top's 277 free registers
(clock net ``clk_regs``) in clusters of 20 (``clock_cluster_size``) and
reports a solution at a 30 um diameter, but 24 of run 016's 150 leaves span
more than 60 um (half-perimeter). ``clknet_leaf_14_clk_regs``, for one, has
its BUFx8 at x = 36.6 um and 20 sinks from x = 1.8 to 182.8 um: scan lockup
latches, the register file's state and, 150 um away, the synchronizer copy
and three tile-side registers with the four worst slews.

On the global routes the resizer's estimate of the slew at the register
clock pins ranks the same pins (copy_stage[0] worst, 272.4 ps at SS), so
global-route estimates were used to judge the tree. Three trees on run
016's placement (tree stage, then the global route stage):

.. list-table::
   :header-rows: 1

   * - Tree
     - Leaves over 60 um
     - Clock pins over 80 ps at SS (global routes)
     - Setup at SS, tree / global routes (ps)
     - Hold, global routes (ps)
     - Hold cells at the tree stage
   * - Run 015 (clusters of 20, 30 um; leaves counted on run 016's final database)
     - 24 of 150
     - 137 (worst 272.4)
     - -18.9 / -46.3
     - SS +4.3, FF -9.9
     - 4,280
   * - Clusters of 10
     - 26 of 283 (up to 181 um)
     - not routed
     - -15.6 / -
     - -
     - 3,556
   * - The builder's own clustering (no size or diameter)
     - 22 of 258 (up to 116 um)
     - not measured
     - 0.0 / -144.9
     - SS +7.9
     - 3,931
   * - Run 015's tree, leaves over 60 um split (commit d76fdc9)
     - 5 of 198
     - 13 (worst 103.1)
     - -30.7 / -56.5
     - SS -16.9, FF -52.1
     - 3,592

The builder's own clustering clocks the register tree about 160 ps after
the clock gates on the macro tree: its worst path runs from the input
``fec_valid`` into a clock gate's enable, whose clock arrives at 398 ps
against the registers' 561 ps. The split (each leaf wider than 60 um cut in
two along its longer side until every part fits, each part but the one
nearest the leaf buffer on a copy of that buffer at the part's centre) took
the slew misses down by a factor of ten, but the copies' sinks arrive later
than the rest of their leaf: the worst hold path runs between two credit
loop registers clocked 162 ps apart (``pending_init[2]_reg`` at 486.6 ps,
``u_credit_loop.credit[2]_reg`` at 649.1 ps).

With the split and the new grid together, ``make top-groute THREADS=4`` in a
fresh build of main at d76fdc9 gave setup -76.1 ps at SS (TNS -709.7) and
hold -52.1 ps at FF (TNS -286.3), 4 tracks over capacity after 30 rounds,
and the same 48 split buffers on 23 leaves. The worst setup path there runs
from ``u_reset_sync.logic_stage_reg`` through ``hold17947``, a hold cell
that the tree stage put on the synchronous clear's path. The split was
therefore taken out again (commit c83436c). The clock slew class stays
open; a split has to keep each sink's arrival, for example with the copy
beside its leaf buffer, or be made before the tree is balanced.

Main's top with the new grid
----------------------------

``make top-groute THREADS=4`` in a fresh build of main at c83436c (the new
grid, no leaf split; the tile's products copied from run 016's build, the
top rebuilt from synthesis) gave the same tree as run 015 (4,280 hold cells,
the same tree stage report) and, on the global routes, setup -68.8 ps at SS
(TNS -827.5), hold +4.2 ps at SS and -9.9 ps at FF, and no track over
capacity after 30 rounds (run 015: -46.3 ps, TNS -364.3, 4 tracks). The
difference arises in the global route itself (its report before the
repairs already reads -68.8 against -46.3 ps). The worst path is run 015's
too, ``u_credit_loop.row[3]_reg`` into column 14's read address, whose
``place7141`` (BUFx5) now takes 168.7 ps driving 30.0 fF (97.6 ps for 31.1
fF in run 015): that net's route changed. The new via stacks down to the
rail (M3 and M4 pads at 118 places along y = 44.82 um, where the tiles'
pin nets come down) may take tracks from such nets; this was not traced
further. The grid probe on this build's own placement reads 0.82 mV on the
rail (worst of the net 8.64 mV at the memories). This build has not been
detail-routed; it stands ready in a scratch clone for the next route.

Other figures
--------------

The tile was not touched. Mutants of the tile were drawn again with signoff
1.6d (``signoff run signoff/smap_tile.toml --only mutants``, 164 s): 13 of
20 control mutants caught, the same seven survivors as before; the row in
``signoff/pending`` keeps its reason with that note.
