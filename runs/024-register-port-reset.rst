Run 024: both levels rebuilt after the register port's reset repair
===================================================================

Commits 820a776 and b0a97f9 mend four faults of the reset handling in RTL:
the reset synchronizer now takes both reset steps from one asynchronously
set flop, and the configuration side clears ``cfg_ack`` and ``cfg_rdata``
with both steps, accepts no request from edge X+1 until the reset is
over, and holds back a request that was high at edge X. The design had
been laid out, and the machine came back with an empty build folder, so
this run rebuilds both levels from it with the repaired RTL (code of
a998f52, the flow unchanged since run 023), through the route stage, and
signs off the routed top before the ECO stage.

Function and logic
------------------

The top's function checks ran on the RTL (``signoff run signoff/smap.toml
--only lock,design,bench,mutants,coverage -j 3``, signoff 1.6d, on
a998f52)::

    PASS  bench        16 of 16 items passed, 173 s
    PASS  coverage     5 of 5 items passed, 176 s
    PASS  mutants      2 of 2 items passed, 778 s
            note: survivor 108 (control): rtl/smap_tile.sv:37: g_tile[4].u_tile.input_valid stuck at 1

The bench has a twelfth run, ``test=cfg_reset_requests``, which fails with
33 errors on the RTL before 820a776 (port hung after a reset of one edge,
``cfg_ack`` after X+3 with ``cfg_req`` low, a held TABLE_CMD write
performed and acknowledged). The first mutant run, on ca8019b, left
survivor 109, ``core_ready`` reset to 1, which passes a request at D+3
after a configuration reset instead of D+4. a998f52 checks that no
acknowledge rises before D+8, and the run above catches it. Survivor 108 is
the tile's input stage valid stuck on, one of the tile's clock-gating
mutants that ``make gating`` catches and ``make mutant-proofs`` proves
equal at the tile's outputs.

The new own check ``make reset-sync`` (``tests/reset``) passes 13 of 13
trials on the repaired synchronizer and fails 6 of them on the one before
820a776, in the trials whose release reaches ``catch1`` an edge late::

    RESET FAIL [late release at catch1, level over six edges] port_reset asserted in 2 runs, after edges 4-9, 11
    RESET FAIL: 6 errors in 13 trials

The logic checks ran on the global route stage's netlist, in a scratch
clone with ``grouted.odb`` and ``grouted.v`` standing as the final
database (``--only lock,gatesim,equiv,rtl,structure,crossings -j 2``). The
route adds only fillers to that netlist, so these are the checks of the
layout's logic, not of a final database::

    PASS  structure    7 of 7 items passed, 47 s
    PASS  crossings    7 of 7 items passed, 72 s
    PASS  equiv        6 of 6 items passed, 188 s
    PASS  rtl          6 of 6 items passed, 304 s
    PASS  gatesim      24 of 24 items passed, 379 s

``crossings`` judged the reset entry with its new reason (one flop that
each reset reaches).

Tile
----

``make tile-abstract tile-gds THREADS=12`` from an empty folder took 25
minutes. Its ECO stage's extraction gives setup +5.8 ps at SS and hold
+7.4 ps at FF, and ``final.odb`` has the SHA-256 of run 022's
(``b298b87b2e77d1a7c4dbcf2f1e2677dfe4bbe5f755a192ecfb02ce6d63018d76``),
built there at 14 threads. The tile's sign-off run was not repeated,
since run 023's tile run judged this same database.

Top to the global route
-----------------------

