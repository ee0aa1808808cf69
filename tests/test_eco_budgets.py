"""The slice's input budgets as the top's routed repair reads them."""

import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HELPER = ROOT / "flow" / "top" / "5_eco_budgets.py"
CONFIG = ROOT / "signoff" / "stlb_slice.toml"


def run(*arguments):
    return subprocess.run([sys.executable, str(HELPER), *arguments], capture_output=True, text=True, cwd=ROOT)


class BudgetTest(unittest.TestCase):
    def test_groups_give_their_late_bound(self):
        result = run("--slice-config", str(CONFIG), "lookup_data", "maint_valid", "inject_mask")
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertEqual(result.stdout.splitlines(), ["lookup_data 395.0", "maint_valid 450.0", "inject_mask 500.0"])

    def test_name_without_a_group_fails(self):
        result = run("--slice-config", str(CONFIG), "lookup_data", "no_such_pin")
        self.assertEqual(result.returncode, 1)
        self.assertIn("no_such_pin: no group's input budget in mode func", result.stderr)

    def test_output_has_no_input_budget(self):
        result = run("--slice-config", str(CONFIG), "response_valid")
        self.assertEqual(result.returncode, 1)

    def test_only_the_default_budget_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            config = Path(folder) / "slice.toml"
            config.write_text('[[timing.port]]\nname = ["*"]\nmodes = ["func"]\ninput_ns = [0.010, 0.260]\n')
            result = run("--slice-config", str(config), "lookup_data")
        self.assertEqual(result.returncode, 1)


if __name__ == "__main__":
    unittest.main()
