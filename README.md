# Burdock-SMAP

Burdock-SMAP is the geometric-shaping 4D lattice symbol mapper of a coherent
transponder DSP, built as a hard macro on ASAP7 for 1.0625 GHz at the slow
corner (SS, 0.63 V, 100 C). Every core cycle it takes one subframe of coded
bits from an elastic buffer of sixteen SRAM macros and maps one 12-bit or
13-bit group per lane to four 10-bit amplitudes, using the D4 lattice with
8D4 shaping. The 72 lanes sit in eight identical tiles (`smap_tile`) in one
row along the south edge of the top (`smap`).

![Top level of release 1.0 after its ECO stage, run 011 (standard cells blue, memories orange, tiles green)](runs/images/smap_final_011.png)

The design is **not signed off**. Release 1.0 is commit 64ec343, and its
`make signoff` from a clean checkout is run 011
(`runs/011-release-1.0.rst`). The tile ends `SIGNOFF OPEN` and the top
`SIGNOFF FAIL`:

* The tile's run passes every check but its control mutants (13 of 20 caught, bar
  14), a `tool:` row in `signoff/pending`. The seven survivors break the
  tile's clock-gating rule (`doc/spec.rst`, section Tile clock gating), which
  only the gated clocks show, and the sign-off bench may not reach inside the
  design. The project's own gating check (`make gating`) catches all seven,
  and its proof (`make mutant-proofs`) shows that none of them changes the
  tile's outputs.
* The top's run passed 21 checks. Its routing, DRC and LVS
  checks pass, and fail only because their `signoff/pending` rows had
  nothing left to hold (the rows are now removed). Open are setup (-774.4 ps
  at SS), hold (-32.0 ps at FF, 11 endpoints), electrical, clocks, the VSS
  drop and levels, each in `signoff/pending`. All but hold got worse in the
  ECO stage's route, which stalled at 1,260 router violations after the
  route stage had left none (run 011's record).

Main is ahead of the release. Its RTL carries the register port's reset
repair (commits 820a776 and b0a97f9): each reset synchronizer takes both of
its steps from one asynchronously set flop, and the configuration side
clears `cfg_ack` and `cfg_rdata` at both steps and sorts requests by edge X
of a configuration reset (`doc/interface.rst`, section Resets). Its latest
build is run 024 (code of a998f52), both levels from an empty folder. The
tile came out byte for byte as run 022's. The top passes sign-off's bench
(16 of 16), coverage and mutants on the RTL, and gatesim, equiv, rtl,
structure and crossings on its global route stage's netlist. Its routed
database, before the ECO stage, passes sign-off's clocks items (port skew
42.4 ps at SS, clock slew 36.1 ps at TT), grid, IR drop (1.42%), DRC, LVS,
parasitics, placement, macros, power, sdc, constrained and exceptions. It
misses setup by 61.1 ps at SS (56 endpoints) and hold by 14.1 ps at FF
(103 endpoints), the slew limit on 692 pins of the scan enable's tree, and
fails routing on one M4 spacing marker at column 7's east edge that the
route stage left. The ECO stage was not run. The tile's sign-off run stays
`SIGNOFF OPEN`, on its control mutants only, on the same tile database
(run 023).

Run 025 (flow of cb0143d on run 024's placement) mends the tree and the
repairs that run 024 fell behind on: far clock leaves are linked from the
tree's upper nets, and the global route stage repairs hold and, with the
scan controls free, slew. At the tree stage the memories' clocks settle
within 13.2 ps of their goal (run 024: 44.4 ps) and the free tree's leaves
within 15.8 ps of theirs (61.1 ps). On the global routes hold is +9.2 ps at
FF (run 024: -13.2 ps) and setup -88.4 ps at SS (-94.7 ps); sign-off's
logic checks pass on that netlist. Its route stage was stopped after six
passes (81 router violations, most at column 7's east edge, about 20
minutes a pass), so run 025 has no routed database, sign-off run or flat
timing, and the figures that issue 30 compares are still run 024's. The credit loop's miss is its placement's: run 024 split its
registers 215 um apart, and an anchor of the loop's registers (07a1ecb,
not yet set at the top) gives the loop +46.5 ps at the placement stage
(run 024: -44.8 ps), 0.0 ps setup at the tree stage and -67.3 ps setup
(on other paths) and +8.0 ps hold on the global routes, in a trial that
has not been routed to its end (`runs/025-top-tree-spread-repairs.rst`).

Run 023 (code of fb81013, the RTL before the repair): the top's
routed database, before the ECO stage, passes sign-off's grid, IR drop
(1.38%) and clock slew checks. It misses setup by 73.4 ps at SS, hold by
6.0 ps at FF, port skew by 10.3 ps and the slew limit on the scan
enable's tree, and fails routing on one short that the route stage left.
A second run on it passed DRC, and LVS found that same short alone.
The function and logic checks were not run on it. The ECO stage's first
round stopped twice on DRT-1231 in its incremental route and then
went on from the guides, which was stopped, so there is again no
final database. Run 020's first ECO round (code of 09b8e5b) is the last
full sign-off run of the top. Each figure below names its run and commit.

