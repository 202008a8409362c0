#!/usr/bin/env python3
# Power of the three workloads

import argparse
import json
import re
from pathlib import Path

import gate_bench
import gate_level as gl

IDLE_LIMIT = 0.15
EIGHTH_LIMIT = 0.45
ANNOTATED_LIMIT = 0.95

# Macro power for analysis in mW while enabled, and a tenth of it in other cycles
SRAM_MW = {"fakeram_256x128": 3.0, "fakeram_256x64": 1.8, "fakeram7_256x32": 1.2}

SCOPE = "check_harness/bench/dut"

CLASSES = ("clock", "registers", "combinational", "hold")
CLASS_NAMES = {"clock": "clock network", "registers": "registers", "combinational": "combinational",
               "hold": "hold buffers"}

# The front end only wraps its units, so they are listed one level down
SPLIT_UNITS = ("u_front",)

# Let the class totals differ from the report's by rounding alone
SUM_TOLERANCE_MW = 0.01

WORKLOADS = [
    ("full_load", "workload", "workload_start_ns", "workload_end_ns"),
    ("eighth", "eighth", "eighth_start_ns", "eighth_end_ns"),
    ("idle", "eighth", "idle_start_ns", "idle_end_ns"),
]


def clock_network(netlist):
    # Walk back from every clock pin through buffers, inverters and clock gates
    nets = []
    for cell, pins in netlist.cells.values():
        if gl.is_flop(cell) or gl.is_clock_gate(cell):
            nets.append(pins.get("CLK"))
        elif cell in SRAM_MW or cell == "cep_group":
            nets.append(pins.get("clk"))
    found = set()
    seen = set()
    stack = [netlist.find(bit) for bit in nets if bit]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, _ in netlist.drivers.get(net, []):
            if not instance:
                continue
            cell, pins = netlist.cells[instance]
            if gl.is_clock_gate(cell):
                source = pins.get("CLK")
            elif gl.is_buffer(cell) or gl.is_inverter(cell):
                source = pins.get("A")
            else:
                continue
            found.add(instance)
            if source:
                stack.append(netlist.find(source))
    return found


def gate_registers(netlist, clock):
    # Count the registers that each clock gate clocks, through buffers but not through further gates
    counts = {}
    for instance, (cell, pins) in netlist.cells.items():
        if not gl.is_clock_gate(cell):
            continue
        count = 0
        stack = [netlist.find(pins["GCLK"])]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in netlist.loads.get(net, []):
                if not load:
                    continue
                load_cell, load_pins = netlist.cells[load]
                if gl.is_flop(load_cell) and pin == "CLK":
                    count += 1
                elif load in clock and not gl.is_clock_gate(load_cell):
                    stack += [netlist.find(bit) for out, bit in load_pins.items() if out == "Y"]
        counts[instance] = count
    return counts


def unit_of_name(instance, hierarchy):
    parts = instance.split(".")
    if len(parts) < 2 or parts[0] not in hierarchy:
        return None
    depth = 2 if parts[0] in SPLIT_UNITS and len(parts) > 2 else 1
    return ".".join(parts[:depth])


def assign_units(netlist, own):
    # Name each cell's unit from its hierarchy
    # Registers and gates keep the names of the RTL's instances. The flow names the cells that it inserts (buffers,
    # hold buffers, the clock tree) after nets, which may hold a unit's name too, so these take the unit of the cells
    # they drive when those lie in one unit, and the level's own name when they drive ports or several units.
    hierarchy = {instance.split(".")[0] for instance, (cell, _) in netlist.cells.items()
                 if "." in instance and (gl.is_flop(cell) or gl.is_clock_gate(cell) or cell in SRAM_MW)}
    units = {}
    pending = []
    for instance, (cell, _) in netlist.cells.items():
        if gl.PHYSICAL.match(cell) or cell == "cep_group":
            continue
        unit = unit_of_name(instance, hierarchy)
        if unit:
            units[instance] = unit
        elif gl.is_flop(cell) or gl.is_clock_gate(cell) or cell in SRAM_MW:
            units[instance] = own
        else:
            pending.append(instance)
    outputs = {}
    for net, drivers in netlist.drivers.items():
        for instance, _ in drivers:
            outputs.setdefault(instance, []).append(net)
    while pending:
        waiting = []
        for instance in pending:
            found = set()
            ready = True
            for net in outputs.get(instance, []):
                for load, _ in netlist.loads.get(net, []):
                    if not load or netlist.cells[load][0] == "cep_group":
                        found.add(own)
                    elif load in units:
                        found.add(units[load])
                    elif load != instance:
                        ready = False
            if ready:
                units[instance] = found.pop() if len(found) == 1 else own
            else:
                waiting.append(instance)
        if len(waiting) == len(pending):
            for instance in waiting:
                units[instance] = own
            break
        pending = waiting
    return units


