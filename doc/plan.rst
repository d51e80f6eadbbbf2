==================
Corbridge-TRE plan
==================

The engine reorders the TCP segment descriptors of one 400G port in ASAP7 at
937.5 MHz. It holds 8 x ``FLOWS`` flows in eight identical slices
(``tre_slice``) under a top (``tre_top``). The top dispatches descriptors by
flow slot, merges the slices' outputs and releases, decodes in-band
configuration and keeps the aging timebase. The slice is hardened once and
placed eight times. The flow is OpenROAD-flow-scripts with the project's own Tcl and
Python hooks.

What is seen at the ports and registers is specified in the interface note
(Corbridge-TRE port interface). This plan covers how the engine is built, laid
out, clocked and powered, and how it is checked.

Targets
=======

=============================== =======================================================
Item                            Target
=============================== =======================================================
``clk_core``                    937.5 MHz, written as 1066.6 ps
``clk_ref``                     156.25 MHz (6400 ps), asynchronous, one tick at the top
Modes                           ``func`` (``scan_en`` = 0), ``shift`` (10 ns on every
                                clock)
Corners                         SS 0.63 V 100 C for setup, FF for hold, TT for power
                                and IR, 5% OCV
Uncertainty                     32 ps setup, 8 ps hold, in both modes
Top port budgets                descriptor in 430 ps, descriptor out 480 ps, release
                                580 ps, minimum 0 ps, against the mean clock arrival
Port drive and load             BUFx4 on inputs, 5 fF on outputs
Vt mix                          SLVT at most 32% of cells, LVT first
Static IR drop                  3% per rail, 0.6% in a slice and 2.4% at the top
Slice starting utilization      46%
Channels between slices         at most 12 um
Layers                          slice M1 to M5, top to M7, M8 and M9 for power
Throughput                      1 descriptor per cycle at the engine, 1 in-order
                                descriptor per cycle into a slice, 1 heap operation
                                every 2 cycles per slice
In-order latency                16 cycles at most
Cells                           about 208,000 placed, with 80 macros
=============================== =======================================================

Top units
=========

* Input skid and dispatch. ``in_data`` is registered at the pin, its slice is
  decoded, and it is sent while that slice's dispatch credit counter is not 0.
  The counter starts at 0 and gains one for every ``dsp_credit`` pulse, so it
  holds 10 once the slice has initialised. A word that cannot be sent waits in
  a skid buffer of 4 entries. ``in_ready`` comes from a register and is
  decided one cycle ahead, counting the skid level, the word in the port
  register and a word that may be on the pins. It stays low after a core reset
  until every slice has returned all ten credits.
* Spine down. One broadcast word with a valid per slice runs south, with a
  register stage after the second slice row, so rows 1 and 2 see a descriptor
  one cycle before rows 3 and 4. Each slice has its own register next to its
  pins. ``age_time`` and the row credits travel the same way.
* Merges. A row merge beside each slice row joins the west and east slices'
  egress and release streams through queues of 5 per slice stream. A north
  merge joins the four row streams and the top's own read responses onto
  ``out_*`` and ``rel_*``, round-robin, so each slice gets an eighth of the
  output under full contention. Its row queues hold 4 words for rows 1 and 2
  and 6 for rows 3 and 4, whose credit loop has two more spine stages. The
  output holds 16 credits. The depths are derived from the credit loops
  below.
* Configuration decode. Accesses with address bit 13 set, and every kind 3
  descriptor, are taken at the north (``PRESCALE``, ``AGE_TIME``,
  ``BAD_KIND``). A top read is sent only while the 2-entry response queue has
  room. The others travel with the slice's descriptors, so they keep order
  with its traffic, and their read responses return through its egress.
* Aging timebase. ``clk_ref`` is divided by two in its own domain. The toggle
  crosses into ``clk_core`` through ``tre_sync``, and each rising edge of the
  synchronized toggle gives one tick. Ticks are held off for 3 cycles after a
  core reset, because the synchronizer's reset value would otherwise show a
  false edge. A prescaler counts ticks and advances the 16-bit ``age_time``,
  which is broadcast down the spine.
* Resets. ``tre_reset_sync`` in each domain asserts asynchronously and
  releases on the second edge. The core reset then passes a register in the
  north band, a register after row 2 (rows 3 and 4 only) and a register next
  to each slice's pins, and the slice registers it once more at its pin. All
  other registers use a synchronous reset or none, because ASAP7 has no scan
  flop with an asynchronous reset.

Merge credit loops
------------------

Every merge queue returns a credit to its source when it pops an entry. A
source sends one word per cycle without a bubble only if it holds as many
credits as its loop has cycles. A loop counts from the cycle in which the
source sends on a credit to the first cycle in which the same credit, returned,
can be sent on again. No credit counter passes a returned credit straight to
its send decision, so a returned credit is spent at the earliest in the
cycle after its pulse arrives.

The slice's loop is the same for the egress stream (``egr_*``) and the
release stream (``rls_*``), and the same in every row, because no spine stage
lies between a slice and its row merge.

===== ============================ ==================================================
Cycle Where                        Event
===== ============================ ==================================================
0     slice egress or release      level and credits not 0, word sent, count lowered
      queue                        and output register loaded at edge 1
1     slice output register, wire  ``egr_valid`` or ``rls_valid`` at the pin, row
                                   queue written at edge 2
2     row merge                    queue not empty, round-robin grant and pop, credit
                                   register loaded at edge 3
3     row merge credit register,   ``egr_credit`` or ``rls_credit`` at the pin,
      wire                         slice pin register loaded at edge 4
4     slice credit counter         pulse counted at edge 5
5     slice egress or release      next word sent on the returned credit
      queue
===== ============================ ==================================================

The loop is 5 cycles. With ``C`` credits a slice sends at most ``C`` words
in any 5 cycles on each stream, so 5 credits and 5 entries keep one slice at
one word per cycle. A bench run with both slice credit counts at 5 measured
``slice_inorder_per_cycle`` 1.000, and at 4 it measured 0.808.

The row merge's loop to the north merge runs through the spine, which has a
stage each way for rows 3 and 4.

========================================== ========= =========
Event (cycle)                              Rows 1, 2 Rows 3, 4
========================================== ========= =========
row merge grant on a north credit          0         0
row output register drives the spine       1         1
spine-up stage drives the north merge      none      2
north queue not empty, grant and pop       2         3
north credit register drives the spine     3         4
spine-down stage drives the row merge      none      5
next grant on the returned credit          4         6
========================================== ========= =========

A queue must also hold every credit that its source can have outstanding,
because nothing else stops the source while the queue is not popped, and
egress words wait for as long as the output has no credit. The depths
follow:

* North merge, 4 entries for rows 1 and 2 and 6 for rows 3 and 4. Each row
  merge starts with that many north credits, which equals its loop, so the
  queues are as small as throughput allows.
