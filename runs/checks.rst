Own checks seen to fail
=======================

Each of the project's own checks was run once on a deliberately bad input, in a scratch copy, and
failed as it should. The bad inputs are not kept.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``scripts/check_floorplan.tcl``
     - the placed database of run place-1 with C0 turned from R270 to R0
     - exit 1, six failures, among them ``FAIL station[0].u_station.u_constants.u_macro R0 PLACED
       in the top row (planned R270, fixed)`` and ``FAIL standard cells inside the 10 um macro
       halos: 66``
   * - ``scripts/check_floorplan.tcl``, macro edges against router cells
     - the placed database of the floorplan before the rows moved (band-facing edges covering
       3.35 and 3.63 um of their router cells)
     - exit 1, ``53 passed, 8 failed``, each ``FAIL ... band-facing edge covers 3.63 um of its
       router cell (at most 1.2)`` (the limit then; it is 1.4 um now, with the outer edges at
       most 6.0 um)
   * - ``scripts/check_clocks.tcl``
     - the stitched database before the clock tree
     - exit 1, ``FAIL  clk drives 5263 pins ... (a built tree drives a trunk buffer)`` and the
       same for ``ring_clk``
   * - ``scripts/check_scan.tcl``
     - a ring_clk chain's SCD swapped with a clk chain's; a synchronizer first stage's Q fed into
       chain 7
     - eight failures, among them ``chain 2 on one clock: clk,ring_clk``; six failures, among them
       ``1 feeding a chain``
   * - ``scripts/scan_flush.sh``
     - chain 3 with positions 500 and 1500 swapped
     - ``chain 3: 117 of 256 bits wrong ... follows scan_in[3] after 1210 shifts, not 2210``
   * - ``scripts/xcheck.sh``
     - the seed holding register without its reset
     - ``XCHECK FAIL hit_ready 1111 seed_ready x ...`` from clk cycle 15 on, exit 1
   * - ``scripts/stream_match.sh``
     - an edited trigger trace
     - ``STREAM MISMATCH word 699``, exit 1; with no netlist it stops at the missing file
   * - testbench
     - thirteen broken copies of the RTL (age tick a cycle early, queue bypass removed, older-tag
       write kept, request-seen rule removed, event bus a stage short, latency +1, inclusive
       compare changed, calibration bypass removed and others)
     - every copy fails at least one run