def classify(netlist, own):
    # Give every cell of one level its unit and class
    clock = clock_network(netlist)
    units = assign_units(netlist, own)
    rows = {}
    for instance, unit in units.items():
        cell = netlist.cells[instance][0]
        if cell in SRAM_MW:
            kind = "sram"
        elif instance in clock or gl.is_clock_gate(cell):
            kind = "clock"
        elif instance.startswith("hold"):
            kind = "hold"
        elif gl.is_flop(cell):
            kind = "registers"
        else:
            kind = "combinational"
        rows[instance] = (unit, kind)
    return rows, clock


def gate_shares(nets, levels, registers, window_cycles):
    # Give each clock gate the share of the window's cycles in which it passed the clock
    rows = []
    for scope, netlist in levels:
        activity = {netlist.find(name): value for name, value in nets[scope].items()}
        prefix = scope[len(SCOPE) + 1:] + "/" if scope != SCOPE else ""
        for instance, (cell, pins) in netlist.cells.items():
            if not gl.is_clock_gate(cell):
                continue
            net = netlist.find(pins["GCLK"])
            if net not in activity:
                raise gl.CheckError(f"the activity file has no toggles of {prefix}{instance}/GCLK")
            rows.append((prefix + instance, registers[scope][instance], activity[net][1] / 2 / window_cycles))
    return rows


def window_figures(check, binary, work, test, period_ns, timeout):
    # Take the run's window edges from its last log on this build, or run it once to print them
    log = work / f"{test}.log"
    if gl.fresh(log, [binary]):
        text = log.read_text(errors="replace")
    else:
        text, _ = gate_bench.run(check, binary, test, [f"+period_ns={period_ns}"], log, timeout)
    if not gate_bench.passed(text):
        raise gl.CheckError(f"run {test} does not pass on the netlists (log {log})")
    return gate_bench.read_figures(text)


def read_net_activity(path, scopes):
    # Read the high time and toggle count of every net in the given scopes of the simulator's activity file
    nets = {scope: {} for scope in scopes}
    stack = []
    entry = re.compile(r"\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TZ \d+\) \(TX (\d+)\) \(TB \d+\) \(TC (\d+)\)\)$")
    with open(gl.need_file(path, "activity file")) as lines:
        for line in lines:
            line = line.strip()
            if line.startswith("//"):
                continue
            if line.startswith("(INSTANCE "):
                stack.append(line[10:])
            elif line == "(NET":
                stack.append(None)
            elif line == ")":
                if not stack:
                    break
                stack.pop()
            elif stack and stack[-1] is None:
                found = entry.match(line)
                if not found:
                    raise gl.CheckError(f"cannot read the activity line '{line}' of {path}")
                scope = "/".join(stack[:-1])
                if scope in nets:
                    high, unknown, toggles = (int(found.group(i)) for i in (2, 3, 4))
                    if unknown:
                        raise gl.CheckError(f"{scope}/{found.group(1)} is unknown for {unknown} ps")
                    nets[scope][found.group(1).replace("\\", "")] = (high, toggles)
            elif not line.startswith("(") or stack:
                raise gl.CheckError(f"cannot read the activity line '{line}' of {path}")
    return nets


