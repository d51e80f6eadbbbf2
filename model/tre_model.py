MASK32 = 0xFFFFFFFF
HALF = 1 << 31
SLICES = 8
MAX_FLOWS = 64
HEAP_NODES = 15
WINDOW_LIMIT = 1 << 20
STAMPS = 32

# KINDS
SEGMENT = 0
CONFIG_WRITE = 1
CONFIG_READ = 2
RESERVED = 3
GAP = 1
READ_RESPONSE = 2

# ADDRESSES
PRESCALE = 0x2000
AGE_TIME = 0x2001
BAD_KIND = 0x2002
TIMEOUT = 0x0000
WINDOW = 0x0001
WATERMARK = 0x0002
CNT_OLD = 0x0004
CNT_FULL = 0x0005
CNT_WINDOW = 0x0006
CNT_CLOSED = 0x0007
FLOW_OPEN = 0x1000
FLOW_CLOSE = 0x1001
FLOW_EXPECT = 0x1000
FLOW_STATUS = 0x1001

# OUTPUT QUEUE KEYS
READ_KEY_BASE = 512
TOP_READ_KEY = 520


class StampCollision(Exception):
    """Two nodes of one flow carry the same sequence and stamp, which the stamp rule never allows."""


def after(a, b):
    """True when sequence number a lies after b."""
    d = (a - b) & MASK32
    return d != 0 and d < HALF


def at_or_before(a, b):
    return ((b - a) & MASK32) < HALF


def descriptor(kind, slice_index, flow, seq, length, handle, flags):
    word = (kind & 3) << 78
    word |= (slice_index & 7) << 75
    word |= (flow & 63) << 69
    word |= (seq & MASK32) << 37
    word |= (length & 0x3FFF) << 23
    word |= (handle & 0x1FFFF) << 6
    word |= flags & 0x3F
    return word


def segment_word(slice_index, flow, seq, length, handle, flags):
    return descriptor(SEGMENT, slice_index, flow, seq, length, handle, flags)


def gap_word(slice_index, flow, start, end):
    word = GAP << 78
    word |= (slice_index & 7) << 75
    word |= (flow & 63) << 69
    word |= (start & MASK32) << 37
    word |= (end & MASK32) << 5
    return word


def read_word(slice_index, flow, data, address, tag):
    return descriptor(READ_RESPONSE, slice_index, flow, data, address, tag, 0)


class Event:
    """One expected output word or release."""

    def __init__(self, kind, key=None, word=None, handle=None, from_heap=False, data_free=False):
        self.kind = kind  # "out" or "release"
        self.key = key
        self.word = word
        self.handle = handle
        self.from_heap = from_heap
        self.data_free = data_free

    def __repr__(self):
        if self.kind == "out":
            return f"out(key={self.key}, word={self.word:020x}, heap={self.from_heap})"
        return f"release({self.handle:#x}, heap={self.from_heap})"


class Node:
    def __init__(self, seq, length, handle, flags, stamp):
        self.seq = seq
        self.length = length
        self.handle = handle
        self.flags = flags
        self.stamp = stamp

    @property
    def end(self):
        return (self.seq + self.length) & MASK32


class Flow:
    def __init__(self):
        self.open = False
        self.expect = 0
        self.heap = []
        self.stamp_counter = 0


class Slice:
    def __init__(self, flows):
        self.flows = [Flow() for _ in range(flows)]
        self.timeout = 0
        self.window = WINDOW_LIMIT
        self.watermark = 0
        self.cnt_old = 0
        self.cnt_full = 0
        self.cnt_window = 0
        self.cnt_closed = 0


