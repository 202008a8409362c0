#!/usr/bin/env python3
# Shift-mode clocks

import argparse
import re
from pathlib import Path

import gate_level as gl


def read_result(path):
    lines = gl.need_file(path, "result list").read_text().splitlines()
    if not lines or lines[-1] != "done":
        raise gl.CheckError(f"{path} ends before its last line")
    flops = None
    warnings = []
    endpoints = []
    for line in lines[:-1]:
        kind, _, rest = line.partition(" ")
        if kind == "flops" and rest.isdigit():
            flops = int(rest)
        elif kind == "setup" and rest.startswith("Warning:"):
            warnings.append(rest)
        elif kind == "setup" and rest:
            endpoints.append(rest)
        else:
            raise gl.CheckError(f"cannot read the line '{line}' of {path}")
    if flops is None:
        raise gl.CheckError(f"{path} gives no flop count")
    return flops, warnings, endpoints


def main(check):
    parser = argparse.ArgumentParser(description="Require a clock at every register in shift mode")
    parser.add_argument("--top", required=True, help="the level's module")
    parser.add_argument("--db", required=True, help="the level's placed or final database, with scan flops")
    parser.add_argument("--sdc", help="the level's constraints, by default constraints/TOP.sdc")
    parser.add_argument("--view", action="append", default=[], help="a partition's slow Liberty view at the top")
    parser.add_argument("--work", default=str(gl.ROOT / "build" / "checks"))
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    work = Path(args.work) / f"shift_clocks_{args.top}"
    work.mkdir(parents=True, exist_ok=True)

    # Gather the inputs
    database = gl.need_file(args.db, "database")
    sdc = gl.need_file(args.sdc or gl.ROOT / "constraints" / f"{args.top}.sdc", "constraints")
    libraries = [str(path) for path in gl.liberty_files("SS")]
    libraries += [str(gl.need_file(view, "partition view")) for view in args.view]
    check.say(f"timing {database} with {sdc.name} in shift mode")

    # List the scan flops and the endpoints without a clock
    result = work / "result.txt"
    result.unlink(missing_ok=True)
    environment = {
        "SHIFT_DB": str(database),
        "SHIFT_SDC": str(sdc),
        "SHIFT_LIBS": " ".join(libraries),
        "SHIFT_MACRO_DIR": str(gl.LIB_DIR),
        "SHIFT_OUT": str(result),
    }
    log = work / "openroad.log"
    gl.run(["env", *(f"{key}={value}" for key, value in environment.items()), "openroad", "-exit", "-no_splash",
            "-threads", gl.THREADS, str(gl.ROOT / "scripts" / "check_shift_clocks.tcl")], log, args.timeout)
    flops, warnings, endpoints = read_result(result)
    if flops == 0:
        raise gl.CheckError(f"{database} holds no scan flop, so shift mode has nothing to clock")
    for warning in warnings:
        check.say(warning)
    if warnings or endpoints:
        unclocked = len([name for name in endpoints if re.search(r"/(D|SI|SE)$", name)])
        raise gl.CheckError(f"{len(endpoints)} endpoints unconstrained in shift mode, {unclocked} of them flop "
                            f"inputs, such as {endpoints[0] if endpoints else warnings[0]}")
    check.passed(f"{args.top}: every endpoint is clocked in shift mode, {flops} scan flops")


if __name__ == "__main__":
    gl.Check("check_shift_clocks").run(main)
