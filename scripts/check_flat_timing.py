#!/usr/bin/env python3
# Flat timing across the hierarchy

import argparse
import re
from collections import defaultdict
from pathlib import Path

import gate_level as gl

MEAN_ARRIVAL_LIMIT_PS = 30.0
TREE_FANOUT = 16

# Setup is judged at the slow corner, hold at both
CORNERS = {"SS": ("setup", "hold"), "FF": ("hold",)}


def spef_files(entries):
    files = {}
    for entry in entries:
        corner, _, path = entry.partition("=")
        if corner not in CORNERS or not path:
            raise gl.CheckError(f"--*-spef takes CORNER=FILE with CORNER one of {', '.join(CORNERS)}, not '{entry}'")
        files[corner] = str(gl.need_file(path, f"{corner} parasitics"))
    return files


def has_tree(netlist):
    # Call the clock a tree when no net on the way from the clk port drives more than a handful of pins
    loads = len(netlist.loads.get(netlist.find("clk"), []))
    return loads <= TREE_FANOUT, loads


def read_slacks(path):
    slacks = {}
    names = {("worst slack", "max"): "setup_wns", ("tns", "max"): "setup_tns", ("worst slack", "min"): "hold_wns",
             ("tns", "min"): "hold_tns"}
    for line in gl.need_file(path, "slack report").read_text().splitlines():
        found = re.match(r"\s*(worst slack|tns) (max|min) (\S+)\s*$", line)
        if found:
            slacks[names[(found.group(1), found.group(2))]] = float(found.group(3))
        elif line.strip():
            raise gl.CheckError(f"cannot read the slack line '{line}' of {path}")
    if len(slacks) != 4:
        raise gl.CheckError(f"{path} holds {len(slacks)} of 4 figures")
    return slacks


