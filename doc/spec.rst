Burdock-SMAP specification
==========================

Burdock-SMAP is the symbol mapper of a coherent transponder DSP. It turns
the FEC encoder's coded bit stream into 4D lattice symbols for one optical
carrier, and the chip carries two of them, one per carrier. Every core cycle
it takes one subframe of bits out of an elastic buffer, gives each lane a
12-bit or 13-bit group, and maps each group to four 10-bit amplitudes (XI,
XQ, YI, YQ) by geometric shaping on the D4 lattice. The block is a hard macro
on ASAP7, closed at 1.0625 GHz at the slow corner (SS, 0.63 V, 100 C).

What is seen at the ports and registers, with the exact arithmetic, is in
the interface specification (``doc/interface.rst``). This document covers the
structure, the clocks, the floorplan and the budgets.

Levels and units
----------------

The design has two levels. The lane tile ``smap_tile`` holds
``LANES_PER_TILE`` lanes, is hardened once and is placed eight times in one
row along the south edge. The top ``smap`` holds everything else:

* the bit buffer, sixteen ``fakeregfile_128x64`` macros (1R1W) holding 128
  rows of 1,024 bits, one 64-bit column per macro, written one row per FEC
  beat;
* the point table, one ``fakeram7_64x256`` (single port) with one row per
  rate mode, addressed by the 5-bit rate setting and the 12/13-bit choice;
* the credit loop, which picks the 12-bit or 13-bit mode of each subframe
  from a 24-bit credit accumulator and advances the bit pointer;
* the row prefetch queue and the two-row window;
* the feeder: the chunk rotation under the buffer, and one slice above each
  tile that cuts the lanes' bit groups;
* the register port on ``cfg_clk``, with an 8-bit address and 32-bit data,
  and the core-domain register file behind it.

Lane count
----------

``LANES_PER_TILE`` is set in the RTL package. The architects accept 7 to 9
lanes a tile, which gives 59.5 to 76.5 GBd. The rule was to synthesize first
and take the value whose tile comes nearest the estimate of 25,000 cells.

.. list-table:: Tile cells at synthesis (Yosys, ASAP7 SS, flat)
   :header-rows: 1

   * - Lanes a tile
     - Cells
     - Flip-flops
   * - 7
     - 8,679
     - 1,121
   * - 8
     - 9,758
     - 1,207
   * - 9
     - 10,810
     - 1,293

Every lane count gives well under half the estimate, because the lane is
small: four 3-bit or 4-bit coordinates, a rounding step, a four-way compare
and four 16-way lookups of 10 bits. Nine lanes a tile comes nearest, so the
block has 72 lanes, issues 76.5 GBd at its peak, and its symbol bus is
2,880 bits wide. Nothing was added to reach the estimate.

The planned size is therefore about 170,000 placed cells, not 220,000.
The estimate allowed 25,000 cells a tile and 20,000 for the top's own logic.
The tile places about 14,000 and the top about 57,000, most of the top's
growth being a buffer at each of its 4,013 signal ports, about 8,700 hold
cells and the clock tree.

.. list-table:: Cells by level (standard cells, without fill and taps)
   :header-rows: 1

   * - Level
     - Synthesis
     - Final route
   * - ``smap_tile``
     - 12,340 (run 005)
     - 14,406 (run 005's routed tile, rebuilt unchanged since, last in run 011)
   * - ``smap``, own logic
     - 38,067 (run 011, release 1.0)
     - 56,753 (run 011, after the ECO stage)
   * - Whole block, eight tiles
     - 136,787
     - 172,001 (run 011)

Pipeline
--------

A subframe is decided at edge I by the credit loop and leaves the block after
edge I+7.

======  ==========================  ==============================================
Edge    Place                       Work
======  ==========================  ==============================================
I       centre                      credit loop registers the decision
I+1     under the buffer            chunk rotation registered, table address taken
I+2     north band                  chunks and table row carried toward the slices
I+3     slice above each tile       fine shift and lane cut registered
I+4     tile                        input registers
I+5     tile                        coordinates and rounding
I+6     tile                        parity fix and offset
I+7     tile                        level lookup into the output registers
======  ==========================  ==============================================

The credit loop is a single-cycle loop of three registers: the 24-bit credit,
the bit pointer and the issue state. Nothing else is in it. The buffer read
enables, the window selects and the point-table address were planned to come
from duplicate registers loaded at the same edge from the loop's next state
and placed next to their loads. Synthesis merges registers with equal inputs,
so in the netlist the loop's own registers drive those loads (review finding
F1), and the loop has to be placed in the middle of the row, which the flow
does not yet do.