* Row merge, 5 entries per slice stream, which equals the slice's loop. The
  slice starts with 5 egress and 5 release credits, the reset value of its
  credit counters (``SLICE_EGRESS_CREDITS`` and ``SLICE_RELEASE_CREDITS`` in
  ``tre_pkg``), so each queue holds every credit outstanding. At freeze both
  counts were 8, and the 3 entries above the loop bought no throughput. The
  top's synthesis fell from 31,466 to 23,196 cells with both counts at 5.

Slice units
===========

* Input FIFO of 10 entries. The credit round trip to the dispatch is 8 cycles,
  so 10 entries leave two of margin. Entries are issued ahead of their commit,
  so that a held entry can be issued again.
* Context pipeline. One transaction per cycle reads the flow's context word
  and writes it two edges later.
* Ingress check, inside the arrival transaction.
* Heap engine with its issue queue of 8 operations.
* Head match, a 4-entry buffer that turns each pop result into a pop commit
  transaction.
* Aging scanner over a shadow of each flow's age stamp and armed bit, in
  registers.
* Egress queue of 16 entries and release queue of 8, in registers, with
  credits to the row merge (5 each).
* Configuration registers: ``TIMEOUT``, ``WINDOW`` and the four counters.

``FLOWS`` is 48. It was set after the first synthesis (see the cell counts),
and flows 48 to 63 of a slice are absent. The registers that scale with
``FLOWS`` are the occupancy maps (15 bits), the minimum keys (23 bits), the
stamp counters (6 bits) and the aging shadow (17 bits), 61 bits per flow in
all. The engine's busy decode also scales with it. Every register FIFO and
queue of the slice has one clock gate per entry.

Slice pipeline
==============

A descriptor is on the slice pins in cycle 0. Cycle ``n`` runs from edge ``n``
to edge ``n + 1``.

===== ============== ==============================================================
Cycle Stage          Work
===== ============== ==============================================================
1     input register ``dsp_valid`` and ``dsp_data`` registered, FIFO write at edge 2
2     select         source chosen, queue entries reserved, operands that do not
                     depend on ``E`` prepared (``S + L``, ``S - W``, node end),
                     context bank read address driven, flow-equality hints for
                     forwarding registered
3     check          context word chosen, ``E`` loop, decision, hold
4     write          context bank and per-flow registers written at edge 5,
                     egress, release and issue pushes, counters, slice register
                     read data
5     egress queue   entry present, sent while a credit is held
6     egress port    ``egr_valid`` and ``egr_data`` from the output register
===== ============== ==============================================================

Context word
------------

The context bank (64x64, word = flow) holds ``E`` in bits 31:0, the count in
35:32, the age stamp in 51:36, the open bit (52), the pending bit (53, a due
head's pop is requested) and the flush bit (54, a close or open is draining
the heap). The other bits are 0. The bank has one read and one write port, so
arrivals, pop commits, expiries and configuration accesses share one
transaction per cycle.

Select
------

The source is a pop commit if head match holds one, then an expiry request,
then the head of the input FIFO. A configuration write in the check stage
keeps the FIFO out for that cycle, so that the next descriptor's window
operand sees the new setting.

A transaction enters only with its queue entries reserved. Every transaction
in the check stage counts as one entry of each queue whatever it decides, and
the write stage counts each push it makes.

============= ================================================== ======== =======================
Queue         Claimed                                            Limit    Needed by
============= ================================================== ======== =======================
egress        level + check stage + write-stage push             below 16 every transaction
release       level + check stage + write-stage push             below 8  every transaction
issue         level + pops outstanding + check stage +           below 8  expiry, FIFO head
              write-stage push
============= ================================================== ======== =======================

A pop commit needs no issue entry, because the pop that produced it keeps one
(pops outstanding) until the commit enters. An insert that issues in the select
cycle leaves its entry at the edge from which the selected transaction first
counts, so the issue queue also has room in that cycle. That term comes from
the stage register and the step cycle alone, since a staged insert always
issues. An expiry needs one
egress entry, since its root leaves in its own pop commit.

Check
-----

The context word comes from the write stage if the same flow is one
transaction ahead, else from the word written at the last edge if the same
flow is two ahead, else from the bank. The second path is needed because the
bank returns the old word when a read and a write of one word meet on one
edge. The minimum key and the stamp counter live in registers, which the write
stage updates at the edge that ends it, so they are forwarded from the write
stage only.

The ``E`` loop is three parallel 32-bit subtracts (``S - E``, ``S + L - E``,
``S - W - E``), the 22-bit subtracts for a pop commit and an expiry, their
compares and one multiplexer. A pop commit or an expiry forms its new ``E``
from the upper 10 bits of ``E``, plus the borrow of the 22-bit subtract, and
the 22-bit end or minimum key.

* Arrival. Classified as in the interface note (closed or absent, in order,
  wholly old, beyond the window, heap full, insert). An insert folds its key
  into the minimum key and takes its stamp.
* Due check. A transaction that moves ``E`` finds a head due when the
  minimum key lies at or before the new ``E``. It then sets the pending bit
  and queues a pop in the same transaction.
* Pop commit. It clips and delivers the removed node, or releases it when it
  is wholly old or the flow is flushing, lowers the count, sets the minimum
  key to the new root and checks for a due head against the new ``E``. The
  pending bit stays set only if a head is due again. While flushing, a head
  is due as long as the count stays above 0.
* Expiry. The scanner visits one flow per cycle and requests an expiry for an
  armed flow (open, count not 0, neither pending nor flushing) that is older
  than ``TIMEOUT``. The check stage tests the same condition again on the
  forwarded context and drops the request if it no longer holds. An expiry
  emits the gap marker ``[E, minimum key)``, moves ``E`` there, sets the
  pending bit and queues a pop.
* Flow write. ``FLOW_OPEN`` or ``FLOW_CLOSE`` to a flow with a count sets the
  flush and pending bits and queues a pop on its first pass, and is held until
  the count is 0 and the pending bit clear. It then applies and clears the
  flush bit.

Hold and retry
--------------

The check stage holds, and sends back to the FIFO, these transactions:

* an arrival to an open flow whose pending or flush bit is set,
* a read of a flow register while the pending or flush bit is set,
* a ``FLOW_OPEN`` or ``FLOW_CLOSE`` while the pending bit is set or the count
  is not 0.

On a hold the FIFO's issue pointer returns to the held entry, and the FIFO
transaction selected behind it is dropped at the check stage. The entry is
issued again when no pop commit or expiry takes the slot. Its FIFO entry, and
so its dispatch credit, is freed only when it passes the check.

Write
-----

The context word and the per-flow registers are written two edges after the
read. The egress, release and issue pushes, the counter increments and the
slice register read data are all in this stage. The aging shadow takes the age
stamp and the armed bit with every context write.

Reset
-----

The slice registers ``rst_n`` at its pin, so ``dsp_credit``, ``egr_valid`` and
``rls_valid`` go low two edges after ``rst_n`` falls. After the reset the
write stage walks all 64 context words, writing each closed with count 0 and
``E`` 0, which also rewrites the per-flow registers and the aging shadow. The
FIFO then pulses ``dsp_credit`` ten times. Registers behind clock gates hold
only data whose valid bit is reset, or are rewritten by this walk.

