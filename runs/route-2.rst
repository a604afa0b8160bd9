Runs route-2 and route-3: global route, antennas, repair and detailed route
=========================================================================

The runs that took the clock-tree database cts-3 (commit ``0cb9cb3``) through the global route,
antenna repair and timing repair to the detailed route. Figures are from the stage reports
(``build/puffin_tof/reports/``) and the tools' own log lines; runs named "scratch" were made in
a copy of the checkout from the database named, with the one change given, and are not
reproduced by ``make``.

route-2: repair, then antennas (commit ``4dbe5d7`` plus the change below)
------------------------------------------------------------------------

Change from route-1: no second full route after repair; every incremental route of the stage
keeps two overflow rounds (``grt::set_congestion_iterations 2``).

- Why two rounds: in route-1 the antenna repair's incremental reroutes each ran all 50
  overflow rounds (twenty reroutes in 40 minutes, 2 minutes each), since the overflow at the
  macro pins in cells with no track can never clear. A first try with 15 rounds for the full
  route was dropped: a scratch route with 8 rounds left 107 overflow, 50 rounds leave 11.
- Full route: 11 overflow (all on met2, in cells with no track), 15 minutes.
- Repair (flow SDC, global-route parasitics): setup -1.112 to about -0.04 ns at ss (RSZ-0062,
  four endpoints), hold -0.438 to +0.056 ns at ff; the incremental route of the repairs left
  14 overflow.
- Antennas, five rounds: 2,565, 759, 403, 271 and 136 violations; 1,064 jumpers and 21,778
  diodes. The rounds took minutes instead of the 40-plus of route-1.
- After antennas: flow setup -0.915 ns at ss, hold +0.052 ns at ff; 25 overflow in cells with
  tracks. Func mode: setup -0.654 ns at ss, hold +0.007 ns at ff.
- The stage's gate rejected the database (overflow over 10, setup under -0.3 ns).

Diagnosis: the diodes' load came after timing repair. Fix: antennas first, then repair.

route-3a: antennas, then repair, in one session (uncommitted, between ``01289a1`` and ``5de7cdc``)
--------------------------------------------------------------------------------------------------

Same route (11 overflow); antennas as in route-2 (setup at ss -1.112 to -1.303 ns with the
diodes in). ``repair_design`` then stopped at once with ``[ERROR EST-0104] inconsistent
parasitics state``. Fix (commit ``5de7cdc``): the stage is split. ``flow/global_route.tcl``
routes, repairs antennas and writes ``5_1_global_route.odb``; ``flow/global_route_repair.tcl``
reads it in a session of its own and repairs timing.

route-3: split stages (commit ``5de7cdc``)
-----------------------------------------

- ``global_route`` (14 min 47 s of routing): 11 overflow; antennas in five rounds, 2,609, 806,
  447, 287 and 137 violations, 1,079 jumpers and 23,138 diodes; 19 overflow in cells with
  tracks after them, 0 in cells with none.
- ``global_route_repair``: from setup -1.297 ns at ss and hold -0.367 ns at ff (flow SDC),
  repair_design fixed 439 slew and 8 capacitance violations (340 buffers, 277 resized);
  repair_timing took 423 setup endpoints to flow setup +0.028 ns at ss (RSZ-0062 on the
  rest of its margin) and 230 hold endpoints to +0.090 ns at ff with 209 hold buffers.
  Func mode: setup -0.279 ns at ss, hold +0.066 ns at ss and -0.001 ns at ff.
- The router's congestion table after the incremental route of the repairs read 1,958
  overflow, against met1 usage of 5.4 %: after reading the routes from the database its map
  holds only the 872 nets it routed again. The gate first read that figure and rejected the
  database; it now reads the 19 that the routing stage left (commit ``5de7cdc``). The database
  itself is what the stage writes before its gate.

The SRAM pin edges in the detailed route
----------------------------------------

dr-2 (scratch, grt-3c, five passes, 8 threads, ``-output_drc``): 52,697, 19,721, 17,741, 2,690,
871 and 816 violations. Every one of the 816 lies at the west or east edge of a macro
(x = 102.15, 518.69, 985.47, 1402.01, 1654.59, 2071.13, 2275.43, 2691.97 um): met4 spacing
351, met4 non-sufficient metal 124, met4 shorts 73, met3 spacing 142, met3 shorts 119, and a
few on met1. 677 name a macro as one source.

