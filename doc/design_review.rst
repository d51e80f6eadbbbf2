=========================
Corbridge-TRE plan review
=========================

The plan was reviewed against the requirements before any design work. The
review worked concrete cases through the plan step by step and kept only faults
that it could show with a failing case. The plan was then fixed. Where the fix
that went into the design differs from the one first written into the plan, the
fix column says so.

Coverage names the testbench run (``+test=NAME``), a model or a sign-off check.
The runs are ``workload``, ``heap``, ``credit``, ``flows``, ``aging``,
``random``, ``reset_core``, ``reset_ref``, ``reset_both`` and ``wide``. The
message model is the Murphi model of one flow's segment, gap and release
messages, and the pipeline model is the cycle-by-cycle Murphi model of the
context, head match and heap pipeline. A name in parentheses after a model is
the fault variant whose counterexample shows the failing case.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 36 20

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Stale root. Flow F holds root R (1100, h1) and N below it. A pop commit
       delivers R, and a root read started by the move of ``E`` returns R
       again before the sift-down has written level 0. The next commit
       releases h1, so h1 is both delivered and released, and N is lost.
     - serious
     - Changed from the plan. A flow has one heap operation in flight at a
       time, and every pop reports the new root with its result, so head
       match never reads level 0 on its own. Per-flow minimum-key registers
       decide whether a head is due.
     - pipeline model, ``heap`` (gap fill that drains two residents back to
       back)
   * - 2
     - Port collision. A pop of flow F issued at cycle 20 writes level 0 at
       cycle 23, and an insert of flow G issued at 22 writes level 0 word G in
       the same cycle. Level 0 has one write port.
     - serious
     - Fixed port schedule per level. Inserts write on odd edges, from a
       pending register one edge after the step, and pops on even edges, and
       each level is read at most once per even edge. Operations of different
       flows use different words, so no bypass between them is needed.
     - pipeline model (``FAULT_EVERY_CYCLE``, ``FAULT_POP_WRITE_ODD``),
       ``heap`` (pops of one flow interleaved with inserts of another)
   * - 3
     - One flow at line rate with 200-byte segments and one swap keeps an
       insert queued or in flight at all times, so its due head never pops.
       The heap fills in about 60 cycles, about 23 segments are released with
       no byte missing, and the full issue queue stalls the engine.
     - serious
     - Changed from the plan. The heap may hold holes, with a 15-bit occupancy
       map per flow. In place of same-flow overlap and pop passing, a flow's
       next operation issues 2 cycles after an insert and 8 after a pop, and
       the flow's arrivals wait at the head of the input FIFO while a head is
       due (hold-and-retry), so its inserts cannot starve the pop.
     - ``workload`` (one flow at line rate with one swap, and
       ``heap_ops_per_cycle``)
   * - 4
     - Queue overrun. With the egress queue full under output contention, a
       pop commit is not stalled, and its due head has no egress entry. The
       segment is lost and its handle leaks. Gap markers, read responses and
       wholly old heads meet the same fault.
     - serious
     - Every transaction reserves one egress and one release entry before its
       context read, and expiries and FIFO transactions also one issue-queue
       entry, counting the reservations of the stages behind it. Without them
       it waits there. An expiry needs one egress entry, since its root leaves
       in its own pop commit. A pop commit needs no issue-queue entry, because
       its pop holds one until the commit enters.
     - pipeline model (``FAULT_NO_RESERVE``), ``credit`` (``out_credit`` withheld while pops,
       expiries and reads are due), ``random``
   * - 5
     - Unstable heap. A = 100, R = 300 and B = 500 are resident and N = 300
       arrives as R's sibling. After A pops, the sift-down tie picks a side by
       position, so N can leave before R. The node had no room for an order
       field, and queued segments lost five of six flags.
     - serious
     - Changed from the plan. The node keeps 22 sequence bits (window of at
       most 1 MiB), a 5-bit per-flow stamp and all six flags. The key is the
       sequence, then the stamp. See the second review, case 5, for the
       stamp's range.
     - ``heap`` (ties as left and right siblings and on an
       insert path), ECO 1 bench patch
   * - 6
     - In-order copy overtakes a resident. ``E`` = 1000 and R = [1100, 1200)
       is resident. The hole fills, ``E`` becomes 1100, and a copy of R that
       arrives next is delivered, after which R is released as old.
     - serious
     - Changed from the plan. A pending bit in the context marks a due head.
       While it is set, every arrival of the flow waits at the head of the
       input FIFO (hold-and-retry) instead of passing through the heap.
     - message model (``FAULT_NO_HOLD``), ``heap`` (copy arriving right after
       the hole fills)
   * - 7
     - No clear after reset. From a random start the context holds open flows
       with counts, head match delivers random handles, and the aging shadow
       behind its clock gate is never cleared. A core reset alone leaves 26
       credits against 16 buffer words.
     - serious
     - After reset each slice writes every context word closed with count 0,
       which also rewrites the aging shadow, before it returns its dispatch
       credits. Changed from the plan: clock gates do not open during reset,
       because every gated register holds only data behind a reset valid bit
       or is rewritten by that walk. The core reset is shared with
       the inspection cluster's input buffer and the buffer manager's free
       list.
     - ``reset_core``, ``reset_ref``, ``reset_both``, gate-level runs from
       random starts, four-state reset simulation
   * - 8
     - Close or reopen. Slot 12 is reopened with three residents and an
       insert queued. Clearing the count leaks four handles, keeping it
       delivers old nodes as the new connection's data. At ``FLOWS`` = 48 a
       write can open flow 50.
     - serious
     - A configuration write to a flow waits until the flow is idle. A close
       or reopen first pops every node and releases its handle. Flow indices
       at or above ``FLOWS`` are absent.
     - message model (``FAULT_NO_FLUSH``), ``flows`` (reopen and close with
       residents, and flows 48, 50 and 63 at ``FLOWS`` = 48)
   * - 9
     - Far-ahead segment. A segment 2 GB ahead of ``E`` is queued, aging then
       moves ``E`` to it, and every later real segment is released as old.
     - serious
     - A programmable reorder window, at most 1 MiB (changed from the plan's
       4 MiB by case 6 of the second review). Segments beyond it are released
       and counted.
     - ``flows`` (far ahead, then ordinary traffic, and the window
       register), ``aging``
   * - 10
     - ECO 2 edges. At a watermark of 0 every arrival emits a gap marker to a
       missing head. At 15 the arrival's insert runs before the forced pop and
       targets a sixteenth position.
     - serious
     - The condition is a watermark not 0 and a count at least the watermark.
       The arrival waits at the head of the input FIFO until the forced pop
       commits, on the same hold-and-retry path that the base uses.
     - pipeline model, ECO 2 bench patch (watermarks 0, 1 and 15)
   * - 11
     - IR budget. Each bank draws 1.345 pJ on every clock edge, about 5 mW
       ungated, 52 to 73 mW for a slice's banks with the required figures
       added. At a 40 um bump pitch the top alone reaches 3 to 4%, and the
       drop along a slice's M5 straps (0.9 to 4.1%) appears in neither run.
     - serious
     - Bank clocks are gated by their enables. M8 lands on the slice straps
       about every 10 um, and the slice's own IR run is fed at those points.
       The top is fed across each bump's pad. The limit is split 0.6% in the
       slice and 2.4% at the top.
     - sign-off ir check at both levels
   * - 12
     - Bank hold. The banks need 50 ps of hold at FF and a scan flop gives
       about 28 ps, so each bank input needs 2 or 3 buffers, 1,600 to 4,300
       cells per slice in the routing-limited channel.
     - serious
     - Bank clock pins are taken about 40 ps ahead of the register leaves,
       ``wmask`` is tied high, and the remaining buffers are counted.
     - slice hold at FF in sign-off timing, buffer count in the run record
   * - 13
     - Cell count. ``FLOWS`` moved only the aging shadow and busy bits (about
       600 cells from 64 to 48), and the required 208,000 is a placed count.
     - serious
     - Cells are counted at the first synthesis and ``FLOWS`` is set within
       48 to 64. The occupancy maps, minimum keys, stamp counters and aging
       shadow scale with it. The first synthesis gave 36,543 cells at 64
       flows, so ``FLOWS`` is 48. The placed count with hold and clock buffers
       is the one reported.
     - first synthesis (done at 64 flows), synthesis at 48 flows and
       placement counts (not yet run)
   * - 14
     - Slice port hold. A top spine register drives a slice input register
       with no logic. At FF the margin is about 1 ps at zero skew and -29 ps
       at 30 ps of skew, on about 800 endpoints, and views with a driving cell
       read hold 23 ps better than flat timing.
     - serious
     - Hold buffers in the top between the spine register and the slice pin.
       Slice inputs carry a minimum input delay equal to that register's
       clock-to-output at FF. Views are written one corner to a session
       without ``set_driving_cell``, and the crossing aims at 10 ps of skew.
     - flat timing script at FF
   * - 15
     - Pop commits share the context's one transaction per cycle with
       arrivals.
     - minor
     - No change. The plan states the sharing and its reason, one read and
       one write port on the context bank.
     - ``slice_inorder_per_cycle`` and ``heap_ops_per_cycle`` in separate
       phases
   * - 16
     - An 8-entry input FIFO leaves no credit margin once its ports are
       registered.
     - minor
     - 10 entries. The in-order latency is 15 cycles.
     - ``workload`` (``inorder_latency_cycles``,
       ``slice_inorder_per_cycle``)
   * - 17
     - In shift mode a clock gate with its test enable held at 1 passes no
       edge in OpenSTA, so the flow repairs no shift hold on gated registers.
     - minor
     - The flow's SDC leaves ``scan_en`` free, and sign-off's modes hold it by
       case analysis.
     - shift-mode hold at sign-off, scan shift simulation

