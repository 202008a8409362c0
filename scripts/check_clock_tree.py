#!/usr/bin/env python3
# Skew and insertion delay

import argparse
import re
from collections import defaultdict
from pathlib import Path

import gate_level as gl

PORT_OFFSET_LIMIT_PS = 30.0
MAIN_CLOCK = "clk"
CORNERS = {"slow": "SS", "fast": "FF"}
SOURCES = {"extracted": "extracted parasitics", "global_routing": "global-route estimates",
           "placement": "placement estimates"}
LISTED = 10

# Call a clock network a tree when no net in it drives more than this many pins. Before the tree is built, the
# root gate's output drives every register below it, several hundred pins.
TREE_FANOUT_LIMIT = 64


def corner_files(entries, option, what):
    files = {}
    for entry in entries:
        corner, _, path = entry.partition("=")
        if corner not in CORNERS or not path:
            raise gl.CheckError(f"{option} takes CORNER=FILE with CORNER one of {', '.join(CORNERS)}, not '{entry}'")
        files[corner] = str(gl.need_file(path, f"{corner} {what}"))
    if files and len(files) != len(CORNERS):
        raise gl.CheckError(f"{option} is given for {', '.join(files)} only, and both corners need one")
    return files


def cell_names(path):
    names = re.findall(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", Path(path).read_text(errors="replace"), re.M)
    if not names:
        raise gl.CheckError(f"{path} defines no cell")
    return names


def spef_nets(path):
    # Read the names of the nets that a SPEF file annotates, through its name map, without escapes
    names = {}
    nets = set()
    entry = re.compile(r"^\*(\d+)\s+(\S+)\s*$")
    with open(path, errors="replace") as lines:
        for line in lines:
            if line.startswith("*D_NET"):
                name = line.split()[1]
                nets.add(names.get(name, name).replace("\\", ""))
            elif not nets:
                found = entry.match(line)
                if found:
                    names[f"*{found.group(1)}"] = found.group(2)
    if not nets:
        raise gl.CheckError(f"{path} annotates no net")
    return nets


def read_arrivals(path):
    figures = {"trees": {}, "nets": defaultdict(list), "ports": {}, "registers": defaultdict(dict),
               "partitions": defaultdict(dict), "means": {}, "parasitics": None}
    lines = gl.need_file(path, "arrival list").read_text().splitlines()
    if not lines or lines[-1] != "done":
        raise gl.CheckError(f"{path} ends before its last line")
    for line in lines[:-1]:
        fields = line.split()
        kind = fields[0] if fields else ""
        try:
            if kind == "parasitics" and len(fields) == 2:
                figures["parasitics"] = fields[1]
            elif kind == "tree" and len(fields) == 5:
                figures["trees"][fields[1]] = (int(fields[2]), int(fields[3]), fields[4])
            elif kind == "net" and len(fields) == 3:
                figures["nets"][fields[1]].append(fields[2])
            elif kind == "port" and len(fields) == 3:
                figures["ports"][fields[1]] = fields[2]
            elif kind in ("register", "partition") and len(fields) == 5:
                figures[f"{kind}s"][(fields[1], fields[2])][fields[4]] = float(fields[3])
            elif kind == "mean" and len(fields) == 4:
                figures["means"][(fields[1], fields[2])] = float(fields[3])
            else:
                raise ValueError
        except ValueError:
            raise gl.CheckError(f"cannot read the arrival line '{line}' of {path}")
    return figures


def main(check):
    parser = argparse.ArgumentParser(description="Report skew and insertion delay, and hold port registers to the mean")
    parser.add_argument("--top", required=True, help="the level's module")
    parser.add_argument("--db", required=True, help="the level's database")
    parser.add_argument("--sdc", help="the level's constraints, by default constraints/TOP.sdc")
    parser.add_argument("--spef", action="append", default=[], help="CORNER=FILE, for both corners or neither")
    parser.add_argument("--view", action="append", default=[],
                        help="CORNER=FILE, the partition's Liberty view at the top, for both corners")
    parser.add_argument("--work", default=str(gl.ROOT / "build" / "checks"))
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    work = Path(args.work) / f"clock_tree_{args.top}"
    work.mkdir(parents=True, exist_ok=True)

    # Gather the inputs
    database = gl.need_file(args.db, "database")
    sdc = gl.need_file(args.sdc or gl.ROOT / "constraints" / f"{args.top}.sdc", "constraints")
    spef = corner_files(args.spef, "--spef", "parasitics")
    views = corner_files(args.view, "--view", "partition view")
    partitions = sorted({name for path in views.values() for name in cell_names(path)})
    libraries = {corner: [str(path) for path in gl.liberty_files(kit)] + ([views[corner]] if views else [])
                 for corner, kit in CORNERS.items()}
    rc_file = gl.need_file(gl.LIB_DIR.parent.parent / "setRC.tcl", "wire RC settings")
    check.say(f"reading {database}" + (" with extracted parasitics" if spef else ""))

    # Measure every register's clock arrival in one session
    arrival_file = work / "arrivals.txt"
    arrival_file.unlink(missing_ok=True)
    environment = {
        "CLOCK_DB": str(database),
        "CLOCK_SDC": str(sdc),
        "CLOCK_SLOW_LIBS": " ".join(libraries["slow"]),
        "CLOCK_FAST_LIBS": " ".join(libraries["fast"]),
        "CLOCK_MACRO_DIR": str(gl.LIB_DIR),
        "CLOCK_RC": str(rc_file),
        "CLOCK_SLOW_SPEF": spef.get("slow", ""),
        "CLOCK_FAST_SPEF": spef.get("fast", ""),
        "CLOCK_PARTITIONS": " ".join(partitions),
        "CLOCK_OUT": str(arrival_file),
    }
    log = work / "openroad.log"
    gl.run(["env", *(f"{key}={value}" for key, value in environment.items()), "openroad", "-exit", "-no_splash",
            "-threads", gl.THREADS, str(gl.ROOT / "scripts" / "check_clock_tree.tcl")], log, args.timeout)
    figures = read_arrivals(arrival_file)
    if figures["parasitics"] not in SOURCES or (figures["parasitics"] == "extracted") != bool(spef):
        raise gl.CheckError(f"the session read parasitics as '{figures['parasitics']}' (log {log})")
    estimated = figures["parasitics"] != "extracted"
    check.say(f"timed with {SOURCES[figures['parasitics']]}")
    problems = []

    # Require extracted parasitics on every loaded clock net
    for corner, path in spef.items():
        annotated = spef_nets(path)
        for clock, nets in sorted(figures["nets"].items()):
            missing = [net for net in nets if net.replace("\\", "") not in annotated]
            if missing:
                raise gl.CheckError(f"the {corner} parasitics leave out {len(missing)} nets of clock {clock}, "
                                    f"such as {missing[0]}")

    # Look for a built tree on every clock
    if MAIN_CLOCK not in figures["trees"]:
        raise gl.CheckError(f"no clock {MAIN_CLOCK} in {sdc.name}")
    for clock, (cells, loads, net) in sorted(figures["trees"].items()):
        check.say(f"{clock}: {cells} buffers and inverters in the tree, widest net {net} with {loads} loads")
        if cells == 0 or loads > TREE_FANOUT_LIMIT:
            problems.append(f"no clock tree on {clock} ({net} drives {loads} pins)")

    # Report insertion delay and skew over each clock's registers
    clocks = sorted({clock for clock, _ in figures["registers"]}, key=lambda name: (name != MAIN_CLOCK, name))
    if MAIN_CLOCK not in clocks:
        raise gl.CheckError(f"clock {MAIN_CLOCK} reaches no register")
    note = ", estimated" if estimated else ""
    report = [f"# Port register offsets from the mean arrival, in ps, from {database}"]
    offsets = []
    for clock in clocks:
        for corner in CORNERS:
            arrivals = figures["registers"].get((clock, corner))
            if not arrivals:
                raise gl.CheckError(f"clock {clock} has no arrival at the {corner} corner")
            if (clock, corner) not in figures["means"]:
                raise gl.CheckError(f"no mean arrival of {clock} at the {corner} corner")
            times = list(arrivals.values())
            mean = figures["means"][(clock, corner)]
            own_mean = sum(times) / len(times)
            check.say(f"{clock} {corner}: {len(times)} registers, insertion delay min {min(times):.1f}, "
                      f"mean {mean:.1f}, max {max(times):.1f} ps, skew {max(times) - min(times):.1f} ps{note}")

            # Offsets count from the port budgets' mean, which must be the mean of the same registers
            if abs(own_mean - mean) > 0.5:
                problems.append(f"the mean of {clock}'s registers at {corner} is {own_mean:.1f} ps here and "
                                f"{mean:.1f} ps for the port budgets")

            # Compare the port registers with the mean
            port_offsets = {inst: arrivals[inst] - mean for inst in figures["ports"] if inst in arrivals}
            if not port_offsets:
                continue
            early = min(port_offsets.values())
            late = max(port_offsets.values())
            check.say(f"{clock} {corner}: {len(port_offsets)} port registers from {early:+.1f} to {late:+.1f} ps "
                      f"of the mean{note}")
            ranked = sorted(port_offsets.items(), key=lambda item: -abs(item[1]))
            for rank, (inst, offset) in enumerate(ranked):
                report.append(f"{clock} {corner} {offset:+7.1f} {inst} {figures['ports'][inst]}")
                offsets.append((abs(offset), clock, corner, inst))
                if abs(offset) > PORT_OFFSET_LIMIT_PS and rank < LISTED:
                    check.say(f"{clock} {corner}: {inst} ({figures['ports'][inst]}) is {offset:+.1f} ps "
                              f"from the mean")
    (work / "port_registers.rpt").write_text("\n".join(report) + "\n")
    check.say(f"port register offsets in {work / 'port_registers.rpt'}")

    # Report each partition's clock pin against the top's mean
    for corner in CORNERS:
        for clock in clocks:
            mean = figures["means"][(clock, corner)]
            for pin, time in sorted(figures["partitions"].get((clock, corner), {}).items()):
                check.say(f"{clock} {corner}: partition pin {pin} at {time:.1f} ps, {time - mean:+.1f} ps "
                          f"from the top's mean of {mean:.1f} ps{note}")
    if partitions and not figures["partitions"]:
        problems.append(f"no clock reaches an instance of {', '.join(partitions)}")

    # Judge the port registers
    unclocked = sorted(set(figures["ports"]) - {inst for arrivals in figures["registers"].values()
                                                 for inst in arrivals})
    if unclocked:
        problems.append(f"{len(unclocked)} port registers have no clock arrival, such as {unclocked[0]}")
    if not offsets:
        problems.append("no port register found")
    else:
        worst, _, worst_corner, worst_inst = max(offsets)
        beyond = {entry[3] for entry in offsets if entry[0] > PORT_OFFSET_LIMIT_PS}
        if beyond:
            problems.append(f"{len(beyond)} port registers lie over {PORT_OFFSET_LIMIT_PS:.0f} ps from the mean, "
                            f"worst {worst_inst} by {worst:.1f} ps at {worst_corner}{note}")
    if problems:
        for problem in problems:
            check.say(problem)
        raise gl.CheckError("; ".join(problems))
    ports = len({entry[3] for entry in offsets})
    skews = []
    for corner in CORNERS:
        times = figures["registers"][(MAIN_CLOCK, corner)].values()
        skews.append(f"{max(times) - min(times):.1f} ps at {corner}")
    check.passed(f"{args.top}: {ports} port registers within {PORT_OFFSET_LIMIT_PS:.0f} ps of the mean "
                 f"(worst {worst:.1f} ps at {worst_corner}), {MAIN_CLOCK} skew {' and '.join(skews)}"
                 + (f", on {SOURCES[figures['parasitics']]}" if estimated else ""))


if __name__ == "__main__":
    gl.Check("check_clock_tree").run(main)
