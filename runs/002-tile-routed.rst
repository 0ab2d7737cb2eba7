Run 002: the tile routed, and its sign-off run
==============================================

The tile was taken through scan stitching (eight chains of 161 or 162 flops),
its clock tree, routing, the ECO stage and the GDS, and
``signoff run signoff/smap_tile.toml`` was run on it. Global-route overflow was
0 (M2 at 58% usage) and detailed routing ended with no violation. The ECO
stage found nothing to repair.

.. image:: images/smap_tile_routed.png
   :width: 50%

Results
-------

The last whole run, ``signoff run signoff/smap_tile.toml -j 8 --record`` on
the rebuilt tile, passed 23 checks, left ``mutants`` open (listed in
``signoff/pending``) and failed ``drc`` and ``lvs`` only because the GDS had
not been streamed again after the last ECO stage::

   fail gds/wires: 214702 wires, vias or pins of the database are missing from the GDS
   fail gds/cells: 64 cells differ between the GDS and the database

After ``make tile-gds``, ``--only drc,lvs`` passed both (no marker beyond
the 11 rules that stock blocks break too, and every pin traced). So every
check has passed on this layout, but not in one run, and the tile is not
signed off while ``mutants`` is open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS (func), worst over corners
     - +1.0 ps
   * - Hold slack, worst over corners and modes (FF)
     - +8.7 ps
   * - Clock insertion delay at SS, skew, pin slew at TT
     - 189 ps, 28.9 ps, 33.7 ps
   * - Port skew
     - 21.6 ps
   * - Router violations, DRC beyond a stock block, LVS
     - 0, 0, clean
   * - Die, cell area, utilization
     - 74.196 x 41.580 um, 1,727.6 um2, 61.3%
   * - Power at TT on the workload, static IR drop
     - 8.14 mW, 0.13% (0.92 mV), limit 1.0%
   * - SLVT share (``tests/vt/vt_share.tcl``)
     - 14 of 14,406 cells (0.10%)
   * - Wire length
     - 84,136 um

The figures went into ``runs/signoff.csv`` for the ``record`` check.

Before the fixes
----------------

The first whole run on the tile, before the fixes below, failed these items::

   structure  drivers: scan_out[0] ... scan_out[7] have two drivers
   routing    Corner_Spacing M2 320, M3 1,811, M4 789; Min_Area M2 7,350,
              M3 663, M4 784; M4 end-of-line 4
   drc        M2.S.6 314, M3.S.6 1,480, V1.M2.EN.2 10,289 and 4 more rules
   lvs, drc   gds/wires: one M2 wire at (70.674, 2.583) um missing from the GDS
   mutants    control 65% (13 of 20), at least 70%
   record     runs/signoff.csv has no row for smap_tile

Causes and fixes:

* The ECO stage extracted parasitics before writing the database, which
  dropped the router's patches and left the routing and DRC markers. It now
  reads sign-off's SPEF, or the route stage's, and extracts only after the
  database is written.
* KLayout drops a DEF wire whose last leg is 3 nm long with no extension.
  The GDS script now removes the middle points of straight runs from a copy of
  the DEF, which leaves the same metal.
* The stitch stage left the RTL's tie-low on each ``scan_out`` port beside
  the chain's last flop. It now removes a port's old driver.
* ``test_mode`` is a tile port that nothing inside reads. It is listed under
  ``[[allow]]`` with its reason.
* The control mutants stand in ``signoff/pending``: the seven survivors are
  stage enables of the tile that change no port in any cycle.

A run on the repaired database with ``--only logic,timing,layout,decks``
passed every item but ``structure``, and ``--only logic`` after a full rebuild
with the stitch fix passed ``structure`` too. The figures above are from the
repaired database.

The SLVT script was seen to fail once, with a limit of 0.01%::

   smap_tile: 14406 cells, LVT 13610, RVT 782, SLVT 14 (0.10%, limit 0.0%)
   FAIL SLVT share over the limit

Run times at 8 threads: clock tree 50 s, routing about 20 minutes (8.4 GB,
mostly detailed routing), ECO 45 s, GDS 5 s, each Liberty view 11 to 18 s.
