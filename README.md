# Burdock-SMAP

Burdock-SMAP is the geometric-shaping 4D lattice symbol mapper of a coherent
transponder DSP, built as a hard macro on ASAP7 for 1.0625 GHz at the slow
corner (SS, 0.63 V, 100 C). Every core cycle it takes one subframe of coded
bits from an elastic buffer of sixteen SRAM macros and maps one 12-bit or
13-bit group per lane to four 10-bit amplitudes, using the D4 lattice with
8D4 shaping. The 72 lanes sit in eight identical tiles (`smap_tile`) in one
row along the south edge of the top (`smap`).

![Placed top level](runs/images/smap_placed.png)

The design is **not signed off**. Both levels are placed; the clock trees,
routing and the full sign-off run are the next work.

## Targets and results

Figures come from commit 2b3ee46 and name their run (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup | 0.941 ns, slack >= 0 | placed, ideal clock: tile +31.3 ps, top +18.1 ps | 001 |
| Hold at FF | slack >= 0 | not measured yet | |
| Credit loop | one cycle at both corners | one cycle at SS after placement (+18.1 ps), FF not measured | 001 |
| Peak rate | 59.5 to 76.5 GBd | 76.5 GBd (9 lanes a tile) | bench `test=workload` |
| Sustained rate | at least 99% of peak | 100% (76.5 GBd) | bench `test=workload` |
| Latency, buffer read to last symbol | at most 14 cycles | 10 cycles | `make latency` |
| Tile utilization | 58% | 59.0% placed | 001 |
| Outline | 6:1 | 635.040 x 105.840 um (6.000) | 001 |
| Tile row | one row, R0, channels at most 10 um | 8 tiles R0, channels 4.00 to 4.43 um | 001 |
| SLVT share | at most 35% at each level | tile 0.0%, top 0.1% | 001 |
| Static IR drop | 1% tile, 2% top | not measured yet | |
| Routing layers | tile M1-M5, top M1-M7 | set in the flow; not routed yet | |
| Cells (ceiling) | tile 50,000, top 40,000 | tile 12,340, top 36,865 at synthesis | 001 |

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
machine image. `make place` builds both levels through detailed placement.

## Test

CI runs `.ci/run`, which calls the test command:

    make ci

It runs the bench and mutants at both levels through `signoff`, the latency
test, the flow through placement of both levels with its placement gate, the
floorplan check, and `signoff run --early` on both placed levels.
