#!/usr/bin/env python3
"""Prove that survivors 11 and 27 of the top's mutant draw and survivor 18 of
the slice's draw change no output.

Each proof also runs on a broken copy of the RTL, on which it has to fail:
a proof that can't fail proves nothing. An undecided proof, a time-out or a
missing verdict fails the item. Run from the project's root:

    python3 flow/mutants/mutant_proofs.py [--only 11|27|slice18]

Work files go to build/mutant_proofs. The script prints one line per item
and closes with 'N passed, N failed'; it exits 1 when any item failed.

Mutant 11 (rtl/stlb_sequencer.sv:222, bit 2 of 'remembered_valid |
remembered_slot' inverted in the update of remembered_full_group): ABC's
dsec proves the sequencer equal to a copy with the mutant, both from all
registers 0 and with every input of the sequencer free (a stronger claim
than at the top, whose other blocks drive these inputs). Control: the same
job with bit 3 inverted instead, which sets remembered_full_group after the
third remembered block and so changes block_ready; dsec must find it.

Mutant 27 (rtl/stlb_slice.sv:231, u_slice1.init_done loaded with 1 out of
reset): SymbiYosys proves by induction the invariants of
top_init_invariants.sv on stlb_top from all registers 0, with every input
free, the memories, the clock gate and the AXI register block cut out (their
outputs free). They say that in every state in which the mutant's register
(m) differs from the RTL's, both of its readers give the same value. The
copy with the mutant therefore takes the same steps as the RTL. Controls:
u_slice1 given maintenance commands from an input during its sweep (the
proof must fail on maint_same), and u_slice1 reset one edge after the other
slices, so that its sweep ends one cycle later (the proof must not pass).

Slice mutant 18 (rtl/stlb_miss_queue.sv:194, '!(|members)' stuck at 0 in the
clear of answer_active): the invariants of slice_fill_invariants.sv hold on
stlb_slice from all registers 0 under the port rules of slice_fill_rules.sv,
with the memories, and a few signals that the invariants do not need, cut out
(their values free, which only adds behaviour). They say that an answering
group's leader is valid, so the mutated term is 0 wherever it is read, and the
copy with the mutant takes the same steps as the RTL. ABC's 'ind' proves the
inductive step and 'bmc3' the first frames. The same proof runs on the copy
with the mutant in both sub-banks. Controls: the fill rule relaxed so that a
walk may be filled twice, and merged misses that also send a walk (RTL
copy); the proof must not pass on either.
"""

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
WORK = ROOT / "build" / "mutant_proofs"
RTL = ROOT / "rtl"
MODELS = ["tb/models/fakeram_256x64.sv", "tb/models/fakeram7_256x34.sv", "tb/models/fakeram_32x46.sv",
          "tb/models/ICGx1_ASAP7_75t_R.sv"]
SEQUENCER_FILES = ["stlb_pkg.sv", "stlb_fifo.sv", "stlb_fill_table.sv", "stlb_round_robin.sv",
                   "stlb_walk_arbiter.sv", "stlb_sequencer.sv"]
DSEC_SECONDS = 600
SBY_SECONDS = 1200
IND_SECONDS = 900

results = []


def record(name, passed, detail, seconds):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail} ({seconds:.0f} s)", flush=True)


def replace_once(text, old, new, what):
    if text.count(old) != 1:
        raise SystemExit(f"{what}: the text to change is not found once in the RTL; update mutant_proofs.py")
    return text.replace(old, new)


# ---------------------------------------------------------------------------
# mutant 11: sequential equivalence of the sequencer with ABC's dsec
# ---------------------------------------------------------------------------

FULL_GROUP = "remembered_full_group <= {WAY_GROUPS{(remembered_valid | remembered_slot) == '1}};"


def run_abc(command, folder, seconds, log):
    try:
        result = subprocess.run(["yosys-abc", "-c", command], cwd=folder, capture_output=True, text=True,
                                timeout=seconds)
        text = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        text = "killed after the time limit"
    log.write_text(f"yosys-abc -c '{command}'\n{text}")
    return text


