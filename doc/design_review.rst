Design review
=============

The plan was reviewed before design work by reviewers who had taken no part
in it and were given only the requirements and the plan. They worked
concrete cases through it and reported faults that they could show. A
second review of the plan later added the cases S1 to S5. The table keeps
each failing case, its severity, what was changed (or why nothing was) and
the test or run that covers it. Bench runs are named by their plusargs
(``test=NAME``), and the latency test is ``make latency``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 32 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Rows 0 to 9 written, then ``fec_valid`` low for 100 cycles. A
       subframe at bit 600 of row 8 also needs row 9, so row 8 waits in
       the window about 107 cycles after its read.
     - high
     - A subframe issues only when every row it touches is written and
       read. A stall for FEC data, or a stop, drops the window and queue,
       and the rows are read again. Latency counts from the last read.
     - Latency test from a drained buffer with FEC gaps of 20 to 100
       cycles at pointer 200, 600 and 1,000 (at nine lanes a tile the
       pointer reaches those bits exactly); bench run ``test=starve``,
       which also checks the exact restart timing.
   * - R2
     - A point-table read in mid-frame takes an issue slot, so a frame at
       rate 2^22 carries 4,095 subframes and comes out 832 bits short.
     - high
     - The table is loaded before the block runs. A table command while
       running is acknowledged without effect and sets the sticky
       TABLE_BUSY bit. Register caching of the active rows was not taken,
       because the plan addresses the table from each decision and a
       preloaded table needs no writes during traffic.
     - Bench run ``test=table_busy``: table reads and writes during
       traffic, ``sym_valid`` high in every cycle, rows unchanged,
       TABLE_BUSY set, frame bit counts against the model.
   * - R3
     - ``rst_n`` alone for 20 cycles with RUN set. The configuration
       registers sit behind a clock gate whose enable is the write strobe,
       so RUN survives and the block restarts by itself.
     - high
     - The clock gate wrapper forces its enable on while its domain is in
       reset.
     - Bench run ``test=core_reset``: read back every register,
       ``sym_valid`` low until RUN is written again, and core resets while
       stopped and in a stall, after which ``sym_data`` must be 0; sign-off
       gate simulation from random starts.
   * - R4
     - A TABLE_CMD write is performed and the core is reset before the
       acknowledge reaches the configuration side. After the reset the
       core takes the still-high request as new and writes zeros into a
       row.
     - high
     - The configuration side follows the core reset, acknowledges the
       request in flight without waiting and sets ABORTED, and holds new
       requests until the core is out of reset. The core acts only on a
       request edge seen after its own reset ends.
     - Bench run ``test=core_reset_port``: a core reset during a TABLE_CMD
       write, a request raised during the reset, and an access in the
       first cycle after it ends.
   * - R5
     - Changing from setting 3 to 7 takes several writes. A frame start
       between them runs a frame with the new rate and the old initial
       credit.
     - medium
     - The three values are staged and applied together at the first
       frame start after a commit. A commit in the same cycle as a frame
       start applies from the following frame. STATUS.APPLIED shows it.
     - Bench run ``test=commit``: a frame start between staging writes,
       and a commit in the core cycle of a frame start.
   * - R6
     - After a reset, RUN is set before the first frame start, and the
       block maps real bits with the reset configuration.
     - medium
     - RUN takes effect at a frame start, so the first subframe issued is
       always the first of a frame, with the committed values.
     - Bench run ``test=commit``: RUN set mid-frame with a full buffer,
       ``sym_valid`` low until the next frame start, first symbols
       against the model.
   * - R7
     - ``rst_n`` falls 300 ps before an edge with ``fec_valid`` and the
       registered ``fec_ready`` high. The FEC counts a beat that the input
       register, already in reset, drops.
     - medium
     - Changed by S2: the core reset is synchronized in assertion too, in
       two steps. ``fec_ready`` is cleared one edge before the logic, so
       every beat that moves is captured before the reset clears the
       buffer.
     - Bench run ``test=core_reset_port``: no beat moves after
       ``fec_ready`` falls, and ``fec_ready`` changes only just after a
       ``clk`` edge.
   * - R8
     - At eight lanes a tile the pointer moves by 768 or 832 bits, so
       eight 64-position shifters never move, and lane 8 starts at bit
       96 or 104, which the plan did not provide.
     - medium
     - Each slice selects one of two fixed bit windows by the 12/13-bit
       choice and shifts by pointer bits 5 to 3 only at seven or nine
       lanes a tile. The start bit is corrected by S5.
     - Bench runs ``test=rates`` (rate 0, all 13-bit, alternating, with
       distinct bit patterns checked lane by lane); cell count of one
       slice at synthesis.
   * - R9
     - The plan's own steps give symbols at R+12, not R+11, and a stage
       added for the loop copies, or a deep queue, reaches 15.
     - medium
     - The copies are duplicate loop registers loaded at the same edge,
       the pipeline is seven edges after the decision, and the queue depth
       is bounded.
     - Latency test.
   * - R10
     - At seven lanes a tile the peak is 59.5 GBd, so a goal of 59.5 GBd
       measured needed every slot.
     - medium
     - The goals are the peak between 59.5 and 76.5 GBd and the measured
       rate at least 99% of the peak.
     - Bench run ``test=workload`` and the sign-off goals.
   * - R11
     - The cell ceilings are twice the estimates of 25,000 and 20,000.
     - medium
     - No change: they are ceilings on the synthesized count. The first
       synthesis is counted and ``LANES_PER_TILE`` set from it.
     - Cell count at the first synthesis of each level.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 32 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A 1 ns ``rst_n`` pulse during a register access falls between two
       ``cfg_clk`` edges. The configuration side never sees it, the core
       lost the request and waits for a new edge, and ``cfg_ack`` never
       rises.
     - high
     - The configuration side captures the core reset asynchronously and
       holds it until the core is out of reset, then ends the request in
       flight with ABORTED.
     - Bench run ``test=core_reset_port``: 1 ns core resets at several
       points of a request.
   * - S2
     - Gating ``fec_ready`` by the asynchronous reset changes it inside
       the FEC encoder's setup window, which corrupts the encoder.
     - high
     - Both resets are synchronized in assertion and release, in two
       steps: the port register facing the other side first, the logic one
       edge later.
     - Bench run ``test=core_reset_port``: ``fec_ready`` changes only just
       after a ``clk`` edge, and no beat moves after it falls. Beats that
       moved before are discarded with the buffer, as specified.
   * - S3
     - The mapping from a bit group to coordinates was not defined, so a
       receiver with another D4 basis or bit order decodes wrong bits.
     - high
     - The equations, the bit order within the group and the stream, and
       an example are given in the interface specification, and the model
       follows them.
     - Bench run ``test=lanes``: every 12-bit and 13-bit group on all four
       lattice pairs (49,152 lane inputs) against the model.
   * - S4
     - A staging write after a commit but before the frame start mixes
       two configurations in one frame.
     - medium
     - A commit copies all three values into a pending set, and the frame
       start loads the active set from it. A second commit replaces the
       pending set.
     - Bench run ``test=commit``.
   * - S5
     - The tile start bit ``8 L t w`` is too large by eight: tile 1 would
       start at bit 768.
     - high
     - Tile t starts at bit ``L t w``. The factor of eight stays in the
       pointer advance only.
     - Bench runs ``test=rates``, every lane checked against the model.