def write_pin_activity(path, nets, levels, window_ps):
    # Give every cell pin its net's activity, because the simulator traces nets of the flat netlist and
    # the power tool reads pins. The window's length replaces the simulator's duration, which counts from time zero.
    lines = ["// Generated by scripts/check_power.py from the simulator's net activity", "(SAIFILE",
             '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(PROGRAM_NAME "scripts/check_power.py")',
             "(DIVIDER / )", "(TIMESCALE 1ps)", f"(DURATION {window_ps})"]
    missing = 0
    pins = 0
    scope_depth = 0
    for scope, netlist in levels:
        parts = scope.split("/")
        if scope_depth == 0:
            lines += [f"(INSTANCE {part}" for part in parts]
            scope_depth = len(parts)
        else:
            lines.append(f"(INSTANCE {parts[-1]}")
        activity = {}
        for name, value in nets[scope].items():
            activity[netlist.find(name)] = value
        for instance, (cell, connections) in netlist.cells.items():
            if gl.PHYSICAL.match(cell) or cell == "cep_group":
                continue
            entries = []
            for pin, bit in connections.items():
                net = netlist.find(bit)
                pins += 1
                if net.startswith("const_"):
                    value = (window_ps if net == "const_1" else 0, 0)
                elif net in activity:
                    value = activity[net]
                else:
                    missing += 1
                    continue
                entries.append(f"({pin} (T0 {window_ps - value[0]}) (T1 {value[0]}) (TC {value[1]}))")
            if entries:
                lines += [f"(INSTANCE {instance}", "(NET", *entries, ")", ")"]
        if scope != levels[0][0]:
            lines.append(")")
    lines += [")"] * scope_depth + [")"]
    path.write_text("\n".join(lines) + "\n")
    return pins, missing


def sram_power(changes, sram_list, period_ps, start_ps, end_ps):
    # Charge each macro its active figure in the cycles that it is enabled and a tenth in the others
    enabled = [0] * len(sram_list)
    edges = 0
    for edge, state in gate_bench.cycles(changes, period_ps, end_ps):
        if edge < start_ps:
            continue
        if state is None or None in state:
            raise gl.CheckError(f"an SRAM enable is unknown at {edge / 1000:.1f} ns")
        edges += 1
        for index, bit in enumerate(state):
            enabled[index] += bit
    power = []
    for index, (cell, instance, block) in enumerate(sram_list):
        duty = enabled[index] / edges
        power.append(((f"{block}/" if block else "") + instance, cell, SRAM_MW[cell] * (duty + (1.0 - duty) / 10.0)))
    return power


def annotated_share(path):
    # Read the share of pins that the activity reached
    counts = {}
    for line in gl.need_file(path, "annotation report").read_text().splitlines():
        found = re.match(r"\s*(\w+)\s+(\d+)\s*$", line)
        if found:
            counts[found.group(1)] = int(found.group(2))
    unannotated = counts.get("unannotated")
    if unannotated is None:
        raise gl.CheckError(f"cannot read {path}")
    annotated = sum(value for key, value in counts.items() if key != "unannotated")
    return annotated / max(1, annotated + unannotated)


