Integration notes
=================

Burdock-SMAP is a hard macro of 635.040 by 105.840 um on ASAP7. The chip
carries two of them, one per optical carrier, each between its FEC encoder
(north) and its transmit pulse-shaping filter (south). The block takes the
FEC stream on its north edge, drives the symbol bus from its south edge and
has the register port, the clocks and the resets on its west edge.

The views described here come from the routed top of release 1.0 (run 011,
``make signoff`` at commit 64ec343). That top is not signed off. Its
sign-off run ends with setup at -774.4 ps and hold at -32.0 ps inside the
block, 131.5 ps of clock skew at the port registers against 47.05 ps
allowed, and 1,260 violations that the ECO stage's route left. The views are
the best routed database so far, and they are replaced when a signed-off run
lands.

Outline and placement
---------------------

The outline is a plain rectangle, 635.040 um east to west and 105.840 um
north to south (67,213 um2). Place each block in R0. The north and south
neighbours match its length, and ``fec_data`` bit b sits above the buffer
macro that stores it, so their pins should follow the same order to keep the
wires straight. R90 and R270 would turn every layer across its preferred
direction. MX and R180 put the FEC pins on the south edge. MY keeps the
layers but reverses the bit order along both long edges and moves the
register port to the east end, and at this width no origin puts both the M5
and the M7 pins on the chip's tracks. None of them was built or checked.

Put the block's origin on a multiple of 0.192 um in both directions, so that
its pins fall on the kit's M4 to M7 tracks of the chip. The chip's M8 and M9
straps must meet the block's supply straps at the positions given below.

The block routes its signals on M1 to M7, and the abstract covers those
layers whole. M8 and M9 carry only the block's grid. Their straps are supply
pins, and the chip may route over the block on M8 and M9 between them.

Pins
----

Every signal pin sits on the die edge, on the layer given below, and the LEF
gives each one's shape. The north edge takes the FEC stream on M5 and M7,
with ``fec_valid``, ``fec_ready`` and ``frame_start`` near the centre. The
south edge drives the symbol bus on M5 and M7, each tile's lanes below that
tile. The west edge holds the register port, the clocks, the resets and the
scan inputs on M4 and M6, and the east edge the scan outputs on M4. The
table is generated from the routed DEF.

.. include:: pin_table.rst

Supply
------

The block has one supply, ``VDD`` with its ground ``VSS``. Both nets are pins
on M9 and on M8, and the chip's grid may join them on either layer.

.. list-table:: Supply pins (run 011)
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Centres (um)
     - Extent (um)
   * - ``VDD``
     - M9
     - 30
     - 1.6
     - x = 7.48 + 21.6 k
     - y 1.071 to 104.769
   * - ``VSS``
     - M9
     - 30
     - 1.6
     - x = 5.08 + 21.6 k
     - y 1.071 to 104.769
   * - ``VDD``
     - M8
     - 10
     - 1.6
     - y = 5.48 + 10.8 k
     - x 3.752 to 633.960
   * - ``VSS``
     - M8
     - 10
     - 1.6
     - y = 3.08 + 10.8 k
     - x 3.752 to 633.960

In the sustained workload of the bench (``test=workload``, both clocks at
their functional periods), sign-off puts the block at 236.7 mW at the
typical corner (0.7 V), so ``VDD`` draws about 338 mA and ``VSS`` returns
it. This figure is an estimate, since half of it is the memories' power,
which rests on their typical-only views and on the specification's figures
of 1.2 mW a buffer macro and 2.5 mW for the point table. The activity comes
from a zero-delay simulation, so glitches are not counted.

.. list-table:: Power in the sustained workload, typical corner (run 011)
   :header-rows: 1

   * - Part
     - Power (mW)
     - Source
   * - Top's own cells
     - 51.5
     - the sign-off run's instance power
   * - Eight tiles
     - 65.1
     - 8.136 mW each, from the tile's own sign-off run
   * - Sixteen buffer macros and the point table (estimate)
     - 120.1
     - 98.4 from their Liberty views, 21.7 from the specification's figures
   * - Block (estimate)
     - 236.7
     - ``VDD`` 338 mA at 0.7 V

