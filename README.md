# Puffin-TOF

Puffin-TOF is the slow-particle time-of-flight trigger core of a muon-wall trigger ASIC. One core
serves one sector: four hodoscope stations of 64 bars read at both ends. It calibrates and pairs
end hits into bar hits, fits time against path length for every track seed, and sends one 32-bit
trigger word per seed with the measured 1/beta. It also carries the readout block's 136-bit event
bus across its outline in exactly two cycles. It is configured over a 10 MHz register ring.

The block is built for sky130hd (laid out and signed off) and synthesized for IHP SG13G2 as the
reference, from the same SystemVerilog. It has about 75,000 synthesized standard cells and eight
512x32 SRAMs, and runs at 80.16 MHz.

![finished layout, run route-15](runs/route-15/layout.png)

**Status: the block is not signed off.** Sign-off needs SIGNOFF PASS from `signoff run` and
every own check of `make signoff` passing on the same layout, and the own clock check fails on
every routed run so far, route-15 (the current RTL) included.

The RTL changed at `2b09e23` (doc/plan.rst, RTL freeze): pending entries now take a tick every
128 cycles, so that a crossing that hits all 128 channels of a station forms all its bar hits,
and the constants macros' port 0 select register has no reset, so that a core reset inside a
ring write cannot write another word. The bench checks both (the ageing and reset_mid cases),
and both cases fail on the RTL before the change. Run route-15 lays out the current RTL from synthesis with the
flow files of `21190cb` (runs/route-15.rst). The finished block has setup +0.185 ns in func at ss
and hold +0.048 ns at ff on the flow's own extraction, no router marker and no antenna
violation; the global-route repair needed up to 100 congestion rounds (`21190cb`) to clear 44
overflow. Its `make signoff` on `03541dd` gave SIGNOFF PASS from
`signoff run` (29 checks; setup +0.184 ns in func at ss, hold +0.046 ns at ff, port skew
0.404 ns, IR drop 1.16 %), and ended in `FAIL: scan-flush-final check-clocks`. The own clock
check fails at ss, where the register of `scan_out[4]` stands +0.423 ns from the clk
mean against 0.3 ns, and at tt, with 432 tree pins above 150 ps. The scan flush failed through a
fault of the bench's SRAM model, not of the layout; since `7c16602` the flush passes on
route-15's final netlist (8 chains, 2,467 shifts).

Route-14 and route-9 are layouts of the RTL before `2b09e23`. On route-14, `make signoff` in a
clean clone of `060e4a2` gave SIGNOFF PASS from `signoff run` (29 checks; setup +0.020 ns in
func at ss, hold +0.053 ns at ff, worst slew 0.936 ns at ss), and ended in `FAIL: check-clocks`
because the own clock check finds 397 tree pins above 150 ps at tt (runs/route-14.rst).
Release 1.0 is commit `46beca1` (route-9), whose `signoff run` and `signoff run --release` from
clean checkouts gave SIGNOFF PASS while the own clock check failed at tt on 213 pins
(runs/route-9.rst). Neither is signed off. Route-10 to route-13 led to route-14
(runs/route-10.rst to runs/route-13.rst).

The targets table and the figures below come from route-14 and its sign-off run on `060e4a2`,
of the RTL before `2b09e23`, unless a row names route-15; the bench figures (test count,
coverage, mutants) come from commit `3826dec` on the current RTL.

