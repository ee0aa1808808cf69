#!/usr/bin/env python3
"""Run an own check and judge its exit code against signoff/pending.

Usage: pending_gate.py KEY -- COMMAND...

Exit 0 when the check passes and KEY is not listed, or when it misses (exit 1)
and KEY is listed. A listed key whose check passes fails, so that the list is
kept current. A check that can't run (any other exit code) always fails.

A listed key excuses every miss of its check, not only the one it was listed
for. A check whose misses each have their own figure therefore reads
signoff/pending itself, as flow/flat/flat_timing.py does.
"""
import os
import subprocess
import sys
from pathlib import Path

# The project's list, or another one named by PENDING_FILE (for the gate's tests)
PENDING = Path(os.environ.get("PENDING_FILE", Path(__file__).resolve().parent.parent / "signoff" / "pending"))


def listed(key):
    for line in PENDING.read_text().splitlines():
        words = line.split()
        if words and words[0] == key:
            return True
    return False


def main(argv):
    if len(argv) < 3 or argv[1] != "--":
        print("usage: pending_gate.py KEY -- COMMAND...", file=sys.stderr)
        return 2
    key, command = argv[0], argv[2:]
    code = subprocess.call(command)
    is_listed = listed(key)
    if code == 0 and not is_listed:
        print(f"CHECK PASS {key}")
        return 0
    if code == 0:
        print(f"CHECK FAIL {key}: passes, but signoff/pending still lists it")
        return 1
    if code == 1 and is_listed:
        print(f"CHECK OPEN {key}: missed, listed in signoff/pending")
        return 0
    if code == 1:
        print(f"CHECK FAIL {key}: missed, and signoff/pending does not list it")
        return 1
    print(f"CHECK FAIL {key}: the check could not run (exit {code})")
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
