Run 003: the top's clock tree (failed)
======================================

The top's clock tree stage was run on the placed top (run 001 floorplan,
with the routed tile's views). The SRAMs' clock pins are taken off the clock
net before the tree is built, as the sign-off notes advise, so that the tree
builder does not put them on a macro tree of their own, and are hung on the
nearest leaf nets of the register tree afterwards.

First attempt
-------------

The script hung all 34 SRAM clock pins back on the unbuffered root net
``clk``, because its search for leaf nets followed only buffers named
``clkbuf*`` and the tree builder had split the registers onto ``clk_regs``.
Setup came out at -5,342 ps and hold at -5,399 ps, at the SRAMs'
``wdata_in`` pins. The search now follows any buffer, and skips an unconnected
buffer output (the first version of that change stopped on one with
``invalid command name "NULL"``).

Second attempt
--------------

The pins now land on leaf nets, but several on the same few::

   memory clock u_bitbuf.g_column\[9\].u_column.u_macro/rclk on clknet_4_11__leaf_clk_regs
   ... 14 pins of columns 9 to 15 on clknet_4_11__leaf_clk_regs

   323.1         network latency carry_bits[922]_reg/CLK
          1695.0 network latency u_bitbuf.g_column[15].u_column.u_macro/rclk
   ---------------
   323.1  1695.0 latency
          1372.0 skew

   WNS -951.7 ps, 1,597 failing endpoints (first repair pass)

A leaf buffer sized for its registers cannot drive fourteen SRAM clock pins
across the macro row, so those pins see 1.7 ns of latency. The run was
stopped in its first repair pass.

Third attempt
-------------

Each leaf now takes at most two memory clock pins (``memory_pins_per_leaf``),
so the 34 pins spread over 17 leaves. The latency at the SRAMs fell but is
still far from the registers'::

   428.7         network latency u_ptable.u_ram/clk
          1343.7 network latency u_bitbuf.g_column[9].u_column.u_macro/rclk
   ---------------
    428.7  1343.7 latency
           915.0 skew

   WNS -233.4 ps, TNS -3,288 ps, 3,026 failing endpoints (first repair pass),
   worst at rotate_bits[873]_reg/D

Spreading the pins treats the symptom. The register leaves nearest the
memories are driven from far away, and nothing in this scheme balances a
memory's clock against the registers that it talks to. The next attempt is
to give the memory clock pins leaf buffers of their own at the pin channels,
built by the tree builder as a separately balanced group, and to judge it at
this stage before routing. The run was stopped in its first repair pass.

Not reached at the top: routing, GDS, views and sign-off. The runs took
about six minutes each to this point at four to six threads.