``make top-route THREADS=12``. The RTL change moves a few registers of
the register port and of both synchronizers, and the placement came out
differently from run 022's, which runs 023 had reused. Synthesis took 26 s,
the stages to the detailed placement about 15 minutes, the tree stage
649 s and the global route stage 1,532 s.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless noted)
     - Run 023
     - Run 024
   * - Register clock arrival, min / mean / max (ps)
     - 556.8 / 590.3 / 643.2
     - 571.2 / 601.1 / 691.6
   * - Memory clock pins, mean (range) (ps)
     - 594.1
     - 573.2 (444.1 to 671.1)
   * - Setup at SS / hold at FF, tree stage (ps)
     - +9.2 / +5.8
     - -41.5 (TNS -650.8) / +8.7
   * - Hold cells in the tree stage's netlist
     - 4,244
     - 4,654
   * - Cell area, tree stage (um2)
     - 38,068 (58%)
     - 38,120 (58%)
   * - Tracks over capacity, first global route / after the repairs
     - 6 / 0
     - 3 / 0
   * - Setup at SS on the global routes (ps)
     - -20.1 (TNS -121.8)
     - -94.7 (TNS -3,747.5)
   * - Hold at FF on the global routes (ps)
     - -9.4 (TNS -45.2)
     - -13.2 (TNS -199.8)

The worst paths on the global routes are the credit loop's, from a late
leaf into early ones::

    Startpoint: pending_valid_reg (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_credit_loop.credit[18]_reg
                          645.5  645.5   clock network delay (propagated)
                          581.3 1522.3   clock network delay (propagated)
                                 -94.7   slack (VIOLATED)

``pending_valid_reg`` is clocked 64 ps after the credit registers that it
feeds, through 24 stages of the credit adder. At the tree stage the worst
path was the same adder's (``active_rate[0]_reg`` at 578.8 ps into
``credit[1]_reg`` at 552.6 ps, -41.5 ps). The tree's leaves came out wider
than in run 023 (120 ps against 86 ps at the tree stage), and the
memories' feeds ended with a worst error of 44.4 ps. This is the clock
tree's work of the closure, which stays open; no setting was changed for
this run.

.. image:: images/smap_grouted_024.png
   :alt: Top after the global route stage of run 024

Route stage
-----------

The route stage ran its 24 passes at 12 threads in 2 h 30 min (8,970 s,
33.0 GB peak) and stopped at its pass limit with one violation left. The
count went 25,046, 5,620, 4,654, 253, 76, 68, 68, 17, 17 and 2, then
stayed at 2 for five passes and at 1 for the last nine (run 023: 33,311,
6,296, 4,891, 470, 146, 70, then 15 to 1). The passes at 68 took about 12
minutes each, and the report of the sixth places 66 of them at column 7's
east edge (x 239 to 255 um, y 65 to 75 um), where runs 019, 020 and 023
left their last violations::

    violation type: Short
        srcs: net:_16136_ net:u_bitbuf.g_column\[3\].u_column.read_data\[15\]
        bbox = (252.1330, 69.9360) - (252.4970, 69.9600) on Layer M4
    violation type: Short
        srcs: net:u_bitbuf.g_column\[5\].u_column.read_data\[6\] net:u_bitbuf.g_column\[6\].u_column.read_data\[19\]
        bbox = (251.5200, 70.2610) - (251.5440, 70.4430) on Layer M5

The one left is an M4 spacing marker against column 7's macro::

    violation type: Metal Spacing
        srcs: inst:u_bitbuf.g_column\[7\].u_column.u_macro net:net8073
        bbox = (252.3400, 70.7520) - (252.3730, 70.7760) on Layer M4

The route stage's own extraction gives setup -61.1 ps at SS (TNS
-1,613.1 ps) and hold -20.8 ps at FF (TNS -3,118.9 ps), against -73.4 and
-6.0 ps in run 023.

Sign-off of the routed database
-------------------------------

