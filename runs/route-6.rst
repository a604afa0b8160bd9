Run route-6: the clock tree from its trunk and gates, and an ECO that sizes only
=================================================================================

Route-6 builds the block again from the clock tree to GDS by ``make all``, with the files of
commit ``1d3d5f9``. Synthesis, floorplan, power grid, placement and scan stitching are route-5's,
since none of their inputs changed (content stamps). It answers the route-5 sign-off run's
classes that come from the tree and the ECO stage: the long, loose clock tree behind the port
skew and the clock-pin slew, the slew that the ECO's repair left on a net it timed with no wire,
and the SRAM input slew. Figures are from the stage reports (``build/puffin_tof/reports/``,
excerpts in ``route-6/reports.txt``) and the tools' own lines; "trial" marks a run of the tree
stage alone on route-5's stitched database in a scratch folder.

Changes and their reasons
-------------------------

- Trunk (``flow/cts.tcl``). In route-5 the clk trunk took 1.79 ns at ss to cross 1,024 um in six
  clkbuf_16 stages 250 um apart, each 0.30 ns with only 54 fF of load. The stages now stand up
  to 600 um apart, and three take 1.12 ns (slew 0.20 ns at ss).
- Clock gates (``flow/cts.tcl``). The registers of one gate spread over up to 1,520 um (309
  gates, 10,583 registers; a pairing entry's 25 registers over 850 um, a queue slot's 72 over
  960 um), since their logic follows the data. The tree builder then ended such a subtree in a
  few leaves over long spans, and route-5's leaf split put up to 30 copies on one gated root
  (clkbuf_16 with 0.63 pF, 0.94 ns of slew at ss). A gate whose registers span more than
  150 um (half perimeter) is now cloned before the tree is built, each copy on the same clock,
  enable and test-enable nets and at the centre of its share of the registers: 306 gates
  cloned, 2,583 copies.
- Port registers (``flow/cts.tcl``): an ungated port register of clk more than 0.15 ns from the
  mean arrival at ss moves to the ungated leaf net driven within 100 um whose registers are
  nearest the mean. The timer's fan-in search crashed on an output port (signal 11 in
  ``findFaninPins``, trial), so the port registers are found by walking buffered nets: 341
  found, 3 moved.
- ECO (``flow/eco.tcl``): repair_design is gone, and setup is repaired by sizing only
  (``-skip_buffering -skip_gate_cloning -skip_buffer_removal``), so that no new net is judged
  with no wire (EST-0027). In route-5 the worst slew of the sign-off run, 4.22 ns at ss, hung on
  a clkbuf_1 that the ECO's repair_design had placed 790 um from its load.
- SRAM inputs (``flow/drive_sizing.tcl``, ``flow/global_route_repair.tcl``, ``flow/eco.tcl``):
  the macro's view is characterized for input slews up to 0.04 ns and states 0.5 ns as its
  default limit, which no check applied to its pins. The drivers of SRAM inputs above 0.4 ns at
  ss get larger drives after the full global route, and above 0.45 ns in the ECO. The own clock
  check (``scripts/check_clocks.tcl``) now holds every SRAM address, data, mask and control pin
  to 0.5 ns at ss; on route-5's final database it fails at 0.790 ns (``addr0[8]`` of queue 2).

The trial of the tree stage alone on route-5's stitched database gave the same tree figures as
the run (setup after repair +0.133 ns against +0.131 ns), so the tree table below stands for both.

Clock tree
----------

.. list-table:: tree figures after the tree stage's repair (estimated parasitics, ss unless stated)
   :header-rows: 1

   * - figure
     - route-5
     - route-6
   * - clk insertion delay, min / mean / max
     - 5.434 / 6.079 / 6.591 ns
     - 4.624 / 5.117 / 5.601 ns
   * - clk spread (10 to 90 %)
     - 1.156 ns (5.750 to 6.393 ns)
     - 0.977 ns (4.924 to 5.293 ns)
   * - clk at ff, mean and spread
     - 2.395 ns, 0.486 ns
     - 2.027 ns, 0.435 ns
   * - worst slew in the clock network, ss / ff
     - 0.938 / 0.494 ns
     - 0.415 / 0.219 ns
   * - clock-network pins above 150 ps, ss / ff
     - 4,455 / 1,403 of 26,038
     - 3,622 / 76 of 43,380
   * - clock gates, clock buffers of the tree builder
     - 309 gates, 2,932 buffers (313 roots)
     - 2,892 gates, 8,711 buffers (2,428 roots)
   * - leaves split for a span over 120 um, own buffers for pins above 0.20 ns
     - 540 (1,161 copies), 38
     - 21 (22 copies), 674
   * - design area after the tree (report_design_area)
     - 3,259,411 um2 (51 %)
     - 3,463,340 um2 (54 %)

