Runs
====

One row for each run that decided something. WNS and TNS are setup at the
slow corner in mode ``func`` (ideal clocks before the clock tree); hold is
at the fast corner. A dash means the stage had not been reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - GR overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 001
     - 2b3ee46
     - ``smap_tile``
     - detailed placement
     - +31.3
     - 0
     - -
     - -
     - -
     - 1,675 (59%)
     - `001-placement <001-placement.rst>`_
   * - 001
     - 2b3ee46
     - ``smap``
     - detailed placement
     - +18.1
     - 0
     - -
     - -
     - -
     - 37,240 (57%)
     - `001-placement <001-placement.rst>`_
   * - 002
     - 82849e9
     - ``smap_tile``
     - GDS and sign-off
     - +1.0
     - 0
     - +8.7
     - 0
     - 0
     - 1,728 (61%)
     - `002-tile-routed <002-tile-routed.rst>`_
   * - 003
     - e9db01e
     - ``smap``
     - clock tree (stopped)
     - -233.4
     - -3,288
     - -
     - -
     - -
     - -
     - `003-top-clock-tree <003-top-clock-tree.rst>`_
   * - 004
     - 514650d
     - ``smap``
     - clock tree; global route stopped
     - -5.7
     - -44
     - +3.0
     - 97,029 (placed, diagnostic)
     - -
     - 38,598 (59%)
     - `004-top-clock-tree <004-top-clock-tree.rst>`_
   * - 005
     - cedd5e0
     - ``smap_tile``
     - GDS and sign-off (rebuilt)
     - +1.0
     - 0
     - +8.7
     - 0
     - 0
     - 1,728 (61%)
     - `005-top-floorplan-route <005-top-floorplan-route.rst>`_
   * - 005
     - b43e1d3
     - ``smap``
     - clock tree; detailed route stopped in its second pass
     - -21.3
     - -379
     - -38.9
     - 7 tracks after 30 rounds
     - -
     - 38,245 (58%)
     - `005-top-floorplan-route <005-top-floorplan-route.rst>`_
   * - 006
     - c748e78
     - ``smap``
     - own tile clock tree; global route; detailed route in its 14th pass
     - -32.5 (tree), -195.7 (global routes)
     - -66 (tree), -29,513 (global routes)
     - -5.6 (tree), -46.9 (global routes)
     - 1 track after 30 rounds
     - 157 after 13 passes
     - 37,968 (58%)
     - `006-top-routed <006-top-routed.rst>`_
   * - 007
     - 81bbe78
     - ``smap``
     - reset copies; route ended after 5 passes; GDS and sign-off (ECO repairs left out)
     - -88.7 (tree), -218.3 (global routes), -206.5 (sign-off)
     - -3,041 (tree), -35,826 (global routes), -35,534 (routed)
     - -45.1 (tree), -139.5 (global routes), -115.0 (sign-off)
     - 0 tracks after 30 rounds
     - 1,813 router violations; 168 deck markers in 141 of 704 windows
     - 7,124 (top cells, sign-off)
     - `007-top-first-pass <007-top-first-pass.rst>`_
   * - 008
     - 7ac884d
     - ``smap``
     - tiles' tree with repeaters, prefix adders in the credit loop; ``make signoff`` in a clone (ECO repairs left out)
     - +20.6 (placed), +10.1 (tree), -107.7 (global routes), -91.1 (sign-off)
     - 0 (placed), -1,008 (global routes), -3,179 (routed)
     - -0.6 (tree), -80.9 (global routes), -64.7 (sign-off)
     - 4 tracks after 30 rounds
     - 879 router violations; 168 deck markers in 141 of 704 windows
     - 7,162 (top cells, sign-off)
     - `008-top-clean-checkout <008-top-clean-checkout.rst>`_
   * - 009
     - bca0793
     - ``smap``
     - memories' own M5 straps, M8 and M9 at half pitch, tiles' tree rule at minimum width; ``make signoff`` in a clone (ECO repairs left out)
     - +20.6 (placed), +10.1 (tree), -47.7 (global routes), -116.6 (sign-off)
     - 0 (placed), -449 (global routes), -3,949 (routed)
     - -0.6 (tree), -60.8 (global routes), -70.2 (sign-off)
     - 0 tracks after 30 rounds
     - 311 router violations; 28 deck markers in 141 of 704 windows
     - 7,162 (top cells, sign-off)
     - `009-top-grid-clock-rules <009-top-grid-clock-rules.rst>`_
   * - 010
     - 6adb588
     - ``smap``
     - rotation select copies and kept control copies (RTL), 130 um open middle, density 0.55, M2 reserve in the north band, repairs on the global routes and in the ECO stage; ``make`` in the main checkout's build folder; ECO route still running at the end of the session
     - -1.4 (tree), -73.9 (global routes), -116.9 (routed), +0.3 (ECO repair, route-stage parasitics)
     - -1.5 (tree), -1,242 (global routes), -840 (routed)
     - -29.6 (tree, 5,537 hold cells in the netlist, "840" in the log; run 011), -123.8 (global routes), -132.4 (routed), -31.9 (ECO repair, 3,151 hold cells)
     - 3 tracks after 30 rounds
     - 0 router violations after 7 passes; ECO route unfinished, no sign-off run
     - not measured (no final database)
     - `010-top-floorplan-wire-demand <010-top-floorplan-wire-demand.rst>`_
   * - 010
     - 7a1c0c6
     - ``smap_tile``
     - rebuilt with the changed stage scripts, byte for byte as before; sign-off rerun (OPEN on its control mutants, the ``tool:`` row)
     - +1.0 (sign-off)
     - 0
     - +8.7 (sign-off)
     - -
     - clean (sign-off ``drc``)
     - 1,727.6 (sign-off)
     - `010-top-floorplan-wire-demand <010-top-floorplan-wire-demand.rst>`_
   * - 011
     - 64ec343
     - ``smap_tile``
     - release 1.0, ``make signoff`` in a fresh clone; sign-off OPEN on its control mutants (the ``tool:`` row)
     - +1.0 (sign-off)
     - 0
     - +8.7 (sign-off)
     - 0
     - clean (sign-off ``drc``)
     - 1,727.6 (sign-off)
     - `011-release-1.0 <011-release-1.0.rst>`_
   * - 011
     - 64ec343
     - ``smap``
     - release 1.0, ``make signoff`` in a fresh clone; route stage as run 010, ECO stage's route stalled at 1,260 violations after DRT-1231; GDS, sign-off FAIL (routing, DRC and LVS pass but for their stale pending rows)
     - -1.4 (tree), -73.9 (global routes), -116.9 (routed), -774.4 (sign-off)
     - -840 (routed), -36,408 (final)
     - -29.6 (tree, 5,537 hold cells), -132.4 (routed), -32.0 (sign-off, 11 endpoints; 8,648 hold cells)
     - 3 tracks after 30 rounds
     - 0 after the route stage; 1,260 router violations after the ECO stage; sign-off DRC passes
     - 7,536.5 (top cells, sign-off)
     - `011-release-1.0 <011-release-1.0.rst>`_
   * - 012
     - 077a4cd
     - ``smap``
     - global route with the clock nets routed first and their guides held, from the tree stage of 64ec343 (``make -o build/smap/cts.odb top-groute`` in a clone); the tile's global route rerun, byte for byte as before
     - -181.2 (global routes)
     - -1,334 (global routes)
     - -17.4 (global routes, 16 endpoints)
     - 1 track after 30 rounds (first route), none in the second
     - -
     - 38,121 (58%, global routes)
     - `012-top-clock-first <012-top-clock-first.rst>`_
   * - 013
     - d7f4628
     - ``smap``
     - scan chains one clock branch at a time with 97 lockup latches; stitch to global route in a clone, from the global placement of a ``make signoff`` build of 64ec343 in a fresh clone
     - 0.0 (placed, borrowed into a latch), -18.9 (tree), -30.6 (global routes)
     - -97 (tree), -244 (global routes)
     - -14.5 (tree, 4,280 hold cells), -52.6 (global routes)
     - 9 tracks after 90 rounds
     - -
     - 38,019 (58%, tree)
     - `013-top-scan-branches <013-top-scan-branches.rst>`_
   * - 014
     - 7c05509
     - ``smap``
     - global route with the clock nets first, and after repair_design only the changed nets routed again, from the tree stage of 64ec343 (``make -o build/smap/cts.odb top-groute`` in a clone); the tile's global route rerun, byte for byte as before
     - -67.8 (global routes)
     - -588 (global routes)
     - -17.4 (global routes, 16 endpoints)
     - 1 track after 30 rounds (first route), none after the repair
     - -
     - 38,121 (58%, global routes)
     - `014-top-clock-first-setup <014-top-clock-first-setup.rst>`_
   * - 015
     - 8d1a9fe
     - ``smap``
     - runs 012, 013 and 014 together, ``make top-groute`` in a clone (tile's global route rerun, byte for byte as before)
     - -18.9 (tree), -46.3 (global routes)
     - -97.4 (tree), -364 (global routes)
     - -14.5 (tree, 4,280 hold cells), -9.9 (global routes)
     - 4 tracks after 30 rounds, none after the changed nets' route
     - -
     - not measured
     - `015-top-combined-global-route <015-top-combined-global-route.rst>`_
   * - 016
     - 8d1a9fe (route), b2b40d0 (ECO)
     - ``smap``
     - route (main's flow at 8d1a9fe), then ECO stage of b2b40d0 and sign-off run on its GDS
     - -88.5 (routed), -39.0 (sign-off)
     - -131.4 (routed), -69.3 (after the ECO stage)
     - -32.9 (routed), -4.5 (sign-off)
     - none (run 015)
     - 0 router violations after both routes; sign-off DRC passes, 125 nets open (routing, LVS)
     - 38,042 (58%, routed), 38,096 (58%, ECO repairs)
     - `016-top-routed-eco-estimates <016-top-routed-eco-estimates.rst>`_
   * - 017
     - b2b40d0 and a change not in main
     - ``smap``
     - global route (memory feeds aimed at their data neighbours)
     - -71.0 (global routes)
     - -450.7 (global routes)
     - -9.9 (global routes)
     - none after the changed nets' route
     - -
     - not measured
     - `017-top-memory-feeds-neighbours <017-top-memory-feeds-neighbours.rst>`_
   * - 018
     - 8d1a9fe (route), 1ca85e8 (ECO)
     - ``smap``
     - ECO stage, both rounds (run 016's routed top), sign-off run without DRC
     - -88.5 (routed), -42.3 (first round, own extraction), +0.0 (second round, sign-off)
     - -131.4 (routed), -64.7 (first round), 0 (sign-off)
     - -32.9 (routed), +1.5 (first round), +5.0 (sign-off)
     - none (run 015)
     - router violations: 1 after the first round, 2,280 after the second; sign-off DRC not run; routing and LVS pass
     - not measured
     - `018-top-eco-new-nets-two-rounds <018-top-eco-new-nets-two-rounds.rst>`_
   * - 019
     - 03212fc, d76fdc9 (reverted in c83436c)
     - ``smap``
     - power grid stage and grid probe; tree and global route stages (tree variants on run 016's placement, and fresh builds of d76fdc9 and c83436c)
     - -46.3 (run 015), -56.5 (leaf split), -76.1 (split and new grid), -68.8 (new grid only), global routes
     - -364.3, -466.0, -709.7, -827.5
     - -9.9, -52.1, -52.1, -9.9
     - 4, 1, 4 and 0 tracks after 30 rounds
     - -
     - not measured
     - `019-top-grid-rail-and-clock-leaves <019-top-grid-rail-and-clock-leaves.rst>`_
   * - 020
     - 09b8e5b
     - ``smap``
     - ECO stage, first round, and sign-off (``SIGNOFF FAIL``); tree and global route stages against run 019's build
     - -38.5 (global routes; reference -68.8), -59.2 (routed), -69.3 (sign-off of the first ECO round)
     - -355.1 (global routes; reference -827.5), -326.5 (routed), -2,802 (sign-off)
     - -9.4 (global routes; reference -9.9), -42.0 (routed), +2.2 (sign-off)
     - none after the changed nets' route
     - router violations: 2 after the route stage, 1 after the ECO round (column 7's east edge, an M6 short, also the one LVS short); DRC passes at sign-off
     - 7,120.3 (sign-off)
     - `020-top-clock-leaves-regrouped <020-top-clock-leaves-regrouped.rst>`_
   * - 021
     - c5864d7, 3f5388d
     - ``smap``
     - detailed route (route stage, own extraction); the ECO stage's first round was cut off with its build folder (machine replaced)
     - -8.5 (global routes; run 020 -38.5), -49.3 (routed; run 020 -59.2)
     - -42.0 (global routes; run 020 -355.1), -123.3 (routed; run 020 -326.5)
     - -9.2 (global routes; run 020 -9.4), -22.2 (routed; run 020 -42.0)
     - none after the changed nets' route (14 before)
     - router violations: 0 after the route stage (8 passes)
     - 38,050 (58%, tree)
     - `021-top-chunk-reset-copies <021-top-chunk-reset-copies.rst>`_
   * - 022
     - 47d8d30 (tile), a5d728e (builds A, B), 38a2f84 (build C)
     - ``smap_tile``, ``smap``
     - both levels from an empty folder; two row copies judged at the global route and dropped; route stage and sign-off of the routed database (layout and timing checks); tile sign-off (``SIGNOFF OPEN``, mutants)
     - +1.0 (tile sign-off); -48.3 (global routes), -82.2 (routed; sign-off of the routed database, a scan path; -4.8 on the rest)
     - -48.3 (global routes), -100.4 (routed)
     - +8.7 (tile sign-off); -7.4 (global routes), -13.9 (routed), -8.2 (sign-off of the routed database)
     - 3 before the repairs, none after (builds A and B: 400 and 4,400, stopped)
     - router violations: 0 after the route stage (14 passes); DRC, LVS, grid, routing and IR (1.40%) pass at sign-off of the routed database; the ECO round did not finish
     - 38,001 (58%, tree)
     - `022-top-fec-gate-rebuild <022-top-fec-gate-rebuild.rst>`_
   * - 023
     - a38cce4 (tree), fb81013 (ECO route retry); tile of run 022
     - ``smap``
     - tree stage to the route stage; ECO round 1 repairs, its route stopped (DRT-1231 twice, then from the guides); sign-off of the routed database (layout and timing checks); tile sign-off (``SIGNOFF OPEN``, mutants); a latch placement trial to the global route (not taken)
     - +9.2 (tree), -20.1 (global routes), -73.4 (routed; sign-off of the routed database, 26 endpoints)
     - -121.8 (global routes), -669.7 (routed)
     - +5.8 (tree), -9.4 (global routes), -6.0 (routed and its sign-off, 16 endpoints)
     - 6 before the repairs, none after
     - router violations: 1 after the route stage (24 passes, the limit); grid passes at sign-off of the routed database
     - 38,068 (58%, tree)
     - `023-top-leaf-balance <023-top-leaf-balance.rst>`_
   * - 024
     - 820a776, b0a97f9 (register port reset repair), a998f52 (bench); flow of run 023
     - ``smap_tile``, ``smap``
     - both levels from an empty folder; the tile byte for byte run 022's; the top through the route stage; sign-off of the routed database (layout, timing, LVS and DRC checks), function checks on the RTL, logic checks on the global route stage's netlist; flat timing; ECO stage not run
     - -41.5 (tree), -94.7 (global routes), -61.1 (routed; sign-off of the routed database, 56 endpoints)
     - -650.8 (tree), -3,747.5 (global routes), -1,613.1 (routed)
     - +8.7 (tree), -13.2 (global routes), -20.8 (routed), -14.1 (its sign-off, 103 endpoints)
     - 3 before the repairs, none after
     - router violations: 1 after the route stage (24 passes, the limit; an M4 spacing marker at column 7's east edge); DRC, LVS, grid and IR (1.42%) pass at sign-off of the routed database
     - 38,120 (58%, tree)
     - `024-register-port-reset <024-register-port-reset.rst>`_
   * - 025
     - 16e3841 and cb0143d (leaf links, hold and scan-free slew repair on the global routes); 07a1ecb (anchor option, trial only)
     - ``smap``
     - from run 024's placement: tree and global route stages, logic checks on the global route stage's netlist; route stage stopped after six passes; trials of fences and of an anchor of the credit loop's registers through the global route stage (not routed)
     - -62.0 (tree), -88.4 (global routes); anchor trial: 0.0 (tree), -67.3 (global routes)
     - -1,346.7 (tree), -3,020.9 (global routes); anchor trial: 0 (tree), -645.8 (global routes)
     - +8.2 (tree), +9.2 (global routes); anchor trial: +6.6 (tree), +8.0 (global routes)
     - 1 before the repairs, none after; anchor trial 71, none after; fence trial 508 (stage stopped)
     - route stage: 81 router violations after six passes (stopped)
     - 38,006 (58%, tree)
     - `025-top-tree-spread-repairs <025-top-tree-spread-repairs.rst>`_
   * - 026
     - 8021e3f (credit loop registers anchored at the top; route stage threads of their own); c7cb1cb (setup repair on the global routes)
     - ``smap``
     - run 025's anchor trial, reproduced by the committed flow at 3 threads through the global route stage; logic checks on the global route stage's netlist; route stage at 12 threads stopped after eleven passes; the global route stage again with setup repair; a trial with columns 7 and 8 turned to face the open middle, through the global route stage and six passes of the route stage
     - 0.0 (tree), -67.3 (global routes), -2.8 (global routes with setup repair); turned columns: 0.0 (tree), -54.8 (global routes)
     - 0 (tree), -645.8 (global routes), -2.8 (with setup repair); turned columns: 0 (tree), -524.1 (global routes)
     - +6.6 (tree), +8.0 (global routes); turned columns: +7.9 (tree), +8.7 (global routes)
     - 71 before the repairs, none after; turned columns 14, none after
     - route stage: 324 router violations after eleven passes (stopped), 295 at column 7; turned columns: 202 after six passes (probe), 178 at columns 6 and 7
     - 37,990 (58%, tree)
     - `026-top-anchored-route <026-top-anchored-route.rst>`_
   * - 027
     - e2e8b8c (credit loop anchored between columns 5 and 6); a493af2 (ECO stage clears the wires that the router cannot read back)
     - ``smap``
     - from run 026's taps database: placement through the global route stage at 3 threads; logic checks on the global route stage's netlist; flat timing on the global routes; route stage at 12 threads (25 passes, 4 h 4 min); sign-off of the routed database (layout and timing checks), flat timing on its extraction; ECO stage's first round at 12 threads (first start stopped on DRT-1231, second start with a493af2 routed to no violation); sign-off of its final database (layout, timing and logic checks, DRC and LVS) and flat timing on it; the second round ran out of memory; trials of routing reserves over column 7, a second anchor place, shared leaf chains and the lift of late clock branches
     - 0.0 (tree), 0.0 (global routes), -43.4 (routed; sign-off of the routed database, 6 endpoints), -53.1 (first ECO round, sign-off, 3 endpoints)
     - 0 (tree), 0 (global routes), -130.8 (routed), -58.8 (first ECO round)
     - +5.5 (tree), +8.9 (global routes), -6.1 (routed, and its sign-off, 26 endpoints), +4.1 (first ECO round, sign-off; passes at every corner)
     - 5 before the repairs, none after; reserve trials 177 and 429 (stopped)
     - router violations: 6 after the route stage (25 passes, the limit), five of them shorts, at column 7's edges; grid and IR (1.38%) pass at sign-off of the routed database, clocks fail on port skew (83.5 ps); first ECO round: no router violation, routing passes, port skew 83.9 ps, 129 slew pins at SS, DRC (141 of 704 windows) and LVS pass
     - 38,003 (58%, tree)
     - `027-top-anchor-between-columns <027-top-anchor-between-columns.rst>`_