Heap engine
===========

Positions and banks
-------------------

Each flow owns a min-heap of up to 15 nodes in positions 0 to 14. The children
of position ``p`` are ``2p + 1`` and ``2p + 2``.

======= =========== ================================= =====================================
Level   Positions   Banks                             Word
======= =========== ================================= =====================================
0       0           one 64x64                         flow
1       1, 2        left (1) and right (2), 64x64     flow
2       3 to 6      left and right, 128x64            ``{flow, k}``, k = 0 for 3/4,
                                                      k = 1 for 5/6
3       7 to 14     two left and two right, 128x64    ``{flow[4:0], k}``, k = 0 to 3 for
                                                      7/8 to 13/14, bank A or B by
                                                      ``flow[5]``
======= =========== ================================= =====================================

A sibling pair is read in one access, the left from one bank and the right
from its partner. With the context bank that makes ten two-port banks.

Node and key
------------

A node is 64 bits: sequence bits 21:0 in [63:42], length in [41:28], handle in
[27:11], flags in [10:5] and the stamp in [4:0]. The reorder window is at most
1 MiB, so 22 sequence bits rebuild the full value from ``E``. The key compares
the sequence over 22 bits (``a`` first when ``(a - b) mod 2^22 >= 2^21``),
then the stamp as a plain number, smaller first. The sequence term is the
exclusive or of the two top bits and of a tree compare of the lower 21 bits,
which equals the top bit of the difference without a carry chain. The compare
is one module, ``tre_heap_compare``, so that ECO 1 changes one line. A node wins only when it
is strictly first. Two nodes of one flow never share a stamp, so keys are never exactly equal.

The stamp counter of a flow restarts at 0 when an insert finds the count at 0,
and adds 1 on every insert. Once it reaches 32 with nodes still queued, an
ahead arrival is released in ``CNT_FULL`` until the heap empties (see Changes
after freeze).

Occupancy and operations
------------------------

A 15-bit occupancy map per flow, in registers, shows which positions hold a
node. The heap may have holes, but the occupied positions always form a
subtree that contains the root.

* Insert. The target is the lowest-numbered free position whose parent is
  occupied (position 0 when the heap is empty). The insert runs down the path
  to the target, keeps the smaller node at each level, carries the larger on,
  and writes the carried node at the target.
* Pop. The root is read and handed on. At each level the hole takes the
  smaller of its occupied children. A hole with no occupied child is freed in
  the map.

Every operation looks its flow up in the map in the cycle after it enters and
keeps a snapshot for its whole run. An insert sets its target in the map at
that lookup. A pop's freed position is registered near its end and cleared a
cycle later, and a lookup in that cycle applies the free itself.

Schedule
--------

Operations enter in step cycles, every second cycle, with ``issue_slot`` and
``op_valid`` high. For an operation entering in cycle ``c`` (level ``s`` = 0
to 3):

=============== ==============================================================
Edge or cycle   Event
=============== ==============================================================
edge c+1        operation captured, level 0 read registers loaded
cycle c+1       map lookup: target, snapshot
edge c+2        insert's target set in the map
edge c+2+2s     level ``s`` read (even edges)
cycle c+2+2s    step ``s``: compare and select
edge c+3+2s     insert: level ``s`` write held in the level's pending register
edge c+5+2s     insert: level ``s`` written from the pending register (odd edges)
edge c+4+2s     pop: promoted child written into level ``s - 1``, s = 1 to 3
                (level 0 at c+6, level 1 at c+8, level 2 at c+10)
cycle c+5       ``pop_done`` with ``pop_flow``, ``pop_removed``,
                ``pop_root_valid`` and ``pop_root``
edge c+9        pop's freed position registered, cleared in the map at c+10
=============== ==============================================================

Inserts write on odd edges and pops on even edges, and every level is read at
most once per even edge, so no two operations use one port in one cycle.

An insert writes one edge later than a read-plus-one schedule would, because
the compare result cannot reach a bank input register one edge after the
read. This costs a 64-bit pending register per level.

Serialization
-------------

Operations of one flow never overlap in a way the schedule cannot carry:

* After an insert, the next operation of its flow may enter 2 cycles later. It
  reads each level on the edge at which the insert's write reaches the bank,
  and the bank would return the old word, so each level (and the root) takes
  its write register in place of the bank word when the write is enabled and
  the addresses match. This is the one write-to-read bypass per level.
* After a pop, the next operation of its flow may enter 8 cycles later, when
  the map is final. ``flow_busy`` holds the flow in the step cycles at c+2,
  c+4 and c+6.

Operations of different flows use different words, so no bypass is needed
between them.

The issue queue holds 8 operations in age order. In the cycle before each step
cycle it stages the oldest entry whose flow is not busy and has no older entry
of its own, so a flow's operations issue in order. A pop issues only while
fewer than 4 pops are outstanding, which is the room in head match, and the
step cycle checks that count. A pop is staged while fewer than 4 are
outstanding or head match offers a commit, because a commit offered in the
staging cycle is normally taken there and its result leaves head match before
the step cycle. A pop slot then turns over in 8 cycles (issue in c, result in
c+5, commit offered and taken in c+7, next issue in c+8), so the four slots
carry one pop in every step cycle. A staged pop whose commit was not taken
waits in the stage register for the next step cycle. The commit take itself
arrives too late at SS to enter the issue choice. The queue
never issues a pop to an empty heap or an insert to a full one, because the
count in the context decides both.

Hazards allowed
===============

These are the stalls and bypasses that the pipeline model holds, and no
others.

* The context is forwarded from the write stage and from the word written at
  the last edge. The minimum key and stamp counter are forwarded from the
  write stage only.
* Each level follows the schedule above, with one write-to-read bypass for an
  operation of the same flow two cycles behind an insert.
* A flow's next operation waits 2 cycles after an insert and 8 after a pop.
* Head match takes roots only from pop results.
* Every transaction reserves its queue entries before its context read.
* Arrivals and flow register reads of a flow that is pending or flushing, and
  flow writes of a flow with a count or a pending pop, are held and issued
  again from the input FIFO.

Latency and throughput
======================

=============================================================== ========= =========
Path (cycles)                                                   Rows 1, 2 Rows 3, 4
=============================================================== ========= =========
input port register and dispatch register                       2         2
spine down (register after row 2, slice pin register)           1         2
slice pin to egress port register (slice pipeline)              6         6
row merge, spine up, north merge, output register               4         5
total                                                           13        15
=============================================================== ========= =========

An in-order descriptor leaves within 16 cycles with one to spare. The top
takes one descriptor per cycle while consecutive descriptors go to slices with
credit. A slice takes one in-order descriptor per cycle when no pop commit is
due, and one heap operation every two cycles, with the other context slots
left to arrivals.

Floorplan
=========

Slice
-----

