Run 009: the top's grid over the memories, the tiles' clock rule, and make signoff from a clean checkout
=======================================================================================================

Run 008 left the VDD drop at 3.34% over the memories (limit 2%), 49 DRC
markers along the tiles' clock tree from the width of its routing rule, and
the seven surviving control mutants of the tile. This run changed the grid
and the rule, tried routing the top's clock nets above the memories, and
then ran ``make signoff`` in a fresh clone of the repository.

Changes
-------

* Grid (``flow/pdn_smap.tcl``, commit c155af3). ``tests/ir/grid_probe.tcl``
  runs OpenROAD's ``analyze_power_grid`` on the placed top (the build
  folder's, with run 008's placement and grid) with the macros'
  power from the limits (2.5 mW a buffer macro, 1.2 mW the point table) and
  typical views. On run 008's grid it read 3.06% at buffer column 4
  (197.3, 87.0 um), where sign-off had read 3.34%. Dividing one layer's
  resistance by 100 showed where the drop lies:

  .. list-table::
     :header-rows: 1

     * - Layer divided by 100
       - none
       - M4
       - M5
       - M6
       - M7
       - M8
       - M9
       - all vias
     * - Drop (%)
       - 3.06
       - 2.97
       - 1.95
       - 1.94
       - 2.03
       - 2.04
       - 3.06
       - 2.42

  The drop is shared by M5 to M8. A buffer macro is 8.4 um wide, and the
  top's M5 straps at 5.4 um left one strap of each net over it, which
  carried the whole macro's current down to its M4 pins. Grids rebuilt on
  the same placed top:

  .. list-table::
     :header-rows: 1

     * - Grid
       - Drop (%)
     * - run 008
       - 3.03
     * - M8 and M9 at half pitch (10.8 and 21.6 um)
       - 1.76
     * - M7, M8 and M9 at half pitch
       - 1.55
     * - M8 and M9 at half pitch, M6 0.416 um wide
       - 1.68
     * - M8 and M9 at half pitch, M5 0.216 um wide everywhere
       - 1.25
     * - M8 and M9 at half pitch, memories' own M5 straps at 2.7 um
       - 1.29

  M8 and M9 carry no signals, so halving their pitch costs no routing. The
  memories' grid now has M5 straps of its own at 2.7 um (three of each net
  over a buffer macro), which keeps M5 at its width and leaves the logic's
  M5 as it was. The wider M5 everywhere read about the same but takes a
  tenth of M5's tracks over the logic, and M6 and M7 carry the rotation and
  the vertical port nets.
* The tiles' clock tree rule (``flow/clock_feeds.tcl``, commit 1bf7a51)
  keeps double spacing at minimum width. The deck forbids a width that is
  an even multiple of the minimum (W.3 on M4 to M7), and bends on M5.
* Clock nets from M5 up (commit 1bf7a51, reverted in bca0793). The tree
  stage estimates clock wires on M5, and in run 008 a leaf buffer in a
  memory pin channel took 111.7 ps on the global routes against 60.4 ps
  estimated. Routed from M5 up, the top's global route restarted its 30
  congestion rounds three times in 50 minutes, against 23 minutes in all in
  run 008, and dropped the non-default rules of the tiles' clock-tree root
  and of a tile slice's gated clock (GRT-0273). It was stopped, and the
  clock nets start on M4 again.
* Tile mutants (commit bef922d). The tile's seven surviving control
  mutants only make a stage reload the value that it holds. The command's
  proof cuts out instances, so the lanes' gated clocks count as outputs,
  and its proofs of these seven end unequal within two frames.
  ``make mutant-proofs`` proves with ABC's ``dprove`` that each leaves the
  whole tile's outputs unchanged in every cycle, from a zero start with scan
  held low, in 3 to 17 s each; mutant 93, which the bench catches, gives a
  counterexample in frame 4. The pending row now starts with ``tool:``.

make signoff in a clone
-----------------------

``make signoff THREADS=12`` started in a fresh clone of commit 1bf7a51 with
an empty build folder of its own. The tile was built there (its DEF and its
three Liberty views came out byte for byte as in the build folder, where it
had been built at 8 threads). The top's first start was stopped at the tree
stage to take the new grid (c155af3, fast-forward), and the second in its
global route, as above. The run that counts is the third, at commit bca0793,
which reran the top from synthesis; its stages up to the tree repeat the
second start's figures, and those up to placement run 008's (+20.6 ps,
TNS 0).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008
     - Run 009
   * - Tree stage, setup at SS / hold at FF (ps, estimated)
     - +10.1 / -0.6 (5,586 hold buffers)
     - +10.1 / -0.6 (5,586 hold buffers)
   * - Global routes, setup WNS / TNS at SS (ps)
     - -107.7 / -1,008
     - -47.7 / -449
   * - Global routes, hold WNS / TNS at FF (ps)
     - -80.9 / -25,085
     - -60.8 / -11,272
   * - Tracks over capacity after 30 rounds
     - 4
     - 0
   * - Global route stage
     - 1,360 s
     - 1,043 s

The worst setup path on the global routes is now the credit loop's, from
``active_rate[0]_reg`` into ``u_credit_loop.row[5]_reg``, and no longer the
``fec_valid`` input into the FEC port's clock gates.

Detailed route (``route_end_iteration 4``, 12 threads) took 5,282 s (32.8
GB peak). Violations after each pass::

   pass   violations   (run 008)
   0      42,901       46,161
   1      11,731       12,836
   2       9,976       11,108
   3       1,220        1,994
   4         311          879

