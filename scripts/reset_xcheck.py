#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import subprocess
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CLOCK_GATE_MODEL = FLOW_HOME / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
MACRO_MODELS = ["sim/fakeregfile_64x64.sv", "sim/fakeregfile_128x64.sv"]
BENCH = "scripts/reset_xcheck_tb.sv"
VERDICT = "RESET X"


def fail(message):
    print(f"FAIL {message}")
    print(f"{VERDICT} FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        design = json.loads(Path(args.design).read_text())
        if design["top"] != "tre_top":
            fail(f"{args.design} names {design['top']}, the bench drives tre_top")
        sources = []
        for pattern in design["files"]:
            matches = sorted(glob.glob(pattern))
            if not matches:
                fail(f"{pattern} from {args.design} matches no file")
            sources.extend(matches)
        for path in [BENCH, *MACRO_MODELS, str(CLOCK_GATE_MODEL)]:
            if not Path(path).is_file():
                fail(f"{path} not found")

        binary = work / "reset_xcheck.vvp"
        command = ["iverilog", "-g2012", "-o", str(binary), "-s", "reset_xcheck_tb",
                   BENCH, *sources, *MACRO_MODELS, str(CLOCK_GATE_MODEL)]
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
        (work / "compile.log").write_text(result.stdout + result.stderr)
        errors = [line for line in result.stderr.splitlines() if re.search(r"\berror\b", line, re.I)]
        if result.returncode != 0 or errors:
            fail("compile failed: " + " | ".join((errors or result.stderr.splitlines())[:5]))

        result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=args.timeout)
        (work / "reset_xcheck.log").write_text(result.stdout + result.stderr)
    except subprocess.TimeoutExpired as error:
        fail(f"time-out after {error.timeout} s")
    except (OSError, ValueError, KeyError) as error:
        fail(str(error))

    lines = result.stdout.splitlines()
    print("\n".join(line for line in lines if not line.startswith(("XCHECK DONE", "VCD")) and "$finish" not in line))
    summary = re.search(r"XCHECK DONE errors (\d+)", result.stdout)
    if not summary:
        fail(f"simulation ended without a result (see {work / 'reset_xcheck.log'})")
    if int(summary.group(1)) != 0:
        fail(f"{summary.group(1)} unknown or undriven control outputs after reset")
    print(f"{VERDICT} PASS")


if __name__ == "__main__":
    main()
