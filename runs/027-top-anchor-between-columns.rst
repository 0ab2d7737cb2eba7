Run 027: the credit loop anchored between columns 5 and 6
=========================================================

Run 026's anchored layout did not finish its route stage: 324 violations
after eleven passes, 295 of them at column 7. This run traces the nets
over column 7 to their sources, judges five changes at the global route
(two placements of the anchor, two routing reserves over column 7 and a
change to the clock tree's leaves), takes the one that clears the hot
spot's first global route (commit e2e8b8c), routes it, and signs off the
routed database's layout and timing. The RTL and the tile are run 024's.

Nets over column 7
------------------

Every net with a global-route guide on M5 to M7 over column 7's macro
(x 244.08 to 252.44 um, y 70.08 to 103.68 um), traced back through
buffers to the cell or port that drives it, in the committed layout's
``grouted.odb`` (run 026 with the setup repair)::

    155  memories (read data of columns 5 to 7, and others)
    126  the rotation's first stage registers (u_rotate.g_stage[0].stage_in)
     79  logic cells
     48  the register port's staged registers (u_regs.init_credit 24, rate 20, setting 4)
     29  the anchored configuration registers (active_rate 15, active_init 13, active_setting 1)
     17  fec_data ports
     48  others (clock nets, beat data, carry bits, input buffers, ...)

The 77 nets of the register port and of the anchored configuration
registers link the register port at the west edge with the anchor at the
west end of the open middle, and so cross every column west of it, on M6
over column 7 with the west columns' read data. That is about the 60 nets
by which run 026 had more over column 7 than run 024 (502 against 443).

Trials at the global route
--------------------------

Each trial ran in a scratch clone at 3 threads: the anchor trials from run
026's ``taps.odb`` through the global route stage, the others from run
026's ``cts.odb`` or ``placed.odb``. "First route" is the global route
before the repairs; the stage stops when it leaves more than 100 tracks
over.

.. list-table::
   :header-rows: 1

   * - Trial
     - First route, tracks over
     - Global routes: setup at SS / hold at FF (ps)
     - Credit loop at SS, within the loop (ps)
   * - Run 026 (anchor from 262, 78 um in 10 columns), committed layout
     - 71 (M6 44, M4 14, M2 13), all at column 7
     - -2.8 / +8.0
     - +50.1
   * - M6 reserve of 50% over x 232 to 262, y 68 to 80 um (column 7's
       lowest rows and the 6/7 pin channel)
     - 177 (M6 93, M4 55, M2 27); stage stopped
     - not reached
     - not reached
   * - M6 reserve of 35% over x 240 to 256, y 70 to 103.68 um (all of
       column 7)
     - 429; stage stopped
     - not reached
     - not reached
   * - Anchor from 262, 93 um (the top of the open middle's west end)
     - 90 (M6 58, M4 18, M2 14)
     - 0.0 / -3.5
     - not run
   * - Anchor from 203, 86 um in 7 columns (the gap between columns 5
       and 6, x 201.90 to 223.78 um)
     - 5 (M6 3, M2 2)
     - 0.0 / +8.9
     - +106.1
   * - Leaves sharing their chains' common delay, on run 026's placement
     - 47
     - 0.0 / +8.5
     - +32.2
   * - The same, on the placement with the anchor between columns 5 and 6
     - 2
     - 0.0 / +8.8
     - +45.3

The reserves take M6 where the crossing needs it, and the nets have no
other way past the column, so the router overflowed further. The anchor
between columns 5 and 6 takes the register port's nets off column 7: its
``grouted.odb`` has 445 nets over column 7 (175 from the memories, 115
from logic cells, 100 from the rotation's first stage, 13 fec_data ports,
none from the register port or the anchored registers), and its first
global route is 1,269,865 um long against 1,305,463 um. It is the committed
layout from e2e8b8c on.

The shared-chain trial tested a change to the clock tree's leaves (not
committed). In run 026's tree 12 of the 18 leaves on ``clkbuf_0_clk_regs``
stood on chains of 6 to 8 small buffers of their own, and the credit
loop's worst path ran between two of them, with about 200 ps of clock
from that net to each register derated apart. The trial took the length
that such leaves share off their chains and put it once ahead of them (5
small buffers and one of the driver's size beside the driver), then
balanced the leaves again. The leaves whose chains were left empty could
not be made earlier, and those on the shared chain came out about 20 ps
later than the leaves they time against (``clkleaf_10`` at 620 ps against
``clkleaf_12`` at 549 ps in the early view), so the loop lost slack at
both placements (+50.1 to +32.2 ps and +106.1 to +45.3 ps at SS).

The layout (run 027)
--------------------

The anchor between columns 5 and 6 at 3 threads, from run 026's
``taps.odb``. Placement stages about 4 minutes, tree stage 798 s, global
route stage 1,933 s. The credit loop's registers stand in the gap between
columns 5 and 6 (the block west of column 6 in the picture).

.. image:: images/smap_grouted_027.png
   :alt: Top after the global route stage of run 027

On the global router's parasitics (``estimate_parasitics -global_routing``
written as SPEF; estimates):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 026, with setup repair
     - Run 027
   * - Setup at SS / hold at FF, top's own report (ps)
     - -2.8 / +8.0
     - 0.0 / +8.9
   * - Credit loop at SS: within, into credit, into the pointer, out of
       the pointer (ps)
     - +50.1, +15.4, +7.0, +24.0
     - +106.1, +17.9, +83.5, +12.1
   * - Credit loop at FF, within the loop (ps)
     - +13.7
     - +10.9
   * - Flat setup at SS / hold at FF (ps)
     - 0.0 / +3.1
     - 0.0 (3 endpoints at 0.0) / +1.7
   * - ``clk`` skew at SS / FF (ps, bound 94)
     - 103.5 / 73.2
     - 172.0 / 94.6

The worst path out of the pointer now runs from ``decision_shift[21]_reg``
into the rotation (``rotate_bits[894]_reg``), no longer into the east
columns' read addresses.

The flat skew at SS grew from 103.5 to 172.0 ps. The late sinks are the
gated registers (563.7 to 708.2 ps, against 583.2 to 634.1 ps for the
ungated): the second branch balance of the tree stage ended 114.5 ps off
its target (run 026: 74.6 ps), with the gates of ``u_carry.g_chunk[8]``
to ``[10]``, ``u_rotate.g_register[6]`` to ``[10]`` and
``u_window.g_chunk[8]`` 95 to 115 ps late. They hang at the end of the
tree builder's delay buffers (``delaybuf_12``, ``delaybuf_10``,
``clkbuf_leaf_11``, ``delaybuf_1``, ``delaybuf_0`` above
``u_carry.g_chunk[8]``), and the memories' feeds ``clkfeed_13`` to
``clkfeed_15`` hang on the same nets, so the balance, which can only delay
an early branch, cannot bring them back.

