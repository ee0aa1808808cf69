#!/usr/bin/env python3
"""Write designs/stlb_top.json and designs/stlb_slice.json from the RTL folder.

The two files are generated: edit this script, not them.
"""

import json
import pathlib

ROOT = pathlib.Path(__file__).resolve().parent.parent

# modules that only the top level holds
TOP_ONLY = ["stlb_top", "stlb_core_port", "stlb_request_xbar", "stlb_response_xbar", "stlb_sequencer",
            "stlb_reverse_index", "stlb_registers", "stlb_clock_divider",
            "stlb_fill_table", "stlb_walk_arbiter", "stlb_response_buffer", "stlb_scan_stage"]

RUNS = ["+test=workload", "+test=latency", "+test=hashed", "+test=race_invalidate", "+test=race_block",
        "+test=race_merge", "+test=resets", "+test=registers", "+test=random +seed=1", "+test=random +seed=2",
        "+test=replacement", "+test=errors"]

BENCH_FILES = ["tb/models/fakeram_256x64.sv", "tb/models/fakeram7_256x34.sv", "tb/models/fakeram_32x46.sv",
               "tb/models/ICGx1_ASAP7_75t_R.sv", "tb/stlb_tb_pkg.sv", "tb/stlb_tb.sv"]


def rtl_files():
    files = sorted(p.relative_to(ROOT).as_posix() for p in (ROOT / "rtl").glob("*.sv"))
    files.remove("rtl/stlb_pkg.sv")
    return ["rtl/stlb_pkg.sv"] + files


def common(top, files, sdc):
    return {
        "top": top,
        "files": files,
        "inc": [],
        "clocks": [{"port": "clk", "period_ns": 0.9, "target_ns": 0.9}],
        "reset": {"port": "rst_n", "active": "low", "sync": True},
        "spec": "doc/plan.rst",
        "model": "model/stlb_reference.py",
        "platform": "asap7",
        "flow": {"config": "Makefile", "sdc": sdc},
        "goal": {"figure": None, "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }


def main():
    everything = rtl_files()
    slice_files = [f for f in everything if pathlib.Path(f).stem not in TOP_ONLY]
    modes = ["func", "shift", "capture"]

    top = common("stlb_top", everything, [f"constraints/stlb_top_{mode}.sdc" for mode in modes])
    top["more_resets"] = [{"port": "s_axi_aresetn", "active": "low", "sync": True}]
    top["macros"] = ["fakeram_256x64", "fakeram7_256x34", "fakeram_32x46", "stlb_slice"]
    top["bench"] = {"top": "stlb_tb", "files": BENCH_FILES, "inc": [], "data": [], "seconds": 40,
                    "plusargs": RUNS, "timescale": "1ns/1ps"}

    # The slice is tested where it stands, in the top's bench.
    part = common("stlb_slice", slice_files, [f"constraints/stlb_slice_{mode}.sdc" for mode in modes])
    part["macros"] = ["fakeram_256x64", "fakeram7_256x34", "fakeram_32x46"]
    part["bench"] = {"top": "stlb_tb", "files": [f for f in everything if f not in slice_files] + BENCH_FILES,
                     "inc": [], "data": [], "seconds": 40, "instance": "dut.u_slice0",
                     "plusargs": RUNS, "timescale": "1ns/1ps"}

    for name, design in (("stlb_top", top), ("stlb_slice", part)):
        path = ROOT / "designs" / f"{name}.json"
        path.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
