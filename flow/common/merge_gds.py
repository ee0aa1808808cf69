#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' and blocks' own layouts merged in.

Usage: merge_gds.py --tech TECHNOLOGY.lyt --def DESIGN.def --out DESIGN.gds
                    --lef FILE ... --gds FILE ... [--empty PATTERN ...]
"""

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tech", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--empty", nargs="*", default=[],
                        help="cells that may have no layout of their own (kept as their LEF view)")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The technology file names its LEF relative to the DEF's folder, so the
    # LEF files are given here with full paths instead.
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False

    # Cell and block layouts, read once, stand in for the LEF views
    layouts = []
    provided = set()
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
        provided.update(cell.name for cell in layout.each_cell())
    config.macro_layouts = layouts

    design = db.Layout()
    design.read(args.def_file, options)
    top = design.top_cells()
    if len(top) != 1:
        sys.exit("merge_gds.py: %d top cells in %s" % (len(top), args.def_file))
    top = top[0]

    # Every placed master needs its own layout, unless it may be empty. Vias
    # are cells of the DEF reader's own and are left out.
    masters = set()
    for path in args.lef:
        with open(path) as lef:
            masters.update(line.split()[1] for line in lef if line.startswith("MACRO "))
    used = set()
    for instance in top.each_inst():
        if instance.cell.name in masters:
            used.add(instance.cell.name)
    missing = sorted(name for name in used
                     if name not in provided and not any(fnmatch.fnmatch(name, pattern) for pattern in args.empty))
    if missing:
        sys.exit("merge_gds.py: no layout for %s" % " ".join(missing))

    design.write(args.out)
    print("merge_gds.py: %s with %d masters, %d instances" % (args.out, len(used), top.child_instances()))


if __name__ == "__main__":
    main()