def main(check):
    parser = argparse.ArgumentParser(description="Time both levels' netlists as one design")
    parser.add_argument("--netlist", required=True, help="the top's database or netlist")
    parser.add_argument("--group", required=True, help="the partition's database or netlist")
    parser.add_argument("--top-spef", action="append", default=[], help="CORNER=FILE")
    parser.add_argument("--group-spef", action="append", default=[], help="CORNER=FILE")
    parser.add_argument("--sdc", default=str(gl.ROOT / "constraints" / "yola_cep.sdc"))
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--work", default=str(gl.ROOT / "build" / "checks"))
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    work = Path(args.work) / "flat_timing"
    top_spef = spef_files(args.top_spef)
    group_spef = spef_files(args.group_spef)

    # Write the netlists and look for a clock tree at each level
    check.say(f"writing netlists under {work}")
    models = gl.cell_models(Path(args.work) / "cells")
    group_file = gl.write_netlist(args.group, work, "cep_group")
    top_file = gl.write_netlist(args.netlist, work, "yola_cep", [group_file])
    outputs = gl.pin_directions([models, *gl.SRAM_MODELS, group_file])
    top = gl.Netlist(gl.parse_netlist(top_file)["yola_cep"], outputs)
    group = gl.Netlist(gl.parse_netlist(group_file)["cep_group"], outputs)
    blocks = {instance: group for instance, (cell, _) in top.cells.items() if cell == "cep_group"}
    problems = []
    trees = True
    for name, netlist in (("yola_cep", top), ("cep_group", group)):
        tree, loads = has_tree(netlist)
        check.say(f"{name}: the clk port drives {loads} pins, {'a tree' if tree else 'no clock tree'}")
        if not tree:
            problems.append(f"no clock tree in {name}, so skew and insertion delay are not judged")
            trees = False
    for corner in CORNERS:
        if corner not in top_spef or corner not in group_spef:
            problems.append(f"no parasitics at {corner} for both levels")

    # Time each corner and mode in a session of its own
    arrivals = None
    for corner, checks in CORNERS.items():
        libraries = [*gl.liberty_files(corner), *(gl.LIB_DIR / f"{cell}.lib" for cell in
                                                  ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"))]
        for mode in args.modes:
            prefix = work / f"{mode}_{corner}"
            environment = {
                "FLAT_LIBS": " ".join(map(str, libraries)),
                "FLAT_TOP": str(top_file),
                "FLAT_GROUP": str(group_file),
                "FLAT_SDC": args.sdc,
                "FLAT_MODE": mode,
                "FLAT_TREE": "1" if trees else "0",
                "FLAT_TOP_SPEF": top_spef.get(corner, ""),
                "FLAT_GROUP_SPEF": group_spef.get(corner, ""),
                "FLAT_OUT": str(prefix),
            }
            check.say(f"timing mode {mode} at {corner}")
            log = gl.run(["env", *(f"{key}={value}" for key, value in environment.items()), "sta", "-no_splash",
                          "-exit", "-threads", gl.THREADS, str(gl.ROOT / "scripts" / "check_flat_timing.tcl")],
                         work / f"{mode}_{corner}.log", args.timeout)
            if "flat: done" not in log:
                raise gl.CheckError(f"the session for {mode} at {corner} stopped early "
                                    f"(log {work}/{mode}_{corner}.log)")
            slacks = read_slacks(Path(f"{prefix}.slack.rpt"))
            if corner in top_spef and corner in group_spef:
                for kind, names in gl.read_annotation(Path(f"{prefix}.annotation.rpt"), top, blocks).items():
                    if names:
                        problems.append(f"{len(names)} {kind} drivers in {mode} at {corner}, such as {names[0]}")
            for kind in checks:
                wns, tns = slacks[f"{kind}_wns"], slacks[f"{kind}_tns"]
                check.say(f"{mode} {corner} {kind}: worst slack {wns:.1f} ps, total negative {tns:.1f} ps")
                if wns < 0:
                    problems.append(f"{kind} misses by {-wns:.1f} ps in {mode} at {corner}")
            if mode == "func" and corner == "SS":
                arrivals = Path(f"{prefix}.arrivals")

    # Compare each partition's port registers with the top's registers that face them
    if arrivals is None:
        raise gl.CheckError("the port registers are measured in mode func, which is not in --modes")
    sets = defaultdict(list)
    for line in gl.need_file(arrivals, "arrival list").read_text().splitlines():
        fields = line.split()
        if len(fields) != 3:
            raise gl.CheckError(f"cannot read the arrival line '{line}'")
        sets[fields[0]].append(float(fields[2]))
    for name in sorted(key for key in sets if not re.match(r"(top|driver|entry)_", key)):
        own, facing = sets[name], sets.get(f"top_{name}", [])
        if not own or not facing:
            raise gl.CheckError(f"no port registers found for {name}")
        own_mean, facing_mean = sum(own) / len(own), sum(facing) / len(facing)
        if not trees:
            continue
        check.say(f"{name}: {len(own)} port registers, insertion {own_mean:.1f} ps, skew {max(own) - min(own):.1f} ps; "
                  f"top's {len(facing)} facing registers, insertion {facing_mean:.1f} ps, "
                  f"skew {max(facing) - min(facing):.1f} ps")

        # Split the insertion at the partition's clock pin
        driver, entry = sets.get(f"driver_{name}"), sets.get(f"entry_{name}")
        if not driver or not entry:
            raise gl.CheckError(f"no clock arrival found at {name}'s clk pin")
        check.say(f"{name}: clk driven at {max(driver):.1f} ps, first cells reached at {min(entry):.1f} to "
                  f"{max(entry):.1f} ps, port registers {own_mean - max(entry):.1f} ps behind the latest")
        if abs(own_mean - facing_mean) > MEAN_ARRIVAL_LIMIT_PS:
            problems.append(f"{name}'s mean arrival is {own_mean - facing_mean:+.1f} ps from the top's")
    if problems:
        for problem in problems:
            check.say(problem)
        raise gl.CheckError("; ".join(problems))
    check.passed("setup and hold met flat in every mode and corner, and every partition's mean arrival within "
                 f"{MEAN_ARRIVAL_LIMIT_PS:.0f} ps of the top's")


if __name__ == "__main__":
    gl.Check("check_flat_timing").run(main)