The block's own static drop on ``VDD`` is 1.42% at the top and 0.13% inside a
tile (run 011), fed at the M9 pins with the power above. The specification
allows the block 3%, shared out as 2% to the top and 1% to the tile, and the
chip's grid drop comes on top of it. On ``VSS`` the same analysis reads 52.7%,
because the shorts that the ECO stage's route left tie signal nets to
``VSS``, so that figure stays open until the route is clean.

Clocks
------

``clk`` is the core clock at 1.0625 GHz (0.941 ns in the constraints) and
``cfg_clk`` the register clock at 200 MHz. They are asynchronous, and every
crossing inside the block is synchronized. Drive both with a
``BUFx4_ASAP7_75t_R`` or stronger. In scan shift both run at 10 ns.

Each clock has its own tree inside the block, from its west pin to the top's
registers and the memories' clock pins. The tiles' registers are balanced to
the mean arrival of the top's registers. The Liberty models give the earliest
and the latest arrival at those pins from the clock pin, without derates, as
the clock pin's insertion delay. Sign-off's mean arrival at the registers,
which the port budgets count from, includes its 5% derates.

.. list-table:: Clock insertion delay (ps, run 011)
   :header-rows: 1

   * - Clock
     - Edge
     - SS earliest
     - SS latest
     - FF earliest
     - FF latest
     - Mean at the port registers, SS / FF
   * - ``clk``
     - rise
     - 450.6
     - 714.2
     - 280.3
     - 485.2
     - 586.5 / 376.8
   * - ``clk``
     - fall
     - 497.2
     - 754.0
     - 292.2
     - 526.0
     -
   * - ``cfg_clk``
     - rise
     - 111.9
     - 127.5
     - 68.0
     - 74.1
     - not read in run 011 (run 009: 133.0 / 76.4)
   * - ``cfg_clk``
     - fall
     - 131.3
     - 140.5
     - 69.9
     - 75.2
     -

The chip's tree should reach the block's ``clk`` pin about one mean insertion
delay (587 ps at SS, 377 ps at FF) before it reaches the chip registers that
exchange data with the block. A chip tree that arrives at the same time at
the pin and at its own registers leaves the block's inputs with large hold
requirements, which the models show (up to 431 ps on ``fec_data`` at SS).

Port budgets
------------

The specification gives each interface a budget outside the block, counted
from the mean clock arrival at the block's registers. The block's
constraints hold its side to what is left of the cycle.

=====================  ===========  ==================================
Ports                  Clock        Budget outside the block
=====================  ===========  ==================================
``fec_valid``, data    ``clk``      376 ps input delay
``fec_ready``          ``clk``      423 ps output delay
``frame_start``        ``clk``      470 ps input delay
``sym_*``              ``clk``      376 ps output delay
``cfg_*``              ``cfg_clk``  2.5 ns input and output delay
``scan_in``, out       both         2.5 ns in scan shift
=====================  ===========  ==================================

The budgets assume that a ``BUFx2_ASAP7_75t_R`` drives each input and that
each output drives 3 fF. In the Liberty models the same paths count from the
clock pin. A setup value is how long before the clock edge at the pin the
input must settle (a negative value allows it to settle after the edge), and
a delay is the output's arrival after that edge.