## Release 1.0

Commit 64ec343 holds the RTL of both levels, the reference model, the
testbench, the constraints of both modes, the flow from synthesis to GDS with
the ECO stage of each level, both sign-off configurations, the project's own
checks and `make handoff`. Its `make signoff` (run 011) rebuilt both levels
from an empty build folder in 6 h 22 min at 12 threads, and its results are the ones in
the table below. `make handoff` on its products writes the views for the
chip (`doc/integration.rst`).

Known limits of release 1.0:

* The top is not signed off, and its final database carries 1,260 detailed
  router violations from the ECO stage's route, 229 of them shorts. The
  views of `make handoff` come from that database.
* Setup at SS is -774.4 ps, on paths through hold cells that the ECO stage
  added and its route stretched. The routed database before the ECO stage
  had -116.9 ps setup and -132.4 ps hold and no router violation.
* The clock tree is balanced on estimates that the routes miss at the
  memories' feeds, so port skew (131.5 ps at SS) and clock slew (319.9 ps at
  TT) are over their limits.
* The tile's control mutants stay at 13 of 20 caught (a `tool:` row).
* The SRAMs have typical-only timing views, so every figure through them is
  an estimate.

## After release 1.0

The commits after 64ec343 change the top's power grid, clock tree and
global route stages, its scan chains and the ECO stage of both levels. Main is not the release. Runs 012
to 015 judged the first changes on the global routes, and run 016 took them
through the detailed route and the new ECO stage:

* Run 012: the clock nets are routed first and hold their tracks while the
  signals route. The memories' clock feeds then arrive within about 20 ps
  of the tree stage's estimate (run 010: up to 168 ps later), and hold at FF
  on the global routes went from 1,508 endpoints at -123.8 ps to 16 at
  -17.4 ps.
* Run 014: after `repair_design` only the nets that the legalizer moves are
  routed again. A second whole route had lengthened unchanged nets and taken
  setup at SS on the global routes from -67.8 to -181.2 ps; it stays at
  -67.8 ps (run 010: -73.9 ps).
