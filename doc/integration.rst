Puffin-TOF integration notes
============================

Puffin-TOF is delivered to the chip as a hard block on sky130hd: a routed, filled layout of
3210 x 2140 um with eight 512x32 SRAMs inside, clocked at 80.16 MHz. These notes give what the
chip team needs to place it, connect its pins and supplies, and time it at the top. The port
behaviour is given in Puffin-TOF interface, and the reasons behind the floorplan and the budgets
in Puffin-TOF plan (Floorplan, Timing budgets).

Figures measured on the layout come from run route-9, the layout of release 1.0, whose routed,
filled database is the one handed off (record of run views-route9). The current checkout builds
route-15 from the RTL of ``2b09e23``; its sign-off figures and open items are in Sign-off below.

Views
-----

``make views`` builds the hand-off set from the final database and reads every view back with
the tools named below. It fails if any read-back fails.

.. list-table::
   :header-rows: 1

   * - view
     - file under ``build/puffin_tof/``
     - read back with
   * - layout
     - ``6_final.gds``
     - KLayout: one top cell, extent, a label for every pin
   * - abstract
     - ``handoff/puffin_tof.lef``
     - OpenROAD with the sky130hd technology LEF, placed in an empty top
   * - timing models
     - ``handoff/puffin_tof_<mode>_<corner>.lib``
     - OpenSTA, every port timed in a top that wires it straight through
   * - netlist
     - ``6_final.v``, and ``handoff/puffin_tof_pg.v`` with supply pins
     - OpenROAD, linked against the kit's LEF and Liberty
   * - parasitics
     - ``6_final_<corner>.spef``
     - OpenSTA on the netlist, every loaded net annotated
   * - constraints
     - ``handoff/puffin_tof_<mode>_<corner>.sdc``
     - OpenSTA on the netlist and SPEF, slack equal to the block's own STA

Corners are ss_100C_1v60 (``ss``), tt_025C_1v80 (``tt``) and ff_n40C_1v95 (``ff``). Modes are
``func`` and ``shift``. Each model is written in a session that loads only its own corner's
Liberty. Both netlists leave out fill and tap cells and list exactly the same instances.

Outline and placement
---------------------

The block is a rectangle of 3210.00 um east-west by 2140.00 um north-south, origin at its
lower-left corner, class BLOCK. Its core sits from (40.02, 40.80) to (3169.86, 2099.84) um, so
no standard cell of the block lies within 40 um of the outline. The block is placed in R0,
because any other orientation moves pins off the edges the chip has planned for them.

We ask for a 10 um placement halo on every side. The pins are 1 um deep at the outline and the
chip's router needs room to reach them on met2 and met3 without crossing other cells' pins. The
read-back cuts the rows of an empty top round the block with this halo.

Pins
----

Signal pins are single rectangles on the outline, met3 (1.00 x 0.30 um) on the west and east
edges and met2 (0.14 x 1.00 um) on the north and south edges. Positions are the pin rectangles'
extent along their edge in the abstract (route-9).

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - position (um)
   * - west
     - met3
     - ``hit3_*``, ``hit2_*``, ``evi_side``, ``evi_data``, ``hit1_*``, ``hit0_*``, south to north
     - y 754.99 to 1383.61
   * - east
     - met3
     - ``trg_valid``, ``trg_data``, ``evo_side``, ``evo_data``, south to north
     - y 754.99 to 1383.61
   * - north
     - met2
     - ``seed_data``, ``seed_valid``, ``seed_ready``
     - x 2086.26 to 2260.28
   * - south
     - met2
     - ``ring_in_*``, ``ring_out_*``, ``ring_clk``, ``ring_rst_n``, ``clk``, ``rst_n``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, west to east
     - x 1416.96 to 1639.74

The west and east pins lie in the middle band between the two SRAM rows (y 725.41 to
1413.87 um), where the event bus and the hit lanes run. ``clk`` and ``ring_clk`` are clock pins
(USE CLOCK).

Metal use
~~~~~~~~~

- li1 and met1 to met4 are obstructed over the whole outline, less a cut round each pin of its
  layer's minimum spacing (0.14 um on met2, 0.30 um on met3). The chip routes over the block on
  met5 only.
- met5 carries nothing but the 152 supply straps, which are the supply pins ``VPWR`` (76) and
  ``VGND`` (76). They are 1.60 um wide, run east-west from x 40.02 to 3169.86 um, and leave
  8.26 to 13.02 um of met5 free between neighbours. The abstract has no met5 obstruction, so
  chip wires may cross the block on met5 between the straps, but must not connect to them
  other than as supplies.

Power
-----

The chip feeds both rails at the west and east ends of every met5 strap (x 40.82 and
3169.06 um, 152 points per rail). Inside, met4 straps at a 27.14 um pitch join the met5 straps
to the met1 rails, and each SRAM ring joins the met5 straps over it.