.. list-table:: The block's side of its ports, from the Liberty models (ps, run 011)
   :header-rows: 1

   * - Ports
     - Figure
     - SS
     - FF
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - worst setup, worst hold
     - 238.1, 8.9
     - 113.4, 15.1
   * - ``fec_valid``, ``fec_data``
     - worst setup, worst hold
     - 226.6, 430.8
     - -5.5, 290.0
   * - ``frame_start``
     - setup, hold
     - -173.6, 239.0
     - -117.0, 145.4
   * - ``cfg_ack``, ``cfg_rdata``
     - latest delay at 3 fF
     - 246.6
     - 133.6
   * - ``fec_ready``
     - delay at 3 fF
     - 672.6
     - 408.5
   * - ``sym_valid``, ``sym_mode``
     - latest delay at 3 fF
     - 626.4
     - 378.0
   * - ``sym_data``
     - latest delay at 3 fF
     - 940.1
     - 628.8

In run 011's sign-off, the outputs met their budgets with 87.2 ps to spare
for setup at SS, and missed hold at FF by 3.7 ps on 4 outputs (``sym_valid``
the worst). The port skew of 131.5 ps is over its bound, so some port
registers see the budget shifted by up to that much.

Resets and configuration
------------------------

``rst_n`` and ``cfg_rst_n`` are asynchronous and active low, and each is
synchronized inside in assertion and release. A core reset clears the bit
buffer and every core register, including the configuration, and leaves the
point table as it was. ``fec_ready`` falls within three ``clk`` edges of
``rst_n`` falling, always just after an edge, and no beat is taken while the
core is in reset. A configuration reset leaves the core running. Reset the
register port's master with ``cfg_rst_n``, or have it drop ``cfg_req`` when
``cfg_rst_n`` is asserted: a request held through a configuration reset is
not acknowledged until it is dropped and raised again, which a plain
four-phase master never does. The exact edges are given in the interface
specification, section Resets.

The block comes up as follows:

1. Start both clocks, then release ``cfg_rst_n`` and ``rst_n``.
2. With RUN at 0, load every point-table row that will be used, with six
   TABLE_DATA writes and a TABLE_CMD write per row. A table command is refused
   (TABLE_BUSY) once RUN is set.
3. Write RATE, INIT_CREDIT and SETTING, then COMMIT.
4. Write RUN = 1. Issue starts at the next frame start with the committed
   values, and STATUS.APPLIED then shows that they took effect.
5. To change the rate setting, write the three staging registers and COMMIT
   again. The change takes effect whole, at a frame start.

Test
----

``scan_en`` and ``test_mode`` must be held low in functional use. In scan,
``test_mode`` bypasses the reset synchronizers. There are nine chains.
Chains 0 to 7 on ``clk`` run through top registers and then through the
tiles from west to east, and chain 8 holds the ``cfg_clk`` registers.
ASAP7's scan flop has only an inverted output, so a chain inverts at each
flop. The top's chains pass a lockup latch wherever they change clock branch,
which adds neither a shift nor an inversion. OpenSTA passes no clock edge through a clock gate whose test enable is
held high, so a chip timing run of scan shift should leave ``scan_en`` free,
as the block's own flat timing does.

Views
-----

``make handoff`` writes the views into ``build/handoff`` from the routed top
and the tile's abstract, without rebuilding either, and then checks them. The
SDC files are in ps and fF, the units of the kit's libraries.

