============================
Corbridge-TRE port interface
============================

The engine puts the TCP segment descriptors of one 400G port back into
sequence order. It holds 8 x ``FLOWS`` flows in eight identical slices, under a
top (``tre_top``) that dispatches each descriptor to its slice by flow slot,
merges the slices' outputs and releases, decodes in-band configuration and keeps
the aging timebase. ``FLOWS`` is a parameter of ``tre_slice`` and is 48, so
the engine holds 384 flows. Flow indices 48 to 63 of every slice are absent.

This note gives what is seen at the ports and registers. A reference model built
from it, together with the engine, must produce the same words at the ports,
except where an order or a value is stated as free.

Top ports
=========

Every input and output, apart from clocks, resets and scan, is registered at the
top boundary with no logic between the pin and its register.

============== ===== ===== ====================================================
Port           Dir   Width Description
============== ===== ===== ====================================================
``clk_core``   in    1     core clock, 937.5 MHz (period 1066.6 ps)
``clk_ref``    in    1     timestamp clock, 156.25 MHz, asynchronous to
                           ``clk_core``
``rst_core_n`` in    1     core reset, active low, asynchronous assertion
``rst_ref_n``  in    1     ``clk_ref`` domain reset, active low, asynchronous
                           assertion
``in_valid``   in    1     descriptor valid
``in_data``    in    80    descriptor word
``in_ready``   out   1     engine can take a descriptor (driven by a register)
``out_valid``  out   1     output word valid
``out_data``   out   80    output word
``out_credit`` in    1     one pulse returns one output credit
``rel_valid``  out   1     released handle valid
``rel_handle`` out   17    released buffer handle
``scan_en``    in    1     scan shift enable, low in functional operation
``scan_in``    in    5     scan chain inputs
``scan_out``   out   5     scan chain outputs
============== ===== ===== ====================================================

Scan chains 0 to 3 run through chains 0 to 3 of the eight slices in series
(slice 0 first). Chain 4 holds the top's own flops. ``scan_out`` carries no
functional meaning and is not checked in functional runs.

The enable tree and the chain ends are given two functional periods for setup,
so the tester must keep this spacing whatever its shift clock:

* ``scan_en`` is set at least two ``clk_core`` periods (2 x 1066.6 ps) before
  the first shift edge and held for at least as long after the last one. No
  active edge may come within two periods after any change of ``scan_en``.
* ``scan_out`` is strobed two periods or more after the edge that launched it.

The scan shift testbench (``scripts/scan_shift.py``) asserts both rules at its
10 ns shift clock and fails when either is broken.

Transfers
=========

Descriptor input
    A descriptor is transferred in every ``clk_core`` cycle in which
    ``in_valid`` and ``in_ready`` are both high. There is no other rule. The
    classifier may raise, drop or change ``in_valid`` and ``in_data`` in any
    cycle, and a word offered while ``in_ready`` is low is not taken.

Output
    The output bus uses credits. The engine holds 16 credits after reset,
    spends one for every cycle with ``out_valid`` high and gains one for every
    cycle with ``out_credit`` high. It never raises ``out_valid`` without a
    credit. The inspection cluster must not return more credits than words it
    has received since the last core reset, and must not pulse ``out_credit``
    while ``rst_core_n`` is low.

Release
    ``rel_valid`` marks one 17-bit handle in ``rel_handle``. The release bus has
    no back-pressure, so the buffer manager must take one handle in every cycle.

Words
=====

Descriptor word
---------------

.. list-table::
   :header-rows: 1
   :widths: 8 6 36 36

   * - Bits
     - Width
     - Segment (kind 0)
     - Configuration (kinds 1 and 2)
   * - 79:78
     - 2
     - kind: 0 segment, 1 configuration write, 2 configuration read, 3 reserved
     - (same)
   * - 77:75
     - 3
     - slice
     - slice
   * - 74:69
     - 6
     - flow within the slice
     - flow within the slice
   * - 68:37
     - 32
     - sequence number
     - write data (zero for a read)
   * - 36:23
     - 14
     - length in bytes
     - register address
   * - 22:6
     - 17
     - buffer handle
     - tag, returned in the read response
   * - 5:0
     - 6
     - flags: URG 5, ACK 4, PSH 3, RST 2, SYN 1, FIN 0
     - zero

