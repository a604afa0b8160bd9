# Puffin-TOF

Puffin-TOF is the slow-particle time-of-flight trigger core of a muon-wall trigger ASIC. One core
serves one sector: four hodoscope stations of 64 bars read at both ends. It calibrates and pairs
end hits into bar hits, fits time against path length for every track seed, and sends one 32-bit
trigger word per seed with the measured 1/beta. It also carries the readout block's 136-bit event
bus across its outline in exactly two cycles. It is configured over a 10 MHz register ring.

The block is built for sky130hd (laid out, not signed off) and synthesized for IHP SG13G2 as the
reference, from the same SystemVerilog. It has about 75,000 synthesized standard cells and eight
512x32 SRAMs, and runs at 80.16 MHz.

![finished layout, run route-15](runs/route-15/layout.png)

**Status: the block is not signed off.** Sign-off needs SIGNOFF PASS from `signoff run` and
every own check of `make signoff` passing on the same layout. Run route-15 is the layout that
this checkout builds: the RTL of `2b09e23` with the flow files of `21190cb`. Its `make signoff`
on `03541dd` gave SIGNOFF PASS from `signoff run` (29 checks), and the own clock check fails on
it at ss and at tt. Release 1.0 is commit `46beca1` (Puffin-TOF plan, Release), which builds an
earlier layout of the RTL before `2b09e23`; it is not signed off either.

## Targets and results

Every figure in this table comes from run route-15 (record of run route-15): its stage
reports (runs/route-15/reports.txt), its `make signoff` on `03541dd`
(runs/route-15/signoff_log.txt, runs/signoff.csv) and the own checks in it, and
`make scan-flush-final` on its final netlist at `7c16602`, unless the run column says
otherwise. The committed records keep the sign-off run's verdicts, figures and item counts, not
each item's detail, so a figure that they lack is marked as not kept. The table of runs is in runs/
(Runs).