The project's floorplan check on its ``placed.odb`` (``LEVEL=smap
DB=... tests/floorplan/check_floorplan.tcl``) passes all its items, among
them the memory row in facing pairs and the keep-outs (no cell within
1.08 um of a tile or memory).

Sign-off's logic checks on the global route stage's netlist, in a scratch
clone (``--only lock,gatesim,equiv,rtl,structure,crossings -j 2``)::

    PASS  structure    7 of 7 items passed, 46 s
    PASS  crossings    7 of 7 items passed, 64 s
    PASS  equiv        6 of 6 items passed, 93 s
    PASS  rtl          6 of 6 items passed, 295 s
    PASS  gatesim      24 of 24 items passed, 369 s

Route stage
-----------

``flow/route.tcl`` at 12 threads from 13:27 UTC, in ``build/s027`` (a
copy of the trial's databases, which the committed flow gives from its
settings). The counts, and the stage's own elapsed and CPU time for each
pass (CI ran niced beside passes 1 and 2)::

    pass  kind            violations  elapsed   cpu
       0  optimization        34,458  0:23:30   4:26:59
       1  optimization         6,639  0:31:55   5:41:59
       2  optimization         5,266  0:17:51   3:21:32
       3  optimization           474  0:09:34   1:41:09
       4  optimization           168  0:02:53   0:21:43
       5  optimization           108  0:02:40   0:07:43
       6  optimization            97  0:02:20   0:05:20
       7  guides tiles            92  0:26:31   0:27:15
       8  guides tiles            92  0:24:10   0:24:48
       9  stubborn tiles          57  0:08:07   1:24:35
      10  guides tiles            52  0:16:56   0:16:57
      11  guides tiles            52  0:16:17   0:16:17
      12  stubborn tiles          43  0:03:27   0:28:18
      13  guides tiles            43  0:10:21   0:10:21
      14  stubborn tiles          27  0:08:00   1:10:36
      15  guides tiles            27  0:07:49   0:07:51
      16  stubborn tiles          25  0:07:52   1:08:06
      17  optimization            25  0:02:01   0:02:33
      18  guides tiles            12  0:04:51   0:04:52
      19  guides tiles            12  0:01:47   0:01:48
      20  guides tiles            12  0:01:51   0:01:52
      21  stubborn tiles           6  0:03:56   0:32:11
      22  guides tiles             6  0:01:29   0:01:30
      23  guides tiles             6  0:01:56   0:01:57
      24  guides tiles             6  0:01:25   0:01:25

