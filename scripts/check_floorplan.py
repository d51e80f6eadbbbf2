#!/usr/bin/env python3
"""Hold a placed slice and its flow settings to the floorplan and scan targets.

Run under OpenROAD's Python:
    openroad -python -exit -no_init -no_splash scripts/check_floorplan.py PLACED.odb CONFIG.mk
"""

import re
import sys

import odb

# TARGETS
UTILIZATION_RANGE = (0.40, 0.60)
HALO_X = 2.0
HALO_Y = 1.5
NORTH_BAND = 12.0
ROW_GAP = 3.0
CHANNEL_RANGE = (24.0, 40.0)
WEST_ZONE_RANGE = (24.0, 32.0)
ASPECT_RANGE = (2.3, 2.7)
SCAN_CHAINS = 4
TOP_LAYER = "M5"
PIN_LAYER = "M4"
PIN_GROUPS = [
    ("dispatch", r"dsp_"),
    ("time", r"age_time"),
    ("clock and reset", r"clk_core$|rst_n$"),
    ("egress", r"egr_"),
    ("release", r"rls_"),
    ("scan", r"scan_"),
]
TOLERANCE = 0.01
PLACEMENT_GRID = 0.1  # place_macro puts bank pins on tracks, which can move a bank by a few tens of nm

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"ok   {message}")


def read_config(path):
    settings = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 0


def boxes_overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def is_buffer(inst):
    return inst.getMaster().getName().startswith("BUFx")


# SETTINGS
def check_settings(settings):
    layer = settings.get("MAX_ROUTING_LAYER")
    if layer == TOP_LAYER:
        passed(f"MAX_ROUTING_LAYER is {layer}")
    else:
        fail(f"MAX_ROUTING_LAYER is {layer}, the slice routes on M1 to {TOP_LAYER}")
    for name, least in (("MACRO_ROWS_HALO_X", HALO_X), ("MACRO_ROWS_HALO_Y", HALO_Y)):
        value = float(settings.get(name, "0") or 0)
        if value + TOLERANCE < least:
            fail(f"{name} is {value}, at least {least} um is needed")
        else:
            passed(f"{name} is {value}")


# UTILIZATION AND OUTLINE
def check_outline(block, micron):
    die = block.getDieArea()
    core = block.getCoreArea()
    width = (core.xMax() - core.xMin()) / micron
    height = (core.yMax() - core.yMin()) / micron
    aspect = height / width
    if ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]:
        passed(f"core {width:.2f} x {height:.2f} um, aspect 1 to {aspect:.2f}")
    else:
        fail(f"core aspect 1 to {aspect:.2f} is outside 1 to {ASPECT_RANGE[0]}..{ASPECT_RANGE[1]}")
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER") or master.getName().startswith("TAPCELL"):
            continue
        area += master.getWidth() * master.getHeight() / micron / micron
    utilization = area / (width * height)
    if UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1]:
        passed(f"utilization {utilization:.1%} of the core")
    else:
        fail(f"utilization {utilization:.1%} is outside {UTILIZATION_RANGE[0]:.0%}..{UTILIZATION_RANGE[1]:.0%}")
    return die, core