Slice and flow together form the flow slot. A segment ends at sequence plus
length (modulo 2^32). A length of 0 is allowed. A descriptor of kind 3 is
dropped at the top and counted in ``BAD_KIND``. Its handle is not released.

Output word
-----------

======= ================================ ================================ ================================
Bits    Segment (kind 0)                 Gap marker (kind 1)              Read response (kind 2)
======= ================================ ================================ ================================
79:78   0                                1                                2
77:75   slice                            slice                            slice field of the request
74:69   flow                             flow                             flow field of the request
68:37   first delivered sequence number  gap start                        read data
36:23   delivered length                 gap end, bits 36:5               register address
22:6    handle                           (gap end)                        tag of the request
5:0     flags of the arrival             bits 4:0 zero                    zero
======= ================================ ================================ ================================

A gap marker carries the 32-bit range ``[start, end)`` of sequence numbers that
will never be delivered: the start in bits 68:37 and the exclusive end in bits
36:5. The engine never emits kind 3. Flags are passed on unchanged, also for a
clipped segment and for one that waited in a heap.

Release word
------------

``rel_handle[16:0]`` is the buffer handle of a descriptor whose data will not be
delivered. Every handle that enters the engine in a segment descriptor leaves
exactly once, either in a segment word or on the release bus, unless a core
reset intervenes.

Dispatch word
-------------

The top forwards a descriptor to its slice as ``dsp_data[76:0]``. The slice
field is dropped, since each slice has its own valid.

======= ====== ===========================================
Bits    Width  Field
======= ====== ===========================================
76:75   2      kind (0, 1 or 2)
74:69   6      flow
68:0    69     bits 68:0 of the descriptor word
======= ====== ===========================================

Configuration
=============

Configuration travels as descriptors of kind 1 (write) and kind 2 (read). Every
read returns exactly one read response (kind 2) on ``out_data`` and spends one
output credit. A write returns nothing.

Address bit 13 selects a top register, in which case the slice and flow fields
are ignored. Otherwise the access goes to the slice named in the descriptor,
and within it bit 12 selects a register of the named flow. For a slice register
(address bit 12 clear) the flow field is ignored. Every address is
decoded in full. A write to an unmapped address is ignored and a read of one
returns 0.

=========== ================= ========================= ========= ==============================================
Address     Name              Access                    Reset     Meaning
=========== ================= ========================= ========= ==============================================
0x2000      ``PRESCALE``      read, write               0         ``age_time`` advances once every
                                                                  ``PRESCALE`` + 1 ticks (16 bits)
0x2001      ``AGE_TIME``      read, a write is ignored  0         current ``age_time`` (16 bits)
0x2002      ``BAD_KIND``      read, a write clears      0         kind 3 descriptors (16 bits, saturating)
0x0000      ``TIMEOUT``       read, write               0         aging timeout in ``age_time`` steps
                                                                  (16 bits), 0 turns aging off
0x0001      ``WINDOW``        read, write               0x100000  reorder window in bytes (21 bits)
0x0002      ``WATERMARK``     reads 0, write ignored    0         reserved in the base revision
0x0004      ``CNT_OLD``       read, a write clears      0         segments released as wholly old
0x0005      ``CNT_FULL``      read, a write clears      0         ahead segments released with the heap full
                                                                  or its stamps exhausted
0x0006      ``CNT_WINDOW``    read, a write clears      0         ahead segments released beyond the window
0x0007      ``CNT_CLOSED``    read, a write clears      0         segments released to a closed or absent flow
0x1000      ``FLOW_OPEN``     write                               open or reopen the flow, expected
                                                                  sequence = write data
0x1001      ``FLOW_CLOSE``    write                               close the flow
0x1000      ``FLOW_EXPECT``   read                      0         expected sequence of the flow
0x1001      ``FLOW_STATUS``   read                                open in bit 31, pending in bit 30,
                                                                  heap count in bits 3:0, other bits 0
=========== ================= ========================= ========= ==============================================

Register details:

* A register narrower than 32 bits takes the low bits of the write data and
  reads back zero-extended.
