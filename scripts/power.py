#!/usr/bin/env python3
"""Power at TT in func_25g and func_12g5, by level, from the bench's workload.

Exits with 2 when the analysis cannot run. The specification sets no power
limit, so no figure can miss.
"""

import csv
import json
import re
import subprocess

import analysis
from analysis import ROOT, CannotRun

SRAM_MW = 3.0
SLICES = [f"u_slice_{index}" for index in range(4)]
COPIES = {"manama_eq": ["top"], "eq_slice": SLICES}
RUNS = {"func_25g": ["+test=workload"], "func_12g5": ["+test=workload", "+rate=12g5"]}
PERIOD_NS = 0.9645
MIN_ANNOTATED = 95.0
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
FIELDS = ["mode", "level", "source", "total_mw", "clock_mw", "clock_pct", "sequential_mw", "combinational_mw",
          "leakage_mw", "registers_pct"]
WRAPPER = """\
module power_activity;
  manama_eq_tb bench ();
  string saif;
  initial begin
    if (!$value$plusargs("saif=%s", saif)) $fatal(1, "no +saif");
    $dumpfile(saif);
    $dumpvars;
  end
endmodule
"""
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\(", re.M)
REGISTER = re.compile(r"^(.*)_reg((?:\[\d+\])*)$")
POWER_ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")


# the workload on the RTL, with every bit's toggles

def build_bench(out):
    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / name for name in design["files"]]
    for macro in design.get("macros") or []:
        sources += [ROOT / name for name in macro.get("model") or []]
    # the kit's clock gate, which the bench around the RTL takes from the kit
    sources.append(ROOT / "sim" / "icg_cell.v")
    sources += [ROOT / name for name in design["bench"]["files"]]
    for source in sources:
        analysis.existing(source, "bench source")
    wrapper = out / "power_activity.sv"
    wrapper.write_text(WRAPPER)
    # the bench compiles to one C++ file of 19 MB, which took over eight
    # minutes with the default optimization, so nothing is optimized
    command = ["verilator", "--binary", "--timing", "--trace-saif", "-j", "3", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0",
               "--top-module", "power_activity", "-Mdir", str(out / "obj"), "-o", "bench",
               *map(str, sources), str(wrapper)]
    log = out / "bench_build.log"
    with open(log, "w") as handle:
        built = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    if built.returncode != 0:
        raise CannotRun(f"the bench did not build, see {log}")
    return out / "obj" / "bench"


