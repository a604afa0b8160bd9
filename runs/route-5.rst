Run route-5: the changed RTL, the event bus, the clock leaves and drive sizing
==============================================================================

Route-5 builds the block again from synthesis to GDS by ``make all``, with the files of commit
``e864fd7`` (the RTL of ``bc00b48``; flow, constraints and RTL unchanged since). It answers the
route-4 sign-off run's open classes that came from the RTL and the flow: the rtl check's solver
registers, the event-bus outputs and inputs, the slow clock pins, the slew after the route and
the antenna nets at the SRAM inputs. Figures are from the stage reports
(``build/puffin_tof/reports/``, excerpts in ``route-5/reports.txt``) and the tools' own lines;
"scratch" marks a trial in a copy of the checkout or on a route-4 database, not reproduced by
``make``.

Changes and their reasons
-------------------------

- RTL (``bc00b48``, ``tof_solver``): the carry registers of the two carry-save trees hold only
  the bits whose next state is not constant (minus_lt_carry 0, 1, 3, 6 and minus_ll_carry 0, 1,
  5 are constants, found by a constant function that carries the partial rows' known bits
  through the adders). The rtl check of route-4 found 58 registers that differ because synthesis
  removes such registers and the check keeps the RTL's with a free start state. On the new
  synthesized netlist (through the floorplan database, scratch) ``signoff run --only rtl``
  passes every item; the bench, coverage (100% lines, 99.5% branches), mutants (30 of 30, 20 of
  20) and the four-state check pass on the new RTL.
- Placement (``flow/place.tcl``): the placer had put the two event-bus stages anywhere from
  x 66 to 3,156 um, and its repair had buffered the bus nets for those places before the stages
  moved to one and two thirds of the width. In route-4 ``evo_data[127]`` ran from stage 2 at
  x 2,165 um west to x 110 um and back east to its pin (7.1 ns at ss, the output misses). The
  buffers between the ports' own buffers and the stages are now removed after the move, and
  repair_design buffers the nets again: 588 buffers in this run.