* A new ``PRESCALE`` acts from the next tick, which advances ``age_time`` if
  ``PRESCALE`` or more ticks have passed since the last advance.
* ``WINDOW`` reads back as written, but a value above 0x100000 acts as
  0x100000 (1 MiB).
* The four slice counters are 32 bits wide and wrap. A write of any data clears
  a counter.
* A write to ``FLOW_OPEN`` or ``FLOW_CLOSE`` takes no data other than the
  expected sequence of ``FLOW_OPEN``.
* A flow index at or above ``FLOWS`` is absent. Writes to it are ignored and
  reads of it return 0.
* ``FLOW_EXPECT`` of a closed flow returns the expected sequence it had when it
  was closed, or 0 if it was never opened since reset.
* ``FLOW_STATUS`` bit 30 reads 0 in the base revision, because a flow read waits until
  no head of the flow is due (see below).

Reassembly rules
================

These rules are what the reference model implements. Each flow is handled in
the order in which its slice received its descriptors. Descriptors of one slice
keep their order. Slices are independent of each other.

Notation
--------

All sequence arithmetic is modulo 2^32. For a segment with sequence ``S`` and
length ``L`` arriving at a flow with expected sequence ``E``, let
``d = (S - E) mod 2^32``. ``S`` is *ahead* of ``E`` when ``1 <= d < 2^31``
and *before* ``E`` when ``d >= 2^31``. The end of a segment or node is
``S + L``, and an end is *after* ``E`` when ``(end - E) mod 2^32`` lies in
``[1, 2^31)``.

Each slice keeps ``TIMEOUT``, the window ``W = min(WINDOW, 2^20)`` and its
counters. Each flow keeps:

* whether it is open,
* ``E``, its expected sequence,
* its heap, a set of waiting segments (nodes) of at most 15, whose size is the
  count,
* a stamp counter from 0 to 32,
* an age stamp.

Every node carries its sequence, length, handle, flags and a stamp.

Segment arrival
---------------

A segment descriptor (``S``, ``L``, handle, flags) for flow ``f`` is handled by
the first rule that applies.

1. If ``f >= FLOWS`` or the flow is closed, release the handle and add 1 to
   ``CNT_CLOSED``.
2. If ``d = 0``, or ``S`` is before ``E`` and the end is after ``E``, the
   segment is in order. Deliver a segment word with sequence ``E``, length
   ``S + L - E``, the handle and the flags, set ``E = S + L``, then pop the due
   heads.
3. If ``S`` is before ``E`` and rule 2 does not apply, the segment is wholly
   old. Release the handle and add 1 to ``CNT_OLD``.
4. ``S`` is ahead of ``E``. If ``d >= W``, release the handle and add 1 to
   ``CNT_WINDOW``.
5. If the count is 15, or the count is not 0 and the stamp counter is 32
   (the stamps are exhausted), release the handle and add 1 to ``CNT_FULL``.
6. Otherwise insert the segment into the heap as a node. If the count was 0,
   the stamp counter restarts at 0 first. The node takes the stamp counter's
   value, and the counter then adds 1. If the count was 0, set the age stamp
   to ``age_time``.

Popping due heads
-----------------

The root is the first node of the heap in root order (below). While the heap is
not empty and ``(E - root.S) mod 2^32 < 2^31`` (the root is at or before
``E``), remove the root and:

* if ``root.S = E`` or the root's end is after ``E``, deliver a segment word
  with sequence ``E``, length ``root.end - E``, the root's handle and flags,
  and set ``E = root.end``,
* otherwise release the root's handle and add 1 to ``CNT_OLD``.

Due heads are popped before any later descriptor of the flow is examined.
A node is therefore either due, and popped before the next arrival of its flow
is examined, or resident, which means queued and not yet due. An arrival never
meets a due node.

Root order
----------

Node ``a`` ranks before node ``b`` when ``(a.S - b.S) mod 2^32 >= 2^31``
(``a`` lies before ``b``), or when ``a.S = b.S`` and ``a.stamp < b.stamp``.

The k-th insert since the heap was last empty takes the stamp ``k - 1``, and
rule 5 releases every ahead arrival after the 32nd until the heap is empty
again. A node therefore carries a stamp from 0 to 31 that no other node of its
flow shares, and two nodes with the same sequence rank in arrival order, the
earlier first, however long the heap stays occupied. The cost is that a
flow whose heap stays occupied over 32 inserts has its later ahead arrivals
released, which the sender retransmits. The reference model stops with an
error if it ever finds two nodes of one flow with the same sequence and stamp.

