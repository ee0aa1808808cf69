"""The pending gate passes a listed miss and fails every other mismatch."""
import os
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

GATE = Path(__file__).resolve().parent.parent / "flow" / "pending_gate.py"


# The gate reads a list of this test's own, with one row
PENDING = tempfile.NamedTemporaryFile("w", suffix="_pending", delete=False)
PENDING.write("example:check          a listed miss of the gate's tests\n")
PENDING.close()


def tearDownModule():
    os.unlink(PENDING.name)


def gate(key, code):
    command = [sys.executable, str(GATE), key, "--", sys.executable, "-c", f"raise SystemExit({code})"]
    environment = dict(os.environ, PENDING_FILE=PENDING.name)
    return subprocess.run(command, capture_output=True, text=True, env=environment).returncode


class PendingGateTest(unittest.TestCase):
    def listed_key(self):
        return "example:check"

    def test_unlisted_pass(self):
        self.assertEqual(gate("no_such_item", 0), 0)

    def test_unlisted_miss_fails(self):
        self.assertEqual(gate("no_such_item", 1), 1)

    def test_listed_miss_stands(self):
        self.assertEqual(gate(self.listed_key(), 1), 0)

    def test_listed_pass_fails(self):
        self.assertEqual(gate(self.listed_key(), 0), 1)

    def test_crash_fails_even_if_listed(self):
        self.assertEqual(gate(self.listed_key(), 2), 1)


if __name__ == "__main__":
    unittest.main()
