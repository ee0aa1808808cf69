#!/usr/bin/env python3
"""Summary of the flat timing reports, and each slice pin held to the slice's own port budget."""

import argparse
import csv
import fnmatch
import math
import os
import re
import sys
import tomllib

CHECK_LINE = re.compile(r"^CHECK (\w+) worst_slack_ps (-?\d+\.\d+) tns_ps (-?\d+\.\d+) violations (\d+)$")
ANNOTATION_LINE = re.compile(r"^Found (\d+) (unannotated|partially unannotated) drivers\.$")
PENDING_ROW = re.compile(r"^(flat_timing:budget:\w+:\w+:(?:setup|hold):\w+/\S+)\s+margin (-?\d+\.\d+) ps(\s|$)")

# Margins are printed to 0.1 ps, so a listed figure also covers a margin up to
# 0.05 ps worse that rounds to it
TOLERANCE_PS = 0.05


class InputError(Exception):
    pass


def load_config(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    if "include" in config:
        with open(config["include"], "rb") as handle:
            included = tomllib.load(handle)
        for key, value in included.items():
            if key == "timing":
                config.setdefault("timing", {})
                for part, entries in value.items():
                    config["timing"].setdefault(part, [])
                    config["timing"][part] = entries + config["timing"][part]
            else:
                config.setdefault(key, value)
    return config


def entry_for(entries, name, mode, key=None):
    # Named entries stand after "*" and only tighten it, so the last match binds
    chosen = None
    for entry in entries:
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if key is not None and key not in entry:
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in entry["name"]):
            chosen = entry
    return chosen


def group_name(entry):
    return "+".join(pattern.rstrip("*") for pattern in entry["name"])


def finite(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) and abs(value) < 1e9 else None


def read_checks(path):
    checks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line.startswith("CHECK "):
                found = CHECK_LINE.match(line)
                if not found or found.group(1) in checks:
                    raise InputError("%s:%d: can't read '%s'" % (path, number, line))
                name, worst, tns, count = found.groups()
                checks[name] = (float(worst), float(tns), int(count))
            elif line.endswith("unannotated drivers."):
                found = ANNOTATION_LINE.match(line)
                if not found or found.group(2) in checks:
                    raise InputError("%s:%d: can't read '%s'" % (path, number, line))
                checks[found.group(2)] = int(found.group(1))
    return checks


def read_pending(path):
    """Margin in ps of every flat_timing row of the pending list, by key."""
    listed = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].split(":")[0] != "flat_timing":
                continue
            found = PENDING_ROW.match(line)
            if not found or found.group(1) in listed:
                raise InputError("%s:%d: a flat_timing row must be a budget row, "
                                 "flat_timing:budget:MODE:CORNER:CHECK:INSTANCE/PIN margin -N.N ps and its reason, "
                                 "given once" % (path, number))
            listed[found.group(1)] = float(found.group(2))
    return listed