Every node lies within 2^20 + 2^14 of ``E``, so the hardware compares only the
low 22 bits of the sequence and rebuilds the full value from ``E``. The result
is the same as the rule above.

Aging
-----

The age stamp of a flow is set to ``age_time`` whenever ``E`` changes value,
when the flow is opened, and when an insert finds the count at 0.

A flow is expired when ``TIMEOUT`` is not 0, the flow is open, its count is not
0, no head is due, and ``(age_time - age stamp) mod 2^16 >= TIMEOUT``. An
expired flow:

1. emits a gap marker ``[E, root.S)``,
2. sets ``E = root.S``,
3. pops the due heads as above, which delivers the root.

The engine acts on an expired flow within ``2 x FLOWS + 16`` cycles, plus two
cycles for every pop that the slice's heap makes in that time. The time counts
from the cycle in which ``AGE_TIME`` takes the value that makes the condition
true, since the slices see ``age_time`` a few cycles later. The second term is
the wait for a free heap issue entry, which a flow popping a chain holds until
its last pop commits, while the heap issues at most one pop every two cycles.
The bound holds while the output has credit, because an expiry needs room in
its slice's egress queue. Acting means that the expiry takes its place in the
flow's order: a descriptor of the flow transferred after the bound is examined
after the expiry, and the gap marker may still leave later, behind other words.
A testbench that predicts exactly must allow the bound and send no descriptor
of the flow before it has passed. Because the age is taken modulo 2^16, the
condition holds for only ``(2^16 - TIMEOUT) x (PRESCALE + 1)`` ticks, and an
expiry is certain only when that time is longer than the bound.

``age_time`` is a 16-bit count in the top. A tick is one period of ``clk_ref``
divided by two (12.8 ns), and ``age_time`` adds 1 every ``PRESCALE + 1`` ticks.
The first tick after any reset may come up to one tick period early or late.
``clk_ref`` may stop at any time, and ``age_time`` then holds until it runs
again.

Open and close
--------------

A write to ``FLOW_OPEN`` or ``FLOW_CLOSE`` first removes every node of the flow
in root order and releases each handle. These releases are not delivered and
not counted. Then:

* ``FLOW_OPEN`` opens the flow, sets ``E`` to the write data, sets the age
  stamp and restarts the stamp counter,
* ``FLOW_CLOSE`` closes the flow and leaves ``E`` as it was.

Configuration accesses
----------------------

Top register accesses and kind 3 descriptors take effect in input order, as
they leave the top's input skid, where a top access can wait behind a
descriptor for a slice without dispatch credit.

A write to a slice register (address bit 12 clear) acts on every descriptor of
the slice received after it, and on none before it. A read of a slice counter
includes every release decided by descriptors received before it, apart from
wholly old heads whose pops are still outstanding in any flow, which may or
may not be counted yet.

A read or write of a flow register waits until that flow has no due head
outstanding, so it sees the flow after all pops that earlier descriptors made
due. A write also waits until the flow has no heap operation queued or in
flight.

Ordering at the ports
=====================

* The output words of one flow (segments and gap markers) leave in the order
  of the rules above.
* The releases of one flow leave in the order of the rules above.
* A read response of a flow register leaves after every output word of that
  flow that the rules produce before the read.
* Read responses of one slice leave in the order of their requests, and so do
  read responses of top registers.
* Every other order is free: between flows, between slices, between the
  output bus and the release bus, and between a slice's read responses and
  those of the top.

Requests that meet
==================

The table gives the outcome wherever two requests can meet on one flow,
address or resource.

======================================== ====================================================================
Case                                     Outcome
======================================== ====================================================================
Same flow in consecutive cycles          Handled in order with no stall. The context is forwarded
                                         between them. A slice takes one in-order descriptor per cycle.
Arrival while a head of its flow is due  The arrival waits at the head of the slice's input FIFO until the
                                         due heads have been popped, then follows the rules. The whole
                                         slice input waits behind it.
