# Puffin-TOF

Puffin-TOF is the slow-particle time-of-flight trigger core of a muon-wall trigger ASIC. One core
serves one sector: four hodoscope stations of 64 bars read at both ends. It calibrates and pairs
end hits into bar hits, fits time against path length for every track seed, and sends one 32-bit
trigger word per seed with the measured 1/beta. It also carries the readout block's 136-bit event
bus across its outline in exactly two cycles. It is configured over a 10 MHz register ring.

The block is built for sky130hd (laid out and signed off) and synthesized for IHP SG13G2 as the
reference, from the same SystemVerilog. It has about 75,000 synthesized standard cells and eight
512x32 SRAMs, and runs at 80.16 MHz.

![routed layout, run route-9](runs/route-9/layout.png)

**Status: signed off; release 1.0 is commit `46beca1`.** Run route-9 builds the block by
`make all` from the files of commit `ba023f3`: route-8's databases up to the ECO and its SRAM pin
access repair, whose inputs did not change, then the antenna stage, the pin access repair again,
fill and GDS (runs/route-9.rst). From clean checkouts of `46beca1`, which adds only the removal
of the antenna row from the pending list, `make signoff` gave SIGNOFF PASS (29 checks passed)
and `signoff run --release` gave SIGNOFF PASS (30 checks passed, the record check among them).
Setup and hold are met in both modes at every corner (setup +0.058 ns, hold +0.068 ns), and the
routing, antenna, DRC, LVS, electrical, rtl and equivalence checks pass. The RTL was frozen at
`d57dd19` and changed once since, at `bc00b48`, for the rtl check (doc/plan.rst, RTL freeze).

The flow has moved on since the release. Run route-10 builds the block by `make all` from the
floorplan on, with the files of commit `92e197a`: the upper row's west macros mirrored (MXR90),
a flatter clock tree whose gates drive their registers directly, and a diode in the antenna
stage where no larger drive exists (runs/route-10.rst). Its `make signoff` failed electrical
(35 scan-enable pins of station 3 at up to 1.302 ns at ss) and the own clock check.

Run route-11 keeps route-10's tree and builds the block again from the global route on
(runs/route-11.rst). The clock nets above the leaves route on met3 and met4, an SRAM input still
slow in the ECO gets a buffer of its own, and before each of its routes the ECO routes anew the
nets that use a met1 pin as a feed-through, which had stopped its first runs with DRT-1231. Its
ECO ran with the flow files of `4c3a00d`, and its `make signoff`, in a clone at that commit,
ended in `FAIL: check-clocks views sky130-signoff` (runs/route-11/signoff_log.txt). `signoff run`
passed 27 checks, DRC, routing, antenna, LVS, clocks and IR drop among
them. It failed slack (setup -0.057 ns in func at ss, 8 endpoints) and electrical
(2 pins at up to 1.100 ns at ss). Both misses sit on the ECO's late slew buffers, each put at
the centre of a slow net's loads, up to 1.29 mm from its driver. The own clock check passed at
ss and ff for the first time, port registers and SRAM input slew included, and failed at tt
with 397 tree pins above 150 ps. The read-back of the hand-off views failed on the same setup
miss, and every other own check passed. So route-11 is not signed off,
and release 1.0 stays the signed-off block.

