#!/usr/bin/env python3
"""The slice's functional input budgets (ps, the late bound) for the pin base names given.

Reads the slice's sign-off configuration as the flat timing check reads it and
prints one line "NAME BUDGET_PS" for each name that has a group's budget. A
name with no input budget, or only the budget of "*", is an error, as it is in
the flat check.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flat"))
import flat_timing  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-config", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("names", nargs="+")
    args = parser.parse_args()
    entries = flat_timing.load_config(args.slice_config)["timing"]["port"]
    failed = False
    for name in args.names:
        entry = flat_timing.entry_for(entries, name, args.mode, "input_ns")
        if entry is None or entry["name"] == ["*"]:
            print("%s: no group's input budget in mode %s" % (name, args.mode), file=sys.stderr)
            failed = True
            continue
        print("%s %.1f" % (name, 1000 * entry["input_ns"][1]))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
