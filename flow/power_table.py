#!/usr/bin/env python3
"""Power of each level by group, from the sign-off command's power outputs.

    power_table.py --level NAME DIR [--level NAME DIR ...] [--block NAME DIR ...] [--run TEXT] [--out FILE]

DIR is a sign-off output folder of level NAME (build/signoff/NAME by default).
The script reads DIR/power/instances.tsv (the power of each instance),
DIR/report.json (the level's power figure) and DIR/activity/activity.tcl (the
workload's activity, for each memory's share of cycles with its chip enable
or write enable set), and the level's memory estimates from
signoff/NAME.limits.toml. It writes reStructuredText tables: power by group,
leakage by threshold voltage, and each memory with its access share.

A hardened block (--block, its own sign-off folder) counts at each of its
instances with its own run's power figure, as the sign-off command counts it
in a whole run; a run that leaves the blocks out of its figure (one with
--only) is read so too, and the table says so. The groups add up to the
reported figure, or the script fails. It also fails
on a missing file, a header or line that it cannot read, a memory without
activity on its chip enable, or a level without memories or registers.
"""

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ["memories (Liberty)", "memories (estimate)", "hardened blocks (own runs)", "clock tree buffers",
          "clock gates", "flops and latches", "repeaters and inverters", "other logic", "fill, taps and ties"]
CLOCK_PREFIXES = ("clkbuf_", "clkload", "clkdelay_", "clkdrive_", "clkinv")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class InputError(Exception):
    pass


def kit_cell(cell):
    match = re.fullmatch(r"(.+)_ASAP7_75t_(R|L|SL)", cell)
    return (match.group(1), match.group(2)) if match else (None, None)


def group_of(instance, cell):
    if cell.startswith("fakeram"):
        return "memories (Liberty)"
    base, _ = kit_cell(cell)
    if base is None:
        return "hardened blocks (own runs)"
    if base.startswith(("FILLER", "TAPCELL", "DECAP", "TIEHI", "TIELO")):
        return "fill, taps and ties"
    if base.startswith("ICG"):
        return "clock gates"
    if instance.split(".")[-1].startswith(CLOCK_PREFIXES):
        return "clock tree buffers"
    if base.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
        return "flops and latches"
    if base.startswith(("BUF", "INV", "HB")):
        return "repeaters and inverters"
    return "other logic"


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is no number")
    # The power tool leaves rounding noise of about -1e-14 W on some instances
    if not math.isfinite(value) or value < -1e-9:
        raise InputError(f"{where}: '{text}' is no power")
    return value


