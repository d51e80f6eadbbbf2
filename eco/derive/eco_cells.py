#!/usr/bin/env python3
import argparse
import re
import sys

# NETLIST
# Only the drivers are read. Every signal that an ECO names is the output of a logic cell or the QN
# of a register, and is written into the scripts as that cell's pin, since the routed database keeps
# the cell names of synthesis but not every net name.
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN"}

instance_re = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
pin_re = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def read_drivers(path):
    drivers = {}
    inst = None
    text = ""
    for line in open(path):
        if inst is None:
            match = instance_re.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            inst = match.group(2).lstrip("\\")
            text = line[match.end():]
        else:
            text += line
        if ");" in text:
            for pin, net in pin_re.findall(text):
                if pin in OUTPUT_PINS:
                    drivers[net.strip().lstrip("\\")] = (inst, pin)
            inst = None
    return drivers


# EDIT LIST
class Edits:
    def __init__(self, prefix, flavour):
        self.prefix = prefix
        self.flavour = flavour
        self.cells = []
        self.splices = []
        self.rewires = []
        self.substitutes = []

    def cell(self, tag, master, pins):
        name = "%s_%s" % (self.prefix, tag)
        self.cells.append((name, "%s_ASAP7_75t_%s" % (master, self.flavour), dict(pins, Y=name + "_out")))
        return name + "_out"

    def splice(self, net, tag):
        new = "%s_%s" % (self.prefix, tag)
        self.splices.append((net, new))
        return new

    # A new cell takes over a spliced net, and its input "base" reads the net's old driver.
    def replace(self, net, tag, master, pins):
        base = self.splice(net, tag + "_base")
        pins = {pin: base if signal == "base" else signal for pin, signal in pins.items()}
        self.cells.append(("%s_%s" % (self.prefix, tag), "%s_ASAP7_75t_%s" % (master, self.flavour), dict(pins, Y=net)))
        return base

    def or_tree(self, tag, terms):
        masters = {2: "OR2x2", 3: "OR3x1", 4: "OR4x1", 5: "OR5x1"}
        level = 0
        while len(terms) > 1:
            merged = []
            for first in range(0, len(terms), 5):
                group = terms[first:first + 5]
                if len(group) == 1:
                    merged.append(group[0])
                else:
                    name = "%s_or%d%d" % (tag, level, first // 5)
                    merged.append(self.cell(name, masters[len(group)], dict(zip("ABCDE", group))))
            terms = merged
            level += 1
        return terms[0]

    def nand(self, tag, terms):
        outputs = []
        for first in range(0, len(terms), 3):
            group = terms[first:first + 3]
            suffix = "" if len(terms) <= 3 else str(first // 3)
            if len(group) == 1:
                outputs.append(self.cell(tag + "_inv" + suffix, "INVx1", {"A": group[0]}))
            else:
                master = {2: "NAND2x1", 3: "NAND3x1"}[len(group)]
                outputs.append(self.cell(tag + "_nand" + suffix, master, dict(zip("ABC", group))))
        return outputs


# ECO 1
# Each compare's result is flipped where the two sequences are equal in the bits below its flip
# point. A compare lists, in bit order, the pairs of sequence bits that no existing net compares
# (an exclusive nor where one side exists only inverted), the existing nets that are 1 where a
# span of bits differs, and those that are 1 where a span is equal.
STAGE = "u_heap_engine.g_stage[%d].u_stage.out_node[%d]"
BANK_WRITE = "u_heap_engine.g_level[3].u_level.g_bank[0].g_large.u_bank.write_data[%d]"

COMPARES = [
    ("root", ["_32799_"], [
        ("pair", 0, "XOR2x1", "u_heap_engine.capture_node[42]", "u_heap_engine.root_node[42]"),
        ("pair", 1, "XOR2x1", "u_heap_engine.capture_node[43]", "u_heap_engine.root_node[43]"),
        ("equal", "_32837_"), ("equal", "_32836_"), ("equal", "_32832_")]),
    # The level-1 node mux reads the compare through two terms, and neither passes the other.
    ("l1_insert", ["_28829_", "_28813_"], [
        ("equal", "_28806_"), ("equal", "_28804_"), ("equal", "_28803_"),
        ("pair", 5, "XOR2x1", STAGE % (1, 47), "_28873_"),
        ("pair", 6, "XOR2x1", STAGE % (1, 48), "_29732_"),
        ("pair", 7, "XOR2x1", STAGE % (1, 49), "_29734_"),
        ("equal", "_29729_"), ("equal", "_29798_"), ("equal", "_28811_")]),
    ("l1_pop", ["_29359_"], [
        ("differs", "_29342_"), ("differs", "_29344_"), ("differs", "_29350_"), ("differs", "_29356_"),
        ("differs", "_29289_"), ("equal", "_29250_")]),
    ("l2_insert", ["_30990_"], [
        ("differs", "_30989_"), ("pair", 1, "XNOR2x1", "pop_removed[43]", "_30870_"),
        ("differs", "_30886_"), ("differs", "_30880_")]),
    ("l2_pop", ["_30451_"], [
        ("differs", "_30445_"), ("differs", "_30433_"), ("differs", "_30440_"), ("differs", "_30401_")]),
    ("l3_insert", ["_32105_"], [
        ("equal", "_32102_"), ("pair", 1, "XOR2x1", STAGE % (3, 43), "_32098_"),
        ("stored", 2, "XNOR2x1", STAGE % (3, 44)),
        ("differs", "_31913_"), ("equal", "_32101_"),
        ("pair", 5, "XOR2x1", STAGE % (3, 47), "_31952_"),
        ("differs", "_31956_"), ("differs", "_31945_"), ("equal", "_32047_")]),
    ("l3_pop", ["_31675_"], [
        ("differs", "_31658_"), ("differs", "_31667_"),
        ("nodes", 2, "XOR2x1"), ("nodes", 3, "XNOR2x1"), ("equal", "_31643_")]),
]

# Sequence bits 2 and 3 of the level-3 node pair exist on no net, so the left and right node bits
# are rebuilt from the bank word and the write-to-read bypass, as the pair mux builds them. Each
# entry gives the bank bit and the write data bit of the same polarity.
LEVEL3_NODE_BITS = {
    ("left", 2): ("_31514_", "_31182_"),
    ("right", 2): ("_31492_", "_31182_"),
    ("left", 3): ("_31503_", BANK_WRITE % 45),
    ("right", 3): ("_31511_", "_31181_"),
}
LEVEL3_BYPASS = {"left": ("_31264_", "_31282_"), "right": ("_32745_", "_31353_")}
LEVEL3_PATH = ("_32691_", "_32690_")


def eco1():
    edits = Edits("eco1", "SL")
    nodes = {}

    def node(side, bit):
        if (side, bit) not in nodes:
            raw, write_data = LEVEL3_NODE_BITS[(side, bit)]
            bypass, bypass_inverse = LEVEL3_BYPASS[side]
            pins = {"A1": bypass, "A2": write_data, "B1": bypass_inverse, "B2": raw}
            nodes[(side, bit)] = edits.cell("l3_%s%d" % (side, bit), "AO22x1", pins)
        return nodes[(side, bit)]

    for tag, flips, terms in COMPARES:
        differs = []
        equal = []
        for term in terms:
            if term[0] == "equal":
                equal.append(term[1])
            elif term[0] == "differs":
                differs.append(term[1])
            elif term[0] == "pair":
                kind, bit, master, first, second = term
                differs.append(edits.cell("%s_ne%d" % (tag, bit), master, {"A": first, "B": second}))
            elif term[0] == "nodes":
                kind, bit, master = term
                differs.append(edits.cell("%s_ne%d" % (tag, bit), master, {"A": node("left", bit), "B": node("right", bit)}))
            elif term[0] == "stored":
                kind, bit, master, first = term
                pins = {"A1": LEVEL3_PATH[0], "A2": node("right", bit), "B1": LEVEL3_PATH[1], "B2": node("left", bit)}
                stored = edits.cell("%s_stored%d" % (tag, bit), "AO22x1", pins)
                differs.append(edits.cell("%s_ne%d" % (tag, bit), master, {"A": first, "B": stored}))

        # The span equalities arrive last, so their NAND enters the last OR.
        last = edits.nand("%s_eq" % tag, equal) if equal else []
        if not differs:
            result = edits.or_tree("%s_differs" % tag, last)
        else:
            result = edits.or_tree("%s_differs" % tag, differs)
            if last:
                result = edits.or_tree("%s_differs_last" % tag, [result] + last)

        for index, net in enumerate(flips):
            suffix = str(index) if len(flips) > 1 else ""
            base = edits.splice(net, "%s_base%s" % (tag, suffix))
            pins = {"A": base, "B": result, "Y": net}
            edits.cells.append(("eco1_%s_flip%s" % (tag, suffix), "XNOR2x2_ASAP7_75t_SL", pins))
    return edits


# ECO 2
COUNT = ["_14279_", "_21445_", "_23702_", "_23698_"]
WRITE_DATA = ["_16950_", "_16947_", "_16933_", "_16925_"]
RESPONSE_BITS = ["egress_word[37]", "egress_word[38]", "egress_word[39]", "egress_word[40]"]
TIMEOUT0 = "u_config.timeout[0]$_SDFFE_PN0P_"
HELD_LAST = "u_context_pipeline.held_last$_SDFF_PN0_"


def eco2():
    edits = Edits("eco2", "L")
    watermark = ["eco2_watermark_qn%d" % bit for bit in range(4)]

    # Watermark register
    # The write decode of address 2 takes the decode of address bits 13 to 3 and the write enable,
    # which the timeout and window writes share.
    address1 = edits.cell("address1", "INVx1", {"A": "_00988_"})
    write = edits.cell("write", "AND4x1", {"A": "_19363_", "B": "_00989_", "C": address1, "D": "_00987_"})
    load = edits.cell("load", "OR2x2", {"A": write, "B": "_07345_"})
    for bit in range(4):
        data = edits.cell("data%d" % bit, "AND2x2", {"A": WRITE_DATA[bit], "B": "_13031_"})
        keep = edits.cell("keep%d" % bit, "NOR2x1", {"A": load, "B": watermark[bit]})
        following = edits.cell("next%d" % bit, "AO21x1", {"A1": load, "A2": data, "B": keep})
        scan_in = ("net_of", TIMEOUT0, "SI") if bit == 0 else watermark[bit - 1]
        pins = {"CLK": ("net_of", TIMEOUT0, "CLK"), "D": following, "SE": ("net_of", TIMEOUT0, "SE"),
                "SI": scan_in, "QN": watermark[bit]}
        edits.cells.append(("u_config.watermark[%d]$_SDFFE_PN0P_" % bit, "SDFHx1_ASAP7_75t_L", pins))
    edits.rewires.append((TIMEOUT0, "SI", watermark[3]))

    # Read of address 2
    select = edits.cell("read_select", "AND5x1",
                        {"A": "_10383_", "B": "_00330_", "C": "config_read_address[1]", "D": "_00328_", "E": "_10378_"})
    for bit in range(4):
        value = edits.cell("value%d" % bit, "INVx1", {"A": watermark[bit]})
        edits.replace(RESPONSE_BITS[bit], "egress%d" % bit, "AO21x1", {"A1": select, "A2": value, "B": "base"})

    # Count at or above the watermark
    at_least = edits.cell("ge0", "OR2x2", {"A": COUNT[0], "B": watermark[0]})
    for bit in (1, 2, 3):
        above = edits.cell("above%d" % bit, "AND2x2", {"A": COUNT[bit], "B": watermark[bit]})
        same = edits.cell("same%d" % bit, "XOR2x1", {"A": COUNT[bit], "B": watermark[bit]})
        master = "AOI21x1" if bit == 3 else "AO21x1"
        at_least = edits.cell("ge%d" % bit if bit < 3 else "below", master, {"A1": same, "A2": at_least, "B": above})
    below = at_least

    # Arrival decision
    # The ahead and window terms come last (about 1,130 ps at SS), so they enter a NOR3 of their own
    # and the last gate of each forced term, where the early terms are taken before it.
    edits.flavour = "SL"
    zero = edits.cell("zero", "AND4x1", dict(zip("ABCD", watermark)))
    clear = edits.cell("clear", "OR2x2", {"A": below, "B": zero})
    reached = edits.cell("reached", "NOR2x1", {"A": below, "B": zero})
    room_base = edits.replace("_20843_", "room", "AND2x2", {"A": "base", "B": clear})
    edits.replace("_08743_", "full", "AND2x2", {"A": "base", "B": clear})
    reached_here = edits.cell("reached_here", "AND2x2", {"A": reached, "B": "_28263_"})
    ahead_here = edits.cell("ahead_here", "NOR3x2", {"A": "_21101_", "B": "_20842_", "C": "_20951_"})
    open_reached = edits.cell("open_reached", "NOR2x1", {"A": clear, "B": "_20845_"})
    action_inverse = edits.cell("action_inv", "NAND2x2", {"A": ahead_here, "B": open_reached})

    # Forced pop
    # The hold marks the arrival's retry (forced_pending), which any select other than the retry's
    # clears, and the retry in the check stage (p1_forced) takes the expiry action. Both registers
    # join the clock leaf and scan chain of held_last, ahead of it. The expiry's inverted due term
    # (_20550_) gains the forced term behind its last gate, built from the terms that the base's own
    # expiry term reads: the check stage not active, a count of 0, and the flow closed, pending or
    # flushing. None of them waits for the ahead compare.
    forced_qn = "eco2_forced_pending_qn"
    p1_forced_qn = "eco2_p1_forced_qn"
    # The select's own buffers are gone from the routed database, so its inverse (_14421_) is read.
    select = edits.cell("select", "INVx1", {"A": "_14421_"})
    keep_n = edits.cell("keep_n", "OR2x2", {"A": forced_qn, "B": select})
    forced_next = edits.cell("forced_next", "AOI21x1", {"A1": action_inverse, "A2": keep_n, "B": "_07345_"})
    pins = {"CLK": ("net_of", HELD_LAST, "CLK"), "D": forced_next, "SE": ("net_of", HELD_LAST, "SE"),
            "SI": ("net_of", HELD_LAST, "SI"), "QN": forced_qn}
    edits.cells.append(("u_context_pipeline.forced_pending$_SDFF_PN0_", "SDFHx1_ASAP7_75t_L", pins))
    fifo_n = edits.cell("fifo_n", "INVx1", {"A": "_14335_"})
    retry = edits.cell("retry", "NOR2x1", {"A": forced_qn, "B": fifo_n})
    pins = {"CLK": ("net_of", HELD_LAST, "CLK"), "D": retry, "SE": ("net_of", HELD_LAST, "SE"),
            "SI": forced_qn, "QN": p1_forced_qn}
    edits.cells.append(("u_context_pipeline.p1_forced$_DFF_P_", "SDFHx1_ASAP7_75t_L", pins))
    edits.rewires.append((HELD_LAST, "SI", p1_forced_qn))
    forced_n = edits.cell("forced_n", "OR4x1", {"A": p1_forced_qn, "B": "_14219_", "C": "_14292_", "D": "_20354_"})
    edits.replace("_20550_", "expiry_due", "AND2x2", {"A": "base", "B": forced_n})

    hold_base = edits.replace("_14294_", "hold", "AO21x2", {"A1": ahead_here, "A2": open_reached, "B": "base"})

    # The input FIFO's commit reads the hold through a gate of twelve loads, so that gate keeps the
    # old hold and the action enters behind it, in both polarities.
    edits.rewires.append(("_34569_", "C", hold_base))
    commit_inverse_base = edits.splice("_14295_", "commit_n_base")
    edits.rewires.append(("_34639_", "A", commit_inverse_base))
    commit_base = edits.splice("_14360_", "commit_base")
    edits.cells.append(("eco2_commit", "AND2x2_ASAP7_75t_SL", {"A": commit_base, "B": action_inverse, "Y": "_14360_"}))
    pins = {"A": commit_base, "B": action_inverse, "Y": "_14295_"}
    edits.cells.append(("eco2_commit_n", "NAND2x2_ASAP7_75t_SL", pins))

    release_room = edits.cell("release_room", "OR2x2", {"A": reached_here, "B": room_base})
    edits.rewires.append(("_49588_", "A", release_room))
    return edits


# ISSUE SLOTS
# A pop is staged while a pop slot is free or head match offers a commit, so the eligibility terms of
# the eight issue entries read the pop count's top bit through an OR with a new decode of head match's
# level. The issue fire passes a pop only with the count below four, and the staged operation is kept
# in a step slot unless it fires, where the base kept it only for a busy flow. An insert is issued when a staged
# insert meets the step slot, which the new NOR3 takes from the three registers, and it lets the issue
# claim pass. The term that the expiry and FIFO selects share (no commit offered, egress and release
# room, issue claim) is rebuilt as an AND3 around the new claim term, in place of its AND4.
POP_SLOT_FREE = "u_issue_queue.pop_slot_free"
HEAD_LEVEL_N = ["_00055_", "_00860_", "_00162_"]
ELIGIBLE = [("_37897_", "A"), ("_38078_", "A"), ("_38711_", "A1"), ("_38622_", "A"),
            ("_38402_", "A1"), ("_38514_", "A1"), ("_38125_", "A"), ("_38222_", "B")]
ISSUE_FIRE = "_10905_"
FLOW_BUSY = "_10904_"
STAGED_HOLD = ("_48133_", "A2")
STAGED_VALID_N = "_00152_"
ISSUE_SLOT_N = "_00163_"
OP_POP = "op_pop"
OP_POP_N = "_00153_"
ISSUE_LEVEL3_N = "_00027_"
ISSUE_CLAIM_LOW = "_14322_"
NO_COMMIT = "_10187_"
QUEUE_ROOM = "_14330_"
SHARED_SELECT = "_14331_"


def issue_slots():
    edits = Edits("slots", "SL")
    offered = edits.cell("commit_offered", "NAND3x1", dict(zip("ABC", HEAD_LEVEL_N)))
    free = edits.cell("pop_free", "OR2x2", {"A": POP_SLOT_FREE, "B": offered})
    for inst, pin in ELIGIBLE:
        edits.rewires.append((inst, pin, free, POP_SLOT_FREE))
    edits.replace(ISSUE_FIRE, "fire", "OA21x2", {"A1": OP_POP_N, "A2": POP_SLOT_FREE, "B": "base"})
    kept = edits.cell("staged_kept", "INVx1", {"A": ISSUE_FIRE})
    edits.rewires.append(STAGED_HOLD + (kept, FLOW_BUSY))
    issued = edits.cell("insert_issued", "NOR3x1", {"A": STAGED_VALID_N, "B": ISSUE_SLOT_N, "C": OP_POP})
    claim = edits.cell("issue_claim", "AO21x2", {"A1": ISSUE_LEVEL3_N, "A2": ISSUE_CLAIM_LOW, "B": issued})
    edits.substitutes.append((SHARED_SELECT, "slots_issue_select", "AND3x2_ASAP7_75t_SL",
                              {"A": claim, "B": NO_COMMIT, "C": QUEUE_ROOM}))
    return edits


# TCL
def tcl_name(name):
    return "{%s}" % name.replace("[", "\\[").replace("]", "\\]") if "watermark" in name else "{%s}" % name


def emit(edits, drivers):
    new_nets = {pins[pin] for name, master, pins in edits.cells for pin in ("Y", "QN") if pin in pins}
    new_nets |= {new for net, new in edits.splices}
    spliced = {}

    def driver(net):
        if net not in drivers:
            sys.exit("no driver for net %s in the netlist" % net)
        return drivers[net]

    def reference(signal):
        if isinstance(signal, tuple):
            return "{net_of %s %s}" % (tcl_name(signal[1]), signal[2])
        if signal in spliced:
            return "{spliced {%s} %s}" % spliced[signal]
        if signal in new_nets:
            return "{net %s}" % signal
        return "{pin {%s} %s}" % driver(signal)

    lines = []
    for net, new in edits.splices:
        spliced[net] = driver(net)
        lines.append("eco_splice {%s} %s %s" % (spliced[net] + (new,)))
    for name, master, pins in edits.cells:
        connections = []
        for pin, signal in pins.items():
            if pin in ("Y", "QN"):
                output = "{spliced {%s} %s}" % spliced[signal] if signal in spliced else "{net %s}" % signal
                connections.append("%s %s" % (pin, output))
            else:
                connections.append("%s %s" % (pin, reference(signal)))
        lines.append("eco_cell %s %s {%s}" % (tcl_name(name), master, " ".join(connections)))
    # A substitute takes over the net of a cell that it removes.
    for net, name, master, pins in edits.substitutes:
        old = driver(net)
        connections = " ".join("%s %s" % (pin, reference(signal)) for pin, signal in pins.items())
        lines.append("eco_substitute {%s} %s %s %s {%s}" % (old + (tcl_name(name), master, connections)))
    # A rewire that names the load's old signal checks it on the database first.
    for inst, pin, signal, *old in edits.rewires:
        check = " {pin {%s} %s}" % driver(old[0]) if old else ""
        lines.append("eco_rewire %s %s %s%s" % (tcl_name(inst), pin, reference(signal), check))
    splice_drivers = " ".join("{%s} %s" % spliced[net] for net, new in edits.splices)
    return ["set drivers {%s}" % splice_drivers] + lines


# SCRIPTS
# The edit lines of each eco.tcl stand between its CELL LIST comment and the next section comment.
def rewrite(path, lines):
    text = open(path).read().split("\n")
    start = text.index("# CELL LIST")
    end = start + 1
    while end < len(text) and not re.match(r"^# [A-Z0-9 ]+$", text[end]):
        end += 1
    block = ["# CELL LIST", "# Written by eco/derive/eco_cells.py from the synthesized netlist."] + lines + [""]
    open(path, "w").write("\n".join(text[:start] + block + text[end:]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized netlist (1_2_yosys.v) or one written from the database")
    parser.add_argument("--eco1", default="eco/eco1/eco.tcl")
    parser.add_argument("--eco2", default="eco/eco2/eco.tcl")
    parser.add_argument("--slots", default="eco/issue_slots/eco.tcl")
    args = parser.parse_args()
    drivers = read_drivers(args.netlist)
    rewrite(args.eco1, emit(eco1(), drivers))
    rewrite(args.eco2, emit(eco2(), drivers))
    rewrite(args.slots, emit(issue_slots(), drivers))


if __name__ == "__main__":
    main()