def port_margins(path, config, mode, sides_judged):
    """{(instance, group, side): [(margin_ps, pin), ...]}, {instance: [untimed pins]},
    {pin: why it has no group's budget} and the instances listed."""
    clock = entry_for(config["timing"]["clock"], "clk", mode)
    hold_uncertainty, setup_uncertainty = (1000 * value for value in clock["uncertainty_ns"])
    entries = config["timing"]["port"]
    grouped = any(entry["name"] != ["*"] for entry in entries if mode in entry.get("modes", [mode]))
    margins = {}
    untimed = {}
    unbudgeted = {}
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise InputError("%s lists no slice pin" % path)
    for row in rows:
        instance, pin = row["instance"], row["pin"]
        base = re.sub(r"\[\d+\]$", "", pin)
        key = "input_ns" if row["direction"] == "input" else "output_ns"
        budget = entry_for(entries, base, mode, key)
        if budget is None:
            unbudgeted[pin] = "no %s budget in mode %s" % (row["direction"], mode)
            continue
        if grouped and budget["name"] == ["*"]:
            unbudgeted[pin] = "only the budget of \"*\", no group's"
        group = group_name(budget)
        low, high = (1000 * value for value in budget[key])
        period = float(row["period_ps"])
        mean = float(row["mean_latency_ps"])
        sides = {}
        if row["direction"] == "input":
            arrival_max = finite(row["arrival_max_ps"])
            arrival_min = finite(row["arrival_min_ps"])
            if arrival_max is not None:
                sides["input max"] = high - (arrival_max - mean)
            if arrival_min is not None:
                sides["input min"] = (arrival_min - mean) - low
        else:
            required_max = finite(row["required_max_ps"])
            required_min = finite(row["required_min_ps"])
            if required_max is not None:
                sides["output max"] = high - (period + mean - setup_uncertainty - required_max)
            if required_min is not None:
                sides["output min"] = (mean + hold_uncertainty - low) - required_min
        if not sides:
            untimed.setdefault(instance, []).append(pin)
        for side, margin in sides.items():
            if side.split()[1] in sides_judged:
                margins.setdefault((instance, group, side), []).append((margin, pin))
    return margins, untimed, unbudgeted, {row["instance"] for row in rows}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="timing_MODE_CORNER.rpt, each with its _ports.csv")
    parser.add_argument("--slice-config", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--title", default="")
    parser.add_argument("--report", required=True)
    # Setup budgets are judged where setup is signed off, hold budgets at the
    # fast corner that they were derived from
    parser.add_argument("--setup-corner", default="slow")
    parser.add_argument("--hold-corner", default="fast")
    args = parser.parse_args()

    errors = []
    try:
        config = load_config(args.slice_config)
        modes = [mode["name"] for mode in config["mode"]]
        listed = read_pending(args.pending)
    except (OSError, KeyError, TypeError, tomllib.TOMLDecodeError, InputError) as error:
        print("ERROR flat_timing.py: %s" % error)
        return 2

    # Each fault is (key, margin or slack in ps, text); only budget keys can
    # be listed as pending
    faults = []
    timing = ["%-8s %-6s %-6s %10s %12s %10s" % ("mode", "corner", "check", "worst_ps", "tns_ps", "failing")]
    instances = ["u_slice%d" % index for index in range(4)]
    ports = ["%-8s %-6s %-11s " % ("mode", "corner", "side") + " ".join("%9s" % name for name in instances)
             + "  %-5s %-22s %s" % ("over", "worst pin", "group")]
    untimed_groups = {}
    unbudgeted_pins = {}
    annotation = ["%-8s %-6s %12s" % ("mode", "corner", "unannotated")]
    judged_places = 0
    sessions = set()
    for path in args.reports:
        found = re.search(r"timing_([a-z]+)_([a-z]+)\.rpt$", path)
        if not found or found.groups() in sessions:
            errors.append("%s is not named timing_MODE_CORNER.rpt, or repeats a session" % path)
            continue
        mode, corner = found.groups()
        sessions.add((mode, corner))
        expected = ["setup", "hold"] if corner == "slow" else ["hold"]
        try:
            checks = read_checks(path)
        except (OSError, UnicodeDecodeError, InputError) as error:
            errors.append("%s %s: %s" % (mode, corner, error))
            continue

        # A driver with only part of its net in the parasitics means that a
        # netlist and its parasitics come from different layouts
        if "partially unannotated" not in checks:
            errors.append("%s %s: no annotation summary in %s" % (mode, corner, path))
        elif checks["partially unannotated"]:
            faults.append(("flat_timing:annotation:%s:%s" % (mode, corner), None,
                           "%d partially annotated drivers" % checks["partially unannotated"]))
        annotation.append("%-8s %-6s %12s" % (mode, corner, checks.get("unannotated", "-")))
        for name in expected:
            if name not in checks:
                errors.append("%s %s: no %s figures in %s" % (mode, corner, name, path))
                continue
            worst, tns, count = checks[name]
            timing.append("%-8s %-6s %-6s %10.2f %12.2f %10d" % (mode, corner, name, worst, tns, count))
            if worst < 0 or count:
                faults.append(("flat_timing:slack:%s:%s:%s" % (mode, corner, name), worst,
                               "%.2f ps worst slack, %d failing endpoints" % (worst, count)))

        csv_path = path[:-len(".rpt")] + "_ports.csv"
        sides_judged = [side for side, judged in (("max", args.setup_corner), ("min", args.hold_corner)) if judged == corner]
        try:
            margins, untimed, unbudgeted, listed_instances = port_margins(csv_path, config, mode, sides_judged)
        except (OSError, ValueError, KeyError, TypeError, InputError) as error:
            errors.append("%s %s: slice ports could not be judged: %s" % (mode, corner, error))
            continue
        if listed_instances != set(instances):
            errors.append("%s %s: %s lists slice instances %s" % (mode, corner, csv_path, " ".join(sorted(listed_instances))))
        for pin, reason in unbudgeted.items():
            unbudgeted_pins.setdefault("flat_timing:unbudgeted:%s:%s" % (mode, pin), reason)
        judged_places += len(instances)
        for group, side in sorted({(group, side) for _, group, side in margins}):
            cells = []
            over = 0
            worst = None
            check = "setup" if side.endswith("max") else "hold"
            for instance in instances:
                pins = margins.get((instance, group, side), [])
                if not pins:
                    cells.append("%9s" % "-")
                    continue
                margin, pin = min(pins)
                cells.append("%9.1f" % margin)
                if worst is None or margin < worst[0]:
                    worst = (margin, "%s/%s" % (instance, pin))
                for pin_margin, name in sorted(pins):
                    if pin_margin < 0:
                        over += 1
                        key = "flat_timing:budget:%s:%s:%s:%s/%s" % (mode, corner, check, instance, name)
                        faults.append((key, pin_margin, "%.1f ps, %s of %s" % (pin_margin, side, group)))
            ports.append("%-8s %-6s %-11s " % (mode, corner, side) + " ".join(cells)
                         + "  %-5d %-22s %s" % (over, worst[1] if worst else "-", group))
        for instance in sorted(untimed):
            pins = " ".join(sorted(untimed[instance]))
            untimed_groups.setdefault(pins, []).append("%s/%s/%s" % (mode, corner, instance))
    faults += [(key, None, reason) for key, reason in unbudgeted_pins.items()]

    # Every mode's setup and hold budgets must have been judged
    for mode in modes:
        for corner in sorted({args.setup_corner, args.hold_corner}):
            if (mode, corner) not in sessions:
                errors.append("no report of mode %s at corner %s" % (mode, corner))

    # A listed pin stays open while it misses by no more than its listed
    # margin; a listed pin that no longer misses must leave the list
    verdicts = []
    missed = 0
    for key, figure, text in faults:
        if key in listed and figure >= listed[key] - TOLERANCE_PS:
            verdicts.append("PENDING %s %s, listed at %.1f ps" % (key, text, listed[key]))
            continue
        missed += 1
        if key in listed:
            verdicts.append("MISS %s %s, worse than the %.1f ps listed" % (key, text, listed[key]))
        else:
            verdicts.append("MISS %s %s" % (key, text))
    for key in sorted(set(listed) - {fault[0] for fault in faults}):
        missed += 1
        verdicts.append("MISS %s listed at %.1f ps in %s, but not over its budget in these reports"
                        % (key, listed[key], args.pending))

    if errors:
        result = "ERROR"
    elif missed:
        result = "FAIL, %d MISS lines" % missed
    elif faults:
        result = "OPEN, %d listed pins over budget" % len(faults)
    else:
        result = "PASS"
    lines = ["Flat timing of " + args.title, "", "Slack by mode, corner and check", ""] + timing
    lines += ["", "Drivers without parasitics (tie cells and unloaded outputs among them)", ""] + annotation
    lines += ["", "Slice pins against their group's budget, setup at %s and hold at %s (worst margin in ps per"
              % (args.setup_corner, args.hold_corner),
              "instance; a negative margin is over budget, and over counts those pins in all instances)", ""] + ports
    lines += ["", "Slice pins with no timed path (constant or unconstrained), by mode, corner and instance"]
    for pins, places in untimed_groups.items():
        lines.append("%s: %s" % (pins, "everywhere" if len(places) == judged_places else " ".join(places)))
    if not untimed_groups:
        lines.append("none")
    lines += [""] + ["ERROR " + error for error in errors] + verdicts
    lines.append("flat timing: " + result)
    os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if errors:
        return 2
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
