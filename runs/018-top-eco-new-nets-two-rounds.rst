Run 018: the ECO stage with every changed net made anew, and a second round
===========================================================================

Run 016 left 125 nets that the ECO stage's repairs had made without a
global-route guide, and the detailed router left them unrouted without
counting a violation. This run takes run 016's routed top again (the route
stage of run 016, main's flow at 8d1a9fe, in the same clone) through the
ECO stage of commit 1ca85e8, with ``make top-final THREADS=14``. The tile's
ECO stage reran for the changed script and wrote its final database and
netlist byte for byte as in release 1.0, so the tile's views and everything
of the top before the ECO stage stayed as they were.

Cause of the open nets
----------------------

In a session on run 016's final database, the 125 nets were found with two
or more pins and neither wire nor guide, all of them new: repair buffers
(``wire19614`` and 43 more) and hold cells (``hold19669`` and on). With the
incremental global route open, connecting a pin of each net again, as
b2b40d0 did, gave ``GRT-0009 rerouting 0 nets``: the router reroutes a net
that was made after it opened, or whose pins moved on its grid, and these
nets' cells had been placed by the repairs before it opened and did not
move. Making each net anew under its name (its pins, signal type, wire
type, rules and do-not-touch flag moved to a new net) gave ``rerouting 125
nets`` and a guide for every one, in 6 s.

Changes of commit 1ca85e8:

* Every touched net is made anew after the repairs and the legalization.
* The stage stops when a net with two or more pins has neither wire nor
  guide after the global route, or no wire after the detailed route.
  ``tests/route/unrouted_gate.tcl`` (in ``make ci``) runs the check on stub
  nets: it fails on a new net with neither, a port net with neither, and a
  net with only guides after the detailed route, and passes routed,
  one-pin, supply and abutted nets. With the guide condition taken out of
  the check, the test reports the failure that it must.
* The stage reads only the route stage's extraction. Sign-off's extraction
  comes from the final database, whose nets differ wherever the stage
  changed them, and a rerun of the stage after a sign-off run would have
  read it.
* When the first round's own extraction still shows a setup or hold miss,
  make runs the stage a second time on the final database with that
  extraction (``ECO_ROUND=2``) and keeps the first round's products as
  ``eco1.*``.

On the tile, with the release's routed database: no net touched, setup 5.8
ps and hold 7.4 ps, no second round, final database and netlist byte for
byte as before. With a forced 25 ps hold margin (a test copy of the
script), 129 hold cells, 2,744 touched nets all made anew and all given a
guide; that test's detailed route at three threads reached pass 2 (15,770
and 7,387 violations after passes 0 and 1) and was stopped by its
50-minute limit.

.. image:: images/smap_final_018.png
   :alt: Top after run 018's second ECO round (standard cells blue, memories orange, tiles green)

First round
-----------

The repairs did what run 016's did: 101 slew misses (44 buffers, 13
resized), setup at 4 endpoints, hold at 436 endpoints (439 cells), a second
setup round at 9 endpoints and hold at 2 (1 cell), and a last
``repair_design`` that reports 44 slew misses "repaired" with no cell
changed (not traced). 996 nets were touched, every net with two or more
pins had a wire or guide after the global route, and the router routed the
block from its guides:

::

   pass    0       1      2     3    4    5   6   7   8   9  10  11  15  16 ... 24
   viol.  32,275  6,075  4,771  477  113  80  71  57  57  2   2   2   2   1  ... 1

The route stopped at the pass limit (24) with one violation: a short on M4
between VSS and the clock root net ``clknet_0_u_rotate.g_register[0].gated_clk``
at (233.53, 63.71) um. It took 2 h 45 min at 14 threads (run 016: no
violation after 13 passes, 1 h 50 min), with a peak of 36.4 GB; the stage
took 10,297 s. Every net then had a wire.

.. list-table::
   :header-rows: 1

   * - ECO stage, first round (ps)
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
     - TNS setup / hold
   * - Routed, route stage's extraction
     - -88.5
     - -15.1
     - +28.9
     - -32.9
     - -131.4 / -3,748.0
   * - After the repairs, their estimates
     - 0.0
     - +22.5
     - +28.9
     - +5.0
     - 0.0 / 0.0
   * - Final database, its own extraction
     - -42.3
     - +18.4
     - +24.7
     - +1.5
     - -64.7 / 0.0

The worst setup path after the first round runs from
``u_reset_sync.logic_stage_reg`` through the synchronous clear's fan-out
buffers into ``u_rotate.g_stage[0].stage_in[1590]_reg`` (-42.3 ps): its last
gate, ``_62947_`` (AND2x2), drives 30.8 fF at a 290.6 ps slew on the
extracted route. Run 016's sign-off read -39.0 ps on a path into the point
table's address through the ECO stage's hold cells; that path is not among
the worst here.

Second round
------------

