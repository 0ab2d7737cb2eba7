Burdock-SMAP interface
======================

This document gives what is seen at the ports and registers of ``smap``,
fully enough to build a bench or a model from. Names follow the plan. Times
are counted in rising edges of ``clk`` (the core clock) unless ``cfg_clk`` is
named. "Edge E" is a rising edge of ``clk``, and a register "written at edge
E" holds its new value after E.

``LANES_PER_TILE`` (``L`` below) is set in the RTL package, and the block has
eight tiles, so ``N = 8 L`` lanes. The figures below are given for any ``L``
from 7 to 9.

Ports
-----

=================  ===  ============  ======  ==========================================
Port               Dir  Width         Clock   Use
=================  ===  ============  ======  ==========================================
``clk``            in   1                     core clock, 1.0625 GHz
``rst_n``          in   1             async   core reset, active low
``cfg_clk``        in   1                     configuration clock, 200 MHz
``cfg_rst_n``      in   1             async   configuration reset, active low
``cfg_req``        in   1             cfg     request, four-phase
``cfg_we``         in   1             cfg     1 for a write
``cfg_addr``       in   8             cfg     register index
``cfg_wdata``      in   32            cfg     write data
``cfg_ack``        out  1             cfg     acknowledge, four-phase
``cfg_rdata``      out  32            cfg     read data, valid while ``cfg_ack`` is high
``fec_valid``      in   1             clk     a beat is offered
``fec_data``       in   1024          clk     the beat
``fec_ready``      out  1             clk     the block takes a beat
``frame_start``    in   1             clk     one-cycle frame pulse
``sym_valid``      out  1             clk     a subframe of symbols is on ``sym_data``
``sym_mode``       out  6             clk     point-table row used by that subframe
``sym_data``       out  40 N          clk     symbols, lane n at bits 40n+39 to 40n
``scan_en``        in   1                     scan shift enable
``test_mode``      in   1                     test mode, 0 in functional use
``scan_in``        in   9                     scan chain inputs
``scan_out``       out  9                     scan chain outputs
=================  ===  ============  ======  ==========================================

``scan_en`` and ``test_mode`` are held at 0 in functional use, and
``scan_out`` is then 0 (the chains are stitched in the layout only, so in the
RTL ``scan_out`` is tied low).

Bit stream and buffer
---------------------

The FEC side is a valid/ready stream. A beat moves at edge E when
``fec_valid`` and ``fec_ready`` are both high just before E. Beats fill the
bit buffer in order, one 1,024-bit row each, and bit b of a beat is bit b of
its row. The bit stream is the concatenation of the rows in arrival order, so
stream position ``1024 k + b`` is bit b of the k-th beat since the last core
reset.

``fec_ready`` comes from a register. It is high when the buffer has room for
one more beat beyond those already accepted. The buffer holds 128 rows, and a
row is freed when the last of its bits has been issued in a subframe, so a
stopped block fills the buffer and then holds ``fec_ready`` low. A freed row
counts as room from the edge after the decision that freed it. ``fec_ready``
never waits for ``fec_valid``.

A row can be read from the cycle after it was written. A read and a write of
the same row never meet: a row is read only after its write edge, and it is
written again only after it was freed.

Subframes and the credit loop
-----------------------------

When issue is enabled (see Run and stop) the block issues at most one
subframe a cycle. A subframe is either a 12-bit or a 13-bit subframe: each
of its N lanes takes ``w`` = 12 or 13 bits, so it takes ``8 L w`` bits of the
stream, beginning at the bit pointer. The pointer starts at stream position
0 after a core reset and advances by ``8 L w`` for every issued subframe.
A subframe issues only when every row that it touches has been written. If
it can't issue, nothing issues in that cycle and the credit and pointer hold.
While issue is enabled, a subframe whose rows all moved four or more edges
earlier is decided at once, except during the refill after a stall or a start.

The choice between 12 and 13 bits comes from a 24-bit credit, the active
rate ``R`` (24 bits) and the active initial credit ``C0`` (24 bits):

