# Puffin-TOF

Puffin-TOF is the slow-particle time-of-flight trigger core of a muon-wall trigger ASIC. One core
serves one sector: four hodoscope stations of 64 bars read at both ends. It calibrates and pairs
end hits into bar hits, fits time against path length for every track seed, and sends one 32-bit
trigger word per seed with the measured 1/beta. It also carries the readout block's 136-bit event
bus across its outline in exactly two cycles. It is configured over a 10 MHz register ring.

The block is built for sky130hd (laid out, to be signed off) and synthesized for IHP SG13G2 as the
reference, from the same SystemVerilog. It has about 75,000 standard cells and eight
512x32 SRAMs, and runs at 80.16 MHz.

![routed layout, run route-3](runs/route-3/layout.png)

**Status: not signed off.** The RTL is frozen (commit `d57dd19`). The flow now runs from
synthesis through placement, scan stitching, the clock tree, global routing with antenna and
timing repair, and detailed routing; the routed database was filled and streamed to GDS, and
a full `signoff run` read it (run route-3, runs/route-2.rst). The detailed route is dirty:
3,962 router markers after six passes, most at the rotated SRAMs' pin edges and some inside
the macros, where the repair stage's incremental route guided nets across them. The ECO stage
has not run on it. The full `signoff run` of that database had not finished at landing (its
DRC deck runs on two threads): of the checks that had reported, 17 passed, and slack,
electrical, antenna, clocks, rtl, routing and lvs failed (figures in signoff/pending and
runs/route-2.rst); drc and the project-level checks were still running, so there is no verdict
and no runs/signoff.csv yet.

## Targets and results

Placement, scan and CI figures come from commit `0cb9cb3` (CI passed again on `01289a1` in 41
minutes and on `51a6697` in 38); clock-tree figures from cts-3 (`0cb9cb3`); global-route, detailed-route and sign-off
figures from run route-3, built by `make` at commits `5de7cdc` (global route and repair) and
`6a69b36` (detailed route), then filled and streamed in a copy of the checkout by
`flow/finish.tcl` and `flow/gds.py` of commit `51a6697`. runs/runs.rst has the table of runs,
runs/route-1.rst and runs/route-2.rst the records. Synthesis, bench, mutant and coverage figures
are from the frozen RTL.

| target | specification | measured | run |
|---|---|---|---|
| core clock at ss_100C_1v60, placed | 12.475 ns (80.16 MHz) | WNS +0.579 ns, TNS 0 (ideal clocks, estimated parasitics) | place-3 |
| core clock after the tree | 12.475 ns | WNS +0.061 ns at ss, hold +0.098 ns at ff (estimated parasitics) | cts-3 |
| half-cycle SRAM reads, placed | 2.0 ns of setup slack | 3.354 ns | place-3 |
| global route after the tree | no overflow | 11 at macro pins in router cells with no track; 19 in cells with tracks after antenna repair; open | route-3 |
| timing at global route, after antennas and repair | setup within 0.3 ns, hold within 20 ps (the gate before detailed routing) | func: setup -0.279 ns at ss, hold -0.001 ns at ff | route-3 |
| detailed route | no violation | 3,962 router markers (1,250 against the edge blockages of that run, which are removed before writing); open | route-3 |
| antennas after detailed route | none | 232 nets (the ECO stage repairs them; not run) | route-3 |
| standard cells | planned 36,000, corrected to about 75,000 | 75,461 synthesized (72,155 without buffers and ties); 111,359 routed, with 23,138 antenna diodes and the tree, repair and hold cells | synth-1, route-3 |
| seed rate, sustained workload | at least 100% of crossings | 100% | bench |
| seed-to-trigger latency | at most 32 cycles | 24 cycles | bench |
| IHP netlist setup at slow_1p08V_125C | met | WNS +3.348 ns (wire-load model, ideal clocks) | synth-1 |
| stream match, IHP against sky130 | same words, same cycles | 1,400 words matched on the synthesized netlists; on the routed netlist the script cannot run (no model for the scan clock gate) | bench, route-3 |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | bench |
| coverage | 90% lines and branches | 100% lines, 99.5% branches (in CI) | bench |
| outline | 3:2, 45% starting utilization | 3210 x 2140 um die, 45.0% | place-3 |
| routed timing, sign-off (before ECO) | setup and hold met in both modes at every corner | setup -0.163 ns at ss, output setup -1.074 ns, hold -0.009 ns at tt; open | route-3 |
| slew | at most 1 ns | 882 pins over at ss (scan-enable pins of the event-bus registers, worst 2.41 ns); open | route-3 |
| clock-pin slew | at most 150 ps at tt | 215 ps (61 register clock pins); open | route-3 |
| antenna | no violation | 232 nets; open | route-3 |
| IR drop, power | 3% per rail | passed (static, 152 source points at the met5 strap ends) | route-3 |
| equivalence, final to synthesized netlist; bench on the final netlist | proved; passes | passed; passed | route-3 |
| RTL to synthesized netlist | every register's next state equal | 58 registers differ, 2 undecided; not yet diagnosed; open | route-3 |
| utilization | 45% starting | 45.0% starting, 51.5% final, 26.0% of cells over the area left by macros and halos | route-3 |
| routing (router rules, shorts) | clean | 4 of 14 items; 87 shorts between nets; open | route-3 |
| LVS | clean | 2,171 faults at the SRAM edges and 19 shorts (one joining VPWR and VGND); open | route-3 |
| DRC | clean | the run had not finished it at landing | route-3 |
## Test command

