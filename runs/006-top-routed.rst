Run 006: the top's own tile clock tree, and its first detailed route
====================================================================

Run 005 left the top with a clock insertion of about 850 ps at SS, the credit
loop one cycle short (-21.3 ps after the tree), 7,537 hold delay cells, and a
detailed route that had not finished its second pass. This run traced the
insertion to the tiles' place on the tree builder's macro tree, gave the tiles
a tree of their own, and took the top through detailed routing.

The route stage was split first (commit c752e3d): ``flow/groute.tcl`` routes
globally, makes the level's repairs and saves ``grouted.odb`` with its guides,
and ``flow/route.tcl`` routes in detail from there. The tile rebuilt through
the split (``make tile-abstract THREADS=8``) gave the same routed database as
before: its ECO stage saw no change of input and did not run, and its views
are the ones of run 005.

Clock tree
----------

Read from the tree stage of run 005 (``report_checks -format
full_clock_expanded`` on ``build/smap/cts.odb``), the launch clock of the
credit loop's worst path passed 13 of the tree builder's delay buffers
(``delaybuf_63`` to ``delaybuf_75``, 290 ps) and its capture clock 22 of them
(``delaybuf_76`` to ``delaybuf_97``, 460 ps). The tree builder balances its
register tree against its macro tree, and the tiles sat on the macro tree
behind one buffer: their subtree (four levels and a 119 ps wire buffer to
reach eight pins along 600 um) plus the 180 ps insertion of the tile's view
was the longest branch, and every other branch was padded to it.

Three variants were built from the same placed database at two or four
threads, each in a folder of its own, and judged at the tree stage
(estimated parasitics):

.. list-table::
   :header-rows: 1

   * - Variant
     - Tiles
     - Registers (ps)
     - Tile pins (ps)
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
   * - run 005
     - one buffer on the macro tree
     - 820 to 909
     - 627 to 727
     - -21.3 / -379
     - -38.9 / -529
   * - r7
     - each fed like a memory, from the register tree
     - 571 to 821
     - 353 to 436
     - not read
     - not read
   * - r8
     - own binary tree, hung on the trunk
     - 575 to 671
     - 413 to 414
     - -34.1 / -938
     - +6.2 / 0
   * - r9 (kept)
     - as r8, branches balanced again after the feeds
     - 571 to 669
     - 413 to 414
     - -32.5 / -66
     - -5.6 / -12

A first try with ``-delay_buffer_derate 0`` changed nothing (the same
arrivals to the tenth of a ps). In r7 the tiles' feeds loaded the trunk nets
with long wires (up to 368 um), the other feeds moved with them every round,
and the registers spread over 250 ps. In r8 the tiles' own tree (BUFx12 at
three levels above the tiles' pins, behind a chain of small buffers on the
input of ``clkbuf_0_clk``) put all eight pins within 1.1 ps, but the memory
feeds, which may load nets above the clock gates, moved the gated branches
about 50 ps later than the free one, and the credit loop's launch at
``active_rate`` (gated) stood 70 ps after its capture at ``row_freed_reg``
(free). r9 balances the branches once more to the first target after the
feeds and the tiles' chain, and that closed the loop at the tree stage
(+4.5 ps, ``pending_valid_reg`` to ``u_credit_loop.row[4]_reg``).

``make top-cts THREADS=8`` at commit c748e78 gave the same netlist as r9, and
these arrivals (``build/smap/logs/cts.log``)::

   clock arrival, registers, free           8185 sinks, min  570.7 mean  613.4 max  669.0 ps
   clock arrival, memories                    25 sinks, min  412.7 mean  534.7 max  602.5 ps
   clock arrival, clock gates                 89 sinks, min   62.1 mean  495.7 max  563.9 ps
   clock arrival, tile pins                    8 sinks, min  412.7 mean  413.2 max  413.8 ps
   clock arrival, tile registers (view)        8 sinks, min  592.9 mean  593.4 max  594.0 ps

(The "memories" row counts every block clock pin, the tiles' among them.)
After the tree: 58,130 cells, 37,968 um2 (58%), SLVT 357 cells (0.6%),
5,074 hold delay cells. The worst setup paths are now the reset
synchronizer's ``logic_stage_reg`` to the reset pins of tiles 6 and 7
(-32.5 and -27.3 ps), where the tile's view asks for the reset 304 ps ahead of
its clock pin.

Global route
------------

``make top-groute THREADS=8`` left 1 track over capacity after 30 rounds (7 in
run 005), in 18 minutes. On the global routes (``groute.before.func``):

.. list-table::
   :header-rows: 1

   * - Figure, global routes
     - Value
   * - Setup WNS / TNS at SS, ``func``
     - -195.7 / -29,513 ps
   * - Hold WNS / TNS at FF, ``func``
     - -46.9 / -11,205 ps

The setup misses are the synchronous reset's fan-out from
``u_reset_sync.logic_stage_reg``; on the worst, the last net into
``g_tile[7].slice_row[55]_reg/D`` has a slew of 809 ps and 270 ps of wire
delay, against a limit of 320 ps. Two probes on this database, each in a
folder of its own at four threads:

* r10, the level's repair on global routes with ``route_repairs {design}``
  (then a second global route from scratch, 26 tracks over): setup -317.6 ps
  (TNS -76,385) and hold -136.8 ps (TNS -125,872). Not kept.
* r11, the ECO stage's repairs run on the global routes without a new route:
  ``repair_design`` (12 s, 122 buffers) took setup to -157.5 ps,
  ``repair_timing -setup`` (206 s) to -52.4 ps (TNS -632, the worst at
  ``g_tile[7].u_tile/reset``), and ``repair_hold 5`` (56 s, 780 buffers) hold
  to +5.0 ps and setup back to -80.9 ps (TNS -1,270). The ECO stage now runs
  two rounds of setup and hold repair, hold last (commit 944cfea): on the
  same database that ended at -71.2 ps setup (TNS -782) and +5.0 ps hold.
  The tile's ECO stage, rerun for the change, wrote the same database.

The tree stage's layout (``build/smap/cts.odb``, commit c748e78):

.. image:: images/smap_cts_006.png
   :width: 100%

Detailed route
--------------

``make top-route THREADS=8`` at commit c748e78 started from the global routes
above. The router's count after each pass, from ``build/smap/logs/routed.log``
(minutes and seconds of each pass at 8 threads)::

   pass   violations   elapsed
   0      42,628       25:00
   1      12,154       35:05
   2      10,993       26:19
   3       2,262       19:39
   4       1,169       10:06
   5         713        6:57
   6         550        5:39
   7         419        5:09
   8         331        5:40
   9         258        7:58
   10        240        9:22
   11        189        9:27
   12        178       11:45
   13        157       13:26

After the first pass, 42,628 violations (run 005: 44,984), again mostly on
M2. After the ninth::

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      4      0      4      0      6      0      1
   EOL                 16      0      7      0      3      0      0      0      0      0
   Metal Spacing        7      0     14      0      3      0      0      0      0      0
   Short               53      2      9      0      7      0      4      0     15      0
   eolKeepOut          57      0     24      0     16      0      0      0      6      0

The router was still in its 14th pass (149 violations at 40%) when this
record was written, about 3 hours 20 minutes into the stage, and each pass
now takes longer while removing fewer violations. The stage ends when the
count reaches zero or after its 64th pass; its end, the fill, the extraction
and the routed timing are not in this record.

Not reached
-----------

The end of the top's detailed routing, its ECO stage, GDS, sign-off run,
flat timing, scan shift simulation and SLVT share on the routed top were not
reached in this run.