Of the 311 left (``route_drc.rpt``), by 50 um by 20 um bins (x across, y
up; the tiles fill y = 0 to 44 um)::

   y\x    200  250  300  350
    60     76   40    0   83
    40     63    0    2   47

They are all at the two ends of the open middle, where the rotation's nets
meet the memories' corners, now also at x 200 to 250 um. By kind: shorts on
M2 (52), M3 spacing (44), end-of-line keep-out on M4 (35) and M2 (33).

.. list-table::
   :header-rows: 1

   * - Figure, routed (route-stage extraction)
     - Run 008
     - Run 009
   * - Setup WNS / TNS at SS, ``func`` (ps)
     - -117.4 / -3,179
     - -116.6 / -3,949
   * - Hold WNS / TNS at FF, ``func`` (ps)
     - -64.7 / -10,525
     - -70.2 / -9,239

The gains on the global routes did not carry through detailed routing. The
worst setup path now runs from ``decision_offset[7]_reg`` into
``rotate_bits[953]_reg`` through an AOI211 whose output slews 440 ps into a
23.9 fF net, which the ECO stage's ``repair_design`` would mend. The placed
cells are the same as run 008's, so the layout picture is too.

Sign-off runs (``make signoff``, commit bca0793)
------------------------------------------------

In the clone the command found no locked limits to compare with, so both
runs' ``lock`` checks were N/A; ``signoff run --only lock`` of both
configurations in the main checkout passed.

* ``smap_tile``: ``SIGNOFF OPEN``, 24 passed, open: mutants (control 13 of
  20, bar 14, the ``tool:`` row). Setup +1.0 ps, hold +8.7 ps, as before.
* ``smap``::

     PASS  size, structure, equiv, crossings, design, bench, coverage, rtl,
           gatesim, grid, placement, parasitics, corners, power, mutants,
           exceptions, constrained, sdc, macros, goals
     N/A   rebuilt, frozen, lock (see above), antenna (no rules in the kit),
           faults, record
     OPEN  slack        setup -116.6 ps at SS (145 endpoints); hold -70.2 ps at FF
                        (u_window.mode[2]_reg to column 6's raddr_in[1], 603)
     OPEN  electrical   795 slew pins at SS (worst 772 ps); 2 capacitance pins
     OPEN  clocks       port skew 86.1 ps at SS (at most 47.05), 80 of 1,048 port
                        registers; clock slew 183.3 ps at TT (47 pins over 60 ps)
     OPEN  routing      the router's violations (269 by its own check)
     OPEN  drc          28 markers in 4 rules in 141 of 704 windows
     OPEN  lvs          60 shorts, among them nets to VDD and to VSS
     OPEN  ir           VDD 1.42 % (passes), VSS 56.88 % (the shorts)
     OPEN  levels       the tile's own run is OPEN
     SIGNOFF OPEN smap (not signed off): 20 passed

.. list-table::
   :header-rows: 1

   * - Item
     - Run 008
     - Run 009
   * - VDD drop (limit 2%)
     - 3.34% (fail)
     - 1.42% (pass)
   * - DRC markers
     - 168 in 12 rules
     - 28 in 4 rules
   * - LVS shorts
     - 80
     - 60
   * - Router violations
     - 879
     - 311
   * - Slew pins at SS
     - 887
     - 795
   * - Port skew at SS
     - 97.3 ps (101 registers)
     - 86.1 ps (80 registers)
   * - Clock slew at TT
     - 152.8 ps (52 pins)
     - 183.3 ps (47 pins)
   * - Setup at SS
     - -91.1 ps (115 endpoints)
     - -116.6 ps (145 endpoints)
   * - Hold at FF
     - -64.7 ps (986 endpoints)
     - -70.2 ps (603 endpoints)

None of the tiles' clock-tree width markers is left.

Own checks (``make -k own-checks``, in the same ``make signoff``)
-----------------------------------------------------------------

* ``make latency``: 10 cycles (limit 14), PASS. ``make fourstate``: PASS.
* ``make check-floorplan``: every item passes at both levels.
* ``make vt-share``: tile 0.10%, top 0.45% SLVT (53,185 cells), PASS.
* ``make scan-shift``: the tile's 8 chains and the top's 9 chains (18,613
  flops, 2,420 shifts), PASS.
* ``make mutant-proofs``: the seven survivors proved equal, mutant 93 gives
  its counterexample, PASS.
* ``make flat`` (both netlists with their SPEFs):

  - slow func: FAIL. Setup -116.6 ps (TNS -5,358 ps, 210 endpoints); clock
    skew 206.7 ps over its bound of 94 ps (insertion 520 to 727 ps); credit
    loop at SS: within the loop +29.1 ps, into the credit +25.8 ps, into
    the pointer +10.3 ps, into the issue state +37.9 ps, out of the pointer
    -116.6 ps (the rotation's path above).
  - slow shift: PASS, +783.3 ps.
  - fast func: FAIL. Hold -70.2 ps (TNS -9,440 ps, 620 endpoints); clock
    skew 149.0 ps; credit loop hold into the credit -8.8 ps, into the
    pointer -10.8 ps, out of the pointer -61.5 ps.
  - fast shift: FAIL, hold -70.2 ps (810 endpoints).

``make signoff`` therefore ends with an error, as it should while any check
fails.

Not run
-------

The ECO stage's repairs stay out of make at the top, and no ECO trial was
run in this session: its detailed route (about 33 GB) cannot run beside
the top's detailed route or its sign-off run. The deck ran on 141 of the
704 windows, as the command draws them.