```
.ci/run
```

It runs `make ci`: the testbench, its coverage, its mutants and the four-state check on the RTL, synthesis for
both kits, the floorplan, power grid, placement and scan stitching, the floorplan and scan checks,
`signoff run --early` on the stitched database and on the IHP netlist, and the IHP setup check.

Other targets:

- `make gds` and `make final-views`: the flow to the routed, filled database, GDS, netlist,
  abstract LEF, and per corner the extracted SPEF, timing model and hand-off SDC; each stage
  writes its database under `build/puffin_tof/` and is redone only when its inputs' content
  changes;
- `make signoff`: everything from the committed files to GDS, then `signoff run` on the sky130
  configuration in full and on the IHP reference's netlist-level checks, and every own check
  (floorplan, scan, scan flush on the final netlist, four-state, stream match on the routed
  netlist, clock arrival and slew, utilization, IHP setup); it fails if any of them fails;
- `make groute` (congestion map of the placed design), `make scan-flush` (shift through every
  chain on the stitched netlist), `make stream-match`, `make bench`, `make coverage`,
  `make mutants`.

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
| `flow/` | synthesis and one OpenROAD script per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | plan, interface, design review |
| `runs/` | run table, run records and pictures |

## Closed and open

Closed:

- specification (doc/plan.rst, doc/interface.rst), reference model, RTL (frozen at `d57dd19`),
  testbench with twelve runs, both figures meeting their goals, mutants and coverage above
  their bars, coverage in CI;
- constraints for `func` and `shift` (sky130) and `func` (IHP), synthesis of both kits, IHP setup;
- floorplan, power grid, placement and scan stitching, with CI checks; the outline stated in the
  plan (Floorplan);
- clock tree with setup and hold met on estimated parasitics;
- the flow's stages through detailed routing, fill and GDS, each run at least once on the
  block (route-3); utilization measured on the filled database.

Open (each with its figure in signoff/pending):

- detailed route: 3,962 router markers after six passes (route-3). Three causes, read from the
  router's report: the rotated SRAMs' met4 pin stubs on their west and east edges (677 of 816
  markers in a scratch route without blockages; the met3 and met4 edge blockages of route-3 made
  that edge worse and are removed again); about 480 met1 and met2 shorts inside the macros on
  the guides of the 872 nets that the repair stage routed incrementally after reading the
  database; and the rest near the macro edges. R11 (no pin-access errors at macro pins) is not
  confirmed;
- the global route after the tree: 11 overflow at macro pins in router cells with no track
  (upper row, north edge), 19 in cells with tracks after antenna repair;
- the ECO stage and the hand-off views of the final layout; on the filled database the scan
  flush passed, the clock check failed at tt (clock-network slew) and ss (arrival spread) and
  passed at ff, and the stream match could not run (its script has no model for the scan clock
  gate);
- the full `signoff run` of the routed block: unfinished at landing (drc and the
  project-level checks); failed so far: slack, electrical, antenna, clocks, rtl, routing, lvs;
- the rtl check's 58 registers in the solver, whose next states differ between the RTL and the
  synthesized netlist: not yet diagnosed;
- CI takes about 41 minutes, over the 20-minute aim, mostly placement of 75,000 cells;
- the IHP reference is a synthesized netlist and is never laid out: `make ihp-signoff` runs its
  lock, design and size checks (passed) and its early sign-off of constraints (passed). A full
  `signoff run` of that configuration stops with "no files.odb" on every check that reads a
  routed database; those checks are not run for the reference.
