#!/usr/bin/env python3
"""Rate switch from 25G to 12.5G and back on the routed netlist, with the SDF delays of one corner.

Exits with 1 on any miss, and with 2 when the simulation cannot run.
"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

import gatesim
from gatesim import MISS, PASS, ROOT, SLICES, cannot

RX_FAST_PERIOD = 964.5
RX_SLOW_PERIOD = 1929.0
MIN_PHASE = 450.0
SWITCH_LIMIT = 64
RESET_CYCLES = 64
STEADY_CYCLES = 32
SWITCH_CYCLES = 100
WATCHDOG_NS = 2000
STEADY_EDGES = 8
PERIOD_TOLERANCE = 10.0

VIEWS = """\
source $::env(FLOW_ROOT)/flow/lib/platform.tcl
source $platform_dir/liberty_suppressions.tcl

read_db $::env(SIM_ODB)
foreach file [concat [corner_libs $::env(SIM_CORNER) {LVT RVT SLVT}] $::env(SIM_LIBS)] {
  read_liberty $file
}

# mission-mode drivers and loads, as the constraints set them
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# parasitics: the flow's SPEF, else extraction of the routed wires, else a
# placement estimate for a database that has no routing
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$::env(SIM_SPEF) ne ""} {
  read_spef $::env(SIM_SPEF)
  puts "parasitics: $::env(SIM_SPEF)"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(SIM_WORK)/extracted.spef
  read_spef $::env(SIM_WORK)/extracted.spef
  puts "parasitics: extracted"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics: placement estimate, the database has no routing"
}

