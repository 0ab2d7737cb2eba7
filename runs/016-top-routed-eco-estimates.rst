Run 016: main's top detail-routed, and the ECO stage with its own estimates
=========================================================================

Runs 012 to 014 changed the top's global route stage and scan chains after
release 1.0, and run 015 judged them together on the global routes only. This
run takes run 015's build (commit 8d1a9fe, the same flow as main at 84bde80)
through the detailed route, and then through the ECO stage of commit b2b40d0,
which changes how the stage estimates, repairs and routes. Both ran in the
clone that run 015 used, with ``make top-route THREADS=12`` and ``make
top-final THREADS=14``. The tile's ECO stage reran for the changed script and
wrote its final database and netlist byte for byte as before, so the tile's
views and everything of the top before the ECO stage stayed as they were.

Detailed route of main's top
----------------------------

The first start of the route was killed by the kernel (signal 9) at 80% of
its first pass, 24 minutes in, when side diagnoses beside it took the
machine's memory (the route peaks at 33.4 GB of 47 GB). It was started again
with nothing beside it but one-thread jobs.

The route reached no violation after ten passes, in 2 h 32 min at 12 threads
(stage 9,461 s with extraction, 33.4 GB)::

   pass    0       1      2     3    4   5   6   7   8   9
   viol.  32,260  5,989  4,756  338  68  51  41  40  40  0

Passes 5 to 8 are the router's "guides tiles" passes, on about 40 violations
in five places: near the open middle of the memory row at x 231 to 244 um
(memory read data against the clock root ``clknet_0_clk`` on M2 to M4) and
at x 17.8 and 379.5 um. They take 7 to 19 minutes each on about one thread.
Pass 9, a "stubborn tiles" pass, cleared all of them in 13 minutes. Run 011's
route (release 1.0) had needed seven passes from 27,758.

.. list-table::
   :header-rows: 1

   * - Routed, route stage's extraction (ps)
     - Run 011 (release 1.0)
     - Run 016 (main)
   * - Setup at SS, worst / TNS
     - -116.9 / -840
     - -88.5 / -131.4
   * - Hold at FF, worst / TNS
     - -132.4 / -71,862
     - -32.9 / -3,748
   * - Hold at SS, worst
     - -
     - -15.1
   * - Hold cells in the netlist (all from the tree stage)
     - 5,537
     - 4,280

The worst setup path runs from ``u_reset_sync.logic_stage_reg`` through five
buffers of the synchronous clear's fan-out into a rotation register (-88.5
ps, the last AND2x2 driving 31.5 fF at a 297.7 ps slew at the register's D
pin). The worst hold path at FF runs from ``rotate_bits[290]_reg`` to
``carry_bits[290]_reg``, whose clocks arrive at 439.2 and 619.9 ps at SS:
the clock branches of the rotation and the carry registers are 180 ps
apart.

The ECO stage of b2b40d0
------------------------

Run 011's ECO stage left three causes, and b2b40d0 acts on each:

* Its repairs took the nets that they changed as wire load models
  (``EST-0027`` before every repair), that is with no wire. A hold delay
  cell, ``hold21853`` (HB4xp67), was put halfway between a driver and one of
  its loads and given two buffers 150 um apart; routed, it drove 61 fF at a
  1.42 ns slew, and its path ended at -774.4 ps. The hold repair checks a
  new cell's slew and capacitance, but against that estimate. The stage now
  estimates from the placement (``estimate_parasitics -placement`` before
  the extracted parasitics are read), and repairs slew, capacitance and
  fanout once more after the last hold repair. ``repair_timing`` switches
  itself to the global routes on a routed design, and those, read back from
  a routed database, miss pins (``EST-0026``), so that a ``repair_design``
  after it stopped on the tile (``RSZ-0074``); the stage sets the placement
  again before the last ``repair_design``. The fillers are removed before
  the estimate, since a change left pending stops the resizer
  (``EST-0104``).
* Its incremental global route was open during the repairs. It now opens
  after them, and a pin of each changed net is connected again so that the
  router routes the net anew. On the tile with a forced 25 ps hold margin,
  129 hold cells went in and the global route rerouted 2,257 changed nets.
* Its detailed route kept the routed wires and ran its first three passes
  over the whole block in the router's incremental mode (22 minutes each),
  then stalled at 1,260 violations, 595 of them on clock nets that no repair
  had touched. Beyond 500 touched nets the stage now removes every net's
  wires and routes the block from its guides, as the route stage does; the
  guides of the untouched nets are the route stage's own.

With b2b40d0's repairs on run 011's routed database (a test copy that
stopped before the route, two threads, 346 s, 3.4 GB), hold repair added
903 and then 14 cells instead of 3,134 and 17, and the last
``repair_design`` found 62 slew misses.

On run 016's routed top the repairs gave:

.. list-table::
   :header-rows: 1

   * - ECO repairs
     - Run 011
     - Run 016
   * - repair_design, first
     - 136 slew misses, 55 buffers, 17 resized
     - 101 slew misses, 44 buffers, 13 resized
   * - Setup repair, first
     - 48 endpoints from -116.9 ps
     - 4 endpoints, 2 resized, 1 buffer
   * - Hold repair, first
     - 1,963 endpoints from -138.5 ps, 3,134 cells, -72.6 ps left
     - 436 endpoints, 439 cells, +5.0 ps
   * - Setup repair, second / hold repair, second
     - 117 endpoints from -258.2 ps / 17 cells, -31.9 ps left
     - 9 endpoints / 1 cell
   * - repair_design, last
     - (not run)
     - 44 slew misses reported, no cell changed
   * - Estimated after the repairs, setup at SS / hold (TNS)
     - (not reported)
     - 0.0 ps / 0.0
   * - Nets touched
     - 6,239
     - 996, so the block was routed from its guides

