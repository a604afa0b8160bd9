Puffin-TOF interface
====================

Puffin-TOF takes end hits from four hodoscope stations, pairs them into bar hits, and fits time
against path length for every track seed from the muon-chamber trigger. It answers each seed with
one trigger word that carries the measured 1/beta. It also carries the readout block's event bus
across its outline, and is configured over the detector's register ring.

This note gives what is seen at the ports and in the registers, in enough detail to build a
bit-exact model and a testbench from it. The pipeline behind it is described in the plan.

Conventions
-----------

- All core ports are synchronous to the rising edge of ``clk``. The ring ports are synchronous to
  the rising edge of ``ring_clk``.
- A valid/ready transfer takes place at a rising edge where both valid and ready are high. Valid
  does not wait for ready. Once raised, valid and data are held until the transfer.
- Cycle numbers count ``clk`` cycles. Cycle 0 is the first cycle after a core reset in which
  ``seed_ready`` is high. A transfer "in cycle c" is one at the rising edge that ends cycle c.
- A crossing lasts two cycles. Crossing tags are 8 bits, so tag arithmetic is modulo 256.
- Every ``_ready`` and ``_valid`` output, ``trg_data`` and ``ring_out_*`` come straight from
  flip-flops.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 80.16 MHz (12.475 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     - 
     - register ring clock, 10 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``hit<s>_data``
     - in
     - 32
     - clk
     - end-hit word of station s (s = 0 to 3)
   * - ``hit<s>_valid``
     - in
     - 1
     - clk
     - end hit offered
   * - ``hit<s>_ready``
     - out
     - 1
     - clk
     - end hit accepted
   * - ``seed_data``
     - in
     - 64
     - clk
     - track seed
   * - ``seed_valid``
     - in
     - 1
     - clk
     - seed offered
   * - ``seed_ready``
     - out
     - 1
     - clk
     - seed accepted
   * - ``trg_data``
     - out
     - 32
     - clk
     - trigger word
   * - ``trg_valid``
     - out
     - 1
     - clk
     - trigger word present; there is no ready
   * - ``evi_data``, ``evi_side``
     - in
     - 128, 8
     - clk
     - event bus in
   * - ``evo_data``, ``evo_side``
     - out
     - 128, 8
     - clk
     - event bus out
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - ring_clk
     - ring bytes from the previous node
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - ring_clk
     - ring bytes to the next node
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable; 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     - 
     - test mode, bypasses the reset synchronizers; 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - 
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - 
     - scan chain outputs; low in the RTL, connected when the chains are stitched

Event bus
---------

``evo_data`` and ``evo_side`` in cycle c+2 equal ``evi_data`` and ``evi_side`` in cycle c, in
every cycle. The two register stages have no enable and no reset, so neither reset drops or
alters a bus word. The bus carries no valid of its own; its sideband is opaque to the core.

End hits
--------

Each station s has one hit lane. Field positions in ``hit<s>_data``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:24
     - ``tag``
     - crossing tag
   * - 23:18
     - ``bar``
     - bar number, 0 to 63
   * - 17
     - ``end``
     - bar end, 0 or 1
   * - 16:12
     - ``tot``
     - time over threshold
   * - 11:0
     - ``time``
     - leading-edge time, unsigned, in time units

The link deserializers deliver each lane's hits in non-decreasing crossing order (modulo 256,
over less than 128 crossings), and offer the ends of one crossing back to back. Both ends of one
bar and crossing can arrive in either order, at most 129 cycles apart. That is the spacing in a
crossing that hits all 128 channels of the station, 127 cycles, with the at most two ring accesses
to the station that can fall among its ends (each access takes a frame, and frames start at
least ten ring cycles apart). A hit that breaks this order or this spacing is still handled by
the pairing rule below, and can lose a bar hit.

``hit<s>_ready`` is low while the core is in reset, and in each cycle in which the ring accesses
station s's constants memory, which is one cycle per access. It is high otherwise, so a low
``hit<s>_ready`` outside reset marks the cycle of a ring access.

Calibration
~~~~~~~~~~~