class Engine:
    """Per-flow behaviour in the order descriptors reach each slice.

    eco1 ranks the later arrival first on equal sequence numbers. eco2 makes
    the watermark register writable.
    """

    def __init__(self, flows=MAX_FLOWS, eco1=False, eco2=False):
        assert 48 <= flows <= MAX_FLOWS
        self.flow_count = flows
        self.eco1 = eco1
        self.eco2 = eco2
        self.reset()

    def reset(self):
        self.slices = [Slice(self.flow_count) for _ in range(SLICES)]
        self.prescale = 0
        self.bad_kind = 0

    # HEAP ORDER
    def root(self, flow):
        base = (flow.expect - HALF // 2) & MASK32

        def key(node):
            stamp = -node.stamp if self.eco1 else node.stamp
            return ((node.seq - base) & MASK32, stamp)

        ordered = sorted(flow.heap, key=key)
        for first, second in zip(ordered, ordered[1:]):
            if first.seq == second.seq and first.stamp == second.stamp:
                raise StampCollision(f"seq {first.seq:#x} stamp {first.stamp}")
        return ordered[0]

    def exhausted(self, flow):
        return bool(flow.heap) and flow.stamp_counter == STAMPS

    def insert(self, flow, seq, length, handle, flags):
        if not flow.heap:
            flow.stamp_counter = 0
        stamp = flow.stamp_counter
        assert stamp < STAMPS, "insert with the stamps exhausted"
        if any(node.seq == seq and node.stamp == stamp for node in flow.heap):
            raise StampCollision(f"seq {seq:#x} stamp {stamp}")
        flow.stamp_counter = stamp + 1
        flow.heap.append(Node(seq, length, handle, flags, stamp))

    # DELIVERY
    def pop_due(self, slice_index, flow_index, events):
        part = self.slices[slice_index]
        flow = part.flows[flow_index]
        while flow.heap:
            node = self.root(flow)
            if not at_or_before(node.seq, flow.expect):
                break
            flow.heap.remove(node)
            if node.seq == flow.expect or after(node.end, flow.expect):
                length = (node.end - flow.expect) & MASK32
                word = segment_word(slice_index, flow_index, flow.expect, length, node.handle, node.flags)
                events.append(Event("out", key=slice_index * 64 + flow_index, word=word, from_heap=True))
                flow.expect = node.end
            else:
                events.append(Event("release", handle=node.handle, from_heap=True))
                part.cnt_old = (part.cnt_old + 1) & MASK32

    def gap_to_root(self, slice_index, flow_index, events):
        flow = self.slices[slice_index].flows[flow_index]
        node = self.root(flow)
        word = gap_word(slice_index, flow_index, flow.expect, node.seq)
        events.append(Event("out", key=slice_index * 64 + flow_index, word=word))
        flow.expect = node.seq
        self.pop_due(slice_index, flow_index, events)

    def flush(self, flow, events):
        while flow.heap:
            node = self.root(flow)
            flow.heap.remove(node)
            events.append(Event("release", handle=node.handle, from_heap=True))

    # SEGMENT ARRIVAL
    def segment(self, slice_index, flow_index, seq, length, handle, flags):
        """Returns (events, queued) where queued tells that the arrival went into the heap."""
        events = []
        part = self.slices[slice_index]
        if flow_index >= self.flow_count or not part.flows[flow_index].open:
            events.append(Event("release", handle=handle))
            part.cnt_closed = (part.cnt_closed + 1) & MASK32
            return events, False
        flow = part.flows[flow_index]
        end = (seq + length) & MASK32
        while True:
            ahead = (seq - flow.expect) & MASK32
            if ahead == 0 or (ahead >= HALF and ((flow.expect - seq) & MASK32) < length):
                word = segment_word(slice_index, flow_index, flow.expect, (end - flow.expect) & MASK32, handle, flags)
                events.append(Event("out", key=slice_index * 64 + flow_index, word=word))
                flow.expect = end
                self.pop_due(slice_index, flow_index, events)
                return events, False
            if ahead >= HALF:
                events.append(Event("release", handle=handle))
                part.cnt_old = (part.cnt_old + 1) & MASK32
                return events, False
            if ahead >= min(part.window, WINDOW_LIMIT):
                events.append(Event("release", handle=handle))
                part.cnt_window = (part.cnt_window + 1) & MASK32
                return events, False
            if self.eco2 and part.watermark != 0 and len(flow.heap) >= part.watermark:
                self.gap_to_root(slice_index, flow_index, events)
                continue
            if len(flow.heap) == HEAP_NODES or self.exhausted(flow):
                events.append(Event("release", handle=handle))
                part.cnt_full = (part.cnt_full + 1) & MASK32
                return events, False
            self.insert(flow, seq, length, handle, flags)
            return events, True

    # AGING
    def expire(self, slice_index, flow_index):
        """Aging expiry of one flow. The caller must make sure that the flow has aged."""
        part = self.slices[slice_index]
        flow = part.flows[flow_index]
        assert part.timeout != 0, "aging is off in this slice"
        assert flow.open and flow.heap, "nothing to expire"
        events = []
        self.gap_to_root(slice_index, flow_index, events)
        return events

    def aging_candidates(self, slice_index):
        part = self.slices[slice_index]
        if part.timeout == 0:
            return []
        return [index for index, flow in enumerate(part.flows) if flow.open and flow.heap]

    # CONFIGURATION
    def write(self, slice_index, flow_index, address, data):
        events = []
        data &= MASK32
        if address & 0x2000:
            if address == PRESCALE:
                self.prescale = data & 0xFFFF
            elif address == BAD_KIND:
                self.bad_kind = 0
            return events
        part = self.slices[slice_index]
        if address & 0x1000:
            if flow_index >= self.flow_count or address not in (FLOW_OPEN, FLOW_CLOSE):
                return events
            flow = part.flows[flow_index]
            self.flush(flow, events)
            if address == FLOW_OPEN:
                flow.open = True
                flow.expect = data
                flow.stamp_counter = 0
            else:
                flow.open = False
            return events
        if address == TIMEOUT:
            part.timeout = data & 0xFFFF
        elif address == WINDOW:
            part.window = data & 0x1FFFFF
        elif address == WATERMARK and self.eco2:
            part.watermark = data & 0xF
        elif address == CNT_OLD:
            part.cnt_old = 0
        elif address == CNT_FULL:
            part.cnt_full = 0
        elif address == CNT_WINDOW:
            part.cnt_window = 0
        elif address == CNT_CLOSED:
            part.cnt_closed = 0
        return events

    def read(self, slice_index, flow_index, address):
        """Returns the read data, or None where the value depends on time."""
        if address & 0x2000:
            return {PRESCALE: self.prescale, AGE_TIME: None, BAD_KIND: self.bad_kind}.get(address, 0)
        part = self.slices[slice_index]
        if address & 0x1000:
            if flow_index >= self.flow_count:
                return 0
            flow = part.flows[flow_index]
            if address == FLOW_EXPECT:
                return flow.expect
            if address == FLOW_STATUS:
                return (int(flow.open) << 31) | len(flow.heap)
            return 0
        return {
            TIMEOUT: part.timeout,
            WINDOW: part.window,
            WATERMARK: part.watermark,
            CNT_OLD: part.cnt_old,
            CNT_FULL: part.cnt_full,
            CNT_WINDOW: part.cnt_window,
            CNT_CLOSED: part.cnt_closed,
        }.get(address, 0)

    # DESCRIPTOR
    def descriptor(self, word):
        """Takes one descriptor word. Returns (events, queued)."""
        kind = (word >> 78) & 3
        slice_index = (word >> 75) & 7
        flow_index = (word >> 69) & 63
        field_seq = (word >> 37) & MASK32
        field_length = (word >> 23) & 0x3FFF
        field_handle = (word >> 6) & 0x1FFFF
        flags = word & 0x3F
        if kind == SEGMENT:
            return self.segment(slice_index, flow_index, field_seq, field_length, field_handle, flags)
        if kind == CONFIG_WRITE:
            return self.write(slice_index, flow_index, field_length, field_seq), False
        if kind == CONFIG_READ:
            data = self.read(slice_index, flow_index, field_length)
            top = bool(field_length & 0x2000)
            key = TOP_READ_KEY if top else READ_KEY_BASE + slice_index
            response = read_word(slice_index, flow_index, data or 0, field_length, field_handle)
            return [Event("out", key=key, word=response, data_free=data is None)], False
        self.bad_kind = min(self.bad_kind + 1, 0xFFFF)
        return [], False