Review of the top floorplan change
----------------------------------

The top's floorplan was changed after run 004 (the point table moved from the
middle of the memory row to its west end, and the middle 90 um of the row left
open), and the change was reviewed in the same way. The reviewer measured the
project's placed and clock-tree databases of both floorplans as well as working
the arithmetic. The point table's own paths were found to close with margin
(address +323 ps and read data +592 ps after the clock tree), the latency stays at
12 of 14 cycles, and no register port crossing fails.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 32 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The register port's ties to the point table pull the credit loop
       and the buffer controls to the west end. The one-cycle path from the
       loop's state to column 15's read port grows from 241 to 456 um, and
       its slack after the clock tree falls from +156 to +11 ps. The
       duplicate control registers that the plan places beside their loads
       were merged by synthesis.
     - high
     - Hold the credit loop, its rate sets, the decision, the window
       control and each column's write row in the open middle of the row.
       Three tries with a placement region failed in the tools (run 005),
       so this is open; fixed locations for those registers are the next
       try. Keeping the duplicate registers is an RTL change, open.
     - Run 005, setup at SS on the columns' read and write controls.
   * - F2
     - The ``frame_start`` register moved with the loop, 323 um from its
       pin, and fails its input budget by 44 ps after global routing.
     - high
     - As F1: the region brings the register back within about 100 um of
       the pin.
     - Run 005.
   * - F3
     - ``write_row`` drives every column's write address across 421 um:
       the near columns need 86 ps of hold delay at FF while the far one
       has +13.6 ps of setup at SS on the same net.
     - medium
     - A kept copy of the write row and of the read controls for each half
       of the row (RTL), open.
     - Setup at SS and hold at FF on columns 0, 6, 7, 8 and 15 after route.
   * - F4
     - The credit loop does not close in one cycle: -21 ps setup and
       -39 ps hold after the clock tree, -59 ps setup after global routing.
       The old floorplan missed too (-5.7 ps).
     - high
     - As F1, with the loop's registers kept compact. The launch and
       capture clocks on the worst path differ by 111 ps, of which 11 ps
       comes back as common-path credit. Run 006 traced the 850 ps
       insertion behind that to the tiles' place on the tree builder's
       macro tree and gave the tiles a tree of their own: the loop then
       closes at the tree stage (+4.5 ps, estimated). Open until the
       routed and extracted figures show it.
     - Runs 005 and 006, and the credit-loop excerpts of the flat timing
       run.
   * - F5
     - The congestion script read the SDC before setting the clock-tree
       flag, so its timing used ideal port budgets (+12.5 ps against
       -118 ps). The plan cited a run record that was not yet written.
     - low
     - The flag is set first. Run 005 gives the overflow at each stage.
     - Run 005.
   * - F6
     - The feeder slices do not sit above their tiles, and the eight
       ``slice_valid`` registers were merged into one. Timing against the
       tile's view still passes (+238 ps at tile 7).
     - low
     - The plan's text is corrected. Per-tile copies are an RTL change,
       open.
     - Flat timing of the top.
