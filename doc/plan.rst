==================
Corbridge-TRE plan
==================

The engine reorders the TCP segment descriptors of one 400G port in ASAP7 at
937.5 MHz. It holds 8 x ``FLOWS`` flows in eight identical slices
(``tre_slice``) under a top (``tre_top``). The top dispatches descriptors by
flow slot, merges the slices' outputs and releases, decodes in-band
configuration and keeps the aging timebase. The slice is hardened once and
placed eight times. The flow is OpenROAD-flow-scripts with our own Tcl and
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
  holds 10 once the slice has initialised. ``in_ready`` comes from a register.
* Spine down. One broadcast word with a valid per slice runs south, with a
  register stage after the second slice row, so rows 1 and 2 see a descriptor
  one cycle before rows 3 and 4. Each slice has its own register next to its
  pins.
* Merges. A row merge beside each slice row joins the west and east slices'
  egress and release streams. A north merge joins the four row streams and the
  top's own read responses onto ``out_*`` and ``rel_*``, round-robin, so each
  slice gets an eighth of the output under full contention. Each hop has a
  small FIFO with credits back to its source.
* Configuration decode. Accesses with address bit 13 set are taken at the
  north (``PRESCALE``, ``AGE_TIME``, ``BAD_KIND``). The others travel with the
  slice's descriptors, so they keep order with its traffic, and their read
  responses return through its egress.
* Aging timebase. ``clk_ref`` is divided by two in its own domain. The toggle
  crosses into ``clk_core`` through ``tre_sync``, and its rising edge gives one
  tick. A prescaler counts ticks and advances the 16-bit ``age_time``, which is
  broadcast down the spine.
* Resets. ``tre_reset_sync`` in each domain asserts asynchronously and
  releases on the second edge. The core reset is then pipelined down the spine
  as a synchronous reset, at most four stages deep. All other registers use a
  synchronous reset or none, because ASAP7 has no scan flop with an
  asynchronous reset.

Slice units
===========

* Input FIFO of 10 entries. The credit round trip to the dispatch is 8 cycles,
  so 10 entries leave two of margin.
* Context pipeline. One transaction per cycle reads the flow's context word
  and writes it two cycles later.
* Ingress check, inside the arrival transaction.
* Heap engine with its issue queue of 8 operations.
* Head match, which turns each pop result into a pop commit transaction.
* Aging scanner over a shadow of each flow's age stamp and non-empty bit, in
  registers.
* Egress queue of 16 entries and release queue of 8, in registers, with
  credits to the row merge (8 each).
* Configuration registers: ``TIMEOUT``, ``WINDOW`` and the four counters.

The registers that scale with ``FLOWS`` are the occupancy maps (15 bits), the
minimum keys (23 bits), the stamp counters (5 bits), the aging shadow (17
bits) and the busy bits, 61 bits per flow in all.

Slice pipeline
==============

The cycle-by-cycle tables of the slice pipeline follow the RTL and are added
here when it is written. This section fixes what they must hold.

Context word
------------

The context bank (64x64, word = flow) holds ``E`` (32 bits), the count (4),
the age stamp (16), the open bit, the pending bit (a due head's pop is
requested), the flush bit (a close or open is draining the heap) and spare
bits. The bank has one read and one write port, so arrivals, pop commits,
expiries and configuration accesses share one transaction per cycle.

Transactions
------------

Priority is pop commit, then expiry, then the head of the input FIFO (an
arrival or a configuration access). One transaction enters per cycle.

* Reservations. Before its context read a transaction reserves one egress
  entry, one release entry and one issue queue entry, counting those already
  reserved by the stages behind it. Without them it waits at the context read.
* Forwarding. A flow's context is forwarded from the two stages after the
  read, so back-to-back arrivals of one flow need no stall. Nothing else is
  bypassed.
* Due check. Each flow has a minimum-key register (valid and 22 sequence
  bits), the smallest key among its resident and queued nodes. An insert
  decision folds its key in, and a pop commit sets it to the new root that the
  engine reports. A transaction that moves ``E`` from ``E0`` to ``E1`` finds a
  head due when the offset of the minimum key from ``E0`` is at most
  ``E1 - E0``. It then sets the pending bit and queues a pop in the same
  transaction.