Run 026's layout held 1,018, 586 and 505 after passes 3 to 5, and run
024's 253, 76 and 68. From pass 7 the router alternates two passes over
its "guides tiles" with one over its "stubborn tiles", and the guides
passes run on about one thread (CPU time equal to elapsed time), 5 to 27
minutes each. Every one of the violations left after pass 10 lies over
column 7's lowest 4 um (x 243.8 to 252.6 um, y 71.7 to 75.3 um): 37 of 52
on M6, 33 of them shorts, nearly all between the columns' read data nets.
The stage ended at its pass limit at 17:31 UTC (14,668 s, 33.2 GB peak)
with six violations, all at column 7's two edges::

    violation type: Short
        srcs: net:_10860_ net:clknet_leaf_3_clk
        bbox = (252.1810, 73.8560) - (252.5150, 73.8880) on Layer M6
    violation type: Short
        srcs: net:_00225_ net:u_bitbuf.g_column\[6\].u_column.read_data\[31\]
        bbox = (243.9730, 73.6000) - (244.1150, 73.6320) on Layer M6
    violation type: Short
        srcs: net:u_bitbuf.g_column\[7\].u_column.read_data\[28\] net:u_bitbuf.g_column\[7\].u_column.read_data\[36\]
        bbox = (243.9250, 74.8160) - (244.0110, 74.8480) on Layer M6
    violation type: Short
        srcs: net:_10180_ net:u_bitbuf.g_column\[1\].u_column.read_data\[9\]
        bbox = (252.1330, 70.5920) - (252.6110, 70.6240) on Layer M6
    violation type: Short
        srcs: net:_09494_ inst:u_bitbuf.g_column\[7\].u_column.u_macro
        bbox = (252.3250, 71.8080) - (252.3400, 71.8320) on Layer M4
    violation type: Metal Spacing
        srcs: net:_10173_ inst:u_bitbuf.g_column\[7\].u_column.u_macro
        bbox = (252.3400, 71.4240) - (252.3730, 71.4480) on Layer M4

Five of them are shorts, so the routed database is not fit for hand-off,
and the ECO stage, which routes again, was not run in the session. The
stage's own extraction gives setup -43.4 ps at SS (TNS -130.8 ps) and hold
-6.1 ps at FF (TNS -72.7 ps), with tile views.

Flat timing of the routed database
----------------------------------

