Run 025: the top's clock leaves, memory feeds and repairs on the global routes
==============================================================================

Run 024's layout of the repaired register port came out worse than run 023's
on hold at FF, the credit loop, flat setup and the slew limit. This run reads
the causes out of run 024's databases, mends them in the flow, and takes the
top through the route stage again. It starts from run 024's placement
(``placed.odb``, code of a998f52; the RTL is unchanged since), in the same
build folder, at 12 threads. The tile is run 024's (byte for byte run 022's);
its placement and global route stages give byte-identical databases with the
changed scripts.

Causes in run 024
-----------------

Three causes were found, and a fourth shows in the credit loop.

* **Leaf links.** The free tree (``clk_regs``) has one branch level, and a
  regrouped leaf hangs on the net of its nearest leaf buffer. The leaves east
  of x = 390 um hung on ``max_length15320`` at 313.7 um (500.6 ps at the tree
  stage), each through a repeater of its own (eleven in parallel on that net),
  and arrived at 638.7 to 683.9 ps against the leaf target of 618.3 ps. The
  routed database has them at 645.8 to 699.5 ps, and the rest of the free tree
  at 592.7 to 631.5 ps. ``u_reset_sync.g_copies.copy_stage[21]_reg`` (691.6
  ps) was the latest register clock of the tree stage.
* **Memory feeds.** The free tree's mean (621.5 ps) stood 36 ps after the
  branch balance's target (585.5 ps), so the memories' feeds aimed at
  633.3 ps and settled with a worst error of 44.4 ps: the memory clock pins
  arrived at 617.0 to 671.2 ps. Hold at FF at sign-off failed on the write
  data of those late memories (``beat_data[231]_reg`` into column 3).
* **Repairs on the global routes.** The global route stage repaired slew with
  ``scan_en`` held at 0 by case analysis, so the scan enable tree kept the
  placement's buffering (692 slew misses at sign-off, worst
  ``stage_in[1586]_reg/SE`` at 518 ps), and hold was left to the ECO stage,
  which was not run: +8.7 ps at the tree stage became -13.2 ps on the global
  routes and -14.1 ps at sign-off.
* **Credit loop placement.** The loop's logic is unchanged, but its
  registers came out split: the credit, rate and pending registers at the
  west edge with the register port (x = 2 to 60 um), the pointer registers
  (``offset``) at 213 to 220 um and the row and window flags at 267 to 281 um.
  The worst path within the loop runs from ``credit[4]_reg`` (x = 2.2 um)
  through ``offset`` logic at x = 215 um and back to ``credit[1]_reg``
  (x = 6.9 um), 24 stages with 8 placement buffers, 887 ps of data path. The
  placement stage's estimate at ideal clocks already had it 44.8 ps short
  (``credit[1]_reg``). Run 024's record put the loop's miss on leaves 79 ps
  apart; that figure compared a late launch arrival with an early capture
  arrival. The late arrivals of the two registers are 8 ps apart, and the
  rest of the clock side is the derate on the 118 and 93 ps below their last
  common net.

Changes
-------

* Leaf links (``flow/clock_leaves.tcl``, 16e3841). A regrouped leaf farther
  than 80 um from its net's driver is linked to the net, on the way up to its
  tree's first buffer, that gives it the earliest estimated arrival (driver
  arrival plus 45 ps for each repeater), and the leaves linked to one net share
  one chain of repeaters by group. The links are made with the clocks
  propagated, before the leaf balance.
* Scan-free slew repair and hold repair on the global routes
  (``flow/groute.tcl``, ``flow/smap.tcl``, 16e3841).
* Tried and not in the routed layout (below): a fence for the credit loop's
  registers at placement, replaced by an anchor of the same registers
  (``place_anchors``, 07a1ecb), and a lift of late clock gate branches in the
  first branch balance (``clock_branch_lift``, cb0143d). Both are options
  that the top does not set.

Trials
------

