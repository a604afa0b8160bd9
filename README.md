# Puffin-TOF

Puffin-TOF is the slow-particle time-of-flight trigger core of a muon-wall trigger ASIC. One core
serves one sector: four hodoscope stations of 64 bars read at both ends. It calibrates and pairs
end hits into bar hits, fits time against path length for every track seed, and sends one 32-bit
trigger word per seed with the measured 1/beta. It also carries the readout block's 136-bit event
bus across its outline in exactly two cycles. It is configured over a 10 MHz register ring.

The block is built for sky130hd (laid out, to be signed off) and synthesized for IHP SG13G2 as the
reference, from the same SystemVerilog. It has about 75,000 standard cells and eight
512x32 SRAMs, and runs at 80.16 MHz.

![global-routed layout, run grt-3c](runs/route-1/layout.png)

**Status: not signed off.** The RTL is frozen (commit `d57dd19`). The flow runs from synthesis
through placement, scan stitching, the clock tree and global routing. The global-route stage
has not yet handed a database to detailed routing: after repair and a second full route, setup
read -0.564 ns at ss with global-route parasitics in the flow SDC, against the stage's gate of
-0.3 ns, and its antenna repair had not finished (runs/route-1.rst). The detailed route, ECO, GDS and the full sign-off run are stages of the flow
(`make signoff`) but have not run on this block, so no full `signoff run` exists.

## Targets and results

Placement, scan and CI figures come from commit `0cb9cb3`, built from a clean checkout by
`.ci/run` (40 minutes, all steps passed; `.ci/run` passed again on `2be75c7`, 41 minutes);
clock-tree and global-route figures come from the runs named, built by `make` from commits
`b0e726f` and `bc1e185`, whose flow files are those of the current commit. runs/runs.rst has
the table of runs, runs/route-1.rst the clock-tree and routing runs. Synthesis, bench, mutant and
coverage figures are from the frozen RTL.

| target | specification | measured | run |
|---|---|---|---|
| core clock at ss_100C_1v60, placed | 12.475 ns (80.16 MHz) | WNS +0.579 ns, TNS 0 (ideal clocks, estimated parasitics) | place-3 |
| core clock after the tree | 12.475 ns | WNS +0.061 ns at ss, hold +0.098 ns at ff (estimated parasitics) | cts-3 |
| half-cycle SRAM reads, placed | 2.0 ns of setup slack | 3.354 ns | place-3 |
| global route after the tree | no overflow | 11, all at macro pins in router cells with no track; open | grt-3c, route-1 |
| timing at global route, after repair and a second full route | setup within 0.3 ns, hold within 20 ps | setup -0.564 ns at ss, hold -0.296 ns at ff (flow SDC); open | route-1 |
| detailed route | no violation | not run on the flow's database; a scratch route of grt-3c stood at 791 violations on met3 and met4 after 12 passes, 855 after 19 | route-1 |
| standard cells | planned 36,000, corrected to about 75,000 | 75,461 (72,155 without buffers and ties) | synth-1 |
| seed rate, sustained workload | at least 100% of crossings | 100% | bench |
| seed-to-trigger latency | at most 32 cycles | 24 cycles | bench |
| IHP netlist setup at slow_1p08V_125C | met | WNS +3.348 ns (wire-load model, ideal clocks) | synth-1 |
| stream match, IHP against sky130 | same words, same cycles | 1,400 words matched on the synthesized netlists; routed netlist not yet made | bench |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | bench |
| coverage | 90% lines and branches | 100% lines, 99.5% branches (in CI) | bench |
| outline | 3:2, 45% starting utilization | 3210 x 2140 um die, 45.0% | place-3 |
| routed timing, IR drop, DRC, LVS, antenna | sign-off | not run yet | |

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
- clock tree with setup and hold met on estimated parasitics, and the global route after it with
  no overflow in router cells that have tracks.

Open:

- global route overflow of 11 at the upper macro row's north edge, and timing at global route
  after the second full route (signoff/pending); the next start repairs after the last full
  route and builds the tree with clock wires estimated on the layers they now route on;
- detailed route, ECO, fill, GDS and hand-off views: stages of the flow, not yet run on the
  flow's database; a scratch detailed route stopped near 790 violations on met3 and met4, not yet
  located;
- the full `signoff run` in both modes, IR drop, DRC and LVS, and `runs/signoff.csv`;
- the stream match, scan flush and clock check on the routed netlist;
- final utilization (scripts/utilization.tcl needs the final database);
- CI takes about 41 minutes, over the 20-minute aim, mostly placement of 75,000 cells;
- the IHP reference is a synthesized netlist and is never laid out: `make ihp-signoff` runs its
  lock, design and size checks (passed) and its early sign-off of constraints (passed). A full
  `signoff run` of that configuration stops with "no files.odb" on every check that reads a
  routed database; those checks are not run for the reference.