def sequencer_aiger(work, name, sequencer):
    """Write NAME.aig: the sequencer with SEQUENCER as its file, every register starting at 0."""
    files = [str(RTL / f) for f in SEQUENCER_FILES[:-1]] + [str(sequencer)]
    script = [
        f"read_slang --top stlb_sequencer --single-unit --ignore-assertions --ignore-timing {' '.join(files)}",
        "proc", "flatten", "opt_clean", "memory -nomap", "memory_map", "dffunmap",
        # the storage reads past the end of the FIFOs (x in the RTL, never reached) read 0 in both designs
        "setundef -undriven -zero", "opt -fast", "techmap", "opt -fast", "dffunmap", "aigmap",
        "setundef -undriven -zero", "opt_clean", "zinit -all", f"write_aiger -zinit {name}.aig",
    ]
    (work / f"{name}.ys").write_text("\n".join(script) + "\n")
    subprocess.run(["yosys", "-q", "-l", f"{name}.log", f"{name}.ys"], cwd=work, check=True,
                   stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)


def dsec(work, golden, candidate):
    """Return ('equivalent' | 'not equivalent' | 'undecided', log text)."""
    command = f"dsec -v -T {DSEC_SECONDS} {golden}.aig {candidate}.aig"
    log = work / f"dsec_{candidate}.log"
    text = run_abc(command, work, DSEC_SECONDS + 60, log)
    if "Networks are NOT EQUIVALENT" in text:
        return "not equivalent", text
    if "Networks are equivalent" in text:
        return "equivalent", text
    return "undecided", text


def prove_11():
    work = WORK / "m11"
    work.mkdir(parents=True, exist_ok=True)
    source = (RTL / "stlb_sequencer.sv").read_text()
    copies = {
        "mutant": FULL_GROUP.replace("(remembered_valid | remembered_slot) == '1",
                                     "((remembered_valid | remembered_slot) ^ 4'b0100) == '1"),
        "control": FULL_GROUP.replace("(remembered_valid | remembered_slot) == '1",
                                      "((remembered_valid | remembered_slot) ^ 4'b1000) == '1"),
    }
    sequencer_aiger(work, "rtl", RTL / "stlb_sequencer.sv")
    for name, line in copies.items():
        (work / name).mkdir(exist_ok=True)
        (work / name / "stlb_sequencer.sv").write_text(replace_once(source, FULL_GROUP, line, "mutant 11"))
        sequencer_aiger(work, name, work / name / "stlb_sequencer.sv")
    for name, expected in (("mutant", "equivalent"), ("control", "not equivalent")):
        start = time.time()
        verdict, _ = dsec(work, "rtl", name)
        what = "sequencer with mutant 11" if name == "mutant" else "control copy (bit 3 inverted)"
        record(f"m11 {name}", verdict == expected,
               f"dsec of the RTL's sequencer and the {what}: {verdict}, expected {expected}", time.time() - start)


# ---------------------------------------------------------------------------
# mutant 27: inductive invariants of the top with SymbiYosys
# ---------------------------------------------------------------------------

def top_ports():
    text = (RTL / "stlb_top.sv").read_text()
    header = text[text.index("module stlb_top"):]
    header = header[:header.index(");")]
    ports = []
    for line in header.splitlines():
        match = re.match(r"\s*(input|output)\s+logic\s*(.*?)\s*(\w+),?\s*$", line)
        if match:
            ports.append(match.groups())
    return ports


def write_wrapper(work):
    ports = top_ports()
    lines = ["// generated by flow/mutants/mutant_proofs.py",
             "module top_init_proof import stlb_pkg::*; ("]
    lines += [f"  input logic {width} {name}," for direction, width, name in ports if direction == "input"]
    lines += ["  output logic m_out", ");"]
    lines += [f"  logic {width} {name};" for direction, width, name in ports if direction == "output"]
    lines.append("  stlb_top dut (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");")
    lines += [
        "  // the mutant's register: init_done <= 1 whenever u_slice1 is out of reset",
        "  logic m;",
        "  always_ff @(posedge clk) m <= dut.u_slice1.rst_n;",
        "  assign m_out = m;",
        "  wire [3:0] I = dut.slice_init_done;",
        "  wire sb = dut.u_slice0.g_subbank[0].u_subbank.init_done;",
        "  wire [7:0] set0 = dut.u_slice0.g_subbank[0].u_subbank.init_set;",
        "  wire quiet = !dut.ports_open && !dut.u_sequencer.walk_fill_ready && !dut.u_sequencer.sd_req_ready",
        "    && dut.u_sequencer.sd_state == 3'd0 && !dut.u_sequencer.u_fill_queue.head_valid",
        "    && dut.u_sequencer.u_fill_queue.stored == '0 && dut.u_sequencer.u_fill_table.valid == '0",
        "    && dut.maint_valid == '0 && dut.u_slice1.u_maintenance.fifo_count == '0;",
        "  logic [7:0] ok;",
        (HERE / "top_init_invariants.sv").read_text(),
        "  top_init_checker u_check (.ok(ok));",
        "endmodule",
    ]
    (work / "top_init_proof.sv").write_text("\n".join(lines) + "\n")