def simulate(check, args, work, out):
    period_ps = round(args.period_ns * 1000)

    # Build the bench on the netlists and find the windows
    binary, sram_list, top_file, group_file = gate_bench.build(check, args.netlist, args.group, work, args.timeout)
    figures = {}
    for test in sorted({run for _, run, _, _ in WORKLOADS}):
        figures[test] = window_figures(check, binary, work, test, args.period_ns, args.timeout)

    # Read both netlists to give the activity to cell pins
    models = gl.cell_models(work.parent / "cells")
    outputs = gl.pin_directions([models, *gl.SRAM_MODELS, group_file])
    top = gl.Netlist(gl.parse_netlist(top_file)["yola_cep"], outputs)
    group = gl.Netlist(gl.parse_netlist(group_file)["cep_group"], outputs)
    levels = [(SCOPE, top)] + [(f"{SCOPE}/{instance}", group) for instance, (cell, _) in top.cells.items()
                               if cell == "cep_group"]

    # Give every cell its unit and class
    units, top_clock = classify(top, "yola_cep")
    group_units, group_clock = classify(group, "cep_group")
    registers = {SCOPE: gate_registers(top, top_clock)}
    for scope, _ in levels[1:]:
        block = scope[len(SCOPE) + 1:]
        units.update({f"{block}/{instance}": (f"{block}/{unit}", kind)
                      for instance, (unit, kind) in group_units.items()})
        registers[scope] = gate_registers(group, group_clock)
    (out / "units.tsv").write_text("# Generated by scripts/check_power.py\n" + "".join(
        f"{instance}\t{unit}\t{kind}\n" for instance, (unit, kind) in sorted(units.items())))

    # Record the activity and the SRAM enables of each window
    activity = []
    for name, test, start, end in WORKLOADS:
        if start not in figures[test] or end not in figures[test]:
            raise gl.CheckError(f"run {test} printed no {start} and {end}")
        start_ns, end_ns = figures[test][start], figures[test][end]
        raw = out / f"activity_{name}.nets.saif"
        saif = out / f"activity_{name}.saif"
        vcd = out / f"enables_{name}.vcd"
        for stale in (raw, saif, vcd):
            if stale.exists():
                stale.unlink()
        text, _ = gate_bench.run(check, binary, test, [f"+period_ns={args.period_ns}", f"+activity_file={raw}",
                                                       f"+activity_from_ns={start_ns}", f"+activity_to_ns={end_ns}",
                                                       f"+enables_vcd={vcd}"], out / f"activity_{name}.log",
                                 args.timeout)
        if f"ACTIVITY {raw}" not in text:
            raise gl.CheckError(f"run {test} ended before the window {start_ns} to {end_ns} ns")
        nets = read_net_activity(raw, [scope for scope, _ in levels])
        pins, missing = write_pin_activity(saif, nets, levels, round((end_ns - start_ns) * 1000))
        gates = gate_shares(nets, levels, registers, (end_ns - start_ns) / args.period_ns)
        (out / f"gates_{name}.tsv").write_text("# Generated by scripts/check_power.py\n" + "".join(
            f"{instance}\t{count}\t{share:.4f}\n" for instance, count, share in gates))
        check.say(f"{name}: activity given to {pins - missing} of {pins} cell pins")
        if missing > (1 - ANNOTATED_LIMIT) * pins:
            raise gl.CheckError(f"{name}: {missing} cell pins lie on nets that the simulation did not record")
        changes = gate_bench.read_enables(vcd, len(sram_list))
        macros = sram_power(changes, sram_list, period_ps, start_ns * 1000, end_ns * 1000)
        (out / f"sram_{name}.tsv").write_text("# Generated by scripts/check_power.py\n" + "".join(
            f"{instance}\t{cell}\t{mw:.4f}\n" for instance, cell, mw in macros))
        activity += [name, str(saif)]
        check.say(f"{name}: window {start_ns:.1f} to {end_ns:.1f} ns of run {test}, "
                  f"SRAMs {sum(mw for _, _, mw in macros):.2f} mW")

    # Name the parasitics as the bench's netlists name their cells
    spef = {}
    for level, path in (("top", args.top_spef), ("group", args.group_spef)):
        spef[level] = str(gate_bench.plain_spef(Path(path), out / f"{level}.spef")) if path else ""

    # Report power in OpenSTA at the typical corner
    check.say("reporting power at the typical corner")
    libraries = [*gl.liberty_files("TT"), *(gl.LIB_DIR / f"{cell}.lib" for cell in SRAM_MW)]
    environment = {
        "POWER_LIBS": " ".join(map(str, libraries)),
        "POWER_TOP": str(top_file),
        "POWER_GROUP": str(group_file),
        "POWER_SDC": str(gl.ROOT / "constraints" / "yola_cep.sdc"),
        "POWER_TOP_SPEF": spef["top"],
        "POWER_GROUP_SPEF": spef["group"],
        "POWER_SCOPE": SCOPE,
        "POWER_ACTIVITY": " ".join(activity),
        "POWER_OUT": str(out),
        "POWER_INSTANCES": "full_load",
    }
    gl.run(["env", *(f"{key}={value}" for key, value in environment.items()), "sta", "-no_splash", "-exit",
            "-threads", gl.THREADS, str(gl.ROOT / "scripts" / "check_power.tcl")], out / "sta.log", args.timeout)

    # Require parasitics on every driver when they were given
    if args.estimate:
        (out / "parasitics.txt").write_text("none\n")
        return
    blocks = {instance: group for instance, (cell, _) in top.cells.items() if cell == "cep_group"}
    for kind, names in gl.read_annotation(out / "parasitics.rpt", top, blocks).items():
        if names:
            raise gl.CheckError(f"{len(names)} {kind} drivers in the power session, such as {names[0]}")
    (out / "parasitics.txt").write_text(f"{args.top_spef}\n{args.group_spef}\n")


def read_rows(path, what, columns):
    rows = []
    for line in gl.need_file(path, what).read_text().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != columns:
            raise gl.CheckError(f"cannot read the line '{line}' of {path}")
        rows.append(fields)
    return rows


