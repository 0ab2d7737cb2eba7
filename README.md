# Burdock-SMAP

Burdock-SMAP is the geometric-shaping 4D lattice symbol mapper of a coherent
transponder DSP, built as a hard macro on ASAP7 for 1.0625 GHz at the slow
corner (SS, 0.63 V, 100 C). Every core cycle it takes one subframe of coded
bits from an elastic buffer of sixteen SRAM macros and maps one 12-bit or
13-bit group per lane to four 10-bit amplitudes, using the D4 lattice with
8D4 shaping. The 72 lanes sit in eight identical tiles (`smap_tile`) in one
row along the south edge of the top (`smap`).

![Top of main's committed layout after its first ECO round, run 027 (standard cells blue, memories orange, tiles green)](runs/images/smap_final_027.png)

## Status

The design is **not signed off**. Release 1.0 is commit 64ec343, and its
`make signoff` from a clean checkout is run 011: the tile ends
`SIGNOFF OPEN` and the top `SIGNOFF FAIL` (section Release 1.0).

Main carries the register port's reset repair (commits 820a776 and
b0a97f9). Its tile is run 024's build, byte for byte run 022's, whose
sign-off run ends `SIGNOFF OPEN` on its control mutants only (run 023,
12 of 20; tried again in run 027, 13 of 20 against a bar of 14; a `tool:`
row). Its top is run 027: made at 3 threads up to the global route stage
(code of e2e8b8c, the credit loop's registers anchored in the gap between
columns 5 and 6), routed at 12 threads (six router violations left at
column 7's edges), and taken through the first round of the ECO stage at
12 threads (code of a493af2). That round's route ended with no router
violation. It asked for a second round; the second round ran out of
memory beside a sign-off run and was not started again, so the final
database is the first round's (`eco1.*` in the run's build folder).

