# Puffin-TOF

Puffin-TOF is the slow-particle time-of-flight trigger core of a muon-wall trigger ASIC. One core
serves one sector: four hodoscope stations of 64 bars read at both ends. It calibrates and pairs
end hits into bar hits, fits time against path length for every track seed, and sends one 32-bit
trigger word per seed with the measured 1/beta. It also carries the readout block's 136-bit event
bus across its outline in exactly two cycles. It is configured over a 10 MHz register ring.

The block is built for sky130hd (laid out, to be signed off) and synthesized for IHP SG13G2 as the
reference, from the same SystemVerilog. It has about 75,000 standard cells and eight
512x32 SRAMs, and runs at 80.16 MHz.

![routed layout, run route-4](runs/route-4/layout.png)

**Status: not signed off.** The RTL is frozen (commit `d57dd19`). Run route-4 takes the block
from the clock tree through global routing, antenna and timing repair, a second full global
route, detailed routing, the ECO stage, fill and GDS, all by `make` (runs/route-4.rst). The
detailed route ends with 207 router markers, 203 of them met4 spacing at the rotated SRAMs' pin
edges, and the routed block is LVS-clean. A full `signoff run` of the routed block before the
ECO stage (verdict SIGNOFF FAIL) passed 21 checks, left slack, electrical, antenna, clocks,
rtl, routing and drc open (figures in signoff/pending; DRC found 5 violations), and failed lvs
only on a pending row that the clean result made stale. The ECO stage's result
went through a partial run (slack, electrical, clocks, antenna, routing, lvs): setup -0.117 ns
at ss on one input path and -0.665 ns on 11 `evo_data` outputs, hold met, 1,046 pins over the
1 ns slew limit at ss, 34 antenna nets.

## Targets and results

Placement, scan and CI figures come from commit `0cb9cb3` (CI passed again on `a718735` in 43
minutes and on `5962dc9` in 36); clock-tree figures from cts-3 (`0cb9cb3`); global-route, detailed-route, ECO and
sign-off figures from run route-4, built by `make` at commits `a718735` (global route, repair,
detailed route) and `56578d2` (ECO, finish, GDS). The full sign-off run read the routed block
before the ECO, filled and streamed by `flow/finish.tcl` and `flow/gds.py` of `56578d2` in a
copy of the checkout. runs/runs.rst has the table of runs, runs/route-1.rst, runs/route-2.rst
and runs/route-4.rst the records. Synthesis, bench, mutant and coverage figures are from the
frozen RTL.

| target | specification | measured | run |
|---|---|---|---|
| core clock at ss_100C_1v60, placed | 12.475 ns (80.16 MHz) | WNS +0.579 ns, TNS 0 (ideal clocks, estimated parasitics) | place-3 |
| core clock after the tree | 12.475 ns | WNS +0.061 ns at ss, hold +0.098 ns at ff (estimated parasitics) | cts-3 |
| half-cycle SRAM reads, placed | 2.0 ns of setup slack | 3.354 ns | place-3 |
| global route after the tree | no overflow | 11 at macro pins in router cells with no track; 20 in cells with tracks at the end of the stage; open | route-4 |
| timing at global route, before the detailed route | setup within 1 ns and 10 ns TNS, hold within 0.1 ns (the flow's gate) | func: setup -0.885 ns at ss (12 endpoints, TNS -4.6 ns), hold -0.013 ns at ff | route-4 |
| detailed route | no violation | 207 router markers (203 met4 spacing at the SRAM edges), 406 after the ECO; open | route-4 |
| antennas | none | 202 nets after the detailed route, 34 after the ECO; open | route-4 |
| standard cells | planned 36,000, corrected to about 75,000 | 75,461 synthesized (72,155 without buffers and ties); 117,587 after the ECO, with the diodes and the tree, repair and hold cells | synth-1, route-4 |
| seed rate, sustained workload | at least 100% of crossings | 100% | bench |
| seed-to-trigger latency | at most 32 cycles | 24 cycles | bench |
| IHP netlist setup at slow_1p08V_125C | met | WNS +3.348 ns (wire-load model, ideal clocks) | synth-1 |
| stream match, IHP against sky130 | same words, same cycles | 1,400 words matched on the synthesized netlists and on the routed netlist | bench, route-4 |
| scan flush on the routed netlist | every chain shifts through | 8 chains, 2,467 shifts | route-4 |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | bench |
| coverage | 90% lines and branches | 100% lines, 99.5% branches (in CI) | bench |
| outline | 3:2, 45% starting utilization | 3210 x 2140 um die, 45.0% | place-3 |
| routed timing, sign-off | setup and hold met in both modes at every corner | after the ECO: setup -0.117 ns at ss, output setup -0.665 ns (11 outputs), hold met; open | route-4 |
| slew | at most 1 ns | after the ECO: 1,046 pins over at ss, worst 5.26 ns; open | route-4 |
| clock-pin slew | at most 150 ps at tt | 296 ps (62 register clock pins) after the ECO; open | route-4 |
| port skew | 0.5 ns with macros | 0.561 ns at ss (2 of 500 port registers) after the ECO; open | route-4 |
| IR drop, power | 3% per rail | passed (static, 152 source points at the met5 strap ends) | route-4 |
| equivalence, final to synthesized netlist; bench on the final netlist | proved; passes | passed; passed | route-4 |
| RTL to synthesized netlist | every register's next state equal | 58 registers differ (constant carry bits that synthesis removes), 2 undecided; open | route-4 |
| utilization | 45% starting | 45.0% starting, 51.7% final, 26.3% of cells over the area left by macros and halos (before the ECO) | route-4 |
| LVS | clean | clean before and after the ECO | route-4 |
| DRC | clean | 5 before the ECO (2 met1 spacing, 3 met4 spacing at one SRAM edge); density not checked, SRAMs black boxes; open | route-4 |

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
- every stage of the flow through the ECO, fill and GDS, run by `make` on the block (route-4);
  utilization measured on the filled database; LVS clean before and after the ECO; the guides of the
  repaired nets no longer cross the macros; the stream match runs on the routed netlist.

Open (each with its figure in signoff/pending):

- the SRAM pin edges: 203 met4 spacing markers after the detailed route, down from 677 with
  the rebuilt met4 tracks and the rotated via3 (flow/macro_tracks.tcl); R11 (no pin-access
  errors at macro pins) is not confirmed;
- timing after the ECO: setup -0.117 ns on one `evi_data` input and -0.665 ns on 11
  `evo_data` outputs, whose port registers stand near the middle of the band; 1,046 pins over
  the 1 ns slew limit at ss; 34 antenna nets;
- clock-pin slew (296 ps at tt) and port skew (0.561 ns at ss): the slow clock pins hang on the
  largest clock buffers and gates, so the tree must split their loads;
- the rtl check's 58 solver registers, whose next states differ because synthesis replaces
  constant carry bits by constants; an RTL change that registers only the non-constant bits is
  the fix, with the next synthesis;
- DRC: 5 violations before the ECO (2 met1 spacing, 3 met4 spacing at the Q1 and Q3 macros'
  east edge); the full `signoff run` of the ECO result and the hand-off views of the final
  layout;
- the global route after the tree: 11 overflow at macro pins in router cells with no track;
- CI takes 36 to 43 minutes, over the 20-minute aim, mostly placement of 75,000 cells;
- the IHP reference is a synthesized netlist and is never laid out: `make ihp-signoff` runs its
  lock, design and size checks (passed) and its early sign-off of constraints (passed). A full
  `signoff run` of that configuration stops with "no files.odb" on every check that reads a
  routed database; those checks are not run for the reference.