.. list-table:: Hand-off views
   :header-rows: 1

   * - File
     - Contents
   * - ``smap.gds``
     - the block's layout, with the tiles' layout merged in and the memories
       as empty cells (the kit's fake memories have no layout)
   * - ``smap.lef``
     - the abstract: outline, pins, supply pins on M8 and M9, obstructions on
       M1 to M7
   * - ``smap.slow.lib``, ``smap.fast.lib``
     - timing models at SS (0.63 V, 100 C) and FF, functional mode
   * - ``smap.v``, ``smap_tile.v``
     - the block's final netlist, and the tile's, which it instantiates eight
       times
   * - ``smap.slow.spef``, ``smap.fast.spef``, ``smap_tile.spef``
     - extracted parasitics of the top at each corner, and the tile's, to be
       read once for each instance
   * - ``smap.func.sdc``, ``smap.shift.sdc``
     - the block's constraints in each mode, with the port budgets' reference
       registers and the crossings' bounds written out
   * - ``smap_tile.lef``, ``smap_tile.slow.lib``, ``smap_tile.fast.lib``
     - the tile's abstract that the top was built with
   * - ``model/``
     - the reference model with the package that it imports
   * - ``SHA256SUMS``
     - a hash of each file

The kit's extraction rules hold a single process corner, so both SPEF files
hold the same parasitics, and sign-off's own extraction at SS and FF gave
the same values in runs 009 and 011. The SDC files name the block's internal
registers, so they apply to the block's netlist, alone or in a flat chip
run, and not to the Liberty model.

What the models hold
~~~~~~~~~~~~~~~~~~~~

Each Liberty model was written from the routed top with its parasitics, in
a session of its own for each corner, from the block's SDC with its input
drivers left out, so that no driver is counted into the arcs. It holds:

* for each input, its setup and hold against its clock, the worst over the
  registers that it reaches, as single values;
* for each output, its delay after its clock edge as a table along the load,
  from the output's driver in the block;
* for each clock pin, the earliest and latest insertion delay;
* each pin's capacitance, which for an output is the block's own wire and
  pins, so the chip's load adds to it.

The models leave out the following, which the chip must cover in other ways:

* The block's derates (5% on every cell and net, 10% on the memories). The
  chip's own derates apply to the block's arcs.
* The setup and hold uncertainty, which the chip's constraints set.
* The slew at the inputs and the clock pins. The arcs were found with ideal
  edges there.
* The earliest output delays. Each output arc holds the latest arrival only,
  so a hold check at a chip register that a block output feeds reads too
  much delay there. Time hold on the outputs from the block's netlist and
  SPEF. Sign-off found them 3.7 ps short of hold on 4 outputs at FF in run 011
  (43.0 ps of margin in run 009), against the
  SDC's minimum output delay of zero.
* Scan shift. ``scan_en`` and ``test_mode`` are held at 0, so their pins
  carry no arcs.
* The paths inside the block, which are still open in run 011.
* Power, which is given above.

The port arcs do not pass through the memories, but the clock trees load the
memories' clock pins with their typical capacitance at both corners.

Checks
~~~~~~

``make handoff`` holds the views to the routed top and to the sign-off run,
and fails when any check fails. ``make handoff-damaged`` runs each check on
a damaged copy (a pin moved by a track and an M8 strap taken out of the LEF,
three arcs scaled in the slow model, two shapes taken out of the GDS), each
of which must fail with the lines that name the damage.

.. list-table:: Checks of the hand-off views (run 011; the damaged copies were last run on run 009's views)
   :header-rows: 1

   * - Check
     - Method
     - Result
   * - Liberty against timing
     - setup of 11 inputs and delay of 10 outputs, both edges, across every
       interface, and the clocks' insertion, against OpenSTA on the routed
       top with the same corner's SPEF and the same SDC, derates removed as
       in the model, within 1% or 0.5 ps
     - SS: 50 figures, the largest difference 2.19 ps (``sym_data[1441]``
       fall). FF: 50 figures, the largest 2.77 ps (``sym_data[1441]`` fall).
       Both pass the bound
   * - LEF against DEF
     - names, directions, layers and shapes of every pin, the supply pins
       against the DEF's M9 pins and M8 straps, the outline, and the
       obstructions
     - 4,013 signal pins and both supply pins equal, obstructions on M1 to M7
       only
   * - GDS against sign-off
     - the file's hash against the one that sign-off ran on, an XOR on 12 of
       its DRC windows away from the memories, and the tile cell against the
       tile's own GDS
     - same hash, no difference in the 12 windows, the tile cell and the
       memories equal

The output delays differ most where the port wire is long (in run 009
``sym_data[0]`` had 9.6 fF of its own, ``cfg_ack`` 0.4 fF and 0.2 ps of
difference). The
model adds the outside load to a lumped capacitance at the block's port
driver, where the timer works with the driver's effective capacitance on the
wire.