- Tree (``flow/cts.tcl``): 89 of the 92 drivers of route-4's slow clock pins were leaf buffers of
  the pairing entries' gated subtrees, whose registers spread over up to 570 um and whose nets
  were routed up to 1,200 um long (a 7-register leaf had 242 fF). A leaf buffer whose registers
  span more than 120 um is cloned at the same depth, one copy per share of its registers: 540
  leaves, 1,161 copies. The trunk nets are named ``clk_trunk_net_N``, apart from their buffers
  (the ECO's SPEF reader now drops no node: no STA-1652). A buffer stands beside each SRAM input
  pin whose driver is more than 60 um away (406 pins), since 19 of route-4's 34 antenna nets after
  the ECO were long nets into din0, addr0 and addr1.
- Drive sizing (``flow/drive_sizing.tcl``): the driver of each net with a pin above a slew limit
  gets the next larger drive of its family, which changes no net and keeps the parasitics. After
  the full global route (0.8 ns) and in the ECO stage before repair_design (0.9 ns), where
  repair_design times a changed net with no wire (EST-0027). On route-4's databases (scratch) it
  took the pins above 1 ns at ss from 1,842 to 493 on the global routes and from 2,509 to 847 on
  the extracted ones.

Stages
------

.. list-table:: route-5 against route-4 (func at ss unless stated; hold at ff)
   :header-rows: 1

   * - stage
     - route-5
     - route-4
   * - synthesis
     - 75,362 cells (sign-off's count), 623,661 um2 of standard cells; same die and core
     - 75,461 cells (synth-1)
   * - placement (ideal clocks)
     - setup +1.614 ns, hold +0.158 ns; 785,691 um2 of cells
     - setup +0.579 ns; 803,452 um2
   * - tree, after repair (estimated parasitics)
     - setup +0.066 ns, hold +0.096 ns; clk insertion 5.43 to 6.59 ns at ss (spread 1.16 ns)
     - setup +0.061 ns, hold +0.098 ns (cts-3)
   * - global route, before antennas and repair (flow SDC)
     - overflow 11; setup -1.045 ns (TNS -21.5 ns)
     - overflow 11
   * - after repair, full route, antennas, hold repair and drive sizing
     - setup -0.059 ns (TNS -0.11 ns), hold +0.063 ns; overflow 13 in cells with tracks; 450
       drivers sized, 218 slew violations left (flow's count)
     - setup -0.885 ns (TNS -4.6 ns, 12 endpoints), hold -0.013 ns; overflow 20
   * - detailed route (five passes), extracted parasitics
     - setup +0.082 ns, hold +0.072 ns (shift +0.035 ns); 211 router markers (208 at the SRAM
       edges); 103 antenna nets; 230 register clock pins above 0.20 ns at ss, worst 0.289 ns
     - setup -1.353 ns; 207 markers; 217 antenna nets; 552 clock pins above 0.20 ns, worst
       0.472 ns
   * - ECO
     - setup +0.082 ns, hold +0.067 ns (own estimate); 81 drivers sized, 10 buffers, 3 hold
       buffers; 87 cells new or changed, 182 nets routed again; antenna nets 101, then 12 after
       one round (429 diodes); 408 router markers, all at the SRAM edges
     - setup +0.020 ns, hold +0.050 ns (own estimate); antenna nets 34; 406 markers

The global-route stage's five antenna passes inserted 23,486 diodes and 872 jumpers (2,211
violations at the first pass, 133 at the last); the repair stage's two passes after the full
route another 3,807 diodes and 540 jumpers.

Open after the run
------------------

- The ECO's detailed route after its diodes ends at 408 markers, all met4 spacing and shorts
  against the SRAMs at their edges, twice the routing stage's 208 there (route-4 went from 203
  to 406 the same way). The markers are where the router's met4 passes the notch in the macro's
  obstruction, as in route-4.
- Register clock pins above 0.20 ns at ss after the route: 230 (route-4: 552), worst 0.289 ns,
  on clkbuf_16 leaves and their copies, so the ECO could size none of them.

Sign-off run
------------

``signoff run -j 12 --record signoff/puffin_tof.toml`` in the checkout, on the finished database
(``6_final.odb``, the GDS streamed by ``flow/gds.py``), about 75 minutes; its log is
``route-5/signoff_log.txt`` and its figures are in ``signoff.csv``. Verdict: SIGNOFF FAIL, 23 checks passed; slack and drc failed only on their pending rows; routing,
antenna, clocks and electrical are open. The slack
check's every timing item passed (setup +0.128 ns, hold +0.069 ns, both modes, every corner) and
it failed only on its pending row, which had nothing left to cover; the row was removed and
``signoff run --only slack`` on the same database (``route-5/signoff_slack_log.txt``) passed, 45
of 45 items. The rtl check passes (route-4: 58 registers differed).

.. list-table:: open classes after the run, with their causes
   :header-rows: 1

   * - check
     - route-5
     - route-4 (ECO, full run)
     - cause
   * - electrical
     - 121 pins over 1 ns at ss, worst 4.224 ns; 3 over capacitance
     - 1,046 pins, worst 5.255 ns; 10
     - the worst net, ``net24100``, hangs on ``wire24101``, a clkbuf_1 790 um from its scan-input
       load that the ECO stage's repair_design inserted while timing changed nets with no wire;
       it did not exist before the ECO
   * - antenna
     - 12 nets
     - 34
     - long met3 nets into the event-bus stages and buffers whose diodes do not reach the ratio,
       and four met1 pins; one repair round in the ECO
   * - clocks
     - clock-pin slew 175 ps at tt (21 pins); port skew 0.656 ns (7 of 500)
     - 296 ps (62); 0.561 ns (2)
     - the slowest clock pins are still on clkbuf_16 leaves of pairing entries; the port
       registers of ``hit3_data`` in station 3 stand 0.66 ns after the mean
   * - routing
     - 199 met4 spacing, 1 met3 and 1 met4 short, all against the SRAMs at their edges
     - 199 and 5 shorts
     - met4 jogs past the notch in the macro obstruction; the two shorts are on new SRAM
       input-buffer nets (read again in route-6.rst: no marker lies in a notch, the wires on the
       edge track pass wide obstruction faces at 0.32 um against 0.4 um)
   * - drc
     - no violation: every rule item passed, and the check failed only on its pending row, now
       removed (density not checked; the SRAMs are black boxes to the deck)
     - 5 m4.2 at the Q1 and Q3 east edge
     - the met4 wires at x = 2,692.10 um are gone; not run again after the row's removal

Own checks on the finished block: scan flush passed (8 chains, 2,467 shifts), stream match
passed (1,400 words), utilization 45.0 % starting, 51.8 % final, 26.4 % of cells over the area
left by macros and halos. The clock check fails at ss and tt: port registers up to +0.689 ns
from the clk mean at ss (+0.407 ns at tt) against 0.3 ns, and three SRAM clock pins off their
registers by 0.31 to 0.50 ns at ss; it passes at ff. The clk arrival spread on the routed
block is 1.58 ns at ss (route-4: 3.41 ns).