def write_sby(work, name, mode, depth, top_file, engine="smtbmc yices", checker=None):
    design = json.loads((ROOT / "designs" / "stlb_top.json").read_text())
    files = [Path(f).name for f in design["files"]]
    sources = {f: (top_file if f == "stlb_top.sv" else RTL / f) for f in files}
    text = [
        "[options]", f"mode {mode}", f"depth {depth}", "vcd off", "",
        "[engines]", engine, "",
        "[script]",
        "read_verilog -sv -lib " + " ".join(Path(m).name for m in MODELS),
        "read_verilog -formal top_init_checker.v",
        f"read_slang --top top_init_proof --single-unit --ignore-timing --ignore-assertions {' '.join(files)} "
        "top_init_proof.sv",
        "hierarchy -top top_init_proof",
        "proc",
        "cutpoint -blackbox",
        "flatten",
        "cutpoint top_init_proof/w:dut.u_registers.*",
        "opt_clean",
        "zinit -all",
        "",
        "[files]",
    ]
    text += [str(ROOT / m) for m in MODELS]
    text.append(str(checker or HERE / "top_init_checker.v"))
    text += [f"{f} {sources[f]}" for f in files]
    text.append(str(work / "top_init_proof.sv"))
    (work / f"{name}.sby").write_text("\n".join(text) + "\n")


def sby(work, name):
    """Return (status, failed assertions, output)."""
    try:
        result = subprocess.run(["sby", "-f", f"{name}.sby"], cwd=work, capture_output=True, text=True,
                                timeout=SBY_SECONDS)
        text = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        text = "killed after the time limit"
    (work / f"{name}.out").write_text(text)
    match = re.search(r"DONE \((\w+), rc=", text)
    failed = sorted(set(re.findall(r"failed assertion top_init_proof\.u_check\.(\w+)", text)))
    return (match.group(1) if match else "ERROR"), failed, text


def prove_27():
    work = WORK / "m27"
    work.mkdir(parents=True, exist_ok=True)
    # sby keeps each job in a folder of the job's name, so the copies lie in copy_*
    write_wrapper(work)
    top = (RTL / "stlb_top.sv").read_text()
    (work / "copy_commands").mkdir(exist_ok=True)
    (work / "copy_commands" / "stlb_top.sv").write_text(replace_once(
        top, "    .maint_valid(maint_valid[1]),", "    .maint_valid(maint_valid[1] | sd_req_valid),", "control A"))
    (work / "copy_late").mkdir(exist_ok=True)
    (work / "copy_late" / "stlb_top.sv").write_text(replace_once(
        top, "  stlb_slice u_slice1 (\n    .clk(clk),\n    .rst_n(slice_reset_n[1]),",
        "  logic slice1_late_n;\n  always_ff @(posedge clk) slice1_late_n <= slice_reset_n[1];\n\n"
        "  stlb_slice u_slice1 (\n    .clk(clk),\n    .rst_n(slice1_late_n),", "control B"))
    jobs = [
        ("rtl", RTL / "stlb_top.sv", "the RTL", lambda status, failed: status == "PASS", "PASS"),
        ("commands", work / "copy_commands" / "stlb_top.sv", "control A (commands reach u_slice1 in its sweep)",
         lambda status, failed: status == "FAIL" and "maint_same" in failed, "FAIL on maint_same"),
        ("late", work / "copy_late" / "stlb_top.sv", "control B (u_slice1 reset one edge late)",
         lambda status, failed: status in ("FAIL", "UNKNOWN"), "FAIL or UNKNOWN"),
    ]
    for name, top_file, what, judge, expected in jobs:
        write_sby(work, name, "prove", 3, top_file)
        start = time.time()
        status, failed, _ = sby(work, name)
        detail = f"sby prove of the invariants on {what}: {status}"
        if failed:
            detail += f" ({', '.join(failed)} failed)"
        record(f"m27 {name}", judge(status, failed), f"{detail}, expected {expected}", time.time() - start)

    # Control B again, with ports_same alone, by bounded search: the mutant's
    # register opens the ports one cycle early when u_slice1's sweep ends one
    # cycle after the others (edge 258 from the start of zeros).
    (work / "ports_only").mkdir(exist_ok=True)
    checker = work / "ports_only" / "top_init_checker.v"
    checker.write_text("".join(line for line in (HERE / "top_init_checker.v").read_text().splitlines(True)
                               if "assert" not in line or "ports_same" in line))
    write_sby(work, "late_ports", "bmc", 264, work / "copy_late" / "stlb_top.sv", engine="abc bmc3",
              checker=checker)
    if checker.read_text().count("assert (") != 1:
        raise SystemExit("the checker of ports_same must hold that one assertion alone")
    start = time.time()
    status, _, text = sby(work, "late_ports")
    # without a VCD, sby names no assertion; ports_same is the only one there
    steps = re.search(r"Converted (\d+) time steps", text)
    record("m27 late_ports", status == "FAIL",
           f"sby bmc (abc bmc3) of ports_same alone on control B: {status}"
           + (f" in a trace of {steps.group(1)} steps" if steps else "") + ", expected FAIL",
           time.time() - start)


