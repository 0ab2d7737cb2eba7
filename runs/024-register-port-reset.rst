Run 024: both levels rebuilt after the register port's reset repair
===================================================================

Commits 820a776 and b0a97f9 mend four faults of the reset handling in RTL:
the reset synchronizer now takes both reset steps from one asynchronously
set flop, and the configuration side clears ``cfg_ack`` and ``cfg_rdata``
with both steps, accepts no request from edge X+1 until the reset is
over, and holds back a request that was high at edge X. The design had
been laid out, and the machine came back with an empty build folder, so
this run rebuilds both levels from it with the repaired RTL (code of
a998f52, the flow unchanged since run 023) and signs off again what could
be signed off in the session.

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

The route stage ran at 12 threads and counted 25,046, 5,620, 4,654, 253,
76 and 68 violations after its first six passes, in 1 h 55 min (run 023:
33,311, 6,296, 4,891, 470, 146 and 70). Later passes took about 12 minutes
each and left the count at 68. The report of the sixth pass places 66 of
the 68 at column 7's east edge (x 239 to 255 um, y 65 to 75 um), where
runs 019, 020 and 023 left their last violations::

    violation type: Short
        srcs: net:_16136_ net:u_bitbuf.g_column\[3\].u_column.read_data\[15\]
        bbox = (252.1330, 69.9360) - (252.4970, 69.9600) on Layer M4
    violation type: Short
        srcs: net:u_bitbuf.g_column\[5\].u_column.read_data\[6\] net:u_bitbuf.g_column\[6\].u_column.read_data\[19\]
        bbox = (251.5200, 70.2610) - (251.5440, 70.4430) on Layer M5

At that rate its 24-pass limit lay beyond the session's end, so the stage
was stopped when the session landed, and no routed database was written.
The global route stage's database is the point to start again from.

Not run
-------

* The end of the route stage, the ECO stage, and every layout and timing
  check of sign-off on a routed top (routing, DRC, LVS, grid, IR,
  parasitics, slack, clocks, electrical and the rest).
* Flat timing, the scan shift simulation and ``make handoff`` on this
  build.
* The tile's sign-off run (same database as run 023's).