The trunk gave most of the gain in insertion delay (0.67 ns). The gate copies took the worst
slew in the tree from 0.94 to 0.42 ns and the spread from 1.16 to 0.98 ns, at a cost of 2,583
gates and about 5,800 more clock buffers, since the tree builder gives every gated net a
clkbuf_16 root of its own. Right after the tree, setup was at -10.58 ns on the enables that now
fan out to the copies; repair_design and repair_timing took it to +0.131 ns at ss.

The aim was half the insertion delay and a spread under 0.5 ns at ss, and it is missed. A
register of the ungated tree still passes fifteen buffers: three in the trunk, three delay
buffers that balance the ungated against the gated branches (0.64 ns), the ungated tree's root,
seven levels of the tree builder's binary H-tree and a leaf, each clkbuf_16 stage 0.33 to
0.44 ns at ss however lightly it is loaded. Halving the delay needs fewer levels (a tree with a fanout of four to eight
at each level) rather than faster stages, which the tree builder does not build.

Stages
------

.. list-table:: route-6 against route-5 (func at ss unless stated; hold at ff)
   :header-rows: 1

   * - stage
     - route-6
     - route-5
   * - placement (ideal clocks), the same database
     - setup +1.614 ns, hold +0.158 ns, SRAM reads 3.367 ns
     - the same
   * - tree, after repair (estimated parasitics)
     - setup +0.209 ns, hold +0.097 ns (flow SDC +0.131 ns)
     - setup +0.066 ns, hold +0.096 ns
   * - global route after the tree (flow SDC)
     - overflow 10; setup -0.789 ns (TNS -61.0 ns), hold -0.004 ns
     - overflow 11; setup -1.045 ns (TNS -21.5 ns)
   * - after repair, full route, antennas, hold repair and drive sizing
     - setup -0.182 ns (TNS -0.84 ns), hold +0.051 ns; overflow 11, all in router cells with
       tracks; 454 drivers sized for slew, 43 for SRAM inputs; 163 slew violations left (flow's
       count)
     - setup -0.059 ns (TNS -0.11 ns), hold +0.063 ns; overflow 13; 450 drivers sized, 218
       slew violations left
   * - detailed route (five passes), extracted parasitics
     - setup -0.001 ns (one endpoint), hold +0.072 ns (shift +0.035 ns); 236 router markers
       (222 metal spacing, 13 shorts, 1 minimum hole); 89 antenna nets
     - setup +0.082 ns, hold +0.072 ns; 211 markers; 103 antenna nets
   * - ECO
     - setup +0.074 ns, hold +0.069 ns (own estimate); 14 clock drivers and 76 slow drivers
       sized, 2 SRAM input drivers, one hold buffer, no other new cell; 88 cells new or changed,
       181 nets routed again; antenna nets 92, then 14 after one round (388 diodes); 406 router
       markers
     - setup +0.082 ns, hold +0.067 ns; 81 sized, 10 buffers from repair_design, 3 hold
       buffers; antenna nets 12 after one round; 408 markers
   * - finished block (flow's views, extracted)
     - setup +0.071 ns at ss, hold +0.069 ns at ff (shift +0.069 ns); 191 pins above 1 ns of
       slew at ss (worst 1.45 ns at ``wire21118/A``); 125,811 standard cells without fill and
       taps, 1,201,843 um2
     - setup +0.128 ns, hold +0.069 ns (sign-off); 121 pins above 1 ns (worst 4.22 ns); 115,481
       cells

The global-route stage's antenna passes inserted 24,338 diodes and 890 jumpers (2,416
violations at the first pass, 138 at the last), and the repair stage's passes after the full
route another 3,995 diodes and 523 jumpers: 28,333 diodes against route-5's 27,293, the
difference on the new clock nets. No change was made to wire length at placement. At met3 the
technology LEF allows a side-area ratio of 400 without a diode and about 2,800 with one
sky130_fd_sc_hd__diode_2, so a buf_2 input (0.159 um2 of gate) breaks the rule past about 40 um
of minimum-width met3 without a diode and past about 280 um with one. A wire-length limit that
removed the diodes would buffer nearly every net in the band, so the diodes stay and the long
nets left over are the repair's work.

Sign-off run
------------

``signoff run -j 12 --record signoff/puffin_tof.toml`` in the checkout, on the finished database
(``6_final.odb``, the GDS streamed by ``flow/gds.py``); its log is ``route-6/signoff_log.txt``
and its figures are in ``signoff.csv``. Verdict: SIGNOFF OPEN, 25 checks passed; routing, antenna, clocks and electrical failed, each
on its pending row. Setup is +0.070 ns and hold +0.069 ns in both modes at every corner, the
estimated power is 194 mW, and the DRC deck found no violation in 83 minutes (density not
checked; the SRAMs are black boxes to the deck).