The outline was planned from 24,000 cells (3,480 um2 at 0.145 um2 each) and
the banks, 4 x 234.1 + 6 x 280.9 = 2,622 um2 (64x64 is 8.36 x 28.0 um, 128x64
is 8.36 x 33.6 um), which gave a core of about 73 x 182 um at 46%. The first
synthesis (``FLOWS`` = 64) came to 7,858 um2 with the banks, so the outline
now in use is taken from it:

* Core at 46%: 7,858 / 0.46 = 17,083 um2. At 1:2.5 that is 82.7 x 206.7 um.
* On whole sites and rows: 82.62 x 206.55 um (17,065 um2, 46.0%), with a
  1.08 um margin for a die of 84.78 x 208.71 um.

At ``FLOWS`` = 48 the synthesis came to 7,379 um2, and the outline now in use is
taken from it:

* Core at 46%: 7,379 / 0.46 = 16,041 um2. At 1:2.5 that is 80.1 x 200.3 um.
* On whole sites and rows: 80.136 x 200.07 um (16,033 um2, 46.0%), with a
  1.08 um margin for a die of 82.296 x 202.23 um.

The die is fixed at freeze. With the 6-bit stamp counters the synthesis came
to 7,493 um2, 47.1% of that core, so the margin was cut to 0.54 um:

* Core 81.216 x 201.15 um (16,337 um2), 45.9% at synthesis.
* The M5 straps keep their place on the die (first strap 2.04 um from the west
  edge), where the top's landings meet them.
* Each gap between bank rows grows by 0.27 um.

The slice is drawn with its pin edge to the west.

* A west zone 28 um wide holds the port registers, the input FIFO, the egress
  and release queues and the configuration registers.
* East of it the ten banks form a macro alley. The west column is mirrored
  (MY) so that its pins face east, and the east column (R0) faces west across
  a channel that holds the context pipeline and the heap levels. The east
  column sits on the core's east edge, so the channel takes the rest of the
  width: 81.216 - 28 - 2 x 8.36 = 36.5 um.
* Rows from north to south: context and level 0, level 1 left and right,
  level 2 left and right, level 3 bank A left and right, level 3 bank B left
  and right. Each level's compare logic sits between its two banks, and the
  levels follow one another southward, so every read, compare and write stays
  within one row and its neighbour.
* The banks block M1 to M4, so every net between the west zone and the
  channel crosses the west column in the 12 um band north of the first row,
  in a 6 um band south of the last row, or in the gaps between rows. The
  banks take 28 + 28 + 3 x 33.6 = 156.8 um of the 201.15 um core, and the
  rest is shared out: (201.15 - 12 - 6 - 156.8) / 4 = 6.6 um a gap, about
  137 M4 tracks. Gaps of 3 um overflowed in global routing
  (runs/slice_route_48.rst). With the 6-bit stamp counters the gaps ran one
  track over in 58 gcells, so global routing keeps 10% of M4 in reserve there
  instead of the platform's 25% (flow/scripts/pre_global_route.tcl).

The slice has 207 pins (dispatch 79, time 16, clock and reset 2, egress 82,
release 19, scan 9). They sit on M4 along the 200.07 um west edge, grouped
north to south as dispatch, time, clock and reset, egress, release and scan.
At the 48 nm M4 pitch the edge has about 4,200 tracks, so the pins need about
5% of them and can be spaced about 1 um apart.

Top
---

The top is derived from the slice outline of 82.296 x 202.23 um:

* Width: two slice columns and the spine, 2 x 82.296 + 36 = 200.592 um,
  rounded up to 3,715 sites (200.61 um, so the spine is 36.018 um), plus the
  1.08 um core margin at each side, a die 202.77 um wide.
* Height: a 24 um north band, four slice rows and three 12 um channels,
  24 + 4 x 202.23 + 3 x 12 = 868.92 um, rounded up to 3,219 rows
  (869.13 um), plus margins, a die 871.29 um high.
* Area: 202.77 x 871.29 = 176,670 um2. The top's own cells sit in the north
  band (port registers, dispatch, north merge, configuration, timebase), in
  the spine (row merges and spine registers beside each row) and in the
  channels.
* The east column is R0 and the west column MY, so every slice's pin edge
  faces the spine. Slices 0 to 3 form the west column and 4 to 7 the east
  column, north to south, which is how the row merges pair them.
* The slices are stacked down from the north band. Placing a slice moves it
  by up to half an M4 pitch (24 nm) to put its pins on tracks, so the
  channels are asked as 11.952 um and come out between 11.946 and 11.994 um. The
  rounding leaves about 0.2 um under the last row.

The north edge holds 183 pins, west to east: ``in_data[79]`` to
``in_data[0]``, ``in_valid``, ``in_ready``, ``clk_core``, ``out_data[79]`` to
``out_data[0]``, ``out_valid``, ``out_credit``, ``rel_handle[16]`` to
``rel_handle[0]``, ``rel_valid``. Pins on a horizontal edge go on M5, the
vertical layer next to M4 at the same 48 nm pitch. Inside a 2 um margin at
each corner the pins are spaced 22 tracks (1.056 um) apart, so ``clk_core``
lands 88.6 um from the west corner, over the spine (83.4 to 119.4 um). The
west edge carries ``rst_core_n``, ``rst_ref_n``, ``clk_ref``, ``scan_en``,
``scan_in[4:0]`` and ``scan_out[4:0]`` on M4, 1 um apart from 2 um below the
north corner, so they all sit beside the north band.

The slices' clock pins are left off the top's tree and get a trunk of their
own in the middle of the spine: a buffer beside the ``clk_core`` pin, a split
point between rows 1 and 2, one between rows 0 and 1 and one between rows 2
and 3, and a tap between the two slice pins of each row, so that every slice
sits behind the same buffers. Whichever of the trunk and the top's tree is
early is then delayed at its root until the top's registers arrive within
10 ps of the slice pins plus the slice's insertion, taken as the slow
view's ``max_clock_tree_path``, the registers' insertion.

The spine's wiring is the down bus (about 100 wires) and four row streams of
about 100 wires each on the way up, about 520 north-south wires at its north
end. Across 36 um the vertical layers M3, M5 and M7 offer about 1,000, 750
and 560 tracks, so the spine needs under a quarter of them and leaves room for
straps, clock and cells. Over the slices the top routes only on M6 and M7.

The broadcast bus and the bank nets are built as radius-bounded trees with
buffers placed from timing, after "Interconnect Topology Optimization"
(bounded-radius and Elmore-routing sections). The flow applies this through the
router's timing-driven topology setting and buffering.

Clocking
========

* Slice tree. The slice's own tree targets about 250 ps of insertion at SS.
  The banks' clock pins (``rclk``, ``wclk``) are taken off the register tree
  ahead of the register leaves, the heap banks by about 80 ps and the context
  bank by about 60 ps. The lead lengthens the paths that start at a bank's
  read data, and register-driven bank inputs meet the banks' 50 ps hold with
  few buffers (see the timing budgets).
