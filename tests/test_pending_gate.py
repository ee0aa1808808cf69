"""The pending gate passes a listed miss and fails every other mismatch."""
import subprocess
import sys
import unittest
from pathlib import Path

GATE = Path(__file__).resolve().parent.parent / "flow" / "pending_gate.py"


def gate(key, code):
    command = [sys.executable, str(GATE), key, "--", sys.executable, "-c", f"raise SystemExit({code})"]
    return subprocess.run(command, capture_output=True, text=True).returncode


class PendingGateTest(unittest.TestCase):
    def listed_key(self):
        pending = GATE.parent.parent / "signoff" / "pending"
        keys = [line.split()[0] for line in pending.read_text().splitlines() if line.split()]
        self.assertTrue(keys, "signoff/pending lists nothing to test with")
        return keys[0]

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
