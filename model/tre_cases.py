import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tre_model as m  # noqa: E402

# STIMULUS OPCODES
OP_END = 0x00
OP_DESC = 0x01
OP_IDLE = 0x02
OP_SYNC = 0x03
OP_CREDIT = 0x04
OP_RESET_CORE = 0x05
OP_RESET_REF = 0x06
OP_RESET_BOTH = 0x07
OP_WAIT_REF = 0x08
OP_AGE_CHECK = 0x09
OP_NOTE = 0x0B
OP_HOLD = 0x0C

# DESCRIPTOR ATTRIBUTES
ATTR_MARK_CYCLE = 0x01
ATTR_PROBE = 0x02
ATTR_MARK_START = 0x04
ATTR_MARK_END = 0x08

# FIGURE WINDOWS
FIG_DESCRIPTORS = 0
FIG_SLICE_INORDER = 1
FIG_HEAP_OPS = 2

# CREDIT MODES
CREDIT_AT_ONCE = 0
CREDIT_WITHHOLD = 1
CREDIT_SLOW = 2

# NOTES
NOTE_NO_ABSENT_FLOW = 1

# EXPECTED ENTRY TYPES
EXP_OUT = 1
EXP_RELEASE = 2

NO_CHECK = 0xFFFF

# One age_time step at PRESCALE 0 (two clk_ref periods) in clk_core cycles, rounded up
AGE_TICK_CYCLES = 13


class Case:
    """One bench run: a command stream and the expected results, kept in step with the model."""

    def __init__(self, name, flows, seed):
        self.name = name
        self.model = m.Engine(flows)
        self.flows = flows
        self.rng = random.Random(seed)
        self.commands = []
        self.expected = []
        self.epoch = 0
        self.next_handle = 1
        self.next_tag = 1
        self.cycles = 0

    # RAW COMMANDS
    def emit(self, opcode, argument=0, attrs=0, payload=0):
        self.commands.append((opcode, argument & 0xFFFFFFFF, attrs & 0xFF, payload))

    def record(self, events):
        for event in events:
            if event.kind == "out":
                attrs = int(event.from_heap) | (int(event.data_free) << 1)
                self.expected.append((EXP_OUT, attrs, self.epoch, event.key, event.word))
            else:
                self.expected.append((EXP_RELEASE, int(event.from_heap), self.epoch, 0, event.handle))

    def handle(self):
        value = self.next_handle
        self.next_handle += 1
        assert value < (1 << 17), "handles exhausted"
        return value

    def tag(self):
        value = self.next_tag
        self.next_tag += 1
        assert value < (1 << 16)
        return value

    # DESCRIPTORS
    def send(self, word, gap=0, attrs=0):
        events, queued = self.model.descriptor(word)
        self.record(events)
        heap_ops = int(queued) + sum(1 for event in events if event.from_heap)
        self.emit(OP_DESC, (min(heap_ops, 255) << 24) | gap, attrs, word)
        self.cycles += gap + 1
        return events, queued

    def seg(self, slice_index, flow, seq, length, flags=0, gap=0, attrs=0):
        handle = self.handle()
        word = m.segment_word(slice_index, flow, seq, length, handle, flags)
        self.send(word, gap, attrs)
        return handle

    def write(self, slice_index, flow, address, data, gap=0):
        word = m.descriptor(m.CONFIG_WRITE, slice_index, flow, data, address, 0, 0)
        self.send(word, gap)

    def read(self, slice_index, flow, address, gap=0):
        tag = self.tag()
        word = m.descriptor(m.CONFIG_READ, slice_index, flow, 0, address, tag, 0)
        self.send(word, gap)
        return tag

    def top_write(self, address, data, gap=0):
        self.write(0, 0, address, data, gap)

    def top_read(self, address, gap=0):
        return self.read(0, 0, address, gap)

    def bad_kind(self, gap=0):
        word = m.descriptor(m.RESERVED, self.rng.randrange(8), self.rng.randrange(64), 0, 0, self.handle(), 0)
        self.send(word, gap)

    def open(self, slice_index, flow, expect, gap=0):
        self.write(slice_index, flow, m.FLOW_OPEN, expect, gap)

    def close(self, slice_index, flow, gap=0):
        self.write(slice_index, flow, m.FLOW_CLOSE, 0, gap)

    def expect(self, slice_index, flow):
        return self.model.slices[slice_index].flows[flow].expect

    def read_counters(self, slice_index):
        for address in (m.CNT_OLD, m.CNT_FULL, m.CNT_WINDOW, m.CNT_CLOSED):
            self.read(slice_index, 0, address)

    # EVENTS THAT TAKE TIME
    def expire(self, slice_index, flow):
        self.record(self.model.expire(slice_index, flow))

    def idle(self, cycles):
        self.emit(OP_IDLE, cycles)
        self.cycles += cycles

    def sync(self, timeout=3000, aging=False):
        if not aging:
            for slice_index in range(m.SLICES):
                waiting = self.model.aging_candidates(slice_index)
                assert not waiting, f"{self.name}: slice {slice_index} flows {waiting} would age"
        self.emit(OP_SYNC, timeout)
        self.epoch += 1
        self.cycles += 40

    def credit(self, mode, cycles=0, outs=NO_CHECK):
        self.emit(OP_CREDIT, mode, 0, (outs << 16) | cycles)

    def align(self, parity, offset):
        return 0x80 | (parity & 1) | ((offset & 0xFF) << 8)

    def reset_core(self, cycles=8, offer=False, align=0):
        self.emit(OP_RESET_CORE, cycles, int(offer), align)
        self.model.reset()
        self.epoch += 1
        self.cycles += cycles + 120

    def reset_ref(self, cycles=4, block=False, align=0):
        self.emit(OP_RESET_REF, cycles, int(block) << 1, align)
        if block:
            self.cycles += cycles * 6 + 12

    def reset_both(self, core_cycles=8, ref_cycles=4, align=0):
        self.emit(OP_RESET_BOTH, core_cycles, 0, align | (ref_cycles << 16))
        self.model.reset()
        self.epoch += 1
        self.cycles += max(core_cycles, ref_cycles * 6) + 120

    def wait_ref(self):
        self.emit(OP_WAIT_REF)

    def age_check(self, first, second, low, high):
        self.emit(OP_AGE_CHECK, (second << 16) | first, 0, (high << 16) | low)

    def hold(self, cycles):
        """Waits until the given number of cycles has passed since the last marked transfer."""
        self.emit(OP_HOLD, cycles)

    def note(self, code):
        self.emit(OP_NOTE, code)

    # FILES
    def save(self, folder):
        self.emit(OP_END)
        banner = f"// Generated by model/tre_cases.py from the reference model in model/tre_model.py, run {self.name}.\n"
        with open(os.path.join(folder, f"{self.name}.stim.hex"), "w") as stream:
            stream.write(banner)
            for opcode, argument, attrs, payload in self.commands:
                stream.write(f"{opcode:02x}{argument:08x}{attrs:02x}{payload:020x}\n")
        with open(os.path.join(folder, f"{self.name}.expect.hex"), "w") as stream:
            stream.write(banner)
            for kind, attrs, epoch, key, value in self.expected:
                stream.write(f"{kind:01x}{attrs:01x}{epoch:04x}{key:04x}00{value:020x}\n")
            stream.write(f"{0:032x}\n")
        return len(self.commands), len(self.expected)


# TRAFFIC HELPERS
def open_all(case, slices=range(m.SLICES), skip=()):
    starts = {}
    for slice_index in slices:
        for flow in range(case.flows):
            if (slice_index, flow) in skip:
                continue
            start = case.rng.getrandbits(32)
            case.open(slice_index, flow, start)
            starts[(slice_index, flow)] = start
    return starts


def swapped_pair(case, slice_index, flow, length, gap=0, attrs_first=0):
    start = case.expect(slice_index, flow)
    case.seg(slice_index, flow, (start + length) & m.MASK32, length, gap=gap, attrs=attrs_first)
    case.seg(slice_index, flow, start, length)


