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
