#!/usr/bin/env python3
"""Prove a level's netlist equal to its RTL, through synthesis's netlist, with gatesyn's reference and eqcheck."""

import argparse
import json
import os
import pathlib
import re
import resource
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
PLATFORM = pathlib.Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
MACRO_LIBS = ["fakeram_256x64", "fakeram7_256x34", "fakeram_32x46"]
CELL_LIBS = ["AO_{vt}_SS_nldm_211120.lib.gz", "INVBUF_{vt}_SS_nldm_220122.lib.gz", "OA_{vt}_SS_nldm_211120.lib.gz",
             "SEQ_{vt}_SS_nldm_220123.lib", "SIMPLE_{vt}_SS_nldm_211120.lib.gz"]
BOXES = {"top": ["stlb_slice"], "slice": []}
# both designs start from a reset of the specification's minimum length
RESETS = {"top": "{rst_n: 0, s_axi_aresetn: 0}", "slice": "{rst_n: 0}"}
SCAN_OUTPUTS = ["scan_out"]
# findings of the reference that make its x a don't-care
X_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}
THREADS = 4
MEMORY_GB = 12
BUDGETS_S = {"synthesis": 1200, "layout": 300}
OUTCOMES = {0: "equivalent", 1: "not equivalent", 2: "undecided", 3: "netlist refused", 4: "job refused",
            5: "could not run"}


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def drop_outputs(text, top, names):
    """Turn output ports of the top module into wires; return the text and the ports not found."""
    header = re.search(r"^module\s+\\?" + re.escape(top) + r"\s*\((.*?)\);", text, flags=re.M | re.S)
    if not header:
        return text, names
    ports = header.group(1)
    end = text.find("endmodule", header.end())
    body = text[header.end():end]
    missing = []
    for name in names:
        ports, removed = re.subn(r"(\s*,\s*" + name + r"\b(?!\s*\[))|(\b" + name + r"\s*,\s*)|(\b" + name + r"\b(?!\s*\[))",
                                 "", ports, count=1)
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + name + r"\s*;", flags=re.M)
        if removed != 1 or not declaration.search(body):
            missing.append(name)
            continue
        # some writers declare the wire again beside the port
        if re.search(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + name + r"\s*;", body, flags=re.M):
            body = declaration.sub("", body, count=1)
        else:
            body = declaration.sub(r"\1wire\2" + name + ";", body, count=1)
    text = text[:header.start(1)] + ports + text[header.end(1):header.end()] + body + text[end:]
    return text, missing


def mutate(text):
    """Turn the first NAND2x1 into an AND2x2 of the same threshold; return the text and the instance."""
    match = re.search(r"^(\s*)NAND2x1_ASAP7_75t_(\w+)(\s+)(\S+)", text, flags=re.M)
    if not match:
        return text, None
    text = text[:match.start()] + f"{match.group(1)}AND2x2_ASAP7_75t_{match.group(2)}{match.group(3)}{match.group(4)}" + \
        text[match.end():]
    return text, match.group(4)


def copy_hints(source, target, top, boxes):
    """Copy synthesis's stages for the job; return the job keys that hints.lec asks for."""
    shutil.copytree(source, target)
    # The stages name the slice as a library cell, which the job knows only
    # from the reference's box file, so each stage gets that file appended.
    box_text = boxes.read_text() if boxes.exists() else ""
    for stage in target.glob("*.v"):
        text, _ = drop_outputs(stage.read_text(), top, SCAN_OUTPUTS)
        stage.write_text(text + "\n" + box_text)
    needs = []
    for line in (target / "hints.lec").read_text().splitlines():
        match = re.match(r"#\s*the job needs\s+(\w+):\s*(\S+)", line)
        if match:
            needs.append(f"{match.group(1)}: {match.group(2)}")
    return needs