* Hold-and-retry. While a flow's pending or flush bit is set, every arrival
  and configuration access of that flow stays at the head of the input FIFO
  and is taken again later. A configuration write also waits until the flow
  has nothing queued or in flight. The FIFO head holds the whole slice input
  meanwhile.
* Pop commit. It clips and delivers the removed node, or releases it when it is
  wholly old or the flow is flushing, lowers the count, sets the minimum key to
  the new root and checks for a due head against the new ``E``. The pending bit
  stays set only if a head is due again.
* Expiry. The scanner visits one flow per cycle from the shadow and requests
  an expiry. The expiry transaction emits the gap marker ``[E, minimum key)``,
  moves ``E`` to the minimum key, sets the pending bit and queues a pop. It is
  dropped at its check stage if the flow is pending, flushing, empty or no
  longer expired.
* Reset. After the synchronous reset the slice writes every context word
  closed with count 0, which also clears the shadow, and then pulses
  ``dsp_credit`` ten times. Clock gates are open while reset is asserted.

Heap engine
===========

The cycle-by-cycle tables of the heap engine follow the RTL. Positions, banks,
the port schedule and serialization are fixed as below.

Positions and banks
-------------------

Each flow owns a min-heap of up to 15 nodes in positions 0 to 14. The children
of position ``p`` are ``2p + 1`` and ``2p + 2``.

======= =========== ================================= =====================================
Level   Positions   Banks                             Word
======= =========== ================================= =====================================
0       0           one 64x64                         flow
1       1, 2        left (1) and right (2), 64x64     flow
2       3 to 6      left and right, 128x64            ``2 x flow + k``, k = 0 for 3/4,
                                                      k = 1 for 5/6
3       7 to 14     two left and two right, 128x64    pair ``q = 4 x flow + k``, k = 0 to 3
                                                      for 7/8 to 13/14, bank A for
                                                      ``q < 128``, bank B otherwise
======= =========== ================================= =====================================

A sibling pair is read in one access, the left from one bank and the right
from its partner. With the context bank that makes ten two-port banks.

Node and key
------------

A node is 64 bits: sequence bits 21:0 in [63:42], length in [41:28], handle in
[27:11], flags in [10:5] and the stamp in [4:0]. The reorder window is at most
1 MiB, so 22 sequence bits rebuild the full value from ``E``. The key compares
the sequence over 22 bits (``a`` first when ``(a - b) mod 2^22 >= 2^21``),
then the stamp as a plain number, smaller first. The compare is one module,
``tre_heap_compare``, so that ECO 1 changes one line.

The stamp counter of a flow restarts at 0 when an insert finds the count at 0,
and adds 1 on every insert, saturating at 31.

Occupancy and operations
------------------------

A 15-bit occupancy map per flow, in registers, shows which positions hold a
node. The heap may have holes, but the occupied positions always form a
subtree that contains the root.

* Insert. The target is the lowest-numbered free position whose parent is
  occupied (position 0 when the heap is empty). It is chosen and marked
  occupied when the insert issues. The insert runs down the path to the
  target, keeps the smaller node at each level, carries the larger on, and
  writes the carried node at the target.
* Pop. The root is read and handed on. At each level the hole takes the
  smaller of its occupied children. A hole with no occupied child is freed in
  the map.

Port schedule
-------------

Operations enter on even cycles. For an operation entering at cycle ``T``:

========= ======================================= ==========================================
Op        Reads                                   Writes
========= ======================================= ==========================================
insert    level ``s`` at ``T + 2s``               level ``s`` at ``T + 2s + 1`` (odd)
pop       level 0 at ``T``, level ``s`` at        promoted child into level ``s - 1`` at
          ``T + 2s`` (s = 1 to 3)                 ``T + 2s + 2`` (even)
========= ======================================= ==========================================

Inserts write on odd cycles and pops on even cycles, and every level is read
at most once per even cycle, so no two operations use one port in one cycle. A
pop reports the removed node at ``T + 1`` and the new root (valid and node)
after its level 0 write, at ``T + 4``. Inserts report nothing.

Serialization
-------------

A flow's operations are serialized. The next operation of the same flow may
issue 2 cycles after an insert and 8 cycles after a pop, when the occupancy
map is final, so an operation never overtakes one of its own flow. Operations
of different flows use different words, so no bypass is needed between them.
Between an insert and the next operation of its flow, each level has a
write-to-read bypass (see the hazards below).

