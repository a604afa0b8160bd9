Run place-1: floorplan, placement and scan of the full netlist
==============================================================

Commit ``ad4d6e9``, built from a clean checkout by ``.ci/run`` (synthesis, floorplan, power grid,
placement, scan stitching, the floorplan and scan checks and the early sign-off all passed, in 41
minutes), then ``make groute`` on the same database. Four earlier placements of the same netlist
(place-0 to place-0c in the table of runs) decided the floorplan.

From ``reports/place_timing_ss.rpt`` and ``place_timing_ff.rpt``::

    func ss: setup WNS 0.913 ns, TNS 0.000 ns, hold WNS 0.432 ns, SRAM reads 1.919 ns
    func ff: setup WNS 4.155 ns, TNS 0.000 ns, hold WNS 0.157 ns, SRAM reads 4.155 ns

From ``reports/place.rpt``::

    scan flip-flops: 15677, plain flip-flops kept: 4
    cells 793471 um2, taps 65952 um2, macros 2276308 um2, utilization 48.7 %

From ``reports/groute.rpt`` of ``make groute``::

    met1            500741        187572           37.46%             0 /  0 /  0
    met2            668043        233349           34.93%             0 /  0 /  0
    met3            708396        249114           35.17%             0 /  0 /  0
    met4            477613         81335           17.03%             0 /  0 /  0
    Total          2354793        751370           31.91%             0 /  0 /  0

The placed layout is ``place-1/layout.png`` and the congestion map ``place-1/congestion.png``.

The worst setup path runs from the lane phase register through the read schedule to a queue's
present check (10.45 ns of arrival against 11.36 ns required). It crosses half the die within one
cycle, as the plan expects.

Cause and fix
-------------

The first placement (place-0) used the plan's first column widths: a 520 um front-end strip, a
150 um station gap and a 100 um capture gap. Its global route overflowed by 35, at the mouths of
the station and capture gaps, while the front-end strip stayed half empty. Its worst path was a
half-cycle read of constants port 0 at +0.89 ns, because the placer had pulled the read data
register of C0 800 um away behind a chain of buffers.

The fixes were put into the floorplan and placement scripts together:

- column widths taken from the congestion map: a 62 um west channel for the port 0 registers of
  C0 and C3, a 467 um front-end strip, a 253 um station gap and a 204 um capture gap;
- macro origins on the met3 track grid, shifted by whole pitches so that each macro edge leaves
  most of its global-route cell free (the first route had overflowed where a lower-row top edge
  sat 0.45 um into its cell);
- soft blockages over narrow channels, and the SRAM read data registers moved next to their pins;
- the event-bus stages moved to one third and two thirds of the core width.

.. list-table::
   :header-rows: 1

   * - figure
     - place-0
     - place-1
   * - setup WNS at ss (ns)
     - +0.890
     - +0.913
   * - half-cycle SRAM reads at ss (ns)
     - +0.89
     - +1.919
   * - global-route overflow
     - 35
     - 0

Not met and not checked
-----------------------

- The half-cycle SRAM reads keep 1.919 ns against the plan's 2.0 ns. It is listed as open in
  signoff/pending.
- The clocks are ideal and the parasitics estimated. The clock tree, routing and sign-off timing
  were not run on this database.
- Hold is not repaired before the tree; +0.157 ns at ff with ideal clocks says nothing yet about
  hold after it.
