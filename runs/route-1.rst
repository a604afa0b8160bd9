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

route-1: the flow's own global-route stage
------------------------------------------

``make global-route`` at commit ``b0e726f`` routed cts-3 with 11 overflow (as grt-3c), found
func setup -1.112 ns at ss and hold -0.438 ns at ff with global-route parasitics (hold misses on
scan-in pins, as the clock nets moved from the met3 estimate of the tree to met1 to met4), and
repaired them; the incremental route of the repairs left 14 (three in cells with tracks), so the
stage routed every net again. That second full route stopped with ODB-0269: the router had kept
the report file name of its first call by reference and read it freed. The stage now names a
report file in each full call (commit ``bc1e185``) and was started again. A scratch detailed
route of grt-3c showed that ``detailed_route`` no longer takes ``-bottom_routing_layer`` (DRT-0509),
so ``flow/route.tcl`` and ``flow/eco.tcl`` take the layers from ``set_routing_layers``.

Second start (commit ``bc1e185``, same database): the first full route again left 11 (all in
cells with no track). Repair with global-route parasitics started from setup -1.112 ns at ss
(385 endpoints) and ended with four endpoints it could not repair (RSZ-0062; its last line
reads a worst slack of 0.041 ns against its margin), and took hold at ff from -0.438 to
+0.056 ns (280 endpoints; RSZ-0064, short of the 0.1 ns margin). The incremental route of
the repairs left 14, three of them in cells with tracks (two on met1, one on met2), so every net
was routed again: 11 again, but the new wires moved the timing back to setup -0.564 ns at ss and
hold -0.296 ns at ff. Antenna repair then found 2,554 violations, inserted 931 jumpers on 838
nets and 10,406 diodes in its first round, and was still in its later rounds, 25 minutes on,
when this record was written; the stage's gate (func mode, setup -0.3 ns, hold -0.02 ns) had not
yet been read, and the flow SDC's -0.564 ns would fail it if func mode reads the same. What this
shows for the next start:

- repair and a full route from the start do not commute: the full route must come first and the
  repair after it, with the few cells the incremental route overflows accepted into the detailed
  route or routed again incrementally;
- the hold misses at global route are on scan-in pins, where launch and capture registers hang
  on different leaf nets: the tree was built and repaired with clock wires estimated on met3
  (``set_wire_rc -clock -layer met3``), and they now route on met1 to met4;
- the antenna repair adds about 10,000 diodes on this die; its cost to detailed routing is not
  yet known.

Scratch detailed route of grt-3c (no repair, no diodes, 8 threads): 52,697 violations after the
first pass, mostly shorts and spacing on met1, falling to 2,690 after the fourth and 791 after the
twelfth, all on met3 and met4 (met4 spacing 442, met4 minimum step 123, shorts 130, met3 spacing
96), and 855 after the nineteenth. It was still running when this record was written; where those 791 lie, and whether they
sit at the SRAM pins (design review R11), is not yet analysed.

Design review R4 and R13 at global route: with the clocks on met1 to met4 there is no overflow in
the station and capture gaps, the middle band or along the event bus (grt-3c and the flow's own
route). R11 needs the finished detailed route.

Pictures of grt-3c, written by ``scripts/congestion_map.tcl``: ``route-1/layout.png`` (cells,
macros, grid and pins) and ``route-1/congestion.png`` (router cells at 80, 90 and 100% of their
tracks on met2 to met4, in yellow, orange and red).