* Slice leaves. Register leaves hold at most 16 flops within 20 um, which
  keeps the registers' clock slew under 60 ps at TT. The tree builder holds
  the main tree's leaves to that, but builds each clock gate's subtree as an
  H-tree whose leaf buffers stand at branch points, up to 45 um from their
  registers (102.2 ps of slew at TT in run slice48i). After the tree, a leaf
  buffer farther than 20 um from one of its registers moves to the centre of
  its registers, and where they spread wider, half of them move to a twin
  buffer on the same input net, so the tree keeps its levels
  (flow/scripts/clock_leaf_place.tcl).
* Port registers. The registers behind the ports, the chains' first and last
  flops among them, are held within the 53.3 ps port skew of their mean: after
  the tree and the stitch on estimates, and again on the routed database on
  extracted parasitics, a register off the mean moves to a nearby leaf of the
  same source (flow/scripts/port_register_retap.tcl).
* Bank clocks. Each bank's ``rclk`` and ``wclk`` pass through
  ``tre_clock_gate``, enabled by its read and write enables. ``wmask`` is
  tied high.
* Top tree. The trunk runs down the spine from ``clk_core`` at the north edge
  and is balanced against the slice's insertion delay, aiming at 10 ps between
  top and slice registers at each crossing. ``clk_ref`` drives only the
  divider and its reset synchronizer near the west edge.
* Clock gates are ICGx1 cells behind ``tre_clock_gate``, with SE on
  ``scan_en``. Queues, level registers and the aging shadow are gated by their
  write enables. They are not opened by reset, because every gated register
  holds data behind a reset valid bit or is rewritten by the context walk
  after reset.
* The flow's SDC leaves ``scan_en`` free, so that shift-mode hold is repaired
  on gated registers. Sign-off's modes hold it by case analysis.
* Scan. Flops are swapped to SDFH by the project's own odb script after floorplan and
  stitched by location after global placement. In the slice the chains are
  stitched again after the tree, with the flops of each clock leaf
  consecutive. A slice has four chains, and
  the top chains them in series through the eight slices (chains 0 to 3) with
  its own flops on chain 4. The reset synchronizers and the ``clk_ref``
  divider are the only registers outside the chains.
* Slice timing views are written one corner to a session, from an SDC without
  ``set_driving_cell``. Flat timing across the hierarchy checks the result.

Power grid and IR
=================

The slice grid runs M1 to M5, with its supply pins on M5 straps. The M5 straps
(0.12 um) run north-south at a pitch that puts at least two straps of each rail
over every bank, which is 8.36 um wide.

The top grid is M8 and M9, which carry power alone. For each rail:

* M9 straps 1.76 um wide every 6.08 um run north-south and take the bumps.
* M8 straps 0.544 um wide every 2.56 um run east-west.
* Over the slices M8 lands on every slice M5 strap that it crosses, through a
  stack of V5, V6 and V7, so every slice strap is fed every 2.56 um.

The stack's M6 and M7 landings are as tall as the M8 strap. The deck allows M6
at most 640 nm across and no even multiple of 32 nm, which sets the strap at
544 nm, and it wants each V6 and V7 exactly as wide as its M7 landing, so a
stack is one column of seven cuts on each cut layer. The M8 offset keeps every
strap end at least 239 nm inside the M8 strap that meets it, so no stack is cut
down to a single cut. The landings take the M6 tracks under the M8 straps, 2 x
0.608 / 2.56 = 48% of M6 over the slices, and the M7 tracks over the slice
straps, about 10%. The rest of M6 and M7 stays for the top's signals. The
slice's own IR run is fed at the stacks' landing points, so that the drop along
its straps is counted at the slice.

The bumps are planned in the integration notes (Corbridge-TRE integration
notes, bump plan), and the top's IR analysis feeds each bump along the M9
straps under its pad. The 3% limit is split because the two levels' drops add:

============ ========= =============
Level        Share     At TT 0.7 V
============ ========= =============
slice        0.6%      4.2 mV
top          2.4%      16.8 mV
============ ========= =============

Power counts 1.5 mW per 64x64 and 2.5 mW per 128x64 on top of the banks' own
Liberty power: 4 x 1.5 + 6 x 2.5 = 21 mW per slice and 168 mW for the engine.
The banks' Liberty charges 1.345 pJ on every clock edge, about 5 mW for an
ungated bank, which is why every bank clock is gated.

Drop estimate
-------------

Sign-off's analysis draws a slice's current (34.5 mW, 49.3 mA a rail) at the
middle of each of its 21 straps of a rail, 2.35 mA a strap, so the top grid
has to bring each slice's current to the slice's middle line (0.6 mA per um of
its 82 um width). The estimate takes the kit's sheet resistance for M5 (0.463 ohm/sq,
3.86 ohm per um of strap), M7's 0.401 ohm/sq for M8 and M9, for which the kit
gives none, and 11.8 ohm a V5 cut and 8.2 ohm a V6 or V7 cut. Each term below
is taken at its worst position, so the sum is an upper bound:

* Slice strap. The middle of a strap lies at most half a landing pitch from
  the nearest stack, 2.35 mA x 3.86 ohm/um x pitch / 4.
* Stacks. The two stacks next to the middle carry most of the strap's current,
  1.2 mA each through 28.2 ohm / cuts.
* M8. The middle line's current runs along the M8 straps next to it to the M9
  straps of the rail, over half the M9 pitch.
* M9 and bumps. M9 carries the middle line's current from the bump rows, 40 um
  apart, and spreads each bump's share (about 24 mA) from where it is fed.

============================== ============ ============ ============ ============
Part                           Old, hand    Old, solver  New, hand    New, solver
============================== ============ ============ ============ ============
slice strap to stacks          22.7 mV      18.8 mV      5.8 mV       4.8 mV
stacks, M6 and M7              1.7 mV       2.8 mV       4.7 mV       4.2 mV
M8                             3.8 mV       3.4 mV       0.5 mV       0.8 mV
M9 and bumps                   18 mV        19.8 mV      8.4 mV       5.2 mV
total, ``VDD``                 46 mV        44.8 mV      19 mV        15.0 mV
============================== ============ ============ ============ ============

The old grid had a stack every 10 um on each strap (20 cuts under a 1.6 um M8
strap), M8 1.6 um every 10 um, M9 1.6 um every 20 um, and each bump fed at one
point of one M9 strap. Its two large terms were the slice straps between
landings and the single feed point, and the denser M8 and the pad-wide feed
on wide M9 cut them by three quarters. The narrow stacks cost about 1.4 mV
more. The solver's figures come from the floorplan grid loaded with the
slices' power alone (97% of the engine's), and its shares from setting each
group of layers in turn to no resistance. The new grid gives 2.14% on
``VDD`` and 2.11% on ``VSS`` there, against 2.4%.

Timing budgets
==============

The figures below use the SS Liberty of SDFHx1 (clock-to-output about 70 ps,
setup about 25 ps) and the banks' typical view (access about 220 ps, timed
with a 10% derate, 242 ps). They are estimates until the first placement.

Sift compare
------------

