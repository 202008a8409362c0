#!/usr/bin/env python3
# Estimated power-density map of a placed top

import argparse
import collections
import math
import re
import subprocess
import sys
from pathlib import Path

from check_power_density import KEEP_OUT_UM, TILE_UM, key, place_inside, read_boxes, write_png

REGISTER = re.compile(r"DFF|SDF|ICG")


def main():
    parser = argparse.ArgumentParser(
        description="Map the full-load power of a routed build onto a placed top and partition. Cells that the "
                    "placed databases lack (clock tree, repair and hold cells) have their power spread over the "
                    "registers of their level, where the clock tree's leaves sit.")
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--group-db", required=True)
    parser.add_argument("--power", required=True, help="folder with a routed build's instance power")
    parser.add_argument("--out", required=True, help="folder for the boxes, the map and its picture")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Write the instance boxes of both databases
    boxes = {}
    for level, database in (("top", args.top_db), ("group", args.group_db)):
        target = out / f"boxes_{level}.txt"
        print(f"estimate: writing the instance boxes of {database}", flush=True)
        subprocess.run(["env", f"BOXES_DB={database}", f"BOXES_OUT={target}", "openroad", "-exit", "-no_splash",
                        str(Path(__file__).parent / "write_instance_boxes.tcl")], check=True,
                       stdout=subprocess.DEVNULL)
        boxes[level] = read_boxes(target)
    die, top_boxes = boxes["top"]
    _, group_boxes = boxes["group"]
    blocks = {name: box for name, box in top_boxes.items() if box[0] == "cep_group"}
    if len(blocks) != 4:
        sys.exit(f"estimate: the top holds {len(blocks)} partitions, not 4")

    # Read the routed build's power, each SRAM's from its enables
    power = Path(args.power)
    report = (power / "instances_full_load.json").read_text()
    entries = re.findall(r'"name": "([^"]+)",\s*"internal": \S+,\s*"switching": \S+,\s*"leakage": \S+,'
                         r'\s*"total": ([-+0-9.eE]+)', report)
    if len(entries) != report.count('"name"'):
        sys.exit("estimate: cannot read every instance entry")
    srams = {}
    for line in (power / "sram_full_load.tsv").read_text().splitlines():
        if not line.startswith("#"):
            name, _, milliwatts = line.split("\t")
            srams[key(name)] = float(milliwatts)
    sources = [(key(name), 1000.0 * float(total)) for name, total in entries if key(name) not in srams]
    sources += list(srams.items())

    # Place each source, and pool what the placed databases lack by level
    placed = []
    pool = collections.defaultdict(float)
    for name, milliwatts in sources:
        block_name, _, inner = name.partition("/")
        if name in top_boxes:
            placed.append((name, top_boxes[name][2:], milliwatts))
        elif block_name in blocks and inner in group_boxes:
            placed.append((name, place_inside(group_boxes[inner][2:], blocks[block_name]), milliwatts))
        elif block_name in blocks:
            pool[block_name] += milliwatts
        else:
            pool["top"] += milliwatts
    registers = collections.defaultdict(list)
    for name, box in top_boxes.items():
        if REGISTER.search(box[0]):
            registers["top"].append(box[2:])
    for block_name, block in blocks.items():
        for name, box in group_boxes.items():
            if REGISTER.search(box[0]):
                registers[block_name].append(place_inside(box[2:], block))
    for level, milliwatts in sorted(pool.items()):
        print(f"estimate: {milliwatts:.3f} mW of {level} spread over its {len(registers[level])} registers")
        placed += [(f"{level} unplaced", box, milliwatts / len(registers[level])) for box in registers[level]]

    # Sum over tiles counted from the southeast corner
    left, bottom, right, top = die
    columns = math.ceil((right - left) / TILE_UM - 1e-6)
    rows = math.ceil((top - bottom) / TILE_UM - 1e-6)
    tiles = collections.defaultdict(float)
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, (x0, y0, x1, y1), milliwatts in placed:
        area = max((x1 - x0) * (y1 - y0), 1e-9)
        parts = name.split("/")
        unit = "/".join(parts[:2]) if len(parts) > 2 else parts[0]
        for column in range(max(0, int((right - x1) // TILE_UM)), min(columns, int((right - x0) // TILE_UM) + 1)):
            for row in range(max(0, int((y0 - bottom) // TILE_UM)), min(rows, int((y1 - bottom) // TILE_UM) + 1)):
                overlap = (max(0.0, min(x1, right - column * TILE_UM) - max(x0, right - (column + 1) * TILE_UM))
                           * max(0.0, min(y1, bottom + (row + 1) * TILE_UM) - max(y0, bottom + row * TILE_UM)))
                tiles[(column, row)] += milliwatts * overlap / area
                units[(column, row)][unit] += milliwatts * overlap / area

    # Write the map and its picture
    density = {}
    lines = ["# Generated by scripts/estimate_power_density.py", "x0_um,y0_um,x1_um,y1_um,power_mw,density_w_per_mm2"]
    for column in range(columns):
        for row in range(rows):
            x0, x1 = max(left, right - (column + 1) * TILE_UM), right - column * TILE_UM
            y0, y1 = bottom + row * TILE_UM, min(top, bottom + (row + 1) * TILE_UM)
            density[(column, row)] = tiles[(column, row)] * 1e3 / ((x1 - x0) * (y1 - y0))
            lines.append(f"{x0:.2f},{y0:.2f},{x1:.2f},{y1:.2f},{tiles[(column, row)]:.4f},"
                         f"{density[(column, row)]:.3f}")
    (out / "power_density.csv").write_text("\n".join(lines) + "\n")
    write_png(out / "power_density.png", density, columns, rows, 16, int(KEEP_OUT_UM / TILE_UM))

    # Name the densest tiles and those beside the keep-out
    ranked = sorted(density, key=density.get, reverse=True)
    beside = int(KEEP_OUT_UM / TILE_UM)
    neighbours = [tile for tile in density if max(tile) == beside]
    for column, row in ranked[:6] + sorted(neighbours, key=density.get, reverse=True):
        leaders = sorted(units[(column, row)].items(), key=lambda item: -item[1])[:3]
        print(f"estimate: tile {column} W {row} N, rank {ranked.index((column, row)) + 1}: "
              f"{tiles[(column, row)]:.3f} mW, {density[(column, row)]:.2f} W/mm2, "
              + ", ".join(f"{unit} {milliwatts:.3f}" for unit, milliwatts in leaders))


if __name__ == "__main__":
    main()