The issue queue issues the oldest operation whose flow is not busy, one every
two cycles, and a pop only when head match has room for its result. It never
issues a pop to an empty heap or an insert to a full one.

Hazards allowed
===============

These are the stalls and bypasses that the pipeline model holds, and no
others.

* The context is forwarded from the two stages after its read.
* Each level follows the port schedule above. No bypass exists between
  operations of different flows.
* A flow's operations are serialized as above.
* Each level, and the root, has one write-to-read bypass. An operation that
  issues 2 cycles behind an insert of its own flow reads each level on the
  same edge at which the insert's write reaches the bank, and a read and a
  write of one word on the same edge return the old word. The insert's write
  register then stands in for the bank word.
* Head match takes roots only from pop results.
* Every transaction reserves its queue entries before its context read.
* Configuration accesses, and arrivals of a flow that is pending or flushing,
  wait at the head of the input FIFO and enter again later.

Latency and throughput
======================

=================================================================== ======
Path (rows 3 and 4)                                                 Cycles
=================================================================== ======
input skid and dispatch                                             2
spine down                                                          2
slice pin to egress register (input register, input FIFO, context   6
read, check, egress queue, output register)
row merge, spine up, north merge, output register                   5
total                                                               15
=================================================================== ======

An in-order descriptor leaves within 16 cycles with one to spare. The top
takes one descriptor per cycle while consecutive descriptors go to slices with
credit. A slice takes one in-order descriptor per cycle when no pop commit is
due, and one heap operation every two cycles, with the other context slots
left to arrivals.

Floorplan
=========

Slice
-----

The outline follows from the cell and macro areas:

* Cells: 24,000 x 0.145 um2 = 3,480 um2.
* Macros: 4 x 234.1 + 6 x 280.9 = 936.4 + 1,685.4 = 2,622 um2 (64x64 is
  8.36 x 28.0 um, 128x64 is 8.36 x 33.6 um).
* Core at 46%: (3,480 + 2,622) / 0.46 = 13,265 um2. At 1:2.5 that is
  72.8 x 182.1 um.

We take a core of 73 x 182 um (13,286 um2, 45.9%) and an outline of about
74 x 183 um. The slice is drawn with its pin edge to the west.

* A west zone 28 um wide holds the port registers, the input FIFO, the egress
  and release queues and the configuration registers.
* East of it the ten banks form a macro alley. The west column is mirrored
  (MY) so that its pins face east, and the east column (R0) faces west across
  a 26 um channel that holds the context pipeline and the heap levels.
  Width: 28 + 8.36 + 26 + 8.36 = 70.7 um, leaving 2.3 um at the east edge.
* Rows from north to south: context and level 0, level 1 left and right,
  level 2 left and right, level 3 bank A left and right, level 3 bank B left
  and right. Each level's compare logic sits between its two banks, and the
  levels follow one another southward, so every read, compare and write stays
  within one row and its neighbour.
* A 12 um band north of the first row and 3 um gaps between rows carry the
  nets between the west zone and the channel. Height: 12 + 28 + 28 + 3 x 33.6
  + 4 x 3 = 180.8 um.

The slice has 207 pins (dispatch 79, time 16, clock and reset 2, egress 82,
release 19, scan 9). They sit on M4 along the 182 um west edge, grouped north
to south as dispatch, time, clock and reset, egress, release and scan. At the
48 nm M4 pitch the edge has about 3,790 tracks, so the pins need about 5% of
them and can be spaced about 0.88 um apart.

Top
---

* Width: two slice columns and the spine, 2 x 74 + 36 = 184 um, plus 1 um at
  each side, 186 um.
* Height: a 24 um north band, four slice rows and three 12 um channels,
  24 + 4 x 183 + 3 x 12 = 792 um, plus margins, 794 um.
* Area: 186 x 794 = 147,700 um2. The top's own 16,000 cells (about 2,300 um2)
  sit in the north band (port registers, dispatch, north merge, configuration,
  timebase) and in the spine (row merges and spine registers beside each row).
* The east column is R0 and the west column MY, so every slice's pin edge
  faces the spine.