Equal sequence numbers, both ahead       Both are inserted, unless rule 5 releases the later one. The
                                         earlier arrival ranks first.
Ahead arrival with the stamps exhausted  Released and counted in ``CNT_FULL`` although the heap has room.
                                         The next insert after the heap empties (by pops, an expiry, or the
                                         flush of a close or open) takes stamp 0.
Equal sequence, arrival meets a due      The resident node is popped first and the arrival is then
resident                                 examined, usually as wholly old.
Two pops of one flow due together        Popped one at a time in root order.
Configuration write and traffic of       The write waits at the head of the input FIFO until the flow is
its flow                                 idle. It acts after every earlier descriptor of the flow,
                                         including the pops they made due, and before every later one.
Close or reopen with nodes resident      Every node is removed in root order and released, uncounted, then
                                         the write takes effect.
Expiry and an arrival of the same flow   Free. The expiry takes effect either before the arrival, or after
                                         it if the flow is still expired then. Either result must follow
                                         the rules in the order taken.
Expiry and a configuration write         The write waits for the expiry's pop. The expiry of a flow that is
                                         closed or emptied first does not happen.
Change of ``TIMEOUT`` during aging       Acts from the slice's next check of each flow. An expiry already
                                         started completes.
Two reads                                One response each, in request order within a slice and among top
                                         reads. A slice read and a top read are ordered freely.
Counter clear and a release              The release is counted if decided after the clear in the slice's
                                         order, and cleared otherwise.
Traffic to a flow at or above ``FLOWS``  Segments are released and counted in ``CNT_CLOSED``. Writes are
                                         ignored and reads return 0.
Output credits exhausted                 ``out_valid`` stays low. Slices fill their queues and stop taking
                                         descriptors, and ``in_ready`` falls. Nothing is lost. Work resumes
                                         with the next ``out_credit``.
Credit returned while a word is sent     Both count, so the credit total is unchanged.
Addressed slice without dispatch credit  The descriptor waits in the top's input skid and ``in_ready`` falls,
                                         which holds descriptors for every slice.
======================================== ====================================================================

Reset
=====

Both resets are asserted asynchronously and released through a synchronizer in
their own domain. Each needs its clock running.

============== ======================= ===============================================================
Reset          Minimum low time        Effect of this reset alone
============== ======================= ===============================================================
``rst_core_n`` 8 ``clk_core`` cycles   The whole engine restarts. Descriptors, nodes and words in flight
                                       are dropped, and no handle resident at reset is released. Every
                                       register takes its reset value, every flow is closed with count
                                       0 and ``E`` 0, ``age_time`` is 0, output credits are 16. The
                                       ``clk_ref`` divider keeps running.
``rst_ref_n``  4 ``clk_ref`` cycles    The divider stops, so ``age_time`` does not advance while the
                                       reset is held. Nothing else changes, and traffic and
                                       configuration go on.
============== ======================= ===============================================================

The core minimum is twice the depth of the reset pipeline down the spine (four
stages), so every slice and merge stage is held for at least four cycles
together. The reference minimum covers the release synchronizer and the divider.
With both resets together the engine behaves as after a core reset, and
``age_time`` starts to advance once both are released.

At the ports, during and after a core reset:

* ``in_ready``, ``out_valid`` and ``rel_valid`` are low from the second
  ``clk_core`` edge after ``rst_core_n`` falls.
* ``in_ready`` stays low after ``rst_core_n`` rises until every slice has
  written each flow context closed and returned its dispatch credits. That
  takes at most 100 ``clk_core`` cycles. A descriptor offered in the first
  cycle after the reset ends is therefore not taken.
* The engine starts with 16 output credits. ``out_credit`` is ignored while
  the engine is in reset.

The inspection cluster's input buffer and the buffer manager's free list must
share ``rst_core_n``, because the credits restart at 16 and resident handles
are not released.

Throughput and latency
======================

The workload run of the testbench prints these figures, which the
specification bounds. Cycles are ``clk_core`` cycles.

=========================== ======== ======================================================================
Figure                      Bound    Measured as
=========================== ======== ======================================================================
``descriptors_per_cycle``   >= 1.0   Transfers over the cycles from the first to the last transfer of a
                                     phase whose consecutive descriptors address the eight slices in turn,
                                     with every output credit returned within 8 cycles.