def mixed_segment(case, slice_index, flow, attrs=0):
    """One descriptor of mostly in-order traffic for a flow that may carry one resident."""
    part = case.model.slices[slice_index]
    if flow >= case.flows or not part.flows[flow].open:
        case.seg(slice_index, flow, case.rng.getrandbits(32), 100, attrs=attrs)
        return
    start = case.expect(slice_index, flow)
    length = case.rng.randrange(64, 1500)
    heap = part.flows[flow].heap
    draw = case.rng.random()
    if heap:
        # Fill the hole in front of the resident.
        node = case.model.root(part.flows[flow])
        case.seg(slice_index, flow, start, (node.seq - start) & m.MASK32, attrs=attrs)
    elif draw < 0.10:
        case.seg(slice_index, flow, (start + length) & m.MASK32, length, flags=case.rng.randrange(64), attrs=attrs)
    elif draw < 0.14:
        case.seg(slice_index, flow, (start - length - 10) & m.MASK32, length, attrs=attrs)
    elif draw < 0.18:
        case.seg(slice_index, flow, (start - 40) & m.MASK32, length, attrs=attrs)
    elif draw < 0.19:
        case.seg(slice_index, flow, (start + (1 << 20) + 7) & m.MASK32, length, attrs=attrs)
    else:
        case.seg(slice_index, flow, start, length, flags=case.rng.randrange(64), attrs=attrs)