# MACROS
def check_macros(block, micron, core):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if len(macros) != 10:
        fail(f"{len(macros)} banks found, 10 expected")
        return macros
    core_box = [core.xMin() / micron, core.yMin() / micron, core.xMax() / micron, core.yMax() / micron]
    columns = {}
    for inst in macros:
        box = inst.getBBox()
        left = box.xMin() / micron
        columns.setdefault(round(left, 3), []).append(inst)
        if not inst.isFixed():
            fail(f"{inst.getName()} is not fixed")
        pins_x = []
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pins_x.append(iterm.getBBox().xMin() / micron)
        centre = (box.xMin() + box.xMax()) / 2 / micron
        facing = "east" if sum(pins_x) / len(pins_x) > centre else "west"
        inst.facing = facing
    if len(columns) != 2:
        fail(f"banks stand in {len(columns)} columns, two expected")
        return macros
    west_x, east_x = sorted(columns)
    for x, expected_orient, expected_facing in ((west_x, "MY", "east"), (east_x, "R0", "west")):
        column = columns[x]
        if len(column) != 5:
            fail(f"column at {x} um holds {len(column)} banks, five expected")
        for inst in column:
            orient = inst.getOrient()
            if orient != expected_orient or inst.facing != expected_facing:
                fail(f"{inst.getName()} is {orient} with pins facing {inst.facing}, "
                     f"{expected_orient} facing {expected_facing} expected")
    passed(f"west column MY facing east at {west_x} um, east column R0 facing west at {east_x} um")

    west_width = columns[west_x][0].getMaster().getWidth() / micron
    channel = east_x - (west_x + west_width)
    west_zone = west_x - core_box[0]
    for label, value, bounds in (("channel", channel, CHANNEL_RANGE), ("west zone", west_zone, WEST_ZONE_RANGE)):
        if bounds[0] <= value <= bounds[1]:
            passed(f"{label} {value:.2f} um")
        else:
            fail(f"{label} {value:.2f} um is outside {bounds[0]}..{bounds[1]} um")

    # rows, north to south
    faults = len(failures)
    for x in (west_x, east_x):
        column = sorted(columns[x], key=lambda inst: -inst.getBBox().yMax())
        top = column[0].getBBox().yMax() / micron
        band = core_box[3] - top
        if band + PLACEMENT_GRID < NORTH_BAND:
            fail(f"north band over the column at {x} um is {band:.2f} um, {NORTH_BAND} um needed")
        for upper, lower in zip(column, column[1:]):
            gap = (upper.getBBox().yMin() - lower.getBBox().yMax()) / micron
            if gap + PLACEMENT_GRID < ROW_GAP:
                fail(f"gap of {gap:.2f} um under {upper.getName()}, {ROW_GAP} um needed")
    if len(failures) == faults:
        passed(f"north band and row gaps at least {NORTH_BAND} and {ROW_GAP} um")

    for inst in macros:
        box = inst.getBBox()
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            fail(f"{inst.getName()} lies outside the core")
    return macros


# KEEP-OUTS
def check_halos(block, micron, macros):
    zones = []
    for inst in macros:
        box = inst.getBBox()
        zones.append((inst.getName(), [box.xMin() / micron - HALO_X, box.yMin() / micron - HALO_Y,
                                       box.xMax() / micron + HALO_X, box.yMax() / micron + HALO_Y]))
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        cell = [box.xMin() / micron, box.yMin() / micron, box.xMax() / micron, box.yMax() / micron]
        for name, zone in zones:
            if boxes_overlap(cell, zone):
                intruders += 1
                if intruders <= 5:
                    fail(f"{inst.getName()} stands inside the keep-out of {name}")
    if intruders:
        fail(f"{intruders} cells inside bank keep-outs")
    else:
        passed(f"no cell within {HALO_X} x {HALO_Y} um of a bank")


# PINS
def check_pins(block, micron, die):
    positions = {}
    west = die.xMin()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = bterm.getBPins()
        if not pins:
            fail(f"port {name} has no pin")
            continue
        for pin in pins:
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if layer != PIN_LAYER:
                    fail(f"port {name} is on {layer}, {PIN_LAYER} expected")
                if box.xMin() != west:
                    fail(f"port {name} is not on the west edge")
                positions[name] = (box.yMin() + box.yMax()) / 2 / micron
    group_spans = []
    for label, pattern in PIN_GROUPS:
        members = [y for name, y in positions.items() if re.match(pattern, name)]
        if not members:
            fail(f"no pins in the {label} group")
            continue
        group_spans.append((label, min(members), max(members), len(members)))
    ungrouped = [name for name in positions if not any(re.match(pattern, name) for _, pattern in PIN_GROUPS)]
    for name in ungrouped:
        fail(f"port {name} belongs to no pin group")
    for upper, lower in zip(group_spans, group_spans[1:]):
        if upper[1] <= lower[2]:
            fail(f"{upper[0]} pins do not lie wholly north of the {lower[0]} pins")
    passed(f"{len(positions)} pins on {PIN_LAYER} along the west edge, groups "
           + ", ".join(f"{label} {count}" for label, _, _, count in group_spans))