def prove(work, step, job):
    """Run one eqcheck job in the work folder; return its exit code."""
    job = [line.replace("STEP", step) for line in job]
    (work / f"job_{step}.yaml").write_text("\n".join(job) + "\n")
    result = subprocess.run(["eqcheck", "--config", f"job_{step}.yaml"], cwd=work, capture_output=True, text=True)
    (work / f"eqcheck_{step}.out").write_text(result.stdout + result.stderr)
    verdict = [line for line in result.stdout.splitlines() if "Verdict" in line]
    print(f"{step}: " + (verdict[-1].split("[eqcheck] ")[-1][:1500] if verdict else (result.stdout + result.stderr)[-1500:]))
    try:
        used = json.loads((work / f"report_{step}.json").read_text())["resources"]
        print(f"{step}: {used['wall_s']:.0f} s wall, {used['cpu_s']:.0f} s CPU, peak {used['peak_rss_mb']} MB")
    except (OSError, ValueError, KeyError):
        print(f"{step}: eqcheck wrote no readable report")
        return result.returncode or 5
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(BOXES))
    parser.add_argument("netlist", type=pathlib.Path, help="placed or routed netlist")
    parser.add_argument("--synth", type=pathlib.Path, help="synthesized netlist (build/<design>/1_synth.v)")
    parser.add_argument("--hints", type=pathlib.Path,
                        help="stages of the synthesis run that wrote it (build/<design>/1_synth_hints)")
    parser.add_argument("--mutate", choices=["synthesis", "layout"],
                        help="change one gate in the copy of that step's netlist and run that step alone; it must fail")
    arguments = parser.parse_args()

    started = time.monotonic()
    level = arguments.level
    design = json.loads((ROOT / "designs" / f"stlb_{level}.json").read_text())
    top = design["top"]
    netlist = arguments.netlist.resolve()
    synth = (arguments.synth or ROOT / "build" / top / "1_synth.v").resolve()
    hints = (arguments.hints or ROOT / "build" / top / "1_synth_hints").resolve()
    for path in (netlist, synth, hints / "hints.lec"):
        if not path.is_file():
            print(f"EQUIVALENCE FAIL: {path} is missing")
            return 1
    steps = ["synthesis", "layout"]
    if arguments.mutate:
        steps = [arguments.mutate]
    elif netlist == synth:
        steps = ["synthesis"]

    # eqcheck refuses symbolic links in its paths and inputs in its working folder
    work = (ROOT / "build" / top / ("equivalence_mutant" if arguments.mutate else "equivalence")).resolve()
    shutil.rmtree(work, ignore_errors=True)
    (work / "in").mkdir(parents=True)

    macro_libs = [str(PLATFORM / "lib" / "NLDM" / f"{name}.lib") for name in MACRO_LIBS]
    cell_libs = [str(PLATFORM / "lib" / "NLDM" / f"asap7sc7p5t_{pattern.format(vt=vt)}")
                 for vt in ("RVT", "LVT", "SLVT") for pattern in CELL_LIBS]

    # Reference from the RTL, and the box file that every design reads
    command = ["gatesyn", "ref", "--top", top, "-o", str(work / "in" / "ref.v"),
               "--findings", str(work / "in" / "findings.txt")]
    for port in SCAN_OUTPUTS:
        command += ["--remove-port", port]
    # the clock gate wrapper holds a kit cell, so the reference reads its library too
    for lib in macro_libs + [lib for lib in cell_libs if "SEQ_RVT" in lib]:
        command += ["--lib", lib]
    for box in BOXES[level]:
        command += ["--blackbox", box]
    command += [str(ROOT / name) for name in design["files"]]
    if subprocess.run(command, cwd=work, capture_output=True, text=True).returncode != 0:
        print("EQUIVALENCE FAIL: the reference was not written")
        return 1
    findings = {line.split()[0] for line in (work / "in" / "findings.txt").read_text().splitlines() if line.strip()}
    golden_x = "dont_care" if findings & X_FINDINGS else "free"

    # Netlists without the scan outputs, which exist only in the layout
    for name, path in (("synth", synth), ("net", netlist)):
        text, missing = drop_outputs(path.read_text(), top, SCAN_OUTPUTS)
        if missing:
            print(f"EQUIVALENCE FAIL: {', '.join(missing)} not found among the outputs of {path}")
            return 1
        if name == {"synthesis": "synth", "layout": "net"}.get(arguments.mutate):
            text, changed = mutate(text)
            if not changed:
                print(f"EQUIVALENCE FAIL: no NAND2x1 to change in {path}")
                return 1
            print(f"mutant: {changed} of {path.name} is an AND2x2 in place of a NAND2x1")
        (work / "in" / f"{name}.v").write_text(text)

    needs = []
    if "synthesis" in steps:
        needs = copy_hints(hints, work / "in" / "hints", top, work / "in" / "ref.v.boxes")

    common = [
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(macro_libs + cell_libs)}",
        "clock: ['clk']",
        "constants: {scan_en: 0, test_mode: 0}",
        "report_json: 'report_STEP.json'",
        "log_file: 'eqcheck_STEP.log'",
        f"threads: {THREADS}",
        f"budget_rss_gb: {MEMORY_GB}",
        "budget_wall_s: BUDGET",
    ]
    # The RTL against synthesis's netlist, from reset. Registers may be
    # gated, so the clock gates stand for enables as the hints ask, and the
    # control rule stays on for the gated clocks.
    synthesis_job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/synth.v', 'in/ref.v.boxes']",
        *common,
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"reset: {RESETS[level]}",
        "reset_cycles: 4",
        "hints: ['in/hints']",
        *needs,
    ]
    # Synthesis's netlist against the layout's, flop by flop and gate by gate
    # from any state. The scan chains run from one gated clock to the next,
    # which the control rule takes for new crossings although scan_en holds
    # them shut, so the rule is off in this step.
    layout_job = [
        "input_paths:",
        "  - ['in/synth.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        *common,
        "mode: strict",
        "registers: paired",
        "control_rule: off",
    ]
    jobs = {"synthesis": synthesis_job, "layout": layout_job}

    if golden_x == "dont_care":
        print("reference: x where the RTL leaves a value open (findings), compared as a don't-care")
    codes = {}
    for step in steps:
        job = [line.replace("BUDGET", str(BUDGETS_S[step])) for line in jobs[step]]
        codes[step] = prove(work, step, job)
        if codes[step] != 0:
            break
    peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss // 1024
    print(f"script: {time.monotonic() - started:.0f} s wall, largest process {peak} MB")
    failed = [f"{step} {OUTCOMES.get(code, 'failed')} (exit {code})" for step, code in codes.items() if code != 0]
    proved = not failed and len(codes) == len(steps)

    if arguments.mutate:
        print(f"EQUIVALENCE {'PASS' if proved else 'FAIL'}: {top} with one gate changed, " + (", ".join(failed) or "proved"))
        return 0 if proved else 1

    # A miss may stand while signoff/pending lists it, and a listed item that passes must leave the list
    key = f"equivalence_{level}"
    pending = (ROOT / "signoff" / "pending").read_text().split("\n")
    listed = any(line.split()[:1] == [key] for line in pending)
    if proved:
        print(f"EQUIVALENCE {'FAIL' if listed else 'PASS'}: {top} proved"
              + (f", but {key} is still listed in signoff/pending" if listed else ""))
        return 1 if listed else 0
    print(f"EQUIVALENCE {'OPEN' if listed else 'FAIL'}: {top} " + ", ".join(failed)
          + (f", listed as {key} in signoff/pending" if listed else ""))
    return 0 if listed else 1


if __name__ == "__main__":
    sys.exit(main())
