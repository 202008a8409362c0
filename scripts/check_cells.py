#!/usr/bin/env python3
# SLVT and clock-gating shares

import argparse
import re
from collections import Counter, defaultdict
from pathlib import Path

import gate_level as gl

SLVT_LIMIT_PCT = 32.0
GATED_LIMIT_PCT = 90.0


def clock_gates(netlist, flop):
    # Walk from a flop's clock pin back through the clock tree, and list the gates on the way
    gates = []
    net = netlist.net_of(flop, "CLK")
    for _ in range(256):
        source, pin = netlist.driver(net)
        if source == "":
            if pin.startswith("const_"):
                raise gl.CheckError(f"the clock of {flop} is tied to {pin[6:]}")
            return gates
        cell = netlist.cells[source][0]
        if gl.is_clock_gate(cell):
            gates.append(source)
            net = netlist.net_of(source, "CLK")
        elif gl.is_buffer(cell) or gl.is_inverter(cell):
            net = netlist.net_of(source, "A")
        else:
            raise gl.CheckError(f"the clock of {flop} passes {source} ({cell}), neither a gate nor a buffer")
    raise gl.CheckError(f"the clock of {flop} reaches no port")


def unit_of(instance, top):
    parts = re.split(r"[/.]", instance, maxsplit=1)
    return parts[0] if len(parts) > 1 else top


def count_level(netlist, top):
    # Count standard cells by threshold voltage, without taps, fill and decaps, and trace every flop's clock
    thresholds = Counter()
    for cell, _ in netlist.cells.values():
        threshold = gl.threshold_of(cell)
        if threshold is None or gl.PHYSICAL.match(cell):
            continue
        thresholds[threshold] += 1
    units = defaultdict(lambda: [0, 0, set()])
    for instance, (cell, _) in netlist.cells.items():
        if not gl.is_flop(cell):
            continue
        gates = clock_gates(netlist, instance)
        unit = units[unit_of(instance, top)]
        unit[0] += 1
        unit[1] += bool(gates)
        unit[2].add(len(gates))
    return thresholds, units


def shares(thresholds, units):
    cells = sum(thresholds.values())
    flops = sum(unit[0] for unit in units.values())
    gated = sum(unit[1] for unit in units.values())
    if cells == 0 or flops == 0:
        raise gl.CheckError(f"{cells} standard cells and {flops} flops found")
    return cells, 100.0 * thresholds["SL"] / cells, flops, gated, 100.0 * gated / flops


def main(check):
    parser = argparse.ArgumentParser(description="Count SLVT cells and gated flops of one level")
    parser.add_argument("--top", required=True, help="the level's module")
    parser.add_argument("--netlist", required=True, help="the level's database or netlist")
    parser.add_argument("--group", help="the partition's database or netlist, when the level holds partitions")
    parser.add_argument("--work", default=str(gl.ROOT / "build" / "checks"))
    args = parser.parse_args()
    work = Path(args.work) / f"cells_{args.top}"

    # Read the level's netlist
    check.say(f"reading {args.netlist}")
    models = gl.cell_models(Path(args.work) / "cells")
    boxes = [gl.write_netlist(args.group, work, "cep_group")] if args.group else []
    netlist_file = gl.write_netlist(args.netlist, work, args.top, boxes)
    modules = gl.parse_netlist(netlist_file)
    if args.top not in modules:
        raise gl.CheckError(f"{netlist_file} has no module {args.top}")
    outputs = gl.pin_directions([models, *gl.SRAM_MODELS, *boxes])
    netlist = gl.Netlist(modules[args.top], outputs)

    # Count the level's own cells and flops
    thresholds, units = count_level(netlist, args.top)
    cells, slvt_pct, flops, gated, gated_pct = shares(thresholds, units)
    check.say(f"{cells} standard cells: " + ", ".join(
        f"{gl.THRESHOLDS.get(key, key)} {count} ({100.0 * count / cells:.1f}%)"
        for key, count in sorted(thresholds.items())))
    check.say(f"{'unit':28} {'flops':>6} {'gated':>6}  gates on the clock path")
    for name, (count, behind, depths) in sorted(units.items()):
        check.say(f"{name:28} {count:6} {behind:6}  {', '.join(str(d) for d in sorted(depths))}")
    check.say(f"{args.top}: SLVT {slvt_pct:.1f}% of cells (limit {SLVT_LIMIT_PCT:.0f}%), "
              f"{gated} of {flops} flops gated, {gated_pct:.1f}% (limit {GATED_LIMIT_PCT:.0f}%)")
    judged = [(args.top, slvt_pct, gated_pct)]

    # Add every partition instance to the whole block's figures
    # Each partition's flops are traced from its own clk pin, so a flop counts as gated behind the partition's gates.
    if args.group:
        instances = sum(1 for cell, _ in netlist.cells.values() if cell == "cep_group")
        if instances == 0:
            raise gl.CheckError(f"{args.top} holds no cep_group instance")
        group = gl.Netlist(gl.parse_netlist(boxes[0])["cep_group"], outputs)
        group_thresholds, group_units = count_level(group, "cep_group")
        for key, count in group_thresholds.items():
            thresholds[key] += instances * count
        units["partitions"] = [instances * sum(unit[0] for unit in group_units.values()),
                               instances * sum(unit[1] for unit in group_units.values()), set()]
        cells, slvt_pct, flops, gated, gated_pct = shares(thresholds, units)
        name = f"{args.top} with {instances} partitions"
        check.say(f"{name}: {cells} standard cells, SLVT {slvt_pct:.1f}%, {gated} of {flops} flops gated, "
                  f"{gated_pct:.1f}%")
        judged.append((name, slvt_pct, gated_pct))

    # Judge both shares
    problems = []
    for name, slvt_pct, gated_pct in judged:
        if slvt_pct > SLVT_LIMIT_PCT:
            problems.append(f"SLVT share {slvt_pct:.1f}% over {SLVT_LIMIT_PCT:.0f}% in {name}")
        if gated_pct < GATED_LIMIT_PCT:
            problems.append(f"gated share {gated_pct:.1f}% under {GATED_LIMIT_PCT:.0f}% in {name}")
    if problems:
        raise gl.CheckError("; ".join(problems))
    check.passed("; ".join(f"{name}: SLVT {slvt_pct:.1f}%, gated {gated_pct:.1f}%"
                           for name, slvt_pct, gated_pct in judged))


if __name__ == "__main__":
    gl.Check("check_cells").run(main)