* At a frame start (see Frame start) the credit is loaded with ``C0``.
* For each issued subframe, ``sum = base + R`` where ``base`` is ``C0`` if
  the subframe is decided in the cycle in which the frame start acts, and
  the credit otherwise. The subframe is a 13-bit one when ``sum`` is 2^24 or
  more, and the credit becomes ``sum mod 2^24``.
* In a cycle with a frame start and no issued subframe the credit becomes
  ``C0``. Two frame starts with no subframe between them therefore act as
  one.

With ``R = 0`` and ``C0 = 0`` every subframe is a 12-bit one. With
``R = C0 = 0xFFFFFF`` every subframe of a frame of fewer than 2^24 subframes
is a 13-bit one. Over a frame of ``S`` subframes that starts from ``C0``,
the number of 13-bit subframes is ``floor((C0 + S R) / 2^24)``.

The point-table row of a subframe is ``2 A + t``, where ``A`` is the active
rate setting (5 bits) and ``t`` is 1 for a 13-bit subframe. That row number
is driven on ``sym_mode``.

Lanes and symbols
-----------------

Lane n (n = 0 to N-1, lane l of tile t being ``n = L t + l``) takes the
``w`` stream bits from ``pointer + n w`` upward, as its group ``g``, with
``g[0]`` the earliest bit. Where ``w`` = 12, ``g[12]`` is taken as 0.

The point-table row holds (bit numbers within the 256-bit row):

==============  ============================================================
Bits            Field
==============  ============================================================
159 to 0        level table, entry k (0 to 15) at bits 10k+9 to 10k
175 to 160      offsets, coordinate i (0 to 3) at bits 160+4i+3 to 160+4i
176             coding lattice: 0 for D4, 1 for Z4
177             shaping lattice: 0 for 8D4, 1 for 8Z4
255 to 178      not used, written as 0
==============  ============================================================

The coordinates ``c0`` to ``c3`` are formed as follows:

* ``c1 = g[2:0]``, ``c2 = g[5:3]``, ``c3 = g[8:6]``, unsigned.
* Z4 coding: ``c0 = g[12:9]``, unsigned 0 to 15.
* D4 coding: ``c0 = 2 g[11:9] + (g[0] xor g[3] xor g[6])``, so the sum of
  the four coordinates is even.

These are coset leaders of D4/8D4 (4,096 of them, 12 bits) and of Z4/8D4
(8,192, 13 bits). For example, a 12-bit group with only ``g[0]`` set gives
(1, 1, 0, 0) in D4.

The nearest point of the shaping lattice is subtracted as follows. Each
coordinate is rounded to a multiple of 8, half toward minus infinity:
``q_i = floor((c_i + 3) / 8)`` and ``e_i = c_i - 8 q_i``, which lies in -3
to 4. With 8D4 shaping, when ``q0 + q1 + q2 + q3`` is odd, the coordinate
``k`` with the largest ``|e_k|`` (the lowest index among equals) is moved to
its other neighbour: ``e_k - 8`` if ``e_k >= 0``, else ``e_k + 8``. Every
``e_i`` then lies in -8 to 7. With 8Z4 shaping there is no parity fix.

The offset is added modulo 16 and the level table is looked up:
``x_i = (e_i + offset_i) mod 16``, and output i is level entry ``x_i``, a
10-bit two's-complement value. Lane n's 40 bits on ``sym_data`` are
XI (i = 0) at bits 40n+9 to 40n, XQ (i = 1) at 40n+19 to 40n+10, YI (i = 2)
at 40n+29 to 40n+20 and YQ (i = 3) at 40n+39 to 40n+30.

Example (row with levels ``level[k] = 16 k - 120`` and offsets 8): a 13-bit
group with ``g = 0x1FFF`` gives ``c = (15, 7, 7, 7)``, ``q = (2, 1, 1, 1)``,
odd, ``e = (-1, -1, -1, -1)``; coordinate 0 moves to ``e0 = 7``, so
``x = (15, 7, 7, 7)`` and the outputs are (120, -8, -8, -8).

Output timing
-------------

A subframe decided at edge I drives ``sym_valid`` high, with its
``sym_mode`` and ``sym_data``, after edge I+7, for one cycle. Between
subframes ``sym_valid`` is low and ``sym_mode`` and ``sym_data`` hold the
values of the last subframe. After a core reset all three are 0.

