Run views-route6: hand-off views of the route-6 layout
======================================================

``make views`` built the hand-off set from the routed, filled database of run route-6
(``6_final.odb``, files of commit ``1d3d5f9``) and read every view back, with the scripts of
commit ``6e570d7``. These are the scripts of the route-5 trial, unchanged, so the method and the
checks are those of the record of run views-route5, and this record gives route-6's figures and
what moved. The target took 20 min 12 s on 4 threads, of which the read-back took about 6 min.
Every figure below is from route-6 unless it is marked route-5.

What was written
----------------

The same files as in route-5: the abstract LEF and the netlist with supply pins
(``flow/handoff_abstract.tcl``), and per corner the ``func`` and ``shift`` models, the hand-off
SDC of each mode, the clock insertion delays and the block's own port figures
(``flow/handoff_timing.tcl``).

- At every corner the ``func`` model equals the flow's own model of the final stage apart from
  its library name, and the ``func`` hand-off SDC equals ``6_final_<corner>.sdc``.
- The ``shift`` models differ from the ``func`` ones on the two reset arcs only (``rst_n``
  setup -0.111 ns against -4.909 ns at ss, ``ring_rst_n`` -1.177 ns against -1.855 ns), apart
  from rounding in the fifth decimal.
- The abstract gives 547 signal pins and the 76 + 76 met5 supply straps. All 10,902 met5 shapes
  of the supply nets lie inside a strap and no signal route reaches met5. The obstructions are
  one rectangle each on li1, met1 and met4, 109 on met2 and 444 on met3, as in route-5.
- The netlist with supplies leaves out 17 physical-only masters.

Read-back
---------

Every read-back passed (103 items, ``build/puffin_tof/reports/read_back.txt``)::

   == abstract LEF
   PASS  every netlist port has a pin (547 ports; missing: )
   PASS  met3 obstructed over 99.9942% of the block
   PASS  rows cut round the block with a 10 um halo (788 rows crossed it, 0 left)
   == netlist with supplies
   PASS  125811 standard cells (125811 in the final database), 8 SRAMs
   == timing model func ss
   PASS  input setup and hold within 0.005 ns of the block without derates (worst 0.000 ns)
   PASS  latest clock-to-output from 0.012 to 0.055 ns of the block without derates (allowed -0.005 to 0.100 ns)
   == hand-off SDC and SPEF func ss
   func ss: setup WNS 0.071 ns, hold WNS 0.385 ns
   PASS  slack as in the flow's own STA of the final layout (0.071, 0.385 ns)
   READ-BACK PASS: all

The LEF, GDS and netlist items give the same results as in route-5, with the larger cell count
of the route-6 netlist. The SPEF of each corner leaves 5,465 drivers without parasitics, none of
them with a load. The hand-off SDC gives exactly the flow's own slack:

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
     - +0.071
     - +0.385
     - +3.640
     - +0.163
     - +4.261
     - +0.069
   * - shift
     - +5.441
     - +0.385
     - +7.487
     - +0.163
     - +8.274
     - +0.069

.. list-table:: route-5 against route-6
   :header-rows: 1

   * - figure
     - route-5
     - route-6
   * - read-back items passed
     - 103 of 103
     - 103 of 103
   * - standard cells in both netlists
     - 115,481
     - 125,811
   * - drivers without parasitics (none with a load)
     - 4,711
     - 5,465
   * - ``func`` setup at ss, hold at ff (ns)
     - +0.132, +0.069
     - +0.071, +0.069
   * - ``clk`` mean insertion delay at ss (ns)
     - 5.519
     - 4.621
   * - model against the plain block, inputs (ns)
     - 0.001 at most
     - 0.000
   * - model against the plain block, latest output (ns)
     - 0.005 to 0.055 late
     - 0.005 to 0.055 late
   * - model optimism against the derated block at ss, inputs and latest output (ns)
     - 0.442, 0.420
     - 0.387, 0.379
   * - earliest output before the model at ss, plain and derated (ns)
     - 0.053, 0.449
     - 0.052, 0.401

