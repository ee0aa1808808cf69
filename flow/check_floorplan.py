#!/usr/bin/env python3
"""Hold a placed DEF to the floorplan and scan targets of its level.

Usage: check_floorplan.py LEVEL PLACED_DEF [--start FLOORPLAN_DEF] [--targets FILE]
Reads the cell and macro sizes from the kit's LEF files. Exits 1 on any miss,
and 2 when an input can't be read, so a missing file never passes.
"""

import argparse
import fnmatch
import glob
import os
import re
import sys
import tomllib

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")


# LEF sizes and classes
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    sizes[name] = {"size": (0.0, 0.0), "class": ""}
                elif name and words[0] == "CLASS" and not sizes[name]["class"]:
                    sizes[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    sizes[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes


def unescape(name):
    return name.replace("\\", "")


# DEF sections
def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design = {"units": units, "die": die, "components": {}, "pins": {}, "nets": {}, "rows": []}

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (float(v) for v in match.groups())
        design["rows"].append((x / units, y / units, count * step / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        location = None
        if place:
            location = (float(place.group(2)) / units, float(place.group(3)) / units, place.group(4))
        design["components"][unescape(words[1])] = {"master": words[2], "place": location}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise ValueError("no PINS section")
    for entry in section.group(1).split(";\n"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        if "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        location = None
        if place:
            location = (float(place.group(2)) / units, float(place.group(3)) / units)
        design["pins"][unescape(words[1])] = location

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise ValueError("no NETS section")
    for entry in section.group(1).split(";\n"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        body = entry.split("+")[0]
        terminals = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
        design["nets"][unescape(words[1])] = terminals
    return design


class Report:
    def __init__(self):
        self.misses = []

    def check(self, good, text):
        print(("pass " if good else "MISS ") + text)
        if not good:
            self.misses.append(text)


def edge_of(point, die, tolerance=1.0):
    x, y = point
    edges = []
    if abs(y - die[1]) < tolerance:
        edges.append("south")
    if abs(y - die[3]) < tolerance:
        edges.append("north")
    if abs(x - die[0]) < tolerance:
        edges.append("west")
    if abs(x - die[2]) < tolerance:
        edges.append("east")
    return edges


def first_match(name, table):
    for pattern, value in table.items():
        if fnmatch.fnmatchcase(name, pattern.replace("\\[", "[[]").replace("\\]", "[]]")):
            return value
    return None


def macro_boxes(design, sizes):
    boxes = {}
    for name, component in design["components"].items():
        master = sizes.get(component["master"])
        if not master or not master["class"].startswith("BLOCK") or not component["place"]:
            continue
        x, y, orient = component["place"]
        width, height = master["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height, orient)
    return boxes


def is_scan_out_gate(instance, master):
    # the AND with test_mode that ends each chain
    return master.startswith("AND2") and re.fullmatch(r"scan_out_[0-9]+_gate", instance) is not None


# scan chains traced from scan_in to scan_out through buffers and inverters
def trace_chain(design, start_pin, end_pin):
    by_terminal = {}
    for net, terminals in design["nets"].items():
        for terminal in terminals:
            by_terminal[terminal] = net

    def next_stops(net):
        # scan inputs and the end pin reached from a net, through repair buffers and inverters
        stops = []
        frontier = [net]
        visited = set()
        while frontier:
            current = frontier.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for instance, pin in design["nets"][current]:
                master = design["components"].get(instance, {}).get("master", "")
                if instance == "PIN" and pin == end_pin:
                    stops.append(("PIN", pin))
                elif pin == "SI":
                    stops.append((instance, pin))
                elif pin == "A" and (re.match(r"(BUF|INV|HB)", master) or is_scan_out_gate(instance, master)):
                    frontier.append(by_terminal.get((instance, "Y")))
        return stops

    net = by_terminal.get(("PIN", start_pin))
    flops = 0
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        stops = next_stops(net)
        if len(stops) != 1:
            return None
        instance, _ = stops[0]
        if instance == "PIN":
            return flops
        flops += 1
        net = by_terminal.get((instance, "QN"), by_terminal.get((instance, "Q")))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("placed")
    parser.add_argument("--start")
    parser.add_argument("--targets", default="flow/floorplan_targets.toml")
    arguments = parser.parse_args()

    try:
        targets = tomllib.load(open(arguments.targets, "rb"))[arguments.level]
        lefs = glob.glob(os.path.join(PLATFORM, "lef", "*.lef"))
        lefs += glob.glob("build/stlb_slice/views/*.lef") if arguments.level == "top" else []
        sizes = read_lef_sizes(lefs)
        placed = read_def(arguments.placed)
        start = read_def(arguments.start) if arguments.start else None
    except (OSError, ValueError, KeyError, AttributeError, tomllib.TOMLDecodeError) as error:
        print(f"ERROR cannot read the inputs: {error}")
        return 2

    report = Report()
    die = placed["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    print(f"die {width:.3f} x {height:.3f} um")

    # outline
    if targets.get("aspect"):
        low, high = targets["aspect"]
        report.check(low <= width / height <= high, f"aspect {width / height:.3f} within {low} to {high}")

    # every component placed, every macro known
    unknown = sorted({c["master"] for c in placed["components"].values() if c["master"] not in sizes})
    report.check(not unknown, f"every master has a LEF size (unknown: {unknown[:5]})")
    unplaced = [n for n, c in placed["components"].items() if c["place"] is None]
    report.check(not unplaced, f"every instance placed ({len(unplaced)} unplaced)")

    boxes = macro_boxes(placed, sizes)
    report.check(len(boxes) == targets["macro_count"], f"{len(boxes)} macros, expected {targets['macro_count']}")

    # macro orientation
    for name, box in sorted(boxes.items()):
        wanted = first_match(name, targets["orientation"])
        if wanted is None and name.startswith("u_reverse_index"):
            wanted = box[4] if box[4] in ("N", "FN") else "N or FN"
        report.check(box[4] == wanted, f"{name} orientation {box[4]}, expected {wanted}")

    # keep-outs around macros
    halo_x, halo_y = targets["macro_halo_um"]
    intruders = 0
    for name, component in placed["components"].items():
        master = sizes.get(component["master"])
        if name in boxes or not master or not component["place"]:
            continue
        x, y, _ = component["place"]
        cell_width, cell_height = master["size"]
        for box in boxes.values():
            if x < box[2] + halo_x and x + cell_width > box[0] - halo_x and y < box[3] + halo_y and y + cell_height > box[1] - halo_y:
                intruders += 1
                break
    report.check(intruders == 0, f"no cell within the macro keep-out of {halo_x} x {halo_y} um ({intruders} inside)")

    # starting utilization from the floorplan, before repair
    if targets.get("start_utilization_pct"):
        if start is None:
            report.check(False, "starting utilization needs --start FLOORPLAN_DEF")
        else:
            cell_area = 0.0
            for name, component in start["components"].items():
                master = sizes.get(component["master"])
                if master and master["class"].startswith("CORE") and "WELLTAP" not in master["class"]:
                    cell_area += master["size"][0] * master["size"][1]
            row_area = sum(length * 0.27 for _, _, length in start["rows"])
            utilization = 100.0 * cell_area / row_area if row_area else 0.0
            low, high = targets["start_utilization_pct"]
            report.check(low <= utilization <= high, f"starting utilization {utilization:.1f}% of the free rows, within {low} to {high}")

    # pin sides
    edge_misses = []
    for name, location in sorted(placed["pins"].items()):
        wanted = first_match(name, targets["signal_pin_edge"])
        if wanted is None:
            edge_misses.append(f"{name}: no side given")
            continue
        if location is None or wanted not in edge_of(location, die):
            edge_misses.append(f"{name}: {location}, expected {wanted}")
    report.check(not edge_misses, f"{len(placed['pins'])} signal pins on their sides ({len(edge_misses)} off: {edge_misses[:3]})")

    if targets.get("clock_pin_center_um"):
        clock = placed["pins"].get("clk")
        center = (die[0] + die[2]) / 2
        good = clock is not None and abs(clock[0] - center) <= targets["clock_pin_center_um"]
        report.check(good, f"clk pin at {clock}, within {targets['clock_pin_center_um']} um of the edge's middle")

    if "east_of_row" in targets:
        row = [box for name, box in boxes.items() if fnmatch.fnmatchcase(name, targets["east_of_row"]["row"])]
        row_end = max((box[2] for box in row), default=None)
        row_bottoms = {round(box[1], 3) for box in row}
        report.check(len(row) == 16 and len(row_bottoms) == 1, f"reverse-index macros in one row ({len(row)} at {len(row_bottoms)} heights)")
        west_pins = [name for name, location in placed["pins"].items()
                     if any(fnmatch.fnmatchcase(name, p) for p in targets["east_of_row"]["pins"])
                     and location is not None and row_end is not None and location[0] <= row_end]
        report.check(row_end is not None and not west_pins, f"core pins east of the row end at {row_end} ({len(west_pins)} west of it)")

    if "max_channel_um" in targets:
        slices = sorted((box for name, box in boxes.items() if name.startswith("u_slice")), key=lambda b: (b[1], b[0]))
        gaps = [slices[i + 1][0] - slices[i][2] for i in range(0, len(slices) - 1, 2)] if len(slices) == 4 else []
        good = len(gaps) == 2 and all(0 <= gap <= targets["max_channel_um"] for gap in gaps)
        report.check(good, f"channels between west and east slices {[round(g, 3) for g in gaps]} um, at most {targets['max_channel_um']}")

    # scan chains
    lengths = []
    for chain in range(targets["scan_chains"]):
        port = chain + targets["scan_port_offset"]
        lengths.append(trace_chain(placed, f"scan_in[{port}]", f"scan_out[{port}]"))
    complete = all(length is not None and length > 0 for length in lengths)
    report.check(complete, f"{targets['scan_chains']} chains traced from scan_in to scan_out, lengths {lengths}")
    if complete:
        spread = max(lengths) - min(lengths)
        report.check(spread <= targets["scan_imbalance"], f"chains balanced within {targets['scan_imbalance']} ({spread})")

    if "slice_scan" in targets:
        by_terminal = {}
        for net, terminals in placed["nets"].items():
            for terminal in terminals:
                by_terminal[terminal] = net

        def reaches(net, target):
            # through repair buffers, inverters and the top's scan stages (D to Q or QN)
            frontier, visited = [net], set()
            while frontier:
                current = frontier.pop()
                if current is None or current in visited:
                    continue
                visited.add(current)
                for instance, pin in placed["nets"][current]:
                    if (instance, pin) == target:
                        return True
                    master = placed["components"].get(instance, {}).get("master", "")
                    if pin == "A" and (re.match(r"(BUF|INV|HB)", master) or is_scan_out_gate(instance, master)):
                        frontier.append(by_terminal.get((instance, "Y")))
                    elif pin == "D" and "u_scan_stage" in instance:
                        frontier.append(by_terminal.get((instance, "QN"), by_terminal.get((instance, "Q"))))
            return False

        wrong = []
        for index, instance in enumerate(targets["slice_scan"]["instances"]):
            for chain in range(targets["slice_scan"]["chains"]):
                bit = 8 * index + chain
                if not reaches(by_terminal.get(("PIN", f"scan_in[{bit}]")), (instance, f"scan_in[{chain}]")):
                    wrong.append(f"scan_in[{bit}]-{instance}")
                if not reaches(by_terminal.get((instance, f"scan_out[{chain}]")), ("PIN", f"scan_out[{bit}]")):
                    wrong.append(f"{instance}-scan_out[{bit}]")
        report.check(not wrong, f"slice chains on scan_in/scan_out bits 8k to 8k+7 ({len(wrong)} wrong: {wrong[:3]})")

    # routing layers of the flow settings
    setting = targets["routing_setting"]
    try:
        found = setting["text"] in open(setting["file"]).read()
    except OSError:
        found = False
    report.check(found, f"{setting['file']} sets '{setting['text']}'")

    print(f"{'FLOORPLAN FAIL' if report.misses else 'FLOORPLAN PASS'}: {len(report.misses)} misses")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