# RUNS
def workload(flows):
    case = Case("workload", flows, 1)
    closed = {(slice_index, flows - 1) for slice_index in range(m.SLICES)}
    open_all(case, skip=closed)
    case.sync()

    # Latency probes, one at a time, from every slice
    for slice_index in range(m.SLICES):
        for flow in (0, flows // 2):
            case.seg(slice_index, flow, case.expect(slice_index, flow), 256, gap=40, attrs=ATTR_PROBE)
    case.sync()

    # Spread traffic, the eight slices in turn
    total = 3200
    for index in range(total):
        slice_index = index % m.SLICES
        attrs = 0
        if index == 0:
            attrs = ATTR_MARK_START | (FIG_DESCRIPTORS << 4)
        if index == total - 1:
            attrs = ATTR_MARK_END | (FIG_DESCRIPTORS << 4)
        mixed_segment(case, slice_index, (index // m.SLICES) % flows, attrs)
    fill_holes(case)
    case.sync()

    # One slice, in order, with aging on
    # No flow holds a node here, so no expiry may happen, and the scan must take no slot.
    case.write(6, 0, m.TIMEOUT, 1)
    total = 1600
    for index in range(total):
        attrs = 0
        if index == 0:
            attrs = ATTR_MARK_START | (FIG_SLICE_INORDER << 4)
        if index == total - 1:
            attrs = ATTR_MARK_END | (FIG_SLICE_INORDER << 4)
        flow = index % (flows - 1)
        case.seg(6, flow, case.expect(6, flow), case.rng.randrange(64, 1500), attrs=attrs)
    case.write(6, 0, m.TIMEOUT, 0)
    case.sync()

    # One slice, out of order: three inserts, then the segment that makes them due
    groups = 240
    for group in range(groups):
        flow = group % (flows - 1)
        start = case.expect(6, flow)
        lengths = [case.rng.randrange(64, 1500) for _ in range(4)]
        offsets = [start]
        for length in lengths:
            offsets.append((offsets[-1] + length) & m.MASK32)
        order = case.rng.sample([1, 2, 3], 3)
        first = ATTR_MARK_START | (FIG_HEAP_OPS << 4) if group == 0 else 0
        last = ATTR_MARK_END | (FIG_HEAP_OPS << 4) if group == groups - 1 else 0
        for position, part in enumerate(order):
            case.seg(6, flow, offsets[part], lengths[part], attrs=first if position == 0 else 0)
        case.seg(6, flow, offsets[0], lengths[0], attrs=last)
    case.sync()

    # One slice, out of order, with pops in bursts
    # Chains of two on sixteen flows, then chains of four, wholly old chains and root ties on every open flow
    open_flows = [flow for flow in range(flows) if (6, flow) not in closed]
    pop_bursts(case, 6, range(16), ((10, 10), (20, 10), (0, 20)), rounds=2)
    pop_bursts(case, 6, open_flows, ((10, 10), (20, 10), (30, 10), (40, 10), (0, 10)), rounds=1)
    pop_bursts(case, 6, open_flows, ((10, 10), (20, 10), (30, 10), (0, 40)), rounds=1)
    pop_bursts(case, 6, open_flows, ((10, 10), (10, 20), (0, 10)), rounds=1)

    # One flow at line rate with one swap
    start = case.expect(2, 7)
    for index in range(320):
        if index == 160:
            swapped_pair(case, 2, 7, 200)
        elif index != 161:
            case.seg(2, 7, case.expect(2, 7), 200)
    case.sync()

    for slice_index in range(m.SLICES):
        case.read_counters(slice_index)
    case.sync()
    return case


def pop_bursts(case, slice_index, flow_list, passes, rounds, warmup=1):
    """Rounds of one pass over the flows in turn for each (offset, length), the last pass making every resident due.

    Offsets count from the flow's expected sequence at the start of the round. The warm-up rounds go ahead of
    the marked window, so that the window opens with the issue queue as full as it closes. From an empty queue
    a window this short reads high.
    """
    part = case.model.slices[slice_index]
    total = rounds * len(passes) * len(flow_list)
    index = -warmup * len(passes) * len(flow_list)
    for _ in range(warmup + rounds):
        bases = {flow: case.expect(slice_index, flow) for flow in flow_list}
        for offset, length in passes:
            for flow in flow_list:
                attrs = 0
                if index == 0:
                    attrs = ATTR_MARK_START | (FIG_HEAP_OPS << 4)
                if index == total - 1:
                    attrs = ATTR_MARK_END | (FIG_HEAP_OPS << 4)
                case.seg(slice_index, flow, bases[flow] + offset, length, attrs=attrs)
                index += 1
        assert not any(part.flows[flow].heap for flow in flow_list)
    case.sync()


def fill_holes(case):
    for slice_index, part in enumerate(case.model.slices):
        for flow, state in enumerate(part.flows):
            while state.heap:
                node = case.model.root(state)
                start = state.expect
                case.seg(slice_index, flow, start, min((node.seq - start) & m.MASK32, 16000))


def heap(flows):
    case = Case("heap", flows, 2)
    open_all(case, slices=(0, 1, 2, 3, 5, 6, 7))
    case.sync()
    heap_scenarios(case, (0, 1, 2, 3))
    heap_scenarios(case, (6, 6, 6, 6))
    heap_scenarios(case, (7, 7, 7, 7))
    for slice_index in (0, 1, 2, 3, 5, 6, 7):
        deep_heaps(case, slice_index)
        spaced_ties(case, slice_index)
        flush_counts(case, slice_index)
    sustained_heap(case, 6)
    sustained_heap(case, 2)
    stored_stamps(case, 6)
    stored_stamps(case, 2)
    insert_burst(case, 6)
    for flow in (35, 36, 37, 38, 39):
        if not case.model.slices[4].flows[flow].open:
            case.open(4, flow, case.rng.getrandbits(32))
    late_ties(case)
    stale_root(case)
    near_roots(case)
    close_heaps(case)
    partner_heaps(case, 6)
    paired_heap_rate(case, 6, bits=(3, 4, 5))
    return case


def wide(flows):
    case = Case("wide", flows, 10)
    wide_heaps(case)
    saturated_ties(case)
    return case


def heap_scenarios(case, place):
    """Every heap scenario once, scenario slice k placed on slice place[k]."""

    # Gap fill drains two residents back to back
    for slice_index, flow in ((place[0], 1), (place[1], 2), (place[2], 3)):
        start = case.expect(slice_index, flow)
        case.seg(slice_index, flow, start + 100, 100)
        case.seg(slice_index, flow, start + 200, 100)
        case.seg(slice_index, flow, start, 100)
    start = case.expect(place[3], 4)
    case.seg(place[3], 4, start + 300, 50)
    case.seg(place[3], 4, start + 100, 200)
    case.seg(place[3], 4, start, 100)
    case.sync()

    # Pops of one flow interleaved with inserts of another
    f, g = 5, 6
    base_f = case.expect(place[0], f)
    for k in range(1, 9):
        case.seg(place[0], f, base_f + 100 * k, 100)
    base_g = case.expect(place[0], g)
    case.seg(place[0], f, base_f, 100)
    for k in range(8, 0, -1):
        case.seg(place[0], g, base_g + 100 * k, 100)
    case.seg(place[0], g, base_g, 100)
    base_f = case.expect(place[0], f)
    base_g = case.expect(place[0], g)
    for k in range(1, 12, 2):
        case.seg(place[0], f, base_f + 100 * k, 100)
    for k in range(0, 12, 2):
        case.seg(place[0], f, base_f + 100 * k, 100)
        case.seg(place[0], g, base_g + 100 * (k + 1), 100)
        case.seg(place[0], g, base_g + 100 * (k + 2), 100)
    case.seg(place[0], g, base_g, 100)
    case.sync()

    # Tie order, equal keys as left and right siblings with the earlier one on the left
    flow = 8
    base = case.expect(place[1], flow)
    case.seg(place[1], flow, base + 100, 100)
    case.seg(place[1], flow, base + 300, 100)
    case.seg(place[1], flow, base + 300, 200)
    case.seg(place[1], flow, base, 100)
    case.seg(place[1], flow, base + 200, 100)

    # Tie order, the earlier one as the right sibling
    flow = 9
    base = case.expect(place[1], flow)
    case.seg(place[1], flow, base + 100, 100)
    case.seg(place[1], flow, base + 500, 100)
    case.seg(place[1], flow, base + 300, 100)
    case.seg(place[1], flow, base + 300, 200)
    case.seg(place[1], flow, base, 100)
    case.seg(place[1], flow, base + 200, 100)
    case.seg(place[1], flow, base + 400, 100)

    # Tie order, an arrival meets a resident root and a resident on its path
    flow = 10
    base = case.expect(place[1], flow)
    case.seg(place[1], flow, base + 300, 100, flags=0x01)
    case.seg(place[1], flow, base + 300, 200, flags=0x02)
    case.seg(place[1], flow, base, 300)
    flow = 11
    base = case.expect(place[1], flow)
    case.seg(place[1], flow, base + 100, 100)
    case.seg(place[1], flow, base + 300, 100)
    case.seg(place[1], flow, base + 500, 100)
    case.seg(place[1], flow, base + 300, 150)
    case.seg(place[1], flow, base, 100)
    case.seg(place[1], flow, base + 200, 100)
    case.seg(place[1], flow, base + 450, 50)
    case.sync()

    # In-order copy right after the hole fills
    for flow in (12, 13):
        base = case.expect(place[2], flow)
        case.seg(place[2], flow, base + 100, 100)
        case.seg(place[2], flow, base, 100)
        case.seg(place[2], flow, base + 100, 100)
        case.seg(place[2], flow, base + 150, 100)
    case.sync()

    # Every flag survives the heap
    flow = 14
    for flags in range(64):
        base = case.expect(place[3], flow)
        case.seg(place[3], flow, base + 64, 64, flags=flags)
        case.seg(place[3], flow, base, 64, flags=63 - flags)
    case.sync()

    # Full heap, then arrivals while the heads are due
    flow = 15
    base = case.expect(place[2], flow)
    for k in range(15):
        case.seg(place[2], flow, base + 100 + 100 * k, 100)
    case.seg(place[2], flow, base + 1700, 100)
    case.seg(place[2], flow, base + 1600, 100)
    case.seg(place[2], flow, base, 100)
    case.seg(place[2], flow, base + 1600, 100)
    case.seg(place[2], flow, base + 1800, 100)
    case.seg(place[2], flow, base + 1700, 100)
    case.sync()

    # Partial overlaps inside the heap
    flow = 16
    base = case.expect(place[3], flow)
    case.seg(place[3], flow, base + 100, 200)
    case.seg(place[3], flow, base + 200, 200)
    case.seg(place[3], flow, base + 150, 50)
    case.seg(place[3], flow, base + 400, 0)
    case.seg(place[3], flow, base + 400, 10)
    case.seg(place[3], flow, base, 120)
    case.sync()

    # Random reordering inside a few flows
    for round_index in range(6):
        for flow in range(20, 28):
            slice_index = place[flow % 4]
            shuffle_flow(case, slice_index, flow, case.rng.randrange(4, 15))
        case.sync()

    for slice_index in sorted(set(place)):
        case.read_counters(slice_index)
        for flow in (1, 15, 16):
            case.read(slice_index, flow, m.FLOW_STATUS)
            case.read(slice_index, flow, m.FLOW_EXPECT)
    case.sync()


def deep_heaps(case, slice_index):
    """Full heaps on the flows whose level-3 pairs sit in the upper bank half, then a count check."""
    for flow in (32, 40, case.flows - 1):
        base = case.expect(slice_index, flow)
        offsets = [100 * k for k in range(1, 16)]
        case.rng.shuffle(offsets)
        for offset in offsets:
            case.seg(slice_index, flow, base + offset, 100)
        case.seg(slice_index, flow, base + 1600, 100)
        case.write(slice_index, 0, m.TIMEOUT, 0)
        case.write(slice_index, 0, m.WINDOW, m.WINDOW_LIMIT)
        case.write(slice_index, 0, m.CNT_OLD, 0)
        case.read(slice_index, 0, m.CNT_FULL)
        case.read(slice_index, flow, m.FLOW_STATUS)
        case.seg(slice_index, flow, base, 100)
    case.sync()


def spaced_ties(case, slice_index):
    """Equal keys whose stamps come from the stored counter as well as from forwarding."""
    flow = 28
    base = case.expect(slice_index, flow)
    case.seg(slice_index, flow, base + 100, 100)
    case.seg(slice_index, flow, base + 300, 100, gap=8)
    case.seg(slice_index, flow, base + 300, 200, gap=8)
    case.seg(slice_index, flow, base, 100, gap=8)
    case.seg(slice_index, flow, base + 200, 100)

    # Stamps 7 to 10, the first pair back to back and the second spaced
    flow = 29
    base = case.expect(slice_index, flow)
    for k in range(1, 8):
        case.seg(slice_index, flow, base + 100 * k, 100)
    case.seg(slice_index, flow, base + 800, 50)
    case.seg(slice_index, flow, base + 800, 150)
    case.seg(slice_index, flow, base + 950, 50, gap=8)
    case.seg(slice_index, flow, base + 950, 150, gap=8)
    case.seg(slice_index, flow, base, 100, gap=8)
    case.sync()


def stored_stamps(case, slice_index, inserts=10):
    """Equal keys in every flow, sent in turn across the flows so that each stamp comes from the stored counter.

    The lengths grow with arrival order, so any swap of two ties shows as a wrong clip or a release.
    """
    flow_list = list(range(case.flows))
    bases = {flow: case.expect(slice_index, flow) for flow in flow_list}
    for k in range(1, inserts + 1):
        for flow in flow_list:
            case.seg(slice_index, flow, bases[flow] + 100, 10 * k)
    for flow in flow_list:
        case.seg(slice_index, flow, bases[flow], 100)
    case.sync()


def late_ties(case, flow=35, rounds=17):
    """Equal keys with stamps above 16, the earlier one carried down from the root onto the later one at level 1.

    A far resident keeps each heap from emptying while single inserts and their hole fills raise the stamp counter.
    """
    slices = range(m.SLICES)
    for slice_index in slices:
        case.seg(slice_index, flow, case.expect(slice_index, flow) + 40000, 100)
    for _ in range(rounds):
        for slice_index in slices:
            start = case.expect(slice_index, flow)
            case.seg(slice_index, flow, start + 100, 100)
            case.seg(slice_index, flow, start, 100)
    starts = {slice_index: case.expect(slice_index, flow) for slice_index in slices}
    for offset, length in ((1000, 100), (1000, 200), (2000, 100), (3000, 100), (500, 100), (0, 500)):
        for slice_index in slices:
            case.seg(slice_index, flow, starts[slice_index] + offset, length)
    case.idle(8)
    for slice_index in slices:
        case.seg(slice_index, flow, starts[slice_index] + 600, 400)
    for slice_index in slices:
        drain_flow(case, slice_index, flow)
    case.sync()


def stale_root(case, flow=36):
    """Two inserts of one flow in consecutive issue slots below a resident root, then no heap operation for a while.

    The later insert ends at level 1, and the root bank must keep the first one.
    """
    bases = {}
    for slice_index in range(m.SLICES):
        bases[slice_index] = case.expect(slice_index, flow)
        case.seg(slice_index, flow, bases[slice_index] + 1000, 100)
    case.idle(24)
    for slice_index in range(m.SLICES):
        case.seg(slice_index, flow, bases[slice_index] + 100, 100)
        case.seg(slice_index, flow, bases[slice_index] + 200, 100)
    case.idle(24)
    for slice_index in range(m.SLICES):
        case.seg(slice_index, flow, bases[slice_index], 100)
    for slice_index in range(m.SLICES):
        drain_flow(case, slice_index, flow)
    case.sync()


def near_roots(case):
    """A popped head leaves a new root 1, 32 or 64 bytes past its end, with bit 6 of the root's sequence set."""
    for slice_index in range(m.SLICES):
        for flow, distance in ((37, 1), (38, 32), (39, 64)):
            start = case.expect(slice_index, flow)
            length = 100 + (0x40 - distance - start - 200) % 128
            head_end = start + 100 + length
            assert (head_end + distance) & 0x40
            case.seg(slice_index, flow, start + 100, length)
            case.seg(slice_index, flow, head_end + distance, 50)
            case.seg(slice_index, flow, start, 100)
    case.idle(40)
    for slice_index in range(m.SLICES):
        for flow in (37, 38, 39):
            drain_flow(case, slice_index, flow)
    case.sync()


def drain_flow(case, slice_index, flow):
    state = case.model.slices[slice_index].flows[flow]
    while state.heap:
        node = case.model.root(state)
        start = state.expect
        case.seg(slice_index, flow, start, min((node.seq - start) & m.MASK32, 16000))


def insert_burst(case, slice_index, rounds=5):
    """Inserts only, one per cycle over sixteen flows, so that the issue queue stays full."""
    flow_list = list(range(16, 32))
    bases = {flow: case.expect(slice_index, flow) for flow in flow_list}
    for k in range(rounds, 0, -1):
        for flow in flow_list:
            case.seg(slice_index, flow, bases[flow] + 100 * k, 100)
    for flow in flow_list:
        case.seg(slice_index, flow, bases[flow], 100)
    case.sync()


def flush_counts(case, slice_index):
    """Close and reopen with two, three, four and fifteen residents."""
    for flow, count in ((30, 2), (31, 3), (33, 4), (34, 15)):
        base = case.expect(slice_index, flow)
        for k in range(count, 0, -1):
            case.seg(slice_index, flow, base + 100 * k, 100)
        if count == 4:
            case.close(slice_index, flow)
            case.seg(slice_index, flow, base, 100)
        case.open(slice_index, flow, base + 7000)
        case.seg(slice_index, flow, base + 7000, 100)
        case.read(slice_index, flow, m.FLOW_STATUS)
        case.read(slice_index, flow, m.FLOW_EXPECT)
    case.sync()


def sustained_heap(case, slice_index, groups=64):
    heap_groups(case, slice_index, groups)
    case.sync()


def heap_groups(case, slice_index, groups):
    """Three inserts and the segment that makes them due, on flows 16 to 31."""
    for group in range(groups):
        flow = 16 + case.rng.randrange(16)
        start = case.expect(slice_index, flow)
        lengths = [case.rng.randrange(64, 1500) for _ in range(4)]
        offsets = [start]
        for length in lengths:
            offsets.append((offsets[-1] + length) & m.MASK32)
        for part in case.rng.sample([1, 2, 3], 3):
            case.seg(slice_index, flow, offsets[part], lengths[part])
        case.seg(slice_index, flow, offsets[0], lengths[0])


def shuffle_flow(case, slice_index, flow, count, duplicates=True):
    base = case.expect(slice_index, flow)
    pieces = []
    position = base
    for _ in range(count):
        length = case.rng.randrange(1, 400)
        pieces.append((position, length))
        position = (position + length) & m.MASK32
    order = pieces[:]
    case.rng.shuffle(order)
    if duplicates:
        order += case.rng.sample(pieces, 2)
    for seq, length in order:
        case.seg(slice_index, flow, seq, length)


def close_heaps(case, rounds=3):
    """Full heaps of one-byte nodes packed into a span of 2^k bytes, k drawn from 2 to 16 for each flow.

    Siblings at every level then differ only below bit k, in every pattern of their upper and lower bits.
    """
    for round_index in range(rounds):
        streams = []
        for slice_index in range(m.SLICES):
            for flow in WIDE_FLOWS:
                streams.append(close_flow(case, slice_index, flow, case.rng.randrange(2, 17)))
        while streams:
            for stream in list(streams):
                if next(stream, None) is None:
                    streams.remove(stream)
        case.sync()


def paired_heap_rate(case, slice_index, bits, pairs_per_bit=16, rounds=2):
    """The heap rate measured with consecutive groups on flows that differ in one flow bit, each given bit in turn.

    A flow's pops must hold up no other flow's operations, so a busy mark that lands on the wrong flow stalls
    the group behind and shows as a rate below the bound.
    """
    for flow in range(case.flows):
        if not case.model.slices[slice_index].flows[flow].open:
            case.open(slice_index, flow, case.rng.getrandbits(32))
    case.sync()
    order = []
    for bit in bits:
        pairs = [(flow, flow ^ (1 << bit)) for flow in range(case.flows) if flow < flow ^ (1 << bit) < case.flows]
        for _ in range(rounds):
            for pair in pairs[:pairs_per_bit]:
                order += pair
    for index, flow in enumerate(order):
        first = ATTR_MARK_START | (FIG_HEAP_OPS << 4) if index == 0 else 0
        last = ATTR_MARK_END | (FIG_HEAP_OPS << 4) if index == len(order) - 1 else 0
        start = case.expect(slice_index, flow)
        lengths = [case.rng.randrange(64, 1500) for _ in range(4)]
        offsets = [start]
        for length in lengths:
            offsets.append((offsets[-1] + length) & m.MASK32)
        for position, part in enumerate(case.rng.sample([1, 2, 3], 3)):
            case.seg(slice_index, flow, offsets[part], lengths[part], attrs=first if position == 0 else 0)
        case.seg(slice_index, flow, offsets[0], lengths[0], attrs=last)
    case.sync()


def partner_heaps(case, slice_index, pairs=((3, 35), (12, 44))):
    """Full heaps on flows whose level-3 words share an address in the two bank halves, driven in turn.

    Each flow's level-3 reads then fall between those of its partner in the other half, on the insert
    path as well as in pops.
    """
    streams = []
    for pair in pairs:
        for flow in pair:
            streams.append(close_flow(case, slice_index, flow, case.rng.randrange(8, 17)))
    while streams:
        for stream in list(streams):
            if next(stream, None) is None:
                streams.remove(stream)
    case.sync()


def close_flow(case, slice_index, flow, span_bits):
    state = case.model.slices[slice_index].flows[flow]
    assert not state.heap
    if not state.open or case.rng.random() < 0.5:
        case.open(slice_index, flow, case.rng.getrandbits(32))
        yield True
    base = state.expect
    span = 1 << span_bits
    offsets = case.rng.sample(range(1, span), min(m.HEAP_NODES, span - 1))
    for offset in offsets:
        case.seg(slice_index, flow, base + offset, 1, flags=case.rng.randrange(64))
        yield True

    # Drain, with inserts into the holes left by the pops
    extra = 8
    while state.heap:
        if extra and len(state.heap) < m.HEAP_NODES and case.rng.random() < 0.3:
            extra -= 1
            seq = (state.expect + case.rng.randrange(1, span)) & m.MASK32
            if all(node.seq != seq for node in state.heap):
                case.seg(slice_index, flow, seq, 1, flags=case.rng.randrange(64))
                yield True
                continue
        node = case.model.root(state)
        start = state.expect
        case.seg(slice_index, flow, start, min((node.seq - start) & m.MASK32, 16000))
        yield True


# WIDE HEAPS
WIDE_FLOWS = (41, 42, 43, 44, 45, 46)
WIDE_ORIGINS = (1 << 16, 1 << 17, 1 << 18, 1 << 19, 1 << 20, 1 << 21, 1 << 22, 0)
WIDE_MARGIN = 6000


def wide_heaps(case, rounds=2):
    """Heaps spread over the whole reorder window, with nodes clustered around 64 KiB boundaries.

    A pair across a boundary differs in bits 16 and up one way and in the low bits the other way, and the
    origins put clusters on the 2^22 wrap of the node sequence and on the 32-bit wrap.
    """
    for slice_index in range(m.SLICES):
        case.write(slice_index, 0, m.TIMEOUT, 0)
        case.write(slice_index, 0, m.WINDOW, m.WINDOW_LIMIT)
    for round_index in range(rounds):
        streams = []
        for slice_index in range(m.SLICES):
            origins = list(WIDE_ORIGINS)
            case.rng.shuffle(origins)
            for position, flow in enumerate(WIDE_FLOWS):
                origin = wide_origin(case, origins[(position + round_index * len(WIDE_FLOWS)) % len(origins)])
                streams.append(wide_flow(case, slice_index, flow, origin))
        while streams:
            for stream in list(streams):
                if next(stream, None) is None:
                    streams.remove(stream)
        case.sync(timeout=20000)


def wide_origin(case, boundary):
    """A 32-bit sequence on an odd multiple of the boundary, or on a random multiple of 2^22 when it is 2^22."""
    if boundary == 0:
        return 0
    if boundary == 1 << 22:
        return (case.rng.randrange(1, 1 << 10) << 22) & m.MASK32
    return (case.rng.getrandbits(32) | boundary) & ~(boundary - 1) & m.MASK32


def wide_flow(case, slice_index, flow, origin):
    """One flow's traffic, yielded a descriptor at a time so that the flows and slices can be interleaved."""
    state = case.model.slices[slice_index].flows[flow]
    case.open(slice_index, flow, (origin - case.rng.randrange(1000, WIDE_MARGIN)) & m.MASK32)
    yield True

    # First fill, three clusters across the window
    anchors = [0, case.rng.randrange(1, 8), case.rng.randrange(8, 16)]
    positions = []
    for anchor in anchors:
        for _ in range(5):
            positions.append((origin + (anchor << 16) + case.rng.randrange(-WIDE_MARGIN, WIDE_MARGIN)) & m.MASK32)
    case.rng.shuffle(positions)
    for seq in positions:
        if wide_insert(case, slice_index, flow, seq):
            yield True

    # Drain, with inserts into the holes left by the pops
    extra = 12
    while state.heap:
        if extra and len(state.heap) < m.HEAP_NODES and case.rng.random() < 0.3:
            extra -= 1
            anchor = ((state.expect - origin) & m.MASK32) >> 16
            anchor += case.rng.randrange(1, 16)
            seq = (origin + (anchor << 16) + case.rng.randrange(-WIDE_MARGIN, WIDE_MARGIN)) & m.MASK32
            if wide_insert(case, slice_index, flow, seq):
                yield True
                continue
        node = case.model.root(state)
        start = state.expect
        case.seg(slice_index, flow, start, min((node.seq - start) & m.MASK32, 16000))
        yield True


def wide_insert(case, slice_index, flow, seq):
    """Inserts a short node at seq if it is ahead within the window and no resident shares its sequence."""
    state = case.model.slices[slice_index].flows[flow]
    ahead = (seq - state.expect) & m.MASK32
    if ahead == 0 or ahead >= m.WINDOW_LIMIT - 1000 or any(node.seq == seq for node in state.heap):
        return False
    case.seg(slice_index, flow, seq, case.rng.randrange(1, 600), flags=case.rng.randrange(64))
    return True


def saturated_ties(case, slice_index=6, flow=40, rounds=32):
    """Equal sequences after the stamps have run out, then pairs on the last two stamps in the same placements.

    A far resident keeps the heap occupied while single inserts and their hole fills raise the stamp counter. After
    32 inserts the stamps are exhausted, so the 33rd ahead arrival and every pair member that follows (a pair on an
    insert path, and pairs of siblings with the earlier on the right and on the left) are released and counted in
    CNT_FULL. The placements are then repeated so that the pair takes stamps 30 and 31, and each pair must leave in
    arrival order (reversed in ECO 1).
    """
    stamp_rounds(case, slice_index, flow, rounds)
    state = case.model.slices[slice_index].flows[flow]
    assert len(state.heap) == 1 and case.model.exhausted(state)

    # Pair for the insert path
    start = case.expect(slice_index, flow)
    case.seg(slice_index, flow, start + 300, 100)
    case.seg(slice_index, flow, start + 300, 200)
    case.seg(slice_index, flow, start, 300)
    case.sync()

    # Pair for siblings, the earlier on the right
    start = case.expect(slice_index, flow)
    case.seg(slice_index, flow, start + 100, 100)
    case.seg(slice_index, flow, start + 300, 100)
    case.seg(slice_index, flow, start + 300, 200)
    case.seg(slice_index, flow, start, 100)
    case.seg(slice_index, flow, start + 100, 200)
    case.sync()

    # Pair for siblings, the earlier on the left, with two fillers
    start = case.expect(slice_index, flow)
    case.seg(slice_index, flow, start + 100, 100)
    case.seg(slice_index, flow, start + 40100, 100)
    case.seg(slice_index, flow, start + 300, 100)
    case.seg(slice_index, flow, start + 40200, 100)
    case.seg(slice_index, flow, start + 300, 200)
    case.seg(slice_index, flow, start, 100)
    case.seg(slice_index, flow, start + 100, 200)
    case.close(slice_index, flow)
    case.sync()
    case.read(slice_index, 0, m.CNT_FULL)
    case.sync()

    last_stamps(case, slice_index, flow)


def stamp_rounds(case, slice_index, flow, rounds):
    """Opens the flow with one far resident and raises its stamp counter by one insert and hole fill per round."""
    case.open(slice_index, flow, case.rng.getrandbits(32))
    case.seg(slice_index, flow, case.expect(slice_index, flow) + 40000, 100)
    for _ in range(rounds):
        start = case.expect(slice_index, flow)
        case.seg(slice_index, flow, start + 100, 100)
        case.seg(slice_index, flow, start, 100)


def last_stamps(case, slice_index, flow):
    """Pairs of one sequence on stamps 30 and 31, then the stamps run out and come back once the heap is empty.

    The arrivals after each pair must be released in CNT_FULL. An insert in place of the first two would be
    delivered right after the pair, and one in place of the last would be popped as old by the drain.
    """
    state = case.model.slices[slice_index].flows[flow]

    # On the insert path, and an arrival right behind the pair
    stamp_rounds(case, slice_index, flow, 29)
    start = case.expect(slice_index, flow)
    case.seg(slice_index, flow, start + 300, 100)
    case.seg(slice_index, flow, start + 300, 200)
    assert [node.stamp for node in state.heap[-2:]] == [30, 31]
    case.seg(slice_index, flow, start + 500, 100)
    case.seg(slice_index, flow, start, 300)
    case.seg(slice_index, flow, start + 600, 100, gap=8)
    restart_stamps(case, slice_index, flow)

    # Siblings at level 1, the earlier on the right, and an arrival from the stored counter
    stamp_rounds(case, slice_index, flow, 28)
    start = case.expect(slice_index, flow)
    case.seg(slice_index, flow, start + 100, 100)
    case.seg(slice_index, flow, start + 300, 100)
    case.seg(slice_index, flow, start + 300, 200)
    assert [node.stamp for node in state.heap[-2:]] == [30, 31]
    case.seg(slice_index, flow, start + 500, 100, gap=8)
    case.seg(slice_index, flow, start, 100)
    case.seg(slice_index, flow, start + 100, 200)
    restart_stamps(case, slice_index, flow)

    # Siblings at level 1, the earlier on the left, with the fillers inserted ahead of the pair
    stamp_rounds(case, slice_index, flow, 26)
    start = case.expect(slice_index, flow)
    case.seg(slice_index, flow, start + 100, 100)
    case.seg(slice_index, flow, start + 40100, 100)
    case.seg(slice_index, flow, start + 40200, 100)
    case.seg(slice_index, flow, start + 300, 100)
    case.seg(slice_index, flow, start + 300, 200)
    assert [node.stamp for node in state.heap[-2:]] == [30, 31]
    case.seg(slice_index, flow, start, 100)
    case.seg(slice_index, flow, start + 100, 200)
    case.seg(slice_index, flow, start + 600, 100)
    restart_stamps(case, slice_index, flow)
    case.close(slice_index, flow)
    case.sync()


def restart_stamps(case, slice_index, flow):
    """Drains the heap, then one insert that must take stamp 0 again, and the counts."""
    state = case.model.slices[slice_index].flows[flow]
    assert case.model.exhausted(state)
    drain_flow(case, slice_index, flow)
    start = case.expect(slice_index, flow)
    case.seg(slice_index, flow, start + 100, 100)
    assert [node.stamp for node in state.heap] == [0]
    case.seg(slice_index, flow, start, 100)
    case.read(slice_index, 0, m.CNT_FULL)
    case.read(slice_index, flow, m.FLOW_STATUS)
    case.sync()


def credit(flows):
    case = Case("credit", flows, 3)
    open_all(case, slices=(0, 1, 4, 7))
    case.top_write(m.PRESCALE, 0)
    case.write(1, 0, m.TIMEOUT, 12)
    case.sync()

    # Residents that will age in slice 1
    for flow in (1, 2, 3):
        base = case.expect(1, flow)
        case.seg(1, flow, base + 100, 100)
        case.seg(1, flow, base + 200, 100)

    # Residents that pops will drain while credit is withheld
    for slice_index in (0, 4, 7):
        for flow in (1, 2, 3, 4):
            base = case.expect(slice_index, flow)
            for k in (3, 1, 2):
                case.seg(slice_index, flow, base + 100 * k, 100)

    case.credit(CREDIT_WITHHOLD, 900, 16)
    for slice_index in (0, 4, 7):
        for flow in (1, 2, 3, 4):
            base = case.expect(slice_index, flow)
            case.seg(slice_index, flow, base, 100)
    for slice_index in (0, 4, 7, 1):
        case.read(slice_index, 5, m.FLOW_STATUS)
        case.read(slice_index, 0, m.WINDOW)
        case.read(slice_index, 0, m.TIMEOUT)
    case.top_read(m.PRESCALE)
    for flow in (1, 2, 3):
        case.expire(1, flow)
    for index in range(48):
        slice_index = (0, 4, 7)[index % 3]
        flow = 8 + index % 16
        case.seg(slice_index, flow, case.expect(slice_index, flow), 300)
    case.sync(aging=True)
    case.write(1, 0, m.TIMEOUT, 0)

    # Slow credit return under mixed traffic
    case.credit(CREDIT_SLOW, 5)
    for index in range(160):
        slice_index = (0, 1, 4, 7)[index % 4]
        mixed_segment(case, slice_index, 10 + index % 20)
    fill_holes(case)
    case.sync(timeout=6000)
    case.credit(CREDIT_AT_ONCE)

    # Pop chains on many flows behind a full egress queue
    chain_flows = range(32, 48)
    stalled_pops(case, 4, chain_flows, CREDIT_WITHHOLD, 200, outs=16)
    stalled_pops(case, 4, chain_flows, CREDIT_SLOW, 12)

    for slice_index in (0, 1, 4, 7):
        case.read_counters(slice_index)
    case.sync()
    return case


def stalled_pops(case, slice_index, flow_list, mode, cycles, outs=NO_CHECK, depth=4):
    """Chains of residents on every flow, each made due by one fill, the fills sent back to back under short credit.

    Pops of different flows are still waiting in the issue queue when the egress queue fills and commits stop.
    Head match then holds a result for every pop slot until credit returns.
    """
    bases = {flow: case.expect(slice_index, flow) for flow in flow_list}
    for flow in flow_list:
        for k in range(depth, 0, -1):
            case.seg(slice_index, flow, bases[flow] + 100 * k, 100)
    case.idle(2 * depth * len(flow_list) + 16)

    case.credit(mode, cycles, outs)
    for flow in flow_list:
        case.seg(slice_index, flow, bases[flow], 100)
    case.sync()
    case.credit(CREDIT_AT_ONCE)


def flows_case(flows):
    case = Case("flows", flows, 4)
    open_all(case, slices=(3, 4))
    case.sync()

    # Reopen and close with residents
    base = case.expect(4, 12)
    for k in (3, 1, 2):
        case.seg(4, 12, base + 100 * k, 100)
    case.sync()
    case.open(4, 12, 50000)
    for k in range(4):
        case.seg(4, 12, 50000 + 100 * k, 100)
    case.seg(4, 12, base, 100)
    base = case.expect(4, 13)
    case.seg(4, 13, base + 500, 100)
    case.open(4, 13, 7)
    case.seg(4, 13, 7, 10)
    base = case.expect(4, 14)
    for k in range(1, 8):
        case.seg(4, 14, base + 100 * k, 100)
    case.close(4, 14)
    case.seg(4, 14, base, 100)
    case.sync()
    case.read(4, 12, m.FLOW_STATUS)
    case.read(4, 12, m.FLOW_EXPECT)
    case.read(4, 14, m.FLOW_STATUS)
    case.read_counters(4)
    case.sync()

    # Absent flows
    if flows < m.MAX_FLOWS:
        for flow in sorted({flows, 50, 63} - set(range(flows))):
            case.open(3, flow, 1000)
            case.seg(3, flow, 1000, 100)
            case.read(3, flow, m.FLOW_STATUS)
            case.read(3, flow, m.FLOW_EXPECT)
            case.close(3, flow)
        case.read(3, 0, m.CNT_CLOSED)
    else:
        case.note(NOTE_NO_ABSENT_FLOW)
    case.sync()

    # Far ahead, then ordinary traffic
    flow = 20
    base = case.expect(3, flow)
    case.seg(3, flow, base + (1 << 31) - 1, 100)
    case.seg(3, flow, base + (1 << 31), 100)
    case.seg(3, flow, base + (1 << 20), 100)
    case.seg(3, flow, base + (1 << 20) - 100, 300)
    case.seg(3, flow, base - (1 << 20), 100)
    for index in range(66):
        case.seg(3, flow, case.expect(3, flow), 16000)
    case.sync()

    # Window register
    flow = 21
    case.write(3, 0, m.WINDOW, 0x1000)
    base = case.expect(3, flow)
    case.seg(3, flow, base + 0xFFF, 10)
    case.seg(3, flow, base + 0x1000, 10)
    case.read(3, 0, m.WINDOW)
    case.write(3, 0, m.WINDOW, 0x1FFFFF)
    case.read(3, 0, m.WINDOW)
    case.seg(3, flow, base + 0x100000, 10)
    case.seg(3, flow, base + 0xFFFFF, 10)
    case.write(3, 0, m.WINDOW, 0)
    case.seg(3, flow, base + 1, 10)
    case.write(3, 0, m.WINDOW, 0x100000)
    case.close(3, flow)
    case.read_counters(3)
    case.sync()

    # Counters clear on write
    for address in (m.CNT_OLD, m.CNT_FULL, m.CNT_WINDOW, m.CNT_CLOSED):
        case.write(3, 0, address, 0xFFFFFFFF)
    case.read_counters(3)
    case.read(3, 0, m.WATERMARK)
    case.write(3, 0, m.WATERMARK, 5)
    case.read(3, 0, m.WATERMARK)
    case.write(3, 0, m.TIMEOUT, 0xABCD)
    case.read(3, 0, m.TIMEOUT)
    case.write(3, 0, m.TIMEOUT, 0)
    for address in (0x0003, 0x0008, 0x0FFF, 0x1002, 0x1FFF):
        case.write(4, 1, address, 0x12345678)
        case.read(4, 1, address)
    for address in (0x2003, 0x3FFF):
        case.top_write(address, 0x12345678)
        case.top_read(address)
    case.sync()

    # Top registers and reserved kind
    case.top_write(m.PRESCALE, 0x1234)
    case.top_read(m.PRESCALE)
    case.top_write(m.AGE_TIME, 0x55)
    for _ in range(3):
        case.bad_kind()
    case.top_read(m.BAD_KIND)
    case.top_write(m.BAD_KIND, 1)
    case.top_read(m.BAD_KIND)
    case.top_write(m.PRESCALE, 0)
    case.top_read(m.PRESCALE)
    case.sync()

    # Wrap of the sequence space and empty segments
    flow = 22
    case.open(4, flow, 0xFFFFFF00)
    case.seg(4, flow, 0xFFFFFF80, 0x100)
    case.seg(4, flow, 0xFFFFFF00, 0)
    case.seg(4, flow, 0x00000080, 0)
    case.seg(4, flow, 0xFFFFFF00, 0x80)
    case.seg(4, flow, 0x00000080, 0x40)
    case.seg(4, flow, 0x00000070, 0x40)
    case.read(4, flow, m.FLOW_EXPECT)
    case.read_counters(4)
    case.sync()
    flushes_under_pops(case, 6)
    return case


def flushes_under_pops(case, slice_index, rounds=12):
    """Close or reopen of a flow with 3 to 15 residents while other flows of the slice drain chained pops.

    The flush pops then meet other flows' pop commits in head match and in the select stage.
    """
    open_all(case, slices=(slice_index,))
    case.sync()
    for _ in range(rounds):
        flow_list = case.rng.sample(range(case.flows), 6)
        target = flow_list[0]
        others = flow_list[1:]
        count = case.rng.choice([3, 4, 5, 8, 15])
        base = case.expect(slice_index, target)
        for k in range(count, 0, -1):
            case.seg(slice_index, target, base + 100 * k, 100)
        for flow in others:
            start = case.expect(slice_index, flow)
            for k in range(case.rng.randrange(1, 6), 0, -1):
                case.seg(slice_index, flow, start + 100 * k, 100)
        for flow in others[:case.rng.randrange(1, 5)]:
            case.seg(slice_index, flow, case.expect(slice_index, flow), 100)
        case.idle(case.rng.randrange(0, 6))
        if case.rng.random() < 0.5:
            case.close(slice_index, target)
        case.open(slice_index, target, base + 7000)
        for flow in others:
            drain_flow(case, slice_index, flow)
        case.sync()


def aging(flows):
    case = Case("aging", flows, 5)
    open_all(case, slices=(6, 2))
    case.top_write(m.PRESCALE, 0)
    case.write(6, 0, m.TIMEOUT, 10)
    case.sync()

    # Timebase rate
    first = case.top_read(m.AGE_TIME)
    case.idle(240)
    second = case.top_read(m.AGE_TIME)
    case.age_check(first, second, 18, 22)
    case.top_write(m.PRESCALE, 3)
    first = case.top_read(m.AGE_TIME)
    case.idle(480)
    second = case.top_read(m.AGE_TIME)
    case.age_check(first, second, 8, 12)
    case.top_write(m.PRESCALE, 0)
    case.sync()

    # One hole, then two holes in turn
    base = case.expect(6, 3)
    case.seg(6, 3, base + 100, 100)
    case.seg(6, 3, base + 200, 100)
    for k in range(1, 9):
        case.seg(6, 8 + k, case.expect(6, 8 + k) + 64, 64, flags=k)
    case.expire(6, 3)
    for k in range(1, 9):
        case.expire(6, 8 + k)
    case.sync(timeout=2000)
    base = case.expect(6, 4)
    case.seg(6, 4, base + 100, 100)
    case.seg(6, 4, base + 300, 100)
    case.expire(6, 4)
    case.sync(timeout=2000, aging=True)
    case.expire(6, 4)
    case.sync(timeout=2000)

    # Traffic keeps a flow young
    base = case.expect(6, 5)
    case.seg(6, 5, base + 5000, 100)
    for _ in range(12):
        case.seg(6, 5, case.expect(6, 5), 100, gap=50)
    case.expire(6, 5)
    case.sync(timeout=2000)

    # Aging off
    base = case.expect(2, 5)
    case.seg(2, 5, base + 100, 100)
    case.idle(600)
    case.read(2, 5, m.FLOW_STATUS)
    case.sync()
    case.seg(2, 5, base, 100)
    base = case.expect(6, 6)
    case.write(6, 0, m.TIMEOUT, 0)
    case.seg(6, 6, base + 100, 100)
    case.idle(600)
    case.read(6, 6, m.FLOW_STATUS)
    case.sync()
    case.seg(6, 6, base, 100)
    case.sync()
    case.read_counters(6)
    case.sync()

    # Expiries due while heap traffic fills the slice
    for slice_index in (6, 1):
        for flow in range(16, flows):
            if not case.model.slices[slice_index].flows[flow].open:
                case.open(slice_index, flow, case.rng.getrandbits(32))
        expiry_deadline(case, slice_index)

    # One expiry in every slice
    flow = 41
    for slice_index in range(m.SLICES):
        case.write(slice_index, 0, m.TIMEOUT, 10)
        if not case.model.slices[slice_index].flows[flow].open:
            case.open(slice_index, flow, case.rng.getrandbits(32))
        case.seg(slice_index, flow, case.expect(slice_index, flow) + 100, 100)
    case.idle(AGE_TICK_CYCLES * 12 + 2 * flows + 16)
    for slice_index in range(m.SLICES):
        case.expire(slice_index, flow)
        case.write(slice_index, 0, m.TIMEOUT, 0)
    case.sync(timeout=2000)

    every_flow_expires(case)

    # A long timeout across a change of age_time bit 8
    # The residents wait about 300 ticks, longer than a bit-8 period of 256 ticks and well
    # under the timeout of 512, so no expiry may happen however the stamps fall.
    flow = 40
    for slice_index in range(m.SLICES):
        case.write(slice_index, 0, m.TIMEOUT, 512)
        if not case.model.slices[slice_index].flows[flow].open:
            case.open(slice_index, flow, case.rng.getrandbits(32))
        base = case.expect(slice_index, flow)
        case.seg(slice_index, flow, base + 100, 100)
    case.idle(AGE_TICK_CYCLES * 300)
    for slice_index in range(m.SLICES):
        case.seg(slice_index, flow, case.expect(slice_index, flow), 100)
        case.write(slice_index, 0, m.TIMEOUT, 0)
    case.sync()

    # Expiry held back by a full egress queue
    for slice_index in range(m.SLICES):
        stalled_expiry(case, slice_index)

    empty_root_expiry(case)
    return case


def empty_root_expiry(case, flow=20, timeout=64):
    """In every slice a root of length 0 expires, with a second resident waiting behind its own hole.

    The pop that follows the expiry delivers an empty word and leaves E where the expiry put it, so only
    the expiry itself sets the age stamp. The fill of the second hole is sent one scanner pass after the
    first expiry's deadline and more than 300 cycles before the second resident can age, which takes
    2 x TIMEOUT - 1 ticks of 12 cycles from the first insert, so it must find that resident still waiting.
    """
    first_deadline = (timeout + 1) * AGE_TICK_CYCLES + 2 * case.flows + 16 + 24
    fill_time = first_deadline + 2 * case.flows + 16 + 24
    assert fill_time + 300 < (2 * timeout - 1) * 12 - 2 * m.SLICES
    bases = {}
    for slice_index in range(m.SLICES):
        assert not case.model.slices[slice_index].flows[flow].heap
        case.write(slice_index, 0, m.TIMEOUT, timeout)
    for slice_index in range(m.SLICES):
        bases[slice_index] = case.expect(slice_index, flow)
        attrs = ATTR_MARK_CYCLE if slice_index == m.SLICES - 1 else 0
        case.seg(slice_index, flow, bases[slice_index] + 100, 0, attrs=attrs)
        case.seg(slice_index, flow, bases[slice_index] + 200, 100)
    case.hold(fill_time)
    for slice_index in range(m.SLICES):
        case.expire(slice_index, flow)
        case.seg(slice_index, flow, bases[slice_index] + 100, 100)
        case.write(slice_index, 0, m.TIMEOUT, 0)
    case.sync()


def stalled_expiry(case, slice_index, timeout=16, traffic=60):
    """One flow ages while output credit is withheld, so the scanner's request for it waits for the egress queue.

    The next flow holds no node. The hole fill is offered after the expiry deadline while credit is still
    withheld, so the expiry must go to the waiting flow itself once the queue drains.
    """
    deadline = (timeout + 1) * AGE_TICK_CYCLES + 2 * case.flows + 16 + 24
    flow = 32 + 2 * slice_index
    assert not case.model.slices[slice_index].flows[flow + 1].heap
    case.write(slice_index, 0, m.TIMEOUT, timeout)
    case.sync()

    case.credit(CREDIT_WITHHOLD, deadline + 200)
    base = case.expect(slice_index, flow)
    case.seg(slice_index, flow, base + 100, 100, attrs=ATTR_MARK_CYCLE)
    for index in range(traffic):
        other = index % 16
        case.seg(slice_index, other, case.expect(slice_index, other), 100)
    case.hold(deadline)
    case.expire(slice_index, flow)
    case.seg(slice_index, flow, base, 100)
    case.credit(CREDIT_AT_ONCE)
    case.write(slice_index, 0, m.TIMEOUT, 0)
    case.sync(aging=True)


def every_flow_expires(case, timeout=10, deep_flow=42, deep_count=8):
    """Every flow of every slice ages out, one flow with eight residents and the rest with one.

    Each flow waits behind its own hole, so its expiry must come although no later traffic reaches it.
    """
    for slice_index in range(m.SLICES):
        assert not case.model.aging_candidates(slice_index)
        case.write(slice_index, 0, m.TIMEOUT, timeout)
        for flow in range(case.flows):
            state = case.model.slices[slice_index].flows[flow]
            assert not state.heap
            if not state.open:
                case.open(slice_index, flow, case.rng.getrandbits(32))
            base = case.expect(slice_index, flow)
            count = deep_count if flow == deep_flow else 1
            for k in range(count, 0, -1):
                case.seg(slice_index, flow, base + 100 * k, 100)
    case.idle(AGE_TICK_CYCLES * (timeout + 2) + 2 * case.flows + 16 + 24)
    for slice_index in range(m.SLICES):
        for flow in range(case.flows):
            case.expire(slice_index, flow)
        case.write(slice_index, 0, m.TIMEOUT, 0)
    case.sync(timeout=4000)


def expiry_deadline(case, slice_index, timeout=16):
    """Sends each waiting flow's hole fill only after its expiry deadline, under heap traffic.

    The deadline is the timeout, one tick of stamp uncertainty and the scanner's 2 x FLOWS + 16
    cycles, so the expiry must have been taken before the fill arrives.
    """
    deadline = (timeout + 1) * AGE_TICK_CYCLES + 2 * case.flows + 16 + 24
    waiting = list(range(32, case.flows))
    case.write(slice_index, 0, m.TIMEOUT, timeout)
    bases = {}
    for index, flow in enumerate(waiting):
        bases[flow] = case.expect(slice_index, flow)
        attrs = ATTR_MARK_CYCLE if index == len(waiting) - 1 else 0
        case.seg(slice_index, flow, bases[flow] + 100, 100, attrs=attrs)
    heap_groups(case, slice_index, deadline // 12 + 2)
    case.hold(deadline)
    for flow in waiting:
        case.expire(slice_index, flow)
        case.seg(slice_index, flow, bases[flow], 100)
        heap_groups(case, slice_index, 1)
    case.write(slice_index, 0, m.TIMEOUT, 0)
    case.sync(aging=True)


def traffic_burst(case, count, slices=(0, 3, 5, 7)):
    for index in range(count):
        slice_index = slices[index % len(slices)]
        flow = index % 8
        mixed_segment(case, slice_index, flow)


def reopen_burst_flows(case, slices=(0, 3, 5, 7)):
    for slice_index in slices:
        for flow in range(8):
            case.open(slice_index, flow, case.rng.getrandbits(32))


def reset_core(flows):
    case = Case("reset_core", flows, 6)

    # State after reset from a random start
    for address in (m.TIMEOUT, m.WINDOW, m.WATERMARK, m.CNT_OLD, m.CNT_FULL, m.CNT_WINDOW, m.CNT_CLOSED):
        case.read(case.rng.randrange(8), 0, address)
    for address in (m.PRESCALE, m.BAD_KIND):
        case.top_read(address)
    for slice_index in range(8):
        case.read_counters(slice_index)
        case.read(slice_index, case.rng.randrange(flows), m.FLOW_STATUS)
        case.seg(slice_index, case.rng.randrange(flows), case.rng.getrandbits(32), 100)
        case.read(slice_index, 0, m.CNT_CLOSED)
    case.sync()

    # Exactly sixteen credits
    reopen_burst_flows(case)
    case.sync()
    case.credit(CREDIT_WITHHOLD, 400, 16)
    for index in range(24):
        slice_index = (0, 3, 5, 7)[index % 4]
        case.seg(slice_index, index % 8, case.expect(slice_index, index % 8), 100)
    case.sync()

    # Reset in the middle of traffic, with an offer held across it
    case.top_write(m.PRESCALE, 77)
    case.write(3, 0, m.TIMEOUT, 500)
    reopen_burst_flows(case)
    traffic_burst(case, 120)
    case.reset_core(cycles=8, offer=True)
    case.seg(3, 2, 1234, 100)
    for address in (m.PRESCALE,):
        case.top_read(address)
    case.read(3, 0, m.TIMEOUT)
    case.read(3, 0, m.CNT_CLOSED)
    case.sync()

    # Reset while credit is withheld and words are waiting
    reopen_burst_flows(case)
    case.credit(CREDIT_WITHHOLD, 300)
    traffic_burst(case, 40)
    case.reset_core(cycles=12)
    case.credit(CREDIT_AT_ONCE)
    case.read(0, 0, m.CNT_OLD)
    case.sync()

    # Minimum length in each phase of the tick crossing, then an access at once
    for phase in range(12):
        reopen_burst_flows(case, slices=(phase % 8,))
        traffic_burst(case, 16, slices=(phase % 8,))
        case.reset_core(cycles=8, align=case.align(phase // 6, phase % 6))
        if phase % 2:
            case.top_read(m.PRESCALE)
        else:
            case.seg(phase % 8, 1, 99, 10)
        case.sync()

    first = case.top_read(m.AGE_TIME)
    case.idle(240)
    second = case.top_read(m.AGE_TIME)
    case.age_check(first, second, 18, 22)
    reopen_burst_flows(case)
    traffic_burst(case, 64)
    fill_holes(case)
    case.sync()
    return case


def reset_ref(flows):
    case = Case("reset_ref", flows, 7)
    reopen_burst_flows(case)
    case.top_write(m.PRESCALE, 0)
    case.sync()

    # Reference reset alone in the middle of traffic
    first = case.top_read(m.AGE_TIME)
    traffic_burst(case, 60)
    case.reset_ref(cycles=60)
    traffic_burst(case, 20)
    case.idle(30)
    held_first = case.top_read(m.AGE_TIME)
    traffic_burst(case, 40)
    case.idle(100)
    held_second = case.top_read(m.AGE_TIME)
    case.age_check(held_first, held_second, 0, 0)
    case.wait_ref()
    released = case.top_read(m.AGE_TIME)
    case.age_check(held_second, released, 0, 1)
    traffic_burst(case, 60)
    case.idle(180)
    later = case.top_read(m.AGE_TIME)
    case.age_check(released, later, 14, 24)
    fill_holes(case)
    case.sync()

    # Minimum length in each phase of the tick crossing
    for phase in range(12):
        traffic_burst(case, 12)
        case.reset_ref(cycles=4, block=True, align=case.align(phase // 6, phase % 6))
        if phase % 2:
            case.top_read(m.PRESCALE)
        else:
            case.seg(phase % 4 * 2 + 1, 1, 99, 10)
    first = case.top_read(m.AGE_TIME)
    case.idle(240)
    second = case.top_read(m.AGE_TIME)
    case.age_check(first, second, 18, 22)
    fill_holes(case)
    case.sync()
    held_divider(case)
    return case


def held_divider(case, hold=20):
    """age_time read about six cycles after rst_ref_n falls and again late in the hold, once after each clk_ref edge.

    A blocking reset first puts the command stream in a known phase of clk_ref. The early read then lands after a
    tick launched just before the reset has crossed, and before one from the divider's next edge would arrive, so a
    reset that itself makes a tick edge shows as a step between the two reads.
    """
    for parity, gap in ((0, 4), (1, 9)):
        case.reset_ref(cycles=4, block=True, align=case.align(0, 0))
        case.idle(40)
        case.reset_ref(cycles=hold, align=case.align(parity, 0))
        early = case.top_read(m.AGE_TIME, gap=gap)
        case.idle(6 * hold - 40)
        late = case.top_read(m.AGE_TIME)
        case.age_check(early, late, 0, 0)
        case.wait_ref()
    case.sync()


def reset_both(flows):
    case = Case("reset_both", flows, 8)
    reopen_burst_flows(case)
    case.top_write(m.PRESCALE, 0)
    case.sync()

    for phase in range(6):
        traffic_burst(case, 24)
        case.reset_both(core_cycles=8, ref_cycles=4, align=case.align(phase % 2, phase))
        case.top_read(m.PRESCALE)
        reopen_burst_flows(case, slices=(phase,))
        case.seg(phase, 1, case.expect(phase, 1), 10)
        case.sync()
    first = case.top_read(m.AGE_TIME)
    case.idle(240)
    second = case.top_read(m.AGE_TIME)
    case.age_check(first, second, 18, 22)

    # Core reset held across a short reference reset
    reopen_burst_flows(case)
    traffic_burst(case, 30)
    case.reset_both(core_cycles=40, ref_cycles=4)
    reopen_burst_flows(case)
    traffic_burst(case, 64)
    fill_holes(case)
    case.sync()
    return case


def random_traffic(flows):
    case = Case("random", flows, 9)
    slices = (0, 2, 5, 6)
    open_all(case, slices=slices, skip={(s, f) for s in slices for f in range(16, flows)})
    case.sync()
    for round_index in range(8):
        mode = (CREDIT_AT_ONCE, CREDIT_SLOW, CREDIT_WITHHOLD)[round_index % 3]
        case.credit(mode, (0, 3, 150)[mode])
        for index in range(150):
            slice_index = case.rng.choice(slices)
            flow = case.rng.randrange(20)
            draw = case.rng.random()
            if draw < 0.5:
                mixed_segment(case, slice_index, flow)
            elif draw < 0.9 and flow < 16:
                state = case.model.slices[slice_index].flows[flow]
                if len(state.heap) < 15:
                    base = state.expect
                    case.seg(slice_index, flow, (base + case.rng.randrange(1, 3000)) & m.MASK32,
                             case.rng.randrange(0, 600), gap=case.rng.randrange(3), flags=case.rng.randrange(64))
            elif draw < 0.93:
                case.read(slice_index, 16 + flow % 4, m.FLOW_STATUS)
                case.read(slice_index, 0, m.WINDOW)
            elif draw < 0.96:
                case.bad_kind()
            else:
                case.seg(slice_index, flow, case.rng.getrandbits(32), case.rng.randrange(2000))
        case.credit(CREDIT_AT_ONCE)
        fill_holes(case)
        case.sync(timeout=6000)
        for slice_index in slices:
            case.read_counters(slice_index)
        case.top_read(m.BAD_KIND)
        case.sync()
    paired_heap_rate(case, 6, bits=(0, 1, 2))
    return case


RUNS = [workload, heap, credit, flows_case, aging, reset_core, reset_ref, reset_both, random_traffic, wide]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flows", type=int, required=True)
    parser.add_argument("--out", default="tests/cases")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for run in RUNS:
        case = run(arguments.flows)
        commands, expected = case.save(arguments.out)
        print(f"{case.name}: {commands} commands, {expected} expected, about {case.cycles} cycles")


if __name__ == "__main__":
    main()
