#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
MACRO_MODELS = ["sim/fakeregfile_64x64.sv", "sim/fakeregfile_128x64.sv"]
SHIFT_PERIOD_NS = 10
FUNCTIONAL_PERIOD_NS = 1.0666
PROTOCOL_SPACING_NS = 2 * FUNCTIONAL_PERIOD_NS
WALKING_ONE = [0] * 15 + [1] + [0] * 16
RANDOM_BITS = 64
VERDICT = "SCAN SHIFT"


class CheckError(Exception):
    pass


def fail(message):
    print(f"FAIL {message}")
    print(f"{VERDICT} FAIL")
    sys.exit(1)


# NETLIST
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokenize(text):
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S", text)


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token in ("module", "endmodule") and statement and statement[0] != "module":
            yield statement
            statement = [token]
        else:
            statement.append(token)
    if statement:
        yield statement


def parse_bits(tokens, widths):
    bits = []
    position = 0

    def item():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            inner = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                inner.extend(item())
            position += 1
            return inner
        position += 1
        if re.match(r"\d+'", token):
            base, digits = token.split("'")[1][0].lower(), token.split("'")[1][1:]
            width = int(token.split("'")[0])
            value = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10}[base])
            return [f"const{(value >> bit) & 1}" for bit in reversed(range(width))]
        name = token.rstrip()
        if position < len(tokens) and tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                position += 5
            else:
                low = high
                position += 3
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    while position < len(tokens):
        if tokens[position] == ",":
            position += 1
            continue
        bits.extend(item())
    return bits


def parse_netlist(paths):
    modules = {}
    for path in paths:
        text = strip_comments(Path(path).read_text())
        current = None
        for statement in split_statements(tokenize(text)):
            if not statement:
                continue
            head = statement[0]
            if head == "module":
                current = {"name": statement[1].rstrip(), "widths": {}, "ports": {}, "insts": [], "assigns": []}
                modules[current["name"]] = current
            elif head == "endmodule":
                current = None
            elif current is None:
                continue
            elif head in ("input", "output", "inout", "wire"):
                width = None
                names = statement[1:]
                if names and names[0] == "[":
                    width = (int(names[1]), int(names[3]))
                    names = names[5:]
                for name in names:
                    if name == ",":
                        continue
                    name = name.rstrip()
                    if width:
                        current["widths"][name] = width
                    if head != "wire":
                        current["ports"][name] = head
            elif head == "assign":
                equal = statement.index("=")
                left = parse_bits(statement[1:equal], current["widths"])
                right = parse_bits(statement[equal + 1:], current["widths"])
                current["assigns"].extend(zip(left, right))
            elif len(statement) > 2 and statement[2] == "(":
                inst = {"cell": head, "name": statement[1].rstrip(), "pins": {}}
                position = 3
                while position < len(statement):
                    if statement[position] == "." and statement[position + 2] == "(":
                        pin = statement[position + 1]
                        depth = 0
                        end = position + 2
                        while True:
                            if statement[end] == "(":
                                depth += 1
                            elif statement[end] == ")":
                                depth -= 1
                                if depth == 0:
                                    break
                            end += 1
                        inst["pins"][pin] = parse_bits(statement[position + 3:end], current["widths"])
                        position = end + 1
                    else:
                        position += 1
                current["insts"].append(inst)
    return modules


def port_bits(module, name):
    high, low = module["widths"].get(name, (0, 0))
    if name not in module["widths"]:
        return [name]
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


# CHAIN TRACE
def is_scan_flop(cell):
    return cell.startswith("SDFH")


def is_repeater(cell):
    return cell.startswith(("BUF", "HB", "INV"))


def build_loads(module):
    loads = {}
    alias = {}
    for left, right in module["assigns"]:
        alias.setdefault(right, []).append(left)
    for inst in module["insts"]:
        for pin, bits in inst["pins"].items():
            for index, bit in enumerate(bits):
                loads.setdefault(bit, []).append((inst, pin, index))
    return loads, alias


