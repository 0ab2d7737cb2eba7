Run 027: the credit loop anchored between columns 5 and 6
=========================================================

Run 026's anchored layout did not finish its route stage: 324 violations
after eleven passes, 295 of them at column 7. This run traces the nets
over column 7 to their sources, judges five changes at the global route
(two placements of the anchor, two routing reserves over column 7 and a
change to the clock tree's leaves), takes the one that clears the hot
spot's first global route (commit e2e8b8c), routes it, and signs off the
routed database's layout and timing. It then finds why the ECO stage's
route has stopped on DRT-1231 since run 021, clears those wires before
the route (commit a493af2), runs the stage's first round, and signs off
its final database. The RTL and the tile are run 024's.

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

ECO stage
---------

``flow/eco.tcl`` (first round) at 12 threads on the routed database, in
``build/s027``. Its repairs on the route stage's extraction are the same
in both starts below: ``repair_design`` (scan controls free) found 157
slew misses and inserted 74 buffers on 134 nets and resized 23 cells,
``repair_timing`` repaired 4 setup endpoints (2 buffers, 3 cells to a
faster threshold), ``repair_hold`` inserted 51 hold buffers, and the
second setup and hold passes found nothing. On its own estimates the
repaired design has setup 0.0 ps at SS and hold +5.0 ps at FF. The
legalizer moved the 153 new and resized cells by 6.6 um at most, and 303
nets were touched, so the route keeps the other nets' wires.

First start (18:43 UTC, code of 58b3b98 with an uncommitted first form
of the check below that compared preferred access points only; it cleared
2 nets). The route stopped twice on DRT-1231, on pins that no repair had
touched::

    [ERROR DRT-1231] Pin g_tile\[1\].slice_groups\[75\]_reg/SE does not have access point
    eco: route attempt 1 stopped at g_tile\[1\].slice_groups\[75\]_reg/SE (DRT-1231); the wires of net15801 removed, to route again with the other wires kept
    [ERROR DRT-1231] Pin carry_bits\[270\]_reg/SI does not have access point
    eco: route attempt 2 stopped at carry_bits\[270\]_reg (DRT-1231); the wires of all 57035 routed nets removed, to route every net from its guide

the first at 50% of the first pass, the second in the second pass (the
second attempt's first pass had left 9,452 violations). The route from
the guides that followed would have taken as long as the route stage, so
it was stopped.

Both pins are scan registers' (``SDFHx1``) whose SE or SI pin has a bar on
M2 as well as its M1 shapes. In the routed database each net's wire on M2
is held in two pieces split exactly on a global-route cell line
(x 215.460 um and 260.490 um), and the split lies on that pin's M2 bar,
while the pin's access point (x 215.469 um for the SE pin) is in the cell
on the other side of the line. The router finds a pin through any wire
end on its shape inside a worker's box, and stops when none of the pin's
access points lie in that box (FlexDRWorker's net setup); its boxes are
made of whole cells, so the box that ends on the line holds the wire's
end and no access point. The route stage starts from the guides and has
no such wire to read. A trial of the idea that pin access moves
the points of untouched pins (it runs the router's pin access again on
the unchanged routed database, and on a copy with one inverter moved by
one site) gave the same preferred point on all 168,412 pins of the
unchanged copy and 4 moved pins on the other (the inverter's and its
neighbour ``hold16558``'s), and in this round it found 2 moved pins, not
the two that stopped the router.

Commit a493af2 adds ``flow/eco_access.py``: before a route that keeps
wires, the stage writes the repaired database, and the script runs pin
access on it in a process of its own and names every wired net with a pin
whose preferred access point moved, or on whose shape a wire piece ends
away from every via in a global-route cell (a point on a line is in both)
that does not hold the pin's preferred point. Those nets lose their wires
and are routed from their guides. On the routed database it names 1,104
pins on 740 nets (516 SI, 501 SE and 82 D pins of ``SDFHx1``, 5 clock
pins of ``ICGx1``, all on M2), among them both pins that stopped the
router. The test knows only the preferred point, so it also names pins
whose other access points would have served.

Second start (code of a493af2, 19:42 UTC, 5,266 s, peak 35.9 GB). Pin
access named 2 moved pins and 1,098 wire ends, and the wires of their 736
nets were removed. The route ran without a stop::

    pass  kind              violations  elapsed
       0  optimization          12,013  0:15:22
       1  optimization           1,581  0:14:46
       2  optimization           1,205  0:06:59
       3  optimization              52  0:05:43
       4  guides tiles              18  0:03:52
       5  guides tiles               8  0:03:24
       6  guides tiles               8  0:02:33
       7  stubborn tiles             3  0:09:04
       9  stubborn tiles             2  0:05:11
      11  stubborn tiles             2  0:03:15
      16  stubborn tiles             1  0:03:46
      21  stubborn tiles             0  0:03:13

(passes that left the count unchanged in under a minute are left out).
The six violations that the route stage had left at column 7's edges are
gone. On its own extraction the round ends at setup -53.1 ps at SS (TNS
-58.8 ps), hold +4.1 ps at FF, and 147 slew misses with the scan controls
free, so it asks for a second round. Its products were kept as
``eco1.*``.

The second round (same code) repaired 68 slew nets with 3 buffers, 3 setup
endpoints (2 cells resized) and 2 hold endpoints (2 buffers) on the first
round's extraction, touched 16 nets, and cleared 677 nets named by
``flow/eco_access.py`` (2 moved pins, 1,055 wire ends). Its route was at
2,525 violations, 60% into its first pass, when the kernel's
out-of-memory killer stopped it (after 1,113 s, at 34.2 GB resident),
with the first round's sign-off run beside it. It was not started again,
for time, so the final database of this run is the first round's, and the
figures below are of ``eco1.*``. A ``make`` from an empty build would run
the second round on these misses.

.. image:: images/smap_final_027.png
   :alt: Top after the first ECO round of run 027

Sign-off of the final database
------------------------------

In a scratch clone of a493af2 with the first round's ``eco1.*`` standing
as the final products and a GDS merged from its DEF (``signoff run
signoff/smap.toml --only lock,layout,timing -j 3``, niced, 1,687 s)::

    PASS  placement    4 of 4 items passed, 90 s
    PASS  power        4 of 4 items passed, 463 s
    PASS  grid         7 of 7 items passed, 484 s
    PASS  macros       15 of 15 items passed, 495 s
    OPEN  electrical   7 of 13 items passed, 593 s
            fail slew/func/SS: 129 pins over; worst _61372_/A 0.5207 ns (at most 0.32), _55968_/A 0.5199 ns (at most 0.32)
            fail slew/func/TT: 64 pins over; worst _61372_/A 0.514 ns (at most 0.32), _55968_/A 0.5131 ns (at most 0.32)
            fail slew/func/FF: 66 pins over; worst _61372_/A 0.5139 ns (at most 0.32), _55968_/A 0.5129 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed, 593 s
    PASS  corners      11 of 11 items passed, 594 s
    OPEN  slack        38 of 39 items passed, 594 s
            fail setup/func/SS: -0.053107 ns (at least 0), carry_row[84]_reg/QN to g_tile[7].slice_row[84]_reg/D; 3 of 20900 endpoints miss, by 0.05879 ns in all
    PASS  ir           2 of 2 items passed, 865 s
    FAIL  routing      6 of 7 items passed, 1130 s
            fail pending/*: nothing fails under the pending row smap:routing: remove the row
    OPEN  clocks       14 of 16 items passed, 1683 s
            fail port_skew/func/SS/clk: 0.083949 ns (at most 0.04705), carry_bits[656]_reg/CLK at 0.6241, mean 0.5402; 2 of 1050 port registers over
            fail port_skew/func/TT/clk: 0.057808 ns (at most 0.04705), carry_bits[656]_reg/CLK at 0.4687, mean 0.4109; 1 of 1050 port registers over
    PASS  exceptions   3 of 3 items passed, 1684 s
    PASS  constrained  19 of 19 items passed, 1684 s
    PASS  sdc          21 of 21 items passed, 1687 s
    SIGNOFF FAIL smap (not signed off): 11 passed; failed: routing; open: slack, clocks, electrical

(the shift mode's slew items, the same pins, are left out). Hold passes at
every corner (+4.1 ps at FF), the router's markers are gone, and the
routing check fails only on its pending row, which ``signoff/pending`` now
drops. The setup miss is the path that the routed database also missed
(-43.4 ps): ``carry_row[84]_reg`` runs through the route stage's hold
cell ``hold19817`` (110.6 ps) and a chain of placement buffers, one of
them ``place8939``, a ``BUFx2`` (swapped by the round's setup repair from
the L to the SL threshold) that drives 27 fF in 236.9 ps, into tile 7. The worst slew pins, ``_61372_/A`` and ``_55968_/A``,
are two of the three loads of net19882, which the long-wire buffer
``wire19893`` (``BUFx16f``) drives. IR drop is 1.38% on VDD (9.66 mV),
and the power estimate 170.5 mW. The port skew is the late gated branch
of section The layout (run 027), unchanged by the ECO stage.

Sign-off's logic checks on the same netlist, in a scratch clone
(``--only lock,gatesim,equiv,rtl,structure,crossings -j 2``)::

    PASS  structure    7 of 7 items passed, 40 s
    PASS  equiv        6 of 6 items passed, 50 s
    PASS  crossings    7 of 7 items passed, 58 s
    PASS  rtl          6 of 6 items passed, 240 s
    PASS  gatesim      24 of 24 items passed, 305 s

DRC and LVS of the same database and GDS, in the same clone
(``--only lock,drc,lvs -j 3``, niced)::

    PASS  lvs          7 of 7 items passed, 367 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeregfile_128x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: smap_tile
    PASS  drc          3 of 3 items passed, 2662 s
            note: the deck ran on 141 of the die's 704 windows; --seed draws others
            note: 119084 markers lie in 18 rules that stock blocks break too, and are not judged

Flat timing of the final database
---------------------------------

``tests/flat/flat_timing.tcl`` at each corner (2 threads, niced) with
``TOP_NETLIST=build/s027/eco1.v`` and ``TOP_SPEF=build/s027/eco1.spef``::

    flat slow func: setup WNS -53.1 ps, TNS -58.8 ps, 6 violating, tiles: into 70.3, out of 83.9, load 146 s
    clock slow: clk skew 175.3 ps (bound 94), insertion 506 to 681 ps; cfg_clk skew 14.5 ps (bound 500), insertion 134 to 148 ps
    credit slow setup: within the loop 116.9, into credit 32.4, out of credit 116.9, into pointer 97.5, out of pointer -0.4, into issue 124.6, out of issue 117.3, into mode 257.0, out of mode 422.6 ps
    flat slow func: FAIL, 3 failed checks, 204 s
    flat fast func: hold WNS 3.3 ps, TNS 0.0 ps, 0 violating, tiles: into 3.3, out of 60.8, load 145 s
    clock fast: clk skew 92.4 ps (bound 94), insertion 322 to 414 ps; cfg_clk skew 5.2 ps (bound 500), insertion 79 to 84 ps
    credit fast hold: within the loop 10.5, into credit 11.7, out of credit 11.7, into pointer 10.5, out of pointer 6.3, into issue 19.9, out of issue 19.9, into mode 11.4, out of mode 18.5 ps
    flat fast func: PASS, 203 s

The ECO stage took the path out of the pointer from -41.4 to -0.4 ps at
SS (now ``decision_shift[16]_reg`` into ``rotate_bits[103]_reg``) and
from -2.2 to +6.3 ps at FF, so the credit loop misses one cycle at SS by
0.4 ps on that path alone. Flat hold passes. The ``clk`` skew at SS,
175.3 ps against 94, is the late gated branches' as before.

Against issue 30's figures (run 023's routed database before its ECO
stage):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 023
     - Run 027, routed
     - Run 027, first ECO round
   * - Hold at FF, sign-off (ps)
     - -6.0, 16 endpoints
     - -6.1, 26 endpoints
     - +4.1, none
   * - Credit loop within the loop, SS / FF (ps)
     - +62.1 / -2.4
     - +117.1 / +10.4
     - +116.9 / +10.5
   * - Into the credit registers, SS (ps)
     - not recorded
     - +32.1
     - +32.4
   * - Flat setup at SS (ps)
     - -73.4
     - -43.4
     - -53.1
   * - Pins over the slew limit at SS
     - 309
     - 349
     - 129

Every row meets the issue's figure. The leaves' spread, which the issue
names as the cause, is not mended: port skew and the flat ``clk`` skew
at SS still fail on the late gated branches.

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

* The ECO stage's second round, which ran out of memory (section ECO
  stage), and so a sign-off of its database.
* DRC on the die's other 563 windows (the command ran its deck on 141 of
  704, and draws others with ``--seed``).
* A route stage with a reserve of M6 over column 7's lowest rows only,
  where the route stage's last violations lie. Judged at the global route (30% of M6
  over x 243 to 253, y 70 to 77 um, from this run's ``cts.odb`` at 3
  threads, scratch clone): 4 tracks over on the first route (M2 3, M4 1,
  M6 none), none after the repairs, setup 0.0 ps at SS and hold +9.0 ps at
  FF, so unlike the wider reserves it does not overflow; whether it helps
  the route stage is not known.
* The scan shift simulation and ``make handoff``.
* The tile's stages, which are run 024's.
