Run views-route5: hand-off views of the route-5 layout
======================================================

This run tries the hand-off views and their read-back on the routed, filled database of run
route-5 (``6_final.odb``, files of commit ``e864fd7``). The scripts ran in a scratch working
folder that links the route-5 build, driven by the rules proposed for ``make views``, and took
14 min 51 s on 4 threads, of which the read-back took about 5 min. Every figure below is from
route-5 and will be replaced by the release run.

What was written
----------------

- ``flow/handoff_abstract.tcl`` writes the abstract LEF anew from the database and the netlist
  with supply pins (115,481 standard cells and 8 SRAMs, as in ``6_final.v``).
- ``flow/handoff_timing.tcl`` writes, in one session per corner with only that corner's
  Liberty, the ``func`` and ``shift`` models, the hand-off SDC of each mode, the clock insertion
  delays and the block's own port figures for the comparison.
- ``scripts/read_back_views.sh`` reads each view back and fails on any miss.

At every corner the ``func`` model is identical to the one that ``flow/timing_views.tcl``
already writes, apart from its library name, and the ``func`` hand-off SDC is identical to that
stage's ``6_final_<corner>.sdc``. The ``shift`` models differ from the ``func`` ones only on the two reset arcs,
which reach every register through the bypass in ``shift`` (``rst_n`` setup -1.100 ns against
-5.680 ns at ss).

Abstract
--------

``write_abstract_lef -bloat_occupied_layers`` in the finish stage already gives both supply pins
as met5 straps, but obstructs met5 over the whole block, which leaves the chip no met5 across
it. It also obstructs every layer over the pins. The new abstract is written from the database
and checked against it: every met5 shape in the block (10,902, straps and the via tops under
them) lies inside a supply strap, and no signal route reaches met5.

.. list-table:: abstract before and after
   :header-rows: 1

   * - item
     - finish stage
     - hand-off
   * - supply pins
     - VPWR and VGND, 76 met5 straps each
     - the same
   * - met5 obstruction
     - whole block
     - none
   * - li1 to met4 obstruction
     - whole block, over the pins (699 overlaps)
     - whole block less a spacing cut round each pin (0 overlaps)
   * - ``clk``, ``ring_clk``
     - USE SIGNAL
     - USE CLOCK
   * - wells
     - obstructed
     - not listed

Read-back
---------

Every read-back passed (103 items, ``build/puffin_tof/reports/read_back.txt``)::

   == abstract LEF
   PASS  met3 obstructed over 99.9942% of the block
   PASS  met5 carries no obstruction
   PASS  placed at (200, 200) um in an empty top, 3210 x 2140 um
   == timing model func ss
   PASS  input setup and hold within 0.005 ns of the block without derates (worst 0.000 ns)
   PASS  latest clock-to-output from 0.013 to 0.055 ns of the block without derates (allowed -0.005 to 0.100 ns)
   == hand-off SDC and SPEF func ff
   func ff: setup WNS 4.209 ns, hold WNS 0.069 ns
   PASS  slack as in the flow's own STA of the final layout (4.209, 0.069 ns)
   READ-BACK PASS: all


- LEF: 547 signal pins against the netlist's ports, each on its planned edge and layer, hit
  lanes in station order, 76 + 76 supply straps across the block, li1 to met4 obstructed over
  99.994% or more of the block, no met5 obstruction. OpenROAD placed the block at (200, 200) um
  in an empty 3600 x 2600 um top and cut its rows with a 10 um halo.
- netlists: both link against the kit's LEF and Liberty without warnings, with 115,481 standard
  cells and 8 SRAMs, and every supply pin of the netlist with supplies is on VPWR or VGND.
- models: each of the six reads without warnings and gives both checks on every timed port.
- SDC and SPEF: every net with a load is annotated (4,711 drivers without parasitics, all
  without loads), and the hand-off SDC gives exactly the flow's own slack:

.. list-table:: hand-off SDC on the netlist and SPEF (ns)
   :header-rows: 1

   * - mode
     - ss setup
     - ss hold
     - tt setup
     - tt hold
     - ff setup
     - ff hold
   * - func
     - +0.132
     - +0.256
     - +3.545
     - +0.118
     - +4.209
     - +0.069
   * - shift
     - +5.409
     - +0.256
     - +7.459
     - +0.118
     - +8.253
     - +0.069

