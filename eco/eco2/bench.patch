--- a/model/tre_cases.py
+++ b/model/tre_cases.py
@@ -55,7 +55,7 @@
 
     def __init__(self, name, flows, seed):
         self.name = name
-        self.model = m.Engine(flows, eco1=True)
+        self.model = m.Engine(flows, eco1=True, eco2=True)
         self.flows = flows
         self.rng = random.Random(seed)
         self.commands = []
--- a/model/tre_watermark_cases.py
+++ b/model/tre_watermark_cases.py
@@ -0,0 +1,333 @@
+import argparse
+import os
+import sys
+
+sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
+
+import tre_cases as c  # noqa: E402
+import tre_model as m  # noqa: E402
+
+SLICES = (1, 6)
+
+
+def watermark(flows):
+    case = c.Case("watermark", flows, 11)
+    c.open_all(case, slices=SLICES)
+    case.sync()
+    register(case)
+    for slice_index in SLICES:
+        watermark_off(case, slice_index)
+        watermark_full(case, slice_index)
+        watermark_one(case, slice_index)
+        pending_pops(case, slice_index)
+        written_in_traffic(case, slice_index)
+        close_reopen(case, slice_index)
+        watermark_ties(case, slice_index)
+    aging(case)
+    mixed(case)
+    for slice_index in SLICES:
+        watermark_exhausted(case, slice_index)
+        base_rules_first(case, slice_index)
+    for slice_index in SLICES:
+        tie_order(case, slice_index)
+    return case
+
+
+def register(case):
+    for slice_index in SLICES:
+        case.read(slice_index, 0, m.WATERMARK)
+        case.write(slice_index, 0, m.WATERMARK, 0xFFFFFFF3)
+        case.read(slice_index, 0, m.WATERMARK)
+        case.write(slice_index, 0, m.WATERMARK, 0x10)
+        case.read(slice_index, 0, m.WATERMARK)
+    case.sync()
+
+
+def spaced(case, slice_index, flow, count, spacing=200, length=100):
+    """Residents with a hole in front of each, so that a forced pop delivers only the root."""
+    base = case.expect(slice_index, flow)
+    offsets = [spacing * k for k in range(1, count + 1)]
+    case.rng.shuffle(offsets)
+    for offset in offsets:
+        case.seg(slice_index, flow, base + offset, length)
+    return base
+
+
+def finish(case, slice_index, flows):
+    for flow in flows:
+        c.drain_flow(case, slice_index, flow)
+    case.read_counters(slice_index)
+    case.sync()
+
+
+def watermark_off(case, slice_index, flow=1):
+    """Watermark 0 keeps the base: the sixteenth ahead arrival is released and counted as full."""
+    case.write(slice_index, 0, m.WATERMARK, 0)
+    base = spaced(case, slice_index, flow, 15)
+    case.seg(slice_index, flow, base + 3300, 100)
+    case.read(slice_index, flow, m.FLOW_STATUS)
+    finish(case, slice_index, [flow])
+
+
+def watermark_full(case, slice_index, flow=2):
+    """Watermark 15: a full heap gives a gap marker and its root, and the arrival is then inserted."""
+    case.write(slice_index, 0, m.WATERMARK, 15)
+    base = spaced(case, slice_index, flow, 15)
+    case.seg(slice_index, flow, base + 3300, 100)
+    case.read(slice_index, flow, m.FLOW_STATUS)
+    case.seg(slice_index, flow, base + 3500, 100)
+    case.seg(slice_index, flow, base + 3700, 100)
+    case.read(slice_index, flow, m.FLOW_STATUS)
+    case.read(slice_index, flow, m.FLOW_EXPECT)
+    finish(case, slice_index, [flow])
+
+
+def watermark_one(case, slice_index, flow=3):
+    """Watermark 1: every ahead arrival first flushes the one resident through a gap marker."""
+    case.write(slice_index, 0, m.WATERMARK, 1)
+    base = case.expect(slice_index, flow)
+    case.seg(slice_index, flow, base + 500, 100)
+
+    # Ahead of the root, overlapping it, so the gap covers part of the arrival
+    case.seg(slice_index, flow, base + 100, 600)
+
+    # The root's own sequence, shorter and then longer
+    base = case.expect(slice_index, flow)
+    case.seg(slice_index, flow, base + 300, 100)
+    case.seg(slice_index, flow, base + 300, 50)
+    case.seg(slice_index, flow, base + 1000, 100)
+    case.seg(slice_index, flow, base + 1000, 300)
+
+    # Beyond the window, which wins over the watermark
+    base = case.expect(slice_index, flow)
+    case.seg(slice_index, flow, base + m.WINDOW_LIMIT + 10, 100)
+
+    # Back to back, with another flow's in-order traffic behind
+    for k in range(1, 6):
+        case.seg(slice_index, flow, base + 400 * k, 100)
+        case.seg(slice_index, flow + 10, case.expect(slice_index, flow + 10), 64)
+    case.write(slice_index, 0, m.WATERMARK, 0)
+    finish(case, slice_index, [flow])
+
+
+def pending_pops(case, slice_index, flow=4):
+    """Arrivals right behind a segment that makes heads due wait for those pops, and see the count after them."""
+    case.write(slice_index, 0, m.WATERMARK, 4)
+    base = case.expect(slice_index, flow)
+    for offset in (100, 200, 500, 700):
+        case.seg(slice_index, flow, base + offset, 100)
+    case.seg(slice_index, flow, base, 100)
+    case.seg(slice_index, flow, base + 900, 100)
+    case.seg(slice_index, flow, base + 1100, 100)
+    case.seg(slice_index, flow, base + 1300, 100)
+    case.seg(slice_index, flow, base + 1500, 100)
+    case.read(slice_index, flow, m.FLOW_STATUS)
+
+    # Consecutive arrivals at the watermark
+    base = case.expect(slice_index, flow)
+    for k in range(6):
+        case.seg(slice_index, flow, base + 2000 + 200 * k, 100)
+    case.read(slice_index, flow, m.FLOW_STATUS)
+    case.write(slice_index, 0, m.WATERMARK, 0)
+    finish(case, slice_index, [flow])
+
+
+def written_in_traffic(case, slice_index, flows=(5, 6, 7, 8)):
+    """A watermark lowered under deep heaps acts on the next ahead arrival of each flow, which drains its heap."""
+    case.write(slice_index, 0, m.WATERMARK, 0)
+    for flow in flows:
+        spaced(case, slice_index, flow, 8 + flow % 4)
+    bases = {flow: case.expect(slice_index, flow) for flow in flows}
+    case.seg(slice_index, flows[0], bases[flows[0]] + 5000, 100)
+    case.write(slice_index, 0, m.WATERMARK, 2)
+    for flow in flows:
+        case.seg(slice_index, flow, bases[flow] + 5100, 100)
+    case.write(slice_index, 0, m.WATERMARK, 15)
+    for flow in flows:
+        case.seg(slice_index, flow, bases[flow] + 5300, 100)
+        case.read(slice_index, flow, m.FLOW_STATUS)
+    case.write(slice_index, 0, m.WATERMARK, 0)
+    finish(case, slice_index, flows)
+
+
+def close_reopen(case, slice_index, flow=9):
+    """Close and reopen with residents under a watermark: the flush releases them and the count starts again."""
+    case.write(slice_index, 0, m.WATERMARK, 3)
+    base = spaced(case, slice_index, flow, 2)
+    case.close(slice_index, flow)
+    case.seg(slice_index, flow, base + 1000, 100)
+    case.open(slice_index, flow, base)
+    spaced(case, slice_index, flow, 3)
+    case.seg(slice_index, flow, base + 1000, 100)
+    case.open(slice_index, flow, base + 5000)
+    case.read(slice_index, flow, m.FLOW_STATUS)
+    spaced(case, slice_index, flow, 4)
+    case.read(slice_index, flow, m.FLOW_STATUS)
+    case.write(slice_index, 0, m.WATERMARK, 0)
+    finish(case, slice_index, [flow])
+
+
+def watermark_ties(case, slice_index, flow=11):
+    """A forced pop of a root that shares its sequence with another resident."""
+    case.write(slice_index, 0, m.WATERMARK, 3)
+    base = case.expect(slice_index, flow)
+    case.seg(slice_index, flow, base + 300, 100)
+    case.seg(slice_index, flow, base + 300, 200)
+    case.seg(slice_index, flow, base + 900, 100)
+    case.seg(slice_index, flow, base + 700, 100)
+    case.write(slice_index, 0, m.WATERMARK, 0)
+    finish(case, slice_index, [flow])
+
+
+def aging(case, timeout=24):
+    """An expiry and a watermark action on one flow, with the arrival sent after the expiry deadline."""
+    deadline = (timeout + 1) * c.AGE_TICK_CYCLES + 2 * case.flows + 16 + 24
+    case.top_write(m.PRESCALE, 0)
+    flow = 12
+    for slice_index in SLICES:
+        case.write(slice_index, 0, m.WATERMARK, 3)
+        case.write(slice_index, 0, m.TIMEOUT, timeout)
+    case.sync()
+    bases = {}
+    for index, slice_index in enumerate(SLICES):
+        bases[slice_index] = spaced(case, slice_index, flow, 2)
+    case.seg(SLICES[-1], flow, bases[SLICES[-1]] + 600, 100, attrs=c.ATTR_MARK_CYCLE)
+    case.hold(deadline)
+    for slice_index in SLICES:
+        if len(case.model.slices[slice_index].flows[flow].heap) > 0:
+            case.expire(slice_index, flow)
+    for slice_index in SLICES:
+        case.write(slice_index, 0, m.TIMEOUT, 0)
+    for slice_index in SLICES:
+        base = case.expect(slice_index, flow)
+        case.seg(slice_index, flow, base + 1000, 100)
+        case.seg(slice_index, flow, base + 1200, 100)
+        case.seg(slice_index, flow, base + 1400, 100)
+        case.read(slice_index, flow, m.FLOW_STATUS)
+    case.sync(aging=True)
+    for slice_index in SLICES:
+        case.write(slice_index, 0, m.WATERMARK, 0)
+        finish(case, slice_index, [flow])
+
+
+def mixed(case, rounds=4):
+    """Out-of-order traffic over sixteen flows with the watermark changed between rounds."""
+    for round_index in range(rounds):
+        for slice_index in SLICES:
+            case.write(slice_index, 0, m.WATERMARK, (1, 5, 15, 2)[round_index])
+        for index in range(160):
+            slice_index = SLICES[index % 2]
+            flow = 16 + case.rng.randrange(16)
+            state = case.model.slices[slice_index].flows[flow]
+            draw = case.rng.random()
+            if draw < 0.7:
+                seq = (state.expect + case.rng.randrange(1, 4000)) & m.MASK32
+                case.seg(slice_index, flow, seq, case.rng.randrange(1, 500), flags=case.rng.randrange(64))
+            else:
+                c.mixed_segment(case, slice_index, flow)
+        for slice_index in SLICES:
+            case.write(slice_index, 0, m.WATERMARK, 0)
+        c.fill_holes(case)
+        case.sync(timeout=6000)
+        for slice_index in SLICES:
+            case.read_counters(slice_index)
+        case.sync()
+
+
+def watermark_exhausted(case, slice_index, flow=14):
+    """Exhausted stamps under a watermark.
+
+    Below the watermark the arrival is released as full. At or above it the action comes first, and an arrival that
+    finds the heap emptied by the forced pops is inserted on stamp 0.
+    """
+    case.write(slice_index, 0, m.WATERMARK, 0)
+    base = case.expect(slice_index, flow)
+    for offset in (40000, 40200, 40400):
+        case.seg(slice_index, flow, base + offset, 100)
+    for _ in range(29):
+        start = case.expect(slice_index, flow)
+        case.seg(slice_index, flow, start + 100, 100)
+        case.seg(slice_index, flow, start, 100)
+    state = case.model.slices[slice_index].flows[flow]
+    assert len(state.heap) == 3 and case.model.exhausted(state)
+
+    # Below the watermark
+    case.write(slice_index, 0, m.WATERMARK, 4)
+    case.seg(slice_index, flow, case.expect(slice_index, flow) + 100, 100)
+
+    # One forced pop, then below the watermark
+    case.write(slice_index, 0, m.WATERMARK, 3)
+    case.seg(slice_index, flow, base + 40300, 100)
+    case.read(slice_index, flow, m.FLOW_STATUS)
+
+    # Forced pops that empty the heap, then an insert on stamp 0
+    case.write(slice_index, 0, m.WATERMARK, 1)
+    case.seg(slice_index, flow, base + 40700, 100)
+    assert [node.stamp for node in state.heap] == [0]
+    case.read(slice_index, flow, m.FLOW_STATUS)
+    case.write(slice_index, 0, m.WATERMARK, 0)
+    finish(case, slice_index, [flow])
+
+
+def base_rules_first(case, slice_index, flow=10, closed_flow=15):
+    """Arrivals that rules 1 to 4 settle take no watermark action, however full the heap."""
+    case.write(slice_index, 0, m.WATERMARK, 0)
+    base = spaced(case, slice_index, flow, 4)
+    case.write(slice_index, 0, m.WATERMARK, 3)
+
+    # Beyond the window, at the limit, at a programmed window and furthest ahead
+    case.seg(slice_index, flow, base + m.WINDOW_LIMIT, 100)
+    case.write(slice_index, 0, m.WINDOW, 0x800)
+    case.seg(slice_index, flow, base + 0x800, 100)
+    case.seg(slice_index, flow, base + m.HALF - 1, 100)
+    case.read(slice_index, flow, m.FLOW_STATUS)
+
+    # Wholly old, ending at E and furthest before
+    case.seg(slice_index, flow, base - 300, 100)
+    case.seg(slice_index, flow, base - 100, 100)
+    case.seg(slice_index, flow, base + m.HALF, 100)
+    case.read(slice_index, flow, m.FLOW_STATUS)
+
+    # Clipped in order, then just inside the window, which takes the action
+    case.seg(slice_index, flow, base - 50, 150)
+    case.seg(slice_index, flow, case.expect(slice_index, flow) + 0x7FF, 100)
+    case.read(slice_index, flow, m.FLOW_STATUS)
+    case.write(slice_index, 0, m.WINDOW, m.WINDOW_LIMIT)
+
+    # Closed right behind residents at the watermark
+    closed_base = spaced(case, slice_index, closed_flow, 3)
+    case.close(slice_index, closed_flow)
+    for offset in (600, m.WINDOW_LIMIT, -300, 0):
+        case.seg(slice_index, closed_flow, closed_base + offset, 100)
+    case.open(slice_index, closed_flow, closed_base)
+    case.write(slice_index, 0, m.WATERMARK, 0)
+    finish(case, slice_index, [flow])
+
+
+def tie_order(case, slice_index, flow=15, other=13):
+    """Three arrivals of one sequence, queued behind an earlier insert, leave latest first."""
+    base = case.expect(slice_index, flow)
+
+    # Another flow's segment separates the inserts, so that each reads the stamp counter from its register
+    # rather than from the write stage.
+    for offset, length in ((600, 100), (200, 300), (200, 100), (200, 200)):
+        case.seg(slice_index, flow, base + offset, length)
+        case.seg(slice_index, other, case.expect(slice_index, other), 64)
+    case.seg(slice_index, flow, base, 200)
+    case.read(slice_index, flow, m.FLOW_STATUS)
+    finish(case, slice_index, [flow])
+
+
+def main():
+    parser = argparse.ArgumentParser()
+    parser.add_argument("--flows", type=int, required=True)
+    parser.add_argument("--out", default="tests/cases")
+    arguments = parser.parse_args()
+    os.makedirs(arguments.out, exist_ok=True)
+    case = watermark(arguments.flows)
+    commands, expected = case.save(arguments.out)
+    print(f"{case.name}: {commands} commands, {expected} expected, about {case.cycles} cycles")
+
+
+if __name__ == "__main__":
+    main()
--- a/tb/tre_tb.sv
+++ b/tb/tre_tb.sv
@@ -29,7 +29,7 @@
   localparam int MAX_ERRORS = 8;
   localparam int LATENCY_BOUND = 16;
   localparam real REF_PERIOD_NS = 6.4;
-  localparam string CASES = "build/eco1/tests/cases/";
+  localparam string CASES = "build/eco2/tests/cases/";
 
   // CLOCKS AND RESETS
   real period_ns = 1.0666;