The north edge holds 183 pins, west to east: ``in_data[79]`` to
``in_data[0]``, ``in_valid``, ``in_ready``, ``clk_core``, ``out_data[79]`` to
``out_data[0]``, ``out_valid``, ``out_credit``, ``rel_handle[16]`` to
``rel_handle[0]``, ``rel_valid``. Pins on a horizontal edge go on M5, the
vertical layer next to M4 at the same 48 nm pitch. The 186 um edge has about
3,870 tracks, so the pins use under 5% and sit about 1 um apart. Spread evenly,
``clk_core`` lands about 84 um from the west corner, over the spine. The west
edge carries ``rst_core_n``, ``rst_ref_n``, ``clk_ref``, ``scan_en``,
``scan_in[4:0]`` and ``scan_out[4:0]`` on M4.

The spine's wiring is the down bus (about 100 wires) and four row streams of
about 100 wires each on the way up, about 520 north-south wires at its north
end. Across 36 um the vertical layers M3, M5 and M7 offer about 1,000, 750
and 560 tracks, so the spine needs under a quarter of them and leaves room for
straps, clock and cells. Over the slices the top routes only on M6 and M7.

The broadcast bus and the bank nets are built as radius-bounded trees with
buffers placed from timing, after "Interconnect Topology Optimization"
(bounded-radius and Elmore-routing sections). We apply this through the
router's timing-driven topology setting and buffering.

Clocking
========

* Slice tree. The slice's own tree targets about 250 ps of insertion at SS.
  The banks' clock pins (``rclk``, ``wclk``) are taken off the register tree
  about 40 ps ahead of the register leaves, so that register-driven bank
  inputs meet the banks' 50 ps hold with few buffers (see the timing budgets).
* Bank clocks. Each bank's ``rclk`` and ``wclk`` pass through
  ``tre_clock_gate``, enabled by its read and write enables. ``wmask`` is
  tied high.
* Top tree. The trunk runs down the spine from ``clk_core`` at the north edge
  and is balanced against the slice's insertion delay, aiming at 10 ps between
  top and slice registers at each crossing. ``clk_ref`` drives only the
  divider and its reset synchronizer near the west edge.
* Clock gates are ICGx1 cells behind ``tre_clock_gate``, with SE on
  ``scan_en``. Queues, level registers and the aging shadow are gated by their
  write enables. The gates open while reset is asserted.
* The flow's SDC leaves ``scan_en`` free, so that shift-mode hold is repaired
  on gated registers. Sign-off's modes hold it by case analysis.
* Scan. Flops are swapped to SDFH by our own odb script after floorplan and
  stitched by location after global placement. A slice has four chains, and
  the top chains them in series through the eight slices (chains 0 to 3) with
  its own flops on chain 4. The reset synchronizers are the only registers
  outside the chains.
* Slice timing views are written one corner to a session, from an SDC without
  ``set_driving_cell``. Flat timing across the hierarchy checks the result.

Power grid and IR
=================

The slice grid runs M1 to M5, with its supply pins on M5 straps. The M5 straps
run north-south at a pitch that puts at least two straps of each rail over
every bank, which is 8.36 um wide. The top grid is M8 and M9. Over the slices
M8 lands on every slice M5 strap about every 10 um through stacked vias, which
cost a few M6 and M7 tracks. The slice's own IR run is fed at those landing
points, so that the drop along its straps is counted at the slice.

We assume bumps of each rail on a 40 um pitch over the engine, and feed the
top's IR analysis across each bump's pad. The 3% limit is split because the
two levels' drops add:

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

Timing budgets
==============

The figures below use the SS Liberty of SDFHx1 (clock-to-output about 70 ps,
setup about 25 ps) and the banks' typical view (access about 220 ps, timed
with a 10% derate, 242 ps). They are estimates until the first placement.

Sift compare
------------

The sift step reads a sibling pair, then compares, selects and writes back. The
compare runs from the bank's read data, through the level's bypass select, to
the write data and next-address registers.

================================================ ========
Item                                             ps
================================================ ========
period                                           1066.6
bank clock taken early                           +40
setup uncertainty                                -32
bank access at 110%                              -242
register setup                                   -25
ECO 1 margin                                     -80
left for bypass, compare, select and wires       727.6
================================================ ========