- GDS: one top cell ``puffin_tof`` of 3210.00 x 2140.00 um with a label for each of the 549
  abstract pins.

Model against the block
-----------------------

Each figure is the worst over the ports named, with port delays at 0 and no driving cell, in the
terms of the model: setup and hold at the pin against the clock pin, and the latest and earliest
clock-to-output into 10 fF. The block is timed on its extracted SPEF without derates (plain)
and with the SDC's derates. ``shift`` gives the same port figures as ``func``.

.. list-table:: func, model against the block (ns)
   :header-rows: 1

   * - ports
     - check
     - ss model
     - ss plain
     - ss derated
     - tt model
     - tt plain
     - tt derated
     - ff model
     - ff plain
     - ff derated
   * - ``hit3_data[7]``
     - setup
     - -3.041
     - -3.041
     - -2.599
     - -1.906
     - -1.906
     - -1.660
     - -1.314
     - -1.314
     - -1.156
   * - ``hit*_data*``
     - hold
     - 4.810
     - 4.810
     - 5.108
     - 2.726
     - 2.726
     - 2.893
     - 1.871
     - 1.871
     - 1.982
   * - ``hit*_ready``
     - max
     - 8.540
     - 8.485
     - 8.909
     - 4.679
     - 4.646
     - 4.878
     - 3.067
     - 3.042
     - 3.194
   * - ``hit*_ready``
     - min
     - 6.961
     - 6.951
     - 6.603
     - 3.832
     - 3.826
     - 3.634
     - 2.555
     - 2.551
     - 2.423
   * - ``seed_data*``
     - setup
     - -2.596
     - -2.596
     - -2.208
     - -1.713
     - -1.713
     - -1.505
     - -1.227
     - -1.227
     - -1.091
   * - ``seed_data*``
     - hold
     - 4.299
     - 4.299
     - 4.616
     - 2.479
     - 2.479
     - 2.654
     - 1.698
     - 1.698
     - 1.814
   * - ``seed_ready``
     - max
     - 7.885
     - 7.831
     - 8.222
     - 4.303
     - 4.270
     - 4.484
     - 2.837
     - 2.812
     - 2.953
   * - ``evi_*``
     - setup
     - -2.961
     - -2.961
     - -2.587
     - -1.803
     - -1.803
     - -1.596
     - -1.233
     - -1.233
     - -1.096
   * - ``evi_*``
     - hold
     - 4.607
     - 4.607
     - 4.917
     - 2.592
     - 2.592
     - 2.766
     - 1.756
     - 1.756
     - 1.873
   * - ``evo_*``
     - max
     - 7.532
     - 7.489
     - 7.863
     - 4.157
     - 4.124
     - 4.330
     - 2.731
     - 2.707
     - 2.842
   * - ``evo_*``
     - min
     - 6.857
     - 6.829
     - 6.488
     - 3.795
     - 3.781
     - 3.592
     - 2.519
     - 2.509
     - 2.384
   * - ``trg_*``
     - max
     - 7.729
     - 7.689
     - 8.073
     - 4.248
     - 4.225
     - 4.436
     - 2.791
     - 2.775
     - 2.914
   * - ``trg_*``
     - min
     - 6.450
     - 6.419
     - 6.098
     - 3.572
     - 3.554
     - 3.376
     - 2.381
     - 2.368
     - 2.250
   * - ``ring_in_*``
     - setup
     - 1.343
     - 1.343
     - 1.605
     - 0.579
     - 0.579
     - 0.720
     - 0.306
     - 0.306
     - 0.398
   * - ``ring_in_*``
     - hold
     - 1.509
     - 1.509
     - 1.638
     - 0.866
     - 0.866
     - 0.940
     - 0.617
     - 0.617
     - 0.667
   * - ``ring_out_*``
     - max
     - 4.407
     - 4.376
     - 4.595
     - 2.360
     - 2.342
     - 2.459
     - 1.536
     - 1.524
     - 1.600
   * - ``ring_out_*``
     - min
     - 3.644
     - 3.624
     - 3.443
     - 1.968
     - 1.958
     - 1.860
     - 1.304
     - 1.297
     - 1.232
   * - ``scan_in[0]``
     - setup
     - -3.349
     - -3.349
     - -2.949
     - -2.003
     - -2.003
     - -1.776
     - -1.359
     - -1.359
     - -1.208
   * - ``scan_in[7]``
     - hold
     - 1.415
     - 1.415
     - 1.545
     - 0.816
     - 0.816
     - 0.888
     - 0.569
     - 0.569
     - 0.621
   * - ``scan_out[6]``
     - max
     - 8.753
     - 8.736
     - 9.173
     - 4.798
     - 4.788
     - 5.028
     - 3.131
     - 3.124
     - 3.280
   * - ``scan_out[7]``
     - min
     - 3.756
     - 3.739
     - 3.552
     - 2.040
     - 2.031
     - 1.929
     - 1.352
     - 1.345
     - 1.278