| target | specification | measured | run |
|---|---|---|---|
| core clock at ss_100C_1v60, placed | 12.475 ns (80.16 MHz) | WNS +1.463 ns (ideal clocks, estimated parasitics) | route-15 placement |
| core clock after the tree | 12.475 ns | func: WNS +0.960 ns at ss, hold +0.100 ns at ff (estimated parasitics) | route-15 tree |
| half-cycle SRAM reads, placed | 2.0 ns of setup slack | 3.546 ns | route-15 placement |
| clock tree, clk at ss | (aim: half of route-5's insertion delay of 6.079 ns, spread under 0.5 ns) | insertion mean 4.426 ns, spread 0.989 ns (3.990 to 4.979 ns) on the finished block; **aim missed** | route-15 (own clock check) |
| global route after the tree | no overflow | 0 at the first route (43 of 50 rounds), after the repair stage's full route (62 of 100 rounds) and at the stage's end | route-15 |
| timing at global route, before the detailed route | setup within 1 ns and 10 ns TNS, hold within 0.1 ns (the flow's gate) | func: setup -0.039 ns (TNS -0.116 ns) at ss, hold +0.096 ns at ff | route-15 |
| routed timing, sign-off | setup and hold met in both modes at every corner | met: setup +0.184 ns in func at ss, hold +0.046 ns at ff; the slack check passes (45 of 45 items) | route-15 |
| detailed route | no violation | 201 router markers after the routing stage, 11 along the SRAM edges after its pin access repair; 12 after the ECO's routes and 0 after its pin access repair; 0 after the antenna stage's last route; the sign-off routing check passes (6 of 6 items) | route-15 |
| antennas | none | passed: 120 nets after the detailed route; the ECO's checks 125, 14, 2 and 0 nets, and 2 nets after its late rounds; 0 after the antenna stage sized 4 cells and placed 1 diode; the sign-off antenna check passes | route-15 |
| slew | at most 1 ns | passed (the sign-off electrical check, 19 of 19 items); the worst slew was not kept; the ECO's last round found no pin above 0.95 ns at ss on its own extraction | route-15 |
| capacitance | within the Liberty limits | passed (the sign-off electrical check); the worst figure was not kept | route-15 |
| clock-pin slew | at most 150 ps at tt | passed at the register clock pins (the sign-off clocks check, 16 of 16 items; the worst figure was not kept); **432 clock-network pins above it, worst 0.401 ns** (own clock check, open) | route-15 |
| port registers from the clk mean (own clock check) | 0.3 ns at each corner | input port registers within +0.248 ns at ss; **the output port register of `scan_out[4]`, `queue[2].u_queue.entry_q[28]_reg`, +0.423 ns at ss** in func and shift (open); at tt and ff every port register passes; the tt and ff figures were not kept | route-15 |
| SRAM clock pins against their registers (own clock check) | 0.3 ns at each corner | passed at ss, tt and ff (the check's only misses are the output port register at ss and the pin slew at tt, each in func and shift); the figures were not kept | route-15 |
| port skew | 0.5 ns with macros | passed, 0.404 ns at ss | route-15 |
| SRAM input slew (own clock check) | 0.5 ns at ss, the macro view's default limit | passed, worst 0.406 ns at `queue[0].u_queue.u_entries.u_macro/din0[9]` | route-15 |
| standard cells | planned 36,000, corrected to about 75,000 | 75,450 synthesized (72,157 without buffers and ties; the sign-off size check counts 75,442); 114,843 on the finished block (1,015,150 um2), with the diodes, the tree and the repair and hold cells | route-15 |
| seed rate, sustained workload | at least 100% of crossings | 100% | bench on `3826dec` (RTL); route-15 sign-off run |
| seed-to-trigger latency | at most 32 cycles | 24 cycles | bench on `3826dec` (RTL); route-15 sign-off run |
| IHP netlist setup at slow_1p08V_125C | met | WNS +3.629 ns, with the scope in the record IHP reference: netlist checks and setup timing (wire-load model, ideal clocks, setup only) | route-15 `make signoff` |
| IHP netlist checks | bench, gate simulation, equivalence, rtl, structure, crossings | all pass in `make ihp-signoff`, with the reference's early sign-off; the layout, timing and deck checks are not run for a reference that is never laid out | route-15 `make signoff` |
| stream match, IHP against sky130 | same words, same cycles | 1,400 trigger words over 2,799 cycles matched on the routed netlist | route-15 |
| scan flush on the routed netlist | every chain shifts through | 8 chains, 2,467 shifts (failed within `make signoff` on `03541dd` through the bench's SRAM model, mended in `7c16602`) | route-15, `make scan-flush-final` at `7c16602` |
| mutants | 26 of 30, 14 of 20 | passed, 29 of 30 and 20 of 20; the survivor inverts bit 6 of the time base's count, which no output can show | `3826dec` (RTL); route-15 sign-off run (2 of 2 items) |
| coverage | 90% lines and branches | passed, 100% of lines (550 of 550), 99.5% of branches (219 of 220; the miss is the test_mode branch of the reset synchronizer) | `3826dec` (RTL); route-15 sign-off run (3 of 3 items) |
| outline | 3:2, 45% starting utilization; die at most 6,869,400 um2 | 3210 x 2140 um = 6,869,400 um2, 45.0% (44.98%) | route-15 |
| IR drop, power | 3% per rail | passed, 1.16% (static; the per-rail figures were not kept); power estimated at 192.2 mW at tt | route-15 |
| equivalence, final to synthesized netlist; bench on the final netlist | proved; passes | passed (6 of 6 items); passed (gate simulation, 24 of 24 items) | route-15 |
| RTL to final netlist | every register's next state equal | passed (7 of 7 items); the count of compare points was not kept | route-15 |
| utilization | 45% starting | 45.0% starting, 52.1% final | route-15 |
| LVS | clean | clean (10 of 10 items) | route-15 |
| DRC | clean | passed (3 of 3 items, 69 minutes); density not checked, SRAMs black boxes to the deck | route-15 |
| hand-off views | build and read back | built by `make views` and read back, 103 items pass; the timing models carry no derates | route-15 `make signoff` |
| release | `signoff run --release` passes | not run on route-15; release 1.0 (`46beca1`) is of an earlier layout | |

The finished block's flow-side timing (the flow's own extraction) is setup +0.185 ns in func and
+4.552 ns in shift at ss, and hold +0.048 ns at ff, within 2 ps of sign-off's.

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
IHP setup check. CI passed on `9ccd879` in 38.2 minutes. Placement of 80,000 instances at
4 threads bounds it (about 29 minutes), so the 20-minute aim is not met (signoff/pending,
ci_time, which lists the earlier runs' times).

Other targets:

- `make gds` and `make final-views`: the flow to the routed, filled database, GDS and netlist,
  and per corner the extracted SPEF and the flow's timing reports; each stage writes its
  database under `build/puffin_tof/` and is redone only when its inputs' content changes;
- `make views`: the hand-off views of the final database (abstract LEF, netlist with and
  without supply pins, timing models and SDC per mode at ss, tt and ff, SPEF per corner, GDS),
  each read back with OpenROAD, OpenSTA or KLayout (Puffin-TOF integration notes, Views);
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

- specification (Puffin-TOF plan, Puffin-TOF interface), reference model, RTL (frozen at
  `d57dd19`, changed at `bc00b48` and `2b09e23` with their reasons in Puffin-TOF plan, RTL
  freeze), testbench with twelve runs, both figures meeting their goals, mutants and coverage
  above their bars, coverage in CI; the interface note bounds two ends of a bar at 129 cycles and
  gives the lifetimes of pending entries;
- constraints for `func` and `shift` (sky130) and `func` (IHP), synthesis of both kits, IHP setup
  with its scope stated, and the IHP reference's netlist checks;
- every stage of the flow from synthesis through the ECO, the antenna stage, fill and GDS, run by
  `make` on the block (route-15);
- global-route overflow: none after the tree and at every point of route-15's repair stage; the
  detailed-route gate stops on any overflow;
- the `signoff run` verdict: SIGNOFF PASS within `make signoff` on route-15, 29 checks, with
  routed timing met in both modes at every corner (setup +0.184 ns at ss, hold +0.046 ns at ff),
  no antenna violation, and the routing, DRC, LVS, electrical, IR-drop, clocks, rtl,
  equivalence, gate simulation and crossing checks passing; the block is not signed off while
  the own clock check fails on it;
- the own checks other than the clock check, on route-15: floorplan, scan, scan flush and stream
  match on the routed netlist, four-state, utilization, IHP setup, and the read-back of the
  hand-off views;
- the hand-off views and the integration notes (Puffin-TOF integration notes; its figures are of
  release 1.0's layout, its Sign-off section of route-15's);
- release 1.0: commit `46beca1` (Puffin-TOF plan, Release), not signed off.

Open (each with its figure in signoff/pending):

- the own clock check fails on route-15 at ss, where `queue[2].u_queue.entry_q[28]_reg`, the
  last stage of scan chain 4 and so the register of `scan_out[4]`, stands +0.423 ns from the
  clk mean against 0.3 ns, and at tt, where 432 clock-network pins are above 150 ps (worst
  0.401 ns). The ECO found no leaf nearer the mean within reach of that register; moving it to
  another leaf or reordering the end of chain 4 has not been tried. Route-15's slow tt pins were
  not broken down by kind; the changes tried against the tt slew at the tree stage on earlier
  layouts of the same tree flow, and why each was dropped, are listed under clock_check;
- the clock tree misses its aim: route-15's finished tree has a mean of 4.426 ns and a spread of
  0.989 ns at ss, against about 3.0 ns and 0.5 ns; halving the delay needs a wider distribution
  than the tree builder's binary H-tree;
- the router itself leaves 201 markers after route-15's routing stage, and its pin access repair
  leaves 11 along the SRAM edges, which the ECO's repair removes; the design review's R11 holds
  for the repaired route only (Puffin-TOF design review);
- CI takes about 38 minutes, over the 20-minute aim; placement bounds it (signoff/pending,
  ci_time; record CI trials 1). Stopping CI after global placement would save about
  6 minutes and still miss the aim; it was not done.

Not checked: DRC density (the flow places no fill metal), and the inside of the SRAMs, which the
deck and LVS read as black boxes. The hold margin at ff is thin: +0.046 ns on route-15, with
setup +0.184 ns at ss.

Weaknesses of the bench: a probe of the reset_mid run measured 12.476 ns per `clk` cycle against
the 12.475 ns that the bench sets, so absolute cycle numbers drift by one in about 15,000 cycles.
The cause was not traced. Hits, seeds and resets are placed by cycle within each epoch, where the
bench and the generator agree, so no case depends on it. Of the 64 bar hits that each crossing of
the ageing case forms on station 1, the bench compares the 22 that its seeds name; the generator
asserts all 64 on the reference model only.