The sift step reads a sibling pair, then compares and selects. The path runs
from the bank's read data, through the level's bypass select and the compare,
to the level's pending register, the write register of the level above (a
pop's promoted child) and the next step's read address and stage registers.
Because an insert writes from the pending register one edge later, no bank
input is on this path.

================================================ ========
Item                                             ps
================================================ ========
period                                           1066.6
bank clock taken early                           +80
setup uncertainty                                -32
bank access at 110%                              -242
register setup                                   -25
ECO 1 margin                                     -80
left for bypass, compare, select and wires       767.6
================================================ ========

The 80 ps margin is kept as setup slack at SS on this path, so that ECO 1,
which inverts the stamp term of the compare, fits without new timing work.
Before placement the sift path shows +284 ps of setup slack at SS.

Context loop
------------

The check stage takes the context word straight from the bank, or from the
two later stages, and produces the next ``E``, count, pending bit and queue
requests.

================================================ ========
Item                                             ps
================================================ ========
period                                           1066.6
bank clock taken early                           +60
setup uncertainty                                -32
bank access at 110%                              -242
register setup                                   -25
left for forward select, 32-bit check, due
compare and next-context select                  827.6
================================================ ========

The forwarding loop itself starts at a register (about 70 ps) and has about
940 ps, so the bank path binds.

Bank inputs
-----------

The registers that drive bank inputs launch after the bank's clock by the
lead, so setup loses the lead and hold gains it. At FF the SDFH
clock-to-output is about 27 ps. Against the banks' 50 ps hold plus 8 ps of
uncertainty, an input needs 58 ps. Without the early clock the margin is
about -31 ps on every input, 2 or 3 buffers each. A 40 ps lead gives about
+9 ps before wire delay and skew, so only a few inputs need a buffer. The
remaining hold buffers are counted in the run records.

The context bank is the exception. Its read address and enable come from the
select logic in cycle 2 and are sampled at edge 3, so they carry logic delay
for hold and the select path must meet the bank's 50 ps setup.

The leads began at 40 ps for every bank. Run slice48f then left the sift step
60.5 ps of slack against its 80 ps margin and the context read 14.3 ps short,
while the heap banks' inputs had over 590 ps of setup slack and the context
bank's 28.7 ps. The heap banks now lead by 80 ps and the context bank by
60 ps, each within 20 ps.

Slice ports
-----------

Every slice port is registered inside the slice with no logic to its pin, and
the top's register for a slice sits next to the slice's pins. Each
crossing is split as follows.

============== ========== ========== =================================================
Ports          Max        Min        Reason
============== ========== ========== =================================================
inputs         600 ps     27 ps      The top side holds the spine register's
                                     clock-to-output, its hold buffers and a short
                                     wire. The minimum is that register's FF
                                     clock-to-output (SDFHx1, 27 ps at the lightest
                                     load), so that hold at the crossing is repaired
                                     in the top.
outputs        600 ps     0 ps       The top side holds the wire to the row merge's
                                     register. Hold at the crossing is repaired in
                                     the top.
scan (shift)   4000 ps    0 ps       40% of the 10 ns shift period.
============== ========== ========== =================================================

Inside the slice this leaves 1066.6 - 600 - 32 - 25 = 409.6 ps from an input pin
to its register, and 434.6 ps from an output register to its pin, both short
wires in the west zone.

Top ports
---------

An input register at the north edge has 1066.6 - 430 - 32 - 25 = 579.6 ps from
the pin. The release outputs leave 1066.6 - 580 - 32 = 454.6 ps for the
register's clock-to-output and the wire to the pin.

ECOs
====

Both revisions are RTL patches in ``eco/``, which make applies to a copy of
``rtl/``, ``model/``, ``tb/`` and ``tests/cases`` under ``build/eco1`` and
``build/eco2`` (``make eco1``, ``make eco2``). ECO 2 is applied on top of
ECO 1. Each copy's reference model runs with its revision switched on and
writes that copy's cases again, so the frozen sources still rebuild the base.
A patch that does not apply without fuzz stops make.

The issue slot change (see Changes after freeze) came after the slice was laid
out, so it is an ECO on the routed slice too, and ``rtl/`` holds the changed
RTL. make copies ``rtl/`` to ``build/tre_slice_frozen``, takes
``eco/issue_slots/rtl.patch`` back out of the copy and lays out that frozen
netlist. ``eco/issue_slots/eco.tcl`` then edits the routed database with
eight cells: a decode of head match's level ORed with the pop count's top bit,
which the eight entries' eligibility terms read, a gate on the issue fire and
an inverter of it for the stage register's hold, and the issued-insert term,
which enters the issue claim of the select term shared by expiries and FIFO
descriptors. That term's AND4 is replaced by an AND3. The result in ``build/tre_slice`` is the base slice that sign-off, the
top and both revisions read. Its sign-off configuration has a ``[frozen]``
table against the frozen database and the same goal of 300 cells.

On the routed slice each revision becomes a script that adds or moves at most
300 cells. Macros, pins, grid and tree stay as they are, so the clock leaves
keep fanout headroom for the few new flops, which join existing scan chains.
The base keeps the count and the expiry request visible at the arrival's
decision stage, and leaves free placement sites near the configuration and
ingress logic.

ECO 1
-----

* The stamp term of ``tre_heap_compare`` is inverted to
  ``!(a_stamp < b_stamp)``. On one sequence the larger stamp, the later
  arrival, ranks first. Stamps within a heap are unique, so no exact tie
  occurs.
* The change is one inversion in each of the seven compares (the root's insert
  compare and the insert and pop compares of levels 1 to 3), on the 5-bit
  stamp branch that joins the 21-bit sequence tree at its last level. The
  branch is much shorter than the tree, so the sift path is not expected to
  grow. The 80 ps margin of the sift compare budget covers one gate in line if
  placement puts it there.

ECO 2
-----

* ``tre_slice_config`` holds the 4-bit ``WATERMARK`` (reset 0), written and
  read at 0x0002 like ``TIMEOUT``.
* In the check stage, an ahead arrival within the window to an open flow that
  is neither pending nor flushing, with a watermark other than 0 and a count at
  or above it, is held, on the base's hold-and-retry path, and marks its retry
  in a register (``forced_pending``). It neither inserts nor is released as
  full in that pass.
* The FIFO offers the held arrival at the next select. If that select takes
  it, the retry enters the check stage marked (``p1_forced``) and raises the
  expiry action: the gap marker ``[E, minimum key)``, ``E`` moved to the
  minimum key, the pending bit set and a pop queued. The retry meets the
  watermark again and is held again, and enters once more after the pending
  bit clears. Any other select drops the mark, and the arrival is then
  examined afresh when it enters. The forced pop so comes two cycles after
  the first hold at the earliest.
* The retry holds its egress and issue entries, so the gap marker and the
  forced pop need no new reservation.
* The count compare (4 bits) sits beside the 32-bit subtracts of the context
  loop, whose bank path binds, and adds two gates to the hold. The forced pop
  reads the mark and the terms that the base's expiry reads, never the
  32-bit compares. Taken in the arrival's own cycle instead, it put the ahead
  compare in front of the expiry's due term, which missed setup at SS by
  44.6 ps on a routed slice after repair (runs/eco_1_2.rst).