| figure (flow's own unless stated) | route-11 | route-10 |
|---|---|---|
| global-route overflow at the first route, after the repair stage's route and at its end | 0, 0, 0 | 0, 2, 7 (macro-edge cells) |
| clk insertion delay at ss after the tree, mean and spread | 4.482 ns, 0.663 ns (route-10's tree) | 4.482 ns, 0.663 ns |
| routed timing before the ECO (extracted), setup at ss and hold at ff | +0.248 ns, +0.072 ns | +0.491 ns, +0.058 ns |
| finished timing (extracted), setup at ss and hold at ff | -0.057 ns (8 endpoints), +0.053 ns | +0.137 ns, +0.055 ns |
| router markers at the end, antenna nets (flow's check) | 0, 0 | 0, 0 |
| standard cells without fill and taps | 115,282 (1,009,937 um2) | 115,160 (1,009,647 um2) |
| finished clk insertion delay at ss, mean and spread (own clock check) | 4.339 ns, 0.764 ns | 4.303 ns, 0.815 ns |
| port registers from the clk mean at ss, worst input and output (own clock check) | +0.243 ns, +0.212 ns | +0.438 ns, +0.234 ns |
| SRAM input slew at ss (own clock check) | 0.444 ns | 0.541 ns |
| clock-network pins above 150 ps at tt (own clock check) | 397, worst 0.332 ns | 338 |
| sign-off run | slack and electrical fail, the other checks pass | electrical fails, the other checks pass |
| utilization, starting and final | 45.0 %, 52.0 % | 45.0 %, 52.0 % |

The flow since `4c3a00d` changes two more things. The detailed-route gate stops on any
global-route overflow, macro-edge cells included, and has not run yet. The ECO's late slew step
puts buf_12 repeaters at most 300 um apart from the driver to the centre of the loads, and the
ECO extracts its routes once more and repairs a setup miss by sizing (`a84ca8f`). Run route-12
took that ECO, the antenna stage, finish and GDS from route-11's routed database
(runs/route-12.rst). On the flow's own extraction, which matched sign-off on route-11, setup
ends at -0.022 ns (10 endpoints) and 2 pins at 1.03 and 1.01 ns, so both misses remain, smaller.
No sign-off run was made on route-12.

Run route-13 took the ECO of `c641ea0` on route-11's routed database (runs/route-13.rst). Its
late step runs in rounds on its own extraction of its routes. A driver that is not a strong
buffer gets its first buf_12 beside it, and the repeaters are kept out of the macros. On that
extraction setup ended at +0.018 ns in func at ss, with no pin above 0.95 ns, so both of
route-12's misses are gone there. The antenna stage then stopped with DRT-1010 on 158 wires.
The ECO's last extraction, in its own session, had reordered them, as a test on route-11's
database confirmed. Since `ef1afe1` the ECO extracts in a session of its own on a copy of its
database. Run route-14 repeated that ECO with the files of `ef1afe1`,
then ran the antenna stage, finish, GDS and the ss timing view (runs/route-14.rst). The antenna
stage routed with no DRT-1010 and ended with 0 nets and 0 markers. On the flow's own extraction
the finished block has setup +0.018 ns in func at ss and no slew, capacitance or fanout
violator at ss, and hold +0.053 ns at ff. Those are the flow's figures only. No sign-off run,
own check or tt view was made on route-14, so route-11's misses stay open until `make signoff` decides them.

Open, each with its figure in signoff/pending: route-11's setup and slew misses (slack,
electrical), the own clock check at tt (clock_check), the clock tree's aim of about half of
route-5's insertion delay with a spread under 0.5 ns (clock_tree, three changes of the tree
tried and dropped), the router's own result at the SRAM pins before its repair
(detailed_route) and the CI time (ci_time).

## Targets and results

Every figure in this table comes from run route-9 (the files of commit `ba023f3`), its stage
reports (runs/route-9/reports.txt), its `make signoff` run (runs/route-9/signoff_log.txt,
runs/signoff.csv) and the own checks in it, unless the run column says otherwise. Route-9 keeps
route-8's routes and ECO and route-6's placement, tree and global route. The commits from
`ba023f3` to `1ee259b` change the pending rows, the records and the documents only, and the later
ones change the flow for route-10, route-11 and the next run, whose figures stand under the status. runs/runs.rst has the
table of runs.

| target | specification | measured | run |
|---|---|---|---|
| core clock at ss_100C_1v60, placed | 12.475 ns (80.16 MHz) | WNS +1.614 ns, TNS 0 (ideal clocks, estimated parasitics) | route-5 (same placement) |
| core clock after the tree | 12.475 ns | WNS +0.209 ns at ss, hold +0.097 ns at ff (estimated parasitics) | route-6 (same tree) |
| half-cycle SRAM reads, placed | 2.0 ns of setup slack | 3.367 ns | route-5 (same placement) |
| clock tree, clk at ss after the tree | (aim: half of route-5's insertion delay, spread under 0.5 ns) | insertion mean 5.117 ns (route-5: 6.079), spread 0.977 ns (1.156); aim missed | route-6 (same tree) |
| global route after the tree | no overflow | 10, and 11 at the end of the repair stage, all in router cells with tracks; open | route-6 (same global route) |
| timing at global route, before the detailed route | setup within 1 ns and 10 ns TNS, hold within 0.1 ns (the flow's gate) | func: setup -0.182 ns at ss (TNS -0.84 ns), hold +0.051 ns at ff | route-6 (same global route) |
| routed timing, sign-off | setup and hold met in both modes at every corner | met: setup +0.058 ns, hold +0.068 ns, every item of the slack check passes (45 of 45) | route-9 |
| detailed route | no violation | 210 router markers after the routing stage, 198 of them met4 detours at the SRAM pin stubs; after the pin access repair 1 along the SRAM edges, and 0 after the ECO, the antenna stage and their repairs; the sign-off routing check finds no violation, open or short | route-8 routing stage, route-9 |
| antennas | none | passed: 86 nets after the detailed route, 2 after the ECO's three diode rounds, 0 after the antenna stage gave the two gates larger drives (buf_2 to buf_6 and buf_16) | route-9 |
| slew | at most 1 ns | passed, worst 0.979 ns at ss, at the scan enable of a station-3 register (route-8: 0.944 ns elsewhere; route-7: 16 pins over) | route-9 |
| capacitance | within the Liberty limits | passed, worst 24.78 fF against 27.56 fF at an SRAM output | route-9 |
| clock-pin slew | at most 150 ps at tt | passed at the register clock pins (sign-off); 213 tree buffer and diode pins above it (own clock check, open) | route-9 |
| port skew | 0.5 ns with macros | passed | route-9 |
| SRAM input slew (own clock check) | 0.5 ns at ss, the macro view's default limit | passed, worst 0.419 ns | route-9 |
| standard cells | planned 36,000, corrected to about 75,000 | 75,362 synthesized (72,047 without buffers and ties); 125,960 on the finished block (1,203,973 um2), with the diodes, the tree (2,892 clock gates, about 9,400 clock buffers) and the repair and hold cells | route-9 |
| seed rate, sustained workload | at least 100% of crossings | 100% | route-9 sign-off run (bench) |
| seed-to-trigger latency | at most 32 cycles | 24 cycles | route-9 sign-off run (bench) |
| IHP netlist setup at slow_1p08V_125C | met | WNS +3.570 ns, with the scope in runs/ihp-reference.rst (wire-load model, ideal clocks, setup only) | ihp-sta report of the unchanged IHP netlist, which route-9's `make signoff` found up to date |
| IHP netlist checks | bench, gate simulation, equivalence, rtl, structure, crossings | all pass in `make ihp-signoff`; the layout, timing and deck checks are not run for a reference that is never laid out | route-9 `make signoff` |
| stream match, IHP against sky130 | same words, same cycles | 1,400 trigger words over 2,799 cycles matched on the routed netlist | route-9 |
| scan flush on the routed netlist | every chain shifts through | 8 chains, 2,467 shifts | route-9 |
| mutants | 26 of 30, 14 of 20 | passed | route-9 sign-off run |
| coverage | 90% lines and branches | passed | route-9 sign-off run |
| outline | 3:2, 45% starting utilization; die at most 6,869,400 um2 | 3210 x 2140 um = 6,869,400 um2, 45.0% | route-9 |
| IR drop, power | 3% per rail | passed, 1.14% on VPWR and 1.16% on VGND (static, 152 source points at the met5 strap ends); power estimated at 194.5 mW | route-9 |
| equivalence, final to synthesized netlist; bench on the final netlist | proved; passes | passed; passed | route-9 |
| RTL to final netlist | every register's next state equal | passed (2 of 47,800 compare points rest on 20,000 random cycles, as the check notes) | route-9 |
| utilization | 45% starting | 45.0% starting, 55.0% final, 31.6% of cells over the area left by macros and halos | route-9 |
| LVS | clean | clean (10 of 10 items) | route-9 |
| DRC | clean | the deck's 236 rules pass; density not checked, SRAMs black boxes to the deck | route-9 |
| hand-off views | build and read back | built by `make views` and read back, 103 items pass; the timing models carry no derates (runs/views-route9.rst has the comparison) | route-9 |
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
trials of the tree stage, one on `6f14c66` in 44.5 minutes at low priority beside route-10's ECO, and one on `1c9d59b`
in 32.6 minutes at the lowest priority beside route-11's ECO and sign-off run.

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
  changed once at `bc00b48` with its reason), testbench with twelve runs, both figures meeting
  their goals, mutants and coverage above their bars, coverage in CI;
- constraints for `func` and `shift` (sky130) and `func` (IHP), synthesis of both kits, IHP setup
  with its scope stated (runs/ihp-reference.rst), and the IHP reference's netlist checks;
- every stage of the flow from synthesis through the ECO, the antenna stage, fill and GDS, run by
  `make` on the block (route-6 to route-14);
- global-route overflow: none at any point of route-11's repair stage, and the detailed-route
  gate now stops on any overflow (applied to the stored maps, it passes route-11's and stops on
  route-10's 7 macro-edge cells; the stage has not run under it);
- sign-off: SIGNOFF PASS from `make signoff` and from `signoff run --release` on route-9
  (runs/route-9.rst), with routed timing met in both modes at every corner, no antenna
  violation, and the routing, DRC, LVS, electrical, IR-drop, rtl, equivalence, gate simulation
  and crossing checks passing;
- the own checks other than the clock check: floorplan, scan, scan flush and stream match on
  the routed netlist, four-state, utilization, IHP setup, SRAM input slew under 0.5 ns at ss;
- the hand-off views and their read-back (`make views`, runs/views-route9.rst), and the
  integration notes (doc/integration.rst, route-9 figures);
- release 1.0: commit `46beca1` (doc/plan.rst, Release).

Open (each with its figure in signoff/pending):

- route-11's `make signoff` fails on slack (setup -0.057 ns in func at ss, 8 endpoints) and
  electrical (2 pins at up to 1.100 ns at ss), both behind the ECO's late slew buffers. Route-14
  (`ef1afe1`) ends at setup +0.018 ns with no slew violator at ss on the flow's own extraction.
  It has no sign-off run yet, and its setup margin is thin;
- the own clock check fails on route-11 at tt only, with 397 tree pins above 150 ps (worst
  0.332 ns); at ss and ff it passes, with the port registers within +0.243 ns of the mean and the
  SRAM input slew at 0.444 ns (route-10: +0.438 ns and 0.541 ns);
- the clock tree misses its aim: route-11's finished tree has a mean of 4.339 ns and a spread of
  0.764 ns at ss (route-6: 4.941 and 1.256 ns routed), against about 3.0 ns and 0.5 ns; three
  changes against the tt slew were tried at the tree stage and dropped, the last a buffer
  distance of 100 um, which took the mean to 7.747 ns (runs/tree-trials-1.rst,
  runs/route-10.rst, runs/route-11.rst); halving the delay needs a wider distribution than the
  tree builder's binary H-tree;
- the router itself still leaves its met4 detours at the SRAM pin stubs (208 markers after
  route-11's routing stage), which the repair stage removes; R11 holds for the repaired route
  only;
- CI takes 33 to 48 minutes (32.6 minutes on `1c9d59b`), over the 20-minute aim; placement
  bounds it, and more threads do not (26.8 minutes at 8 threads against 29.6 at 4). Stopping
  CI after global placement, with scan stitching moved ahead of detailed placement, would save
  about 6 minutes and needs a rebuild from placement; it was not done.

Not checked: DRC density (the flow places no fill metal), and the inside of the SRAMs, which the
deck and LVS read as black boxes. The margins are thin in two places: setup at ss is +0.058 ns and
the worst slew at ss is 0.979 ns against 1 ns.