write_sdf -include_typ -digits 3 -no_timestamp $::env(SIM_WORK)/$::env(SIM_NAME).sdf
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SIM_WORK)/$::env(SIM_NAME).v
"""


def write_views(name, odb, corner, work, libraries=(), spef=None, blocks=(), expected_blocks=0):
    """Netlist and SDF of one database, from the same openroad session."""
    gatesim.require_tools("openroad")
    work.mkdir(parents=True, exist_ok=True)
    script = work / "views.tcl"
    script.write_text(VIEWS)
    env = dict(os.environ, FLOW_ROOT=str(ROOT), SIM_ODB=str(odb), SIM_CORNER=corner, SIM_WORK=str(work),
               SIM_NAME=name, SIM_LIBS=" ".join(str(path) for path in libraries),
               SIM_SPEF=str(spef) if spef else "")
    log = work / f"{name}_views.log"
    netlist, sdf = work / f"{name}.v", work / f"{name}.sdf"
    netlist.unlink(missing_ok=True)
    sdf.unlink(missing_ok=True)
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", str(script)],
                                cwd=work, env=env, stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text(errors="replace")
    errors = [line for line in text.splitlines() if "[ERROR" in line]
    source = re.findall(r"^parasitics: .*", text, re.M)
    if result.returncode != 0 or errors or not source or not netlist.exists() or not sdf.exists():
        cannot(f"openroad could not write the views of {odb}, see {log}" + (f": {errors[0]}" if errors else ""))
    print(f"{name}: {odb.name}, {corner}, {source[0]}")
    clashes = rename_instances(netlist)
    try:
        modules = gatesim.read_netlist([netlist])
    except gatesim.NetlistError as error:
        cannot(str(error))
    if name not in modules:
        cannot(f"{netlist} holds no module {name}")
    keep = mux_cone(modules[name], modules, blocks)
    annotated = work / f"{name}_icarus.sdf"
    dropped, kept = rewrite_sdf(sdf, annotated, blocks, keep, clashes)
    if dropped != expected_blocks:
        cannot(f"{sdf} holds {dropped} cells of {', '.join(sorted(blocks))}, expected {expected_blocks}")
    print(f"{name}: {kept} cells of the clock mux and its fan-in annotated")
    return netlist, annotated


def mux_cone(module, modules, blocks):
    """Cells that can shape the mux output and the slow-leg enable.

    The walk goes back from the mux output and the enable to the ports, and
    crosses the enable flops and synchronizers of the mux. Any other register
    (RATE at the top) ends the walk. Its clock tree stays without delay, as
    its domain's does, so that no hold race appears that the layout does not
    have.
    """
    connections = gatesim.Connectivity(module, modules)
    names = {instance for _, instance, _ in module.instances}
    for needed in ("u_clock_mux_u_test_mux", "u_clock_mux_u_slow_and"):
        if needed not in names:
            cannot(f"{module.name} has no instance {needed}")
    stack = [connections.pins["u_clock_mux_u_test_mux"][1]["Y"], connections.pins["u_clock_mux_u_slow_and"][1]["B"]]
    cone, seen = set(), set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = connections.driver.get(net)
        if driver is None or driver[0] in blocks:
            continue
        cell, instance, _ = driver
        cone.add(instance)
        if gatesim.kind(cell).startswith(("DFF", "SDF", "DLL", "DHL", "ICG")) and \
                not instance.startswith("u_clock_mux_"):
            continue
        stack += [source for pin, source in connections.pins[instance][1].items()
                  if pin not in gatesim.OUTPUT_PINS]
    return cone


def plain(name):
    """An instance name that Icarus can look up from an SDF path, where the flat names would split."""
    return re.sub(r"\W", "_", name)


def rename_instances(netlist):
    """Plain instance names in a netlist that openroad wrote, in place.

    An instance that has the name of a net, which Verilog does not allow, is
    renamed as well, and listed.
    """
    text = netlist.read_text()
    nets = {plain(name.lstrip("\\")) for name in
            re.findall(r"^\s*(?:wire|input|output)\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", text, re.M)}
    seen, clashes = set(), []
    pattern = re.compile(r"^(\s*)([A-Za-z_]\w*)(\s+)(\\\S+|[A-Za-z_]\w*)(\s+\()")

    def rename(match):
        if match.group(2) in ("module", "input", "output", "wire", "assign"):
            return match.group(0)
        name = plain(match.group(4).lstrip("\\"))
        if name in nets:
            clashes.append(name)
            name += "_cell"
        if name in seen:
            cannot(f"two instances of {netlist} map to the plain name {name}")
        seen.add(name)
        return f"{match.group(1)}{match.group(2)}{match.group(3)}{name}{match.group(5)}"

    netlist.write_text("".join(pattern.sub(rename, line) for line in text.splitlines(keepends=True)))
    if clashes:
        print(f"{netlist.stem}: {len(clashes)} instances named like a net, renamed for Icarus: "
              f"{', '.join(clashes[:4])}{', ...' if len(clashes) > 4 else ''}")
    return set(clashes)


def sdf_path(token):
    """An SDF pin path with plain instance names: every unescaped divider is a level."""
    parts = re.split(r"(?<!\\)/", token)
    if len(parts) == 1:
        return token
    levels = [plain(re.sub(r"\\(.)", r"\1", part)) for part in parts[:-1]]
    return "/".join(levels + [parts[-1]])


TRIPLE = re.compile(r"\(([-\d.]*):([-\d.]*):([-\d.]*)\)")


def rewrite_sdf(source, target, blocks, keep, clashes=()):
    """The SDF as Icarus can annotate it.

    Only the cells in keep are written, with plain instance names and no
    timing checks. Icarus looks each cell up by a linear search of its scope,
    so the whole SDF of a slice takes longer to annotate than to simulate.
    Cells of blocks are counted, because their own SDF goes inside them.
    Icarus ignores COND,
    so conditional arcs become one arc with the largest delays. Its
    interconnect annotation fails on these netlists, so each wire delay, the
    larger of rise and fall, is added to the arcs from the pin it drives.
    A wire into a block pin is lost. Icarus reads the delays in the models'
    unit whatever the TIMESCALE says, so they are written in ns.
    """
    cells, cell, depth, header = [], None, 0, []
    for line in source.read_text().splitlines():
        stripped = line.strip()
        if cell is None:
            if stripped == "(CELL":
                cell, depth = [], 1
            elif stripped.startswith("(TIMESCALE"):
                if stripped != "(TIMESCALE 1ps)":
                    cannot(f"{source} is in {stripped}, not 1ps")
                header.append(" (TIMESCALE 1ns)")
            elif stripped != ")" and not stripped.startswith(("(VOLTAGE", "(PROCESS", "(TEMPERATURE")):
                header.append(line)
            continue
        depth += stripped.count("(") - stripped.count(")")
        cell.append(stripped)
        if depth <= 0:
            cells.append(cell)
            cell = None

    wires = {}
    for lines in cells:
        for line in lines:
            if line.startswith("(INTERCONNECT"):
                sink = sdf_path(line.split(" ", 3)[2])
                delay = max(float(value) for triple in TRIPLE.findall(line) for value in triple if value)
                wires[sink] = max(delay, wires.get(sink, 0.0))

    out, dropped, kept = list(header), 0, 0
    for lines in cells:
        celltype = re.search(r'\(CELLTYPE "([^"]+)"\)', "\n".join(lines))
        celltype = celltype.group(1) if celltype else ""
        instance = [line for line in lines if line.startswith("(INSTANCE")]
        instance = plain(re.sub(r"\\(.)", r"\1", instance[0][len("(INSTANCE"):-1].strip())) if instance else ""
        instance += "_cell" if instance in clashes else ""
        if celltype in blocks:
            dropped += 1
        elif instance in keep:
            out += emit_cell(lines, celltype, instance, wires)
            kept += 1
    out.append(")")
    target.write_text("\n".join(out) + "\n")
    return dropped, kept


def emit_cell(lines, celltype, instance, wires):
    arcs, conditional, pending, checks = [], {}, False, 0
    for line in lines:
        if line.startswith("(TIMINGCHECK"):
            checks = 1
        elif checks:
            checks = max(checks + line.count("(") - line.count(")"), 0)
        elif line.startswith("(COND"):
            pending = True
        elif line.startswith("(IOPATH"):
            match = re.match(r"\(IOPATH (\([^)]*\)|\S+) (\S+) ", line)
            values = TRIPLE.findall(line)
            if not match or not values:
                cannot(f"unexpected SDF line: {line}")
            arc = (match.group(1), match.group(2))
            values = [tuple(float(value) for value in triple) for triple in values]
            if pending:
                conditional.setdefault(arc, []).append(values)
                pending = False
            else:
                arcs.append((arc, values))
    plain_arcs = {arc for arc, _ in arcs}
    for arc, sets in conditional.items():
        if arc not in plain_arcs:
            arcs.append((arc, [tuple(max(v[k] for v in column) for k in range(3)) for column in zip(*sets)]))
    body = [" (CELL", f'  (CELLTYPE "{celltype}")', f"  (INSTANCE {instance})", "  (DELAY", "   (ABSOLUTE"]
    for (source, sink), values in arcs:
        pin = source.strip("()").split()[-1]
        wire = wires.get(f"{instance}/{pin}", 0.0)
        triples = " ".join("(" + ":".join(f"{(value + wire) / 1000:.6f}" for value in triple) + ")"
                           for triple in values)
        body.append(f"    (IOPATH {source} {sink} {triples})")
    body += ["   )", "  )", " )"]
    return body


def edges(trace, start, end):
    """Transitions of one probe inside a window, as (time, value) after the start."""
    return [(time, value) for time, value in trace if start <= time < end]


def phases(trace, start, end):
    """Shortest high and low phase in a window, counting only phases wholly inside it."""
    shortest = {"1": None, "0": None}
    inside = edges(trace, start, end)
    for (time, value), (next_time, _) in zip(inside, inside[1:]):
        if value in shortest:
            length = next_time - time
            if shortest[value] is None or length < shortest[value]:
                shortest[value] = length
    return shortest["1"], shortest["0"]


def steady_from(trace, start, end, period):
    """The rising edge from which the output runs at the period to the end of the window."""
    rising = [time for time, value in edges(trace, start, end) if value == "1"]
    index = len(rising) - 1
    while index > 0 and abs(rising[index] - rising[index - 1] - period) <= PERIOD_TOLERANCE:
        index -= 1
    if len(rising) - 1 - index < STEADY_EDGES:
        return None
    return rising[index]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True, choices=["SS", "FF"])
    parser.add_argument("--level", choices=gatesim.LEVELS, default="manama_eq",
                        help="the whole top with its slices, or one slice alone")
    parser.add_argument("--odb", help="database of the level, build/LEVEL/final.odb by default")
    parser.add_argument("--slice-odb", help="slice database for the top, build/eq_slice/final.odb by default")
    parser.add_argument("--min-phase", type=float, default=MIN_PHASE, help="shortest allowed phase in ps")
    args = parser.parse_args()

    gatesim.require_tools("openroad", "iverilog", "vvp")
    work = gatesim.SIM / args.level / f"rate_switch_{args.corner}"
    work.mkdir(parents=True, exist_ok=True)
    corner = args.corner.lower()

    def database(level, given):
        odb = Path(given) if given else gatesim.level_path(level, "final.odb")
        odb = gatesim.existing(odb, "database")
        spef = odb.with_suffix(".spef")
        return odb, (spef if odb.name == "final.odb" and spef.exists() else None)

    slice_odb, slice_spef = database("eq_slice", args.slice_odb if args.level == "manama_eq" else args.odb)
    if args.level == "manama_eq":
        top_odb, top_spef = database("manama_eq", args.odb)
        platform = gatesim.flow_home() / "platforms" / "asap7" / "lib" / "NLDM"
        libraries = [gatesim.existing(platform / "fakeram_256x128.lib", "SRAM liberty"),
                     gatesim.existing(gatesim.level_path("eq_slice", f"abstract/eq_slice_{corner}.lib"),
                                      "slice timing model")]

    # views, the slice's first, then the top's with the slice as a block
    slice_netlist, slice_sdf = write_views("eq_slice", slice_odb, args.corner, work, spef=slice_spef)
    sources = [slice_netlist]
    annotations = []
    if args.level == "manama_eq":
        top_netlist, top_sdf = write_views("manama_eq", top_odb, args.corner, work, libraries, top_spef,
                                           {"eq_slice", "fakeram_256x128"}, len(SLICES) + 2)
        sources.insert(0, top_netlist)
        annotations.append((top_sdf, "dut"))
        annotations += [(slice_sdf, f"dut.{block}") for block in SLICES]
        muxes = [("top", "dut")] + [(block, f"dut.{block}") for block in SLICES]
    else:
        annotations.append((slice_sdf, "dut"))
        muxes = [("slice", "dut")]

    try:
        modules = gatesim.read_netlist(sources)
    except gatesim.NetlistError as error:
        cannot(str(error))
    module = modules[args.level]

    # bench
    clocks = [f"{path}.u_clock_mux_u_test_mux.Y" for _, path in muxes]
    acks = [f"{path}.u_clock_mux_u_slow_and.B" if label == "top" else f"{path}.rate_ack" for label, path in muxes]
    connections = {port: port for port in ("rx_fast", "rx_slow", "scan_clk", "rx_rst_n", "hclk", "hresetn",
                                           "rate_sel", "ahb_hsel", "ahb_haddr", "ahb_htrans", "ahb_hwrite",
                                           "ahb_hsize", "ahb_hwdata", "ahb_hreadyout")
                   if port in module.direction}
    if "ahb_hready" in module.direction:
        connections["ahb_hready"] = "ahb_hreadyout"
    probe = "rate_sel" if args.level == "eq_slice" else "dut.u_slice_0.rate_sel"
    text = gatesim.tie_instance(module, connections)
    text += f"assign mux_clock = {{{', '.join(clocks)}}};\n"
    text += f"assign mux_ack = {{{', '.join(acks)}}};\n"
    text += f"assign rate_probe = {probe};\n"
    text += "initial begin\n" + "".join(f'  $sdf_annotate("{sdf}", {scope});\n' for sdf, scope in annotations)
    text += "end\n"
    (work / "dut.vh").write_text(text)

    defines = {"MUXES": len(muxes), "RX_HALF_PERIOD": RX_FAST_PERIOD / 2, "RESET_CYCLES": RESET_CYCLES,
               "STEADY_CYCLES": STEADY_CYCLES, "SWITCH_CYCLES": SWITCH_CYCLES, "WATCHDOG_NS": WATCHDOG_NS}
    if args.level == "manama_eq":
        defines["AHB_RATE"] = 1
    files = [ROOT / "tb" / "rate_switch_tb.v", *sources, gatesim.sram_model(), *gatesim.cell_models(timed=True)]
    lines = gatesim.simulate(work, files, "rate_switch_tb", defines, timed=True, timeout=7200)

    log = (work / "sim.log").read_text(errors="replace")
    sdf_errors = [line for line in log.splitlines() if "SDF ERROR" in line]
    sdf_warnings = [line for line in log.splitlines() if "SDF WARNING" in line]
    if sdf_errors:
        cannot(f"SDF annotation failed: {sdf_errors[0]}")
    stray = [line for line in sdf_warnings if "u_clock_mux_" in line]
    if stray:
        cannot(f"the clock mux was not fully annotated: {stray[0]}")
    print(f"SDF annotated with {len(sdf_warnings)} warnings, none on a clock mux (see {work / 'sim.log'})")

    # waveforms
    release, end, rate, clock, ack = None, None, [], [[] for _ in muxes], [[] for _ in muxes]
    for line in lines:
        fields = line.split()
        if len(fields) == 2 and fields[0] == "release":
            release = int(fields[1])
        elif len(fields) == 4 and fields[0].isdigit():
            time = end = int(fields[0])
            if not rate or rate[-1][1] != fields[1]:
                rate.append((time, fields[1]))
            for index in range(len(muxes)):
                for trace, value in ((clock[index], fields[2][index]), (ack[index], fields[3][index])):
                    if not trace or trace[-1][1] != value:
                        trace.append((time, value))
    switches = [(time, value) for time, value in rate if release is not None and time > release]
    if release is None or [value for _, value in switches] != ["1", "0"]:
        cannot(f"the rate select did not change 0 to 1 to 0 after the reset (seen {switches})")
    start = release + 16 * RX_FAST_PERIOD
    windows = [("25G to 12.5G", start, switches[0][0], switches[1][0], RX_SLOW_PERIOD, "1"),
               ("12.5G to 25G", switches[1][0], switches[1][0], end, RX_FAST_PERIOD, "0")]

    misses = []
    print(f"{'corner':<6}  {'mux':<9}  {'direction':<12}  {'high ps':>7}  {'low ps':>7}  {'cycles':>6}")
    for index, (label, _) in enumerate(muxes):
        unknown = [time for time, value in edges(clock[index], start, end) if value not in "01"]
        if unknown:
            misses.append(f"{label}: mux output unknown at {unknown[0]} ps")
        for direction, window_start, switch, window_end, period, acknowledged in windows:
            high, low = phases(clock[index], window_start, window_end)
            steady = steady_from(clock[index], switch, window_end, period)
            ack_edges = edges(ack[index], switch, window_end)
            ack_done = ack_edges[-1][0] if ack_edges and ack_edges[-1][1] == acknowledged else None
            cycles = None
            if steady is not None and ack_done is not None:
                cycles = (max(steady, ack_done) - switch) / RX_SLOW_PERIOD
            print(f"{args.corner:<6}  {label:<9}  {direction:<12}  {high if high is not None else '-':>7}  "
                  f"{low if low is not None else '-':>7}  {f'{cycles:.1f}' if cycles is not None else '-':>6}")
            if high is None or low is None or min(high, low) < args.min_phase:
                misses.append(f"{label} {direction}: shortest phase {high} ps high, {low} ps low, "
                              f"limit {args.min_phase:g} ps")
            if steady is None:
                misses.append(f"{label} {direction}: the output never runs steadily at {period} ps")
            if ack_done is None:
                misses.append(f"{label} {direction}: rate_ack does not settle at {acknowledged}")
            if cycles is not None and cycles > SWITCH_LIMIT:
                misses.append(f"{label} {direction}: {cycles:.1f} rx_slow cycles, limit {SWITCH_LIMIT}")
    for miss in misses:
        print(f"MISS  {miss}")
    print(f"{len(misses)} misses")
    sys.exit(MISS if misses else PASS)


if __name__ == "__main__":
    main()
