Puffin-TOF design review
========================

The plan was reviewed twice by readers who had no part in it and were given only the requirements
and the plan. They worked concrete cases through it and reported only faults they could show.
Each row gives the failing case, its severity, the fix or the reason for none, and the testbench
run (``+test=NAME``) or flow run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The first estimate is about 45,000 cells. Choosing ``FIT_LANES`` nearest 36,000 gives one
       lane, which takes one seed per four cycles, half the required seed rate.
     - serious
     - ``FIT_LANES`` is chosen from 2 and 3, the counts that sustain one seed per crossing. A
       remaining gap corrects the planned size in the plan.
     - ``workload`` (FIGURE ``seed_rate_pct``), first-synthesis cell count in runs/
   * - R2
     - An orphan end of bar 17 at crossing 40 pairs with an end of the same bar 256 crossings
       later, which carries the same tag. The queue has the same alias after 248 quiet crossings.
     - serious
     - Ageing by local time: a tick every 128 cycles ages pending entries and one every 64 cycles
       ages queue slots, and each empties those already aged. Pending entries live 64 to 128
       crossings and slots 32 to 64.
     - ``ageing``
   * - R3
     - A fit read and a bar-builder write of one queue word in one cycle, for different tags,
       returned the new crossing's word as present.
     - serious
     - The read takes the written word and reports it present only if the write's tag equals the
       seed's tag.
     - ``collision``
   * - R4
     - Four constants macros stacked in R0 use 1,666 of about 1,976 um of core height and leave
       no room for the event-bus channel and the pin escapes.
     - serious
     - Macros rotated to 417 x 683 um in two rows with a middle band for all west-to-east
       traffic; gaps sized from track counts.
     - first placement and global route; floorplan check in CI
   * - R5
     - met4 straps across the macros land in their met4 obstruction.
     - minor
     - met4 straps stop at the macro halos; met5 crosses the macros and joins their met4 rings.
     - power grid stage, sign-off grid check; unconnected-supply check in CI
   * - R6
     - A lane that is free only after its fourth read takes seeds every two cycles at two per
       five cycles.
     - minor
     - A lane takes its next dispatch in the cycle of its fourth read.
     - ``workload`` (``seed_ready`` never low in the steady window)
   * - R7
     - The solver had two stages in the text and three in the latency sum.
     - minor
     - Three stages throughout.
     - ``latency`` (FIGURE ``seed_latency_cycles``)
   * - R8
     - ``ring_clk`` drifts against ``clk``, so a ring write during the stream-match workload lands
       a cycle apart in the two netlists.
     - minor
     - All ring configuration ends before the first seed of that run.
     - ``workload``; stream match of the IHP and sky130 netlists
   * - R9
     - A frame whose first byte arrives in the first ring cycle after ring reset loses its head,
       and a later byte is taken as the hop count.
     - minor
     - The node ignores ``ring_in`` for four edges after release and drops a frame whose byte 0 it
       did not see.
     - ``reset_min``
   * - R10
     - A core reset during a pending ring write: the core, out of reset, sees the raised request
       and writes, while the ring has already answered with an error.
     - minor
     - The core's request detector leaves reset in the request-seen state; an error on a write
       means the outcome is unknown.
     - ``reset_min``, ``reset_mid``
   * - R11
     - Macros placed at 0.8 um above a multiple of 6.9 um never put their met3 pins on a track.
     - minor
     - Macro positions are chosen so that their met3 and met4 pins fall on tracks.
     - floorplan report of pin positions; first detailed route
   * - R12
     - The locked cell bar of 72,000 allows twice the planned 36,000.
     - serious (raised)
     - None: the bar is a ceiling, since synthesis settings alone move the count by half. The
       planned 36,000 is tracked in the plan and the README.
     - cell count in runs/ and the README
   * - R13
     - The event-bus channel cannot be kept clear of read traffic from the lower macros.
     - minor
     - The bus keeps its met3 tracks; vertical crossings on met2 and met4 are free.
     - first global route

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Tags 10 and 18 share slot 2. A late bar hit for crossing 10 pairs after crossing 18 has
       claimed the slot. An unconditional write marks it valid under owner 18, so a seed for
       crossing 18 fits a time from crossing 10.
     - serious
     - A bar hit whose tag is older than the live owner, modulo 256, is dropped whole: no write,
       no valid bit, no change of the aged bit and no read bypass.
     - ``collision``
   * - S2
     - A ring reset while the core samples a request clears the address and data it is about to
       use. A core reset after a read acknowledge clears the read data that the node samples.
     - serious
     - The address, write-data and read-data holding registers have no reset. The node loads
       address and data only while the handshake is idle, the core loads read data only when a
       read executes.
     - ``reset_min``
   * - S3
     - Ends of one bar from two crossings interleave (A10, A11, B10, B11) and no bar hit is formed.
     - minor
     - The interface note states the order that the deserializers guarantee: each lane's hits
       come in non-decreasing crossing order, so both ends of a crossing arrive before any end
       of a later one. One pending entry per bar then suffices. The outcome of a stream that
       breaks the order is defined by the same rule.
     - ``fitrange`` (interleaved ends)
   * - S4
     - Negative slopes and quotients beyond the range of 1/beta were undefined and could set the
       pass flag.
     - serious
     - 1/beta is unsigned 4.12. A negative slope gives 0 and a quotient of 16 or more gives
       0xFFFF, both with the ``range`` flag and the pass flag clear.
     - ``fitrange``

Review of the mirrored macros
-----------------------------

The change of C0 and Q0 from R270 to MXR90 (plan, Floorplan) was reviewed in the same way, with
the requirements, the plan, the floorplan scripts and the floorplan databases before and after
it. No serious fault was found. Pin sides, the met3 track grid (984 of 984 pins), the router
cells at the edges, the halo and row cut, the power grid over the macros and the floorplan check
were worked through without a fault.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The plan put the upper row at 1413.87 um with a band of 688.5 um and an upper band edge
       covering 0.63 um of its router cell, while the floorplan report gives 1413.19 um,
       687.8 um and 1.31 um. At 0.63 um the north edge would cover 6.27 um.
     - minor
     - The plan's figures follow the floorplan report.
     - floorplan report of route-10
   * - M2
     - The plan said that port 0 faces the band. addr0[0] and addr0[1] stay on the west face,
       and C2 and Q3 have port 1, not port 0, on their band edges.
     - minor
     - The plan names the pins that face the band and the macros they match.
     - floorplan check (orientation, dout1 side)
   * - M3
     - MXR90 puts csb1 and addr1[2] to addr1[6] into the same north-edge router cells, and C1
       and Q1 have pins there with no overflow, so capacity alone does not explain the
       overflows at port 0.
     - minor
     - The plan rests the change on the trial's zero overflow and names the pins where the
       overflows stood.
     - global-route gate (no detailed route with any overflow), route-10
   * - M4
     - The tree stage aims a buffer for a north-face SRAM input 12 um past the core's top edge,
       and the legalizer moves it into a side gap, 81 to 111 um from its pin for 10 of the 12
       north-face inputs of C0 and Q0 (152 to 203 um in R270, and C1 and Q1 already so).
     - minor
     - None in this run: the input slew and antenna checks judge those nets.
     - own clock check (SRAM input slew), sign-off antennas
   * - M5
     - The README and the overflow row still called the planned orientation R270.
     - minor
     - Both follow the plan once a routed run has the change.
     - route-10 record
