Runs
====

One row per run that decided something. Setup and hold are the worst slack in ``func`` at
ss_100C_1v60 and ff_n40C_1v95; before the clock tree the clocks are ideal and the parasitics are
estimated from placement. Overflow is the global router's total. Area is the standard-cell area
without the macros and taps. Hold in the place rows is the worst of the two corners.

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