| figure (sign-off run unless stated) | route-14 | route-11 | route-9 (release 1.0) |
|---|---|---|---|
| setup in func at ss, hold at ff | +0.020 ns, +0.053 ns | -0.057 ns (8 endpoints), +0.053 ns | +0.058 ns, +0.068 ns |
| worst slew at ss | 0.936 ns | 1.100 ns (2 pins over) | 0.979 ns |
| finished clk insertion delay at ss, mean and spread (own clock check) | 4.339 ns, 0.796 ns | 4.339 ns, 0.764 ns | |
| port registers from the clk mean at ss, worst input and output (own clock check) | +0.252 ns, +0.212 ns | +0.243 ns, +0.212 ns | |
| SRAM input slew at ss (own clock check) | 0.444 ns | 0.444 ns | 0.419 ns |
| clock-network pins above 150 ps at tt (own clock check) | 397, worst 0.332 ns | 397, worst 0.332 ns | 213 |
| router markers at the end, antenna nets | 0, 0 | 0, 0 | 0, 0 |
| standard cells without fill and taps | 115,288 (1,010,074 um2) | 115,282 (1,009,937 um2) | 125,960 (1,203,973 um2) |
| power at tt (workload) | 190.8 mW | 190.8 mW | 194.5 mW |
| port skew at ss, IR drop | 0.241 ns, 1.15 % | | 1.16 % |
| utilization, starting and final | 45.0 %, 52.0 % | 45.0 %, 52.0 % | 45.0 %, 55.0 % |
| sign-off run | SIGNOFF PASS | slack and electrical fail | SIGNOFF PASS |

Open, each with its figure in signoff/pending: the own clock check at tt (clock_check), the
clock tree's aim of about half of route-5's insertion delay with a spread under 0.5 ns
(clock_tree), the router's own result at the SRAM pins before its repair (detailed_route) and
the CI time (ci_time).

## Targets and results

Every figure in this table comes from run route-14, its stage reports (runs/route-14/reports.txt),
its `make signoff` run in a clean clone of `060e4a2` (runs/route-14/signoff_log.txt,
runs/signoff.csv) and the own checks in it, unless the run column says otherwise. Route-14 keeps
route-10's placement and tree and route-11's global and detailed route. runs/runs.rst has the
table of runs.