* Run 013: the top's scan chains take one clock branch at a time, with 97
  lockup latches (review finding G9). No shift path across branches misses
  hold any more (478 on run 010's global routes). The tree stage's setup in
  the credit loop moved from -1.4 to -18.9 ps with the tree's clusters.
* Run 015 put the three together on the global routes (commit 8d1a9fe):
  setup at SS -46.3 ps and hold at FF -9.9 ps (run 010: -73.9 and -123.8).
  The worst paths left run from the credit loop's rows into the east
  columns' read addresses, whose clocks arrive 86 ps before the loop's.
* Run 016 took run 015's build through the detailed route: no violation
  after ten passes (2 h 32 min at 12 threads), setup -88.5 ps at SS and
  hold -32.9 ps at FF routed (release 1.0: -116.9 and -132.4 ps, run 011).
  Its ECO stage is commit b2b40d0's, which estimates the nets that its
  repairs change from the placement instead of taking them as wire load
  models, repairs slew once more after the hold repair, hands the changed
  nets to the incremental global route, and routes the block from its
  guides when more than 500 nets change. Its repairs reached 0.0 ps setup
  and no hold miss on their estimates with 440 hold cells (run 011: 3,151
  cells, hold left at -31.9 ps). The stage's route from the guides reached
  no violation in 13 passes, and its sign-off run gives setup -39.0 ps at
  SS (2 endpoints), hold -4.5 ps at FF (1 endpoint), port skew 58.0 ps and
  DRC passing, but 125 nets open: nets that the repairs created got no
  global route, because b2b40d0 opens the incremental global route only
  after the repairs. That is the next fix (run 016's record).
* Run 017 aimed each memory's clock feed at the registers that it exchanges
  data with. It made setup on the global routes worse (-71.0 against
  -46.3 ps) and is not in main.
* Run 018 took run 016's routed top through the ECO stage of commit
  1ca85e8, which makes every changed net anew so that the incremental
  global route routes it (b2b40d0's reconnection made it route none of the
  125 new nets of run 016), stops on any net left without guide or wire,
  and runs a second round on the first round's own extraction when a miss
  is left. In the first round all 996 touched nets got guides and wires;
  its route ended at the pass limit with one short (VSS against a clock
  root net on M4), and its extraction gave setup -42.3 ps at SS and hold
  +1.5 ps at FF. The second round (112 nets touched) repaired on that
  extraction, and sign-off's slack check passes every item on its database
  (setup +0.0 ps at SS, hold +5.0 ps at FF), with routing, LVS and
  parasitics passing too; but its route, restarted three times after
  DRT-1231 with other wires kept, kept 2,280 violations, so DRC was not
  run. Commit 9c5103b routes such a round from the guides instead.
* Run 019 traced the VSS drop to one rail: the bottom VSS rail of the first
  row above the tiles (y 44.82 um) met the grid only at six straps 157 um
  apart, because the top's M5 straps ended on the tiles' grid halo, on the
  same line. Commit 03212fc makes that halo one row smaller on the tiles'
  north side: the rail then meets 118 straps, and the grid probe on the
  rail reads 0.82 mV on the new build's own placement (5.94 mV before).
  It also traced the clock slew misses to wide leaves of the free register
  tree (20 sinks over up to 181 um); splitting them cut the slew misses on
  the global routes from 137 to 13 pins but unbalanced the tree (setup
  -76.1 ps and hold -52.1 ps on the global routes), so that change was
  reverted. A fresh build of main's top through the global route stage
  (pdn change only) gives setup -68.8 ps at SS and hold -9.9 ps at FF on the
  global routes, no track over capacity; it has not been detail-routed.
* Run 020 regroups the top's register leaves by place before the tree's
  feeds and branches are balanced (commit 09b8e5b): the tree builder had
  filled leaves of 20 registers up to 199 um wide, and all of run 018's
  142 clock slew misses lay on 12 leaves. Leaves wider than 60 um went from
  18 to none, the hold cells of the tree stage from 4,280 to 3,704, and on
  the global routes setup at SS from -68.8 to -38.5 ps (TNS -827.5 to
  -355.1 ps), hold at FF from -9.9 to -9.4 ps, and the worst register or
  memory clock pin slew at SS from 272.4 to 71.9 ps. The tree's buffers are
  also kept from the timing repairs now, after a first trial in which the
  tree stage's setup repair swapped the root buffers and moved the
  memories' clocks up to 134 ps early. The route stage
  then left 2 router violations, both on column 7's east edge where the
  rotation's nets turn around the memory row (2 h 7 min at 14 threads), and
  its extraction gives setup -59.2 ps at SS and hold -42.0 ps at FF (run
  016: -88.5 and -32.9 ps); on that extraction the project's own timing at
  TT finds 8 register clock pins over 60 ps (worst 64.0 ps, one window
  chunk leaf that the regrouping did not take). Its ECO stage's first
  round left one router violation (an M6 short at the same edge) and setup
  -58.5 ps at SS on its own extraction, 84 of 102 failing endpoints on the
  synchronous clear's fan-out. Sign-off of that round (`SIGNOFF FAIL`):
  setup -69.3 ps at SS (`fec_valid` to `fec_ready_reg`), hold +2.2 ps at
  FF, port skew 42.9 ps (passes), clock slew 78.1 ps at TT on 11 pins, 144
  slew pins at SS, DRC passing, the one short in routing and LVS, and the
  supply pins of the 1,215 tree cells kept from timing repair on no net
  (global_connect skips them), which also stopped the IR drop analysis.
  Commit 3f5388d ties those cells before they are kept and lets a slew or
  capacitance miss start the ECO stage's second round.
* Run 021 gives each 64-bit chunk of the beat, window, rotation and carry
  registers a logic reset copy of its own (commit c5864d7), so that about
  5,000 registers no longer hang on one net across the row. Against run 020:
  hold cells at the tree stage 3,704 to 320, setup at SS on the global
  routes -38.5 to -8.5 ps (TNS -355.1 to -42.0 ps), hold at FF -9.4 to
  -9.2 ps, no track over capacity. A first build that also put each
  chunk's clock gate on its copy split the gates' shared enable into
  sixteen ORs far from their gates (-110.5 ps) and was dropped. Its route
  stage ended with no router violation after 8 passes (1 h 20 min at 14
  threads), the first clean route of the top since run 016, and its
  extraction gives setup -49.3 ps at SS (TNS -123.3 ps) and hold -22.2 ps
  at FF (TNS -211.9 ps), against run 020's -59.2 and -42.0 ps (TNS -4,717
  at FF). The worst setup path runs from the point-table row's carry
  register at the west end into tile 7's slice, 500 um east, on BUFx2
  repeaters. Its ECO stage was cut off, with the build folder, when the
  machine was replaced.
* Run 022 rebuilt both levels from an empty folder. Two kept copies of
  the point-table row (commit a5d728e) overflowed the first global route
  (400 tracks, and 4,400 with the east copy moved midway) at the west end
  of the open middle, where the row then crossed the busiest cut twice,
  and were reverted. The beat register's chunk gates now open on
  `fec_ready` (commit 0a925e3), since `fec_valid` arrived at gates clocked
  180 ps early with 6.5 ps to spare; `fec_valid`'s own paths then keep
  +90.0 ps on the global routes. The route stage ended with no router
  violation after 14 passes (1 h 28 min at 14 threads). Sign-off of that
  routed database (layout and timing checks): grid and routing pass, the
  static drop is 1.40% (first measure on the new grid), clock slew passes
  (30.5 ps at TT), port skew is 51.5 ps, setup -82.2 ps at SS on a
  lockup latch into a scan input (-4.8 ps on every other path), hold
  -8.2 ps at FF (4 endpoints), 287 slew pins at SS on the scan enable's
  tree. The ECO stage's first round again met DRT-1231 in its
  incremental route and went on from the guides, and was stopped two
  hours in. Flat timing of the routed database: setup -82.2 ps at SS (50
  endpoints, tile 7's reset -34.9 ps among them, its copy on a 205 ps
  clock leaf), hold -8.2 ps at FF, the credit loop in one cycle at both
  corners (out of the pointer -4.8 ps at SS).
* Run 023 traced run 022's worst path to the tree stage's leaf
  regrouping: a new leaf hung on the net of the nearest leaf buffer, up
  to 200 um from that net's driver, and the free tree's east leaves came
  out 100 to 190 ps after the rest. Commit a38cce4 joins such leaves to
  their drivers through repeaters and balances the leaves of each tree to
  its 75th-percentile leaf. At the tree stage the registers' clocks then
  span 556.8 to 643.2 ps (run 022: 493.8 to 679.9), with 4,244 hold
  cells (3,713). On the global routes setup is -20.1 ps at SS and hold
  -9.4 ps at FF, with no track over capacity after the repairs. The
  route stage stopped at its 24-pass limit with one short at column 7's
  east edge. The latch's own leaf stayed the latest (its falling edge at
  718.1 ps against 518.1 ps at the next flop), so the lockup path still
  misses (-68.0 ps routed), and a launch from a late leaf into the
  rotation misses by -73.4 ps. The ECO round's repairs closed all but
  the lockup path on their estimates, but its incremental route stopped
  twice on DRT-1231 at scan enable pins in its first pass and fell back
  to a route from the guides, which was stopped. A trial that puts each
  lockup latch beside the next branch's first flop fixed every lockup
  path at the tree stage (worst +108.7 ps), but its tree came out
  49 ps later with the memories' clocks 23 ps before the registers, and
  the credit loop's rows missed setup into columns 14 and 15 by 91.0 ps on
    the global routes, so it is not in main. Commit fb81013
  retries the ECO route once with only the named pins' nets cleared.