In a scratch clone of cb2e903 (the code of a998f52) with the routed database, its
DEF, netlist and SPEF standing as the final ones and a GDS merged from
that DEF (``signoff run signoff/smap.toml --only lock,layout,timing
-j 10``, and ``--only lock,drc,lvs -j 3`` beside it)::

    PASS  grid         7 of 7 items passed, 278 s
    PASS  placement    4 of 4 items passed, 304 s
    PASS  macros       15 of 15 items passed, 450 s
    PASS  parasitics   3 of 3 items passed, 478 s
    OPEN  electrical   7 of 13 items passed, 478 s
            fail slew/func/SS: 692 pins over; worst u_rotate.g_stage[0].stage_in[1586]_reg/SE 0.5183 ns (at most 0.32)
    OPEN  slack        34 of 39 items passed, 479 s
            fail setup/func/SS: -0.061077 ns (at least 0), decision_valid_reg/QN to u_rotate.g_register[14].u_gate.u_icg/ENA; 56 of 20900 endpoints miss
            fail hold/func/TT: -0.002137 ns (at least 0), rotate_bits[317]_reg/QN to carry_bits[317]_reg/D; 3 of 20893 endpoints miss
            fail hold/func/FF: -0.014087 ns (at least 0), beat_data[231]_reg/QN to u_bitbuf.g_column[3].u_column.u_macro/wdata_in[39]; 103 of 20893 endpoints miss
    PASS  corners      11 of 11 items passed, 479 s
    PASS  power        4 of 4 items passed, 546 s
    PASS  ir           2 of 2 items passed, 806 s
    FAIL  clocks       16 of 17 items passed, 1161 s
            fail pending/*: nothing fails under the pending row smap:clocks: remove the row
    PASS  exceptions   3 of 3 items passed, 1162 s
    PASS  constrained  19 of 19 items passed, 1162 s
    PASS  sdc          21 of 21 items passed, 1168 s
    FAIL  routing
            fail rules/Metal_Spacing/M4: 1 ... inst:u_bitbuf.g_column[7].u_column.u_macro and net8073 at 252.356 70.764 um
        PASS  lvs          7 of 7 items passed, 474 s
    PASS  drc          3 of 3 items passed, 3235 s
            note: the deck ran on 141 of the die's 704 windows; --seed draws others

Every item of ``clocks`` passes: port skew 42.4 ps at SS (limit
47.05 ps, 0 of 1,049 port registers over; run 023: 57.3 ps), clock slew
36.1 ps at TT (0 of 8,539 pins over). The ``smap:clocks`` row is
therefore removed from ``signoff/pending``, and a ``smap:routing`` row
holds the one marker. IR drop is 1.42% on VDD (9.97 mV) and 1.30% on VSS,
power 170.9 mW. LVS passes, since the marker is a spacing fault and no
short, and DRC passes on the 141 windows that its draw took. The worst setup path is a clock gate's enable: the gate's clock pin
stands 192 ps ahead of its registers' leaves, and ``decision_valid_reg``
launches from a leaf at 608.0 ps. The slew misses are the scan enable
tree's, as in runs 022 and 023, now twice as many.

Flat timing
-----------

``tests/flat`` with ``TOP_NETLIST`` and ``TOP_SPEF`` set to the routed
netlist and SPEF, mode ``func``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 023
     - Run 024
   * - Setup at SS (ps), endpoints
     - -73.4, 44
     - -83.5, 184 (into the tiles -83.5)
   * - Hold at FF (ps), endpoints
     - -2.4
     - -14.1, 103 (into the tiles +10.3)
   * - Flat skew at SS / FF (ps, bound 94)
     - 136.7 / 101.3
     - 169.1 / 129.9
   * - Credit loop within the loop, SS / FF (ps)
     - +62.1 / -2.4
     - -17.2 / +14.7
   * - Credit loop into credit, SS / FF (ps)
     - not recorded
     - -39.5 / -1.3
   * - Out of the pointer at SS (ps)
     - -73.4
     - -60.1

The credit loop no longer closes in one cycle at SS on this placement.
Its logic is unchanged, and its worst path within the loop runs between
credit registers on leaves 79 ps apart (``credit[4]_reg`` clocked at
601.8 ps into ``credit[1]_reg`` at 522.6 ps), so the miss is the tree's.

Not run
-------

* The ECO stage. Its first round had stopped on DRT-1231 in runs 021 to
  023 and then routed from the guides for about as long as the route stage,
  more than the session had left.
* The scan shift simulation and ``make handoff`` on this build.
* The tile's sign-off run (same database as run 023's).