Second review
=============

The fixes above changed the heap and the slice control, so the changed design
was reviewed again in the same way. It gave six cases.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 36 20

   * - Row
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - 1
     - An insert issued behind a pop of its own flow can be placed under a
       position that the pop then frees, which leaves a node outside the
       occupied subtree.
     - serious
     - Fixed by per-flow serialization, a change of design. A flow's next
       operation issues 2 cycles after an insert and 8 after a pop, once the
       occupancy map is final.
     - pipeline model, ``heap``, ``random``
   * - 2
     - An in-order segment is discarded when the heap is full and an old head
       awaits its pop.
     - serious
     - Fixed. Arrivals of a flow with a due head wait at the head of the input
       FIFO, so no in-order segment passes through the heap.
     - pipeline model, ``heap`` (full heap, then arrivals while the heads are
       due)
   * - 3
     - A due pop overtakes a queued insert that should rank first.
     - serious
     - Fixed. Pops no longer pass inserts. A pop is queued behind its flow's
       earlier inserts and commits on the true root, and arrivals wait
       meanwhile.
     - pipeline model, ``heap``
   * - 4
     - An arrival cannot tell whether the resident head has just become due.
     - serious
     - Fixed by per-flow minimum-key registers, which hold the smallest key
       among resident and queued nodes. The transaction that moves ``E``
       compares it with the new ``E`` and sets the pending bit.
     - message model (``FAULT_MIN_KEEP``), pipeline model, ``heap``
   * - 5
     - The tie order reverses after 16 inserts, when the arrival stamp wraps.
     - serious
     - Fixed. The stamp is compared as a plain number and restarts when the
       heap is empty. The counter runs from 0 to 32, and after 32 inserts an
       ahead arrival to a flow that still holds a node is released and
       counted in ``CNT_FULL``. No two nodes of one flow share a stamp, so one
       sequence leaves in arrival order (reversed in ECO 1) with no limit.
       The first fix saturated the stamp at 31, which left two stamp-31
       nodes of one sequence in heap order.
     - ``heap`` (stamps 18 and 19 after 17 inserts with the heap never
       empty), ``wide`` (the 33rd and later ahead arrivals released, pairs on
       stamps 30 and 31 on an insert path and as siblings either way round,
       stamp 0 again once the heap has emptied), the reference model's check
       for two nodes with one sequence and stamp, ECO 1 and ECO 2 bench
       patches
   * - 6
     - Segments that pass through the heap lose their SYN and ACK flags.
     - serious
     - Fixed. The window is at most 1 MiB, the node keeps 22 sequence bits,
       and all six flags are stored.
     - ``heap`` (every flag value through the heap), and every run
       compares the flags of every delivered word
