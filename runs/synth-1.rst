Run synth-1: first full synthesis
=================================

The whole RTL at full size, ``FIT_LANES`` = 2, synthesized with ``flow/synth.tcl`` for sky130hd
at ss_100C_1v60, and with ``flow/ihp/synth.tcl`` for the IHP reference at slow_1p08V_125C.

From ``build/puffin_tof/reports/synth_stat.txt``::

    75461  2.9E+06 cells
        8 2.28E+06   sky130_sram_2kbyte_1rw1r_32x512_8
    Buffers and ties aside:
    72155 2.88E+06 cells

.. list-table::
   :header-rows: 1

   * - kit
     - cells
     - without buffers and ties
     - flip-flops
     - clock gates
     - standard-cell area
   * - sky130hd
     - 75,461
     - 72,155
     - 15,681
     - 309
     - 0.62 mm2
   * - IHP SG13G2
     - 73,828
     - 67,148
     - 15,681
     - 309
     - 

Cause and fix
-------------

The count is about twice the planned 36,000. It is not a synthesis artefact: the flip-flops
alone are 15,681, and the pending tables (4 x 64 entries of 27 bits with their 64-to-1 read
multiplexers), the divider (14,600 cells) and the solver (7,700) account for most of the rest.
A first flat synthesis with ABC run per module gave 93,932 cells and a longer worst path; keeping
the hierarchy only until the flip-flops are mapped and then mapping the flat netlist for delay
gave 75,461 cells. Booth multipliers and Kogge-Stone carry trees were tried and were both slower
and larger here.

``FIT_LANES`` = 3 adds about 6,000 cells, so 2 lanes are kept, as the nearer count to 36,000, and
the planned size is corrected in the plan (Size). The IHP setup check with a wire-load model
(``make ihp-sta``) gives a WNS of +3.348 ns at slow_1p08V_125C, TNS 0, no unconstrained endpoint.

Not checked here: timing with wires, which the placement run gives.
