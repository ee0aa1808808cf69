#!/usr/bin/env python3
"""Shift a pseudo-random pattern through every scan chain of a level's netlist.

Usage: scan_shift.py LEVEL STAGE --simulator COMMAND [--netlist FILE] [--slice-netlist FILE]
Exits 1 on any miss and 2 when the check cannot run.
"""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim  # noqa: E402
from netlist_sim import NetlistError  # noqa: E402

SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
SLICE_CHAINS = 8
TOP_CHAINS = 8
TOP_CHAIN_OFFSET = 32
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out"}


class ChainError(Exception):
    pass


def is_output(netlist_ports):
    def check(cell, pin):
        if cell == "stlb_slice":
            return netlist_ports.get(pin) == "output"
        return pin in OUTPUT_PINS
    return check


# Structural trace of one chain
def next_stop(netlist, net, end_net):
    """The next element of a chain from a net: a scan input, a scan stage, a
    slice's scan input or the chain's output port, reached through buffers and
    inverters. Returns (kind, instance, bit, inversions)."""
    stops = []
    frontier = [(net, 0)]
    visited = set()
    while frontier:
        current, inversions = frontier.pop()
        if current is None or current in visited:
            continue
        visited.add(current)
        if current == end_net:
            stops.append(("port", None, None, inversions))
        for name, pin, bit in netlist.loads.get(current, []):
            instance = netlist.instances[name]
            cell = instance.cell
            if cell.startswith("SDFH") and pin == "SI":
                stops.append(("flop", name, None, inversions))
            # the top's retiming stages are plain flops on the slices' chains
            elif cell.startswith("DFFHQN") and pin == "D" and "u_scan_stage" in name:
                stops.append(("stage", name, None, inversions))
            elif cell == "stlb_slice" and pin == "scan_in":
                stops.append(("slice", name, bit, inversions))
            # the gate that holds scan_out low outside test mode
            elif pin == "A" and cell.startswith("AND2") and re.fullmatch(r"scan_out_[0-9]+_gate", name):
                frontier.append((instance.pins["Y"][0], inversions))
            elif pin == "A" and re.match(r"(BUF|HB|assign$)", cell):
                frontier.append((instance.pins["Y"][0], inversions))
            elif pin == "A" and cell.startswith("INV"):
                frontier.append((instance.pins["Y"][0], inversions + 1))
    if len(stops) != 1:
        found = ", ".join(f"{kind} {name or ''}".strip() for kind, name, _, _ in stops) or "nothing"
        raise ChainError(f"net {net} leads to {found}")
    return stops[0]


def trace_chain(netlist, start_net, end_net, slice_chains, used):
    """Length in flops and inversion parity of the chain from start_net to end_net."""
    net = start_net
    length = 0
    inversions = 0
    slices = []
    while True:
        kind, name, bit, path_inversions = next_stop(netlist, net, end_net)
        inversions += path_inversions
        if kind == "port":
            return length, inversions % 2, slices
        if name in used and kind != "slice":
            raise ChainError(f"{name} is reached twice")
        instance = netlist.instances[name]
        if kind in ("flop", "stage"):
            used.add(name)
            length += 1
            inversions += 1
            net = instance.pins["QN"][0]
        else:
            if (name, bit) in used:
                raise ChainError(f"{name} scan_in[{bit}] is reached twice")
            used.add((name, bit))
            slices.append((name, bit))
            slice_length, slice_parity = slice_chains[bit]
            length += slice_length
            inversions += slice_parity
            outputs = instance.pins["scan_out"]
            net = outputs[len(outputs) - 1 - bit]


