Run route-15: the block of the RTL of 2b09e23
=============================================

Route-15 lays out the RTL of ``2b09e23`` (pending entries tick every 128 cycles, and
``ring_access`` has no reset), from synthesis on, by ``make all`` in a clone at that commit,
whose flow files are those of ``733fa9a``. No flow file changed except the global-route repair,
which since ``21190cb`` gives its full route up to 100 congestion rounds. Figures are from the
stage reports (excerpts in ``route-15/reports.txt``).

Global-route repair
-------------------

The first repair stage stopped at the zero-overflow gate::

    global route overflow after the repair: 44
    overflow at the end: 17 of one each in macro-edge cells, 35 elsewhere
    no detailed route: overflow 35, and 17 in macro-edge cells, setup -0.048 ns (TNS -0.156 ns), hold 0.096 ns

The full route after the repair had run all 50 of its congestion rounds and left 44 overflow
(2 on met2, 27 on met3, 15 on met4), each of one track. A dump of the stored map put a column of
13 met4 cells at x 1614.6 um, y 634.8 to 717.6 um, at the north mouth of the station gap between
station 2's constants macro and queue 2's macro, where met2 and met4 ran at 80 to 100 % over
several rows. The rest lay in single cells on met3 in the middle band and on met2 at the upper
macros' top edge. The first global route of the same database had needed 43 of its 50 rounds,
so the repaired one, with 202 more buffers and the timing repair's changes, was expected to need
a few more.

Two trials of the stage ran side by side on the same input database, each at 4 threads:

.. list-table:: global-route repair trials (func at ss and ff, global-route parasitics)
   :header-rows: 1

   * - trial
     - overflow after the full route
     - overflow at the end
     - setup at ss
     - hold at ff
   * - 50 rounds (the first stage)
     - 44
     - 52
     - -0.048 ns
     - +0.096 ns
   * - A: 100 rounds
     - 0 (62 rounds)
     - 0
     - -0.039 ns
     - +0.096 ns
   * - B: 100 rounds, met2 to met4 adjustments 0.30, 0.05, 0.05
     - 0 (62 rounds)
     - 0
     - -0.052 ns
     - +0.095 ns

Trial A changes only the round count, so it was taken (``21190cb``). Its database, log and
reports were copied into the run's build folder under a stamp written for the committed stage
script, which differs from the trial's only in its comment lines. A ``make`` of the stage would
have run the same command at the same thread count on the same inputs.

Stages
------

.. list-table:: route-15 by stage (func; ideal clocks and placement parasitics before the tree)
   :header-rows: 1

   * - stage
     - setup at ss
     - hold at ff
     - other figures
   * - synthesis
     -
     -
     - 75,450 cells (72,157 without buffers and ties), 88 more than route-10's netlist
   * - placement
     - +1.463 ns
     - +0.167 ns
     - SRAM reads 3.546 ns at ss, utilization 48.6 % with the placer's buffers
   * - tree
     - +0.960 ns
     - +0.100 ns
     - clk insertion delay 4.501 ns at ss on the stage's estimates, spread 0.824 ns; the clock
       pin of ``queue[3].u_queue.u_entries.u_macro/clk0`` +0.312 ns from its registers at ss
   * - global route, before the repair
     - -0.215 ns (flow SDC)
     - +0.044 ns
     - overflow 0 after 43 of 50 rounds
   * - global-route repair (trial A)
     - -0.039 ns
     - +0.096 ns
     - overflow 0 at every point; 337 drivers and 36 SRAM input drivers sized
   * - detailed route, extracted
     - +0.214 ns
     - +0.074 ns
     - 201 router markers; 11 along the SRAM edges after the pin access repair (route-11: 208
       and 3)
   * - ECO
     - +0.185 ns
     - +0.072 ns
     - 199 cells new, resized or moved; antenna checks 125, 14, 2 and 0 nets; three late rounds
       (32, 18 and 0 pins above 0.95 ns at ss); 12 router markers, 0 after the pin access
       repair; 2 nets left above the antenna rule for the antenna stage

The routed timing is better than route-11's at the same stages (+0.248 ns routed, -0.057 ns
finished). The ECO closed slew in three late rounds, with two buf_12 and no repeater.

The antenna stage found 2 nets above the rule and ended with 0, after sizing 4 cells and
placing 1 diode, and its last route had 0 router markers. Finish wrote 114,843 standard cells
without fill and taps (1,015,150 um2), and the GDS and the layout picture
(``route-15/layout.png``) followed. The flow's extraction of the finished block gives setup
+0.185 ns in func and +4.552 ns in shift at ss, and hold +0.345 ns at ss and +0.048 ns at ff (ff view).

Sign-off
--------

``make signoff`` ran on route-15's build folder in the run's clone, fast-forwarded to ``03541dd``
with no local change (its flow files are those of ``21190cb``) and with the lock beside it. Every
layout stage was up to date.
``signoff run --record`` gave SIGNOFF PASS with 29 checks passed
(``route-15/signoff_log.txt``, ``runs/signoff.csv``): setup +0.184 ns in func at ss and hold
+0.046 ns at ff, port skew 0.404 ns at ss, IR drop 1.16 %, power 192.2 mW at tt, and the
routing, antenna, DRC (3 of 3 items, 69 minutes), LVS, electrical, clocks, rtl, equivalence,
gate simulation and crossing checks pass. The flow's own extraction of the finished block
(+0.185 ns, +0.048 ns) was within 2 ps of sign-off's.

The own checks:

- floorplan (69 items), scan (8 chains), four-state, stream match on the routed netlist (1,400
  trigger words over 2,799 cycles), utilization (45.0 % starting, 52.1 % final), IHP setup
  (+3.629 ns at slow_1p08V_125C) and the read-back of the hand-off views (103 items) pass, and
  so do the IHP reference's netlist checks and its early sign-off;
- the scan flush on the final netlist failed: chains 1 to 6 followed ``scan_in`` after 2174 to
  2205 shifts instead of 2211. The stitched netlist failed the same way and passed with the SRAM
  model of ``733fa9a``, so the cause was the port-0 check added to the model, whose
  change-triggered blocks upset the simulator's ordering of some flip-flops. Since ``7c16602``
  the flush bench builds without that check (it writes no memory), and ``make scan-flush-final``
  in the run's clone at ``7c16602`` passes on route-15's final netlist (8 chains, 2,467 shifts);
- the own clock check fails at ss and tt. At ss the ``clk`` insertion delay is 3.990 to
  4.979 ns (mean 4.426 ns, spread 0.989 ns), input port registers lie within +0.248 ns of the
  mean and the SRAM inputs reach 0.406 ns, but the output port register
  ``queue[2].u_queue.entry_q[28]_reg``, the last stage of scan chain 4 and so the register of
  ``scan_out[4]``, stands +0.423 ns from the mean, against 0.3 ns. The ECO found no leaf nearer
  the mean within reach of it. At tt 432 clock-network pins are above 150 ps (worst 0.401 ns;
  route-14: 397, worst 0.332 ns). At ff every item passes.

``make signoff`` therefore ends in ``FAIL: scan-flush-final check-clocks``, and the block is not
signed off.
