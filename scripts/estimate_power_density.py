#!/usr/bin/env python3
# Estimated power-density map of a placed top

import argparse
import collections
import re
import subprocess
import sys
from pathlib import Path

from power_tiles import KEEP_OUT_UM, TILE_UM, Tiles, key, place_inside, read_boxes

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

    # Sum over the tiles, and write the map and its picture
    tiles = Tiles(die)
    for name, box, milliwatts in placed:
        parts = name.split("/")
        tiles.add(name, "/".join(parts[:2]) if len(parts) > 2 else parts[0], box, milliwatts)
    density = tiles.write(out, "scripts/estimate_power_density.py")

    # Name the densest tiles and those beside the keep-out
    ranked = sorted(density, key=density.get, reverse=True)
    beside = int(KEEP_OUT_UM / TILE_UM)
    neighbours = [tile for tile in density if max(tile) == beside]
    for column, row in ranked[:6] + sorted(neighbours, key=density.get, reverse=True):
        leaders = sorted(tiles.units[(column, row)].items(), key=lambda item: -item[1])[:3]
        print(f"estimate: tile {column} W {row} N, rank {ranked.index((column, row)) + 1}: "
              f"{tiles.power[(column, row)]:.3f} mW, {density[(column, row)]:.2f} W/mm2, "
              + ", ".join(f"{unit} {milliwatts:.3f}" for unit, milliwatts in leaders))


if __name__ == "__main__":
    main()