Cause: the macros stand rotated (R90, R270), so the met4 pins of the SRAM's south and north
edges (``din0``, ``dout0``, ``dout1``, ``wmask0``, two address bits of each port) become
horizontal stubs 1.06 um long and 0.38 um tall on the macro's west and east edges, in a strip
0.62 um wide between the edge and the macro's met3 and met4 obstruction. The router reached
them with vertical met4 wires inside that strip, on the track 0.43 um in from the edge, 0.04
um from the obstruction (spacing rule 0.3 um). Decoded from the route of
``station[3].u_station.port0_data[23]``: met3 at y = 294.10 um to x = 101.66 um, via3, met4
across the edge to x = 102.58 um, then met4 up the strip to the pin at y = 295.27 to 295.65 um.
The met3 misses are the via3 landings in the same strip.

dr-3 (scratch, grt-3c, two passes): met4 blockages over the strip with a window of 0.35 um
round each met4 pin. After two passes the edges' met4 violations fell from 824 (dr-2 after
two passes: 531 spacing, 124 non-sufficient metal, 169 shorts) to 58, and met3 rose from
1,222 to 2,073 in all: the router then dropped its via3 on the pins inside the strip. The flow
(``flow/macro_edges.tcl``, commit ``5de7cdc``) blocks met3 over the whole strip as well, so
that each stub is reached from outside the macro, and removes the blockages before the
database is written. R11 (no pin-access errors at the macro pins) rests on the flow's own
detailed route below.

route-3: detailed route to the router's iteration 12 (commit ``5de7cdc``)
-------------------------------------------------------------------------

Pin access 3 minutes; the passes read 60,408, 28,637, 26,121, 6,616, 4,180, 3,962, 3,891,
3,891, 3,829, 3,781, 3,750, 3,632 and 3,532 violations, at 8 to 10 minutes for each of the first
four passes and the last three, which ran on one thread, and 1 to 2 minutes for the others. The
stage was stopped in its first antenna round (235 nets, 264 pins; 962 diodes), since each round
routes again; ``flow/route.tcl`` now ends at iteration 5 and leaves antennas to the ECO stage
(commit ``6a69b36``). Its router report (3,532 markers) was kept and read:

- 1,200 markers name one of the edge blockages (wires routed through the blocked strip; they
  are not layout errors once the blockages are removed, and mark where the router found no
  other way);
- of the other 2,332, 1,037 are met3 spacing and shorts at the macro edges and 422 more within
  60 um of them: blocking met3 over the strip pushed the via3 landings and met3 jogs against
  the macro's met3 obstruction, which dr-3 (met4 alone) had shown less of;
- about 480 are met1 and met2 shorts inside the macros, 60 um and more from their edges
  (x = 1,124 um in ``station[1]``'s macro, x = 1,752 to 1,900 um in ``queue[2]``'s): wires
  routed across the macros' met1 and met2 obstruction. These follow the guides of the 872
  nets that the repair stage routed again incrementally after reading the database, whose
  map, as its 1,958 overflow showed, no longer held the other nets or, it seems, the macros'
  blockages.