All at 12 threads unless noted, each in a folder of its own.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - Leaf links and global route repairs on run 024's placement (the run
       below)
     - tree stage: setup -62.0 ps at SS, hold +8.2 ps at FF; global routes:
       setup -88.4 ps, hold +9.2 ps
   * - Memory feeds through a tap buffer beside each feed point, so that the
       trunk net carries one input pin instead of a wire of up to 200 um
     - feeds settled within 16.5 ps (13.2 ps without taps);
       ``u_window.g_chunk[10]``'s branch still moved from 610 to 655 ps between
       the two branch balances. Dropped: no gain.
   * - Lift of late gated branches in both branch balances
     - first balance 12.2 ps off (25.9 ps without); the second did not settle
       (92.4, 160.6, 93.4 ps off in its last rounds). Kept as an option for
       the first balance only.
   * - Placer option ``-timing_driven_net_weight_max 5`` (default 1.9)
     - byte-identical placement (same ``global.odb``); no effect
   * - Fence of the loop's 153 registers (``u_credit_loop.*``, ``active_*``,
       ``pending_*``, ``run_reg``, ``issuing_reg``, ``frame_act_reg``,
       ``decision_valid_reg``) in 240 to 300 by 44 to 100 um
     - placement stage: the loop's worst +24.4 ps at ideal clocks; detailed
       placement failed on 49 cells (tile 3's input registers and output
       buffers in and below the box)
   * - The same fence in 258 to 290 by 70 to 100 um, with the lift in the
       first balance
     - placement stage +24.4 ps (``row[5]_reg``), tree stage setup 0.0 ps at
       SS (TNS 0; next +10.5 ps), hold +7.7 ps at FF, register clocks 570.2 /
       602.1 / 661.7 ps; the global route left 508 tracks over after 30
       rounds (M6 304, M4 120, M2 70), at both ends of the open middle, and
       the stage stopped
   * - The same fence in 262 to 276 by 80 to 90 um (140 um2) and in 262 to
       286 by 76 to 96 um (480 um2), at 3 threads
     - the placer stopped: GPL-0305 (divergence) and GPL-0301 (utilization
       121%). It counts the level's whole fixed area (438.5 um2) against the
       region's own, so a fence for 50.2 um2 of registers must be about
       900 um2.
   * - The same 153 registers anchored instead (07a1ecb, ``place_anchors``):
       an array of 10 columns from 262, 78 um, fixed during global placement
       and movable for legalization, at 3 threads
     - placement stage: the loop's worst +46.5 ps at ideal clocks
       (``credit[4]_reg``), legal; tree stage: setup 0.0 ps at SS (TNS 0),
       hold +6.6 ps at FF, register clocks 571.8 / 608.0 / 671.5 ps;
       global routes (2,294 s): 71 tracks over after the first route, 0
       after the repairs (180 slew nets, 432 hold buffers), setup -67.3 ps at
       SS (TNS -645.8), hold +8.0 ps at FF. The worst five setup paths run
       from the core's logic reset (``u_reset_sync.logic_stage_reg``, 592.6
       ps) into clock gate enables clocked at 390 to 438 ps (none of them a
       credit loop path; the stage's report lists five a group).

A fence keeps every other cell out of its box. The 960 um2 box took that
much of the open middle from the rotation, which the picture of the fenced
placement shows as an empty block at the west end of the open middle and a
denser rotation beside it, and the global route overflowed where the
rotation's nets cross the ends of the open middle. The anchored registers
take their own area only, and the open middle of the anchored placement
looks as run 024's. The top does not set the option yet, so the committed
flow gives the routed run's layout.

Tree stage
----------

.. list-table::
   :header-rows: 1

   * - Figure (SS unless noted)
     - Run 024
     - Run 025
   * - Free tree leaves before the balance (ps), target
     - 504.3 to 683.9, 618.3
     - 436.5 to 604.9, 588.3
   * - Free tree leaves after the balance, worst off the target (ps)
     - 61.1
     - 15.8
   * - Register clock arrival, min / mean / max (ps)
     - 571.2 / 601.1 / 691.6
     - 572.4 / 599.7 / 676.7
   * - Memory clock pins (ps), feed goal, worst feed error
     - 617.0 to 671.2, 633.3, 44.4
     - 588.2 to 608.8, 601.5, 13.2
   * - Setup at SS / hold at FF (ps)
     - -41.5 (TNS -650.8) / +8.7
     - -62.0 (TNS -1,346.7) / +8.2
   * - Hold cells in the stage's netlist (``HB1xp67`` to ``HB4xp67`` lines)
     - 4,635
     - 3,608

The latest registers are now the gated branches of ``u_window.g_chunk[10]``
and ``u_rotate.g_register[7]`` and ``[8]`` (up to 676.7 ps): they hang on the
tree builder's trunk with no chain ahead of them and were 24 to 26 ps late at
the first branch balance, and about 45 ps later at the second, after the
feeds and the tiles' tree had loaded the trunk.

The worst setup path is the credit loop's (``active_rate[0]_reg`` at 580.1 ps
into ``credit[4]_reg`` at 530.3 ps early, -62.0 ps). The free tree now stands
at the branches' target instead of 36 ps after it, so the paths from the
gated configuration registers into the credit registers lost that margin.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 024
     - Run 025
   * - Tracks over capacity, first route / after the repairs
     - 3 / 0
     - 1 / 0
   * - Slew repair (nets, buffers)
     - 93, 163 (scan controls at 0)
     - 105, 171 (scan controls free)
   * - Hold repair
     - none
     - 395 endpoints, 367 hold buffers
   * - Setup at SS (ps)
     - -94.7 (TNS -3,747.5)
     - -88.4 (TNS -3,020.9)
   * - Hold at FF (ps)
     - -13.2 (TNS -199.8)
     - +9.2
   * - Stage time (s)
     - 1,532
     - 1,933