.. list-table:: open classes after the run, with their causes
   :header-rows: 1

   * - check
     - route-6
     - route-5
     - cause
   * - electrical
     - 191 pins over 1 ns at ss, worst 1.454 ns (``wire21118/A``); 1 over capacitance, SRAM
       output ``dout1[16]`` of station 1, 28.01 fF against 27.56 fF
     - 121 pins, worst 4.224 ns; 3 over capacitance
     - long nets behind the placement repair's wire buffers and the scan shifts of station 3's
       ``ring_read_data``; the repair stage leaves 163 slew violations on the global route and
       the ECO's sizing left 35 drivers at the largest drive of their family. The worst net of
       route-5 is gone with the ECO's repair_design
   * - antenna
     - 14 nets (worst ratio 723.84 against 400, on met1 at a scan input)
     - 12
     - one repair round in the ECO (92 nets before it, 388 diodes)
   * - clocks
     - port skew 0.504 ns at ss (1 of 500, ``station[3].u_station.ring_read_data[29]_reg`` on
       ``scan_in[0]``); clock-pin slew passes
     - 0.656 ns (7 of 500); 175 ps at tt on 21 pins
     - the chain's first register stands 0.50 ns after the routed mean; the tree stage's port
       balance measured it within 0.15 ns on estimated parasitics
   * - routing
     - 198 met4 spacing and 5 met4 shorts, all against the SRAMs at their pin edges
     - 199 spacing, 1 met3 and 1 met4 short
     - met4 on the edge track 0.15 um inside the macro passes obstruction faces 3 um wide or more
       at 0.32 um, where the technology wants 0.4 um (see below)
   * - drc
     - no violation (3 of 3 items)
     - no violation
     - (passes)

The rtl, equivalence (with the 2,583 clock-gate copies), gate simulation, crossing, IR-drop,
slack (45 of 45 items) and LVS checks pass.

Own checks on the finished block: scan flush passed (8 chains, 2,467 shifts), stream match
passed (1,400 trigger words over 2,799 cycles), the floorplan, scan and four-state checks pass,
utilization is 45.0 % starting, 55.0 % final and 31.6 % of cells over the area left by macros and
halos (route-5: 51.8 % and 26.4 %). The hand-off views build and read back (103 items,
``views-route6.rst``). The clock check fails at ss and tt:

.. list-table:: own clock check (``scripts/check_clocks.tcl``)
   :header-rows: 1

   * - item
     - route-6
     - route-5
   * - clk on the routed block at ss: mean, spread
     - 4.941 ns, 1.256 ns
     - 5.884 ns, 1.578 ns
   * - port registers from the clk mean at ss (limit 0.3 ns)
     - +0.529 ns in, +0.332 ns out
     - +0.689 ns in, -0.366 ns out
   * - SRAM clock pins from their registers at ss (limit 0.3 ns)
     - station[0] clk0 +0.456 ns, station[3] clk1 -0.336 ns
     - queue[3] clk0 +0.426 ns, station[3] clk0 +0.497 ns and clk1 -0.312 ns
   * - SRAM input slew at ss (limit 0.5 ns)
     - 0.453 ns, pass
     - 0.790 ns, fail
   * - clock-network pins above 150 ps at tt
     - 206, all tree buffer inputs and diodes
     - 2,691
   * - ff
     - pass
     - pass

SRAM edges
----------

Route-5's record read the markers at the SRAM edges as met4 jogs into a notch of the macro's
obstruction. Mapped into the macro's own frame, no marker lies in a notch. The kit LEF's met4
obstruction stops 0.62 um inside both pin edges, with openings of 1.58 to 2.94 um around each
pin stub. The router reaches the stubs on the met4 track that ``flow/macro_tracks.tcl`` puts
0.15 um inside each edge, and runs along it between pins. Its wire edge then stands 0.32 um from
the obstruction face, and every marked face section is 3 um wide or more, where the technology
LEF asks 0.4 um. The 125 runs past narrower sections at the same spacing carry no marker.

A one-macro trial (one SRAM, a buffer on each of its 107 signal pins on the two pin edges, five
router passes) reproduced the markers and compared changes:

.. list-table:: one-macro trial, router markers at the end
   :header-rows: 1

   * - variant
     - R90
     - R270
   * - the present run-time LEF
     - 10
     - 13
   * - openings filled around the stubs
     - 45
     - 
   * - edge track 0.07 um / 0.03 um inside
     - 82 / 95
     - 
   * - met4 obstructed out to the edge along every face section
     - 0
     - 1
   * - the same for sections 3 um wide or more only (87 rectangles)
     - 0
     - 0

Every pin was accessed in every variant. The last is in ``flow/views.tcl`` since ``79dc559``,
with a check that stops the script when the kit LEF's openings change (66 on one edge, 35 on the
other, each stub in one opening with 0.6 um clear). It has not been run on the block, whose
nets reach the edges from farther away and beside other macros.

Open after the run
------------------

- Slew before the detailed route: the repair stage's repair_design should work with a margin, so
  that the routed wires stay under 1 ns; the ECO sizes only.
- The ECO's route after its diodes doubles the router markers at the SRAM edges (203 to 406).
- The tree's depth: halving the insertion delay needs a tree with four to eight branches a level.
- The port register on ``scan_in[0]`` needs its place in the balance after the route.
- The SRAM edge change is to be run on the block.