def trace_module(modules, name, cache):
    if name in cache:
        return cache[name]
    module = modules[name]
    loads, alias = build_loads(module)
    inputs = port_bits(module, "scan_in")
    outputs = set(port_bits(module, "scan_out"))
    chains = {}
    for bit in inputs:
        index = int(re.search(r"\[(\d+)\]", bit).group(1)) if "[" in bit else 0
        net = bit
        flops = 0
        inversions = 0
        visited = set()
        while True:
            found = []
            frontier = [(net, 0)]
            seen = set()
            while frontier:
                current, parity = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current in outputs:
                    found.append(("port", current, parity))
                for other in alias.get(current, []):
                    frontier.append((other, parity))
                for inst, pin, position in loads.get(current, []):
                    cell = inst["cell"]
                    if is_scan_flop(cell) and pin == "SI":
                        found.append(("flop", inst, parity))
                    elif is_repeater(cell) and pin == "A":
                        frontier.append((inst["pins"]["Y"][0], parity ^ cell.startswith("INV")))
                    elif cell in modules and pin == "scan_in":
                        found.append(("block", (inst, position), parity))
            if len(found) != 1:
                names = ", ".join(str(item[1]["name"] if item[0] == "flop" else item[1]) for item in found[:4])
                raise CheckError(f"chain {index} forks or ends after {flops} flops at net {net} ({len(found)} loads: {names})")
            kind, target, parity = found[0]
            inversions += parity
            if kind == "port":
                if target != f"scan_out[{index}]" and len(inputs) > 1:
                    raise CheckError(f"chain {index} ends on {target}")
                break
            if kind == "flop":
                if target["name"] in visited:
                    raise CheckError(f"chain {index} loops at {target['name']}")
                visited.add(target["name"])
                flops += 1
                inversions += 1
                net = target["pins"]["QN"][0]
            else:
                inst, position = target
                width = len(inst["pins"]["scan_in"])
                inner = trace_module(modules, inst["cell"], cache)
                chain = width - 1 - position
                inner_flops, inner_inversions = inner[chain]
                flops += inner_flops
                inversions += inner_inversions
                net = inst["pins"]["scan_out"][width - 1 - chain]
        chains[index] = (flops, inversions % 2)
    cache[name] = chains
    return chains


# CELL MODELS
# The kit's models exist for RVT only and give flops no delay. Each model file is renamed for the
# other flavours, and every flop output gets 10 ps so that a flop behind a deeper clock branch does not
# take its neighbour's new value in the same time step.
def write_cell_models(folder):
    sources = sorted(CELL_MODELS.glob("asap7sc7p5t_*_RVT_*.v")) + [CELL_MODELS / "empty.v"]
    if len(sources) < 6:
        raise CheckError(f"cell models not found in {CELL_MODELS}")
    written = []
    for flavour in ("R", "L", "SL"):
        for source in sources:
            text = source.read_text()
            text = re.sub(r"buf \((QN?), (int_fwire_IQN?)\);", r"buf #0.01 (\1, \2);", text)
            if flavour != "R":
                text = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
            target = folder / f"{flavour}_{source.name}"
            target.write_text(text)
            written.append(target)
    return written