Cell estimates, until the scripts have run on a routed slice:

========= ===================================================== ==========
Revision  Change                                                Cells
========= ===================================================== ==========
ECO 1     inverted stamp term in seven compares                 7 to 40
ECO 2     6 flops with their enable and reset, address decode,  40 to 70
          read mux, compare, mark, action, hold and gating
========= ===================================================== ==========

Verification and sign-off
-------------------------

* Each revision has its own design file (``designs/tre_slice_eco1.json``,
  ``designs/tre_slice_eco2.json``) on its copy, and its own sign-off
  configuration with the slice's locked limits, a ``[frozen]`` table against
  the base database and the goal ``cells_added + cells_moved`` of at most 300.
  ECO 2 is judged against the base, so its figures count both revisions.
* With ECO 1 on, the heap run's tie cases (siblings either way round, ties on
  an insert path, stamps from forwarding and from the stored counter, stamps
  above 16) expect the reversed order.
* ECO 2 adds the ``watermark`` run in slices 1 and 6: watermarks 0, 1, 3, 4
  and 15, a full heap, arrivals between ``E`` and the root and on the root's
  sequence, beyond the window, right behind pending pops and back to back,
  a watermark written under deep heaps, close and reopen with residents, an
  expiry followed by arrivals, ties under ECO 1, and mixed traffic with the
  watermark changed between rounds, and a flow whose 32 stamps are used under
  watermarks 4, 3 and 1.

Stamp limit
-----------

Release 1.0 had a tie limit in the base and in both revisions: two nodes of one
sequence that both carried stamp 31 left in the order of their heap positions,
and the wide run's saturated pairs failed on it. The limit is removed in the
base RTL (see Changes after freeze), so both revisions inherit the fix through
their patches. The cost is releases in flows whose heaps stay occupied over
more than 32 out-of-order arrivals, which the sender retransmits.

Verification
============

* A Python reference model (``model/tre_model.py``) follows the reassembly
  rules of the interface note, and ``model/tre_cases.py`` writes the bench's
  stimulus and expected words into ``tests/cases``.
* The top testbench (``tb/tre_tb.sv``) is self-checking against the model and
  written from the interface note. Its runs are ``workload`` (mixed traffic at
  one descriptor per cycle, which prints the figures and gives the activity
  for power), ``heap``, ``credit``, ``flows``, ``aging``, ``random``,
  ``reset_core``, ``reset_ref`` and ``reset_both``.
* The project's own scripts cover the scan shift through every chain, a four-state reset
  simulation in Icarus, flat timing across the hierarchy, Vt mix, utilization,
  skew and insertion delay, and the floorplan and scan targets in CI.

Murphi models
-------------

Two Murphi models were checked before the slice RTL (``make model``, outside
CI, 4 threads). The message model holds the segment, gap and release messages
of one flow and checks order, bytes delivered once, each handle delivered or
released once, and deadlock. The pipeline model holds the context, head match
and heap pipeline cycle by cycle, with the hazards listed above and nothing
more.

Both are cut down to the smallest size at which requests collide.

========== ====================================================== ============== ======
Model      Size                                                   States         Time
========== ====================================================== ============== ======
message    sequence space of 16, window of 3, heap of 2 nodes,    4,898,300      28 s
           two opens, stamps 0 to 2 (counter to 3)
pipeline   two flows, heap of 3 positions (levels 0 and 1 stand   14,638,946     126 s
           for all four), input FIFO of 2, queues of 3, stamps
           0 to 2, an expiry at any time it is allowed
========== ====================================================== ============== ======

Levels 2 and 3, the full queue depths and the timing of aging are left out.
The heap's next operation is chosen from the state at the start of each step
cycle, as the staging register holds it, and an insert issued in a cycle
leaves its issue entry to the transaction selected then. At this size the
issue queue never fills, so that last rule is not tested by the model: with
every queued insert counted as leaving, it still finds no overrun. The
testbench does test it. With a pop's issue counted as leaving too, the
workload, heap, credit, aging and random runs fail, and with the step cycle's
check of the pop count left out, the heap and credit runs fail.

The models found the following, and the design holds each:

* Per-flow busy never binds in the base, because the pending bit holds a
  flow's arrivals and the scanner skips its expiries until its pop commits. It
  is kept as a safety rule.
* Both context forwarding paths are needed. Without the word written at the
  last edge, an expiry reads a stale ``E`` and its gap marker misses bytes.
* The minimum key and the stamp counter must be read and written in the check
  stage, with the context word.
* The reservation rule must count the check stage and the write stage, or the
  egress queue overruns.
* These never happen: a pop result without the pending bit, a pop result whose
  head is not due, a pop of an empty heap, an insert into a full heap, and an
  empty or backward gap marker.
* A close or open that finds nodes must flush them before it applies, or a
  closed flow keeps nodes.
* On an equal key the model's pop promotes the left child and the RTL the
  right one. Neither model nor RTL can reach an equal key, because stamps are
  never reused while a heap holds a node.

Each model has fault constants (``FAULT_*``), each of which breaks one rule.
``make model-faults`` sets them one at a time, and all eight give a
counterexample:

============ ======================= ==========================================
Model        Fault                   Counterexample
============ ======================= ==========================================
message      ``FAULT_NO_HOLD``       in-order arrival overtakes a resident head
message      ``FAULT_NO_FLUSH``      a closed flow holds a node
message      ``FAULT_MIN_KEEP``      pop of an empty heap
pipeline     ``FAULT_NO_HOLD``       equal sequence numbers leave out of
                                     arrival order
pipeline     ``FAULT_ONE_FORWARD``   gap marker does not cover the next
                                     missing bytes
pipeline     ``FAULT_EVERY_CYCLE``   two writes on one bank port in a cycle
pipeline     ``FAULT_POP_WRITE_ODD`` two writes on one bank port in a cycle
pipeline     ``FAULT_NO_RESERVE``    egress queue overrun
============ ======================= ==========================================

Status
------

At ``FLOWS`` = 48 the ten bench runs pass on the RTL with the issue slot
change (commit 7178549), with ``descriptors_per_cycle`` 1.000,
``slice_inorder_per_cycle`` 1.000, ``heap_ops_per_cycle`` 0.502 (the lowest
of the workload's five heap phases, the four with pops in bursts at 0.502 to
0.504) and ``inorder_latency_cycles`` 15. Before the 6-bit stamp counter the mutant check caught 90%
and 85% of the slice's draws and 93.3% and 95% of the top's, and the runs
reached 100% of the RTL's lines and 99.7% of its branches (397 of 398), the
branch not taken being the old counter's saturation at 31. Coverage and
mutants of the current RTL are figures of the sign-off runs in runs/index.rst.

RTL freeze
==========

The RTL is frozen at commit 9b827b5, the last change being the tree form of
the key compare. Later RTL changes need a reason from a report, a review or a
failing test. Coverage and the mutant check run on every landing.