def breakdown(out, name, units, sram):
    # Sum each unit's standard-cell power by class, with its SRAMs and its clock gates' open cycles
    table = {}

    def row(unit):
        return table.setdefault(unit, dict.fromkeys([*CLASSES, "sram", "registers_gated", "open"], 0.0))

    reported = set()
    for instance, cell, _, _, _, total in read_rows(out / f"cells_{name}.tsv", "instance power", 6):
        instance = instance.replace("\\", "")
        if instance not in units:
            raise gl.CheckError(f"{name}: the power report names {instance} ({cell}), which has no unit")
        reported.add(instance)
        unit, kind = units[instance]
        if kind != "sram":
            row(unit)[kind] += 1000.0 * float(total)
    if len(reported) != len(units):
        raise gl.CheckError(f"{name}: the power report leaves out {len(units) - len(reported)} cells, "
                            f"such as {sorted(set(units) - reported)[0]}")
    for instance, mw in sram.items():
        unit, kind = units.get(instance, ("", ""))
        if kind != "sram":
            raise gl.CheckError(f"{name}: the SRAM {instance} is no SRAM of the netlists")
        row(unit)["sram"] += mw
    for instance, count, share in read_rows(out / f"gates_{name}.tsv", "clock gate activity", 3):
        if instance not in units:
            raise gl.CheckError(f"{name}: the clock gate {instance} has no unit")
        entry = row(units[instance][0])
        entry["registers_gated"] += int(count)
        entry["open"] += int(count) * float(share)
    return table


def total_of(table, key):
    return sum(entry[key] for entry in table.values())


def open_share(entries):
    gated = sum(entry["registers_gated"] for entry in entries)
    return sum(entry["open"] for entry in entries) / gated if gated else None


def write_breakdown(check, out, cells_mw, srams):
    # Hold each workload's classes to the report's standard-cell total
    units = {instance: (unit, kind) for instance, unit, kind in read_rows(out / "units.tsv", "unit list", 3)}
    tables = {}
    for name, _, _, _ in WORKLOADS:
        tables[name] = breakdown(out, name, units, srams[name])
        classes_mw = sum(total_of(tables[name], kind) for kind in CLASSES)
        if abs(classes_mw - cells_mw[name]) > SUM_TOLERANCE_MW:
            raise gl.CheckError(f"{name}: the classes add up to {classes_mw:.3f} mW of standard cells, "
                                f"the report to {cells_mw[name]:.3f} mW")

    # Write the table and print its totals
    lines = ["# Generated by scripts/check_power.py",
             "\t".join(["workload", "unit", *(f"{kind}_mw" for kind in CLASSES), "cells_mw", "sram_mw",
                        "gates_open_pct"])]
    for name, table in tables.items():
        for unit, entry in [*sorted(table.items()), ("all", None)]:
            entries = [entry] if entry else list(table.values())
            figures = [sum(item[kind] for item in entries) for kind in CLASSES]
            figures += [sum(figures), sum(item["sram"] for item in entries)]
            share = open_share(entries)
            lines.append("\t".join([name, unit, *(f"{mw:.4f}" for mw in figures),
                                    f"{100 * share:.1f}" if share is not None else "-"]))
    (out / "breakdown.tsv").write_text("\n".join(lines) + "\n")
    for name, table in tables.items():
        classes = ", ".join(f"{CLASS_NAMES[kind]} {total_of(table, kind):.2f}" for kind in CLASSES)
        share = open_share(table.values())
        gates = f"clock gates open in {100 * share:.1f}% of their registers' cycles" if share is not None \
            else "no clock gates"
        check.say(f"{name}: {classes} mW, {gates}")
        levels = {}
        for unit, entry in table.items():
            level = unit.split("/")[0] if "/" in unit else "top"
            levels[level] = levels.get(level, 0.0) + sum(entry[kind] for kind in CLASSES)
        check.say(f"{name}: " + ", ".join(f"{level} {mw:.2f}" for level, mw in sorted(levels.items())) + " mW")
    for name in ("eighth", "idle"):
        ratios = []
        for kind in CLASSES:
            full = total_of(tables["full_load"], kind)
            ratios.append(f"{CLASS_NAMES[kind]} " + (f"{100 * total_of(tables[name], kind) / full:.1f}%" if full
                                                     else "none at full load"))
        check.say(f"{name} against full load: " + ", ".join(ratios))
    check.say(f"breakdown by unit and class in {out / 'breakdown.tsv'}")


