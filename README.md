# Puffin-TOF

Puffin-TOF is the slow-particle time-of-flight trigger core of a muon-wall trigger ASIC. One core
serves one sector: four hodoscope stations of 64 bars read at both ends. It calibrates and pairs
end hits into bar hits, fits time against path length for every track seed, and sends one 32-bit
trigger word per seed with the measured 1/beta. It also carries the readout block's 136-bit event
bus across its outline in exactly two cycles. It is configured over a 10 MHz register ring.

The block is built for sky130hd (laid out, to be signed off) and synthesized for IHP SG13G2 as the
reference, from the same SystemVerilog. It has about 75,000 standard cells and eight
512x32 SRAMs, and runs at 80.16 MHz.

![routed layout, run route-5](runs/route-5/layout.png)

**Status: not signed off.** The RTL was frozen at `d57dd19` and changed once since, at
`bc00b48`, for the rtl check (doc/plan.rst, RTL freeze). Run route-5 builds the block from
synthesis to GDS by `make all` from the files of commit `e864fd7` (runs/route-5.rst), and a full
`signoff run --record` read the result. Its verdict is SIGNOFF FAIL: 23 checks passed, and
slack and drc failed only on their pending rows, which the clean results left with nothing to
cover. Setup and hold are met in both modes at every corner (setup +0.128 ns, hold +0.069 ns);
the DRC deck found no violation (density not checked, SRAMs black boxes); the rtl and LVS checks
pass. Both rows are removed, and `signoff run --only slack` on the same database then passed
(45 of 45 items); drc was not run again. Open, each with its figure in signoff/pending: slew
(121 pins over 1 ns at ss), antennas (12 nets), clock-pin slew (175 ps at tt on 21 pins), port
skew (0.656 ns at ss), and the router's markers against the SRAMs at their edges.

## Targets and results

Every figure in this table comes from run route-5 (the files of commit `e864fd7`; the commits
after it change only records, the README, the specification's text on the RTL freeze and signoff/pending), its stage reports
(runs/route-5/reports.txt) and its full sign-off run (runs/route-5/signoff_log.txt,
runs/signoff.csv), unless the run column says otherwise. CI passed on `baaa814` in 34 minutes and on `585d671` (same flow and
RTL) in 46 minutes, niced beside the run. runs/runs.rst has the table of runs.

| target | specification | measured | run |
|---|---|---|---|
| core clock at ss_100C_1v60, placed | 12.475 ns (80.16 MHz) | WNS +1.614 ns, TNS 0 (ideal clocks, estimated parasitics) | route-5 |
| core clock after the tree | 12.475 ns | WNS +0.066 ns at ss, hold +0.096 ns at ff (estimated parasitics) | route-5 |
| half-cycle SRAM reads, placed | 2.0 ns of setup slack | 3.367 ns | route-5 |
| global route after the tree | no overflow | 11 at macro pins in router cells with no track; 13 in cells with tracks at the end of the repair stage; open | route-5 |
| timing at global route, before the detailed route | setup within 1 ns and 10 ns TNS, hold within 0.1 ns (the flow's gate) | func: setup -0.059 ns at ss (TNS -0.11 ns), hold +0.063 ns at ff | route-5 |
| routed timing before the ECO (extracted) | met | func setup +0.082 ns at ss, hold +0.072 ns at ff (shift +0.035 ns) | route-5 |
| routed timing, sign-off | setup and hold met in both modes at every corner | met: setup +0.128 ns, hold +0.069 ns (every timing item of the slack check passes) | route-5 |
| detailed route | no violation | 211 router markers (208 at the SRAM edges), 408 after the ECO, all at the SRAM edges; open | route-5 |
| antennas | none | 103 nets after the detailed route, 12 after the ECO; open | route-5 |
| standard cells | planned 36,000, corrected to about 75,000 | 75,362 synthesized (72,047 without buffers and ties); 115,481 after the ECO, with the diodes and the tree, repair and hold cells | route-5 |
| seed rate, sustained workload | at least 100% of crossings | 100% | bench |
| seed-to-trigger latency | at most 32 cycles | 24 cycles | bench |
| IHP netlist setup at slow_1p08V_125C | met | WNS +3.570 ns (wire-load model, ideal clocks) | route-5 (IHP synthesis of `bc00b48`) |
| stream match, IHP against sky130 | same words, same cycles | 1,400 words matched on the routed netlist | route-5 |
| scan flush on the routed netlist | every chain shifts through | 8 chains, 2,467 shifts | route-5 |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | route-5 sign-off run |
| coverage | 90% lines and branches | 100% lines, 99.5% branches (in CI) | route-5 sign-off run |
| outline | 3:2, 45% starting utilization | 3210 x 2140 um die, 45.0% | route-5 |
| slew | at most 1 ns | 121 pins over at ss (19 at tt, 13 at ff), worst 4.22 ns behind a buffer that the ECO's repair inserted; open | route-5 |
| clock-pin slew | at most 150 ps at tt | 175 ps (21 register clock pins); open | route-5 |
| port skew | 0.5 ns with macros | 0.656 ns at ss (7 of 500 port registers); open | route-5 |
| IR drop, power | 3% per rail | passed (static, 152 source points at the met5 strap ends) | route-5 |
| equivalence, final to synthesized netlist; bench on the final netlist | proved; passes | passed; passed | route-5 |
| RTL to final netlist | every register's next state equal | passed (2 of 47,800 points rest on random cycles) | route-5 |
| utilization | 45% starting | 45.0% starting, 51.8% final, 26.4% of cells over the area left by macros and halos | route-5 |
| LVS | clean | clean | route-5 |
| DRC | clean | no violation (density not checked, SRAMs black boxes to the deck) | route-5 |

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

- specification (doc/plan.rst, doc/interface.rst), reference model, RTL (frozen at `d57dd19`,
  changed once at `bc00b48` with its reason), testbench with twelve runs, both figures meeting
  their goals, mutants and coverage above their bars, coverage in CI;
- constraints for `func` and `shift` (sky130) and `func` (IHP), synthesis of both kits, IHP setup;
- floorplan, power grid, placement and scan stitching, with CI checks; the outline stated in the
  plan (Floorplan);
- every stage of the flow from synthesis through the ECO, fill and GDS, run by `make` on the
  block (route-5); routed timing met in both modes at every corner; the rtl, equivalence, gate
  simulation, crossing, IR-drop and LVS checks pass; utilization measured on the filled database.

Open (each with its figure in signoff/pending):

- slew: 121 pins over 1 ns at ss. The worst net is behind a clkbuf_1 that the ECO stage's
  repair_design inserted while it timed the nets it changed with no wire (EST-0027); the ECO
  should size drivers only;
- antennas: 12 nets after the ECO's one repair round;
- clock-pin slew (175 ps at tt on 21 pins) and port skew (0.656 ns at ss on 7 of 500 port
  registers); the own clock check fails at ss and tt on port registers and three SRAM clock pins;
- the SRAM pin edges: 199 met4 spacing markers and 2 shorts in the sign-off routing check, 408
  router markers after the ECO's route; R11 (no pin-access errors at macro pins) is not confirmed;
  the DRC deck's density rules were not checked;
- the global route after the tree: 11 overflow at macro pins in router cells with no track;
- CI takes 34 to 46 minutes, over the 20-minute aim, mostly placement of 75,000 cells;
- the IHP reference is a synthesized netlist and is never laid out: `make ihp-signoff` runs its
  lock, design and size checks (passed) and its early sign-off of constraints (passed). A full
  `signoff run` of that configuration stops with "no files.odb" on every check that reads a
  routed database; those checks are not run for the reference.