The block's static drop budget is 3% of 1.60 V, 48 mV per rail, counted from ideal supplies at
the strap ends with 6 mW per SRAM. The route-9 sign-off IR check took 20.6 mV on ``VPWR`` and
20.8 mV on ``VGND`` of it (1.14% and 1.16% of the 1.80 V that the check analysed). The drop of
the chip's own grid up to the strap ends is not in these figures and must be held by the chip.

Clocks
------

``clk`` (80.16 MHz, 12.475 ns) and ``ring_clk`` (10 MHz) are asynchronous to each other. Each
has its own tree inside the block. The chip delivers each to its pin only. The SRAM clock pins
are driven from the block's own tree.

Insertion delay from the pin to the registers, taken with an ideal edge at the pin, in route-9:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers
     - earliest (ns)
     - mean (ns)
     - latest (ns)
   * - ``clk``
     - ss
     - 15,477
     - 4.144
     - 4.623
     - 5.339
   * - ``clk``
     - tt
     - 15,477
     - 2.322
     - 2.593
     - 3.018
   * - ``clk``
     - ff
     - 15,477
     - 1.544
     - 1.725
     - 1.998
   * - ``ring_clk``
     - ss
     - 204
     - 1.749
     - 1.776
     - 1.860
   * - ``ring_clk``
     - tt
     - 204
     - 0.989
     - 1.002
     - 1.024
   * - ``ring_clk``
     - ff
     - 204
     - 0.661
     - 0.677
     - 0.686

The models carry the earliest and latest figures as the clock pins' clock-tree paths, so a
model must be used with the insertion delays of its own run. The chip's tree should balance the
block's clock pins against the chip registers that talk to the block, with the mean above as
the block's share of the insertion delay.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low. They assert asynchronously and are released
through a two-flop synchronizer in their own clock domain, bypassed when ``test_mode`` is 1.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - timing at the pin
   * - ``rst_n``
     - 2 ``clk`` cycles (25 ns)
     - pin to synchronizer within 12.475 ns inside the block; no hold check
   * - ``ring_rst_n``
     - 3 ``ring_clk`` cycles (300 ns)
     - as ``rst_n``

The models give each reset a setup arc to its clock only, since the hold check is false from an
asynchronous input. In ``shift`` the arcs reach every register through the bypass.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's registers. ``shift`` keeps the
functional budgets on every port but the scan ports. The budgets assume a
``sky130_fd_sc_hd__buf_4`` driving every input and 10 fF on every output.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - input delay (ns)
     - output delay (ns)
     - clock
   * - hit lanes
     - west
     - 5.0
     - 5.0
     - ``clk``
   * - seeds
     - north
     - 6.8
     - 6.8
     - ``clk``
   * - event bus in
     - west
     - 6.2
     -
     - ``clk``
   * - event bus out, trigger word
     - east
     -
     - 5.6
     - ``clk``
   * - ring
     - south
     - 40
     - 40
     - ``ring_clk``
   * - scan, ``func``
     - south
     - 5.0
     - 5.0
     - own chain's clock
   * - scan, ``shift``
     - south
     - 20.0
     - 20.0
     - own chain's clock

Every one of these ports is registered at the outline. At the top, a budget counts from the
time the clock reaches the block's pin plus the mean insertion delay of the same corner (see
Clocks). The hand-off SDC states the budgets against a register clock pin near that mean
(``-reference_pin``), so it applies to the block's netlist and SPEF only. The models need no
such reference, because their arcs count from the clock pin.

What the models hold
~~~~~~~~~~~~~~~~~~~~

The models hold setup and hold arcs on every timed input and a clock-to-output table against
load on every output, taken with port delays at 0 and no driving cell. ``seed_data[63:44]``
and ``trg_data[31]`` have no arc, because the interface ignores the first and ties the second
to 0. ``scan_en`` and ``test_mode`` have no arc in either mode, because both modes hold them by
case analysis. ``func`` and ``shift`` models differ only on the reset arcs.

The read-back compares each model with the block's own STA at the same corner on the extracted
SPEF (record of run views-route9, Model against the block). In route-9, without derates, the
models match the block's input setup and hold to the 0.001 ns of the reports, and give the
latest clock-to-output 0.005 to 0.055 ns late, which is on the safe side. Three limits of the
models follow from the comparison, and the chip must allow for each:

- The models carry no on-chip variation derate. In route-9 they are optimistic against the
  block's derated STA by up to 0.39 ns at ss (0.21 ns at tt, 0.14 ns at ff) on input setup and
  hold, and by up to 0.38 ns at ss on the latest clock-to-output.
- They keep the latest clock-to-output only. In route-9 the earliest output change comes up to
  0.05 ns before the model's figure without derates and up to 0.40 ns with them (ss), so a hold
  check at the top on a block output is optimistic by that much.
- Setup and hold values are scalars, taken with an ideal edge at the input, and do not follow
  the chip's driver slew.

Hold and the final setup margin on the block's ports should therefore be signed off on the
block's netlist and SPEF with the hand-off SDC, which the read-back shows to give the block's
own slack at every corner in both modes.

