"""The power table adds up a well-formed level and fails on each broken input."""
import json
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "flow" / "power_table.py"

ROWS = [
    ("u_ram.u_macro", "fakeram_32x46", 0.002, 0.0, 0.0001, 0.0021),
    ("clkbuf_0_clk", "BUFx12_ASAP7_75t_L", 0.0002, 0.0001, 0.0, 0.0003),
    ("clockgate_1", "ICGx1_ASAP7_75t_R", 0.0001, 0.0, 0.0, 0.0001),
    ("state_reg", "SDFHx1_ASAP7_75t_R", 0.0003, 0.0, 0.0, 0.0003),
    ("hold1", "BUFx2_ASAP7_75t_SL", 0.0, 0.0001, 0.0, 0.0001),
    ("_12_", "AND2x2_ASAP7_75t_R", 0.0, 0.0001, 0.0, 0.0001),
]
LIMITS = "[power.macro_mw]\nfakeram_32x46 = 0.4\n"


class PowerTableTest(unittest.TestCase):
    def level(self, folder, rows=ROWS, figure=3.4, activity=True, header=None):
        (folder / "power").mkdir()
        (folder / "activity").mkdir()
        lines = [header or "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
        lines += ["\t".join(str(field) for field in row) for row in rows]
        (folder / "power" / "instances.tsv").write_text("\n".join(lines) + "\n")
        (folder / "report.json").write_text(json.dumps({"figures": {"power_mw": figure}}))
        sets = ['set "::so::activity(clk)" {2e+09 0.5}']
        if activity:
            sets += ['set "::so::activity(u_ram.u_macro.ce_in)" {1e+08 0.25}',
                     'set "::so::activity(u_ram.u_macro.we_in)" {1e+06 0.01}']
        (folder / "activity" / "activity.tcl").write_text("\n".join(sets) + "\nforeach {objects setter} {} {}\n")
        (folder / "limits").mkdir()
        (folder / "limits" / "lvl.limits.toml").write_text(LIMITS)

    def run_table(self, folder, blocks=()):
        command = [sys.executable, str(SCRIPT), "--level", "lvl", str(folder), "--limits-dir", str(folder / "limits")]
        for name, block_folder in blocks:
            command += ["--block", name, str(block_folder)]
        return subprocess.run(command, capture_output=True, text=True)

    def block_level(self, folder, figure):
        self.level(folder, rows=ROWS + [("u_blk", "blk", 0.0, 0.0, 0.0, 0.0)], figure=figure)
        block = folder / "blk_run"
        block.mkdir()
        (block / "report.json").write_text(json.dumps({"figures": {"power_mw": 2.0}}))
        return block

    def test_block_counted(self):
        with tempfile.TemporaryDirectory() as name:
            block = self.block_level(Path(name), 5.4)
            result = self.run_table(Path(name), [("blk", block)])
            self.assertEqual(result.returncode, 0, result.stderr)
            self.assertIn("2.00", result.stdout)

    def test_block_left_out_of_figure(self):
        with tempfile.TemporaryDirectory() as name:
            block = self.block_level(Path(name), 3.4)
            result = self.run_table(Path(name), [("blk", block)])
            self.assertEqual(result.returncode, 0, result.stderr)
            self.assertIn("not in the figure", result.stdout)

    def test_block_without_run(self):
        with tempfile.TemporaryDirectory() as name:
            self.block_level(Path(name), 5.4)
            result = self.run_table(Path(name))
            self.assertEqual(result.returncode, 2)
            self.assertIn("no own run", result.stderr)

    def test_good_level(self):
        with tempfile.TemporaryDirectory() as name:
            self.level(Path(name))
            result = self.run_table(Path(name))
            self.assertEqual(result.returncode, 0, result.stderr)
            self.assertIn("clock gates", result.stdout)
            self.assertIn("25.0%", result.stdout)

    def test_malformed_line(self):
        with tempfile.TemporaryDirectory() as name:
            self.level(Path(name), rows=ROWS + [("_13_", "INVx1_ASAP7_75t_R", "n/a", 0, 0, 0)])
            self.assertEqual(self.run_table(Path(name)).returncode, 2)

    def test_wrong_header(self):
        with tempfile.TemporaryDirectory() as name:
            self.level(Path(name), header="instance\tcell\ttotal_w")
            self.assertEqual(self.run_table(Path(name)).returncode, 2)

    def test_missing_activity(self):
        with tempfile.TemporaryDirectory() as name:
            self.level(Path(name), activity=False)
            result = self.run_table(Path(name))
            self.assertEqual(result.returncode, 2)
            self.assertIn("no activity for the enables", result.stderr)

    def test_sum_differs(self):
        with tempfile.TemporaryDirectory() as name:
            self.level(Path(name), figure=5.0)
            result = self.run_table(Path(name))
            self.assertEqual(result.returncode, 2)
            self.assertIn("add up", result.stderr)

    def test_missing_file(self):
        with tempfile.TemporaryDirectory() as name:
            self.level(Path(name))
            (Path(name) / "power" / "instances.tsv").unlink()
            self.assertEqual(self.run_table(Path(name)).returncode, 2)


if __name__ == "__main__":
    unittest.main()