| target | specification | measured | run |
|---|---|---|---|
| core clock at ss_100C_1v60, placed | 12.475 ns (80.16 MHz) | WNS +1.159 ns (ideal clocks, estimated parasitics) | route-10 (same placement) |
| core clock after the tree | 12.475 ns | func: WNS +0.791 ns at ss, hold +0.100 ns at ff (estimated parasitics) | route-10 (same tree) |
| half-cycle SRAM reads, placed | 2.0 ns of setup slack | 3.327 ns | route-10 (same placement) |
| clock tree, clk at ss | (aim: half of route-5's insertion delay, spread under 0.5 ns) | insertion mean 4.339 ns (route-5: 6.079), spread 0.796 ns (1.156) on the finished block; aim missed | route-14 (own clock check) |
| global route after the tree | no overflow | 0 at the first route, after the repair stage's route and at its end | route-11 (same global route) |
| timing at global route, before the detailed route | setup within 1 ns and 10 ns TNS, hold within 0.1 ns (the flow's gate) | func: setup +0.097 ns at ss, hold +0.091 ns at ff | route-11 (same global route) |
| routed timing, sign-off | setup and hold met in both modes at every corner | met: setup +0.020 ns, hold +0.053 ns, every item of the slack check passes (45 of 45) | route-14 |
| detailed route | no violation | 208 router markers after the routing stage, most of them met4 detours at the SRAM pin stubs; after the pin access repair 3 along the SRAM edges, and 0 after the ECO, the antenna stage and their repairs; the sign-off routing check finds no violation, open or short | route-11 routing stage, route-14 |
| antennas | none | passed: 106 nets after the detailed route, 1 after the ECO's repair rounds, 0 after the antenna stage gave its gate a buf_16 and a diode | route-11, route-14 |
| slew | at most 1 ns | passed, worst 0.936 ns at ss, at the D pin of a queue-3 register | route-14 |
| capacitance | within the Liberty limits | passed, worst 25.06 fF against 27.56 fF at an SRAM output | route-14 |
| clock-pin slew | at most 150 ps at tt | passed at the register clock pins, worst 122 ps (sign-off); 397 tree pins above it (own clock check, open) | route-14 |
| port skew | 0.5 ns with macros | passed, 0.241 ns at ss | route-14 |
| SRAM input slew (own clock check) | 0.5 ns at ss, the macro view's default limit | passed, worst 0.444 ns | route-14 |
| standard cells | planned 36,000, corrected to about 75,000 | 75,362 synthesized (72,047 without buffers and ties); 115,288 on the finished block (1,010,074 um2), with the diodes, the tree (3,908 clock gates, 1,834 clock buffers) and the repair and hold cells | route-14 |
| seed rate, sustained workload | at least 100% of crossings | 100% | bench on `3826dec` (RTL); route-14 sign-off run |
| seed-to-trigger latency | at most 32 cycles | 24 cycles | bench on `3826dec` (RTL); route-14 sign-off run |
| IHP netlist setup at slow_1p08V_125C | met | WNS +3.570 ns, with the scope in runs/ihp-reference.rst (wire-load model, ideal clocks, setup only) | ihp-sta report of the unchanged IHP netlist, which route-14's `make signoff` found up to date |
| IHP netlist checks | bench, gate simulation, equivalence, rtl, structure, crossings | all pass in `make ihp-signoff`; the layout, timing and deck checks are not run for a reference that is never laid out | route-14 `make signoff` |
| stream match, IHP against sky130 | same words, same cycles | 1,400 trigger words over 2,799 cycles matched on the routed netlist | route-14 |
| scan flush on the routed netlist | every chain shifts through | 8 chains, 2,467 shifts | route-14 |
| mutants | 26 of 30, 14 of 20 | passed, 29 of 30 and 20 of 20; the survivor inverts bit 6 of the time base's count, which no output can show | `3826dec` (RTL) |
| coverage | 90% lines and branches | passed, 100% of lines (550 of 550), 99.5% of branches (219 of 220; the miss is the test_mode branch of the reset synchronizer) | `3826dec` (RTL) |
| outline | 3:2, 45% starting utilization; die at most 6,869,400 um2 | 3210 x 2140 um = 6,869,400 um2, 45.0% | route-14 |
| IR drop, power | 3% per rail | passed, 1.13% on VPWR and 1.15% on VGND (static, 152 source points at the met5 strap ends); power estimated at 190.8 mW | route-14 |
| equivalence, final to synthesized netlist; bench on the final netlist | proved; passes | passed; passed | route-14 |
| RTL to final netlist | every register's next state equal | passed (2 of 47,800 compare points rest on 20,000 random cycles, as the check notes) | route-14 |
| utilization | 45% starting | 45.0% starting, 52.0% final, 26.8% of cells over the area left by macros and halos | route-14 |
| LVS | clean | clean (10 of 10 items) | route-14 |
| DRC | clean | the deck's 236 rules pass; density not checked, SRAMs black boxes to the deck | route-14 |
| hand-off views | build and read back | built by `make views` and read back, 103 items pass; the timing models carry no derates (runs/views-route9.rst has the comparison) | route-14 `make signoff` |
| release 1.0 | `signoff run --release` passes | SIGNOFF PASS, 30 checks passed, from a clean checkout of `46beca1` | route-9 |

SRAM timing is an estimate. The sky130 SRAM has a typical Liberty view only, which the SDC derates
by 10% at every corner, and it is characterized for input slews up to 0.04 ns, so each SRAM setup,
hold and read figure extrapolates its tables. The own clock check holds the SRAM inputs to 0.5 ns at
ss to bound that extrapolation. The DRC deck's density rules are not part of the sign-off run, and
the flow places no metal fill, so density is not claimed. The deck reads the SRAMs as black boxes.

## Test command

```
.ci/run
```

It runs `make ci`: the testbench, its coverage, its mutants and the four-state check on the RTL,
synthesis for both kits, the floorplan, power grid, placement and scan stitching, the floorplan
and scan checks, `signoff run --early` on the stitched database and on the IHP netlist, and the
IHP setup check. A clean run on `6e570d7` took 45.5 minutes beside route-6's detailed route
(synthesis 3.7, floorplan and power grid 1.0, placement 34.4, scan stitching 1.7, the scan check
and the early sign-off runs 4.8 minutes; bench, coverage and mutants ran beside them, the mutants
for 4.0 minutes). Placement of 80,000 instances bounds it, so the 20-minute aim is not met.
A clean run on `79dc559`, with the changed SRAM abstract and the reference's early sign-off
beside placement, passed in 40.7 minutes beside the sign-off run's DRC (placement 30.6 minutes),
one on `d7b183b` in 36.7 minutes beside route-7's global-route repair, one on `3103352` in
40.6 minutes beside its sign-off run, one on `a319d56` in 34.7 minutes, one on `4d2c495` in 38.1 minutes beside
trials of the tree stage, one on `6f14c66` in 44.5 minutes at low priority beside route-10's ECO, one on `1c9d59b`
in 32.6 minutes at the lowest priority beside route-11's ECO and sign-off run, and one on `52b2e37` in 37.7 minutes
at the lowest priority beside tree trials.

Other targets:

- `make gds` and `make final-views`: the flow to the routed, filled database, GDS and netlist,
  and per corner the extracted SPEF and the flow's timing reports; each stage writes its
  database under `build/puffin_tof/` and is redone only when its inputs' content changes;
- `make views`: the hand-off views of the final database (abstract LEF, netlist with and
  without supply pins, timing models and SDC per mode at ss, tt and ff, SPEF per corner, GDS),
  each read back with OpenROAD, OpenSTA or KLayout (doc/integration.rst, runs/views-route9.rst);
- `make signoff`: everything from the committed files to GDS, then `signoff run --record` on
  the sky130 configuration in full (beside the rest), `make ihp-signoff`, and every own check (floorplan, scan, scan flush on
  the final netlist, four-state, stream match on the routed netlist, clock arrival, clock and
  SRAM input slew, utilization, IHP setup, the views' read-back); it fails if any of them fails;
- `make ihp-signoff`: the IHP reference's bench, gate simulation, equivalence, rtl, structure
  and crossing checks on a database of its linked netlist, and its early sign-off;
- `make groute` (congestion map of the placed design), `make scan-flush` (shift through every
  chain on the stitched netlist), `make stream-match`, `make bench`, `make coverage`,
  `make mutants`, `make sram-views` (the run-time SRAM LEF and Liberty).

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and Yosys (with
`read_slang`), OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 and Tcl, with
the sky130A and IHP SG13G2 kits under `$PDK_ROOT`. Only SIGNOFF PASS from `signoff run` signs the
block off.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/sky130/` and `rtl/ihp/` hold the kit wrappers |
| `tb/` | the top-level testbench and the quiet SRAM model |
| `model/` | the reference model and the generator of `tests/cases/` |
| `tests/` | generated cases and the four-state check's bench |
| `constraints/` | SDC by mode and kit |
| `flow/` | synthesis, one OpenROAD script per stage, the hand-off views |
| `scripts/` | the project's own checks and the views' read-back |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | plan, interface, design review, integration notes |
| `runs/` | run table, run records and pictures |

## Closed and open

Closed:

- specification (doc/plan.rst, doc/interface.rst), reference model, RTL (frozen at `d57dd19`,
  changed at `bc00b48` and `2b09e23` with their reasons), testbench with twelve runs, both
  figures meeting their goals, mutants and coverage above their bars, coverage in CI;
- the two faults mended at `2b09e23`: pending ends that aged out before one crossing's ends
  arrived, and a core reset that could write a constants word other than the addressed one;
  the interface note bounds two ends of a bar at 129 cycles and gives the lifetimes;
- constraints for `func` and `shift` (sky130) and `func` (IHP), synthesis of both kits, IHP setup
  with its scope stated (runs/ihp-reference.rst), and the IHP reference's netlist checks;
- every stage of the flow from synthesis through the ECO, the antenna stage, fill and GDS, run by
  `make` on the block (route-6 to route-14, on the RTL before `2b09e23`);
- global-route overflow: none at any point of the repair stage of route-11 (whose database
  route-14 uses) and of route-15, and the detailed-route gate stops on any overflow;
- the `signoff run` verdict on the RTL before `2b09e23`: SIGNOFF PASS within `make signoff` on
  route-14 (runs/route-14.rst), with routed timing met in both modes at every corner, no antenna
  violation, and the routing, DRC, LVS, electrical, IR-drop, clocks, rtl, equivalence, gate
  simulation and crossing checks passing; before it, on route-9 from `make signoff` and
  `signoff run --release` (runs/route-9.rst). With the own clock check failing, neither layout
  is signed off;
- the `signoff run` verdict on the current RTL: SIGNOFF PASS within `make signoff` on route-15
  (runs/route-15.rst), 29 checks, with setup +0.184 ns at ss and hold +0.046 ns at ff; the block
  is not signed off while the own clock check fails on it;
- route-11's slack and slew misses, both behind the ECO's late slew buffers, which since
  `c641ea0` are placed beside their drivers with repeaters and timed in rounds on the ECO's own
  extraction (route-14: setup +0.020 ns, worst slew 0.936 ns at ss);
- the own checks other than the clock check: floorplan, scan, scan flush and stream match on
  the routed netlist, four-state, utilization, IHP setup, SRAM input slew under 0.5 ns at ss;
- the hand-off views and their read-back (`make views`; route-14's `make signoff` and
  runs/views-route9.rst), and the integration notes (doc/integration.rst, route-9 figures);
- release 1.0: commit `46beca1` (doc/plan.rst, Release), not signed off.

Open (each with its figure in signoff/pending):

- the own clock check fails on route-15 at ss, where `queue[2].u_queue.entry_q[28]_reg`, the
  last stage of scan chain 4 and so the register of `scan_out[4]`, stands +0.423 ns from the
  clk mean against 0.3 ns, and at tt, with 432 tree pins above 150 ps (worst 0.401 ns). The
  ECO found no leaf nearer the mean within reach of that register. On route-14 it failed at tt
  only, with 397 pins (worst 0.332 ns) and the port registers within +0.252 ns of the mean.
  On route-14 the slow tt pins were the inputs of cluster buffers on the H-tree's branch nets,
  each driven by one clkbuf_16 over 600 to 800 um. Sixteen changes
  against them were tried at the tree stage and dropped (runs/route-10.rst, runs/route-11.rst,
  runs/tree-trials-2.rst). The nearest splits the branch nets with copies of their drivers until
  each drives at most six loads within 300 um. On the stage's estimates it took the pins above
  150 ps from 424 to 18 (worst 0.165 ns), but put input port registers 0.331 ns from the mean
  and two SRAM clock pins just beyond 0.3 ns from their registers, against the check's 0.3 ns;
- the clock tree misses its aim: route-15's finished tree has a mean of 4.426 ns and a spread of
  0.989 ns at ss (route-14: 4.339 and 0.796 ns; route-6: 4.941 and 1.256 ns routed), against about 3.0 ns and 0.5 ns; halving
  the delay needs a wider distribution than the tree builder's binary H-tree;
- the router itself still leaves its met4 detours at the SRAM pin stubs (208 markers after
  route-11's routing stage), which the repair stage removes; R11 holds for the repaired route
  only;
- CI takes 33 to 48 minutes (40.0 minutes on `060e4a2`), over the 20-minute aim. Placement
  bounds it (28.9 minutes at 4 threads), and more threads do not (26.8 minutes at 8 against
  29.6 at 4). Its first timing-driven iteration takes 15.5 minutes; a lower routability target
  and virtual timing-driven iterations saved a minute at most (runs/ci-trials-1.rst). Stopping
  CI after global placement would save about 6.6 minutes and needs a rebuild from placement;
  it was not done.

Not checked: DRC density (the flow places no fill metal), and the inside of the SRAMs, which the
deck and LVS read as black boxes. The hold margin at ff is thin: +0.046 ns on route-15 (setup at
ss +0.184 ns), and +0.053 ns on route-14 (setup +0.020 ns).

Weaknesses of the bench: a probe of the reset_mid run measured 12.476 ns per `clk` cycle against
the 12.475 ns that the bench sets, so absolute cycle numbers drift by one in about 15,000 cycles.
The cause was not traced. Hits, seeds and resets are placed by cycle within each epoch, where the
bench and the generator agree, so no case depends on it. Of the 64 bar hits that each crossing of
the ageing case forms on station 1, the bench compares the 22 that its seeds name; the generator
asserts all 64 on the reference model only.