``inorder_latency_cycles``  <= 16    The largest difference between the cycle in which an in-order segment
                                     is transferred and the cycle in which its word is on ``out_data``,
                                     with no contention for the output and credits available.
``slice_inorder_per_cycle`` >= 1.0   As ``descriptors_per_cycle``, with every descriptor of the phase in
                                     order, addressed to one slice, and making no head due.
``heap_ops_per_cycle``      >= 0.5   Heap inserts plus pops that the rules make for the phase's
                                     descriptors, over the cycles from its first to its last transfer.
                                     All traffic goes to one slice, out of order, over at least 16 flows
                                     in turn so that no arrival meets its own flow's due head.
=========================== ======== ======================================================================

A figure that several phases measure is the lowest of them. Each figure is
printed as a line ``FIGURE name value``, the ratios with three
decimals.

Slice ports
===========

Every slice input and output is registered inside the slice with no logic
between the pin and its register.

=============== ===== ===== ==========================================================
Port            Dir   Width Description
=============== ===== ===== ==========================================================
``clk_core``    in    1     core clock
``rst_n``       in    1     synchronous reset, active low, from the top's reset
                            pipeline
``dsp_valid``   in    1     dispatch word valid
``dsp_data``    in    77    dispatch word
``dsp_credit``  out   1     one pulse for each input FIFO entry freed
``egr_valid``   out   1     egress word valid
``egr_data``    out   80    output word, slice field (bits 77:75) zero
``egr_credit``  in    1     one pulse returns one egress credit
``rls_valid``   out   1     released handle valid
``rls_handle``  out   17    released handle
``rls_credit``  in    1     one pulse returns one release credit
``age_time``    in    16    aging time from the top
``scan_en``     in    1     scan shift enable
``scan_in``     in    4     scan chain inputs
``scan_out``    out   4     scan chain outputs, tied low in the RTL and stitched by the
                            flow
=============== ===== ===== ==========================================================

The slice's scan ports keep the same protocol as the top's (see Top ports).

The slice's handshakes:

* The top may raise ``dsp_valid`` only while it holds a dispatch credit for
  the slice. It holds none after reset. The slice writes every context word
  closed with count 0 after ``rst_n`` rises, then pulses ``dsp_credit`` ten
  times, once for each input FIFO entry.
* The slice starts with 5 egress credits and 5 release credits and raises
  ``egr_valid`` or ``rls_valid`` only while it holds one of the matching kind.
* The slice registers ``rst_n`` at its pin. ``dsp_credit``, ``egr_valid``
  and ``rls_valid`` are low from the second edge after ``rst_n`` falls until
  the slice sends again after the reset. A credit pulse on ``egr_credit`` or
  ``rls_credit`` is ignored while ``rst_n`` is low and in the first cycle after
  it rises.

Revisions
=========

Two revisions of the slice follow the base, and ECO 2 is built on ECO 1. The
ports stay the same, and every rule above holds in a revision except where its
section below replaces it. The rows in these sections are the revision's
behaviour, not the base's.

Revision ECO 1
--------------

Root order changes in its stamp term. Node ``a`` ranks before node ``b`` when
``a`` lies before ``b``, or when ``a.S = b.S`` and ``a.stamp > b.stamp``. Two
nodes of one sequence therefore rank in reverse arrival order, and an arriving
segment that carries a resident node's sequence leaves before that node.

"Resident" keeps its meaning from the reassembly rules (queued and not yet due).
An arrival that finds a due head of its flow still waits until the due heads
have been popped, so a due node of the same sequence leaves first and the
arrival is examined after it. Stamps are handed out and exhausted as in the
base, so the reversed order holds with no limit.

========================================= ====================================================================
Case (ECO 1)                              Outcome
========================================= ====================================================================
Equal sequence numbers, both ahead        Both are inserted, unless rule 5 releases the later one. The later
                                          arrival ranks first. With a resident ``[S, S + L1)`` and an arrival
                                          ``[S, S + L2)``, the arrival is delivered whole, and the resident is
                                          then delivered as ``[S + L2, S + L1)`` if ``L1 > L2``, else released
                                          and counted in ``CNT_OLD``.