The 80 ps margin is kept as setup slack at SS on this path, so that ECO 1,
which inverts the stamp term of the compare, fits without new timing work.

Context loop
------------

The check stage takes the context word straight from the bank, or from the
two later stages, and produces the next ``E``, count, pending bit and queue
requests.

================================================ ========
Item                                             ps
================================================ ========
period                                           1066.6
bank clock taken early                           +40
setup uncertainty                                -32
bank access at 110%                              -242
register setup                                   -25
left for forward select, 32-bit check, due
compare and next-context select                  807.6
================================================ ========

The forwarding loop itself starts at a register (about 70 ps) and has about
940 ps, so the bank path binds.

Bank inputs
-----------

The registers that drive bank inputs launch 40 ps after the bank's clock, so
setup loses 40 ps and hold gains 40 ps. At FF the SDFH clock-to-output is
about 27 ps. Against the banks' 50 ps hold plus 8 ps of uncertainty, an input
needs 58 ps. Without the early clock the margin is about -31 ps on every
input, 2 or 3 buffers each. With it the margin is about +9 ps before wire
delay and skew, so only a few inputs need a buffer. The remaining hold
buffers are counted in the run records.

Slice ports
-----------

Every slice port is registered inside the slice with no logic to its pin, and
the top's register for a slice sits next to the slice's pins. We split each
crossing as follows.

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

ECO readiness
=============

* ECO 1 reverses the tie order by inverting the stamp term in
  ``tre_heap_compare``. The sift compare keeps at least 80 ps of setup slack
  at SS for it.
* ECO 2 adds a 4-bit ``WATERMARK`` register. When the watermark is not 0, an
  ahead arrival within the window whose flow holds at least the watermark
  raises the expiry action (gap marker and forced pop), waits at the head of
  the input FIFO until that pop commits, and then enters again. The base keeps
  the count and the expiry request visible at the arrival's decision stage,
  and leaves free placement sites near the configuration and ingress logic.
* Each ECO is a script on the routed slice database with at most 300 cells
  added or moved. Macros, pins, grid and tree stay as they are, so the clock
  leaves keep fanout headroom for the few new flops, which join existing scan
  chains.

Verification
============

* A Python reference model (``model/tre_model.py``) follows the reassembly
  rules of the interface note.
* The top testbench (``tb/tre_tb.sv``) is self-checking against the model and
  written from the interface note. Its runs are ``workload`` (mixed traffic at
  one descriptor per cycle, which prints the figures and gives the activity
  for power), ``ordering``, ``heap_stress``, ``credits``, ``ties``, ``flows``,
  ``window_aging``, ``reset_core``, ``reset_ref`` and ``reset_both``.
* Two Murphi models are checked before the slice RTL (``make model``, outside
  CI). One holds the segment, gap and release messages of one flow and checks
  order, bytes delivered once, each handle delivered or released once, and
  deadlock. The other holds the context, head match and heap pipeline cycle by
  cycle, with the hazards listed above and nothing more. Each model also
  has fault variants, each of which breaks one rule and must give a
  counterexample.
* The models are cut down to the smallest size at which requests collide. The
  message model uses a sequence space of 16 values, a window of 3, a heap of
  2 nodes, two opens and stamps of 0 to 3. The pipeline model uses two flows,
  a heap of 3 positions (levels 0 and 1 standing for all four), an input FIFO
  of 2 and queues of 3, and lets an expiry come at any time it is allowed.
  Levels 2 and 3, the full queue depths and the timing of aging are left out.
* Our own scripts cover the scan shift through every chain, a four-state reset
  simulation in Icarus, flat timing across the hierarchy, Vt mix, utilization,
  skew and insertion delay, and the floorplan and scan targets in CI.

RTL freeze
==========

Not yet declared. At freeze the limits join the sign-off configuration and
coverage is run on every landing.

Cell counts
===========

To be filled from the first synthesis. ``FLOWS`` is then set within 48 to 64
to come nearest 24,000 cells per slice. The placed count, with hold and clock
buffers, is the one reported against 208,000.

========================== ============= ============= =============
Level                      Synthesis     Placed        Estimate
========================== ============= ============= =============
slice                      not yet run   not yet run   24,000
top                        not yet run   not yet run   16,000
engine                     not yet run   not yet run   208,000
========================== ============= ============= =============