The worst path is ``u_credit_loop.row[2]_reg`` (613.5 ps) into column 14's
macro (507.7 ps early), -88.4 ps, then ``pending_valid_reg`` into the
credit registers (-86.8 ps).

.. image:: images/smap_grouted_025.png
   :alt: Top of run 025 on the global routes (standard cells blue, memories orange, tiles green)

Route stage
-----------

``flow/route.tcl`` at 12 threads from 01:17 UTC. It ran six passes in
2 h 30 min, with 32,838, 6,165, 4,970, 372, 93 and 81 violations (run 024:
25,046, 5,620, 4,654, 253, 76, 68, then 24 passes in 2 h 30 min). The
fourth pass's report places 79 of its 93 at column 7's east edge (x 240 to
260 um, y 60 to 80 um), where runs 019 to 024 left their last violations,
and the fifth and sixth passes took about 20 minutes each. The first passes
ran beside CI and the trials, each held at a lower priority. With 18 passes
left at that pace it could not end within the session, and the routed
database that the issue's figures need is the anchored placement's rather
than this one, so the route was stopped at 03:48 UTC and the anchored
trial's global route stage database was given to the route stage instead
(14 threads). This layout has no routed database.

The anchored placement's route stage ran seven passes in 2 h by 05:48 UTC:
37,828, 8,598, 7,055, 1,018, 505, 421 and 392 violations. Its last report
places 335 of them at column 7's east edge again (x 240 to 260 um, y 60 to
80 um), three to four times as many as this layout's there. It did not end
within the session and was stopped with it, so it has no routed database
either. The hot spot, not the tree, now limits both layouts' route stage.

Not run
-------

* The end of the route stage, the sign-off of the routed database, its flat
  timing and the ECO stage. The figures that issue 30 compares (hold at FF,
  the credit loop, flat setup, slew pins) are therefore not yet measured on
  this layout.
* The scan shift simulation and ``make handoff`` on this build.
* A finished route of the anchored placement (seven passes, 392
  violations, stopped with the session).
* The tile's stages: its placement and global route stages were rerun in a
  scratch folder with the changed scripts and gave byte-identical
  databases (``global.odb``, ``placed.odb`` and ``grouted.odb``), so its
  later stages and its sign-off run were not repeated.