The last ``repair_design`` reports 44 slew misses as repaired with no cell
resized or inserted. What it did to them was not traced.

ECO route
---------

The global route rerouted 717 changed nets, and the detailed route from the
guides reached no violation after 13 passes, in 1 h 50 min at 14 threads
(stage 7,099 s, 35.9 GB), with no DRT-1231::

   pass    0       1      2     3    4    5    6   7   8   9   10  11  12
   viol.  32,342  5,934  4,769  526  170  107  64  14  13  13  2   2   0

.. list-table::
   :header-rows: 1

   * - After the ECO stage (its own extraction, ps)
     - Run 011 (release 1.0)
     - Run 016
   * - Router violations
     - 1,260
     - 0
   * - Setup at SS, worst / TNS
     - -774.4 (sign-off)
     - -39.0 / -69.3
   * - Hold at FF, worst / TNS
     - -32.0 (sign-off, 11 endpoints)
     - -4.5 / -4.5
   * - Hold at SS, worst
     - -
     - +21.6

The worst setup path runs from ``decision_thirteen_reg`` into the point
table memory's ``addr_in[0]`` through four HB4xp67 delay cells, three of
them (``hold19662`` to ``hold19664``) from this ECO stage's hold repair. The
memory's clock arrives 15.9 ps after the register's, and its address pins'
hold requirement is met only with the delay that setup then lacks. The
layout picture is ``images/smap_final_016.png``.

Sign-off of run 016's top
-------------------------

``make top-gds THREADS=14`` and ``signoff run signoff/smap.toml -j 14``
(without ``--record``; ``runs/signoff.csv`` keeps release 1.0's figures)
on the final database, 03:18 to 03:48 UTC: ``SIGNOFF FAIL smap (not signed
off): 21 passed; failed: routing, lvs, parasitics, record; open: ir, slack,
clocks, electrical, levels``. The ``record`` item fails because the figures
differ from release 1.0's recorded ones, as they should. The tool's lines::

   fail opens: 125 of 57707 signal nets open: net19643 (_41366_/A1 on M1 at
     299.511 63.599 um does not reach _34460_/A), net20057 (hold20068/Y ...)
   fail SS: 125 of 57629 loaded nets have no or partial parasitics
   fail setup/func/SS: -0.038995 ns, decision_thirteen_reg/QN to
     u_ptable.u_ram/addr_in[0]; 2 of 20838 endpoints miss
   fail hold/func/FF: -0.00451 ns, table_cmd_wdata[156]_reg/QN to
     u_ptable.u_ram/wd_in[156]; 1 of 20829 endpoints miss
   fail port_skew/func/SS/clk: 0.057986 ns (at most 0.04705),
     u_regs.setting[2]_reg/CLK at 0.471, mean 0.5289; 1 of 1049 over
   fail slew/func/TT: 202.79 ps (at most 60),
     u_reset_sync.g_copies.copy_stage[0]_reg/CLK; 146 of 8478 pins over
   fail slew/func/SS: 117 pins over; worst u_window.g_chunk[15].u_gate.u_icg/SE
     0.5237 ns (at most 0.32)
   fail drop/VSS: 56.369 % (at most 2), 395 mV at output14629 (167.049, 44.82)
   PASS  drc  3 of 3 items passed

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 009
     - Run 011 (release 1.0)
     - Run 016 (main)
   * - Setup at SS
     - -116.6 ps
     - -774.4 ps (364 endpoints)
     - -39.0 ps (2 endpoints)
   * - Hold at FF
     - -70.2 ps (603 endpoints)
     - -32.0 ps (11 endpoints)
     - -4.5 ps (1 endpoint)
   * - Router violations after the ECO stage
     - 311
     - 1,260
     - 0
   * - Routing check (opens)
     - -
     - pass
     - 125 nets open
   * - LVS / DRC
     - 60 shorts / 28 markers
     - pass / pass
     - 125 opens / pass
   * - Slew pins over at SS
     - 795
     - 363
     - 117
   * - Port skew at SS
     - 86.1 ps
     - 131.5 ps (215 registers)
     - 58.0 ps (1 register)
   * - Clock slew at TT
     - 183.3 ps
     - 319.9 ps (134 pins)
     - 202.8 ps (146 pins)
   * - VSS drop
     - 56.9%
     - 52.7%
     - 56.4% (395 mV at 167.0, 44.8 um)
   * - Power, typical
     - -
     - 236.7 mW
     - 170.7 mW

The 125 open nets are nets that the ECO stage's repairs created: each has no
wire and no guide in the final database (``net19643``, driven by the
repair_design buffer ``wire19654``; ``net20057``, driven by the hold cell
``hold20068``; ``net19603``, driven by ``wire19614``). The incremental global
route opens after the repairs in b2b40d0, and it routed 717 of the 996
touched nets; nets that the repairs created before it opened were routed
only in part, and the detailed router leaves a net without a guide unrouted
without counting a violation. So b2b40d0's move of ``global_route
-start_incremental`` behind the repairs is wrong as it stands: the stage must
either open the incremental route before the repairs (with the fillers
removed first, which b2b40d0 also does) or fail when a routable net has no
guide. A test of the first on the tile with a forced 25 ps hold margin did
not finish its global route within the 15 minutes it was given, so the fix
is not in this commit.

The VSS drop is not the shorts' doing: this database has no router
violation and passes DRC, and the drop stays at 56.4% at (167.0, 44.8) um,
in the memory row's west half. The cause lies in the VSS grid and was not
traced in this run.

The tile was not rerun through sign-off: its products are byte for byte
release 1.0's.
