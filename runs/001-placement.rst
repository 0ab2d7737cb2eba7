Run 001: first placement of both levels
=======================================

Commit 2b3ee46, ``make place THREADS=8`` from an empty build folder, at nine
lanes a tile. Both levels were synthesized, swapped to scan flops, floorplanned,
given their power grids and taps, placed, repaired at the slow corner and
legalized. The clock is ideal, so slack is before the clock tree.

.. image:: images/smap_placed.png
   :width: 100%

.. image:: images/smap_tile_placed.png
   :width: 40%

In the pictures, light blue is logic, dark blue is registers, orange the SRAM
macros and green the tiles.

Lane count
----------

The first synthesis was at eight lanes a tile. The tile came to 9,758 cells
(flat Yosys mapping) and the top's own logic to 26,378, against estimates of
25,000 and 20,000. Nine lanes came nearest the tile estimate (10,810 cells),
so ``LANES_PER_TILE`` was set to 9. The flow's own synthesis, with its
dont-use list and hierarchy kept for the flops' names, then gave 12,340 cells
for the tile and 36,865 for the top (25 of them macros and tiles). Both are
within the size check's ceilings (1.5 times 50,000 and 40,000).

Results
-------

=============  =========  ========  ==============  ===============  =========
Level          Mode       WNS (ps)  TNS (ps)        Outline (um)     Util.
=============  =========  ========  ==============  ===============  =========
``smap_tile``  func       +31.3     0               74.196 x 41.580  59.0%
``smap_tile``  shift      +6877.8   0
``smap``       func       +18.1     0               635.040 x 105.840  57%
``smap``       shift      +705.1    0
=============  =========  ========  ==============  ===============  =========

The tile's worst path is the core reset: the input budget of 376 ps, then
nine buffers in series that timing-driven placement built on the 1,300-load
reset net::

   376.0  376.0 v input external delay
     8   11.8   28.0   28.0  408.6 v input2298/Y (BUFx4f_ASAP7_75t_SL)
    16   18.2   19.4   29.0  437.6 v load_slew1045/Y (BUFx16f_ASAP7_75t_SL)
    ...
     2    1.3   15.3   31.8  853.1 ^ _17547_/Y (OA21x2_ASAP7_75t_L)
                              31.3   slack (MET)

The top's worst paths are all in the credit loop, the 24-bit credit and its
frame-start select, with about 26 cells from ``pending_valid_reg`` to
``u_credit_loop.offset[4]_reg`` and 18.1 ps to spare. The loop sits under the
point table as planned.

Checks
------

The placement gate (``make gate``) was first run on the database of this
flow before its repair stage called ``global_connect``, and it failed on
2,624 supply pins of repair buffers that were on no supply net::

   FAIL supply pin input2001/VDD is not on a POWER net
   FAIL 2614 more supply pins are unconnected

The repair and detailed placement stages now connect every new cell, and the
gate passes at both levels in both modes. The floorplan check
(``make check-floorplan``) passes at both levels. On a copy of the top
database with ``g_tile[3]`` mirrored it prints
``FAIL tile row: g_tile\[3\].u_tile is MY`` and exits 1.

Not checked in this run: hold (no clock tree yet), routing, and every
sign-off check beyond the bench. SLVT is 0.0% of the tile's cells and 0.1%
of the top's. The SRAM views are typical only, so the top's figures are
estimates.