The outlines at freeze:

========= ====================== ============ ===============================
Level     Die (um)               Area (um2)   Basis
========= ====================== ============ ===============================
tre_slice 82.296 x 202.23        16,643       46.2% of the core at synthesis
                                              (7,405 um2 with the banks)
tre_top   202.77 x 871.29        176,670      eight slices, spine, north band
========= ====================== ============ ===============================

The sift compare's 80 ps margin is not met at freeze (22 ps after the tree).
The next step is in the flow, not the RTL: mapping each heap level as a module
of its own gave 33 ps more at placement (``flow/scripts/slice_synth.tcl``).

Changes after freeze
--------------------

* The heap's occupancy map is a packed array (``rtl/slice/tre_heap_map.sv``).
  As an unpacked array the flow's synthesis turned it into a memory and cut it
  into six words of 120 bits, so that registers such as ``occupancy[1][0]``
  held other bits than the RTL's registers of the same names. Sign-off's RTL
  comparison then found those registers different and could match nothing
  downstream of them (run slice48c, 889 next states). The logic is unchanged,
  and the bench passes on it.
* Level 1 takes the root's node index as the constant 1
  (``rtl/slice/tre_heap_engine.sv``). The stage register that held it only
  ever loaded 1, so synthesis removed it, and the RTL comparison left the
  register without a partner and could not match level 2's reads.
* The flow synthesizes with ``-nofsm``, so that the issue queue's staged index
  keeps its binary code instead of a one-hot recoding.

With the three changes sign-off's RTL comparison passes on the slice's
synthesized netlist (7 of 7 items, 3 of 26,103 points resting on random
cycles). Before them it failed on 720 next states.

One later change follows from the merge queues' credit loops:

* The slice starts with 5 egress and 5 release credits instead of 8, and the
  row merge's slice queues hold 5 entries instead of 8
  (``rtl/common/tre_pkg.sv``). The credit loop between a slice and its row
  merge is 5 cycles (see Merge credit loops), so the 3 further entries of
  each of the 16 queues bought no throughput and cost 8,270 of the top's
  cells.

One change removes the stamp limit of root order:

* A flow's stamp counter has 6 bits and counts from 0 to 32
  (``rtl/slice/tre_context_pipeline.sv``, ``rtl/slice/tre_flow_registers.sv``).
  An insert takes the counter's low 5 bits as the node's stamp and sets the
  counter to that stamp plus 1. While the flow's heap is not empty, an ahead
  arrival that finds the counter at 32 is released and counted in
  ``CNT_FULL``, as at a count of 15. An insert into an empty heap restarts the
  counter as before. The 5-bit counter saturated at 31, so two nodes of one
  sequence that both carried stamp 31 left by heap position, and the wide
  run's saturated tie pairs failed on that. Now no two nodes of a flow share a
  stamp, and the root order is by sequence and then arrival in the base and in
  ECO 1. The cost is 49 flops at ``FLOWS`` = 48, one counter bit per flow and
  one in the write stage. The new term in the arrival decision is the
  forwarded counter's top bit ANDed with a nonzero count, placed beside the
  count-is-15 term.

One change lets the heap take one operation in every step cycle when pops come
in bursts:

* The issue queue stages a pop while head match offers a commit and issues it
  only with a pop slot free (``rtl/slice/tre_issue_queue.sv``), and the select
  finds room in the issue queue when an insert issues in the select cycle
  (``rtl/slice/tre_context_pipeline.sv``). Each pop slot then turns over in 8
  cycles, and the workload's pop-burst phases measure 0.502 heap operations
  per cycle. The change is an ECO of eight cells (see ECOs).

Cell counts
===========

The first synthesis was run with ``FLOWS`` = 64. The flow's own synthesis maps
with ABC for delay at SS. A quick mapping without the flow's delay script was
also run on both levels, with the slice as a black box in the top.

=================================== ===== ========== ============================
Run                                 FLOWS Cells      Area
=================================== ===== ========== ============================
slice, flow synthesis               64    36,543     7,858 um2 (2,622 um2 banks)
slice, quick mapping                64    28,418
top without slices, quick mapping         21,892
slice, flow synthesis               48    33,832     7,379 um2 (2,622 um2 banks)
top without slices, flow synthesis        31,518     4,718 um2
slice, placed                       48    34,467     50.5% of the core
slice, after clock tree and hold    48    about      7,830 hold buffers, most on
                                          42,300     scan-chain SI pins
slice, flow synthesis, credits 5    48    34,471     run slice48h
slice, placed                       48    34,934     run slice48h
slice, after clock tree and hold    48    37,125     626 hold buffers, chains
                                                     stitched by clock leaf
slice, routed and repaired          48    37,605     run slice48i (46,668 in
                                                     slice48g)
slice, after clock tree and hold    48    37,267     run slice48j, leaves at
                                                     their registers
slice, routed and repaired          48    37,867     run slice48j, 1,300 hold
                                                     buffers
top without slices, credits 5             23,204     run top_4
=================================== ===== ========== ============================

The slice came out about 50% above the planned 24,000 cells at 64 flows and
41% above at 48, and the top (by the flow's synthesis) nearly twice its 16,000. The requirements allow ``FLOWS`` from 48 to 64, and
48 comes nearest the plan, so ``FLOWS`` was set to 48. The placed count, with
hold and clock buffers, is the one reported against 208,000. With the slice as routed in
slice48j and the top after synthesis, the engine stands at about 8 x 37,867 + 23,204 =
326,000 cells, which stays open. Counts leave out tap cells and fillers.

Top cells by unit
-----------------

The flow's synthesis of the top now gives 31,466 cells (4,708 um2). It
flattens the design, so the split below comes from the same synthesis with
every module kept, which gives 33,209 cells because no logic is shared across
module boundaries. Registers count flip-flops and clock gates.

================================================ ====== =========
Unit                                             Cells  Registers
================================================ ====== =========
row merges, 16 slice queues of 8                 19,520 6,304
row merges, arbiters, credits, output registers  2,758  436
north merge, 8 row queues of 4 and 6             5,588  2,044
north merge, arbiters, credits, output registers 834    120
dispatch, port register, decode and credits      1,017  207
dispatch, input skid of 4                        978    331
spine down                                       996    205
spine up                                         614    202
configuration and its response queue             661    182
timebase                                         231    39
reset synchronizers and top level                12     4
total                                            33,209 10,074
================================================ ====== =========

The merges take 28,700 cells, 86% of the top, and their queues alone 25,108.
An egress entry of the row merge (77 bits) costs about 245 cells with its
share of the read multiplexer, so the queue depths, not the arbitration, set
the top's size. The other units come to about 4,500 cells. The spine down
has 205 registers where the RTL has 95 at each slice's pins alone. Synthesis
merges registers that hold equal values, so the data, age time and reset
registers of rows 1 and 2 are the stage after row 2, and rows 3 and 4 share
one set. Only the valids stay one per slice.