Latency count
~~~~~~~~~~~~~

The limit is 14 cycles from a buffer row read to the last symbols that the row
feeds. A row read at edge R is in the queue at R+1, and its first subframe is
decided by R+3. At 8 to 9 lanes a tile a subframe takes 768 to 936 bits, so a
row of 1,024 bits is touched by at most three consecutive subframes, and the
last one is decided by R+5. Its symbols leave after R+5+7 = R+12, which leaves
two cycles of the limit for the queue. A stall for FEC data or a stop drops
the window and the queue, and the count starts again at the re-read.

Clocks
------

============  ==========  ===========================================
Clock         Period      Use
============  ==========  ===========================================
``clk``       0.941 ns    core clock; 10 ns in scan shift
``cfg_clk``   5.0 ns      register port; 10 ns in scan shift
============  ==========  ===========================================

The SDC period of 0.941 ns is slightly shorter than 1/1.0625 GHz (0.9412 ns).
Setup uncertainty is 28 ps and hold uncertainty 8 ps in both modes, and every
cell and net carries a 5% derate, early and late. The two SRAM views are
typical only, so they carry a 10% derate, and every figure that rests on them
is an estimate.

The two clocks are asynchronous. Every crossing is a two-flop synchronizer, or
data held stable by the register handshake, and each has a ``set_max_delay``
with ``-ignore_clock_latency`` and a ``set_false_path -hold``.

The ``clk`` tree starts at the west pin, runs as a trunk to the centre and
then as a balanced tree along the length to the top's register groups, the
macro clock pins and one clock pin in the middle of each tile's north edge.
The tile's insertion delay is balanced into the top's tree. The tiles' pins
hang on a binary buffer tree of their own that branches off at the end of the
trunk, behind a chain of small buffers whose length puts the tiles' registers
at the mean arrival of the top's registers; each memory's clock pins get a
buffer of their own, fed from the register tree at the point that matches
that mean.

Tile clock gating
~~~~~~~~~~~~~~~~~

Each of the tile's four stages has a clock gate of its own, enabled by the
valid of the stage before it, so a stage loads only at the edge at which a
subframe enters it. For a subframe with ``in_valid`` high at edge T (edge I+4
of the pipeline), the stages load as follows.

==========  ==============================  =================  ========
Stage       Registers                       Gate enable        Loads at
==========  ==============================  =================  ========
input       bit groups, 13-bit flag, row    ``in_valid``       T
rounding    errors, parities, row fields    ``input_valid``    T+1
fix         level indices, level table      ``round_valid``    T+2
output      ``out_data``                    ``fix_valid``      T+3
==========  ==============================  =================  ========

While ``reset`` is high every gate is open, every stage loads its reset value
at each edge, and the three valids are cleared. A subframe that meets a reset
is dropped, and the later stages do not load for it. A stage loads at no other
edge, so after a reset, and for as long as ``in_valid`` stays low, no gated
clock of the tile gives a pulse. ``scan_en`` opens every gate, which only scan
shift uses.

A stage that loaded out of turn would reload the value it already holds, so a
fault in this rule shows in power and not at the tile's ports.

Resets
------

