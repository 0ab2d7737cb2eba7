Run 017: the memories' clock feeds balanced to the registers they exchange data with
====================================================================================

Rejected. The change made setup on the global routes worse, and it is not in
main.

Question
--------

Run 015 left the worst setup paths on the global routes from the credit
loop's row registers into the read addresses of the east columns, whose
memory clocks arrived about 86 ps before the loop's registers. The clock
feeds of the memories (``flow/clock_feeds.tcl``) aim every memory's clock pin
at the mean arrival of the registers on the tree's free branch. The question
was whether aiming each memory's feed at the mean arrival of the registers
that it exchanges data with instead closes those paths.

Change
------

Tried in a clone of b2b40d0 only: for each memory, the registers in the
fan-in of its inputs and in the fan-out of its outputs were found with
``get_fanin -startpoints_only`` and ``get_fanout -endpoints_only``, and the
feed's goal in the settling loop became their mean clock arrival. Each column
memory exchanges data with 161 registers, the point table's memory with 371.
Everything else was as in main. ``make top-groute THREADS=3`` reran the tree
stage (793 s) and the global route stage (1,794 s) from run 015's placement.

Result
------

The feeds did not settle closer than before: after the second settling
round the worst feed was 63.8 ps from its goal (main: 56.5 ps). Column 9's
memory ended 63.8 ps early (525.2 against 589.0 ps) and column 15's 48.6 ps
late (643.9 against 595.3 ps). The feed points are discrete nets of the
tree, and the goals themselves move when a feed loads a net.

.. list-table::
   :header-rows: 1

   * - Figure (global routes)
     - Main (run 015, the placement and global route that run 016 routes)
     - Run 017
   * - Setup at SS, worst / TNS (ps)
     - -46.3 / -364.3
     - -71.0 / -450.7
   * - Setup at SS before repair_design, TNS (ps)
     - -381.0
     - -1,136.0
   * - Hold at FF, worst / TNS (ps)
     - -9.9 / -49.9
     - -9.9 / -93.3
   * - Tree stage, hold at FF TNS (ps, estimated)
     - -41.0
     - -39.2
   * - Overflow after the changed nets' route
     - none
     - none

The worst setup path of run 017 runs from ``run_reg`` into column 13's
memory. Aiming each memory at its own neighbours moved the memories later on
average (their goals were 569 to 615 ps against the free branch's 582 ps),
which the paths from the top's control registers into the memories pay for.

Conclusion
----------

This is the first attempt at the memories' clock balance of issue 12's
section 2 after the clock-first route of run 012. It is rejected: the feed
loop cannot hit per-memory goals with its present feed points, and a goal
that favours the memories' data neighbours moves the control paths. A next
attempt needs feed points that can be tuned in finer steps (a delay chain
per feed, as the tiles' tree has), measured against both the memories' data
and control neighbours.
