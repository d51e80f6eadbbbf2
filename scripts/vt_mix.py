#!/usr/bin/env python3
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

SLVT_LIMIT = 0.32
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
VERDICT = "VT MIX"


def fail(message):
    print(f"FAIL {message}")
    print(f"{VERDICT} FAIL")
    sys.exit(1)


def masters_from_netlist(path):
    text = Path(path).read_text()
    return re.findall(r"^\s*(\w+_ASAP7_75t_[A-Z]+)\s", text, flags=re.M)


def masters_from_database(path):
    # odb is only importable inside OpenROAD, so the database is read by a child process.
    program = (
        "import odb, sys\n"
        "db = odb.dbDatabase.create()\n"
        f"odb.read_db(db, {str(path)!r})\n"
        "block = db.getChip().getBlock()\n"
        "for inst in block.getInsts():\n"
        "    print('MASTER', inst.getMaster().getName())\n"
    )
    script = Path("/tmp") / f"vt_mix_{Path(path).stem}_{id(path)}.py"
    script.write_text(program)
    try:
        result = subprocess.run(["openroad", "-python", "-exit", "-no_init", "-no_splash", str(script)],
                                capture_output=True, text=True, timeout=600)
    finally:
        script.unlink(missing_ok=True)
    masters = [line.split()[1] for line in result.stdout.splitlines() if line.startswith("MASTER ")]
    if result.returncode != 0 or not masters:
        fail(f"could not read {path}: {(result.stdout + result.stderr)[-300:]}")
    return masters


# A block placed several times is named as PATH*COPIES, so that the share is that of the whole engine.
def main():
    if len(sys.argv) < 2:
        fail("usage: vt_mix.py NETLIST.v|DATABASE.odb[*COPIES] ...")
    counts = Counter()
    for argument in sys.argv[1:]:
        path, _, copies = argument.partition("*")
        if not Path(path).is_file():
            fail(f"{path} not found")
        masters = masters_from_database(path) if path.endswith(".odb") else masters_from_netlist(path)
        found = 0
        for master in masters:
            match = re.fullmatch(r"(\w+)_ASAP7_75t_([A-Z]+)", master)
            if not match:
                continue
            if match.group(1).startswith(PHYSICAL_ONLY):
                continue
            flavour = FLAVOURS.get(match.group(2))
            if flavour is None:
                fail(f"{master} has no known threshold flavour")
            counts[flavour] += int(copies or 1)
            found += 1
        if found == 0:
            fail(f"no standard cells found in {path}")
    total = sum(counts.values())

    print(f"{'flavour':8} {'cells':>8} {'share':>7}")
    for flavour in ("LVT", "RVT", "SLVT"):
        print(f"{flavour:8} {counts[flavour]:8d} {counts[flavour] / total:7.1%}")
    share = counts["SLVT"] / total
    print(f"SLVT share {share:.1%} of {total} standard cells, the limit is {SLVT_LIMIT:.0%}")
    if share > SLVT_LIMIT:
        fail(f"SLVT share {share:.1%} is over {SLVT_LIMIT:.0%}")
    print(f"{VERDICT} PASS")


if __name__ == "__main__":
    main()