Without derates the models match the block within 0.001 ns on every input and give the latest
clock-to-output 0.005 to 0.055 ns late, which is on the safe side. Two differences remain, and
both are on the unsafe side at the top:

- write_timing_model sets the derates aside, so every figure misses the 5% on-chip variation.
  Against the derated block the models are optimistic by up to 0.442 ns on input setup and hold
  and 0.420 ns on the latest output at ss (0.246 and 0.230 ns at tt, 0.158 and 0.149 ns at ff).
- the models keep the latest clock-to-output only. The block's earliest output comes up to
  0.053 ns before it without derates and 0.449 ns with them at ss (0.242 ns at tt, 0.161 ns at
  ff).

No compared path passes through an SRAM pin, on the data or the clock side, at any corner, so
no port figure rests on the SRAM's typical-only view. The block's internal margins do.

Insertion delay from the clock pin with an ideal edge, mean over the registers: ``clk`` 5.519 ns
at ss, 3.082 ns at tt and 2.055 ns at ff (spread 4.868 to 6.370 ns at ss); ``ring_clk`` 2.216,
1.240 and 0.838 ns. The sign-off clock check's mean of 5.604 ns at ss is taken with the
sign-off configuration's ``buf_4`` driver at the pin, where this run has an ideal edge.

Failure on bad inputs
---------------------

Each read-back was run once on a bad input, made in the scratch folder:

.. list-table::
   :header-rows: 1

   * - view
     - bad input
     - result
   * - LEF
     - ``scan_out[3]`` removed
     - FAIL every netlist port has a pin (missing ``scan_out[3]``), exit 1
   * - LEF
     - the finish stage's abstract
     - FAIL clock pins, met5 obstruction, 699 obstructions over pins, exit 1
   * - model
     - setup arc of ``hit0_data[0]`` removed from the ``func`` ss model
     - FAIL every timed port has its arcs (``hit0_data[0] setup``), exit 1
   * - model
     - file missing
     - FAIL missing, exit 1
   * - netlist
     - one input buffer removed
     - FAIL 115,480 standard cells (115,481 in the final database), exit 1
   * - netlist with supplies
     - one ``VPWR`` connection removed
     - FAIL every supply pin on VPWR or VGND (1 not), exit 1
   * - SDC
     - a reference pin renamed
     - FAIL read: pin not found, exit 1
   * - SPEF
     - the ss SPEF cut after 60% of its nets
     - FAIL 20,752 loaded drivers not annotated, slack -0.149 / -0.728 ns, exit 1
   * - GDS
     - the SRAM's layout in place of the block
     - FAIL one top cell ``puffin_tof``, exit 1

Not done
--------

- The models carry no derate and no earliest clock-to-output. We found no option of
  write_timing_model for either, so the chip must sign off hold and the final setup margin on
  the block's ports on the netlist and SPEF with the hand-off SDC.
- ``scan_en`` and ``test_mode`` have no arc in any model, because both modes hold them by case
  analysis. No capture-mode model was written.
- The pins carry no antenna figures in the abstract.
- The read-back places the block but routes nothing to its pins at the top.
- The release run has not been made, so every figure here is from route-5.
