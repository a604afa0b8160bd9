Puffin-TOF plan
===============

Puffin-TOF is the slow-particle time-of-flight trigger core of the muon-wall trigger ASIC. One core
serves one sector of the wall: four hodoscope stations of 64 scintillator bars, each bar read at
both ends, which makes 512 channels. The core turns end hits into bar hits, fits time against path
length for every track seed from the muon-chamber trigger, and sends one trigger word per seed with
the measured 1/beta. It also carries the readout block's event bus across its outline.

The design is written once in SystemVerilog and built for two kits. The IHP SG13G2 netlist is the
reference, synthesized and timed but not laid out again. The sky130hd block is laid out and signed
off. Only the memory and clock-gate wrappers differ between the kits.

This plan is the specification of the block. What is seen at the ports and in the registers is
given in the Puffin-TOF interface note, which is binding for the testbench and the reference model.

Targets
-------

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - core clock ``clk``
     - 80.16 MHz (12.475 ns), twice the bunch clock, at ss, 1.60 V, 100 C with OCV; hold also at ff
   * - uncertainty
     - 0.37 ns setup, 0.05 ns hold
   * - ring clock ``ring_clk``
     - 10 MHz, asynchronous to ``clk``
   * - modes
     - functional (``func``) and scan shift at 20 MHz (``shift``); full scan and clock gating
   * - input delay
     - hit lanes 5.0 ns, seeds 6.8 ns, event bus in 6.2 ns
   * - output delay
     - event bus out 5.6 ns, trigger word 5.6 ns, hit and seed ready as their inputs
   * - ring ports
     - 40 ns
   * - outline
     - rectangle, 3:2 wide east-west, 45% starting utilization
   * - layers
     - signals on met1 to met4, power grid on met4 and met5
   * - static IR drop
     - within 3% per rail, with 6 mW per SRAM macro
   * - latency
     - at most 32 core cycles from seed to trigger word without contention
   * - throughput
     - one seed per bunch crossing, sustained
   * - size
     - about 36,000 standard cells and eight 512x32 SRAMs

Data flow
---------

A bunch crossing lasts two core cycles (24.95 ns). Hits and seeds carry an 8-bit crossing tag, the
crossing number modulo 256.

.. list-table::
   :header-rows: 1

   * - unit
     - copies
     - module
     - job
   * - station front end
     - 4
     - ``tof_station``
     - hit input, calibration, pairing, bar builder, queue write
   * - queue
     - 4
     - ``tof_queue``
     - bar-hit queue of eight crossings, freshness and ageing
   * - fit engine
     - 1
     - ``tof_fit``
     - seed unit, ``FIT_LANES`` fit lanes, read schedule, solver, divider, threshold
   * - ring node
     - 1
     - ``tof_ring_node``
     - register ring in the ``ring_clk`` domain
   * - ring port and configuration
     - 1
     - ``tof_ring_port``, ``tof_config``
     - core side of the handshake, configuration registers
   * - event bus
     - 1
     - ``tof_event_bus``
     - two register stages, 136 bits
   * - time base
     - 1
     - ``tof_timebase``
     - run flag, lane phase, pending and queue ticks

Station front end
~~~~~~~~~~~~~~~~~

Each station has one hit lane with one 32-bit end-hit word per cycle. For an end hit accepted in
cycle c, the stages are:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - c+1
     - input register; channel-word address on constants port 1
   * - c+2
     - constants macro read, data after the falling edge
   * - c+3
     - read data register, ring-write bypass, walk product (8 x 5 bits)
   * - c+4
     - corrected time
   * - c+5
     - pairing: read-modify-write of the pending entry of the bar, pending tick
   * - c+6
     - end-time difference and sum
   * - c+7
     - difference times speed (16 x 8 bits)
   * - c+8
     - position, clamped to 8 bits
   * - c+9
     - path-table address on constants port 0
   * - c+10
     - constants macro read
   * - c+11
     - read data register
   * - c+12
     - knot difference times fraction (17 x 6 bits)
   * - c+13
     - path length
   * - c+14
     - queue write and freshness update

The pending table is 64 entries of 27 bits in flip-flops, each entry behind its own clock gate. The
read-modify-write of an entry fits in one cycle, so two ends of one bar in consecutive cycles need
no bypass and are taken in order.

