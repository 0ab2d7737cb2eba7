# Burdock-SMAP

Burdock-SMAP is the geometric-shaping 4D lattice symbol mapper of a coherent
transponder DSP, built as a hard macro on ASAP7 for 1.0625 GHz at the slow
corner (SS, 0.63 V, 100 C). Every core cycle it takes one subframe of coded
bits from an elastic buffer of sixteen SRAM macros and maps one 12-bit or
13-bit group per lane to four 10-bit amplitudes, using the D4 lattice with
8D4 shaping. The 72 lanes sit in eight identical tiles (`smap_tile`) in one
row along the south edge of the top (`smap`).

![Placed top level](runs/images/smap_placed.png)

The design is **not signed off**. The tile is routed, and every sign-off
check has passed on its layout, but not in one run, and its control mutants
stand open (13 of 20 caught, bar 14; the survivors change no port). The top
is placed; its clock tree runs failed on the SRAM clock pins (run 003: 1.3 ns
of latency at the SRAMs against 0.43 ns at the registers, WNS -233 ps after
the tree), so it has no routing, GDS or sign-off run yet.

## Targets and results

Each figure names its run; the records are in `runs/`, the table in
`runs/runs.rst`. Run 001 used commit 2b3ee46, run 002 commit 82849e9 and
the last attempt of run 003 commit e9db01e.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 0.941 ns, slack >= 0 | tile routed +1.0 ps; top placed (ideal clock) +18.1 ps | 002, 001 |
| Hold at FF | slack >= 0 | tile routed +8.7 ps; top not measured | 002 |
| Credit loop | one cycle at both corners | one cycle at SS after placement (+18.1 ps); FF and routed not measured | 001 |
| Peak rate | 59.5 to 76.5 GBd | 76.5 GBd (9 lanes a tile) | bench `test=workload` |
| Sustained rate | at least 99% of peak | 100% (76.5 GBd) | bench `test=workload` |
| Latency, buffer read to last symbol | at most 14 cycles | 10 cycles | `make latency` |
| Tile utilization | 58% | 59.0% placed, 61.3% routed | 001, 002 |
| Outline | 6:1 | 635.040 x 105.840 um (6.000) | 001 |
| Tile row | one row, R0, channels at most 10 um | 8 tiles R0, channels 4.00 to 4.43 um | 001 |
| SLVT share | at most 35% at each level | tile 0.10% routed, top 0.1% placed | 002, 001 |
| Static IR drop | 1% tile, 2% top | tile 0.13%; top not measured | 002 |
| Routing layers | tile M1-M5, top M1-M7 | tile routed within M5 (sign-off `routing`); top not routed | 002 |
| Tile DRC and LVS | clean | clean | 002 |
| Cells (ceiling) | tile 50,000, top 40,000 | tile 12,340, top 36,865 at synthesis | 001 |
| Mutants | 26 of 30, 14 of 20 control | top 30/30 and 19/20; tile 29/30 and 13/20 (open) | bench runs in CI |
| Coverage | 90% lines and branches | 100% and 100% at both levels | sign-off `coverage` |

Open items stand in `signoff/pending`. Sign-off of the top has not been run,
so its misses are not known and not listed there; they are the next work,
with the SRAM clock pins of the top's tree first.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `macros/` | behavioural models of the two SRAM macros, with the LEF pin names |
| `model/` | the reference model, a SystemVerilog package |
| `tb/` | the self-checking top-level bench |
| `tests/` | latency test, floorplan check, CI steps |
| `constraints/` | SDC of each level, both modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |

## Tools

The project needs the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. All are on the `chip`
machine image. `make place` builds both levels through detailed placement,
`make tile-gds` the routed tile, and `make signoff` every level to GDS
followed by both sign-off runs. The project's own checks are `make latency`,
`make fourstate`, `make gate`, `make check-floorplan` and `make vt-share`.

## Test

CI runs `.ci/run`, which calls the test command:

    make ci

It runs the bench and mutants at both levels through `signoff`, the latency
test, the tile's flow through placement with its placement gate and
floorplan check, the top's synthesis, `signoff run --early` on the placed
tile and on the top's netlist, and the four-state simulation. The top is
placed against the routed tile's views, so CI does not place it.