* Run 024 rebuilt both levels from an empty folder after the register
  port's reset repair (commits 820a776 and b0a97f9), with the flow of run
  023. The tile's final database is byte for byte run 022's. The top's
  bench gained a run for short configuration resets, and `make reset-sync`
  checks the synchronizer with a late release; both fail on the RTL before
  the repair and pass after it. Sign-off's function checks pass on the RTL
  (30 of 30 mutants and 19 of 20 control mutants caught, the survivor a
  tile gating mutant that `make gating` catches), and its logic checks pass
  on the global route stage's netlist. The placement changed with the RTL,
  and the tree's register leaves span 571.2 to 691.6 ps at the tree stage
  (run 023: 556.8 to 643.2), with setup -41.5 ps there and -94.7 ps on the
  global routes (run 023: +9.2 and -20.1), hold -13.2 ps at FF on the
  global routes and 4,654 hold cells. The route stage ended at its 24-pass
  limit with one M4 spacing marker at column 7's east edge (2 h 30 min at
  12 threads). Sign-off of the routed database: setup -61.1 ps at SS, hold
  -14.1 ps at FF, port skew 42.4 ps and clock slew 36.1 ps (both pass),
  IR 1.42%, DRC and LVS pass, 692 slew pins at SS, routing fails on the marker.
  Flat timing of it: setup -83.5 ps at SS (into the tiles), hold -14.1 ps
  at FF, flat skew 169.1 ps at SS and 129.9 ps at FF, the credit loop
  -17.2 ps within the loop at SS (run 024's record).
* Run 025 (commits 16e3841, cb0143d and 07a1ecb) starts from run 024's
  placement. A far clock leaf is linked to the net of its tree that gives
  it the earliest arrival, with a shared chain of repeaters, and the global
  route stage repairs slew with the scan controls free and repairs hold.
  Tree stage: register clocks 572.4 / 599.7 / 676.7 ps (run 024: 571.2 /
  601.1 / 691.6), memory clocks 588.2 to 608.8 ps (617.0 to 671.2), setup
  -62.0 ps at SS (-41.5; the free tree no longer stands 36 ps after the
  branches, which had favoured the paths into the credit registers), hold
  +8.2 ps at FF, 3,608 hold cells (4,635 counted the same way). Global
  routes: 1 track over before the repairs and none after, 105 slew nets
  and 395 hold endpoints repaired, setup -88.4 ps, hold +9.2 ps; structure,
  crossings, equiv, rtl and gatesim pass on its netlist. The latest
  registers are now three gated branches that hang on the tree builder's
  trunk with no chain to shorten. The route stage was stopped after six
  passes (81 violations, most at column 7's east edge). Trials on the credit loop's placement:
  fences of its 153 registers were too large for the open middle (the
  placer counts the level's whole fixed area against a fence), and an
  anchor of them gives +46.5 ps at the placement stage and -67.3 ps setup
  and +8.0 ps hold on the global routes (run 025's record).

## Targets and results

Each figure names its run and commit; the records are in `runs/`, the table
in `runs/runs.rst`. Figures marked "estimated" come from placement
parasitics, "global routes" from the global router's, not extraction.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS | 0.941 ns, slack >= 0 | tile +1.0 ps in its sign-off run; top -774.4 ps in its sign-off run (364 endpoints, after the ECO stage's route). Before the ECO stage: -116.9 ps routed. Main: -39.0 ps in run 016's sign-off run (2 endpoints; 125 nets open); +0.0 ps in the sign-off run of run 018's second ECO round (every slack item passes; DRC not run, the route left 2,280 violations); -59.2 ps on run 020's route stage extraction, -69.3 ps in the sign-off run of its first ECO round (98 endpoints, `fec_valid` to `fec_ready_reg`); -8.5 ps on run 021's global routes, -49.3 ps on its route stage extraction; -82.2 ps in the sign-off run of run 022's routed database (8 endpoints, a lockup latch into a scan input; -4.8 ps on every other path); -20.1 ps on run 023's global routes, -73.4 ps in the sign-off run of its routed database (26 endpoints, a launch from a late clock leaf into the rotation; the lockup path -68.0 ps); -94.7 ps on run 024's global routes (after the register port repair), -61.1 ps in the sign-off run of its routed database (56 endpoints, `decision_valid_reg` into a rotation clock gate's enable); -88.4 ps on run 025's global routes (not yet routed) | tile 011, 64ec343; top 011, 64ec343; 016, 8d1a9fe and b2b40d0; 018, 8d1a9fe and 1ca85e8; 020, 09b8e5b; 021, c5864d7; 022, 38a2f84; 023, fb81013; 024, a998f52; 025, cb0143d |
| Hold at FF | slack >= 0 | tile +8.7 ps; top -32.0 ps in its sign-off run (11 endpoints; run 009: -70.2 ps, 603 endpoints). Main: -4.5 ps in run 016's sign-off run (1 endpoint); +5.0 ps in run 018's sign-off run (second ECO round; same database); -42.0 ps on run 020's route stage extraction, +2.2 ps in the sign-off run of its first ECO round; -9.2 ps on run 021's global routes, -22.2 ps on its route stage extraction; -8.2 ps in the sign-off run of run 022's routed database (4 endpoints); -9.4 ps on run 023's global routes, -6.0 ps in the sign-off run of its routed database (16 endpoints); -13.2 ps on run 024's global routes, -14.1 ps in the sign-off run of its routed database (103 endpoints, beat data into column 3's write data; -2.1 ps at TT, 3 endpoints); +9.2 ps on run 025's global routes (hold repaired there; not yet routed) | 011, 64ec343; 016, 8d1a9fe and b2b40d0; 018, 8d1a9fe and 1ca85e8; 020, 09b8e5b; 021, c5864d7; 022, 38a2f84; 023, fb81013; 024, a998f52; 025, cb0143d |
| Credit loop | one cycle at both corners | flat timing on the final top: credit, decision and pointer update in one cycle (within the loop +67.0 ps at SS, +6.7 ps at FF); the pointer's fanout into the memories' read addresses fails, -517.6 ps at SS and -32.0 ps at FF, behind hold cells of the tree and ECO stages; run 022's routed database: within the loop +113.5 ps at SS and +11.7 ps at FF, into credit +69.7 and +3.9 ps, out of the pointer -4.8 ps at SS (into the rotation); run 023's routed database: within the loop +62.1 ps at SS and -2.4 ps at FF, out of the pointer -73.4 ps at SS; run 024's routed database: within the loop -17.2 ps at SS and +14.7 ps at FF, into credit -39.5 and -1.3 ps, out of the pointer -60.1 ps at SS; the loop's registers anchored (trial, not routed): +46.5 ps at the placement stage at ideal clocks (run 024's placement: -44.8 ps) | 011, 64ec343 (`make flat`); 022, 38a2f84 (`tests/flat`); 023, fb81013 (`tests/flat`); 024, a998f52 (`tests/flat`); 025, 07a1ecb (placement stage) |
| Peak rate | 59.5 to 76.5 GBd | 76.5 GBd (9 lanes a tile) | bench `test=workload` in 011, 64ec343 |
| Sustained rate | at least 99% of peak | 100% (76.5 GBd) | bench `test=workload` in 011, 64ec343 |
| Latency, buffer read to last symbol | at most 14 cycles | 10 cycles | `make latency` in 011, 64ec343 |
| Tile utilization | 58% | 59.0% placed (`tests/floorplan`), 61.3% routed (run 002, the same tile) | 011, 64ec343; 002, 82849e9 |
| Outline | 6:1 | 635.040 x 105.840 um (6.000), fixed | 011, 64ec343 |
| Tile row | one row, R0, channels at most 10 um | 8 tiles R0, channels 4.00 to 4.43 um | 011, 64ec343 |
| SLVT share | at most 35% at each level | tile 0.10%; top 0.73% (415 of 56,753 cells) | 011, 64ec343 |
| Static IR drop | 1% tile, 2% top | tile 0.13%; top VDD 1.42%, VSS 52.7% (release 1.0). Main: VSS 56.4% in run 016, on one rail above the tiles with six connections; the grid of 03212fc gives it 118 (run 019, grid probe only); run 020's sign-off could not compute the drop (the kept tree cells' supply pins on no net, fixed in 3f5388d); run 022's routed database: 1.40% (9.8 mV, sign-off `ir` passes); run 023's: 1.38% (9.6 mV, passes); run 024's: VDD 1.42% (9.97 mV), VSS 1.30% (passes) | 011, 64ec343; 016, 8d1a9fe and b2b40d0; 019, 03212fc; 022, 38a2f84; 023, fb81013; 024, a998f52 |
| Routing layers | tile M1-M5, top M1-M7 | both pass sign-off `routing`; the top's router report lists 1,260 violations after the ECO stage | 011, 64ec343 |
| Tile DRC and LVS | clean | clean in the tile's sign-off run | 011, 64ec343 |
| Top DRC, LVS, antenna, electrical, crossings | clean | DRC and LVS pass; antenna N/A (no rules in the kit); electrical 363 slew pins and 17 capacitance pins at SS; crossings pass. Main: LVS passes and electrical has 94 slew pins at SS in run 018 (DRC not run); run 020's first ECO round: DRC passes, LVS has one short (the router's last violation), 144 slew pins at SS; run 022's routed database: DRC, LVS, routing and grid pass, 287 slew pins at SS; run 023's: grid passes, routing fails on the route stage's one M6 short, 309 slew pins at SS, DRC passes, LVS fails on the same short; run 024's routed database: DRC, LVS, grid and crossings (on the global route stage's netlist) pass, routing fails on one M4 spacing marker at column 7's east edge, 692 slew pins at SS | 011, 64ec343; 018; 020, 09b8e5b; 022, 38a2f84; 023, fb81013; 024, a998f52 |
| Clocks | port skew 47.05 ps, clock slew 60 ps at TT | tile passes; top 131.5 ps port skew at SS, 319.9 ps clock slew at TT (134 pins). Main: 58.0 ps (1 of 1,049 port registers over) and 202.8 ps (146 pins) in run 016; 59.1 ps and 208.6 ps (142 pins) in run 018; run 020 (leaves regrouped): 8 pins over 60 ps at TT, worst 64.0 ps, in the project's own timing on the route stage's extraction; in the sign-off run of its first ECO round port skew 42.9 ps (passes) and clock slew 78.1 ps at TT (11 of 8,478 pins over); run 022's routed database: port skew 51.5 ps (71 of 1,048 port registers over), clock slew passes (worst 30.5 ps at TT); run 023's: port skew 57.3 ps (128 over), clock slew passes; run 024's: port skew 42.4 ps at SS (0 of 1,049 over) and clock slew 36.1 ps at TT, both pass | 011, 64ec343; 016, 8d1a9fe and b2b40d0; 018; 020, 09b8e5b; 022, 38a2f84; 023, fb81013; 024, a998f52 |
| Power | (reported) | tile 8.14 mW, top 236.7 mW, typical, sustained workload (estimate: typical-only SRAM views); top 170.0 mW on run 022's routed database, 170.6 mW on run 023's; 170.9 mW on run 024's | 011, 64ec343; 022, 38a2f84; 023, fb81013; 024, a998f52 |
| Cells (ceiling) | tile 50,000, top 40,000 | tile 12,340, top 38,067 at synthesis | 011, 64ec343 |
| Mutants | 26 of 30, 14 of 20 control | top 29 of 30 and 19 of 20 caught (one proved equivalent in each draw); tile 29 of 30 and 13 of 20 (open, `tool:` row; the seven survivors proved to change no tile output by `make mutant-proofs`); run 023's tile run drew 12 of 20 with eight survivors, two of them new, now also proved and caught by `make gating`; top after the register port repair: 30 of 30 and 19 of 20 (the survivor a tile gating mutant, caught by `make gating`) | 011, 64ec343; 023, 467d515; 024, a998f52 |
| Coverage | 90% lines and branches | 100% and 100% at both levels; top 100% and 100% after the register port repair | 011, 64ec343; 024, a998f52 |
| Scan chains | 8 a tile, 9 at the top | tile: 8 chains, 1,293 flops; top: 9 chains through the tiles' chains, 18,699 flops, shifted through on the final netlists (`make scan-shift`) | 011, 64ec343 |

## Open items

Sign-off's open items stand in `signoff/pending` with their figures and
runs. The rest, in the order of the work:

* The ECO stage. Commit 1ca85e8 routes the nets that the repairs make
  (run 018: every net with two or more pins had a wire), and its second
  round closed setup and hold at sign-off on run 016's routes. Open: the
  first round's route from the guides ended at its pass limit with one
  short on M4 (VSS against `clknet_0_u_rotate.g_register[0].gated_clk`),
  and the second round's route, which kept the other wires and was started
  again after each of three DRT-1231 stops, kept 2,280 violations. Commit
  9c5103b routes such a round from the guides after such a stop (not yet
  run on the top; a route from the guides took 2 h 45 min at 14 threads).
  The last `repair_design` of each round reported slew misses as repaired
  with no cell changed (44 and 36 in run 018): the scan enable tree's nets,
  constant under the case analysis that holds the scan controls. Commit
  d9b7fcc repairs with the controls free; in a session on run 018's
  database that buffered the worst branch (window clock gates' SE pins from
  526 to 142 ps). It ran in run 020's ECO stage, whose first round's last
  `repair_design` still reported 40 slew misses as repaired with no cell
  changed; that repair works on placement estimates, and sign-off then
  found 144 slew pins at SS, most on one scan enable net behind a long-wire
  buffer (`wire15042`, 57 pins, 497 ps). Commit 3f5388d starts the second
  round, which repairs on the first round's extraction, on such misses too
  (not yet run). In runs 021 and 022 the first round's incremental route
  (279 and 266 nets touched) stopped on DRT-1231 after its first passes
  (in run 022 at a slice register's scan input, after 45 minutes) and
  went on from the guides, which costs about as long as the route stage,
  so no round has finished since run 020. Commit fb81013 starts the
  incremental route once more with only the named pins' nets cleared. In
  run 023 (681 nets touched, routed incrementally by a setting given by
  hand) both starts stopped in the first pass on scan enable pins, so the
  cause is still open. A trial of that round with the wires of all 147
  scan enable nets removed before the route passed its first two passes
  and stopped in the third on a data pin, so the stop moves rather than
  goes away (run 023's record). The placement, tree and global route stages still repair
  with the controls held.
* Electrical: 94 slew pins at SS in run 018's sign-off run, 41 of them scan
  enable pins on a branch of the scan enable tree (worst the window clock
  gates' SE pins, 524.7 ps), which the flow's repairs left alone because
  the scan enable was held by case analysis (shown in a session on run
  018's database; fixed for the ECO stage in d9b7fcc); most others are
  inverters that drive a tile input alone over a long wire.
* The VSS drop: cause found (run 019, one rail above the tiles with six
  connections) and fixed in the grid (commit 03212fc), judged with the
  grid probe only. Run 020 has the new grid, but its sign-off could not
  compute the drop, since the supply pins of the kept tree cells were on no
  net (fixed in 3f5388d). Run 022's routed database passes `grid` and reads
  1.40% (9.8 mV) at the workload's power, so the rows for both are gone
  from `signoff/pending`; a sign-off run of a final database has yet to
  confirm it.
* The worst setup path at run 020's sign-off: `fec_valid` into
  `fec_ready_reg` (-69.3 ps), through a hold cell of the ECO stage
  (`hold19531`, 171 ps), with the register's clock 89 ps before the
  register that the input budget is referred to. Since commit 0a925e3
  `fec_valid` no longer reaches the beat's clock gates, and its paths into
  the port's ten registers keep +90.0 ps of setup on run 022's global
  routes, the room for the hold cells that those registers may need. Not
  yet judged after an ECO round.
* The scan path from a lockup latch into the next branch's first scan
  input, which functional mode times at half a period: run 022's worst
  setup path (-82.2 ps routed, -46.6 ps after the ECO round's repairs),
  because the latch takes the clock of the branch it leaves, 230 ps after
  the next flop's. Run 023 found that branch's leaf hung 183 um from its
  driver and balanced the leaves (commit a38cce4), which brought the path
  to -68.0 ps routed only, since that leaf stays the latest (the latch's
  falling edge 200 ps after the next flop's clock). A latch placed beside
  the next branch's first flop fixes every such path at the tree stage
  (run 023's trial), once the memories' feeds follow the tree that it
  gives.
* Clock skew from late leaves: in run 023's routed database
  `decision_shift[27]_reg` launches 70 ps after its rotation registers
  capture, through its own 257 ps output slew into eight loads, -73.4 ps
  at SS. The ECO round's repairs closed it on their estimates.
* The top's clock tree. Run 012 routes the clock nets first. Run 020
  regroups the register leaves by place (commit 09b8e5b): on the route
  stage's extraction 8 clock pins remain over 60 ps at TT in the project's
  own timing (one window chunk leaf of 47 um, under the regrouping's
  trigger), against 142 at sign-off in run 018; the sign-off run of its
  first ECO round counts 11 over 60 ps at TT (worst 78.1 ps, a window
  register) and passes port skew (42.9 ps against 47.05). Open: the second balancing of the clock gates' branches, after
  the memories' feeds load the tree, leaves rotation, window and fec port
  branches up to 91.5 ps late at the tree stage (run 020 and run 019's
  build alike); aiming it at the latest branch instead made setup and hold
  worse on the global routes (run 020). The memories' feeds hang on long
  wires and arrive late at FF against the buffer tree (run 020's worst hold
  path at FF: column 4's write data, clock 78 ps after the launching
  register). From the tree stage to the extraction the arrivals move by
  -68 to +9 ps (run 020), not within the 15 ps aimed at. The one port
  register over the skew bar in run 018, `u_regs.setting[2]_reg` (59.1 ps
  early), is on the settings' clock gate branch; run 017's per-memory goals
  did not help. Run 023 joins far leaves to their drivers through repeaters
  and balances each tree's leaves (commit a38cce4): at the tree stage the
  registers' clocks span 86 ps (run 022: 186 ps), and on the routed
  database the flat skew is 136.7 ps at SS and 101.3 ps at FF (run 022:
  191.8 and 169.5 ps, bound 94), while the routed arrivals still come 19
  to 44 ps before the estimate and port skew grew to 57.3 ps.
* The route at column 7's east edge, where the west columns' read data
  drop from M6 to the window registers at the open middle: run 020's route
  stage left its 2 violations there, its ECO round 1 (an M6 short between
  two read data nets, which LVS reports too), and run 019's build 4.
  Routing the short's two nets again among the other wires stopped on
  DRT-1231 (run 020's record). The route stages of runs 021 and 022 ended
  with none.
* The credit loop's paths into the memories. In run 011's flat timing the
  loop itself closes at both corners, and the pointer's paths into the read
  addresses fail at -517.6 ps at SS and -32.0 ps at FF.
* The tile's control mutants (13 of 20, and 12 of 20 in run 023's draw,
  bar 14): a `tool:` row in `signoff/pending`; `make gating` and `make
  mutant-proofs` stand in for it, for all nine survivors seen so far.
* The route stage of run 023 stopped at its 24-pass limit with one M6
  short at column 7's east edge, where runs 019 and 020 left theirs (run
  022 reached none). Run 024's route stage held 66 of its 68 violations
  after six passes at that spot (x 239 to 255 um, y 65 to 75 um) and left
  one M4 spacing marker there after 24.
* The ECO stage of run 024 (not run) and a full sign-off of the repaired
  RTL's final database.
* Issue 30 (run 024's layout behind run 023's on hold at FF, the credit
  loop, flat setup and slew pins): run 025's route stage, the sign-off of
  its routed database and its flat timing. Its tree still has three gated
  branches (`u_window.g_chunk[10]`, `u_rotate.g_register[7]` and `[8]`) up
  to 676.7 ps, about 45 ps later after the feeds and the tiles' tree load
  the trunk; a lift of such branches works in the first branch balance
  (`clock_branch_lift`) and did not settle in the second.
* The route at column 7's east edge limits the route stage of both run 025
  layouts: run 024's placement kept 79 of 93 violations there after four
  passes, and the anchored placement 335 of 392 after seven (run 025's
  record); neither route ended in the session.
* The credit loop's placement: run 024's placement split its registers
  between the west edge and the open middle (-44.8 ps at the placement
  stage at ideal clocks). The anchor of its registers (`place_anchors`,
  07a1ecb) is not yet set at the top; on its trial the worst paths on the
  global routes run from the core's logic reset into clock gate enables
  (-67.3 ps).

## Size

The specification estimated about 220,000 placed cells, 25,000 a tile and
20,000 for the top's own logic. The lane is small (four 3-bit or 4-bit
coordinates, a rounding step, a four-way compare and four 16-way lookups of
10 bits), so nine lanes a tile give 12,340 cells at synthesis and
14,406 placed and routed, and the top's own logic 38,067 at synthesis
and 56,753 after its ECO stage (run 011). The planned size is
therefore about 170,000 (172,001 in run 011) placed cells, as `doc/spec.rst` (section Lane count)
derives. Nothing was added to reach the estimate, and nothing was cut.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `macros/` | behavioural models of the two SRAM macros, with the LEF pin names |
| `model/` | the reference model, a SystemVerilog package |
| `tb/` | the self-checking top-level bench |
| `tests/` | latency test, floorplan check, mutant proofs, hand-off checks, CI steps |
| `constraints/` | SDC of each level, both modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |

## Tools

The project needs the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. All are on the `chip`
machine image. `make congestion` also needs `xvfb-run` (Debian's `xvfb`),
because OpenROAD fills its heat maps only with its GUI built up. `make place`
builds both levels through detailed placement, `make tile-gds` the routed
tile, and `make signoff` every level to GDS followed by both sign-off runs and
the project's own checks (`make own-checks`: latency, four-state simulation,
floorplan checks, SLVT share, scan shift simulation, flat timing, the
reset synchronizer check, the proofs of the tile's surviving mutants and the
tile's clock-gating check). `make handoff` writes the views
for the chip into `build/handoff` from the routed top, without rebuilding it:
GDS, LEF, Liberty at SS and FF, netlist, SPEF, the SDC of both modes, the
tile's abstract and the reference model. It then checks the Liberty against
timing on the routed top, the LEF against the DEF and the GDS against the
sign-off run's, and `make handoff-damaged` shows each check failing on a
damaged copy. The integration notes describe the views and their limits.

## Test

CI runs `.ci/run`, which calls the test command:

    make ci

It runs the bench, mutants and coverage at both levels through `signoff`, the
latency test, the proofs of the tile's surviving mutants (`make
mutant-proofs`), the tile's flow through placement with its placement gate and
floorplan check, the top's synthesis, `signoff run --early` on the placed
tile and on the top's netlist, the four-state simulation, the reset
synchronizer check (`make reset-sync`) and the tests of the
route stage's overflow gate and of the ECO stage's check for nets left
without a route (`tests/route/unrouted_gate.tcl`). The top is
placed against the routed tile's views, so CI does not place it.