Event bus
---------

The event bus (``evi_data``, ``evi_side``, 136 bits) enters on the west edge and leaves as
``evo_data`` and ``evo_side`` on the east edge exactly two ``clk`` cycles later. Its two
register stages have no enable and no reset, so neither reset drops or alters a word. The first
stage stands about one third of the way across the core and the second about two thirds, so the
chip sees a registered input and a registered output with the budgets above. The bus carries no
valid of its own.

Scan
----

Full scan covers every flip-flop except the first stage of each synchronizer. The chains were
stitched by location after placement (route-9, which keeps route-5's stitched database):

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flip-flops
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``clk``
     - 2,210
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - ``clk``
     - 2,211
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - ``clk``
     - 2,211
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - ``clk``
     - 2,210
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``clk``
     - 2,211
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - ``clk``
     - 2,211
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``clk``
     - 2,211
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - 202

No chain mixes clocks and every chain shifts on the rising edge. In ``shift`` both clocks run at
50 ns with ``scan_en`` and ``test_mode`` at 1, and the tester takes 20 ns on each side of a scan
port. In functional operation ``scan_en`` and ``test_mode`` must be held at 0. The block's flow
times both test pins at 5 ns against ``clk`` and ``ring_clk`` for the capture cycle, and the
chip must time its own paths to them the same way, because the models give them no arc.

SRAMs
-----

The eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros have a typical Liberty view only. The
block's SDC derates their cell delays by 10% at every corner, and the SDC's 1.0 ns maximum
transition binds their address and mask pins in place of the 0.04 ns of their Liberty, which no
cell meets at ss. The block's internal setup and hold margins (route-9, the flow's STA of the
final layout: setup +0.058 ns at ss, hold +0.068 ns at ff) rest on that typical view, among them
the half-cycle read paths. The two worst paths themselves pass no SRAM pin.

No port figure rests on it. None of the port paths compared at any corner in route-9 passes
through an SRAM pin, on the data or the clock side (record of run views-route9).

Rebuilding
----------

From the repository root:

.. list-table::
   :header-rows: 1

   * - target
     - builds
   * - ``make gds``
     - the flow from synthesis to the filled database and GDS
   * - ``make final-views``
     - extraction, timing reports and the flow's own functional models at each corner
   * - ``make views``
     - the hand-off set above and its read-back
   * - ``make ihp-synth``, ``make ihp-sta``
     - the IHP SG13G2 reference netlist and its setup check

Each stage is redone only when the content of its inputs changes.

Sign-off
--------

The block is not signed off. Sign-off needs a ``signoff run`` with SIGNOFF PASS and every own
check of ``make signoff`` passing on the same run, and the own clock check fails on route-15,
the layout of the current RTL. Its ``make signoff`` (record of run route-15, Sign-off) gave
SIGNOFF PASS from ``signoff run`` with 29 checks, among them timing in both modes at every
corner (setup +0.184 ns in func at ss, hold +0.046 ns at ff), routing, antennas, DRC, LVS,
electrical, clocks and IR drop (1.16 %).

Release 1.0 builds route-9 from the RTL before ``2b09e23``, which lacks two changes of the
current RTL. Its pending entries live 65 to 128 cycles, so a crossing with more than 64 ends on
one station can lose bar hits, and a core reset just before the edge that ends a ring write can
corrupt a constants word other than the addressed one (Puffin-TOF plan, Memories). Its
``signoff run`` and its release run gave SIGNOFF PASS, and the own clock check fails on it, so it
is not signed off either (Puffin-TOF plan, Release).

The project's own checks leave these open on route-15:

- the own clock check fails at ss and tt. At ss the output port register of ``scan_out[4]``
  (``queue[2].u_queue.entry_q[28]_reg``, the last stage of scan chain 4) stands +0.423 ns from
  the ``clk`` mean against 0.3 ns, in ``func`` and ``shift``; at tt 432 clock-network pins are
  above 150 ps, worst 0.401 ns. The input port registers lie within +0.248 ns of the mean at ss,
  the SRAM clock pins pass against their registers at every corner, the SRAM inputs reach
  0.406 ns at ss against 0.5 ns, and the register clock pins pass sign-off's limit;
- the clock tree misses its aim of half of route-5's insertion delay and a spread under 0.5 ns.
  The own clock check, which times the routed block with its full SDC (input driver and
  derates), gives a ``clk`` mean of 4.426 ns at ss and a spread of 0.989 ns;
- the router leaves 201 markers at the end of its own detailed route, and the pin access repair
  leaves 11 along the SRAM edges; the ECO's pin access repair leaves none, and the finished block
  has no router marker.

The hold margin at ff is thin: +0.046 ns. The DRC deck's density rules are not checked, and the
deck sees the SRAMs as black boxes. The IHP reference is a synthesized netlist, never laid out,
and is held to its netlist-level checks only.