Equal sequence, arrival meets a due       As in the base. The resident is popped first and the arrival is
resident                                  then examined.
========================================= ====================================================================

Revision ECO 2
--------------

``WATERMARK`` becomes a register of the slice:

=========== ================= ========================= ========= ==============================================
Address     Name              Access                    Reset     Meaning
=========== ================= ========================= ========= ==============================================
0x0002      ``WATERMARK``     read, write               0         heap count at which an ahead arrival forces
                                                                  out its flow's root (4 bits), 0 turns it off
=========== ================= ========================= ========= ==============================================

Segment arrival gains a rule between rules 4 and 5. If ``WATERMARK`` is not 0
and the count is at least ``WATERMARK``, the flow emits a gap marker
``[E, root.S)``, sets ``E = root.S`` and pops the due heads, which delivers the
root. The same segment is then handled again from rule 1, with the new ``E``
and count.

The new rule repeats until the count is below the watermark or the segment is
no longer ahead. A full heap is always at or above a nonzero watermark, so
while ``WATERMARK`` is not 0, rule 5 releases an arrival only when its stamps
are exhausted and its count is below the watermark. An exhausted arrival at or
above the watermark takes the watermark action first. The gap marker is not
counted, and the age stamp is set because ``E`` changes. With ``WATERMARK`` at
0 the slice behaves exactly as in ECO 1.

The table gives the outcome wherever the watermark action can meet another
request on one flow.

========================================= ====================================================================
Case (ECO 2)                              Outcome
========================================= ====================================================================
Arrival at the watermark                  The arrival waits at the head of the slice's input FIFO until the
                                          forced pop and every head that it makes due have been popped, and
                                          is then examined again. The whole slice input waits behind it, as
                                          for an arrival that meets a due head. The forced pop is taken when
                                          the slice next takes the arrival from its FIFO, two cycles after it
                                          was first held at the earliest. If a pop commit or an expiry is
                                          taken first, the arrival is examined again from rule 1 instead.
Another arrival of the flow right         It waits behind the first and is examined after it has been
behind it                                 inserted or otherwise handled, against the count that the first
                                          left. Each may take the action in turn.
Due heads pending when the arrival        The arrival waits until they have been popped, as in the base, and
comes                                     compares the count that remains.
Expiry of the flow                        Free, as for an expiry and an arrival in the base. If the expiry
                                          comes first, the arrival compares the count that the expiry left.
                                          If the watermark action comes first, ``E`` moves and the age stamp is
                                          set, so the expiry happens only once the flow has aged again.
``FLOW_CLOSE`` or ``FLOW_OPEN``           The write waits until the flow is idle, so it acts after every
                                          watermark action of earlier arrivals, and its flush releases the
                                          nodes left, uncounted. Later arrivals to a closed flow are released
                                          in ``CNT_CLOSED``. After an open the count starts at 0.
``WATERMARK`` written in traffic          Acts on every descriptor of the slice received after the write and
                                          on none before it. The write itself drains no heap. The next ahead
                                          arrival of a flow at or above the new value takes the action as
                                          often as needed to bring the count below it.
``WATERMARK`` of 1                        Every ahead arrival to a flow with a resident first forces that
                                          resident out, so a heap holds at most one node.
``WATERMARK`` of 15                       An ahead arrival to a full heap forces out the root and is then
                                          inserted, where the base would release it in ``CNT_FULL``. With the
                                          stamps exhausted it is released after the forced pop instead,
                                          unless the pops have emptied the heap.
Arrival with the stamps exhausted         At or above the watermark, the arrival takes the action and is
                                          examined again. Below it, the arrival is released and counted in
                                          ``CNT_FULL``. If the forced pops empty the heap, the arrival is
                                          inserted with stamp 0.
Arrival before ``E``, beyond the window,  Rules 1 to 4 come first, so these are handled as in the base
or to a closed flow                       whatever the count.
Arrival between ``E`` and the root        The gap marker covers the arrival's start. After the pop the arrival
                                          is examined again, usually as in order (clipped) or wholly old.
Flow register read                        Waits while a pop of the flow is due, as in the base, so
                                          ``FLOW_STATUS`` bit 30 still reads 0.
========================================= ====================================================================
