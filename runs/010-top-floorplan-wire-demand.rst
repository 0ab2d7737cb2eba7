Run 010: the rotation's select copies, the wider open middle and the repairs back in
=====================================================================================

Run 009 left the top's detailed route with 311 violations at both ends of the
open middle, its worst setup path on one select register that fanned out to
the whole rotation, and its ECO repairs out of ``make``. This run changed the
RTL at those causes, derived the floorplan from the wire demand, and ran the
top in the build folder of the main checkout at 12 threads. The tile was
rebuilt there at 8 and 12 threads with the changed stage scripts, and its DEF
and its Liberty and LEF views came out byte for byte as before, so the top was
built against the same tile views as run 009.

Changes
-------

* RTL (commit 319fabb). The chunk rotation is written out as four stages of
  8, 4, 2 and 1 chunks, whose chunks take their select from eight kept
  copies of the chunk shift each (``decision_shift``, 32 registers). A 16:1
  select for each output chunk with a select of its own shared no logic
  between the chunks and gave 13,541 more cells in a trial synthesis; the
  stages give 38,067 cells against 38,301. The carry stage keeps a copy of
  its valid, mode and fine shift for each slice (review finding F6), and the
  bit buffer's write row and the window's read control are kept per half of
  the memory row (F3). Bench, coverage and mutants of the top pass on the
  RTL (survivors 13 and 110).
* Floorplan (commit 6adb588). ``doc/spec.rst`` (section East-west wire
  demand) counts the nets across each vertical cut of run 009's routes
  (``tests/route/cut_demand.tcl``). The central rotation's demand at the
  ends of the open middle is at the floor (about 1,050 nets a side), and
  every other arrangement weighed there is worse at its worst cut. The
  leftovers lay where the cells stood at 80% to 97% in 10 um bins, with the
  window, rotation and carry registers spread past the 90 um open middle.
  The open middle is now 130 um and the placement density 0.55 (0.60).
* Global route. M2 keeps 30% of its tracks in the north band for the cells'
  pins (``route_region_adjustments``); repair_design runs on the global
  routes (``route_repairs {design}``); the detailed route's pass limit is a
  guard (24); the ECO stage's repairs are on (``eco_repairs 1``).

First starts
------------

Two arrangements went to global routing side by side at six threads, both
with a global M2 reserve of 30%: the 130 um open middle (A) and run 009's
90 um (B). At the tree stage both closed setup within a few ps (A -1.4 ps,
B -11.5 ps at SS). A's global route left 199 tracks over after 30 rounds,
188 of them along the south edge, where M2 under the tiles carries the jogs
of the 2,880 symbol outputs to their pins::

   global route: 199 tracks over capacity, at most 100 allowed
   Error: groute.tcl, 55 global route left 199 tracks over capacity

B's global route restarted its 30 rounds after the first 30, and it was
stopped. The reserve was then kept to the north band, and A was rerun from
synthesis (the settings file is an input of every stage).

The run that counts
-------------------