``tests/flat/flat_timing.tcl`` with the route stage's netlist and SPEF
(mode ``func``, before the ECO stage):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Flat setup / hold (ps), endpoints
     - -43.4, 9 (TNS -130.8; ``carry_row[84]_reg`` into tile 7's
       ``slice_row[84]_reg``)
     - -6.1, 26 (TNS -72.7; ``beat_data[690]_reg`` into column 10's write
       data)
   * - Into the tiles / out of the tiles (ps)
     - +68.7 / +84.5
     - +3.3 / +60.8
   * - ``clk`` skew (ps, bound 94)
     - 174.2 (insertion 509 to 683)
     - 91.4
   * - Credit loop: within the loop, into credit, into the pointer, out of
       the pointer (ps)
     - +117.1, +32.1, +96.9, -41.4
     - +10.4, +11.7, +10.4, -2.2

Within the loop and into credit the loop now meets both corners with room
(run 024: -17.2 ps at SS and -39.5 ps into credit). The miss out of the
pointer is ``decision_shift[21]_reg`` into the rotation
(``rotate_bits[894]_reg``): the register drives eight loads at 194.5 ps
slew and a ``BUFx2`` behind it 23 more, 259 ps slew at the endpoint, so
this is a drive strength miss of the kind that the ECO stage repairs on
the routed parasitics, which did not run.

Sign-off of the routed database
-------------------------------

In a scratch clone of e2e8b8c with the routed database, its DEF, netlist
and SPEF standing as the final ones and a GDS merged from that DEF
(``signoff run signoff/smap.toml --only lock,layout,timing -j 10``,
1,155 s)::

    PASS  placement    4 of 4 items passed, 53 s
    PASS  grid         7 of 7 items passed, 229 s
    PASS  macros       15 of 15 items passed, 246 s
    PASS  parasitics   3 of 3 items passed, 330 s
    OPEN  electrical   7 of 13 items passed, 330 s
            fail slew/func/SS: 349 pins over; worst _38563_/Y 0.4747 ns (at most 0.32)
    OPEN  slack        36 of 39 items passed, 330 s
            fail setup/func/SS: -0.043439 ns (at least 0), carry_row[84]_reg/QN to g_tile[7].slice_row[84]_reg/D; 6 of 20900 endpoints miss
            fail hold/func/FF: -0.006141 ns (at least 0), beat_data[690]_reg/QN to u_bitbuf.g_column[10].u_column.u_macro/wdata_in[50]; 26 of 20893 endpoints miss
    PASS  corners      11 of 11 items passed, 330 s
    PASS  power        4 of 4 items passed, 396 s
    PASS  ir           2 of 2 items passed, 578 s
    PASS  exceptions   3 of 3 items passed, 769 s
    FAIL  clocks       14 of 16 items passed, 769 s
            fail port_skew/func/SS/clk: 0.083534 ns (at most 0.04705), carry_bits[656]_reg/CLK at 0.6249, mean 0.5414; 2 of 1050 port registers over
            fail port_skew/func/TT/clk: 0.057353 ns (at most 0.04705), carry_bits[656]_reg/CLK at 0.4692, mean 0.4118; 1 of 1050 port registers over
    PASS  constrained  19 of 19 items passed, 770 s
    PASS  sdc          21 of 21 items passed, 774 s
    OPEN  routing      4 of 8 items passed, 1155 s
    SIGNOFF FAIL smap (not signed off): 11 passed; failed: clocks; open: routing, slack, electrical

Hold at TT passes, slew at TT and FF has 108 and 123 pins over, IR drop is
1.38% on VDD (9.66 mV) and 1.29% on VSS, and the power estimate 170 mW.
The port skew miss is the late gated branch above: ``carry_bits[656]_reg``
is clocked through ``u_carry.g_chunk[10]``'s gate, which hangs on
``delaynet_1_clk`` at the end of the tree builder's delay buffers. Run 024
passed the item (42.4 ps), so ``signoff/pending`` gets a ``smap:clocks``
row again, and the ``smap:routing``, ``smap:slack`` and
``smap:electrical`` rows get this run's figures.

