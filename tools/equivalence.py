#!/usr/bin/env python3
"""Prove a level's last netlist equal to its RTL with gatesyn's reference and eqcheck.

Usage: equivalence.py LEVEL NETLIST
Scan is compared in functional mode: scan_en and test_mode are held at 0,
and the scan outputs are taken off both designs. Only exit 0 of eqcheck passes.
"""

import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
PLATFORM = pathlib.Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
MACRO_LIBS = ["fakeram_256x64", "fakeram7_256x34", "fakeram_32x46"]
CELL_LIBS = ["AO_{vt}_SS_nldm_211120.lib.gz", "INVBUF_{vt}_SS_nldm_220122.lib.gz", "OA_{vt}_SS_nldm_211120.lib.gz",
             "SEQ_{vt}_SS_nldm_220123.lib", "SIMPLE_{vt}_SS_nldm_211120.lib.gz"]
BOXES = {"top": ["stlb_slice"], "slice": []}
# both designs start from a reset of the specification's minimum length
RESETS = {"top": "reset: {rst_n: 0, s_axi_aresetn: 0}", "slice": "reset: {rst_n: 0}"}


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    level, netlist = sys.argv[1], pathlib.Path(sys.argv[2]).resolve()
    design = json.loads((ROOT / "designs" / f"stlb_{level}.json").read_text())
    top = design["top"]

    # eqcheck refuses symbolic links in its paths and inputs in its working folder
    work = (ROOT / "build" / top / "equivalence").resolve()
    shutil.rmtree(work, ignore_errors=True)
    (work / "in").mkdir(parents=True)

    macro_libs = [str(PLATFORM / "lib" / "NLDM" / f"{name}.lib") for name in MACRO_LIBS]
    cell_libs = [str(PLATFORM / "lib" / "NLDM" / f"asap7sc7p5t_{pattern.format(vt=vt)}")
                 for vt in ("RVT", "LVT", "SLVT") for pattern in CELL_LIBS]

    # reference from the RTL
    command = ["gatesyn", "ref", "--top", top, "-o", str(work / "in" / "ref.v"),
               "--findings", str(work / "in" / "findings.txt"), "--remove-port", "scan_out"]
    # the clock gate wrapper holds a kit cell, so the reference reads its library too
    for lib in macro_libs + [lib for lib in cell_libs if "SEQ_RVT" in lib]:
        command += ["--lib", lib]
    for box in BOXES[level]:
        command += ["--blackbox", box]
    command += [str(ROOT / name) for name in design["files"]]
    if subprocess.run(command, cwd=work).returncode != 0:
        print("EQUIVALENCE FAIL: the reference was not written")
        return 1

    # netlist without the scan outputs
    text = netlist.read_text()
    text, ports = re.subn(r"^\s+scan_out,\n", "", text, count=1, flags=re.M)
    text, declarations = re.subn(r"^ output (\[\d+:0\]) scan_out;", r" wire \1 scan_out;", text, count=1, flags=re.M)
    if ports != 1 or declarations != 1:
        print("EQUIVALENCE FAIL: scan_out not found in the netlist's port list")
        return 1
    (work / "in" / "net.v").write_text(text)

    job = "\n".join([
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(macro_libs + cell_libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['clk']",
        "constants: {scan_en: 0, test_mode: 0}",
        RESETS[level],
        "reset_cycles: 4",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "budget_wall_s: 1500",
    ]) + "\n"
    (work / "job.yaml").write_text(job)

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, capture_output=True, text=True)
    verdict = [line for line in result.stdout.splitlines() if "Verdict" in line]
    print(verdict[-1] if verdict else result.stdout[-2000:])

    # A miss may stand while signoff/pending lists it, and a listed item that passes must leave the list
    key = f"equivalence_{level}"
    pending = (ROOT / "signoff" / "pending").read_text().split("\n")
    listed = any(line.split()[:1] == [key] for line in pending)
    if result.returncode == 0:
        print(f"EQUIVALENCE {'FAIL' if listed else 'PASS'}: {top} proved" + (f", but {key} is still listed in signoff/pending" if listed else ""))
        return 1 if listed else 0
    print(f"EQUIVALENCE {'OPEN' if listed else 'FAIL'}: {top} exit {result.returncode}" + (f", listed as {key} in signoff/pending" if listed else ""))
    return 0 if listed else 1


if __name__ == "__main__":
    sys.exit(main())