Frame start
-----------

``frame_start`` is sampled at every edge. A frame start sampled high at edge
F acts at edge F+1: the credit is loaded from ``C0`` there, and every subframe
decided from F+1 on belongs to the new frame. If the block was issuing without
a stall, the subframe decided at F+1 is the first of the new frame and its
symbols come out after edge F+8. A frame start also applies a pending
configuration and starts issue if RUN is set (below). While issue is stalled
or stopped a frame start still reloads the credit.

When issue starts from a stop, or goes on after a stall, the window is
filled again first. Below, F is the edge that samples the frame start, M the
edge at which the beat that completes the waiting subframe's rows moves, and
S the first edge of a stall without a decision. A subframe can still be
decided at S+1 on the rows loaded before the stall, when a frame start acting
at S+1 makes it short enough. That decision does not end the stall, the frame
start counts as acting during it, and the next subframe can then come as
early as M+3.

* A start from a stop decides its first subframe at exactly F+3 when that
  subframe's first row and the row after it moved at F-1 or earlier, and
  otherwise between max(F+3, M+4) and two edges later.
* After a stall in which no frame start acts, the next subframe is decided
  at exactly max(S, M)+4.
* A frame start that acts during a stall can change the waiting subframe's
  mode and rows. The next subframe is then decided no earlier than M+4 (M+3
  after a decision at S+1 as above) and no later than two edges after the
  later of max(S, M)+4 and F+4.

Because the credit was loaded when the frame start acted, the first subframe
has the same mode as if it had been decided at F+1.

Run and stop
------------

CONTROL.RUN enables issue, but only from the next frame start: a frame
start that acts at edge F+1 enables issue when RUN is 1 before that edge.
The first subframe issued after RUN is set is therefore always the first
subframe of a frame, with the applied values. Writing RUN = 0 stops issue at
once: no subframe is decided after the edge at which the core writes RUN,
and at most the seven subframes already in the pipeline leave. STATUS.ISSUING
shows whether issue is enabled.

Stopping keeps the buffer, the pointer and the credit. After a restart
(RUN = 1 and a frame start) issue goes on from the same pointer, with the
credit reloaded.

Configuration changes
---------------------

RATE, INIT_CREDIT and SETTING are staging registers and have no effect of
their own. A write of 1 to COMMIT copies all three into a pending set and
sets STATUS.PENDING. The next frame start that acts after the commit edge
loads the pending set into the active set (ACTIVE_RATE, ACTIVE_INIT_CREDIT,
ACTIVE_SETTING), sets STATUS.APPLIED and clears STATUS.PENDING. The first
subframe of that frame already uses the new values. A commit written by the
core at the same edge as a frame start acts is applied at the following frame
start. If an earlier commit is pending then, the frame start applies the
earlier set, and the new one stays pending (PENDING 1, APPLIED 0). A second
commit while one is pending replaces the pending set with the
staging registers as they are at that commit. A staging write after a commit
changes nothing until the next commit. A commit clears STATUS.APPLIED.

Register port
-------------

A transfer is a four-phase handshake on ``cfg_clk``. The master raises
``cfg_req`` with ``cfg_addr``, ``cfg_we`` and ``cfg_wdata`` stable, and
holds them until ``cfg_ack`` rises. ``cfg_rdata`` is valid while ``cfg_ack``
is high (0 for a write). The master then drops ``cfg_req``, the block drops
``cfg_ack``, and only then may the master raise ``cfg_req`` again. Every
register lives in the core domain except STATUS.ABORTED.

The configuration side passes a request to the core at the edge that first
samples ``cfg_req`` high (edge A below), unless the request waits for a reset
(section Resets). After an acknowledge that rose after edge F, the master's
next request can be first sampled at F+2, and it is passed there. ``cfg_ack``
falls after the first edge that samples ``cfg_req`` low.

``cfg_ack`` rises no earlier than the fourth ``cfg_clk`` edge after the edge
that first samples ``cfg_req`` high, unless a core reset ends the request. A
request that waits for a core reset to end is acknowledged no earlier than the
seventh ``cfg_clk`` edge after the core's edge D+3. Both bounds come from the
two-flop synchronizers and hold at any phase of the two clocks. At the rated
clocks, ``cfg_ack`` rises at the latest after these ``cfg_clk`` edges:

==================================================  ==================================
Request                                             Latest rise of ``cfg_ack``, after
==================================================  ==================================
Passed at edge A, any access (a TABLE_CMD read is   A+5
the longest)
Raised after edge X of a configuration reset        the later of A+5 and D+11
Waited for a core reset                             the tenth edge after core edge D+3
Aborted by a core reset                             the second edge after ``rst_n``
                                                    falls
==================================================  ==================================

=========  ====================  ======  ============================================
Index      Name                  Access  Fields
=========  ====================  ======  ============================================
0x00       CONTROL               rw      [0] RUN
0x01       COMMIT                w       [0] 1 commits the staging registers; reads 0
0x02       STATUS                r/w1c   [0] APPLIED, [1] PENDING, [2] TABLE_BUSY (w1c),
                                         [3] ISSUING, [4] ABORTED (w1c); [0], [1] and
                                         [3] read-only
0x04       RATE                  rw      [23:0] staged rate
0x05       INIT_CREDIT           rw      [23:0] staged initial credit
0x06       SETTING               rw      [4:0] staged rate setting
0x08       ACTIVE_RATE           r       [23:0]
0x09       ACTIVE_INIT_CREDIT    r       [23:0]
0x0A       ACTIVE_SETTING        r       [4:0]
0x10-0x15  TABLE_DATA0-5         rw      row bits 32j+31 to 32j; TABLE_DATA5 holds bits
                                         177 to 160 in [17:0]
0x18       TABLE_CMD             rw      [5:0] row, [8] 1 write, 0 read
=========  ====================  ======  ============================================

Unused bits read 0 and ignore writes. An index that is not listed reads 0 and
ignores writes. All core-domain registers are 0 after a core reset.
STATUS.ABORTED is cleared by a configuration reset.

A TABLE_CMD write while the block is stopped (RUN is 0 and ISSUING is 0)
performs the command: a write copies TABLE_DATA0-5 into the row (bits 255 to
178 as 0); a read copies the row into TABLE_DATA0-5, and the acknowledge
comes after the data is there. A TABLE_CMD write while RUN or ISSUING is 1 is
acknowledged, changes neither the table nor TABLE_DATA, and sets
STATUS.TABLE_BUSY. TABLE_CMD itself still takes the written value. Issue never gives up a slot for a table access. The
point table is not reset by either reset.

Resets
------

Both resets are synchronized in assertion and in release, in two steps: the
port that faces the other side is closed first, and the logic behind it is
cleared one edge later. Zero-delay simulation and the numbers below use the
edge at which a reset is first sampled low (for ``rst_n``, edge E). A reset
that is sampled low again at D+1 of a reset that was low at an edge runs on
from it: the release between them is not seen, edge E or X stays the first
reset's, and D is the second's, or for a pulse the edge that captured it.
After a pulse, a reset first sampled low at D+1 is a reset of its own.

Core reset (``rst_n``):

* ``fec_ready`` is low after edge E+2 and stays low while the core is in
  reset. Beats that moved before ``fec_ready`` fell are discarded with the
  rest of the buffer.
* The core's logic is cleared at edge E+3: the buffer is empty, the pointer
  and credit are 0, every register is 0 (so RUN and ISSUING are 0), and
  ``sym_valid``, ``sym_mode`` and ``sym_data`` are 0.
* If ``rst_n`` rises before edge D (sampled high at D), the core leaves reset
  at edge D+3, and ``fec_ready`` rises after edge D+2. The first beat can
  move at edge D+3.
* A core reset of any length has the full effect, provided ``clk`` runs.
  Its assertion is captured asynchronously, so a pulse that falls between
  two edges still counts as sampled at the next edge (E), and D is E+1.
* In zero-delay simulation a reset that is already low at time zero has no
  falling edge to capture, and counts as first sampled at the second edge.