Against issue 30's figures (run 023's routed database before its ECO
stage):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 023
     - Run 024
     - Run 027
   * - Hold at FF, sign-off (ps)
     - -6.0, 16 endpoints
     - -14.1, 103 endpoints
     - -6.1, 26 endpoints
   * - Credit loop within the loop, SS / FF (ps)
     - +62.1 / -2.4
     - -17.2 / +14.7
     - +117.1 / +10.4
   * - Into the credit registers, SS (ps)
     - not recorded
     - -39.5
     - +32.1
   * - Flat setup at SS (ps)
     - -73.4
     - -83.5
     - -43.4
   * - Pins over the slew limit at SS
     - 309
     - 692
     - 349

The credit loop and flat setup meet the issue's figures; hold at FF misses
by 0.1 ps and the slew pins by 40. Out of the pointer the loop misses by
41.4 ps at SS, and the port skew now fails. None of these has been through
the ECO stage.

Trial: the lift of late branches
--------------------------------

The tree stage and the global route stage from this run's
``placed.odb`` with ``clock_branch_lift 1`` (flow/clock_feeds.tcl; the
top does not set it), at 3 threads, in a scratch clone. The first balance
lifted 11 gates by one or two buffers (``u_carry.g_chunk[8]`` to ``[10]``
and ``u_rotate.g_register[5]`` to ``[10]`` onto ``clknet_leaf_11_clk``,
``delaynet_6_clk`` and ``delaynet_10_clk``, ``u_window.g_chunk[8]`` onto
``clknet_leaf_8_clk``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 027
     - With the lift
   * - Branch balances, worst off target (ps): first, second
     - 51.8, 114.5
     - 10.4, 57.5
   * - Register clock arrival at the tree stage, min / mean / max (ps)
     - 571.5 / 601.2 / 697.5
     - 571.5 / 599.2 / 659.8
   * - Tree stage, setup at SS / hold at FF (ps)
     - 0.0 / +5.5
     - 0.0 / +1.1
   * - First global route, tracks over
     - 5
     - 6
   * - Global routes, setup at SS / hold at FF (ps)
     - 0.0 / +8.9
     - -19.3 / +3.5
   * - Flat ``clk`` skew at SS / FF on the global routes (ps, bound 94)
     - 172.0 / 94.6
     - 134.6 / 81.0
   * - Flat setup at SS / hold at FF on the global routes (ps)
     - 0.0 / +1.7
     - -13.4 (5 endpoints) / +1.8
   * - Credit loop within the loop at SS / FF (ps)
     - +106.1 / +10.9
     - +103.1 / +10.9

The lift halves the late branches' error and brings the flat skew at FF
within its bound, but not at SS, and its global routes keep a setup miss
that the stage's repair did not close. It is not in the committed layout,
since this run's route stage had started on the layout without it.

Tile control mutants
--------------------

The ``tool:`` row was tried again on the tile's database
(``signoff run signoff/smap_tile.toml --only lock,mutants -j 2``,
signoff 1.6d, 312 s)::

    OPEN  mutants      1 of 2 items passed, 312 s
            fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent, 4 set aside)

The survivors are 92, 98, 102, 103, 107, 109 and 114, stage valids and a
clock gate's enable stuck on or with a flipped reset value, all in ``make
gating``'s and ``make mutant-proofs``' lists, so the row stays.

Not run
-------

* The ECO stage on the routed database, and so a final database and its
  sign-off.
* DRC and LVS of the routed database (``--only lock,drc,lvs``), which did
  not fit in the session; with five shorts left LVS would not be expected
  to pass.
* A route stage with a reserve of M6 over column 7's lowest rows only,
  where the last violations lie. Judged at the global route (30% of M6
  over x 243 to 253, y 70 to 77 um, from this run's ``cts.odb`` at 3
  threads, scratch clone): 4 tracks over on the first route (M2 3, M4 1,
  M6 none), none after the repairs, setup 0.0 ps at SS and hold +9.0 ps at
  FF, so unlike the wider reserves it does not overflow; whether it helps
  the route stage is not known.
* The scan shift simulation and ``make handoff``.
* The tile's stages, which are run 024's.
