Runs
====

One row per run that decided something. Setup and hold are the worst slack in ``func`` at
ss_100C_1v60 and ff_n40C_1v95; before the clock tree the clocks are ideal and the parasitics are
estimated from placement. Overflow is the global router's total. Area is the standard-cell area
without the macros and taps. Hold in the place rows is the worst of the two corners. The route-1
row reads the flow SDC (scan and test enables free) with global-route parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - SRAM reads (ns)
     - overflow
     - DRC
     - area (mm2)
     - record
   * - synth-1
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - 0.62
     - synth-1.rst
   * - place-0
     - global route
     - +0.890
     - 0
     - +0.161
     - 0.89
     - 35
     - 
     - 
     - place-1.rst
   * - place-0b
     - global route
     - +1.489
     - 0
     - +0.170
     - 
     - 32
     - 
     - 
     - place-1.rst
   * - place-0c
     - global route
     - +1.406
     - 0
     - +0.167
     - 1.686
     - 200
     - 
     - 
     - place-1.rst
   * - place-1
     - global route
     - +0.913
     - 0
     - +0.157
     - 1.919
     - 0
     - 
     - 0.79
     - place-1.rst
   * - place-2
     - placement (commit ``8d3de16``)
     - +0.768
     - 0
     - +0.165
     - 3.388
     - 
     - 
     - 0.80
     - route-1.rst
   * - cts-2
     - clock tree, scratch global route
     - +0.052
     - 0
     - +0.096
     - 
     - 303
     - 
     - 
     - route-1.rst
   * - place-3
     - placement (commit ``0cb9cb3``, CI)
     - +0.579
     - 0
     - +0.133
     - 3.354
     - 
     - 
     - 0.80
     - route-1.rst
   * - cts-3
     - clock tree
     - +0.061
     - 0
     - +0.098
     - 
     - 
     - 
     - 
     - route-1.rst
   * - grt-3
     - global route, clocks on met3-met4
     - 
     - 
     - 
     - 
     - 359
     - 
     - 
     - route-1.rst
   * - grt-3c
     - global route, clocks on met1-met4 (scratch)
     - 
     - 
     - 
     - 
     - 11
     - 
     - 
     - route-1.rst
   * - route-1
     - global route, repair, second full route, antennas (commit ``bc1e185``)
     - -0.564
     - -2.169
     - -0.296
     - 
     - 11
     - 
     - 
     - route-1.rst
   * - dr-2
     - scratch detailed route of grt-3c, five passes
     - 
     - 
     - 
     - 
     - 11
     - 816 (router)
     - 
     - route-2.rst
   * - route-2
     - global route, repair, antennas; gate rejected (commit ``4dbe5d7`` with the change recorded)
     - -0.654
     - -8.901
     - +0.007
     - 
     - 25
     - 
     - 
     - route-2.rst
   * - route-3
     - global route, antennas, repair (commit ``5de7cdc``)
     - -0.279
     - -1.464
     - -0.001
     - 
     - 19
     - 
     - 
     - route-2.rst
   * - route-3 (routed)
     - detailed route to iteration 5 (commit ``6a69b36``), filled in a copy; full sign-off run, unfinished at landing
     - -0.163
     - -0.389
     - -0.009 (at tt)
     - 
     - 19
     - 3,962 (router)
     - 0.98
     - route-2.rst
   * - gr5
     - global route, antennas, repair on placement parasitics (scratch)
     - -1.357
     - -199.6
     - -0.367
     - 
     - 21
     - 
     - 
     - route-4.rst
   * - route-4
     - global route, antennas, repair, full route again, antennas, hold repair (commit ``a718735``)
     - -0.885
     - -4.6
     - -0.013
     - 
     - 20
     - 
     - 
     - route-4.rst
   * - route-4 (routed)
     - detailed route to iteration 5 (commit ``a718735``); full sign-off run of the filled block, SIGNOFF FAIL
     - -1.045
     - -11.9
     - -0.047 (at tt)
     - 
     - 20
     - 207 (router), 5 (DRC)
     - 0.99
     - route-4.rst
   * - route-4 (ECO)
     - ECO, finish and GDS (commit ``56578d2``); full sign-off run at ``1be8a8b``, SIGNOFF OPEN (22 passed)
     - -0.665 (output), -0.117 (register)
     - -3.86
     - +0.044
     - 
     - 
     - 406 (router), 5 (DRC)
     - 1.00
     - route-4.rst
   * - route-5 (place)
     - synthesis of ``bc00b48`` to placement, the event-bus nets buffered again (files of ``e864fd7``)
     - +1.614
     - 0
     - +0.158
     - 3.37
     - 
     - 
     - 0.79
     - route-5.rst
   * - route-5 (tree)
     - SRAM input buffers, tree with cloned leaves, repair
     - +0.066
     - 0
     - +0.096
     - 
     - 
     - 
     - 
     - route-5.rst
   * - route-5 (global route)
     - global route, antennas, repair, full route again, antennas, hold repair, drive sizing
     - -0.059
     - -0.11
     - +0.063
     - 
     - 13
     - 
     - 
     - route-5.rst
   * - route-5 (routed)
     - detailed route to iteration 5, extracted parasitics (flow's own timing)
     - +0.082
     - 0
     - +0.072
     - 
     - 
     - 211 (router)
     - 
     - route-5.rst
   * - route-5 (ECO)
     - ECO, finish, GDS and the full sign-off run
     - +0.128
     - 0
     - +0.069
     - 
     - 
     - 408 (router), 0 (DRC)
     - 1.00
     - route-5.rst
   * - route-6 (tree)
     - trunk at 600 um, clock gates cloned by region, port registers balanced, repair
     - +0.209
     - 0
     - +0.097
     - 
     - 
     - 
     - 
     - route-6.rst
   * - route-6 (global route)
     - global route, antennas, repair, full route again, antennas, hold repair, drive sizing
       and SRAM input sizing
     - -0.182
     - -0.84
     - +0.051
     - 
     - 11
     - 
     - 
     - route-6.rst
   * - route-6 (routed)
     - detailed route to iteration 5, extracted parasitics (flow's own timing)
     - -0.001
     - -0.001
     - +0.072
     - 
     - 
     - 236 (router)
     - 
     - route-6.rst
   * - route-6 (ECO)
     - ECO by sizing only, finish, GDS and the full sign-off run
     - +0.070
     - 0
     - +0.069
     - 
     - 
     - 406 (router), 0 (DRC)
     - 1.20
     - route-6.rst
   * - route-7 (global-route repair, dropped)
     - repair_design on the global routes: stopped at its first incremental route by GRT-0232,
       then stopped by hand after 40 minutes at its first iteration with congestion allowed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - route-7.rst
   * - route-7 (routed)
     - route-6's global route; detailed route to iteration 5 with the SRAM edge obstructions in
       the database (flow's own timing)
     - -0.003
     - -0.003
     - +0.028
     - 
     - 
     - 210 (router)
     - 
     - route-7.rst
   * - route-7 (ECO)
     - ECO with strong-buffer repair_design and three antenna rounds, finish, GDS and
       ``make signoff``
     - +0.029
     - 0
     - +0.068
     - 
     - 
     - 200 (router), 2 (DRC)
     - 1.20
     - route-7.rst
   * - route-8 (routed)
     - route-6's global route; detailed route to iteration 5 as in route-7, then the SRAM pin
       access repair (flow's own timing)
     - -0.003
     - -0.003
     - +0.028
     - 
     - 
     - 210 (router), 1 at the SRAM edges after the repair
     - 
     - route-8.rst
   * - route-8 (ECO)
     - ECO with slew sizing on its own extracted routes, pin access repair again, finish, GDS and
       ``make signoff``
     - +0.058
     - 0
     - +0.068
     - 
     - 
     - 0 (router at the SRAM edges), 0 (routing check), 0 (DRC)
     - 1.20
     - route-8.rst
   * - route-9
     - route-8's ECO database; antenna stage (larger gate areas at the two violating gates), pin
       access repair again, finish, GDS, ``make signoff`` and the release run
     - +0.058
     - 0
     - +0.068
     - 
     - 
     - 0 (router), 0 (routing check), 0 (DRC)
     - 1.20
     - route-9.rst
   * - route-10 (tree)
     - station 0 and queue 0 in MXR90; gates drive their registers directly, clkbuf_16 clusters;
       placement, scan and tree by ``make all``
     - +0.791
     - 0
     - +0.100
     - 3.327
     - 
     - 
     - 
     - route-10.rst
   * - route-10 (global route)
     - global route and its repair; stopped once by the zero-overflow gate, run again with
       macro-edge cells counted apart
     - +0.012
     - 0
     - +0.091
     - 
     - 0, then 7 (macro-edge cells)
     - 
     - 
     - route-10.rst
   * - route-10 (routed)
     - detailed route to iteration 5, SRAM pin access repair (flow's own timing)
     - +0.491
     - 0
     - +0.058
     - 
     - 
     - 195 (router), 1 at the SRAM edges after the repair
     - 
     - route-10.rst
   * - route-10 (finished)
     - ECO, antenna stage with its diode fallback, pin access repairs, finish, GDS and the flow's
       views (``make all``); own clock check by hand, no ``make signoff``
     - +0.137
     - 0
     - +0.055
     - 
     - 
     - 0 (router), DRC not run
     - 1.01
     - route-10.rst
   * - route-10 (sign-off)
     - ``make signoff`` on route-10's databases: electrical fails (35 scan-enable pins at up to
       1.302 ns), own clock check fails, 28 sign-off checks and the other own checks pass
     - +0.137
     - 0
     - +0.055
     - 
     - 
     - clean (deck and router)
     - 1.01
     - route-10.rst
   * - route-11 (global route)
     - route-10's tree; clock nets above the leaves on met3 and met4; global route and its repair
     - +0.097
     - 0
     - +0.091
     - 
     - 0, then 0
     - 
     - 
     - route-11.rst
   * - route-11 (routed)
     - detailed route to iteration 5, SRAM pin access repair (flow's own timing); the first two
       ECO runs stopped on DRT-1231 or, routed again, ended with 2,409 markers
     - +0.248
     - 0
     - +0.072
     - 
     - 
     - 208 (router), 3 at the SRAM edges after the repair
     - 
     - route-11.rst
   * - route-11 (finished)
     - third ECO run (``4c3a00d``), antenna stage, pin access repairs, finish, GDS and views
       (flow's own extracted timing)
     - -0.057
     - -0.364
     - +0.053
     - 
     - 
     - 0 (router)
     - 1.01
     - route-11.rst
   * - route-11 (sign-off)
     - ``make signoff`` on route-11's databases: slack (8 endpoints) and electrical (2 pins at up
       to 1.100 ns) fail, own clock check fails at tt (397 tree pins), the other sign-off checks
       and own checks pass but the views' read-back
     - -0.057
     - -0.364
     - +0.052
     - 
     - 
     - clean (deck and router)
     - 1.01
     - route-11.rst
   * - route-12 (finished)
     - ECO with repeaters before the late slew buffers and a setup repair on its own extraction
       (``a84ca8f``), antenna stage, finish and GDS on route-11's routed database; 2 pins at up
       to 1.03 ns at ss; no sign-off run
     - -0.022
     - -0.100
     - +0.053
     - 
     - 
     - 0 (router)
     - 1.01
     - route-12.rst
   * - route-13 (ECO)
     - ECO with the late step in rounds on its own extraction (``c641ea0``) on route-11's routed
       database; no pin above 0.95 ns at ss; the antenna stage then stopped with DRT-1010 on 158
       wires that the ECO's last in-session extraction had reordered
     - +0.018
     - 0
     - +0.052 (routing stage's extraction)
     - 
     - 
     - 0 (router)
     - 
     - route-13.rst
   * - route-14 (finished)
     - ECO of ``ef1afe1`` (extractions in a session of their own), antenna stage, finish and GDS
       on route-11's routed database; no slew violator at ss (flow's extraction of the finished
       block); no sign-off run
     - +0.018
     - 0
     - +0.053
     - 
     - 
     - 0 (router)
     - 
     - route-14.rst
   * - route-14 (sign-off)
     - ``make signoff`` on route-14's databases in a clean clone of ``060e4a2``: SIGNOFF PASS
       (29 checks), own clock check fails at tt (397 tree pins), every other own check passes
     - +0.020
     - 0
     - +0.053
     - 
     - 
     - clean (deck and router)
     - 1.01
     - route-14.rst
   * - route-15 (global route)
     - RTL of ``2b09e23``, from synthesis by ``make all``; the repair stage's full route left 44
       overflow after 50 rounds and the gate stopped the flow; with up to 100 rounds
       (``21190cb``) it cleared in 62
     - -0.039
     - -0.116
     - +0.096
     - 3.546 (placed)
     - 44, then 0
     - 
     - 
     - route-15.rst
   * - route-15 (finished)
     - detailed route, ECO (three late rounds), antenna stage, finish, GDS and the flow's views;
       no sign-off run to its end
     - +0.185
     - 0
     - +0.048
     - 
     - 0
     - 0 (router)
     - 1.02
     - route-15.rst
   * - route-15 (sign-off)
     - ``make signoff`` on route-15's databases on ``03541dd``: SIGNOFF PASS (29 checks); own
       clock check fails at ss (``scan_out[4]``'s register +0.423 ns) and tt (432 tree pins); scan
       flush failed through the SRAM model's port check and passes since ``7c16602``
     - +0.184
     - 0
     - +0.046
     - 
     - 
     - clean (deck and router)
     - 1.02
     - route-15.rst
   * - ci trials 1
     - the placement stage alone at 4 threads on route-14's power grid, timed line by line, with two
       settings of the placer (scratch): 28.9 minutes, 15.5 of them in the first timing-driven
       iteration; neither setting saved more than a minute
     - +1.159
     - 
     - +0.157
     - 3.327
     - 
     - 
     - 
     - ci-trials-1.rst
   * - tree trials 2
     - the tree stage alone on route-11's stitched database, with the builder's characterization
       limited (clk mean 9.7 ns at ss) or its branch nets split after it (scratch, not routed);
       fewest tree pins above 150 ps at tt: 16 to 19 of 424 (trials D, J and K, port registers at
       +0.325 to +0.350 ns)
     - +0.516
     - 
     - +0.099
     - 
     - 
     - 
     - 
     - tree-trials-2.rst
   * - tree trial (route-11)
     - the tree stage alone on route-11's stitched database with a buffer distance of 100 um
       (scratch, not routed): clk mean 7.747 ns at ss, 375 tree pins above 150 ps at tt
     - +0.300
     - 
     - +0.100
     - 
     - 
     - 
     - 
     - route-11.rst
   * - tree trials 1
     - the tree stage alone on route-6's stitched database, three changes to the tree (scratch, not
       routed); best: clk mean 4.490 ns at ss, spread 1.088 ns
     - +0.236
     - 
     - +0.100
     - 
     - 
     - 
     - 
     - tree-trials-1.rst
   * - groute trials 1
     - global route with a moved grid origin, with the other router, and with station 0 and
       queue 0 in MXR90 from the floorplan on (scratch, not routed in detail)
     - -0.959
     - -66.4
     - +0.041
     - 
     - 10, 37,206 and 0
     - 
     - 
     - groute-trials-1.rst