Commit 6adb588, ``make top-groute`` and then ``make top-route`` at 12
threads. Placement and the tree stage repeat the first start of A.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009
     - Run 010
   * - Synthesis cells (top's own)
     - 38,301
     - 38,067
   * - Tree stage, setup at SS / hold at FF (ps, estimated)
     - +10.1 / -0.6
     - -1.4 / -29.6 (TNS -1.5 / -65.1)
   * - Hold buffers at the tree stage
     - 5,586
     - 840
   * - Global route, first pass (overflow after 30 rounds, time)
     - 0 tracks, 1,043 s
     - 3 tracks, 1,582 s
   * - Global routes before repair, setup / hold (ps)
     - -47.7 / -60.8
     - -94.5 / -109.0 (TNS -1,566 / -37,533)
   * - repair_design on the global routes
     - not run
     - 97 slew misses, 149 buffers, 6 resized
   * - Global routes after repair and a second route, setup / hold (ps)
     - not run
     - -73.9 / -123.8 (TNS -1,242 / -68,731), 3 tracks over
   * - Global route stage
     - 1,043 s
     - 3,623 s

The hold-buffer count at the tree stage is not comparable on its own: both
add about 1.5% of area, but run 010's hold repair took the kit's delay
cells where run 009 took buffers.

The worst setup path on the global routes is the credit loop's, from
``pending_valid_reg`` into ``u_credit_loop.row[4]_reg``: the launch clock
arrives at 593.7 ps and the capture clock at 483.5 ps, and the last net, from
a BUFx12f across to the row register's AOI21, slews 124 ps. The hold misses
at FF on the global routes (1,508 endpoints) are the FEC input registers
(``beat_data``, 414), scan paths between the window's and the rotation's
registers (about 430), the buffer macros' inputs (230), the slices' registers
(154) and the carry and rotation registers (200).

Clock arrivals, tree stage against the global routes
(``tests/clock/arrivals.tcl``, one corner a session, ps)::

   pin                                     SS tree  SS routes    FF tree  FF routes
   g_tile[0].u_tile/clk                      431.0      471.3      296.8      323.1
   g_tile[4].u_tile/clk                      430.2      459.8      296.2      314.0
   g_tile[7].u_tile/clk                      428.9      462.7      295.0      316.2
   g_column[0] rclk                          549.8      582.9      357.7      378.9
   g_column[4] rclk                          551.8      720.3      368.0      502.6
   g_column[8] rclk                          561.7      727.9      361.7      491.9
   g_column[12] rclk                         576.8      681.9      370.5      452.9
   u_ptable.u_ram/clk                        569.9      625.1      371.4      409.7
   u_credit_loop.credit[0]_reg               577.7      594.0      373.5      379.0
   u_credit_loop.offset[6]_reg               585.8      595.1      380.9      379.8
   decision_shift[0]_reg                     563.4      641.8      354.3      419.4
   decision_shift[31]_reg                    616.3      775.7      402.8      531.8

The loop's registers agree within 10 ps and the tiles' clock pins within
about 40 ps, but the memories' feeds and the far branches of the tree come
out up to 168 ps later on the global routes than the tree stage estimated.
The tree is balanced on the estimate, so those branches' skew turns into the
hold misses above, which the ECO stage must now mend with the route's own
parasitics. Balancing the feeds on the global routes' parasitics is the
next step for the tree.

The feed of column 4 shows where the difference comes from (arrival at the
input of each stage at SS, ps)::

   net (half-perimeter)               tree stage   global routes
   clknet_0_clk (70 um)                    203.2           217.7
   clknet_1_0_0_clk (47 um)                242.5           265.0
   clknet_1_0_1_clk (46 um)                279.1           306.1
   clknet_1_0_2_clk (195 um, 5 pins)       352.2           444.1
   clknet_leaf_3_clk (29 um)               402.6           513.7
   delaynet_20_clk (30 um)                 435.8           578.8
   delaynet_19_clk (76 um)                 479.4           643.6
   clkfeed_10_net (memory pins)            551.8           720.3

Every net of the branch is slower on the global routes, the 195 um net by
65 ps alone. Its guides zigzag between M4, M5 and M6 through the band
(104 guides, about twice the half-perimeter), and the tree stage estimates
the wire as a straight M5 run. The tiles' own tree, whose long branches got
repeaters in run 007, agrees within 40 ps. The same repeaters on the top's
long tree nets, or routing the tree's nets ahead of the signals, is the
fix to try.

Detailed route
--------------

The detailed route ran to zero violations for the first time on the top, in
seven passes and 1 h 16 min at 12 threads (32.2 GB peak), under the guard
of 24 passes::

   pass   violations   (run 009)
   0      27,758       42,901
   1       4,752       11,731
   2       3,774        9,976
   3         179        1,220
   4          14          311 (route ended by setting)
   5           8
   6           0

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 13:50:09, elapsed time = 01:15:55, memory = 27262.50 (MB), peak = 32215.94 (MB)

Routed timing, route-stage extraction (ps)::

   mode func, corner slow   setup -116.9 (TNS -840)    hold -138.5
   mode func, corner fast   setup +179.2               hold -132.4 (TNS -71,862)

The ECO stage repairs these on the same parasitics.

The wire demand on run 010's routes (``tests/route/cut_demand.tcl``, whose
window group now also takes the registers that Yosys names after the
rotation's first stage):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009
     - Run 010
   * - Nets across the west end of the open middle
     - 1,485
     - 1,466
   * - Nets across the east end
     - 1,600
     - 1,527
   * - Nets turning at the west / east corner
     - 637 / 677
     - 613 / 684
   * - Worst band cut, all layers
     - 0.75
     - 0.68 (390 um)
   * - Worst band cut, M4 / M6
     - 0.87 / 0.92
     - 0.83 / 0.92
   * - Window registers, x 5th to 95th percentile (um)
     - 227 to 453 (open middle 272 to 362)
     - 238 to 413 (open middle 252 to 382)
   * - Densest 10 um bins at the corners
     - 95% (240, 70), 97% (380, 80)
     - 80% (240, 70), 90% (400, 90)

As the review's finding G1 expected, the wider open middle hardly changes
the nets that cross its ends. What changed is where the cells stand and how
much of M2 the crossing may take: the densest corner bins fell by about 15
points, and with 30% of the band's M2 kept for pins the route cleared the
corners' M2 and M3 faults that it could not clear in run 009.

ECO stage (``eco_repairs 1``, inside ``make``)
----------------------------------------------

On the route stage's parasitics::

   repair_design   136 slew misses, 55 buffers in 120 nets, 17 resized
   setup           48 endpoints, repaired (24 resized, 1 buffer)
   hold            1,963 endpoints at -132.4 ps; 3,134 hold cells, ends at -72.6 ps
                   (RSZ-0064, u_bitbuf.g_column[5].u_column.u_macro/raddr_in[4])
   setup           117 endpoints, repaired (58 resized)
   hold            152 endpoints; 17 hold cells, ends at -31.9 ps
                   (RSZ-0064, u_bitbuf.g_column[8].u_column.u_macro/raddr_in[4])
   eco: 6239 nets touched

The hold left is at the read addresses of columns 5 and 8. The clocks of
column 4 (column 5's pair) and column 8 come out 135 and 152 ps later at SS
than the tree stage estimated. Why the repair stops there (RSZ-0064) was not
traced in this run.

Tile
----

The tile's sign-off run was repeated on the unchanged tile (``signoff run
signoff/smap_tile.toml --record``): ``SIGNOFF OPEN``, 25 passed, open only on
its control mutants, 13 of 20 caught (bar 14), the same seven survivors.
Its ``tool:`` row was tried again as the command's notes ask, with the same
result. The seven survivors break the tile's clock-gating rule, now written
in ``doc/spec.rst`` (section Tile clock gating), and the new own check
``make gating`` (``tests/gating``), a testbench of the tile alone that counts
each stage's gated clock pulses against the loads the rule gives, fails on
every one of them and on mutants 93 and 94, and passes on the design (4,024
edges). The sign-off bench may not reach inside the design (its ``design``
check, ``bench/inside``), so it cannot carry that assertion.

The ECO stage's detailed route went from 13,146 violations after its first
pass to 1,352 after its second, and then stopped in its third, 40 minutes
into the stage::

   [ERROR DRT-1231] Pin g_tile\[4\].slice_groups\[109\]_reg/D does not have access point
   Error: eco.tcl, 122 DRT-1231

The pin lies in the slice registers beside the new hold cells. The stage now
catches the stop, removes the wires of every net on the named cell, and runs
the route again (at most four times); ``make`` then reran the ECO stage.

Not reached in this run
-----------------------

The rerun of the ECO stage repeated the same repairs and stopped at the same
pin in its route's third pass; the recovery removed the cell's wires
(``eco: route attempt 1 stopped at g_tile\[4\].slice_groups\[109\]_reg``) and
started the route again, which was still running when this record was
written. So run 010 has no final database, GDS, extraction of the repaired
design, sign-off run of the top, flat timing, credit-loop excerpts at the
final stage or own checks on its final products, and its
figures stop at the ECO stage's repairs. ``make handoff`` was not run on
run 010. The next session takes the build folder's ECO stage up again (it
reruns from the routed database) and then ``make signoff`` from a clean
checkout.