So the edge blockages did not cure the pin edges (2,332 real markers against dr-2's 816), and
the repair stage's incremental route after a read gives wrong guides. Both are open
(signoff/pending). What the next start should try, from these figures: no blockages, or met4
alone; the repair in the routing session, with the EST-0104 stop avoided (repair before the
antennas, as in route-2, and a second timing repair in the same session after them), so that
the incremental route sees the whole map.

route-3: the routed block, filled, and its sign-off run
-------------------------------------------------------

``make route`` at commit ``6a69b36`` routed the repaired global route to the router's iteration
5: 60,408, 28,637, 26,121, 6,616, 4,180 and 3,962 markers (43 minutes), 232 nets over an
antenna rule. Of the 3,962, 1,250 name an edge blockage; of the other 2,712, 1,413 lie at the
macro edges, 896 within 60 um of them and 403 further away. The database was filled, written
and streamed in a copy of the checkout by ``flow/finish.tcl`` and ``flow/gds.py`` (the ECO stage
was not run, for time): 417,092 fill cells; 111,359 standard cells without fill and taps,
977,166 um2; 932,447 via instances read from the DEF. The picture is ``route-3/layout.png``,
report excerpts ``route-3/reports.txt``.

The first sign-off run stopped at once in its netlist checks: the final netlist held a wire
and a cell of one name (``clk_trunk_0``, the clock trunk's buffer and its net), which Yosys does
not read. ``flow/finish.tcl`` now renames such nets (10 renamed; commit ``51a6697``), and the
run was started again at 11:39 UTC with ``-j 12 --record``. The lock was not compared in the
copy (no lock beside it); ``signoff lock`` passes on the commit. What it had reported at
landing is in ``route-3/signoff_log.txt``. Failed, with their figures in signoff/pending:

- slack: setup -0.163 ns at ss (3 endpoints, ``evi_data`` into ``u_event_bus.stage1_q``),
  output setup -1.074 ns (28 of 190 ``evo_data`` outputs), hold -0.009 ns at tt (one scan-in
  pin). Cause: no ECO on extracted parasitics yet; the event bus's port registers sit near the
  middle of the band, not at the edges.
- electrical: 882 pins over 1 ns of slew at ss, all of the worst on scan-enable pins
  (``SCE`` of ``u_event_bus.bus_out`` registers, 2.41 ns). Cause: the flow repairs to the
  Liberty's limit; the specification's 1 ns is not set in the flow SDC.
- antenna: 232 nets (worst ratio 457.8 against 400). Cause: the repair after the detailed
  route belongs to the ECO stage, which has not run.
- clocks: register clock-pin slew 215 ps at tt against 150 ps (61 pins). The own check
  (``scripts/check_clocks.tcl``, whose port lines stopped with STA-2204 on this block and were
  mended in commit ``45999ad``) counts 1,181 clock-network pins over 150 ps at tt, worst 1.299 ns
  at the input of the gated branch buffers of ``station[1]`` pairing entry 36: the gated
  branches' root nets, long after routing. Insertion 3.43 ns mean at tt, SRAM clock pins within
  0.19 ns of their registers, port registers within 0.29 ns of the mean (all passed).
- rtl: 58 registers (29 bits each of ``u_fit.u_solver.difference_num`` and ``difference_den``)
  whose next state differs between the RTL and the synthesized netlist, 2 undecided. Not yet
  diagnosed; ``equiv`` (final against synthesized netlist) and ``gatesim`` (the bench on the
  final netlist) passed.

- routing: 4 of 14 items passed; short markers 614 on met1, 460 on met2, 506 on met3 and 61
  on met4, 615 met3 spacing markers (VGND, the macros' met3 supply pins at their edges, against
  nets routed through the edge strip while the blockages stood), and 87 shorts between nets.

- lvs: 8 of 10 items passed; 2,171 faults at the SRAMs' edges (wires touching a macro's inner
  met1: the wires on guides across the macros) and 19 shorts, one of them joining VPWR and VGND
  with a signal net near (716.45, 635.12) um.

Passed: design, size, bench, coverage, structure, equiv, crossings, mutants, placement,
gatesim, parasitics, corners, power, grid, macros, sdc, ir. Still running at landing: drc (the
kit's deck on two threads, started 11:56 UTC), and constrained, exceptions, levels, goals,
faults and record, so the run gave no verdict and ``runs/signoff.csv`` was not
written. Own checks on the filled database, in the same copy: the scan flush of the final netlist
passed (8 chains, 2,467 shifts); the stream match on the routed netlist could not run (no
model for the scan clock gate ``sky130_fd_sc_hd__sdlclkp_4`` in ``scripts/stream_match.sh``:
STREAM FAIL); the clock check failed at tt (slew, above) and at ss (``clk`` registers spread
over 3.04 ns around 6.14 ns of insertion, port registers up to +0.45 ns from the mean, two
SRAM ``clk0`` pins 0.31 and 0.33 ns from their registers, against 0.3 ns) and passed at ff.
Utilization (``scripts/utilization.tcl`` on the filled database): 45.0 % starting,
51.5 % final, 26.0 % of standard cells over the area left by macros and halos.