# ---------------------------------------------------------------------------
# slice mutant 18: inductive invariants of the slice, proved with ABC
# ---------------------------------------------------------------------------

ANSWER_CLEAR = "end else if (answer_active && (!(|members) || (answer_load && !(|others)))) begin"
WALK_PUSH = "walk_push <= miss_valid && !merge;"
FILL_RETIRES = "      if (fill_in) outstanding[{fill_bank, fill_entry}] <= 1'b0;\n"

# Signals that the invariants do not need, made free
SLICE_CUTS = [
    "dut.g_subbank[*].u_subbank.select_miss", "dut.g_subbank[*].u_subbank.writeback_valid",
    "dut.g_subbank[*].u_subbank.probe_done", "dut.g_subbank[*].u_subbank.probe_removed",
    "dut.g_subbank[*].u_subbank.probe_ppn", "dut.g_subbank[*].u_subbank.probe_count",
    "dut.g_subbank[*].u_subbank.probe_filled", "dut.g_subbank[*].u_subbank.probe_fill_way",
    "dut.g_subbank[*].u_miss_queue.merge_hits", "dut.g_subbank[*].u_miss_queue.mark_hits",
    "dut.u_large_page_array.check_duplicate", "dut.u_large_page_array.check_victim",
    "dut.u_large_page_array.clear_count",
]


def slice_ports():
    text = (RTL / "stlb_slice.sv").read_text()
    header = text[text.index("module stlb_slice"):]
    header = header[header.index(") (") + 3:header.index(");")]
    ports = []
    for line in header.splitlines():
        match = re.match(r"\s*(input|output)\s+logic\s*(.*?)\s*(\w+),?\s*$", line)
        if match:
            ports.append(match.groups())
    return ports


def write_slice_wrapper(path, rules):
    ports = slice_ports()
    lines = ["// generated by flow/mutants/mutant_proofs.py",
             "module slice_fill_proof import stlb_pkg::*; #(parameter int SUB_BANKS = 2) ("]
    lines += [f"  input logic {width} {name}," for direction, width, name in ports if direction == "input"]
    lines += ["  output logic [23:0] ok_out", ");"]
    lines += [f"  logic {width} {name};" for direction, width, name in ports if direction == "output"]
    lines.append("  stlb_slice dut (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");")
    lines += ["  logic [23:0] ok;", "  assign ok_out = ok;", rules,
              (HERE / "slice_fill_invariants.sv").read_text(),
              "  slice_fill_checker u_check (.ok(ok));", "endmodule"]
    path.write_text("\n".join(lines) + "\n")