The channel word of (station s, ``bar``, ``end``) is word ``{end, bar}`` (0 to 127) of
constants memory s. Its fields are ``offset`` (bits 15:0, two's complement) and ``walk``
(bits 23:16, unsigned). Bits 31:24 are not used. The corrected time is, in 16-bit
arithmetic modulo 2**16::

    walk_term = (walk * (31 - tot)) >> 4
    t         = (time + offset - walk_term) mod 2**16

Pairing
~~~~~~~

Each station keeps one pending entry per bar: valid, aged, tag, end and corrected time. The
entries are empty after a core reset. A calibrated end (tag T, bar b, end E, time t) is taken
against entry b:

- If the entry is valid, holds the other end and has tag T, a bar hit (T, b, t0, t1) is formed,
  where t0 and t1 are the corrected times of end 0 and end 1. The entry becomes empty.
- Otherwise the entry is replaced by (valid, not aged, T, E, t), whatever it held.

Ends are taken in the order in which their lane accepted them. Two ends of one bar in
consecutive cycles behave exactly as if they were far apart. Note that a bar hit in one
crossing and a lone end in the next both pair correctly because of the arrival order above.

Bar hit
~~~~~~~

With ``speed`` the station's 8-bit speed field (register SPEED) and 16-bit two's complement
arithmetic for d. ``speed`` is unsigned (0x40 is 1.0)::

    d    = (t0 - t1) as a signed 16-bit value
    x    = (d * speed) >>> 6                      arithmetic shift
    p    = min(max(128 + x, 0), 255)              position along the bar, 8 bits
    seg  = p[7:6]
    frac = p[5:0]
    word = constants memory s, word {1, b, seg}   (256 + 4*b + seg)
    L0   = word[15:0]
    L1   = word[31:16]
    L    = (L0 + (((L1 - L0) * frac) >>> 6)) mod 2**16    L1 - L0 as a signed 17-bit value
    tm   = (t0 + t1) >> 1                         17-bit sum, 16-bit result

L is the path length from the interaction point, stored in time units (light travel time), so
the fitted slope is 1/beta. The queue word is ``{tm, L}`` (tm in bits 31:16).

Queue write
~~~~~~~~~~~

Each station's queue holds eight crossing slots of 64 bars. Slot ``tag[2:0]`` has an owner tag,
a live bit, an aged bit and 64 valid bits. A bar hit (T, b) meets slot ``T[2:0]`` as follows:

.. list-table::
   :header-rows: 1

   * - slot state
     - action
   * - not live, or live with (T - owner) mod 256 in 1 to 127
     - claim: owner = T, live, not aged, only valid bit b set; word written
   * - live with owner = T
     - valid bit b set, not aged; word written
   * - live with (T - owner) mod 256 in 128 to 255
     - dropped: nothing is written and no state changes

A dropped bar hit is a late hit for a crossing that a newer one has displaced. It is lost on
purpose: it can never be read back under the newer owner.

Timing of the front end
~~~~~~~~~~~~~~~~~~~~~~~

An end hit accepted in cycle c has its channel word read in cycle c+1, is taken against its
pending entry in cycle c+5, and a bar hit that it completes is written to the queue in cycle
c+14. A ring access to the station's constants memory holds every end that has not yet passed
its path-length read (c+9) for one cycle, so each such access delays the later steps of those
ends by one cycle. An end that is held right after its channel-word read has that read repeated
in the ring-access cycle, and the repeated read is the one that counts. These figures matter only
for the same-cycle cases below and for ageing.

Ageing
~~~~~~

A free-running age counter counts cycles from cycle 0. It gives two ticks, which act on every
station:

- in every cycle t with t mod 128 = 127, a pending tick: a valid pending entry that is aged
  becomes empty, and one that is not aged becomes aged;
- in every cycle t with t mod 64 = 63, a queue tick: a live queue slot that is aged stops being
  live, and one that is not aged becomes aged.

A pairing or queue write in a tick cycle acts on the state before the tick and wins over it for
the entry or slot that it touches. A dropped write touches no slot, so the tick acts on it as
without the write. A pending entry therefore lives at least 129 and at most 256 cycles after its
last write, and a queue slot at least 32 and at most 64 crossings.

The pairing takes ends in the order of their lane, in every cycle without a ring access to the
station, so two ends that arrive within the spacing of End hits are taken at most 129 cycles
apart and always pair. Ends taken further apart may be lost, depending on the tick phase, and
ends taken more than 256 cycles apart never pair. The longest pending life is 128 crossings,
half the tag wrap.

Track seeds
-----------

Field positions in ``seed_data``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - ``tag``
     - crossing tag of the track
   * - 15:8
     - ``id``
     - seed id, returned in the trigger word
   * - 19:16
     - ``mask``
     - station mask, bit s for station s
   * - 25:20, 31:26, 37:32, 43:38
     - ``bar0`` to ``bar3``
     - the bar named at each station
   * - 63:44
     - 
     - ignored

``seed_ready`` is low while the core is in reset, and while both seed holding registers are
full. It is low in a cycle that begins with both holding registers full, even if one of them is
dispatched in it. A seed offered once per crossing is never refused with two or three fit lanes.

Fit lanes
~~~~~~~~~

The core has ``FIT_LANES`` fit lanes (2 in this design). Seeds are taken in arrival order. A
seed accepted in cycle c is dispatched in cycle c+2 at the earliest, to the lowest-numbered lane
that is free in that cycle. A lane reads its four stations in the four cycles after its
dispatch, and is free again in the cycle of its fourth read. In cycle t, lane k reads station
(t + k) mod 4.

Station s is present in a track read in cycle t if all of these hold:

- ``mask`` bit s and ENABLE bit s are set;
- queue slot ``tag[2:0]`` is live with owner ``tag``;
- the slot's valid bit ``bar<s>`` is set,

all taken from the state at the start of cycle t. If the station's bar builder writes word
``{tag[2:0], bar<s>}`` in the same cycle t (a write that is not dropped), the read instead takes
the written word, and the station is present only if the write's tag equals the seed's tag (and
the mask and enable bits are set). A dropped write changes nothing.

Fit and 1/beta
~~~~~~~~~~~~~~

For each present station, with L and tm from its queue word::

    n   = number of present stations
    SL  = sum L        ST  = sum tm
    SLL = sum L*L      SLT = sum L*tm
    num = n*SLT - SL*ST
    den = n*SLL - SL*SL

All sums and products are exact integers (num and den fit in 40-bit two's complement).

.. list-table::
   :header-rows: 1

   * - case
     - ``beta_inv``
     - flags
   * - n < 2, or den = 0
     - 0
     - ``nofit``
   * - num < 0
     - 0
     - ``range``
   * - num >= 16 * den
     - 0xFFFF
     - ``range``
   * - otherwise
     - floor(num * 4096 / den)
     - none

``beta_inv`` is 1/beta as an unsigned 4.12 fixed-point value. ``pass`` is set only when neither
flag is set and THR_LO <= ``beta_inv`` <= THR_HI.

Trigger word
------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - seed ``id``
   * - 23:8
     - ``beta_inv``
   * - 27:24
     - ``used``: bit s set if station s was present
   * - 28
     - ``pass``
   * - 29
     - ``nofit``
   * - 30
     - ``range``
   * - 31
     - 0

Every accepted seed gives exactly one trigger word, in the order of dispatch, which is the order
of arrival. ``trg_valid`` is high for one cycle per word. ``trg_data`` is 0 when ``trg_valid``
is low.

Without contention, the trigger word of a seed accepted in cycle c is on ``trg_data`` in cycle
c+24. A seed that waits for a lane comes out later by the cycles it waited. Each fit lane and the
shared solver pipeline take one track per cycle, and two lanes never finish in one cycle, so the
solver never stalls.

Register ring
-------------

The ring node forwards every byte with a fixed latency of 16 ``ring_clk`` cycles: a byte on
``ring_in_data`` in ring cycle k leaves on ``ring_out_data`` in ring cycle k+16, with its valid.
Only the frames addressed to this node are changed. ``ring_out_data`` is free while
``ring_out_valid`` is low.

Frames
~~~~~~

A frame is nine bytes on consecutive ring cycles with ``ring_in_valid`` high, after at least one
cycle with ``ring_in_valid`` low.

.. list-table::
   :header-rows: 1

   * - byte
     - field
     - meaning
   * - 0
     - ``hop``
     - nodes to pass before the target; the node whose ``hop`` is 0 executes
   * - 1
     - ``cmd``
     - 0x01 write, 0x02 read
   * - 2, 3
     - ``addr``
     - register or memory address, most significant byte first
   * - 4 to 7
     - ``data``
     - write data, or the read data on the way out; most significant byte first
   * - 8
     - ``status``
     - 0x00 as sent; set by the executing node

A frame with a nonzero ``hop`` leaves with ``hop`` decreased by one and is otherwise unchanged.
A frame with ``hop`` 0 is executed and leaves with ``hop`` 0xFF, its status set as below and,
for a read, its data bytes replaced by the read data. A run of valid bytes of any length other
than nine, or whose byte 0 the node did not see, is dropped whole: its bytes leave with valid
low and nothing is executed.

.. list-table::
   :header-rows: 1

   * - status
     - meaning
   * - 0x01
     - done; for a read the data bytes hold the word read
   * - 0x02
     - not completed: the core is in reset or did not answer in time. A read's data bytes are
       0x00. A write may or may not have taken place
   * - 0x03
     - refused: unknown command, unknown address, or a write to a read-only register, whatever
       the state of the core and the handshake. Nothing is done and the data bytes are unchanged

Execution and turnaround
~~~~~~~~~~~~~~~~~~~~~~~~

With byte 0 in ring cycle k, the node has seen the whole frame and the gap after it at the end
of cycle k+9, and raises its request to the core in cycle k+10. The data bytes leave in cycles
k+20 to k+23, so the synchronized acknowledge must be seen at the latest at the edge that ends
ring cycle k+19, which leaves ten ring cycles. The worst round trip is about four:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - request through the core's two-flop synchronizer
     - at most 3 clk cycles, 37.4 ns
   * - access: wait for the constants port, read, capture, load the read data
     - at most 6 clk cycles, 74.9 ns
   * - acknowledge through the node's two-flop synchronizer
     - at most 3 ring cycles, 300 ns
   * - total
     - 412 ns, about 4.2 ring cycles

The request, address and write data are held until the core acknowledges, and the read data is
held from before the acknowledge until the next read executes. After the acknowledge the node
lowers its request, and the core lowers its acknowledge when it sees that, which takes the
handshake back to idle within about nine ring cycles of the request, before the next frame's
request. A request is raised only when the handshake is idle (request and acknowledge both
low). A frame that finds the handshake busy,
or whose acknowledge misses the deadline, gets status 0x02; the node then lowers its request and
waits for the acknowledge to fall before the next one.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
   * - 0x0000
     - ID
     - read
     - 31:0 = 0x50544F46
     - 
   * - 0x0001
     - THR_LO
     - read, write
     - 15:0 lower 1/beta bound, 4.12
     - 0x1000
   * - 0x0002
     - THR_HI
     - read, write
     - 15:0 upper 1/beta bound, 4.12
     - 0x4000
   * - 0x0003
     - SPEED
     - read, write
     - 8 bits per station, station s in bits 8s+7:8s
     - 0x40404040
   * - 0x0004
     - ENABLE
     - read, write
     - 3:0 station s takes part in fits
     - 0xF
   * - 0x1000 to 0x17FF
     - constants memories
     - read, write
     - station ``addr[10:9]``, word ``addr[8:0]``
     - not reset

Unused register bits read 0 and ignore writes. The registers return to their reset values on a
core reset. The memories keep their contents through both resets, whenever the reset asserts: a
constants write in flight when ``rst_n`` falls either completes or never starts, and no other
word changes.

Constants memory map, per station:

.. list-table::
   :header-rows: 1

   * - word
     - contents
   * - 0 to 127
     - channel word of ``{end, bar}``: offset in bits 15:0, walk in bits 23:16
   * - 128 to 255
     - not used by the core; readable and writable
   * - 256 to 511
     - path-length knots of word ``{1, bar, seg}``: L0 in bits 15:0, L1 in bits 31:16

A register write takes effect in the core within 10 clk cycles of the request reaching it. Ends
and seeds in the pipeline while it takes effect may use the old or the new value. The
ring is asynchronous to the core, so the testbench configures the core before the traffic whose
result depends on it, and reads back to check.

Resets
------

``rst_n`` and ``ring_rst_n`` assert asynchronously and are released through a two-flop
synchronizer in their own domain, bypassed when ``test_mode`` is 1. ``seed_ready`` and every
``hit<s>_ready`` rise at the third rising ``clk`` edge after ``rst_n`` rises (the first with
``test_mode`` at 1), which starts cycle 0.

Core reset, ``rst_n`` low, alone:

- pending entries, queue slots, fit lanes, the solver and the divider are emptied; no trigger
  word is produced for a seed accepted before the reset;
- ``hit<s>_ready``, ``seed_ready`` and ``trg_valid`` are low, ``trg_data`` is 0;
- the configuration registers return to their reset values, and the age counter and the lane
  schedule restart with cycle 0;
- the core side of the ring handshake lowers its acknowledge and leaves reset as if it had
  already seen the current request: a request that is high at the first rising ``clk`` edge
  after ``rst_n`` rises is never executed; a later one is. The frame gets status 0x02;
- the event bus, the memories' contents and the ring node are not affected.

Ring reset, ``ring_rst_n`` low, alone:

- the node drops every frame in flight; ``ring_out_valid`` is low;
- the request to the core falls. The address, write data and read data holding registers have
  no reset, so a core access already under way completes on the values that its frame gave;
- after ``ring_rst_n`` rises, the node ignores ``ring_in`` for four ``ring_clk`` rising edges.
  Counting the first rising edge after the release as edge 1, a frame is taken only if its
  byte 0 comes at edge 5 or later and ``ring_in_valid`` was low at the edge before. A frame whose
  byte 0 falls in the first four edges is dropped whole. A release within the flip-flops'
  recovery window of an edge may count from the next edge;
- the core, its registers and the event bus are not affected.

Minimum reset lengths:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - why
   * - ``rst_n``
     - 2 clk cycles (25 ns)
     - Assertion is asynchronous, so every register clears at once. The two cycles let the
       reset synchronizer see the reset with ``clk`` running. The ring side needs no time from
       this reset, because the request-seen rule covers a request at any point of its handshake.
   * - ``ring_rst_n``
     - 3 ring_clk cycles (300 ns)
     - The core must see the request fall (3 clk cycles) and finish any access in flight and
       lower its acknowledge (6 clk cycles), 112 ns in all, before the node's acknowledge
       synchronizer leaves reset. Otherwise the node would start with a stale acknowledge.

Collisions and ordering
-----------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - fit read and bar-builder write to one queue word in one cycle
     - the read takes the written word; present only if the write's tag equals the seed's tag
   * - fit read of a slot whose older-tag write is dropped in that cycle
     - as if there were no write
   * - ring write to a channel word and calibration read of it in one cycle
     - the calibration read takes the written word
   * - ring access and path-length read on one constants port in one cycle
     - the ring access goes first; the bar builder waits one cycle and ``hit<s>_ready`` is low
       for that cycle
   * - two ends of one bar in consecutive cycles
     - taken in order, as if far apart
   * - two fit lanes reading queues in one cycle
     - never the same station, by the schedule (t + k) mod 4
   * - two lanes finishing for the solver
     - never in one cycle; words leave in dispatch order
   * - seed for a crossing that is absent, or aged out of the queue
     - those stations are not present; with fewer than two, a ``nofit`` word
   * - ``rst_n`` during a ring transfer
     - status 0x01 if the acknowledge reached the node before its deadline (the access took
       place, and a read returns the correct word), else 0x02 (the addressed write may or may
       not have taken place, and no other word changes)
   * - ``ring_rst_n`` during a ring transfer
     - the frame is lost; a core access already raised completes on its frame's values
   * - frame starting in the first four ring edges after ``ring_rst_n`` rises
     - dropped
   * - age tick and a write to the same entry or slot
     - the write wins