``rst_n`` resets the core domain and ``cfg_rst_n`` the configuration domain.
Each is synchronized in assertion and in release, in two steps: the port
register that faces the other side (``fec_ready``, the core's acknowledge,
``cfg_ack``) is cleared first, and the logic behind it one edge later. This
keeps ports from changing inside the setup window of a neighbour that is not
in reset. Each reset reaches one flop only, which it sets asynchronously, and
both steps come from that flop's chain, so a pulse between two edges is seen
and the release can't reach the two steps at different edges. After a reset
of one cycle the logic is cleared one edge after the port reset has ended, so
both sides clear their acknowledge at both steps, ``cfg_rdata`` is cleared
with ``cfg_ack``, and the configuration side accepts no request while either
step acts. The configuration side also captures the assertion of ``rst_n``
asynchronously, so that a core reset shorter than a ``cfg_clk`` period still
ends a request in flight. Registers reset synchronously, and every clock
gate's enable is forced on while its domain is in reset. The core's logic
reset leaves its synchronizer from 73 registers that switch on the same
edge: one for the top's control logic, one for each tile with its feeder
slice, and one for each 64-bit chunk of the beat, window, rotation and carry
registers, so that each copy can sit beside the group it resets. Those four
register rows hold about 5,000 of the top's 6,000 reset registers and run
from x 70 to 564 um, which one net cannot reach in a cycle (run 020). The
chunks' clock gates are held open by the logic reset, which releases on the
same edge as the copies.

The beat register's sixteen chunk gates open on ``fec_ready`` rather than
on ``fec_valid``, so the beat loads in every cycle in which a beat may
move, and ``beat_valid`` tells the buffer whether one did. ``fec_valid``
arrives late and the gates are clocked ahead of their registers, so a gate
enabled by it left the input almost no setup (run 022). The cost is clock
power while the port is ready and idle: the gates then pulse at every edge
(100 of 100 idle edges after a reset), which the sustained workload, with
a beat offered in every cycle, does not show.

Test
----

The block has full scan with nine chains. Chains 0 to 7 are on ``clk``. Each
runs through a segment of top registers and then through chain n of tiles 0 to
7 from west to east, so each tile has eight chains, with ``scan_in`` on its
west edge and ``scan_out`` on its east edge. Chain 8 holds the ``cfg_clk``
registers. ASAP7's scan flop has no asynchronous reset, so functional
registers reset synchronously, and only the reset synchronizers stay off the
chains. ``test_mode`` bypasses the reset synchronizers. Clock gates are
``ICGx1`` cells behind a wrapper, with their test enable on ``scan_en``.

At the top the chains take the registers one clock branch at a time, a
branch being the registers behind one clock gate or those on a clock port with
no gate. The branches follow each other from west to east, and within a branch
the chain goes from each register to the nearest one left. Wherever a chain
leaves a branch it passes a lockup latch (``DLLx1``, transparent while its
clock is low) that stands beside the branch's last register and takes its
clock. The latch holds that register's value until the clock falls, so the
shift path into the next branch has half a shift period of hold margin,
however far apart the two branches' latencies come out after routing. Each
share of top registers ends with one more latch, beside tile 0's scan input
and on the clock port, as the tiles' own tree is. The link into it from the
share's last register is 170 to 590 um long, and with the latch at its far
end that link has a whole period, because the latch opens on the falling
edge. A latch adds no shift to its chain.

Port budgets
------------

============================  =========  =============  ====================
Ports                         Edge       Clock          Budget outside
============================  =========  =============  ====================
``fec_valid``, ``fec_data``   north      ``clk``        376 ps input delay
``fec_ready``                 north      ``clk``        423 ps output delay
``frame_start``               north      ``clk``        470 ps input delay
``sym_*``                     south      ``clk``        376 ps output delay
``cfg_*``                     west       ``cfg_clk``    2.5 ns each way
``scan_in``, ``scan_out``     west/east  both           2.5 ns in shift
============================  =========  =============  ====================

Every input is driven by ``BUFx2_ASAP7_75t_R`` (clocks by
``BUFx4_ASAP7_75t_R``) and every output drives 3 fF. Budgets count from the
mean clock arrival at the registers.

