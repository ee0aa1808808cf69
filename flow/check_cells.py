#!/usr/bin/env python3
"""Hold a level's cells to the threshold-voltage and starting-utilization targets.

Usage: check_cells.py LEVEL DEF [--netlist NETLIST] [--start FLOORPLAN_DEF] [--targets FILE]
Exits 1 on any miss and 2 when an input can't be read.
"""

import argparse
import glob
import os
import re
import sys
import tomllib

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


class InputError(Exception):
    pass


# LEF classes, sizes and sites
def read_lef(paths):
    masters, sites = {}, {}
    for path in paths:
        name, site = None, None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": None}
            elif words[0] == "SITE" and name is None:
                site = words[1]
            elif words[0] == "CLASS" and name and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and name:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "SIZE" and site:
                sites[site] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] in (name, site):
                name, site = None, None
    return masters, sites


def kind_of(master, masters):
    """logic, tap (well taps and end caps), filler (fill and decap) or macro"""
    if master not in masters:
        raise InputError(f"no LEF for {master}")
    lef_class = masters[master]["class"]
    if lef_class.startswith("BLOCK"):
        return "macro"
    if lef_class == "CORE WELLTAP" or lef_class.startswith("ENDCAP"):
        return "tap"
    if lef_class == "CORE SPACER":
        return "filler"
    if lef_class.startswith("CORE"):
        return "logic"
    raise InputError(f"{master} has LEF class {lef_class!r}")


# DEF components and rows
def read_def(path):
    text = open(path).read()
    if not re.search(r"^END DESIGN", text, re.M):
        raise InputError(f"{path}: no END DESIGN, the file is cut short")
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path}: no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise InputError(f"{path}: {len(components)} components read, the header gives {section.group(1)}")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [(site, int(count) * int(across), int(step) / units)
            for site, count, across, step in re.findall(r"^ROW \S+ (\S+) -?\d+ -?\d+ \S+ DO (\d+) BY (\d+) STEP (\d+) \d+", text, re.M)]
    return components, rows


def read_netlist_cells(path):
    text = open(path).read()
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S", text, re.M)


def count(masters_used, masters):
    counts = {"logic": 0, "tap": 0, "filler": 0, "macro": 0, "R": 0, "L": 0, "SL": 0}
    for master in masters_used:
        kind = kind_of(master, masters)
        counts[kind] += 1
        if kind == "logic":
            threshold = THRESHOLD.search(master)
            if not threshold:
                raise InputError(f"no threshold voltage in the name {master}")
            counts[threshold.group(1)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["slice", "top"])
    parser.add_argument("placed")
    parser.add_argument("--netlist")
    parser.add_argument("--start")
    parser.add_argument("--slice-def", help="the slice's DEF, for the share over the whole design")
    parser.add_argument("--targets", default="flow/cell_targets.toml")
    arguments = parser.parse_args()

    try:
        targets = tomllib.load(open(arguments.targets, "rb"))[arguments.level]
        lefs = glob.glob(os.path.join(PLATFORM, "lef", "*.lef"))
        if arguments.level == "top":
            lefs += glob.glob("build/stlb_slice/views/stlb_slice.lef")
        masters, sites = read_lef(lefs)
        components, _ = read_def(arguments.placed)
        counts = count([master for _, master in components], masters)
        netlist_counts = None
        if arguments.netlist:
            netlist_counts = count(read_netlist_cells(arguments.netlist), masters)
        start = read_def(arguments.start) if arguments.start else None
        slice_counts = None
        if arguments.slice_def:
            slice_components, _ = read_def(arguments.slice_def)
            slice_counts = count([master for _, master in slice_components], masters)
            copies = sum(1 for _, master in components if master == "stlb_slice")
    except (OSError, KeyError, AttributeError, ValueError, InputError, tomllib.TOMLDecodeError) as error:
        print(f"ERROR cannot read the inputs: {error}")
        return 2

    misses = []

    def check(good, text):
        print(("pass " if good else "MISS ") + text)
        if not good:
            misses.append(text)

    # threshold voltages
    logic = counts["logic"]
    print(f"{arguments.placed}: {logic} standard cells, {counts['macro']} macros; not counted: "
          f"{counts['tap']} tap and end cap, {counts['filler']} fill and decap")
    if logic == 0:
        print("ERROR no standard cells")
        return 2
    for suffix, name in NAMES.items():
        print(f"  {name:5} {counts[suffix]:7} {100.0 * counts[suffix] / logic:5.1f}%")
    share = 100.0 * counts["SL"] / logic
    limit = targets["slvt_max_pct"]
    check(share <= limit, f"SLVT {share:.1f}% of the standard cells, at most {limit}%")
    if slice_counts is not None:
        whole = logic + copies * slice_counts["logic"]
        whole_share = 100.0 * (counts["SL"] + copies * slice_counts["SL"]) / whole
        check(whole_share <= limit, f"SLVT {whole_share:.1f}% of the {whole} standard cells of the top and "
                                    f"{copies} slices, at most {limit}%")
    if netlist_counts is not None:
        same = all(netlist_counts[key] == counts[key] for key in ("logic", "R", "L", "SL"))
        check(same, f"netlist {arguments.netlist} has the same cells ({netlist_counts['logic']} standard cells, "
                    f"{netlist_counts['SL']} SLVT)")

    # starting utilization: standard cells of the floorplan over its rows
    if "start_utilization_pct" in targets:
        if start is None:
            check(False, "starting utilization needs --start FLOORPLAN_DEF")
        else:
            start_components, rows = start
            try:
                cell_area = 0.0
                for _, master in start_components:
                    if kind_of(master, masters) == "logic":
                        width, height = masters[master]["size"]
                        cell_area += width * height
                row_area = sum(sites[site][0] * sites[site][1] * count for site, count, _ in rows)
            except (InputError, KeyError, TypeError) as error:
                print(f"ERROR cannot size the floorplan: {error}")
                return 2
            if row_area == 0:
                print("ERROR the floorplan has no rows")
                return 2
            utilization = 100.0 * cell_area / row_area
            low, high = targets["start_utilization_pct"]
            check(low <= utilization <= high,
                  f"starting utilization {utilization:.1f}% ({cell_area:.0f} um2 of standard cells in "
                  f"{row_area:.0f} um2 of rows), within {low} to {high}%")

    print(f"{'CELLS FAIL' if misses else 'CELLS PASS'}: {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