def write_slice_sby(work, name, wrapper, sources):
    design = json.loads((ROOT / "designs" / "stlb_slice.json").read_text())
    files = [Path(f).name for f in design["files"]]
    # The memories' clock gates are boxes like the memories, whose clocks they drive
    models = [m for m in MODELS if "fakeram" in m or "ICGx1" in m]
    text = [
        "[options]", "mode bmc", "depth 2", "vcd off", "",
        "[engines]", "abc bmc3", "",
        "[script]",
        "read_verilog -sv -lib " + " ".join(Path(m).name for m in models),
        "read_verilog -formal slice_fill_checker.v",
        f"read_slang --top slice_fill_proof --single-unit --ignore-timing --ignore-assertions {' '.join(files)} "
        "slice_fill_proof.sv",
        "hierarchy -top slice_fill_proof",
        "proc",
        "cutpoint -blackbox",
        "flatten",
    ]
    text += [f"cutpoint slice_fill_proof/w:{cut}" for cut in SLICE_CUTS]
    text += ["opt_clean", "zinit -all", "memory_map", "opt_clean", "", "[files]"]
    text += [str(ROOT / m) for m in models]
    text.append(str(HERE / "slice_fill_checker.v"))
    text += [f"{f} {sources.get(f, RTL / f)}" for f in files]
    text.append(f"slice_fill_proof.sv {wrapper}")
    (work / f"{name}.sby").write_text("\n".join(text) + "\n")


def abc_ind(work, name):
    """Return ('proved' | 'not proved' | 'undecided', log text): the inductive step over one frame."""
    aig = work / name / "model" / "design_aiger.aig"
    if not aig.exists():
        return "undecided", "no AIGER model"
    # one bad-state property, the conjunction of the invariants
    header = aig.read_bytes().split(b"\n", 1)[0].split()
    if header[0] != b"aig" or len(header) < 7 or header[6] != b"1":
        return "undecided", f"unexpected AIGER header {header}"
    command = "read_aiger model/design_aiger.aig; fold; strash; print_stats; ind -F 2 -v"
    text = run_abc(command, work / name, IND_SECONDS, work / f"{name}_ind.log")
    if "Networks are equivalent" in text:
        return "proved", text
    if "Networks are UNDECIDED" in text or "Networks are NOT EQUIVALENT" in text:
        return "not proved", text
    return "undecided", text


def prove_slice_18():
    work = WORK / "slice18"
    work.mkdir(parents=True, exist_ok=True)
    rules = (HERE / "slice_fill_rules.sv").read_text()
    queue = (RTL / "stlb_miss_queue.sv").read_text()
    for name in ("copy_mutant", "copy_walks"):
        (work / name).mkdir(exist_ok=True)
    # the draw mutates sub-bank 1; the copy has the mutant in both sub-banks
    (work / "copy_mutant" / "stlb_miss_queue.sv").write_text(replace_once(
        queue, ANSWER_CLEAR, ANSWER_CLEAR.replace("!(|members) || ", "1'b0 || "), "slice mutant 18"))
    (work / "copy_walks" / "stlb_miss_queue.sv").write_text(replace_once(
        queue, WALK_PUSH, "walk_push <= miss_valid;", "slice control B"))
    write_slice_wrapper(work / "slice_fill_proof.sv", rules)
    write_slice_wrapper(work / "slice_fill_twice.sv", replace_once(rules, FILL_RETIRES, "", "slice control A"))
    jobs = [
        ("rtl", "slice_fill_proof.sv", {}, "the RTL", "proved"),
        ("mutant", "slice_fill_proof.sv", {"stlb_miss_queue.sv": work / "copy_mutant" / "stlb_miss_queue.sv"},
         "the copy with mutant 18 in both sub-banks", "proved"),
        ("twice", "slice_fill_twice.sv", {}, "the RTL, a walk allowed two fills (control A)", "not proved"),
        ("walks", "slice_fill_proof.sv", {"stlb_miss_queue.sv": work / "copy_walks" / "stlb_miss_queue.sv"},
         "control B (merged misses also walk)", "not proved"),
    ]
    for name, wrapper, sources, what, expected in jobs:
        write_slice_sby(work, name, work / wrapper, sources)
        start = time.time()
        status, _, _ = sby(work, name)
        if status != "PASS":
            verdict = f"first frames {status}"
        else:
            verdict, _ = abc_ind(work, name)
        record(f"slice18 {name}", verdict == expected,
               f"bmc3 and ind of the invariants on {what}: {verdict}, expected {expected}", time.time() - start)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--only", choices=["11", "27", "slice18"])
    args = parser.parse_args()
    if args.only in (None, "11"):
        prove_11()
    if args.only in (None, "27"):
        prove_27()
    if args.only in (None, "slice18"):
        prove_slice_18()
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