Each input goes straight into a register at its edge and each output comes
straight from one, so a port path is the budget, a pin buffer and a short
wire. ``frame_start`` comes from across the die with 470 ps used, which leaves
about 440 ps: it is registered at the north edge and only the register's
output runs to the credit loop.

Tile budgets
~~~~~~~~~~~~

The tile's inputs are launched by the feeder slice registers, planned right
above the tile. The placer puts them between the tile and the rotation, up to
125 um from the tile (review finding F6), and the input still meets its budget
at the tile's view. Right above the tile, an input arrives after a scan flop's clock-to-output and one
repeater, about 105 ps at SS with derate, budgeted as 120 ps. Its outputs keep
the block's 376 ps plus the top's port buffer and its short wire to the south
edge, about 40 ps, so 420 ps. The core reset comes from one register and may
run the length of the block, so it gets 376 ps.

Floorplan
---------

The outline is a 6:1 rectangle, long side east to west, between the FEC
encoder (north) and the transmit pulse-shaping filter (south). Its length is
the tile row, so the tile is sized first.

.. list-table:: Derived sizes (run 001)
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - Tile cell area
     - synthesized cells with scan flops in place of plain ones
     - 1,538.6 um2
   * - Tile core area
     - cell area x 1.10 (taps, repair, tree) / 0.58
     - 2,918 um2
   * - Tile core
     - width w from 8 w^2 + b w - 6 A = 0, so that the top keeps a 62 um
       north band; height A / w, both on the site grid
     - 72.036 x 39.420 um
   * - Tile outline
     - core plus a 1.08 um margin on each side
     - 74.196 x 41.580 um
   * - Die length
     - 8 tiles, 7 channels of 4.32 um, 2 end margins of 5.4 um
     - 635.040 um
   * - Die height
     - length / 6
     - 105.840 um
   * - North band
     - height less the tile and a 2.16 um gap under it
     - 62.10 um

The tiles are placed R0 in one row along the south edge, west to east, with
their symbol outputs on their south edges facing the ``sym_data`` pins. The
plan's figures (90 by 58 um a tile, 800 by 133 um) rested on the estimate of
25,000 cells a tile; the real tile is half that size, so the die is shorter.

===================  ======================================================
Region               Contents
===================  ======================================================
South band           tiles 0 to 7, R0, channels of 4.0 to 4.4 um
North band           sixteen buffer macros in one row along the north edge
                     in facing pairs (R0 and MY) around 12 um pin channels,
                     21.6 um apart, with 130 um left open in the middle of
                     the die, and the point table at the west end of the
                     row; the chunk rotation under the buffer, and the
                     feeder slices, placed by the tool toward their tiles
                     and the rotation
North edge           ``fec_data`` pins above the macro that stores each
                     chunk, ``fec_ready``, ``fec_valid``, ``frame_start``
                     near the centre
West edge            configuration port, clocks, resets, scan inputs
East edge            scan outputs
===================  ======================================================

The macros' pins are all on their west edges on M4, which is why they face
each other in pairs. The plan put the point table in the middle of the row.
The rotation sends about 2,000 nets across the middle of the die, and over a
macro only M6 runs east to west, so with the table there global routing
overflowed by 97,000 tracks around it (run 004). With the middle of the row
open and the table at its west end, the same netlist overflowed by 18 after
three rounds (run 005). Tile inputs (``in_*`` and ``reset``, 298 pins at nine lanes) are on
the tile's north edge, its 360 outputs on its south edge, on M3 and M5, and
its clock pin in the middle of the north edge.

East-west wire demand
~~~~~~~~~~~~~~~~~~~~~

Every rotated chunk needs data from all sixteen columns, so the rotation's
nets cross the row whatever its arrangement. We counted, on run 009's
detailed routes (``tests/route/cut_demand.tcl``), the nets that cross each
vertical cut of the top, by class, against the horizontal tracks left free
by the memories' obstructions (M1 to M4 over their whole outline) and the
grid (one M2 track in seven, 12 of every 84 M6 tracks). The band is the
strip between the tiles and the memories' lower edge (43.7 to 70.1 um).
Over the tiles only M6 is free, and over the memories only M6 and a 2.2 um
strip of M2 and M4 above them.