Model against the block
-----------------------

The comparison is route-5's: worst figure over the ports named, port delays at 0, no driving
cell, 10 fF on outputs, the block timed on its extracted SPEF without derates (plain) and with
the SDC's derates. ``shift`` gives the same port figures as ``func`` at every corner. The
hit-lane setup row is now the group's worst (``hit*_data*``). Route-5's table gave
``hit3_data[7]`` there, which is not the worst of the group (route-5 at ss: -3.041 ns on that
port, -2.794 ns over the group).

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
   * - ``hit*_data*``
     - setup
     - -1.823
     - -1.823
     - -1.436
     - -1.250
     - -1.250
     - -1.034
     - -0.884
     - -0.884
     - -0.746
   * - ``hit*_data*``
     - hold
     - 3.980
     - 3.980
     - 4.232
     - 2.269
     - 2.269
     - 2.411
     - 1.558
     - 1.558
     - 1.652
   * - ``hit*_ready``
     - max
     - 7.627
     - 7.572
     - 7.951
     - 4.174
     - 4.141
     - 4.348
     - 2.724
     - 2.700
     - 2.835
   * - ``hit*_ready``
     - min
     - 6.160
     - 6.150
     - 5.842
     - 3.399
     - 3.393
     - 3.223
     - 2.260
     - 2.256
     - 2.143
   * - ``seed_data*``
     - setup
     - -1.801
     - -1.801
     - -1.455
     - -1.282
     - -1.282
     - -1.098
     - -0.933
     - -0.933
     - -0.813
   * - ``seed_data*``
     - hold
     - 3.487
     - 3.487
     - 3.762
     - 2.034
     - 2.034
     - 2.187
     - 1.396
     - 1.396
     - 1.497
   * - ``seed_ready``
     - max
     - 6.986
     - 6.932
     - 7.279
     - 3.816
     - 3.783
     - 3.973
     - 2.511
     - 2.487
     - 2.611
   * - ``evi_*``
     - setup
     - -2.080
     - -2.080
     - -1.743
     - -1.295
     - -1.295
     - -1.112
     - -0.881
     - -0.881
     - -0.758
   * - ``evi_*``
     - hold
     - 3.844
     - 3.844
     - 4.109
     - 2.177
     - 2.177
     - 2.327
     - 1.473
     - 1.473
     - 1.573
   * - ``evo_*``
     - max
     - 6.754
     - 6.710
     - 7.046
     - 3.712
     - 3.691
     - 3.875
     - 2.429
     - 2.413
     - 2.534
   * - ``evo_*``
     - min
     - 6.167
     - 6.129
     - 5.823
     - 3.420
     - 3.403
     - 3.233
     - 2.269
     - 2.255
     - 2.143
   * - ``trg_*``
     - max
     - 6.809
     - 6.769
     - 7.107
     - 3.744
     - 3.720
     - 3.907
     - 2.456
     - 2.440
     - 2.562
   * - ``trg_*``
     - min
     - 5.636
     - 5.606
     - 5.325
     - 3.130
     - 3.112
     - 2.956
     - 2.079
     - 2.066
     - 1.963
   * - ``ring_in_*``
     - setup
     - 1.768
     - 1.768
     - 2.009
     - 0.808
     - 0.808
     - 0.938
     - 0.461
     - 0.461
     - 0.545
   * - ``ring_in_*``
     - hold
     - 1.083
     - 1.083
     - 1.191
     - 0.634
     - 0.634
     - 0.697
     - 0.460
     - 0.460
     - 0.503
   * - ``ring_out_*``
     - max
     - 3.927
     - 3.898
     - 4.093
     - 2.099
     - 2.082
     - 2.186
     - 1.365
     - 1.353
     - 1.420
   * - ``ring_out_*``
     - min
     - 3.159
     - 3.138
     - 2.981
     - 1.717
     - 1.706
     - 1.621
     - 1.138
     - 1.130
     - 1.074
   * - ``scan_in[0]``
     - setup
     - -2.496
     - -2.496
     - -2.138
     - -1.541
     - -1.541
     - -1.337
     - -1.053
     - -1.053
     - -0.918
   * - ``scan_in[7]``
     - hold
     - 0.972
     - 0.972
     - 1.081
     - 0.572
     - 0.572
     - 0.634
     - 0.411
     - 0.411
     - 0.455
   * - ``scan_out[6]``
     - max
     - 7.925
     - 7.909
     - 8.304
     - 4.349
     - 4.339
     - 4.556
     - 2.834
     - 2.827
     - 2.968
   * - ``scan_out[7]``
     - min
     - 3.310
     - 3.294
     - 3.129
     - 1.794
     - 1.785
     - 1.696
     - 1.184
     - 1.177
     - 1.119