The first round left setup -42.3 ps, so make ran the second round on the
final database with its extraction: 46 slew misses (7 buffers in 43 nets, 3
resized), setup at 3 endpoints (1 buffer removed, 2 cells swapped to a
faster flavour), hold at 42 endpoints at the memories' write data (42 cells,
to the 5 ps margin), and again a last ``repair_design`` with 36 misses
"repaired" and no cell changed. On their estimates the repairs reached 0.0
ps setup and +5.0 ps hold. 112 nets were touched, so the route kept the
other wires. The router stopped three times with DRT-1231, each time on the
scan enable pin of an unchanged register beside a new cell
(``u_rotate.g_stage[0].stage_in[406]_reg`` and ``rotate_bits[616]_reg``
named together in the first stop, then ``rotate_bits[616]_reg`` again, then
``u_rotate.g_stage[0].stage_in[1384]_reg``); the stage removed the named
cell's nets' wires each time and started the route again. Its fourth start
passed those pins but did not converge (40 min at 14 threads):

::

   pass    0      1      2      3      4      5 ... 10   11 ... 24
   viol.  3,835  2,921  2,892  2,285  2,283  2,281     2,280 ...  2,280

From the fourth pass on, each pass took under a minute of one thread's
work: the router no longer tried. The 2,280 violations (1,121 metal
spacing, 625 shorts, 412 end-of-line keep-outs, 56 end-of-line spacing, 55
cut spacing, 11 cut shorts; 1,032 on M2) are spread over the band, x 0 to
520 um and y 40 to 70 um, and involve VSS and VDD (402 and 401), the nets
of tile 7's slice groups (``g_tile[7].slice_groups[0]``, 126) and nets that
the first round had made (``net20088``, 113). The stage took 4,797 s with
a peak of 37.1 GB. Its own extraction reads setup 0.0 ps at SS (no
negative TNS), hold +18.5 ps at SS and +4.9 ps at FF: the second round
closes timing on the parasitics that it estimates, but on a database with
2,280 router violations.

The cause is in the stage's recovery, not in the repairs: a route that
keeps the other nets' wires, with the nets of three registers' cells
cleared, among them the scan enable nets. Commit 9c5103b therefore routes
the whole block from its guides when that kind of route stops on a pin
without access point, as the first round did. It has not run yet.

Sign-off of the second round's database
---------------------------------------

``make build/smap/final.gds`` and then ``signoff run signoff/smap.toml -j 14
--only placement,frozen,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions
--out build/signoff/smap.018`` in the same clone (1,287 s). DRC was left out,
since the router had reported 2,280 violations, and so were the RTL,
bench, mutant, equivalence, levels and record checks, which this database
does not change; the run is no sign-off (SIGNOFF FAIL, 11 passed).

.. list-table::
   :header-rows: 1

   * - Check
     - Run 016 (sign-off)
     - Run 018, second round (sign-off)
   * - slack
     - open: setup -39.0 ps at SS, hold -4.5 ps at FF
     - every item passes: setup +0.0 ps at SS (``g_tile[5].slice_row[0]_reg``
       to ``scan_lockup_85``), hold +22.3 ps at SS and +5.0 ps at FF
       (``beat_data[334]_reg`` to column 5's ``wdata_in[14]``); the check
       fails only on the ``smap:slack`` row of ``signoff/pending``, under
       which nothing fails
   * - routing, LVS, parasitics
     - fail (125 open nets)
     - pass
   * - electrical
     - 117 slew pins at SS, worst 523.7 ps
     - 94 slew pins at SS, worst 524.7 ps (``u_window.g_chunk[15].u_gate.u_icg/SE``)
   * - clocks
     - port skew 58.0 ps, clock slew 202.8 ps at TT (146 pins)
     - port skew 59.1 ps (``u_regs.setting[2]_reg``, 1 of 1,049), clock slew
       208.6 ps at TT (142 pins)
   * - ir
     - VSS 56.4%
     - VSS 56.5% (run 016's grid; cause and fix in run 019)
   * - power
     - 170.7 mW
     - 170.73 mW

Of the 94 slew pins at SS, 41 are scan enable pins. The worst, the window
clock gates' SE pins, hang on ``net15012``, a 57-load branch of the scan
enable tree driven by ``load_slew15023`` (BUFx16f) at (334.7, 89.6) um and
reaching x = 399.0 um. In mode ``func`` the scan enable is held by case
analysis, and the flow's ``repair_design`` leaves that net alone: in a
session on this database (``repair_design`` on the final extraction, with
placement estimates for changed nets, as the stage does), it found 37 misses
and changed nothing with the controls held, the SE pin staying at 526.0 ps;
with ``scan_en`` and ``test_mode`` free it found 40, buffered the branch
(the SE pin then on ``net20136`` with 46 pins) and the pin came to 142.1 ps.
That is also why the last ``repair_design`` of each round reported misses
as repaired with no cell changed. Commit d9b7fcc frees the controls for the
stage's ``repair_design``, as its hold repair already did. Most of the others are inverters
that drive a tile input pin alone over a long wire (``_34265_`` on
``g_tile[7].slice_thirteen``, ``_38321_`` on ``g_tile[0].slice_groups[5]``),
on nets that the second round's stalled route crosses.

The one register over the port skew bar, ``u_regs.setting[2]_reg`` (clock
at 470.4 ps against the port registers' mean of 529.5 ps at SS), sits on the
settings' clock gate branch, ``u_regs.setting_clk``, whose leaves are
BUFx12 cells with three or four sinks each at the west edge (x 1 to 3 um).

So the two rounds close setup and hold at sign-off, at both corners and in
both modes, on a database whose route did not converge. The next run of the
stage (commit 9c5103b) routes that second round from the guides.