def run_bench(binary, mode, out):
    saif = out / f"workload_{mode}.saif"
    saif.unlink(missing_ok=True)
    log = out / f"bench_{mode}.log"
    command = [str(binary), *RUNS[mode], f"+period_ns={PERIOD_NS}", f"+saif={saif}"]
    with open(log, "w") as handle:
        ran = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=600)
    lines = [line for line in log.read_text(errors="replace").splitlines() if line and not line.startswith("- ")]
    if ran.returncode != 0 or not lines or lines[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        raise CannotRun(f"the workload did not pass in {mode}, see {log}")
    return analysis.existing(saif, "activity file")


def read_saif(path):
    """Toggles and share of time high of every bit under the bench's dut, and the run's length in ns."""
    scale = duration = None
    stack = []
    bits = {}
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(TIMESCALE"):
                found = re.match(r"\(TIMESCALE\s*(\d+)\s*(ps|ns)\)", text)
                if not found:
                    raise CannotRun(f"{path}: timescale not understood: {text}")
                scale = int(found.group(1)) * (1e-3 if found.group(2) == "ps" else 1.0)
            elif text.startswith("(DURATION"):
                duration = float(text.split()[1].rstrip(")"))
            elif text.startswith("(INSTANCE"):
                stack.append(text.split(None, 1)[1].replace("\\", ""))
            elif text == "(NET":
                stack.append(None)
            elif text == ")":
                if stack:
                    stack.pop()
            elif text.startswith("(") and "(TC " in text:
                name = text[1:].split(None, 1)[0].replace("\\", "")
                values = dict(re.findall(r"\((T[01ZXBC]) (\d+)\)", text))
                scopes = [scope for scope in stack if scope]
                if scopes[1:3] == ["bench", "dut"]:
                    bits["/".join(scopes[3:] + [name])] = (int(values["TC"]), int(values["T1"]))
    if scale is None or not duration or not bits:
        raise CannotRun(f"{path} holds no activity under the bench's dut")
    return {name: (toggles, high / duration) for name, (toggles, high) in bits.items()}, duration * scale


# register outputs of the final netlist, by name

def registers(netlist):
    """(instance, cell, output pin, inverted) of every register, latch and clock gate."""
    found = []
    for cell, name in INSTANCE.findall(netlist.read_text()):
        name = name.lstrip("\\")
        if cell.startswith(("SDFH", "DFFHQN", "DFFLQN")):
            found.append((name, cell, "QN", True))
        elif cell.startswith(("DFFHQx", "DFFLQx", "DLL", "DHL")):
            found.append((name, cell, "Q", False))
        elif cell.startswith("ICG"):
            found.append((name, cell, "GCLK", False))
    if not found:
        raise CannotRun(f"{netlist} has no register")
    return found


def split_bits(name):
    """A name and the indices after it, as ('base', (3, 5))."""
    match = re.match(r"^(.*?)((?:\[\d+\])*)$", name)
    return match.group(1), tuple(int(index) for index in re.findall(r"\d+", match.group(2)))


def rtl_bits(instance, pin):
    """The RTL signal and bit that a register holds, as the bench's activity names them."""
    if pin == "GCLK":
        return instance.replace(".", "/") + "/GCLK", ()
    match = REGISTER.match(instance)
    if not match:
        return None, None
    return split_bits(match.group(1).replace(".", "/") + match.group(2))


def match_registers(bits, prefix, regs):
    """The activity of each register of one copy, by instance.

    The simulator numbers every vector from 0 and keeps an unpacked array's
    word as an index of its own, where synthesis keeps the declared bit
    numbers and joins an array into one vector. A vector whose highest
    register lies beyond the simulated width is taken to start at the bit
    that puts its highest register on the highest bit (declared as [12:2],
    for example), and an array's register is found by its word and bit.
    Synthesis drops constant bits, so a signal can have fewer registers than
    bits, but one with more was encoded anew (a state register) and gets no
    activity, nor do the lockup latches that scan added.
    """
    scope = f"{prefix}/" if prefix else ""
    simulated = {}
    for path, value in bits.items():
        if path.startswith(scope):
            base, indices = split_bits(path[len(scope):])
            simulated.setdefault(base, {})[indices] = value
    wanted = {}
    for instance, _, pin, inverted in regs:
        base, indices = rtl_bits(instance, pin)
        if base is not None:
            wanted.setdefault(base, []).append((instance, indices, inverted))

    found = {}
    for base, members in wanted.items():
        table = simulated.get(base, {})
        if not table or len(members) > len(table):
            continue
        ranks = {len(indices) for indices in table}
        if ranks == {1} and all(len(indices) == 1 for _, indices, _ in members):
            offset = max(0, max(indices[0] for _, indices, _ in members) - (len(table) - 1))
            place = lambda indices: (indices[0] - offset,)
        elif ranks == {2} and all(len(indices) == 1 for _, indices, _ in members):
            width = len({indices[1] for indices in table})
            place = lambda indices: divmod(indices[0], width)
        else:
            place = lambda indices: indices
        for instance, indices, inverted in members:
            if place(indices) in table:
                toggles, duty = table[place(indices)]
                found[instance] = (toggles, 1 - duty if inverted else duty)
    return found


def activity_file(bits, length_ns, prefix, regs, ports, path):
    """The annotations of one copy, and the share of its registers that have one."""
    scope = f"{prefix}/" if prefix else ""
    found = match_registers(bits, prefix, regs)
    with open(path, "w") as handle:
        for port in ports:
            if scope + port in bits:
                toggles, duty = bits[scope + port]
                handle.write(f"port {port} - {toggles / length_ns:.6g} {duty:.6g}\n")
        for instance, _, pin, _ in regs:
            if instance in found:
                toggles, duty = found[instance]
                handle.write(f"pin {instance} {pin} {toggles / length_ns:.6g} {duty:.6g}\n")
    return 100.0 * len(found) / len(regs)


def input_ports(netlist, top):
    """Input port bits of the level's module, clocks aside, which the SDC gives."""
    text = netlist.read_text()
    header = re.search(r"^\s*module\s+" + top + r"\b.*?;(.*?)^\s*(?:wire|\w+_ASAP7)", text, re.S | re.M)
    if not header:
        raise CannotRun(f"{netlist} has no module {top}")
    ports = []
    for msb, lsb, name in re.findall(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", header.group(1), re.M):
        if name in ("rx_fast", "rx_slow", "scan_clk", "hclk"):
            continue
        if msb:
            ports += [f"{name}[{index}]" for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1)]
        else:
            ports.append(name)
    if not ports:
        raise CannotRun(f"{netlist}: no input port found")
    return ports


def read_report(path):
    groups = {}
    for line in analysis.existing(path, "power report").read_text().splitlines():
        match = POWER_ROW.match(line.strip())
        if match:
            groups[match.group(1)] = [float(value) * 1e3 for value in match.groups()[1:]]
    if set(groups) != set(GROUPS):
        raise CannotRun(f"{path} is not a power report")
    return groups


def row(mode, level, source, total, clock, sequential, combinational, leakage, annotated):
    return {"mode": mode, "level": level, "source": source, "total_mw": f"{total:.3f}", "clock_mw": f"{clock:.3f}",
            "clock_pct": f"{100.0 * clock / total:.1f}", "sequential_mw": f"{sequential:.3f}",
            "combinational_mw": f"{combinational:.3f}", "leakage_mw": f"{leakage:.3f}", "registers_pct": annotated}


# the sign-off run's figures in func_25g

def signoff_rows(build):
    """The top and slice of the sign-off power check, each SRAM at the specification's 3 mW."""
    top = analysis.signoff_report(build, "manama_eq")
    check = analysis.signoff_check(top, "power")
    block = analysis.signoff_report(build, "eq_slice")
    analysis.signoff_check(block, "power")
    if "mode func_25g, corner TT" not in json.dumps(check["items"]):
        raise CannotRun("the top's sign-off power run is not of func_25g at TT")

    def figure(report, name):
        return analysis.signoff_figure(report, f"{name}_mw")

    slice_mw = figure(block, "power")
    rows = [row("func_25g", name, "sign-off", slice_mw, figure(block, "clock_power"),
                figure(block, "sequential_power"), figure(block, "combinational_power"),
                figure(block, "leakage_power"), "netlist") for name in SLICES]

    # the top's own cells, without the slices and SRAMs of its macro group
    sram_views = sram_leakage = 0.0
    with open(analysis.existing(build / "signoff" / "manama_eq" / "power" / "instances.tsv", "power table")) as handle:
        for entry in csv.DictReader(handle, delimiter="\t"):
            if entry["cell"] == "fakeram_256x128":
                sram_views += float(entry["total_w"]) * 1e3
                sram_leakage += float(entry["leakage_w"]) * 1e3
    macro = figure(top, "macro_power")
    own = figure(top, "power") - macro
    rows.append(row("func_25g", "top", "sign-off", own, figure(top, "clock_power"), figure(top, "sequential_power"),
                    figure(top, "combinational_power"), figure(top, "leakage_power") - sram_leakage, "netlist"))
    return rows, slice_mw, own, macro - len(SLICES) * slice_mw, sram_views


def main():
    parser = analysis.parser(__doc__.splitlines()[0])
    args = parser.parse_args()
    build, out = analysis.folders(args, "power")

    rows, slice_mw, top_mw, sram_signoff, sram_views = signoff_rows(build)
    print(f"sign-off, func_25g: each slice {slice_mw:.2f} mW, the top's own cells {top_mw:.2f} mW, the SRAMs "
          f"{sram_signoff:.2f} mW there ({sram_views:.2f} mW of it from their views)")

    # activity from the workload on the RTL. func_12g5 has no sign-off run,
    # and a gate-level run with all four slices is not short
    binary = build_bench(out)
    netlists = {level: analysis.existing(build / level / "final.v", f"netlist of {level}") for level in COPIES}
    regs = {level: registers(netlists[level]) for level in COPIES}
    ports = {level: input_ports(netlists[level], level) for level in COPIES}
    estimates = {}
    for mode in RUNS:
        bits, length_ns = read_saif(run_bench(binary, mode, out))
        print(f"{mode}: workload of {length_ns:.0f} ns on the RTL, {len(bits)} bits")
        annotated = {}
        for level, copies in COPIES.items():
            for copy in copies:
                prefix = "" if copy == "top" else copy
                share = activity_file(bits, length_ns, prefix, regs[level], ports[level],
                                      out / f"activity_{mode}_{copy}.txt")
                if share < MIN_ANNOTATED:
                    raise CannotRun(f"{mode}: only {share:.1f}% of the registers of {copy} have an activity "
                                    f"(at least {MIN_ANNOTATED:g})")
                annotated[copy] = f"{share:.1f}"
            env = {"ANALYSIS_BUILD": str(build), "ANALYSIS_LEVEL": level, "ANALYSIS_OUT": str(out),
                   "ANALYSIS_MODE": mode, "ANALYSIS_COPIES": " ".join(copies)}
            results = analysis.session("openroad", "power.tcl", env, out / f"power_{mode}_{level}.log")
            done = [fields["copy"] for kind, fields in results if kind == "power"]
            if done != copies:
                raise CannotRun(f"{mode}: power reported for {done}, not {copies}")

        for copy in ["top"] + SLICES:
            groups = read_report(out / f"power_{mode}_{copy}.rpt")
            estimates[mode, copy] = groups
            total = groups["Total"][3] - groups["Macro"][3]
            rows.append(row(mode, copy, "RTL activity", total, groups["Clock"][3], groups["Sequential"][3],
                            groups["Combinational"][3], groups["Total"][2] - groups["Macro"][2], annotated[copy]))

    # func_12g5 from the sign-off figures of func_25g, each group scaled by
    # the ratio of the two RTL estimates. the propagated estimate is close
    # for registers and clocks, and far too high in the slices' arithmetic
    for copy in ["top"] + SLICES:
        signoff = [entry for entry in rows if entry["source"] == "sign-off" and entry["level"] == copy][0]
        scaled = {}
        for group, field in (("Clock", "clock_mw"), ("Sequential", "sequential_mw"),
                             ("Combinational", "combinational_mw")):
            ratio = estimates["func_12g5", copy][group][3] / estimates["func_25g", copy][group][3]
            scaled[group] = float(signoff[field]) * ratio
        rows.append(row("func_12g5", copy, "scaled sign-off", sum(scaled.values()), scaled["Clock"],
                        scaled["Sequential"], scaled["Combinational"], float(signoff["leakage_mw"]), "-"))

    # the block: the top's own cells, four slices and two SRAMs at the specification's figure
    for mode, source in (("func_25g", "sign-off"), ("func_25g", "RTL activity"), ("func_12g5", "scaled sign-off"),
                         ("func_12g5", "RTL activity")):
        parts = [entry for entry in rows if entry["mode"] == mode and entry["source"] == source]
        if len(parts) != 1 + len(SLICES):
            raise CannotRun(f"{mode}, {source}: {len(parts)} levels, not {1 + len(SLICES)}")
        sums = {field: sum(float(entry[field]) for entry in parts)
                for field in ("total_mw", "clock_mw", "sequential_mw", "combinational_mw", "leakage_mw")}
        rows.append(row(mode, "block", source, sums["total_mw"] + 2 * SRAM_MW, sums["clock_mw"],
                        sums["sequential_mw"], sums["combinational_mw"], sums["leakage_mw"], "-"))

    analysis.write_table(out / "summary.csv", FIELDS, rows)
    print(f"{'mode':<10} {'level':<10} {'source':<16} {'total mW':>9} {'clock mW':>9} {'clock %':>8}")
    for entry in rows:
        print(f"{entry['mode']:<10} {entry['level']:<10} {entry['source']:<16} {entry['total_mw']:>9} "
              f"{entry['clock_mw']:>9} {entry['clock_pct']:>8}")
    print(f"the block's figures hold both SRAMs at {SRAM_MW:g} mW each; results in {out}")
    return analysis.PASS


if __name__ == "__main__":
    analysis.run(main)