def read_instances(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise InputError(f"{path}: header {header}, expected {HEADER}")
        for number_, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
                raise InputError(f"{path}:{number_}: cannot read '{line.rstrip()}'")
            where = f"{path}:{number_}"
            rows.append((fields[0], fields[1], *[number(value, where) for value in fields[2:]]))
    if not rows:
        raise InputError(f"{path}: no instance")
    return rows


def read_activity(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    # Lines that set one net's toggle rate and duty, then the code that applies
    # them, which names each pin with its backslashes taken out
    activity = {}
    with open(path) as handle:
        for number_, line in enumerate(handle, 1):
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                if not activity or not line.startswith("foreach "):
                    raise InputError(f"{path}:{number_}: cannot read '{line.rstrip()[:80]}'")
                break
            name = match.group(1).replace("\\", "")
            activity[name] = (number(match.group(2), f"{path}:{number_}"), number(match.group(3), f"{path}:{number_}"))
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


def read_figure(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    try:
        figures = json.loads(path.read_text())["figures"]
        return float(figures["power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: no power_mw figure ({error})")


def read_estimates(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    limits = tomllib.loads(path.read_text())
    return {name: float(value) for name, value in limits.get("power", {}).get("macro_mw", {}).items()}


def level_table(name, folder, limits_dir, blocks):
    rows = read_instances(folder / "power" / "instances.tsv")
    activity = read_activity(folder / "activity" / "activity.tcl")
    figure = read_figure(folder / "report.json")
    estimates = read_estimates(limits_dir / f"{name}.limits.toml")

    groups = {group: [0.0, 0.0, 0.0, 0.0, 0] for group in GROUPS}
    leakage = {}
    memories = []
    for instance, cell, internal, switching, leak, total in rows:
        group = group_of(instance, cell)
        entry = groups[group]
        entry[0] += internal
        entry[1] += switching
        entry[2] += leak
        entry[3] += total
        entry[4] += 1
        _, vt = kit_cell(cell)
        if vt:
            leakage[VT_NAMES[vt]] = leakage.get(VT_NAMES[vt], 0.0) + leak
        elif cell.startswith("fakeram"):
            leakage["memories"] = leakage.get("memories", 0.0) + leak
        if cell.startswith("fakeram"):
            estimate = estimates.get(cell)
            if estimate is None:
                raise InputError(f"{name}: no estimate for memory {cell} in {limits_dir / (name + '.limits.toml')}")
            enable = activity.get(f"{instance}.ce_in")
            write = activity.get(f"{instance}.we_in")
            if enable is None or write is None:
                raise InputError(f"{name}: no activity for the enables of memory {instance}")
            memories.append((instance, cell, total, estimate, enable[1], write[1]))
            estimate_entry = groups["memories (estimate)"]
            estimate_entry[3] += estimate / 1000.0
            estimate_entry[4] += 1
    if not memories:
        raise InputError(f"{name}: no memory among the instances")
    if not groups["flops and latches"][4]:
        raise InputError(f"{name}: no register among the instances")

    # Hardened blocks: their instances list no power of their own here
    block_entry = groups["hardened blocks (own runs)"]
    block_mw = 0.0
    for instance, cell, *_ in rows:
        if group_of(instance, cell) == "hardened blocks (own runs)":
            if cell not in blocks:
                raise InputError(f"{name}: no own run given for hardened block {cell} ({instance}); use --block")
            block_mw += blocks[cell]
    total_mw = sum(entry[3] for entry in groups.values()) * 1000.0
    tolerance = max(0.05, 1e-3 * figure)
    blocks_counted = False
    if block_mw and abs(total_mw + block_mw - figure) <= tolerance:
        block_entry[3] += block_mw / 1000.0
        blocks_counted = True
    elif abs(total_mw - figure) > tolerance:
        raise InputError(f"{name}: groups add up to {total_mw:.3f} mW, or {total_mw + block_mw:.3f} mW with the hardened "
                         f"blocks' own runs, the reported figure is {figure:.3f} mW")
    return groups, leakage, memories, figure, blocks_counted


def natural(row):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", row[0])]


def table(title, head, rows):
    columns = list(zip(head, *rows))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", ""]
    lines.append("   " + rule)
    lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(head, widths)).rstrip())
    lines.append("   " + rule)
    for row in rows:
        lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("   " + rule)
    lines.append("")
    return lines


def render(levels, run):
    lines = [f"Power by group at TT on the workload ({run}), generated by flow/power_table.py.", ""]
    for name, (groups, leakage, memories, figure, blocks_counted) in levels.items():
        lines += [name, "-" * len(name), ""]
        rows = []
        for group in GROUPS:
            internal, switching, leak, total, count = groups[group]
            if not count:
                continue
            if group == "memories (estimate)":
                rows.append([group, count, "", "", "", f"{total * 1000:.2f}"])
            elif group == "hardened blocks (own runs)":
                rows.append([group, count, "", "", "", f"{total * 1000:.2f}" if blocks_counted else "not in the figure"])
            else:
                rows.append([group, count, f"{internal * 1000:.2f}", f"{switching * 1000:.2f}", f"{leak * 1000:.3f}",
                             f"{total * 1000:.2f}"])
        rows.append(["total (the sign-off figure)", "", "", "", "", f"{figure:.2f}"])
        lines += table(f"{name}: power by group (mW)", ["Group", "Instances", "Internal", "Switching", "Leakage", "Total"],
                       rows)
        total_leak = sum(leakage.values())
        rows = [[vt, f"{value * 1000:.3f}", f"{100 * value / total_leak:.1f}%" if total_leak else "-"]
                for vt, value in sorted(leakage.items())]
        lines += table(f"{name}: leakage by threshold voltage (mW)", ["Cells", "Leakage", "Share"], rows)
        rows = [[instance, cell, f"{total * 1000:.3f}", f"{estimate:.1f}", f"{100 * enable:.1f}%", f"{100 * write:.1f}%"]
                for instance, cell, total, estimate, enable, write in sorted(memories, key=natural)]
        lines += table(f"{name}: memories, with the share of the workload's time with the chip enable or the write "
                       "enable set", ["Memory", "Cell", "Liberty mW", "Estimate mW", "Enabled", "Written"], rows)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", nargs=2, action="append", metavar=("NAME", "DIR"), required=True)
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("NAME", "DIR"),
                        help="a hardened block and the sign-off folder of its own run")
    parser.add_argument("--limits-dir", type=Path, default=Path("signoff"))
    parser.add_argument("--run", default="this build", help="the run that made the outputs, for the header")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()
    try:
        blocks = {name: read_figure(Path(folder) / "report.json") for name, folder in args.block}
        levels = {name: level_table(name, Path(folder), args.limits_dir, blocks) for name, folder in args.level}
    except (InputError, tomllib.TOMLDecodeError, OSError) as error:
        print(f"power_table: {error}", file=sys.stderr)
        return 2
    text = render(levels, args.run)
    if args.out:
        args.out.write_text(text + "\n")
    else:
        print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
