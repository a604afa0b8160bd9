Runs cts-1 to route-1: clock tree and routing
==============================================

The runs that took the block from placement through the clock tree to the global and detailed
route. Figures are from each run's stage reports (``build/puffin_tof/reports/``); the runs named
"scratch" were made in a copy of the checkout from the database named, with the one change
given, and are not reproduced by ``make``.

Clock tree
----------

cts-1 (scratch, from the placement of the uncommitted run before ``e5d07df``, macro rows at
45.03 and 1411.15 um): the tree of ``flow/cts.tcl`` reached func setup +0.072 ns at ss and hold
+0.099 ns at ff after repair. ``clk`` took 6.05 ns of insertion delay on average at ss, with a
spread of 1.35 ns. Sixteen register clock pins at ss and ten at tt had more than 150 ps of
slew (worst 0.210 ns at tt, estimated parasitics): registers that the tree builder hangs
directly on 700 um branch nets.

cts-1b (scratch, same start): a buffer every 100 um along the branches
(``-distance_between_buffers 100``) lengthened the tree to 8.52 ns of mean insertion delay and
left the worst register clock pin at 0.281 ns at ss. Rejected.

cts-1c (scratch, same start): a clkbuf_4 beside each clock pin above 0.20 ns at ss (28 pins)
took the worst register clock pin to 0.206 ns at ss, with setup and hold as in cts-1. Kept in
``flow/cts.tcl``.

cts-2 (commit ``8d3de16``, macro rows at 42.31 and 1413.87 um, placement place-2): see
``cts-2/cts_excerpt.txt``. 59 clock pins buffered; func setup +0.052 ns at ss, hold +0.096 ns
at ff; ``clk`` insertion 5.89 ns mean at ss, spread 1.13 ns.

cts-3 (commit ``0cb9cb3``, placement place-3): func setup +0.061 ns at ss, hold +0.098 ns at ff.

Global route after the tree
---------------------------

Every run below routes met1 to met4 with adjustments of 0.45, 0.35, 0.10 and 0.10 and 50
congestion rounds; overflow is the router's total after those rounds.

.. list-table::
   :header-rows: 1

   * - run
     - start
     - change
     - overflow (met1 / met2 / met3 / met4)
   * - grt-1 (scratch)
     - cts-1
     - 15 rounds only
     - 401; 404 after repair. Antenna repair found 2,262 violations, inserted 640 jumpers and
       9,637 diodes, and stopped with GRT-0232 (congestion) in its incremental route
   * - grt-2 (scratch)
     - cts-2
     - none
     - 303 (2 / 24 / 190 / 87); map in ``cts-2/congestion.png``
   * - grt-3
     - cts-3
     - routability-driven placement (place-3)
     - 359 (0 / 11 / 242 / 106)
   * - grt-3a (scratch)
     - a placement at density 0.3, else as place-3
     - density 0.3
     - 359 (0 / 10 / 253 / 96)
   * - grt-3b (scratch)
     - cts-3
     - met1 adjustment 0.30
     - 372 (0 / 10 / 299 / 63)
   * - grt-3c (scratch)
     - cts-3
     - clock nets on met1 to met4 instead of met3 and met4
     - 11 (0 / 11 / 0 / 0)

Cause: the tree's leaf nets were held to met3 and met4, so every one of the 16,000 clock pins
was reached from met3, and in the densest part of the middle band (x 450 to 750 and 1150 to
1400 um) met3 carried up to 14 wires in router cells of 10 tracks. Spreading the cells
(routability-driven placement, a lower density) only lengthened the other wires, and more met1
capacity did not draw wires off met3. With the clock on the signal layers the band routed
clean.

The 11 left lie in the router cells along the upper macro row's north edge, which the macros
cover by 5.59 of 6.9 um. Those cells have no track on met2, so each macro pin on that edge
counts one overflow whatever the route. A macro is exactly 99 router cells tall, so one of its
two long edges always covers most of its cell; the floorplan keeps the band-facing edges nearly
free (0.91 and 1.31 um covered), since the band carries the traffic. The overflow stays open,
and ``flow/global_route.tcl`` gates the detailed route on overflow in cells that have tracks.

Earlier, grt-0 (scratch, macro rows at 45.03 and 1411.15 um, the uncommitted placement) overflowed
along the lower row's top edge, which covered 3.6 um of its router cells: the reason the rows
were moved (commit ``e5d07df``).
