"""The flat timing check on small reports: a listed pin over budget stays open, every other fault fails."""
import importlib.util
import os
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "flow" / "flat" / "flat_timing.py"
GATE = ROOT / "flow" / "pending_gate.py"

CONFIG = """\
[[mode]]
name = "func"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.900
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.010, 0.260]
output_ns = [-0.010, 0.550]

[[timing.port]]
name = ["lookup_valid*"]
modes = ["func"]
input_ns = [0.000, 0.395]

[[timing.port]]
name = ["lookup_ready*"]
modes = ["func"]
output_ns = [-0.010, 0.550]

[[timing.port]]
name = ["event_corrected*"]
modes = ["func"]
output_ns = [-0.030, 0.550]
"""

# Pins of each instance: direction and budget in ps, hold then setup
PINS = {
    "lookup_valid[0]": ("input", 0.0, 395.0),
    "lookup_ready[0]": ("output", -10.0, 550.0),
    "event_corrected[0]": ("output", -30.0, 550.0),
}
PERIOD = 900.0
MEAN = 300.0
HOLD_UNCERTAINTY = 8.0
SETUP_UNCERTAINTY = 25.0

LOOKUP_READY = "flat_timing:budget:func:slow:setup:u_slice0/lookup_ready[0]"
EVENT_CORRECTED = "flat_timing:budget:func:slow:setup:u_slice3/event_corrected[0]"
LISTED = {LOOKUP_READY: -27.0, EVENT_CORRECTED: -5.9}

# A path as report_checks writes it, which the check reads past
PATH = """\
Startpoint: u_slice0/u_core/ready_reg (rising edge-triggered flip-flop clocked by clk)
Endpoint: u_request_xbar/grant_reg_0_ (rising edge-triggered flip-flop clocked by clk)
Path Group: clk
Path Type: {kind}

   Slew    Cap  Fanout    Delay     Time   Description
-------------------------------------------------------------------------
                            0.0      0.0   clock clk (rise edge)
                          412.3    412.3   clock network delay (propagated)
                                   {slack:.1f}   slack ({state})

"""


def pending_text(listed):
    return "".join("%-64s margin %.1f ps  over its group budget on the top's side\n" % item
                   for item in listed.items())


def ports_csv(corner, margins):
    rows = ["instance,pin,direction,period_ps,mean_latency_ps,arrival_max_ps,arrival_min_ps,required_max_ps,required_min_ps"]
    for index in range(4):
        instance = "u_slice%d" % index
        for pin, (direction, low, high) in PINS.items():
            margin = margins.get((corner, instance, pin), 20.0)
            if direction == "input":
                values = (MEAN + high - margin, MEAN + low + margin, 1210.0, 318.0)
            else:
                values = (512.4, 355.1, PERIOD + MEAN - SETUP_UNCERTAINTY - (high - margin),
                          MEAN + HOLD_UNCERTAINTY - low - margin)
            cells = [instance, pin, direction, "%.1f" % PERIOD, "%.3f" % MEAN] + ["%.3f" % value for value in values]
            rows.append(",".join(cells))
    return "\n".join(rows) + "\n"


def timing_report(corner, slacks):
    lines = ["Flat timing, mode func, corner %s, clocks propagated" % corner,
             "top    build/stlb_top/6_finish.v with build/stlb_top/6_finish.spef",
             "slice  build/stlb_slice/6_finish.v with build/stlb_slice/6_finish.spef, instances u_slice0 u_slice1 u_slice2 u_slice3",
             "",
             "Found 214 unannotated drivers.",
             "Found 0 partially unannotated drivers.",
             ""]
    text = "\n".join(lines)
    for check, kind in (("setup", "max"), ("hold", "min")):
        if check == "setup" and corner != "slow":
            continue
        slack, count = slacks.get((corner, check), (37.2 if check == "setup" else 4.8, 0))
        text += "\nCHECK %s worst_slack_ps %.2f tns_ps %.2f violations %d\n" % (check, slack, min(slack, 0) * count, count)
        text += PATH.format(kind=kind, slack=slack, state="VIOLATED" if slack < 0 else "MET")
    return text


class FlatTimingTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.root = Path(self.folder.name)
        (self.root / "stlb_slice.toml").write_text(CONFIG)

    def tearDown(self):
        self.folder.cleanup()

    # Reports with the listed pins at their listed margins, then the changes
    def write(self, changes=None, slacks=None, listed=LISTED):
        margins = {("slow", "u_slice0", "lookup_ready[0]"): -27.0, ("slow", "u_slice3", "event_corrected[0]"): -5.9}
        margins.update(changes or {})
        for corner in ("slow", "fast"):
            (self.root / ("timing_func_%s.rpt" % corner)).write_text(timing_report(corner, slacks or {}))
            (self.root / ("timing_func_%s_ports.csv" % corner)).write_text(ports_csv(corner, margins))
        (self.root / "pending").write_text(pending_text(listed))

    def edit(self, name, old, new):
        path = self.root / name
        text = path.read_text()
        self.assertIn(old, text)
        path.write_text(text.replace(old, new))

    def run_check(self, corners=("slow", "fast")):
        command = [sys.executable, str(CHECK), "--slice-config", str(self.root / "stlb_slice.toml"),
                   "--pending", str(self.root / "pending"), "--report", str(self.root / "flat_timing.rpt")]
        command += [str(self.root / ("timing_func_%s.rpt" % corner)) for corner in corners]
        result = subprocess.run(command, capture_output=True, text=True)
        return result.returncode, result.stdout

    def assert_result(self, code, *lines, corners=("slow", "fast")):
        result, output = self.run_check(corners)
        self.assertEqual(result, code, output)
        for line in lines:
            self.assertIn(line, output)

    def test_clean_layout_passes(self):
        self.write({("slow", "u_slice0", "lookup_ready[0]"): 20.0, ("slow", "u_slice3", "event_corrected[0]"): 20.0},
                   listed={})
        self.assert_result(0, "flat timing: PASS")

    def test_listed_pins_at_their_margins_stay_open(self):
        self.write()
        self.assert_result(0, "PENDING %s -27.0 ps, output max of lookup_ready, listed at -27.0 ps" % LOOKUP_READY,
                           "PENDING %s -5.9 ps, output max of event_corrected" % EVENT_CORRECTED,
                           "flat timing: OPEN, 2 listed pins over budget")

    def test_margin_within_rounding_stays_open(self):
        self.write({("slow", "u_slice0", "lookup_ready[0]"): -27.04})
        self.assert_result(0, "PENDING %s -27.0 ps" % LOOKUP_READY)

    def test_negative_setup_slack_fails_beside_listed_pins(self):
        self.write(slacks={("slow", "setup"): (-80.0, 12)})
        self.assert_result(1, "MISS flat_timing:slack:func:slow:setup -80.00 ps worst slack, 12 failing endpoints")

    def test_negative_hold_slack_fails(self):
        self.write(slacks={("fast", "hold"): (-0.4, 1)})
        self.assert_result(1, "MISS flat_timing:slack:func:fast:hold -0.40 ps")

    def test_unlisted_pin_fails(self):
        self.write({("slow", "u_slice1", "lookup_ready[0]"): -0.3})
        self.assert_result(1, "MISS flat_timing:budget:func:slow:setup:u_slice1/lookup_ready[0] -0.3 ps")

    def test_listed_pin_missing_on_its_other_side_fails(self):
        self.write({("fast", "u_slice0", "lookup_ready[0]"): -2.0})
        self.assert_result(1, "MISS flat_timing:budget:func:fast:hold:u_slice0/lookup_ready[0] -2.0 ps")

    def test_listed_pin_with_worse_margin_fails(self):
        self.write({("slow", "u_slice0", "lookup_ready[0]"): -27.2})
        self.assert_result(1, "MISS %s -27.2 ps, output max of lookup_ready, worse than the -27.0 ps listed" % LOOKUP_READY)

    def test_listed_pin_within_budget_fails(self):
        self.write({("slow", "u_slice3", "event_corrected[0]"): 0.4})
        self.assert_result(1, "MISS %s listed at -5.9 ps" % EVENT_CORRECTED)

    def test_partial_annotation_fails(self):
        self.write()
        self.edit("timing_func_fast.rpt", "Found 0 partially", "Found 3 partially")
        self.assert_result(1, "MISS flat_timing:annotation:func:fast 3 partially annotated drivers")

    def test_pin_without_group_budget_fails(self):
        self.write()
        for corner in ("slow", "fast"):
            self.edit("timing_func_%s_ports.csv" % corner, "u_slice2,lookup_valid[0],", "u_slice2,stray_input[0],")
        self.assert_result(1, "MISS flat_timing:unbudgeted:func:stray_input[0]")

    def test_bare_key_row_is_refused(self):
        self.write()
        with open(self.root / "pending", "a") as handle:
            handle.write("flat_timing                    two slice pins over their group budget\n")
        self.assert_result(2, "ERROR flat_timing.py: %s:3: a flat_timing row must be a budget row" % (self.root / "pending"))

    def test_row_without_margin_is_refused(self):
        self.write(listed={})
        (self.root / "pending").write_text(LOOKUP_READY + "  over its group budget by 27.0 ps\n")
        self.assert_result(2, "ERROR flat_timing.py:")

    def test_slack_row_is_refused(self):
        self.write(slacks={("slow", "setup"): (-80.0, 12)})
        with open(self.root / "pending", "a") as handle:
            handle.write("flat_timing:slack:func:slow:setup  margin -80.0 ps  negative slack\n")
        self.assert_result(2, "ERROR flat_timing.py:")

    def test_unreadable_check_line_fails(self):
        self.write()
        self.edit("timing_func_slow.rpt", "worst_slack_ps 37.20", "worst_slack_ps nan")
        self.assert_result(2, "can't read 'CHECK setup worst_slack_ps nan")

    def test_missing_check_section_fails(self):
        self.write()
        self.edit("timing_func_fast.rpt", "CHECK hold", "hold")
        self.assert_result(2, "ERROR func fast: no hold figures")

    def test_missing_annotation_summary_fails(self):
        self.write()
        self.edit("timing_func_slow.rpt", "Found 0 partially unannotated drivers.\n", "")
        self.assert_result(2, "ERROR func slow: no annotation summary")

    def test_missing_corner_fails(self):
        self.write()
        self.assert_result(2, "ERROR no report of mode func at corner fast", corners=("slow",))

    def test_missing_ports_fails(self):
        self.write()
        os.unlink(self.root / "timing_func_fast_ports.csv")
        self.assert_result(2, "ERROR func fast: slice ports could not be judged")

    def test_missing_instance_fails(self):
        self.write()
        path = self.root / "timing_func_fast_ports.csv"
        path.write_text("".join(line for line in path.read_text().splitlines(True) if not line.startswith("u_slice2,")))
        self.assert_result(2, "lists slice instances u_slice0 u_slice1 u_slice3")


class ProjectListTest(unittest.TestCase):
    def test_project_list_names_each_pin(self):
        spec = importlib.util.spec_from_file_location("flat_timing", CHECK)
        module = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(module)
        listed = module.read_pending(ROOT / "signoff" / "pending")
        for key, margin in listed.items():
            self.assertRegex(key, r"^flat_timing:budget:\w+:(slow|fast):(setup|hold):u_slice[0-3]/\w+(\[\d+\])?$")
            self.assertLess(margin, 0.0, key)

    def test_gate_no_longer_excuses_any_flat_failure(self):
        command = [sys.executable, str(GATE), "flat_timing", "--", "sh", "-c",
                   'echo "FAIL func slow setup: worst slack -80.00 ps"; exit 1']
        environment = dict(os.environ, PENDING_FILE=str(ROOT / "signoff" / "pending"))
        result = subprocess.run(command, capture_output=True, text=True, env=environment)
        self.assertEqual(result.returncode, 1, result.stdout)


if __name__ == "__main__":
    unittest.main()