Configuration reset (``cfg_rst_n``): if ``cfg_rst_n`` is first sampled low
at ``cfg_clk`` edge X and high again at edge D, ``cfg_ack`` is low after edge
X+2 until a new request is acknowledged, and the configuration side is idle
after X+3, as on the core side. A configuration reset of any length has the
full effect, provided ``cfg_clk`` runs: a pulse that falls between two
``cfg_clk`` edges counts as sampled at the next edge (X), and D is X+1. The
core goes on running with its registers unchanged. Edge X decides what
becomes of a request:

* A request passed to the core at X or earlier is performed exactly once
  there. Its acknowledge is lost unless it rises by edge X+1, and then it
  falls after X+2, even when the master holds the request.
* A request that is high at X and was not passed by then, for example one
  that waits for a core reset, is held through the reset. It is not
  performed, and gets no acknowledge until the master drops it and raises it
  again.
* A request that is low at X, or raised later, is passed at the later of
  D+4 and its first sample, and not before the core has answered a request
  passed by X. It is performed and acknowledged once.

No request is passed from X+1 to D+3.

A core reset, seen by the configuration side: the configuration side
captures the assertion of ``rst_n`` at once, whatever its length. A request
is in flight if the configuration side had passed it to the core (section
Register port gives the edge) before ``rst_n`` fell, and had not acknowledged
it by the first ``cfg_clk`` edge after the fall. An acknowledge at that edge
is a normal one. A request in flight is acknowledged at the second edge after
the fall without waiting for the core, sets STATUS.ABORTED, and returns 0 as
read data. Its effect is as follows: core registers are cleared by the reset
anyway; a TABLE_CMD write that the core had already taken has been performed
once, and one that it had not taken is not performed. A request
raised while the core is in reset, or in the first cycles after it, waits
with no acknowledge until the core is out of reset. It is passed at the
third ``cfg_clk`` edge after the core's edge D+3 when a ``cfg_clk`` edge falls
after ``rst_n`` rises and before the core's edge E+2 (only a reset of two
cycles or less leaves room for one), and otherwise at the fourth or fifth,
and is then performed once. The core acts only on a request that it sees rise after its own reset
has ended, so no request is performed twice.

Requests that meet
------------------

==================================================  ==========================================
Case                                                Outcome
==================================================  ==========================================
TABLE_CMD while issue runs                          acknowledged, no effect, TABLE_BUSY set;
                                                    every issue slot is kept
TABLE_CMD while RUN is 1 and issue waits for a      same as while issue runs
frame start
Buffer read of a row against its write              never at one edge (a row is read only after
                                                    its write, written only after it is freed)
Commit at the same edge as a frame start acts       applied at the following frame start
Second commit while one is pending                  the later staging values are pending
Staging write after a commit, before the frame      no effect until the next commit
start
Frame start while issue is stalled or stopped       credit reloaded; pending set applied; issue
                                                    enabled if RUN is 1
Two frame starts with no subframe between           as one frame start
RUN = 1 written in mid-frame                        no issue until the next frame start
RUN = 0 written                                     issue stops at once; the pipeline drains
``fec_valid`` and ``fec_ready`` in a core reset     no beat moves after ``fec_ready`` falls; the
                                                    earlier ones are discarded
Request in flight at a core reset                   acknowledged with ABORTED, performed at most
                                                    once
Request raised during a core reset or just after    waits, then performed once
Request in flight at a configuration reset          performed once in the core; no acknowledge
                                                    unless it rises by edge X+1
Request held through a configuration reset, not     not performed; no acknowledge until it is
passed by edge X                                    dropped and raised again
Request raised just after a configuration reset     performed once
Stop and restart with rows in the window            rows are read again, no bit lost or repeated
==================================================  ==========================================

Throughput and latency
----------------------

With ``fec_valid`` high in every cycle and issue enabled, a subframe issues
in every cycle: each takes at most ``8 L 13`` bits (936 at L = 9), less than
a row. The peak rate is ``N x 1.0625`` GBd (68 GBd at L = 8).

From the last read of a buffer row to the cycle in which the last symbols that
use it leave, at most 14 cycles pass. When issue stalls because the next row
has not arrived, or the block is stopped, the rows held for the feeder are
dropped and read again once issue can go on, and the count starts again from
that read.
