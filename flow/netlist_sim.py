"""Netlist reading and simulator runs shared by the scan and four-state checks."""

import os
import re
import shlex
import signal
import subprocess
import time

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Delay on every flop and latch output of the cell models, in ns. Zero-delay
# gate simulation races where a clock passes more gates (clock gates, later a
# tree) than the data between two flops. Any delay above zero on the outputs
# removes every such race, and this one is far below the shift period.
OUTPUT_DELAY_NS = 0.02


class NetlistError(Exception):
    pass


# Cell models
def cell_models(folder):
    """Copies of the kit's RVT cell models for each threshold, with delayed
    sequential outputs. The kit ships Verilog for RVT only, and the three
    thresholds differ in timing alone."""
    source = os.path.join(PLATFORM, "verilog", "stdcell")
    names = sorted(n for n in os.listdir(source) if re.match(r"asap7sc7p5t_\w+_RVT_\w+\.v$", n))
    if len(names) < 5:
        raise NetlistError(f"kit cell models missing in {source}")
    os.makedirs(folder, exist_ok=True)
    files = []
    for name in names:
        text = open(os.path.join(source, name)).read()
        if "_SEQ_" in name:
            text, delayed = re.subn(r"\bbuf \((QN?), int_fwire_(IQN?)\);", rf"buf #{OUTPUT_DELAY_NS} (\1, int_fwire_\2);", text)
            if delayed < len(re.findall(r"^module (DFF|SDF)", text, re.M)):
                raise NetlistError(f"{name}: {delayed} flop outputs found to delay")
        for suffix in THRESHOLDS:
            copy = os.path.join(folder, name.replace("_RVT_", f"_{THRESHOLDS[suffix]}_"))
            with open(copy, "w") as out:
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
            files.append(copy)

    # physical cells without function
    empty = os.path.join(folder, "physical_cells.v")
    with open(empty, "w") as out:
        for suffix in THRESHOLDS:
            for cell in ("TAPCELL", "TAPCELL_WITH_FILLER", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx2b",
                         "DECAPx4", "DECAPx6", "DECAPx10"):
                out.write(f"module {cell}_ASAP7_75t_{suffix};\nendmodule\n")
    files.append(empty)
    return files


# Structural netlist
class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


def clean_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def split_top_level(text):
    parts, depth, current = [], 0, []
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    parts.append("".join(current))
    return [p.strip() for p in parts if p.strip()]


class Netlist:
    """One flat module of a netlist written by the layout tool: ports,
    instances and the pins on every net."""

    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        text = open(path).read()
        header = re.search(r"^module\s+(\S+)\s*\(", text, re.M)
        if not header:
            raise NetlistError(f"{path}: no module")
        self.module = header.group(1)
        if len(re.findall(r"^module\s", text, re.M)) != 1:
            raise NetlistError(f"{path}: expected one flat module")
        body = text[header.end():]
        if "endmodule" not in body:
            raise NetlistError(f"{path}: no endmodule, the file is cut short")
        body = body[body.index(");") + 2:body.rindex("endmodule")]

        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"^(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
            if declaration:
                kind, _, msb, lsb, names = declaration.groups()
                for name in (clean_name(n) for n in names.split(",")):
                    if msb is not None:
                        self.buses[name] = (int(msb), int(lsb))
                    if kind != "wire":
                        self.ports[name] = kind
                continue
            if statement.startswith("assign"):
                # a feedthrough, read as one buffer a bit
                target, _, source = statement[len("assign"):].partition("=")
                targets, sources = self.bits(target), self.bits(source)
                if not source or len(targets) != len(sources):
                    raise NetlistError(f"{path}: unparsed assign: {statement[:80]}")
                for lhs, rhs in zip(targets, sources):
                    name = f"assign {lhs}"
                    self.instances[name] = Instance(name, "assign", {"A": [rhs], "Y": [lhs]})
                continue
            instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise NetlistError(f"{path}: unparsed statement: {statement[:80]}")
            cell, name, connections = instance.groups()
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\(((?:[^()]|\\\S+ )*)\)", connections):
                pins[pin] = self.bits(expression)
            self.instances[clean_name(name)] = Instance(clean_name(name), cell, pins)

    def bits(self, expression):
        """Nets of a connection, most significant first; None for an open pin."""
        expression = expression.strip()
        if not expression:
            return [None]
        if expression.startswith("{"):
            result = []
            for part in split_top_level(expression[1:-1]):
                result += self.bits(part)
            return result
        constant = re.match(r"^(\d+)'([bh])([0-9a-fA-FxXzZ]+)$", expression)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3), 2 if constant.group(2) == "b" else 16)
            return [f"1'b{(value >> i) & 1}" for i in reversed(range(width))]
        name = clean_name(expression)
        if name in self.buses and not name.endswith("]"):
            msb, lsb = self.buses[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def index(self, is_output):
        """Loads and drivers of every net; is_output(cell, pin) names the outputs."""
        for instance in self.instances.values():
            for pin, nets in instance.pins.items():
                width = len(nets)
                for position, net in enumerate(nets):
                    if net is None:
                        continue
                    terminal = (instance.name, pin, width - 1 - position)
                    table = self.drivers if is_output(instance.cell, pin) else self.loads
                    table.setdefault(net, []).append(terminal)

    def port_bit(self, name, bit):
        if name not in self.buses:
            raise NetlistError(f"{self.path}: no bus port {name}")
        return f"{name}[{bit}]"


# Simulator runs
def run_simulator(template, top, file_list, plusargs, log_path, timeout_s):
    """Run the simulator's command line from the make settings, with {top},
    {files} and {plusargs} filled in. Returns (exit code, seconds, output)."""
    command = template.format(top=top, files=shlex.quote(file_list), plusargs=" ".join(plusargs))
    start = time.monotonic()
    with open(log_path, "w") as log:
        log.write(f"# {command}\n")
        log.flush()
        # own process group, so that a time-out ends the simulator too
        process = subprocess.Popen(command, shell=True, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=timeout_s)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
    seconds = time.monotonic() - start
    return code, seconds, open(log_path, errors="replace").read()
