"""Netlist reading, cell models and Icarus runs for the gate-level simulations."""

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(os.path.abspath(__file__)).parents[1]
SIM = ROOT / "build" / "sim"
LEVELS = ("eq_slice", "manama_eq")
SLICES = [f"u_slice_{index}" for index in range(4)]
THRESHOLDS = ("L", "R", "SL")
PHYSICAL = ["TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]

PASS, MISS, CANNOT = 0, 1, 2


def cannot(message):
    print(f"cannot run: {message}")
    sys.exit(CANNOT)


def require_tools(*tools):
    missing = [tool for tool in tools if shutil.which(tool) is None]
    if missing:
        cannot(f"{', '.join(missing)} not on PATH")


def flow_home():
    home = os.environ.get("FLOW_HOME")
    if not home or not Path(home, "platforms", "asap7").is_dir():
        cannot("FLOW_HOME does not point at a flow with the asap7 platform")
    return Path(home)


def level_path(level, name):
    return ROOT / "build" / level / name


def existing(path, what):
    path = Path(path).resolve()
    if not path.is_file():
        cannot(f"{what} {path} does not exist")
    return path


# cell models

def cell_models(timed):
    """Models for every threshold, made at run time from the platform's RVT set.

    The copies get a 1 ps precision and lose the edge-sensitive ifnone paths of
    the set/reset flop, which Icarus rejects with -gspecify. Every flop and
    latch output gets 10 ps, so that clock-tree cells without delay cannot
    race the data. With timed=True this is a path delay, which SDF replaces.
    Otherwise it is a gate delay, and the gates that only feed timing-check
    conditions are left out to save time.
    """
    stdcell = flow_home() / "platforms" / "asap7" / "verilog" / "stdcell"
    sources = sorted(stdcell.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if len(sources) != 5:
        cannot(f"expected five RVT model files in {stdcell}, found {len(sources)}")
    text = "\n".join(path.read_text() for path in sources)
    text = text.replace("`timescale 1ns/10ps", "`timescale 1ns/1ps")
    text = re.sub(r"^\s*ifnone\s*\(\s*(?:pos|neg)edge[^\n]*\n", "", text, flags=re.M)

    # the delayed copies that the timing checks would drive are plain
    # assigns, because Icarus 12 leaves them undriven
    text = re.sub(r",\s*,\s*,\s*delayed_\w+\s*,\s*delayed_\w+\s*\)", ")", text)
    text = re.sub(r"^(\s*)wire (delayed_[A-Za-z]+(?:, delayed_[A-Za-z]+)*);", copy_delayed, text, flags=re.M)
    if timed:
        text = re.sub(r"module (?:DFF|SDF|DHL|DLL)\w+ .*?endmodule", delay_paths, text, flags=re.S)
    else:
        text = re.sub(r"module (?:DFF|SDF|DHL|DLL)\w+ .*?endmodule", delay_outputs, text, flags=re.S)
        text = re.sub(r"// Additional timing gates\n.*?(?=\n\s*specify)", "", text, flags=re.S)
    text += "".join(f"\nmodule {cell}_ASAP7_75t_R;\nendmodule\n" for cell in PHYSICAL)

    folder = SIM / "cells" / ("timed" if timed else "unit")
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for threshold in THRESHOLDS:
        path = folder / f"asap7_{threshold}.v"
        body = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text)
        if not path.exists() or path.read_text() != body:
            path.write_text(body)
        files.append(path)
    return files


def copy_delayed(match):
    names = match.group(2).split(", ")
    return match.group(0) + "".join(f"\n{match.group(1)}assign {name} = {name[len('delayed_'):]};"
                                    for name in names)


def delay_paths(match):
    return re.sub(r"^(\s*\(.*(?:CLK|D =>).*\)) = 0;$", r"\1 = 0.010;", match.group(0), flags=re.M)


def delay_outputs(match):
    return re.sub(r"\bbuf \((QN?), ", r"buf #(0.010) (\1, ", match.group(0))


def sram_model():
    return existing(ROOT / "sim" / "fakeram_256x128.v", "SRAM model")


# netlists

TOKENS = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENTS = re.compile(r"(?<!\\)//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def width(self, port):
        return len(self.bits(port))


class NetlistError(Exception):
    pass


def read_netlist(paths):
    modules = {}
    for path in paths:
        text = COMMENTS.sub(" ", Path(path).read_text(errors="replace"))
        tokens = [token[1:] if token.startswith("\\") else token for token in TOKENS.findall(text)]
        try:
            parse_modules(tokens, modules)
        except (IndexError, ValueError, NetlistError) as error:
            raise NetlistError(f"{path}: {error}") from None
    return modules


def parse_modules(tokens, modules):
    position = 0

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            raise NetlistError(f"expected {token!r}, found {tokens[position]!r} at token {position}")
        position += 1

    def number_range():
        nonlocal position
        expect("[")
        msb = int(tokens[position])
        position += 1
        lsb = msb
        if tokens[position] == ":":
            lsb = int(tokens[position + 1])
            position += 2
        expect("]")
        return msb, lsb

    def expression(module):
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            if tokens[position].isdigit() and tokens[position + 1] == "{":
                count = int(tokens[position])
                position += 1
                inner = expression(module)
                expect("}")
                return inner * count
            bits = expression(module)
            while tokens[position] == ",":
                position += 1
                bits += expression(module)
            expect("}")
            return bits
        if "'" in token:
            position += 1
            size, _, value = token.partition("'")
            base = value[0].lower() if value[0] not in "sS" else value[1].lower()
            digits = value.lstrip("sS")[1:].replace("_", "").lower()
            width = int(size) if size else 32
            if base == "b":
                binary = digits
            elif base == "h":
                binary = "".join("xxxx" if digit == "x" else "zzzz" if digit == "z"
                                 else format(int(digit, 16), "04b") for digit in digits)
            elif base == "d":
                binary = format(int(digits), "b")
            else:
                raise NetlistError(f"unsupported constant {token}")
            binary = binary.rjust(width, "0")[-width:]
            return [f"1'b{bit}" for bit in binary]
        if token.isdigit():
            position += 1
            return [f"1'b{bit}" for bit in format(int(token), "032b")]
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            msb, lsb = number_range()
            step = -1 if msb >= lsb else 1
            return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
        return module.bits(token)

    while position < len(tokens):
        if tokens[position] != "module":
            raise NetlistError(f"expected module, found {tokens[position]!r}")
        module = Module(tokens[position + 1])
        position += 2
        if tokens[position] == "(":
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    module.ports.append(tokens[position])
                position += 1
            position += 1
        expect(";")
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                position += 1
                while tokens[position] in ("wire", "reg", "signed"):
                    position += 1
                span = number_range() if tokens[position] == "[" else None
                while True:
                    name = tokens[position]
                    position += 1
                    if keyword in ("input", "output", "inout"):
                        module.direction[name] = keyword
                    if span:
                        module.ranges[name] = span
                    if tokens[position] == ",":
                        position += 1
                        continue
                    break
                expect(";")
            elif keyword == "assign":
                position += 1
                left = expression(module)
                expect("=")
                right = expression(module)
                expect(";")
                module.assigns.append((left, right))
            elif keyword in ("parameter", "localparam", "defparam", "timeunit", "timeprecision"):
                while tokens[position] != ";":
                    position += 1
                position += 1
            else:
                cell = keyword
                position += 1
                if tokens[position] == "#":
                    depth = 0
                    position += 1
                    while True:
                        depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                        position += 1
                        if depth == 0:
                            break
                name = tokens[position]
                position += 1
                pins = {}
                expect("(")
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    pins[pin] = [] if tokens[position] == ")" else expression(module)
                    expect(")")
                position += 1
                expect(";")
                module.instances.append((cell, name, pins))
        position += 1
        modules[module.name] = module


class Connectivity:
    """Drivers and loads of one module's nets, with assigned nets under one name."""

    def __init__(self, module, modules):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.alias[self.name(target)] = self.name(source)
        self.pins = {}
        self.loads = {}
        self.driver = {}
        for cell, instance, pins in module.instances:
            child = modules.get(cell)
            table = {}
            for pin, bits in pins.items():
                if child:
                    names = child.bits(pin)
                elif len(bits) == 1:
                    names = [pin]
                else:
                    names = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                for pin_bit, net in zip(names, bits):
                    net = self.name(net)
                    table[pin_bit] = net
                    port = pin_bit.split("[")[0]
                    outgoing = child.direction.get(port) == "output" if child else port in OUTPUT_PINS
                    if outgoing:
                        self.driver[net] = (cell, instance, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((cell, instance, pin_bit))
            self.pins[instance] = (cell, table)

    def name(self, net):
        seen = 0
        while net in self.alias and seen < 64:
            net = self.alias[net]
            seen += 1
        return net


def kind(cell):
    return re.sub(r"x\w*_ASAP7_75t_\w+$", "", cell)


# benches

def tie_instance(module, connections, tie=None, name="dut"):
    """The DUT with the named ports connected and every other input tied low, or to a bench signal."""
    lines = [f"{module.name} {name} ("]
    entries = []
    for port in module.ports:
        if port in connections:
            entries.append(f"  .{port}({connections[port]})")
        elif module.direction.get(port) == "input":
            value = f"{{{module.width(port)}{{{tie}}}}}" if tie else f"{module.width(port)}'d0"
            entries.append(f"  .{port}({value})")
        else:
            entries.append(f"  .{port}()")
    lines.append(",\n".join(entries))
    lines.append(");")
    return "\n".join(lines) + "\n"


def simulate(work, sources, top, defines=None, timed=False, timeout=3600):
    require_tools("iverilog", "vvp")
    work.mkdir(parents=True, exist_ok=True)
    binary = work / f"{top}.vvp"
    binary.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", top, "-I", str(work)]
    if timed:
        command.append("-gspecify")
    for name, value in (defines or {}).items():
        command.append(f"-D{name}={value}")
    command += [str(Path(source).resolve()) for source in sources]
    compiled = subprocess.run(command, capture_output=True, text=True, cwd=work)
    (work / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0 or not binary.exists():
        errors = [line for line in (compiled.stdout + compiled.stderr).splitlines()
                  if "error" in line.lower() or "sorry" in line.lower()]
        cannot(f"iverilog failed, see {work / 'compile.log'}: " + "; ".join(errors[:3]))
    try:
        run = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True,
                             cwd=work, timeout=timeout)
    except subprocess.TimeoutExpired:
        cannot(f"vvp timed out after {timeout} s")
    (work / "sim.log").write_text(run.stdout + run.stderr)
    lines = run.stdout.splitlines()
    if run.returncode != 0 or "END" not in lines:
        last = [line for line in lines if not line.startswith(("SDF", "VCD"))][-1:]
        cannot(f"the bench did not finish (exit {run.returncode}, last line {last[0] if last else 'none'!r}), "
               f"see {work / 'sim.log'}")
    return lines