# LAYERS
def check_layers(block):
    highest = ""
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer().getName() if not box.isVia() else ""
                if layer_number(layer) > layer_number(highest):
                    highest = layer
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer_number(layer.getName()) > layer_number(highest):
                    highest = layer.getName()
    if layer_number(highest) > layer_number(TOP_LAYER):
        fail(f"wiring reaches {highest}, above {TOP_LAYER}")
    else:
        passed(f"supply and signal wiring stays at or below {TOP_LAYER} (highest {highest or 'none'})")


# SCAN CHAINS
def forward_loads(net, pin_name):
    """Pins named pin_name reached from net, looking through buffers."""
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == pin_name and inst.getMaster().getName().startswith("SDFH"):
                found.append(inst)
            elif is_buffer(inst):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
    return found


def reaches_port(net, port_name):
    pending = [net]
    while pending:
        current = pending.pop()
        if any(bterm.getName() == port_name for bterm in current.getBTerms()):
            return True
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and is_buffer(inst):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
    return False


def check_chains(block):
    flops = []
    synchronizers = []
    plain = []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name.startswith("SDFH"):
            flops.append(inst)
        elif name.startswith("DFFASRHQN"):
            synchronizers.append(inst)
        elif inst.getMaster().isSequential() and not inst.getMaster().isBlock() and not name.startswith("ICG"):
            plain.append(inst)
    for inst in plain[:5]:
        fail(f"{inst.getName()} ({inst.getMaster().getName()}) is a flop outside scan")
    if plain:
        fail(f"{len(plain)} flops are not scan flops")

    on_chain = {}
    lengths = []
    for chain in range(SCAN_CHAINS):
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None or port.getNet() is None:
            fail(f"scan_in[{chain}] is missing")
            continue
        current = forward_loads(port.getNet(), "SI")
        count = 0
        ended = False
        while len(current) == 1:
            inst = current[0]
            if inst.getName() in on_chain:
                fail(f"chain {chain} loops back at {inst.getName()}")
                break
            on_chain[inst.getName()] = chain
            count += 1
            output = inst.findITerm("QN").getNet()
            if output is None:
                break
            if reaches_port(output, f"scan_out[{chain}]"):
                ended = True
            current = forward_loads(output, "SI")
            if ended and not current:
                break
        if len(current) > 1:
            fail(f"chain {chain} forks after {count} flops")
        if not ended:
            fail(f"chain {chain} does not reach scan_out[{chain}] after {count} flops")
        lengths.append(count)

    missing = [inst.getName() for inst in flops if inst.getName() not in on_chain]
    for name in missing[:5]:
        fail(f"{name} is on no chain")
    if missing:
        fail(f"{len(missing)} scan flops are on no chain")
    if lengths and not missing and not plain:
        passed(f"{len(lengths)} chains of {', '.join(map(str, lengths))} flops hold every flop "
               f"but {len(synchronizers)} reset synchronizer flops")


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    database_path, config_path = sys.argv[1:]
    settings = read_config(config_path)
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    chip = database.getChip()
    if chip is None:
        print(f"FAIL {database_path} holds no design")
        return 1
    block = chip.getBlock()
    micron = block.getDbUnitsPerMicron()

    check_settings(settings)
    die, core = check_outline(block, micron)
    macros = check_macros(block, micron, core)
    check_halos(block, micron, macros)
    check_pins(block, micron, die)
    check_layers(block)
    check_chains(block)

    if failures:
        print(f"FLOORPLAN CHECK FAILED: {len(failures)} faults")
        return 1
    print("FLOORPLAN CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