The sign-off run of that database (layout and timing checks) ends
`SIGNOFF FAIL`: setup -53.1 ps at SS (3 endpoints, `carry_row[84]_reg`
into tile 7 through a hold cell and a weak placement buffer), 129 slew
pins at SS, port skew 83.9 ps at SS against 47.05, and the routing check
failing only on its pending row, which is now dropped. Hold passes at
every corner (+4.1 ps at FF), every other routing item (no open, short
or rule marker), IR drop, power, the grid, macros and the SDC checks
pass. Sign-off's logic checks (structure,
crossings, equivalence, RTL and gate-level simulation) pass on its
netlist, and so do DRC (on the 141 of the die's 704 windows that the
command draws) and LVS (metal and vias traced to the cells' pins; the kit
has no LVS deck). Flat timing
of the same database gives setup -53.1 ps at SS, hold +3.3 ps at FF,
`clk` skew 175.3 ps at SS (bound 94) and 92.4 ps at FF; the credit loop
closes within the loop with +116.9 ps at SS and +10.5 ps at FF, and
misses one cycle at SS by 0.4 ps, on one path out of the pointer into
the rotation. Every figure of issue 30 (run 023's layout) is met; the
spread of the clock tree's leaves that it names as the cause is not
mended.

The table below gives every target with its figure. `runs/runs.rst` lists
every run, and each record in `runs/` gives the causes, fixes and figures
of its run.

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


## Main after release 1.0

Main is not the release. Its changes since 64ec343, each with the run that
judged it (`runs/runs.rst`):

* Top clock tree: the clock nets are routed first and hold their tracks
  (run 012), register leaves are regrouped by place (run 020), far leaves are
  linked from the tree's upper nets through shared repeaters and each tree's
  leaves are balanced (runs 023 and 025), and the memories' feeds aim at the
  balanced free tree (run 025).
* Top scan chains take one clock branch at a time, with lockup latches
  (run 013).
* The top's power grid reaches the rail above the tiles at every strap
  (run 019).
* Each 64-bit chunk of the beat, window, rotation and carry registers has a
  logic reset copy of its own (run 021), and the beat's chunk gates open on
  `fec_ready` (run 022).
* The register port's reset repair (run 024).
* The global route stage repairs slew with the scan controls free, and hold
  (run 025).
* The global route stage repairs setup as well (run 026).
* The credit loop's registers are anchored together in the gap between
  columns 5 and 6 during global placement (runs 026 and 027).
* The ECO stage routes the nets that its repairs make, runs a second round
  on its own extraction, and retries its route with only the named pins'
  nets cleared after DRT-1231 (runs 016 to 023); before its route it
  clears the wires that the router could not read back (run 027).

## Targets and results

Release 1.0's figures are from its `make signoff` (run 011, 64ec343). For
main, the tile is run 024's build, judged by run 023's tile sign-off run on
the same database. The top's figures come from the last layout that was
routed and signed off before this one (run 024, code of a998f52, routed
database before the ECO stage) and from the committed layout (run 027:
code of e2e8b8c to the route stage and of a493af2 for the ECO stage's
first round, whose final database the sign-off run and flat timing
judged).

| Target | Specification | Release 1.0 (run 011) | Main, routed (run 024) | Main, committed layout (run 027, first ECO round) |
|---|---|---|---|---|
| Core clock, setup at SS | 0.941 ns, slack >= 0 | tile +1.0 ps; top -774.4 ps (364 endpoints, after the ECO stage's route) | top -61.1 ps (56 endpoints, `decision_valid_reg` into a rotation clock gate's enable) | -53.1 ps (3 endpoints, `carry_row[84]_reg` into tile 7's `slice_row[84]_reg`; -43.4 ps before the ECO stage) |
| Hold at FF | slack >= 0 | tile +8.7 ps; top -32.0 ps (11 endpoints) | -14.1 ps (103 endpoints, beat data into column 3's write data); -2.1 ps at TT | +4.1 ps; passes at every corner |
| Credit loop | one cycle at both corners | within the loop +67.0 ps at SS and +6.7 ps at FF; the pointer into the read addresses -517.6 ps at SS and -32.0 ps at FF | within the loop -17.2 ps at SS and +14.7 ps at FF, into credit -39.5 and -1.3 ps, out of the pointer -60.1 ps at SS | within the loop +116.9 ps at SS and +10.5 ps at FF, into credit +32.4 ps, into the pointer +97.5 ps; out of the pointer -0.4 ps at SS (into the rotation) and +6.3 ps at FF |
| Flat timing (own check, `make flat`) | setup and hold slack >= 0 across the hierarchy | setup -774.4 ps at SS, hold -32.0 ps at FF | setup -83.5 ps at SS (184 endpoints, into the tiles), hold -14.1 ps at FF | setup -53.1 ps at SS (6 endpoints), hold +3.3 ps at FF (passes), `clk` skew 175.3 ps at SS and 92.4 ps at FF (bound 94) |
| Peak rate | 59.5 to 76.5 GBd | 76.5 GBd (9 lanes a tile) | 76.5 GBd (bench `test=workload`, run 024) | RTL unchanged |
| Sustained rate | at least 99% of peak | 100% (76.5 GBd) | 100% | RTL unchanged |
| Latency, buffer read to last symbol | at most 14 cycles | 10 cycles (`make latency`) | 10 cycles | RTL unchanged |
| Tile utilization | 58% | 59.0% placed (`tests/floorplan`), 61.3% routed | the same tile | the same tile |
| Outline | 6:1 | 635.040 x 105.840 um (6.000), fixed | the same | the same |
| Tile row | one row, R0, channels at most 10 um | 8 tiles R0, channels 4.00 to 4.43 um | the same | the same |
| SLVT share | at most 35% at each level | tile 0.10%; top 0.73% (415 of 56,753 cells) | not measured | not measured |
| Static IR drop | 1% tile, 2% top | tile 0.13%; top VDD 1.42%, VSS 52.7% | VDD 1.42% (9.97 mV), VSS 1.30% | VDD 1.38% (9.66 mV), VSS 1.29% (9.03 mV) |
| Routing layers | tile M1-M5, top M1-M7 | both pass sign-off `routing`, with 1,260 router violations after the ECO stage | routing fails on one M4 spacing marker at column 7 | routing passes: no router violation after the ECO stage's route (M2 to M7) |
| Top DRC, LVS, antenna, electrical, crossings | clean | DRC and LVS pass; antenna N/A (no rules in the kit); 363 slew pins and 17 capacitance pins at SS; crossings pass | DRC and LVS pass; 692 slew pins at SS (the scan enable tree); crossings pass on the global route stage's netlist | DRC (141 of 704 windows) and LVS pass; antenna N/A; 129 slew pins at SS (worst 520.7 ps); crossings and the other logic checks pass on the final netlist |
| Clocks | port skew 47.05 ps, clock slew 60 ps at TT | top 131.5 ps port skew at SS, 319.9 ps clock slew at TT | port skew 42.4 ps, clock slew 36.1 ps (both pass) | port skew 83.9 ps at SS and 57.8 ps at TT (`carry_bits[656]_reg` on a late gated branch), 45.0 ps at FF; clock slew 42.6 ps at TT |
| Power | (reported) | tile 8.14 mW, top 236.7 mW, typical, sustained workload (estimate: typical-only SRAM views) | 170.9 mW (estimate) | 170.5 mW (estimate) |
| Cells (ceiling) | tile 50,000, top 40,000 | tile 12,340, top 38,067 at synthesis | top 38,224 at synthesis | the same netlist |
| Mutants | 26 of 30, 14 of 20 control | top 29 of 30 and 19 of 20; tile 29 of 30 and 13 of 20 (`tool:` row) | top 30 of 30 and 19 of 20; tile 12 of 20 (run 023), 13 of 20 (run 027's retry; `tool:` row) | RTL unchanged |
| Coverage | 90% lines and branches | 100% and 100% at both levels | top 100% and 100% | RTL unchanged |
| Scan chains | 8 a tile, 9 at the top | tile: 8 chains, 1,293 flops; top: 9 chains through the tiles' chains, 18,699 flops, shifted through on the final netlists (`make scan-shift`) | not run | not run |

## Open items

Sign-off's open items stand in `signoff/pending` with their figures and
runs. The rest, in the order of the work:

* Issue 30: the figures of run 024's layout behind run 023's (hold at FF
  -14.1 against -6.0 ps, the credit loop within the loop -17.2 against
  +62.1 ps at SS, flat setup -83.5 against -73.4 ps, 692 against 309 slew
  pins at SS). Run 027's first ECO round meets every one: hold at FF
  +4.1 ps, the loop within itself +116.9 ps at SS and +10.5 ps at FF,
  flat setup -53.1 ps, 129 slew pins. The cause that the issue names, the
  spread of the clock tree's leaves, is not mended (next item), and the
  loop misses one cycle at SS by 0.4 ps out of the pointer.
* Clock skew. A gate's clock pin stands 150 to 200 ps before its registers'
  leaves, so the core's logic reset reaches the gates' enables with that
  much less of the cycle; on run 026's global routes those paths missed by
  up to 67.3 ps until the stage's setup repair resized their drivers. In
  run 027 the second branch balance of the tree stage ended 114.5 ps off
  its target, with the gates of `u_carry.g_chunk[8]` to `[10]`,
  `u_rotate.g_register[6]` to `[10]` and `u_window.g_chunk[8]` 95 to
  115 ps late at the end of the tree builder's delay buffers, on nets that
  the memories' feeds load too. The final database's flat skew is 175.3 ps
  at SS (bound 94), and its sign-off port skew 83.9 ps at SS (limit 47.05;
  `carry_bits[656]_reg` on `u_carry.g_chunk[10]`'s late branch), a
  `smap:clocks` row. In a trial on run 027's placement the lift of late
  branches in the first balance (`clock_branch_lift`, not set by the top)
  brought the second balance to 57.5 ps off and the flat skew on the
  global routes to 134.6 ps at SS and 81.0 ps at FF, but left setup
  -19.3 ps there; it needs a layout run of its own.
* The ECO stage's second round. Run 027's first round ends at setup
  -53.1 ps and 147 slew misses on its own extraction, so `make` runs a
  second round; in run 027 that round ran out of memory beside a sign-off
  run and was not run again, so its effect on the 3 setup endpoints and the
  129 slew pins at SS (worst `_61372_/A`, 520.7 ps, behind the long-wire
  buffer `wire19893`) is not known.
* The route at column 7. The west columns' read data cross column 7 on M6
  to the logic in the open middle, and that logic reaches column 7's pins
  across the macro, because column 7's pins face column 6. Every route
  stage since run 019 left its last violations there (six in run 027, at
  its pass limit after 4 h 4 min, two of every three passes from the
  eighth on about one thread). Run 027's ECO round cleared them in its own
  route, so the final database has none, but the route stage itself does
  not end clean there.
* The scan path from a lockup latch into the next branch's first scan
  input, which functional mode times at half a period (run 023: -68.0 ps
  routed). A latch placed beside the next branch's first flop fixed every
  such path at the tree stage in run 023's trial, once the memories' feeds
  follow the tree that it gives.
* The tile's control mutants (13 of 20 in run 027's retry, bar 14): a `tool:` row in
  `signoff/pending`; `make gating` and `make mutant-proofs` stand in for it,
  for all nine survivors seen so far.
* A full `make signoff` of main from a clean checkout, with the ECO stage,
  the project's own checks and `make handoff`, has not been run since
  release 1.0 (run 011).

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
