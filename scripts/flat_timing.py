#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNERS = ["SS", "FF"]
MODES = ["func", "shift"]
VERDICT = "FLAT TIMING"


def run_session(args, corner, mode):
    log = Path(args.work) / f"{mode}_{corner}.log"
    environment = dict(os.environ, SIGNOFF_MODE=mode, FLAT_CORNER=corner, FLAT_TOP_DIR=args.top,
                       FLAT_BLOCK_DIR=args.block, FLAT_SDC=args.sdc,
                       FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
               str(Path(__file__).with_name("flat_timing.tcl"))]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=args.timeout)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired:
        output = f"FAIL time-out after {args.timeout} s\n{VERDICT} {mode} {corner} FAIL\n"
        code = 1
    log.write_text(output)
    passed = code == 0 and re.search(rf"^{VERDICT} {mode} {corner} PASS$", output, re.M) is not None
    lines = [line for line in output.splitlines() if line.startswith(("FAIL ", "setup WNS"))
             or (mode == "func" and "mean clock arrival" in line)]
    return mode, corner, passed, lines, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="build/signoff/tre_top", help="the top's sign-off folder")
    parser.add_argument("--block", default="build/signoff/tre_slice", help="the slice's sign-off folder")
    parser.add_argument("--sdc", default="constraints/tre_top.sdc")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    Path(args.work).mkdir(parents=True, exist_ok=True)

    # Each corner and mode gets its own session, so that no corner's latencies leak into another's.
    with ThreadPoolExecutor(max_workers=2) as pool:
        results = list(pool.map(lambda job: run_session(args, *job), [(c, m) for c in CORNERS for m in MODES]))

    failed = 0
    for mode, corner, passed, lines, log in results:
        print(f"{mode:6} {corner:3} {'pass' if passed else 'FAIL'}")
        print("\n".join(f"  {line}" for line in lines or [f"no result, see {log}"]))
        failed += not passed
    if failed:
        print(f"{VERDICT} FAIL")
        sys.exit(1)
    print(f"{VERDICT} PASS")


if __name__ == "__main__":
    main()
