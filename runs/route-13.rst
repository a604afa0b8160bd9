Run route-13: the ECO's late step in rounds on its own extraction
=================================================================

Route-13 runs the ECO again on route-11's routed database (``6_route.odb``, whose inputs did
not change), with the flow files of commit ``c641ea0``, by ``make gds final-views`` in a clone
at that commit. It answers route-12's two misses on the flow's own extraction: setup -0.022 ns
on the worst path through three late buf_12, and two pins at 1.01 and 1.03 ns at the inputs of
single late buffers (record of route-12). Excerpts are in ``route-13/reports.txt``.

Cause found in route-12's database
----------------------------------

A probe read route-12's finished block with its own ss extraction and listed each late
buffer with its driver, its input slew and the half-perimeter of its nets:

- The two slow pins, and two more at 0.74 and 0.99 ns, are single buf_12 at x = 529 um, the
  east edge of the west SRAM's box, each driven by an ``sdfxtp_4`` of
  ``station[0].u_station.ring_read_data`` at x = 80.5 um, about 450 um away round the
  macro. A buf_12 or buf_16 drove the same distance to 0.43 to 0.52 ns. The centre of those
  loads lay inside the SRAM, and the legalizer moved the buffer to the macro's edge.
- On the worst setup path, the first repeater was meant for x = 1838 um, inside an SRAM; the
  legalizer moved it 200 um back to 41 um from its buf_16 driver (``wire23474``), so the path
  passed three buf_12 where two would do.

Changes
-------

- A driver that is not a buffer of drive 8 or more gets its first buf_12 beside it.
- Repeaters stand at most 450 um apart (route-12: 300), a position inside a macro's box
  (halo included) moves to the box's nearest edge in the core before the buffer goes in, and
  a repeater within 100 um of the one before it or of the last is left out.
- The late step runs in rounds: each round extracts the ECO's routes at ss and times them in
  func. It stops when setup is at least 0.03 ns and no pin is above 0.95 ns. Otherwise it
  repairs setup by sizing on that extraction (margin 0.06 ns), sizes the drivers of slow pins,
  buffers the rest, legalizes and routes the changed nets again. Three rounds repair at most.
  The fourth extraction gives the ECO's closing figure at ss.

Results
-------

.. list-table:: route-13's late rounds (func at ss, the ECO's own extraction of its routes)
   :header-rows: 1

   * - round
     - setup at its start
     - pins above 0.95 ns
     - what it did
   * - 1
     - -0.099 ns
     - 103
     - sizing repair (3 cells) to +0.115 ns on that extraction; 5 drivers sized; 10 nets
       buffered with 6 repeaters; largest legalization move of a late buffer 23 um
   * - 2
     - -0.119 ns
     - 0
     - sizing repair (2 cells) to +0.032 ns; 4 nets routed again
   * - 3
     - +0.022 ns
     - 0
     - sizing repair found no move (RSZ-0062); nothing routed again
   * - 4
     - +0.018 ns
     - 0
     - closing figure

Both of route-12's misses are gone on the ECO's extraction: setup ends at +0.018 ns and no pin
stands above 0.95 ns. The four ``sdfxtp_4`` nets now get a buf_12 beside the register
(chains in ``route-13/reports.txt``). The worst setup path, at the enable of
``queue[3].u_queue.slot[7]``'s clock gate, passes two buf_12 instead of three. Sizing
repair could not improve it after round 2. Its margin at ss is thin: +0.018 ns. The
router ended with 0 markers. One net broke the antenna rule after the last route, left to the
antenna stage.

The antenna stage stopped
-------------------------

The antenna stage found that one net and resized its gate. Its detailed route then stopped at
the start of its first iteration: ``[ERROR DRT-1010] Unsupported non-orthogonal wire`` on 158
wires, among them clock leaf nets, SRAM clock and SRAM input nets, for example
``begin=(143.82, 725.22) end=(143.75, 725.9), layer met3 on net macro_clock_15_1``. The same
error came up in a fresh session on the ECO's database before its SRAM pin access repair,
with nothing changed. Neither the ECO's own routes nor a check of
every wire's consecutive points (decoder points, with branches restarted) found those shapes.
Route-11's antenna stage had routed on its ECO's database without the error, and that ECO
ended on a detailed route. Route-13's ECO ends on its fourth extraction in the same session,
which reorders each net's wire in the database, and the database is written after it.
Route-12's ECO also ended on an extraction, but its antenna stage found no net and did not
route.

A test confirmed the cause. Route-11's ECO database, which route-11's antenna stage had
routed without error, was read, extracted at ss and written again in one session, with no
other change. A detailed route on the written copy then stopped with the same 158 DRT-1010
lines, the same first net and coordinates included. The finish stage's comment already
records that an extraction drops the router's patches, and its database is written before
any extraction. The ECO's in-session extractions in route-12 and route-13 broke that rule.

The fix (commit ``ef1afe1``) extracts in a session of its own on a copy of the database
(``flow/eco_extract.tcl``), so that the ECO's database never holds an extractor's wires. The
same script run alone on route-11's ECO database wrote its SPEF and exited 0.

What was not run
----------------

The antenna stage, finish, GDS, the views and ``signoff run`` did not run on route-13's ECO,
since the antenna stage stopped. The ECO reports hold at ff on the routing stage's extraction
with no wire on the changed nets (+0.052 ns); no extraction at ff was made.