The ring and the bar builder share constants port 0, and the ring goes first. In a ring cycle the
stages up to c+9 hold and the later stages take a bubble, so no hit is lost or repeated and
``hit<s>_ready`` is low for that cycle. While the early stages hold, port 1 is given the address of
the held c+2 stage, and its read data register does not load, so the held hit reads its channel word
again at the next edge.

Queue, freshness and ageing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The queue macro holds bar hits at address ``{tag[2:0], bar}``: eight crossing slots of 64 bars.
Per slot the queue unit keeps an owner tag, a live bit and an aged bit, and per entry a valid bit
(8 x 64 flip-flops, one clock gate per slot). A write claims a slot for a newer tag, joins the owner
with an equal tag, and is dropped whole for an older tag. The drop matters because the pending
table keeps an end for up to 128 crossings, so a late partner can form a bar hit after a newer
crossing has taken the slot.

Tags wrap every 256 crossings and a bar can be quiet that long, so state ages by local time. A tick
marks every valid entry or live slot as aged and empties those that were already aged, and a
write clears the mark. Pending entries take a tick every 128 cycles and live 129 to 256 cycles
(64 to 128 crossings). The lower bound covers the widest legal spacing of two ends, 129 cycles in
a crossing that hits all 128 channels of a station with two ring accesses among them, and the
upper bound is half the tag wrap. Queue slots take a tick every 64 cycles and live 32 to 64
crossings, well beyond the eight-crossing queue window. Both ticks come from one counter of 7 bits
in the time base.

Seeds and fit lanes
~~~~~~~~~~~~~~~~~~~

The seed unit holds up to two seeds and hands the oldest to the lowest-numbered free lane, at most
one per cycle. A lane reads its four stations in the four cycles after its dispatch and takes its
next seed in the cycle of its fourth read. In cycle t, lane k reads station (t + k) mod 4, so no two
lanes read one queue in a cycle and any start cycle works. Two lanes take a seed every two cycles,
which is one per crossing.

The queue read data is registered beside the macro and then carried one full cycle to the lanes.
A lane forms L*t and L*L in two stages and updates its five sums once per station in consecutive
cycles. The sum update for consecutive stations of one track is fixed at one cycle.

Solver, divider and threshold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One solver pipeline is shared by the lanes. Its first two stages form the four products of the
numerator ``n*SLT - SL*ST`` and the denominator ``n*SLL - SL*SL``, and the third takes the
differences and the divider's operand multiples. The lanes finish in different cycles because
their dispatches do, so the solver takes one track per cycle without arbitration.

The divider is radix 4 with precomputed multiples, eight stages with one subtract depth each, for a
16-bit quotient in 4.12 fixed point. The range cases (negative slope, quotient of 16 or more) and
the no-fit cases are decided beside it. The threshold stage compares the quotient with THR_LO and
THR_HI and registers the trigger word.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - seed register
     - 1
   * - dispatch
     - 1
   * - four reads
     - 4
   * - macro read data register
     - 1
   * - transport to the lanes
     - 1
   * - products
     - 2
   * - last sum
     - 1
   * - solver
     - 3
   * - divider
     - 8
   * - threshold and output register
     - 1
   * - total
     - 23

The trigger word of an uncontended seed accepted in cycle c is on ``trg_data`` in cycle c+24,
within the 32 cycles allowed.

Event bus
~~~~~~~~~

The readout block's event bus (128 data and 8 sideband bits) crosses the outline west to east with
its two pipeline stages inside. The two registers have no enable and no reset, so the bus is exactly
two cycles pin to pin and a core reset never drops or alters a word.

Register ring
~~~~~~~~~~~~~

The ring node runs on ``ring_clk``. It forwards every byte with a fixed latency of 16 ring cycles
and executes frames addressed to it by hop count. Accesses reach the core over a four-phase
request and acknowledge handshake with two-flop synchronizers (``tof_sync``) on request and
acknowledge. Address, command and write data are held stable from before the request until the
acknowledge, and the read data from before the acknowledge until the next read. These holding
registers have no reset, so a reset of one domain never changes what the other domain is about
to sample. The frame format, the turnaround and the status codes are in the interface note.

Memories
--------

Eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros (683.1 x 416.5 um in R0, port 0 read-write,
port 1 read-only, read data after the falling edge, typical Liberty only). On IHP the wrapper uses
``RM_IHPSG13_2P_512x32_c2_bm_bist`` with its BIST inputs tied off and ``A_DLY`` and ``B_DLY`` tied
to 1. Both wrappers give a read latency of one cycle.

.. list-table::
   :header-rows: 1

   * - memory
     - port 0 (read-write)
     - port 1 (read)
     - contents
   * - constants C0 to C3
     - ring reads and writes, path-table reads
     - calibration
     - channel words, path-length table
   * - queue Q0 to Q3
     - bar-builder writes
     - fit lanes
     - bar hits, eight crossings of 64 bars

Rules for every memory:

- read data is registered before any logic;
- the macros' read-during-write is never used. Same-address cases are resolved by bypass registers,
  as the interface note states for the queue and for a ring write against a calibration read;
- half-cycle read paths keep 2.0 ns of setup slack at the slow corner, because the macro has a
  typical timing model only;
- the write enable, chip select and address of a port whose words outlive a reset change only at
  rising ``clk`` edges, since ``rst_n`` can assert at any point of a cycle. Constants port 0 is
  selected for the ring by ``ring_access``, a register without a reset behind the cleared
  ``ring_access_next``. A core reset inside a ring write therefore lets the write complete at its
  closing edge, and one in the cycle before stops the access. The queue macros' port 0 is driven
  from cleared registers and can corrupt a word when the reset asserts, but a core reset empties
  every queue slot, so their contents never matter.

The sky130 macro's read path starts at the falling edge (6.24 ns) and its clock-to-data is at most
0.53 ns in the typical model, or 0.58 ns with the 10% derate. The read data register beside the
macro then has about 5 ns of slack, which covers the 2.0 ns margin.

Clocks, resets and test
-----------------------

- ``clk`` has a period of 12.475 ns and ``ring_clk`` 100 ns, asynchronous to each other. In
  ``shift`` both run at 50 ns with ``scan_en`` and ``test_mode`` at 1.
- Clock gates come only from ``tof_clock_gate`` (sky130 ``sky130_fd_sc_hd__sdlclkp_1``, IHP
  ``sg13g2_slgcp_1``), with the test enable from ``scan_en``. Gated groups are each pending-table
  entry, each queue slot's valid bits, each fit lane's sums, the solver and divider stages by
  valid, and the ring and configuration registers.
- Each reset asserts asynchronously and is released through a two-flop reset synchronizer in its
  own domain, bypassed by ``test_mode``. The minimum lengths and what each reset does alone are in
  the interface note (Resets).
- Full scan covers every flip-flop except the first stages of synchronizers. There are eight
  chains, and no chain mixes clocks, so the ``ring_clk`` domain has its own chain. Scan flip-flops
  are swapped in before placement, so their area and delay count from the start, and the chains
  are stitched by location after placement.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - scheme
   * - ring request
     - ``ring_clk`` to ``clk``
     - two-flop synchronizer
   * - acknowledge
     - ``clk`` to ``ring_clk``
     - two-flop synchronizer
   * - command, address, write data
     - ``ring_clk`` to ``clk``
     - held stable under the request
   * - read data
     - ``clk`` to ``ring_clk``
     - held stable under the acknowledge
   * - ``rst_n``, ``ring_rst_n``
     - asynchronous
     - reset synchronizer

The held buses are bounded by ``set_max_delay -ignore_clock_latency`` at one ``clk`` period, so
they settle before the synchronized strobe is used, with ``set_false_path -hold``.

Timing budgets
--------------

Port budgets are the specification's and count from the mean clock arrival at the registers, in
``func`` only. Port drivers are ``sky130_fd_sc_hd__buf_4`` (IHP ``sg13g2_buf_4``) and output loads
10 fF.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - input delay (ns)
     - output delay (ns)
     - left for the core (ns)
   * - hit lanes
     - west
     - 5.0
     - 5.0
     - 7.1 to the input register, 7.1 from ``hit<s>_ready``
   * - seeds
     - north
     - 6.8
     - 6.8
     - 5.3 either way
   * - event bus in
     - west
     - 6.2
     - 
     - 5.9 to stage 1
   * - event bus out
     - east
     - 
     - 5.6
     - 6.5 from stage 2
   * - trigger word
     - east
     - 
     - 5.6
     - 6.5 from the output register
   * - ring
     - south
     - 40
     - 40
     - 60 in the ``ring_clk`` domain