def main(check):
    parser = argparse.ArgumentParser(description="Standard-cell and SRAM power of the three workloads")
    parser.add_argument("--netlist", help="the top's database or netlist")
    parser.add_argument("--group", help="the partition's database or netlist")
    parser.add_argument("--top-spef", default="", help="the top's parasitics")
    parser.add_argument("--group-spef", default="", help="the partition's parasitics at the typical corner")
    parser.add_argument("--estimate", action="store_true", help="report without parasitics, as for a placed design")
    parser.add_argument("--period-ns", type=float, default=1.0)
    parser.add_argument("--work", default=str(gl.ROOT / "build" / "checks"))
    parser.add_argument("--replay", action="store_true", help="judge the reports recorded under --work again")
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()
    work = Path(args.work) / "gate_bench"
    out = Path(args.work) / "power"
    out.mkdir(parents=True, exist_ok=True)
    if not args.replay:
        if not args.netlist or not args.group:
            raise gl.CheckError("give --netlist and --group, or --replay")
        if args.estimate == bool(args.top_spef or args.group_spef):
            raise gl.CheckError("give --top-spef and --group-spef, or --estimate without them")
        if not args.estimate:
            gl.need_file(args.top_spef, "top parasitics")
            gl.need_file(args.group_spef, "partition parasitics")

        # Clear the reports of an earlier run
        for name, _, _, _ in WORKLOADS:
            for stale in (f"power_{name}.json", f"annotation_{name}.rpt", f"sram_{name}.tsv", f"instances_{name}.json",
                          f"cells_{name}.tsv", f"gates_{name}.tsv"):
                (out / stale).unlink(missing_ok=True)
        for stale in ("parasitics.rpt", "parasitics.txt", "units.tsv", "breakdown.tsv"):
            (out / stale).unlink(missing_ok=True)
        simulate(check, args, work, out)
    parasitics = out / "parasitics.txt"
    estimate = not parasitics.is_file() or parasitics.read_text().strip() == "none"
    if estimate:
        check.say("note: no wire parasitics, so the figures are estimates")

    # Take the standard cells' share of each report and the SRAMs' figures
    # The standard cells are the sum of the report's own groups, because its total less its macro figure, each
    # rounded to three digits, was off by up to a milliwatt.
    cells_mw = {}
    sram_mw = {}
    srams = {}
    for name, _, _, _ in WORKLOADS:
        share = annotated_share(out / f"annotation_{name}.rpt")
        if share < ANNOTATED_LIMIT:
            raise gl.CheckError(f"{name}: the activity reaches {100 * share:.1f}% of pins, "
                                f"under {100 * ANNOTATED_LIMIT:.0f}%")
        report = json.loads(gl.need_file(out / f"power_{name}.json", "power report").read_text())
        cells_mw[name] = 1000.0 * sum(report[group]["total"] for group in ("Sequential", "Combinational", "Clock"))
        srams[name] = {instance: float(mw) for instance, _, mw in read_rows(out / f"sram_{name}.tsv", "SRAM power", 3)}
        sram_mw[name] = sum(srams[name].values())
        check.say(f"{name}: standard cells {cells_mw[name]:.2f} mW, SRAMs {sram_mw[name]:.2f} mW, "
                  f"activity on {100 * share:.1f}% of pins")

    # Break each workload down, and judge the ratios even where that fails
    problems = []
    try:
        write_breakdown(check, out, cells_mw, srams)
    except gl.CheckError as error:
        problems.append(f"no breakdown: {error}")

    # Judge the two ratios
    full = cells_mw["full_load"]
    idle_ratio = cells_mw["idle"] / full
    eighth_ratio = cells_mw["eighth"] / full
    check.say(f"{'workload':10} {'cells mW':>9} {'SRAMs mW':>9} {'total mW':>9} {'of full':>8}")
    for name, _, _, _ in WORKLOADS:
        check.say(f"{name:10} {cells_mw[name]:9.3f} {sram_mw[name]:9.2f} {cells_mw[name] + sram_mw[name]:9.2f} "
                  f"{100 * cells_mw[name] / full:7.2f}%")
    for name, ratio, limit in (("idle", idle_ratio, IDLE_LIMIT), ("eighth", eighth_ratio, EIGHTH_LIMIT)):
        if ratio > limit:
            problems.append(f"{name} is {100 * ratio:.1f}% of full load, over {100 * limit:.0f}% "
                            f"({cells_mw[name]:.3f} of {full:.3f} mW)")
    if problems:
        raise gl.CheckError("; ".join(problems))
    check.passed(f"full load {full:.2f} mW, idle {100 * idle_ratio:.2f}%, eighth {100 * eighth_ratio:.2f}% "
                 f"of full load in standard cells" + (", estimated without parasitics" if estimate else ""))


if __name__ == "__main__":
    gl.Check("check_power").run(main)