=========  =====================  ======  =======  =======  =====  ======  =====  ==========================  =========
x (um)     Cut                    Column  Window   Rotated  Table  Other   Total  Band M2 / M4 / M6 (used)    Ratio
=========  =====================  ======  =======  =======  =====  ======  =====  ==========================  =========
214.0      column 5, west edge    354     31       275      178    372     1210   244/592 407/548 252/351     0.61
243.9      column 6, west edge    159     412      260      178    430     1439   310/592 427/548 282/351     0.68
272.1      west end of the gap    89      832      91       179    315     1506   328/592 445/548 297/351     0.72
320.0      middle of the gap      1       1507     139      178    389     2214   365/588 345/548 312/351     0.69
362.6      east end of the gap    14      989      100      182    324     1609   349/592 460/548 307/351     0.75
370.0      column 8, pin side     22      944      100      178    326     1570   304/592 476/548 322/351     0.74
413.2      column 10, west edge   197     213      351      177    387     1325   263/592 453/548 287/351     0.67
=========  =====================  ======  =======  =======  =====  ======  =====  ==========================  =========

Column is the buffer's read data, Window the window registers' outputs into
the rotation, Rotated the rotation's and the carry stage's outputs toward
the slices, Table the point-table row, and Other the controls, clocks, tile
inputs and write data. The ratio is the band's demand over its free tracks.
At the ends of the open middle the band's M4 and M6 run at 0.87 and 0.92 of
their free tracks at 370 um, while M6 over the tiles carries under a tenth
of its 588. The rotation's data at each end (1,012 nets west, 1,103 east) is
at the floor of any central rotation, which needs the 512 column bits of its
side in and about 530 rotated bits out. About 650 nets turn around each
corner of the open middle, and the cells there stood at 80% to 97% of the
row area in 10 um bins (x 240 and 380 um), where the route's leftover
violations lay. The window registers (x 227 to 453 um, 5th to 95th
percentile), the rotation's output registers (232 to 405 um) and the carry
registers (227 to 415 um) spread well past the 90 um open middle
(272 to 362 um).

The arrangements weighed, with the worst cut over a memory estimated from
the same net classes:

===========================================================  =====  ============
Arrangement                                                  Ratio  Corner nets
===========================================================  =====  ============
Run 009, central rotation in a 90 um open middle (measured)  0.78   677
Each output chunk's selection beside its slice               0.98   0
Two half-row rotations                                       1.07   968
Three 30 um gaps, a rotation in each                         0.98   836
Corner keep-outs added to run 009's arrangement              0.78   677
===========================================================  =====  ============

Once the selection leaves the middle, the window's 1,024 bits must travel
the row, so each of the others is worse at its worst cut. Keep-outs change
no cut, and run 009's partial blockages at the corners only moved the
cluster to the next column. We therefore keep the central rotation and
widen the open middle to 130 um, near the 138 um that the row allows when
it stays centred with the point table at its west end, so that the rotation
and its registers fit between the memories at a lower placement density
(0.55). In the north band, global routing keeps 30% of M2's tracks for the
cells' pins. Under the tiles M2 carries the symbol outputs' jogs to their
pins, and the same reserve there left 188 tracks over (run 010).

Power
-----

The top grid has M1 and M2 rails, M5 and M6 straps, and M8 and M9 for the
main supply. M6 and M8 both run east to west, so full-height M7 straps
(0.544 um at a 10.8 um pitch) join them; signals still route on M1 to M7
between them. The tile's supply pins are its M5 straps, which the top joins
from M6. Static IR drop is shared out as 1.0% to the tile and 2.0% to the top,
since the two add. The macros count 1.2 mW each and the point table 2.5 mW.
