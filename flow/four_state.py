#!/usr/bin/env python3
"""Four-state run of stlb_top from an unknown start: no control output may be
unknown after either reset.

Usage: four_state.py rtl --simulator COMMAND [--source-root DIR] [--replace FILE=COPY]
       four_state.py netlist STAGE --simulator COMMAND
Exits 1 on any miss and 2 when the check cannot run.
"""

import argparse
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim  # noqa: E402

BENCH = "tb/four_state/stlb_four_state_tb.sv"
RUNS = ["block", "both"]


def rtl_files(root, replacements):
    design = json.load(open(os.path.join(root, "designs/stlb_top.json")))
    files = [os.path.normpath(os.path.join(root, f)) for f in design["files"]]
    unused = set(replacements) - set(files)
    if unused:
        raise OSError(f"--replace names no file of the list: {sorted(unused)}")
    files = [replacements.get(f, f) for f in files]
    models = [os.path.join(root, f) for f in design["bench"]["files"] if f.startswith("tb/models/")]
    return models + files


def netlist_files(stage, folder):
    models = netlist_sim.cell_models(os.path.join(folder, "cells"))
    rams = sorted(glob.glob("tb/models/fakeram*.sv"))
    netlists = [f"build/stlb_slice/{stage}.v", f"build/stlb_top/{stage}.v"]
    for path in netlists:
        if not os.path.exists(path):
            raise OSError(f"no netlist {path}")
    return ["rtl/stlb_pkg.sv"] + models + rams + netlists


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", choices=["rtl", "netlist"])
    parser.add_argument("stage", nargs="?")
    parser.add_argument("--simulator", required=True, help="command line with {top}, {files} and {plusargs}")
    parser.add_argument("--source-root", default=".")
    parser.add_argument("--replace", action="append", default=[], help="FILE=COPY, a file of the RTL list replaced")
    parser.add_argument("--out")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    if arguments.view == "netlist" and not arguments.stage:
        parser.error("the netlist view needs a stage")

    name = arguments.view if arguments.view == "rtl" else f"netlist_{arguments.stage}"
    out = arguments.out or f"build/checks/four_state_{name}"
    os.makedirs(out, exist_ok=True)

    try:
        if arguments.view == "rtl":
            replacements = {}
            for item in arguments.replace:
                original, copy = item.split("=", 1)
                replacements[os.path.normpath(os.path.join(arguments.source_root, original))] = copy
            files = rtl_files(arguments.source_root, replacements)
        else:
            files = netlist_files(arguments.stage, out)
        files.append(BENCH)
        for path in files:
            if not os.path.exists(path):
                raise OSError(f"missing {path}")
    except (OSError, KeyError, ValueError, netlist_sim.NetlistError) as error:
        print(f"ERROR cannot collect the sources: {error}")
        return 2

    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as listing:
        listing.write("\n".join(os.path.abspath(f) for f in files) + "\n")

    misses = 0
    for run in RUNS:
        log_path = os.path.join(out, f"{run}.log")
        code, seconds, log = netlist_sim.run_simulator(arguments.simulator, "stlb_four_state_tb", file_list,
                                                       [f"+reset={run}"], log_path, arguments.timeout)
        result = re.search(r"^FOUR STATE (PASS|FAIL): (.*)$", log, re.M)
        if code is None:
            print(f"ERROR +reset={run}: no end within {arguments.timeout} s, log {log_path}")
            return 2
        if result is None:
            print(f"ERROR +reset={run}: the run ended (exit {code}) without a result, log {log_path}; last lines:")
            print("\n".join(log.splitlines()[-12:]))
            return 2
        good = result.group(1) == "PASS" and code == 0
        print(("pass " if good else "MISS ") + f"+reset={run}: {result.group(2)}, {seconds:.0f} s")
        for line in re.findall(r"^(?:UNKNOWN|NOTE) .*$", log, re.M):
            print(f"  {line}")
        misses += not good

    print(f"{'FOUR STATE FAIL' if misses else 'FOUR STATE PASS'}: {arguments.view}, {len(RUNS)} runs, {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
