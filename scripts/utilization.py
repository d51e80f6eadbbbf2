#!/usr/bin/env python3
import sys
from pathlib import Path

import odb

STARTING_TARGET = 0.46
STARTING_TOLERANCE = 0.01  # the core is sized on whole sites and rows
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
VERDICT = "UTILIZATION"


def fail(message):
    print(f"FAIL {message}")
    print(f"{VERDICT} FAIL")
    sys.exit(1)


def read_block(path):
    if not Path(path).is_file():
        fail(f"{path} not found")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no block")
    return chip.getBlock()


def areas(block):
    micron = block.getDbUnitsPerMicron()
    totals = {"cells": 0.0, "macros": 0.0, "physical": 0.0, "count": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / micron / micron
        if master.isBlock():
            totals["macros"] += area
        elif master.getName().startswith(PHYSICAL_ONLY):
            totals["physical"] += area
        else:
            totals["cells"] += area
            totals["count"] += 1
    core = block.getCoreArea()
    totals["core"] = core.dx() * core.dy() / micron / micron
    return totals


# Run under OpenROAD's Python (openroad -python).
def main():
    if len(sys.argv) < 3:
        fail("usage: utilization.py SYNTH.odb FLOORPLAN.odb [LATER.odb ...]")
    synth = areas(read_block(sys.argv[1]))
    floorplan = areas(read_block(sys.argv[2]))
    if floorplan["core"] <= 0:
        fail(f"{sys.argv[2]} has no core area")
    if synth["count"] == 0:
        fail(f"{sys.argv[1]} holds no standard cells")

    # Starting utilization counts the synthesized cells and the banks, before scan flops, taps and
    # repair, over the floorplan's core.
    starting = (synth["cells"] + synth["macros"]) / floorplan["core"]
    print(f"core {floorplan['core']:.0f} um2, banks {floorplan['macros']:.0f} um2")
    print(f"{'database':40} {'cells':>7} {'cell um2':>9} {'std-cell util':>14} {'total util':>11}")
    for path in sys.argv[2:]:
        stage = floorplan if path == sys.argv[2] else areas(read_block(path))
        free = stage["core"] - stage["macros"]
        standard = stage["cells"] / free
        total = (stage["cells"] + stage["macros"] + stage["physical"]) / stage["core"]
        print(f"{Path(path).name:40} {stage['count']:7d} {stage['cells']:9.0f} {standard:14.1%} {total:11.1%}")
    print(f"starting utilization {starting:.1%} ({synth['count']} synthesized cells, "
          f"{synth['cells']:.0f} um2, and banks), target {STARTING_TARGET:.0%}")
    if abs(starting - STARTING_TARGET) > STARTING_TOLERANCE:
        fail(f"starting utilization {starting:.1%} is more than {STARTING_TOLERANCE:.0%} from {STARTING_TARGET:.0%}")
    print(f"{VERDICT} PASS")


main()
