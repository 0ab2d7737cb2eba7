Integration notes
=================

These notes are for placing Burdock-SMAP on the chip. The chip carries two
blocks, one per optical carrier, each between its FEC encoder (north) and
its transmit pulse-shaping filter (south).

Placement and pins
------------------

The block is a 6:1 rectangle with the FEC interface on its north edge, the
symbol bus on its south edge, the register port, clocks and resets on its
west edge and the scan outputs on its east edge. ``fec_data`` bit b sits
above the buffer macro that stores it, and ``sym_data`` lane n sits below
the tile that drives it, so the neighbours' pins should follow the same
order to keep the wires straight. The block's signals use M1 to M7. M8 and M9
carry its supply and are open to the chip grid.

Clocks and resets
-----------------

``clk`` is the core clock at 1.0625 GHz (0.941 ns in the constraints) and
``cfg_clk`` the register clock at 200 MHz. They are asynchronous, and every
crossing inside the block is synchronized. Both clocks should be driven by a
``BUFx4_ASAP7_75t_R`` or stronger. The block's own tree starts at the west
pins and balances the tiles' insertion delay, so the chip tree needs only to
deliver each clock to its pin.

``rst_n`` and ``cfg_rst_n`` are asynchronous and active low, and each is
synchronized inside in assertion and release. A core reset clears the bit
buffer and every core register, including the configuration, and leaves the
point table as it was. ``fec_ready`` falls within three ``clk`` edges of
``rst_n`` falling, always just after an edge. A configuration reset leaves
the core running.

Port budgets
------------

=====================  ===================  ================================
Ports                  Clock                Budget outside the block
=====================  ===================  ================================
``fec_valid``, data    ``clk``              376 ps input delay
``fec_ready``          ``clk``              423 ps output delay
``frame_start``        ``clk``              470 ps input delay
``sym_*``              ``clk``              376 ps output delay
``cfg_*``              ``cfg_clk``          2.5 ns each way
=====================  ===================  ================================

Inputs are assumed driven by ``BUFx2_ASAP7_75t_R``, and outputs to drive 3 fF.

Bring-up sequence
-----------------

1. Release ``cfg_rst_n`` and ``rst_n`` with both clocks running.
2. With RUN at 0, load every point-table row that will be used: six
   TABLE_DATA writes and a TABLE_CMD write per row. A table command is refused
   (TABLE_BUSY) once RUN is set.
3. Write RATE, INIT_CREDIT and SETTING, then COMMIT.
4. Write RUN = 1. Issue starts at the next frame start, with the committed
   values, and STATUS.APPLIED then shows that they took effect.
5. To change the rate setting, write the three staging registers and COMMIT
   again. The change takes effect at a frame start, whole.

Test
----

``scan_en`` and ``test_mode`` must be held low in functional use. In scan,
``test_mode`` bypasses the reset synchronizers. There are nine chains:
chains 0 to 7 on ``clk`` run through top registers and then through the
tiles from west to east, and chain 8 holds the ``cfg_clk`` registers. ASAP7's
scan flop has only an inverted output, so a chain inverts at each flop.

Views
-----

``make signoff`` writes the block's GDS, its LEF abstract, Liberty models at
the slow and fast corners, the netlist, the SPEF and the SDC of each mode.
The SRAM macros have typical timing views only, so every timing figure that
rests on them is an estimate.