Without derates the models match the block on every input at every corner, and give the latest
clock-to-output 0.005 to 0.055 ns late, as in route-5. The two unsafe differences remain, each
smaller than in route-5 with the shorter clock paths:

- the models carry no derate. Against the derated block they are optimistic by up to 0.387 ns
  on input setup and hold (``hit*_data*`` setup) and 0.379 ns on the latest output
  (``scan_out[6]``) at ss, 0.216 and 0.207 ns at tt, 0.141 and 0.134 ns at ff.
- the models keep the latest clock-to-output only. The block's earliest output comes up to
  0.052 ns before the model's figure without derates and 0.401 ns with them at ss
  (``hit3_ready``), 0.219 ns at tt and 0.145 ns at ff.

Against route-5 every port figure moved by about the fall in insertion delay. At ss the
``hit*_data*`` setup rose by 0.971 ns, its hold fell by 0.830 ns and the latest ``hit*_ready``
came 0.913 ns earlier, while the ``clk`` mean fell by 0.898 ns. The route-6 models must
therefore be used with the route-6 insertion delays, since a mix of the two runs is wrong by
about 0.9 ns at ss.

No compared path passes through an SRAM pin, on the data or the clock side, in any mode at any
corner, so no port figure rests on the SRAM's typical-only view. The block's internal margins
do. The worst paths themselves pass no SRAM pin (setup +0.071 ns at ss, a clock-gate enable in
``queue[1]`` launched from the ``station[1]`` bar builder, and hold +0.069 ns at ff inside a
fit lane), but every path through an SRAM, among them the half-cycle reads, is timed on that
view with its 10% derate.

Clock insertion delay
---------------------

Insertion delay from the clock pin with an ideal edge, over the registers (earliest, mean,
latest):

- ``clk`` (15,477 registers): 4.135, 4.621 and 5.332 ns at ss, 2.319, 2.592 and 3.012 ns at tt,
  1.543, 1.724 and 1.994 ns at ff. Route-5's means were 5.519, 3.082 and 2.055 ns.
- ``ring_clk`` (204 registers): 1.751, 1.778 and 1.862 ns at ss, 0.991, 1.003 and 1.025 ns at
  tt, 0.662, 0.678 and 0.687 ns at ff. Route-5's means were 2.216, 1.240 and 0.838 ns.

The models carry the earliest and latest figures as the clock pins' clock-tree paths. The
sign-off clock check's mean of 4.707 ns at ss is taken with the sign-off configuration's
``buf_4`` driver at the pin, where this run has an ideal edge (route-5: 5.604 against
5.519 ns).

Not done
--------

- The bad-input runs of route-5 were not repeated. The read-back scripts are the same files, so
  their failure behaviour is route-5's.
- The models still carry no derate and no earliest clock-to-output, ``scan_en`` and
  ``test_mode`` still have no arc, no capture-mode model was written, and the abstract carries
  no antenna figures. The read-back places the block but routes nothing to its pins.
- Route-6 is not signed off. Its sign-off run leaves the antenna, electrical, clocks and routing
  classes open, and had not reported its DRC check when these views were read back.