# TESTBENCH
# The flow gives scan_en and scan_out two functional cycles for setup, so the bench asserts that spacing
# against the functional period even though it shifts at 10 ns. The enable changes a quarter period
# after an edge to keep clear of the clock-gate latches, which open on the falling edge.
def write_bench(path, top, clocks, chains, seed, broken=None):
    generator = random.Random(seed)
    pattern = WALKING_ONE + [generator.randint(0, 1) for _ in range(RANDOM_BITS)]
    longest = max(flops for flops, _ in chains.values())
    cycles = longest + len(pattern) + 4
    width = max(chains) + 1

    # event times
    functional_edge = SHIFT_PERIOD_NS / 2
    first_shift_edge = functional_edge + SHIFT_PERIOD_NS
    last_shift_edge = first_shift_edge + (cycles - 1) * SHIFT_PERIOD_NS
    enable_rise = functional_edge + SHIFT_PERIOD_NS / 4
    enable_fall = last_shift_edge + SHIFT_PERIOD_NS / 4
    strobe_delay = SHIFT_PERIOD_NS * 0.9
    finish = last_shift_edge + SHIFT_PERIOD_NS * 1.5
    if broken == "enable":
        enable_rise = first_shift_edge - FUNCTIONAL_PERIOD_NS
    if broken == "strobe":
        strobe_delay = FUNCTIONAL_PERIOD_NS
    first_strobe = functional_edge + strobe_delay
    after_loop = first_strobe + cycles * SHIFT_PERIOD_NS

    lines = [
        "`timescale 1ns/10ps",
        "module scan_shift_bench;",
        f"  localparam real SPACING = {PROTOCOL_SPACING_NS};  // ns, two functional periods",
        "  reg clk_core = 1'b0;",
        "  reg scan_en = 1'b0;",
        f"  reg [{width - 1}:0] scan_in = '0;",
        f"  wire [{width - 1}:0] scan_out;",
        f"  reg [{len(pattern) - 1}:0] pattern = {len(pattern)}'b{''.join(str(bit) for bit in reversed(pattern))};",
        "  integer cycle;",
        "  integer errors = 0;",
        "  integer protocol_errors = 0;",
        "  integer edges = 0;",
        "  integer enable_changes = 0;",
        "  integer strobes = 0;",
        "  real last_edge = -1.0e6;",
        "  real last_enable_change = -1.0e6;",
        "",
        f"  {top} dut ({''.join(f'.{clock}(clk_core), ' for clock in clocks)}.scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out));",
        "",
        f"  always #{SHIFT_PERIOD_NS / 2} clk_core = ~clk_core;",
        "",
        "  // PROTOCOL CHECKS",
        "  always @(posedge clk_core) begin",
        "    if ($realtime - last_enable_change < SPACING) begin",
        "      protocol_errors = protocol_errors + 1;",
        "      if (protocol_errors < 10) $display(\"PROTOCOL clk_core edge at %0.3f ns comes %0.3f ns after scan_en changed, less than %0.3f ns\", $realtime, $realtime - last_enable_change, SPACING);",
        "    end",
        "    last_edge = $realtime;",
        "    edges = edges + 1;",
        "  end",
        "",
        "  always @(scan_en) begin",
        "    if ($realtime - last_edge < SPACING) begin",
        "      protocol_errors = protocol_errors + 1;",
        "      if (protocol_errors < 10) $display(\"PROTOCOL scan_en changed at %0.3f ns, %0.3f ns after a clk_core edge, less than %0.3f ns\", $realtime, $realtime - last_edge, SPACING);",
        "    end",
        "    last_enable_change = $realtime;",
        "    enable_changes = enable_changes + 1;",
        "  end",
        "",
        "  // SCAN ENABLE",
        "  initial begin",
        f"    #{enable_rise:.4f} scan_en = 1'b1;",
        f"    #{enable_fall - enable_rise:.4f} scan_en = 1'b0;",
        "  end",
        "",
        "  // SHIFT AND COMPARE",
        "  initial begin",
        f"    #{first_strobe:.4f};",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      if ($realtime - last_edge < SPACING) begin",
        "        protocol_errors = protocol_errors + 1;",
        "        if (protocol_errors < 10) $display(\"PROTOCOL scan_out strobed at %0.3f ns, %0.3f ns after its launching clk_core edge, less than %0.3f ns\", $realtime, $realtime - last_edge, SPACING);",
        "      end",
        "      strobes = strobes + 1;",
    ]
    for index, (flops, parity) in sorted(chains.items()):
        lines += [
            f"      if (cycle >= {flops} && cycle < {flops + len(pattern)}) begin",
            f"        if (scan_out[{index}] !== (pattern[cycle - {flops}] ^ 1'b{parity})) begin",
            "          errors = errors + 1;",
            f"          if (errors < 10) $display(\"chain {index} cycle %0d: scan_out %b, expected %b\", cycle, scan_out[{index}], pattern[cycle - {flops}] ^ 1'b{parity});",
            "        end",
            "      end",
            f"      scan_in[{index}] = (cycle < {len(pattern)}) ? pattern[cycle] : 1'b0;",
        ]
    lines += [
        f"      #{SHIFT_PERIOD_NS};",
        "    end",
        "",
        "    // one capture edge after the enable falls",
        f"    #{finish - after_loop:.4f};",
        "    $display(\"SHIFT DONE errors %0d cycles %0d\", errors, cycle);",
        "    $display(\"PROTOCOL DONE errors %0d edges %0d enable changes %0d strobes %0d\", protocol_errors, edges, enable_changes, strobes);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")
    return cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="+", help="stitched netlist (.v), or a database (.odb); blocks' netlists follow the top's")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--break-protocol", choices=("enable", "strobe"),
                        help="raise scan_en one functional period before the first shift edge, or strobe scan_out "
                             "one functional period after its launching edge, to see the protocol check fail")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    try:
        # netlists
        netlists = []
        for index, path in enumerate(args.netlist):
            if not Path(path).is_file():
                raise CheckError(f"{path} not found")
            if path.endswith(".odb"):
                netlist = work / f"netlist_{index}.v"
                script = work / f"write_netlist_{index}.tcl"
                script.write_text(f"read_db {Path(path).resolve()}\nwrite_verilog {netlist}\n")
                result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", str(script)],
                                        capture_output=True, text=True, timeout=600)
                if result.returncode != 0 or not netlist.is_file():
                    raise CheckError(f"write_verilog from {path} failed: {result.stdout[-400:]}{result.stderr[-400:]}")
                path = str(netlist)
            netlists.append(path)

        modules = parse_netlist(netlists)
        if args.top not in modules:
            raise CheckError(f"module {args.top} not found in {', '.join(args.netlist)}")
        if modules[args.top]["ports"].get("scan_en") != "input":
            raise CheckError(f"{args.top} has no scan_en input")
        chains = trace_module(modules, args.top, {})
        if not chains:
            raise CheckError(f"{args.top} has no scan_in port")
        for index, (flops, parity) in sorted(chains.items()):
            if flops == 0:
                raise CheckError(f"chain {index} holds no flops")
            print(f"chain {index}: {flops} flops, {'inverting' if parity else 'not inverting'} end to end")

        # simulation
        bench = work / "scan_shift_bench.v"
        clocks = [name for name, kind in modules[args.top]["ports"].items() if kind == "input" and name.startswith("clk")]
        cycles = write_bench(bench, args.top, clocks, chains, args.seed, args.break_protocol)
        models = write_cell_models(work)
        binary = work / "scan_shift.vvp"
        compile_command = ["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_bench", str(bench),
                           *netlists, *MACRO_MODELS, *[str(model) for model in models]]
        result = subprocess.run(compile_command, capture_output=True, text=True, timeout=args.timeout)
        errors = [line for line in result.stderr.splitlines() if "error" in line.lower()]
        if result.returncode != 0 or errors:
            raise CheckError("compile failed: " + " | ".join(errors[:5] or result.stderr.splitlines()[-5:]))
        result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=args.timeout)
        (work / "scan_shift.log").write_text(result.stdout + result.stderr)
        print("\n".join(line for line in result.stdout.splitlines() if line.startswith(("chain ", "PROTOCOL "))))
        summary = re.search(r"SHIFT DONE errors (\d+) cycles (\d+)", result.stdout)
        protocol = re.search(r"PROTOCOL DONE errors (\d+) edges (\d+) enable changes (\d+) strobes (\d+)", result.stdout)
        if not summary or not protocol:
            raise CheckError(f"simulation ended without a result (see {work / 'scan_shift.log'})")

        # protocol before data
        protocol_errors, edges, enable_changes, strobes = (int(value) for value in protocol.groups())
        if protocol_errors:
            first = re.search(r"^PROTOCOL (?!DONE)(.*)$", result.stdout, flags=re.M).group(1)
            raise CheckError(f"scan protocol broken ({protocol_errors} violations), first: {first}")
        if edges < cycles or enable_changes != 2 or strobes != cycles:
            raise CheckError(f"scan protocol not fully checked: {edges} edges, {enable_changes} enable changes, "
                             f"{strobes} strobes over {cycles} shift cycles")
        if int(summary.group(1)) != 0:
            raise CheckError(f"{summary.group(1)} bits differ over {summary.group(2)} shift cycles")
    except subprocess.TimeoutExpired as error:
        fail(f"time-out after {error.timeout} s: {' '.join(str(part) for part in error.cmd)[:200]}")
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        fail(str(error))

    print(f"{len(chains)} chains, {sum(flops for flops, _ in chains.values())} flops, "
          f"{len(WALKING_ONE) + RANDOM_BITS} pattern bits each, {cycles} shift cycles")
    print(f"scan_en changes and scan_out strobes at least {PROTOCOL_SPACING_NS:.4f} ns from clk_core edges, "
          f"{edges} edges and {strobes} strobes checked")
    print(f"{VERDICT} PASS")


if __name__ == "__main__":
    main()