def trace_level(netlist, chains, slice_chains=None, slice_ports=None):
    """Expected length and parity of every chain, by port bit; a chain that
    can't be traced gets its error text instead."""
    netlist.index(is_output(slice_ports or {}))
    used = set()
    expected = {}
    for port in chains:
        try:
            start = netlist.port_bit("scan_in", port)
            end = netlist.port_bit("scan_out", port)
            length, parity, slices = trace_chain(netlist, start, end, slice_chains, used)
            if port < TOP_CHAIN_OFFSET and slice_chains:
                wanted = [(SLICES[port // SLICE_CHAINS], port % SLICE_CHAINS)]
                if slices != wanted:
                    raise ChainError(f"passes {slices}, expected {wanted}")
            expected[port] = (length, parity)
        except ChainError as error:
            expected[port] = str(error)

    scan_flops = {n for n, i in netlist.instances.items() if i.cell.startswith("SDFH")}
    missing = scan_flops - used
    return expected, len(scan_flops), len(missing)


# Simulation result
def read_streams(log, chains):
    streams = {port: ([], []) for port in chains}
    for match in re.finditer(r"^SHIFT (\d+) ([01xzXZ]+) ([01xzXZ]+)$", log, re.M):
        inputs = match.group(2)[::-1]
        outputs = match.group(3)[::-1]
        for port in chains:
            streams[port][0].append(inputs[port])
            streams[port][1].append(outputs[port].lower())
    return streams


def measure(inputs, outputs, window):
    """Delay and parity at which the output repeats the input, or None."""
    for delay in range(0, len(outputs) - window):
        sample = outputs[delay:delay + window]
        if any(bit not in "01" for bit in sample):
            continue
        source = inputs[:window]
        if sample == source:
            return delay, 0
        if sample == [str(1 - int(b)) for b in source]:
            return delay, 1
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["slice", "top"])
    parser.add_argument("stage")
    parser.add_argument("--simulator", required=True, help="command line with {top}, {files} and {plusargs}")
    parser.add_argument("--netlist")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--out")
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()

    design = f"stlb_{arguments.level}"
    netlist_path = arguments.netlist or f"build/{design}/{arguments.stage}.v"
    slice_path = arguments.slice_netlist or f"build/stlb_slice/{arguments.stage}.v"
    out = arguments.out or f"build/checks/scan_{arguments.level}_{arguments.stage}"
    os.makedirs(out, exist_ok=True)

    # structure
    try:
        slice_chains = None
        slice_ports = None
        if arguments.level == "top":
            slice_netlist = netlist_sim.Netlist(slice_path)
            slice_expected, slice_flops, slice_missing = trace_level(slice_netlist, range(SLICE_CHAINS))
            bad = {p: e for p, e in slice_expected.items() if isinstance(e, str)}
            if bad or slice_missing:
                print(f"ERROR slice netlist {slice_path}: chains {bad}, {slice_missing} scan flops on no chain")
                return 2
            slice_chains = slice_expected
            slice_ports = slice_netlist.ports
            print(f"slice {slice_path}: {slice_flops} scan flops, chains "
                  f"{[slice_expected[c][0] for c in range(SLICE_CHAINS)]}")
            chains = list(range(TOP_CHAIN_OFFSET + TOP_CHAINS))
        else:
            chains = list(range(SLICE_CHAINS))
        netlist = netlist_sim.Netlist(netlist_path)
        expected, scan_flops, missing = trace_level(netlist, chains, slice_chains, slice_ports)
        models = netlist_sim.cell_models(os.path.join(out, "cells"))
    except (OSError, NetlistError, KeyError, IndexError, ValueError) as error:
        print(f"ERROR cannot read the netlists: {type(error).__name__}: {error}")
        return 2

    misses = []
    text = f"{scan_flops - missing} of {scan_flops} scan flops on the traced chains"
    print(("pass " if not missing else "MISS ") + text)
    if missing:
        misses.append(text)
    lengths = [e[0] for e in expected.values() if not isinstance(e, str)]
    longest = max(lengths, default=0)
    if not lengths:
        print("ERROR no chain could be traced")
        return 2

    # simulation
    pattern = longest + 64
    cycles = longest + pattern
    files = models + sorted(f for f in glob.glob("tb/models/fakeram*.sv"))
    if arguments.level == "top":
        files.append(slice_path)
    files += [netlist_path, "tb/scan/scan_shift_driver.sv", f"tb/scan/{design}_scan_tb.sv"]
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as listing:
        listing.write("\n".join(os.path.abspath(f) for f in files) + "\n")
    log_path = os.path.join(out, "simulation.log")
    code, seconds, log = netlist_sim.run_simulator(arguments.simulator, f"{design}_scan_tb", file_list,
                                                   [f"+cycles={cycles}"], log_path, arguments.timeout)
    print(f"simulation: {cycles} shift cycles in {seconds:.0f} s, exit {code}, log {log_path}")
    if code is None:
        print(f"ERROR the simulation did not finish within {arguments.timeout} s")
        return 2
    if code != 0 or "SHIFT DONE" not in log:
        print(f"ERROR the simulation failed (exit {code}); last lines:")
        print("\n".join(log.splitlines()[-15:]))
        return 2
    streams = read_streams(log, chains)
    if any(len(streams[p][1]) != cycles for p in chains):
        print(f"ERROR the log holds {len(streams[chains[0]][1])} of {cycles} shift cycles")
        return 2
    if any(bit not in "01" for p in chains for bit in streams[p][0]):
        print("ERROR the bench drove an unknown scan input")
        return 2

    # each chain against its trace
    for port in chains:
        inputs, outputs = streams[port]
        traced = expected[port]
        found = measure(inputs, outputs, 64)
        seen = f"gives the pattern back after {found[0]} cycles, parity {found[1]}" if found else "never gives the pattern back"
        if isinstance(traced, str):
            text = f"chain {port}: not traced ({traced}); simulated chain {seen}"
            print(f"MISS {text}")
            misses.append(text)
            continue
        length, parity = traced
        shifted = outputs[length:]
        wanted = [str(int(b) ^ parity) for b in inputs[:cycles - length]]
        good = shifted == wanted
        text = f"chain {port}: {length} flops, parity {parity}; simulated chain {seen}"
        print(("pass " if good else "MISS ") + text)
        if not good:
            misses.append(text)

    print(f"{'SCAN SHIFT FAIL' if misses else 'SCAN SHIFT PASS'}: {len(chains)} chains, "
          f"{scan_flops} scan flops at this level, longest chain {longest}, {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