The figures left for the core subtract the 0.37 ns setup uncertainty from the period. Every port
of the list is registered at the boundary, so the budgets carry only wire and buffer delay. The
seed interface has the least room, which is why the seed pins sit on the north edge right above
the seed unit.

The scan ports are timed in ``shift`` only, at 20 ns in and out of the 50 ns period, because the
tester drives them over a short path and a chain's clock is known only after stitching.

Inside the core, the long wires are the queue reads, which run from the macros' read data
registers through the gap between the Q columns to the fit lanes in the middle band. They have a
full cycle of their own (the transport stage). The path from a station's queue-write registers to
its queue macro and the read addresses from the lanes to the macros each cross about half of the
die within one cycle.

The IHP reference is timed on its synthesized netlist only, by OpenSTA in ``func`` at
slow_1p08V_125C. Its standard cells and its SRAM use the kit's slow views (for the SRAM a
characterized slow view, not a typical one). The clocks are ideal, with no latency and no skew,
and the clock gates pass them with no delay. The uncertainty (0.37 ns setup, 0.05 ns hold) and
the derates of 1.05 late and 0.95 early on every cell and net are the sky130 block's, and wires
follow the Liberty's 30k wire-load model. This figure covers setup only. It leaves out
placement, routing, extracted parasitics, clock trees, hold, the other corners and the
electrical limits, since the reference is never laid out (run record "IHP reference: netlist checks
and setup timing", Setup timing).

Size
----

The first estimate was about 45,500 cells, against the planned 36,000. The first full synthesis
for sky130 (flat, delay-mapped, ``FIT_LANES`` = 2) gave 75,461 cells, the eight SRAMs included,
and 72,155 without buffers and ties. The IHP reference gave 73,828 cells, or 67,148 without
buffers. Both have 15,681 flip-flops and 309 clock gates.

.. list-table::
   :header-rows: 1

   * - unit
     - estimate
     - synthesized (sky130 cells)
   * - station front ends
     - 4 x 7,000
     - 4 x 6,400
   * - queues with freshness and ageing
     - 4 x 1,300
     - 4 x 1,900
   * - fit engine: seed unit, lanes, read schedule
     - 500 + 2 x 2,500
     - 900 + 2 x 5,600
   * - solver and divider
     - 5,000
     - 7,700 + 14,600
   * - ring, configuration, time base
     - 1,500
     - 700
   * - event bus
     - 300
     - 272

The unit figures come from synthesis of each unit alone, so they add up to less than the flat
count, which includes the buffers of the whole design. The divider is the largest gap. Its eight
radix-4 stages each hold three 36-bit subtractors for the precomputed multiples, and every stage
carries the divisor and its multiples forward.

``FIT_LANES`` is chosen from 2 and 3, the lane counts that sustain one seed per crossing. Three
lanes add about 6,000 cells (41,400 for the fit engine against 35,400), so 2 is the nearer to
36,000 and is the design's value. The planned size is corrected to about 75,000 standard cells.
The design is neither padded nor cut to meet the first plan. The locked cell figure of 72,000
is twice the first plan, and the sign-off size check allows 1.5 times that figure, 108,000, so
the synthesized count lies within its bar.

RTL freeze
----------

The RTL was frozen at commit ``d57dd19``. Coverage (100% of lines, 99.5% of branches) and the
mutant scores were measured on it. A later change to the RTL needs a reason from a report, a review
or a failing test, written in its commit message. Two changes have been made since:

- ``bc00b48`` (``tof_solver``): the carry registers of the solver's two carry-save trees hold only
  the bits whose next state is not constant; a constant function finds the others, which the RTL
  assigns as constants. Reason: the rtl check of the full sign-off run of route-4 found 58
  registers whose next state differs between the RTL and the netlist, since synthesis replaces
  registers with a constant next state by that constant and the check keeps the RTL's registers
  with a free start state. The bench, the four-state check and coverage pass on the changed RTL,
  and the rtl check passes on its synthesized netlist.
- ``2b09e23`` (``tof_timebase``, ``puffin_tof``, ``tof_station``, ``tof_ring_port``): pending
  entries take a tick every 128 cycles, and ``ring_access`` has no reset (Queue freshness and
  ageing, Memories). Reason: with a tick every 64 cycles, a pending end lived only 65 to 128
  cycles, so a crossing that hits all 128 channels of a station lost bar hits. A core reset just
  before the edge that ends a ring write could also switch the constants macro's select inputs
  inside the cycle and write another word. The ageing case and the SRAM model's reset check in
  the reset_mid case fail on the RTL before the change and pass on it.

``rtl/`` is unchanged from ``2b09e23`` on.

Release
-------

Release 1.0 is commit ``46beca1``. Its flow files are those of ``ba023f3``, and it builds the
block of run route-9 from the RTL before ``2b09e23``. From clean checkouts of it, the
``signoff run`` of ``make signoff`` gave SIGNOFF PASS with 29 checks passed, and ``signoff run
--release`` gave SIGNOFF PASS with 30 checks passed. The project's own clock check fails on that
block, with the figures listed as pending, so release 1.0 is not signed off.

Floorplan
---------

The outline is a 3:2 rectangle, wide east-west. The 45% starting utilization counts the
synthesized standard cells and the eight macros over the core. The core sits 40 um inside the
die, so the die height H follows from (1.5 H - 80) (H - 80) = (cells + macros) / 0.45, rounded
up to an even micron.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - synthesized standard cells
     - 623,661 um2
   * - eight macros
     - 2,276,308 um2
   * - core needed at 45%
     - 6,444,374 um2
   * - die
     - 3210.00 um east-west x 2140.00 um north-south
   * - die_area_um2
     - 6,869,400
   * - core
     - 3129.84 um x 2059.04 um, from 40.02, 40.80 to 3169.86, 2099.84 um
   * - core area
     - 6,444,466 um2 (45.0% starting utilization)

This is the block's outline, stated at RTL freeze. The figures come from the synthesized netlist
of the RTL at ``bc00b48`` (run route-5; synth-1's netlist of ``d57dd19`` had 623,599 um2 and gave
the same die and core), and ``flow/floorplan.tcl`` recomputes them from the netlist it is given,
so a later netlist would move the outline with its cell area.

Macros
~~~~~~

Four macros stacked in R0 would leave about 330 um of core height for five channels, too little
for the event bus and the pin escapes. The macros therefore stand rotated (416.5 um wide,
683.1 um tall) in two rows, with a middle band between the rows for all west-to-east traffic.

::

   north: seeds, above the capture gap between Q0 and Q1
   +---+------+----------+------+---------+------+-------+------+----------+
   |   |  C0  | front    |  C1  | station |  Q0  |capture|  Q1  |          |
   |   |MXR90 | ends     | R90  |   gap   |MXR90 |  gap  | R90  |          |
   |   +------+          +------+         +------+       +------+  east    |
   |   middle band: hit and event-bus inputs, event bus stages, seed unit, |
   |   fit lanes, solver, divider, threshold                      strip    |
   |   +------+          +------+         +------+       +------+          |
   |   |  C3  |          |  C2  |         |  Q2  |       |  Q3  |          |
   |   | R270 |          | R90  |         | R270 |       | R90  |          |
   +---+------+----------+------+---------+------+-------+------+----------+
   west: hit0 to hit3 and evi in the middle band, station 0 northmost
   east: evo in the middle band, trg; south: clocks, resets, ring, scan

.. list-table::
   :header-rows: 1

   * - column or channel
     - width (um)
     - reason
   * - west channel
     - 62
     - rows for the port 0 registers of C0 and C3, whose din0 and dout0 face west
   * - C0, C3
     - 416.5
     - MXR90 (C0) and R270 (C3), dout1 toward the front ends
   * - front-end strip
     - 467
     - the four front ends; half empty at 520 um in the first global route
   * - C1, C2
     - 416.5
     - R90, dout1 toward the front ends
   * - station gap
     - 253
     - queue writes and ring accesses from the front ends, the heaviest vertical traffic
   * - Q0, Q2
     - 416.5
     - MXR90 (Q0) and R270 (Q2), dout1 toward the capture gap
   * - capture gap
     - 204
     - queue read data registers, and the read data running to the lanes
   * - Q1, Q3
     - 416.5
     - R90, dout1 toward the capture gap
   * - east strip
     - 478
     - trigger output and event bus out

The macro rows sit at 42.31 um and 1413.19 um, which leaves a middle band of 687.8 um. The channel
widths come from the congestion map of the first global route, where the station and capture
gaps carried the heaviest vertical traffic at 150 and 100 um while the front-end strip stayed
half empty. Every macro origin lies 0.15 um past a multiple of 0.68 um, which puts the centre of
every met3 and met4 signal pin on a met3 track (984 of 984 pins). Each column is then moved by
whole met3 pitches so that both side edges of its macros leave as much of their 6.9 um
global-route cells free as they can. Each row is moved the same way until the edge that faces the
middle band covers as close to 0.8 um of its router cell as it can (0.91 um for the lower row,
1.31 um for the upper): after the first clock tree, the lower row's top edge at 45.03 um covered
3.6 um of its cells, which kept half their tracks while every pin on that edge counted in them,
and global route overflowed there. Rows are cut round each macro with a 10 um halo, and row
pieces under 14 um are dropped.

C0 and Q0 stand in MXR90, which is R270 mirrored north to south, where the architecture's
Floorplan section draws R270 for the whole west column. They are then the east-west mirrors of
C1 and Q1: clk0, csb0, web0 and addr0[2] to addr0[8] face the middle band, as on C1, Q1, C3 and
Q2, and csb1 and addr1[2] to addr1[6] take the north edge, as on C1 and Q1. In R270 port 0 lay on
the north edge, in router cells that the macro covers by 5.59 of their 6.9 um, and all 10
global-route overflows of route-6 to route-9 stood at those pins (among them Q0's clk0 and csb0,
1.4 um apart). A trial from the floorplan on with the mirror gave no overflow. The mirror keeps
dout1 on the east side and din0 and dout0 on the west side, and every signal pin stays on a met3
track.

Pins and event bus
~~~~~~~~~~~~~~~~~~

Pins are placed by edge and interface: hit lanes and event bus in on the west edge within the
middle band, event bus out and trigger word on the east edge, seeds on the north edge above the
capture gap, and clocks, resets, ring and scan on the south edge. The event bus runs on met3
through the middle band, and the placement script holds its first stage near one third and its
second near two thirds of the core width.

Power grid
~~~~~~~~~~

- met1 rails on every row;
- met4 vertical straps 1.6 um wide at a 27.14 um pitch over the standard-cell areas and gaps,
  stopped at the macro halos, because the macros' met4 obstruction covers most of their area;
- met5 horizontal straps 1.6 um wide at a 27.2 um pitch across the whole core, joined to each
  macro's met4 ring stripes;
- the chip feeds the block at the west and east ends of the met5 straps, which is what the
  sign-off configuration gives as its power sources.

The static drop budget is 3% of 1.60 V, 48 mV per rail. The macros draw 6 mW each.

Clock trees
~~~~~~~~~~~

Each tree is built by ``flow/cts.tcl`` from the floorplan:

- ``clk`` enters at the south-centre pin in the station gap. A trunk of clkbuf_16 no more than
  250 um apart takes it north to the middle of the band between the macro rows, where the
  tree builder's H-tree starts. ``ring_clk`` gets a trunk of its own to the centre of its 204
  registers and a separate tree.
- The 309 clock gates are moved to the centre of their registers and sized to sdlclkp_4; the
  tree builder balances their subtrees against the free registers.
- The SRAM clock pins are taken off the clock net while the tree is built, so that the SRAMs
  get no macro tree of their own. Each is then driven by a clkbuf_8 beside the pin, fed from the
  ungated net of the tree whose predicted arrival is closest to the mean arrival of the
  registers that launch that port's address and control or capture its read data.
- A clock pin left with more than 0.20 ns of slew at ss (about 0.13 ns at tt; sign-off allows
  0.15 ns at tt) gets a buffer of its own beside it.
- The SDC is read again once the tree is built, so that the port budgets count from the mean
  clock arrival, and setup and hold are repaired: hold with 0.1 ns of margin at ff.

``scripts/check_clocks.tcl`` measures, in each mode and at ss, ff and tt on the extracted layout,
the insertion delay and spread of each clock, the registers on port paths and each SRAM clock
pin against the mean arrival (300 ps), and the clock-pin slew at tt.

Routing layers
~~~~~~~~~~~~~~

Signals use met1 to met4. The power grid uses met4 and met5, and met5 otherwise belongs to the
chip.
