#!/usr/bin/env python3
"""Check the hand-off views of both levels against the netlists and the blocks' own timing.

Exits with 1 on a miss, and with 2 when a view or a session cannot be read.
"""

import argparse
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import tool_session
from tool_session import ROOT, SessionError, number

CORNERS = ["SS", "TT", "FF"]
MODES = ["func_25g", "func_12g5", "shift"]

# the functional modes that the timing views cover, with the rx clock of each
RX_CLOCKS = {"func_25g": "rx_fast", "func_12g5": "rx_slow"}

# one port of each interface, its direction and its clock ("rx" for the mode's)
INTERFACES = {
    "eq_slice": [
        ("window", "win_sample[0]", "input", "rx"),
        ("coefficients", "coef_value[0]", "input", "rx"),
        ("training", "train_symbol[0]", "input", "rx"),
        ("soft decisions", "soft_value[0]", "output", "rx"),
        ("gradient", "grad_sum[0]", "output", "rx"),
    ],
    "manama_eq": [
        ("ADC", "adc_sample[0]", "input", "rx"),
        ("MAC", "mac_onu_id[0]", "input", "rx"),
        ("LDPC", "ldpc_soft[0]", "output", "rx"),
        ("AHB-Lite in", "ahb_haddr[2]", "input", "hclk"),
        ("AHB-Lite out", "ahb_hrdata[0]", "output", "hclk"),
    ],
}

# supply pin layers, and the layers that the abstract must close
SUPPLY_LAYERS = {"eq_slice": {"M6"}, "manama_eq": {"M8", "M9"}}
CLOSED_LAYERS = {"eq_slice": [f"M{index}" for index in range(1, 7)],
                 "manama_eq": [f"M{index}" for index in range(1, 8)]}

# a block that the level's own timing reads as its view
BLOCKS = {"manama_eq": ["eq_slice"]}

PIN_HEADER = "pin,direction,edge,layer,x_um,y_um"
SPARE_HEADER = "instance,master,x_um,y_um,orientation"
ORIENTATIONS = {"R0", "R90", "R180", "R270", "MX", "MY", "MXR90", "MYR90"}

TOLERANCE = 0.02


class ViewError(Exception):
    pass


def read_text(path):
    try:
        text = path.read_text(errors="replace")
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error}")
    if not text.strip():
        raise ViewError(f"{path} is empty")
    return text


def views(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}_pins.csv", f"{level}_spares.csv"]
    names += [f"{level}_{corner.lower()}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    names += [f"{level}_{mode}.sdc" for mode in MODES]
    return names


def signature(level, path):
    name = path.name
    if name.endswith(".gds"):
        with open(path, "rb") as handle:
            return handle.read(4) == b"\x00\x06\x00\x02"
    text = read_text(path)
    if name.endswith(".lib"):
        corner = name[len(level) + 1:-4]
        return f"library ({level}_{corner})" in text and f'cell ("{level}")' in text
    if name.endswith(".lef"):
        return f"MACRO {level}\n" in text
    if name.endswith(".spef"):
        return f'*DESIGN "{level}"' in text
    if name.endswith(".sdc"):
        return "create_clock" in text
    if name.endswith(".v"):
        return re.search(rf"^module {level}\b", text, re.M) is not None
    return text.splitlines()[0] in (PIN_HEADER, SPARE_HEADER)


def parse_lef(text, level):
    match = re.search(rf"^MACRO {level}\n(.*?)^END {level}\n", text, re.M | re.S)
    if not match:
        raise ViewError(f"no MACRO {level} in the LEF")
    body = match.group(1)
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+) ;", pin)
        use = re.search(r"USE (\w+) ;", pin)
        layers = set(re.findall(r"LAYER (\w+) ;", pin))
        if not direction or not use or not layers:
            raise ViewError(f"LEF pin {name} has no direction, use or shape")
        pins[name] = (direction.group(1).lower(), use.group(1).upper(), layers)
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S)
    closed = set(re.findall(r"LAYER (\w+) ;", obstruction.group(1))) if obstruction else set()
    return pins, closed


def parse_ports(text, level):
    match = re.search(rf"^module {level}\b.*?\);\n(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise ViewError(f"no module {level} in the netlist")
    ports = {}
    for direction, high, low, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", match.group(1), re.M):
        if high:
            for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{index}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise ViewError(f"module {level} declares no ports")
    return ports, match.group(1)


def check_layout(level, folder):
    misses = []
    pins, closed = parse_lef(read_text(folder / f"{level}.lef"), level)
    ports, body = parse_ports(read_text(folder / f"{level}.v"), level)

    signals = {name: pin for name, pin in pins.items() if pin[1] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signals)):
        misses.append(f"{level}: port {name} has no LEF pin")
    for name in sorted(set(signals) - set(ports)):
        misses.append(f"{level}: LEF pin {name} is no port of the netlist")
    for name in sorted(set(ports) & set(signals)):
        if ports[name] != signals[name][0]:
            misses.append(f"{level}: {name} is {ports[name]} in the netlist and {signals[name][0]} in the LEF")

    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if supply not in pins or pins[supply][1] != use:
            misses.append(f"{level}: no {use.lower()} pin {supply} in the LEF")
        elif pins[supply][2] != SUPPLY_LAYERS[level]:
            misses.append(f"{level}: {supply} is on {sorted(pins[supply][2])}, not {sorted(SUPPLY_LAYERS[level])}")
    for layer in CLOSED_LAYERS[level]:
        if layer not in closed:
            misses.append(f"{level}: the LEF leaves {layer} open")
    for layer in SUPPLY_LAYERS[level] & closed:
        if layer not in CLOSED_LAYERS[level]:
            misses.append(f"{level}: the LEF closes {layer}, which holds the supply pins")

    # the pin list against the LEF
    rows = read_text(folder / f"{level}_pins.csv").splitlines()
    if rows[0] != PIN_HEADER:
        raise ViewError(f"{level}_pins.csv: unexpected header {rows[0]}")
    listed = set()
    for row in rows[1:]:
        fields = row.split(",")
        if len(fields) != 6:
            raise ViewError(f"{level}_pins.csv: unparsed row {row}")
        listed.add(fields[0])
        if fields[0] not in pins:
            misses.append(f"{level}: listed pin {fields[0]} is not in the LEF")
        elif fields[3] not in pins[fields[0]][2]:
            misses.append(f"{level}: listed pin {fields[0]} is on {fields[3]}, the LEF has {sorted(pins[fields[0]][2])}")
    for name in sorted(set(signals) - listed):
        misses.append(f"{level}: LEF pin {name} is not in the pin list")

    # the spare list against the netlist
    rows = read_text(folder / f"{level}_spares.csv").splitlines()
    if rows[0] != SPARE_HEADER:
        raise ViewError(f"{level}_spares.csv: unexpected header {rows[0]}")
    spares = {}
    for row in rows[1:]:
        fields = row.split(",")
        try:
            float(fields[2]), float(fields[3])
        except (IndexError, ValueError):
            raise ViewError(f"{level}_spares.csv: unparsed row {row}")
        if len(fields) != 5 or fields[4] not in ORIENTATIONS:
            raise ViewError(f"{level}_spares.csv: unparsed row {row}")
        spares[fields[0]] = fields[1]
    instances = dict((name, master) for master, name in
                     re.findall(r"^\s*(\w+)\s+(spare_\S+)\s*\(", body, re.M))
    for name in sorted(set(instances) - set(spares)):
        misses.append(f"{level}: spare cell {name} of the netlist is not in the spare list")
    for name, master in sorted(spares.items()):
        if instances.get(name) != master:
            misses.append(f"{level}: listed spare {name} ({master}) is not a {master} in the netlist")

    print(f"{level}: {len(ports)} ports, {len(signals)} LEF signal pins, supply pins on "
          f"{'/'.join(sorted(pins['VDD'][2])) if 'VDD' in pins else '-'}, "
          f"closed {'/'.join(sorted(closed & set(CLOSED_LAYERS[level]), key=lambda name: int(name[1:])))}, "
          f"{len(listed & set(signals))} listed signal pins, {len(spares)} spare cells")
    return misses


def parse_groups(text):
    """Liberty groups as (name, argument, attributes, children), attributes keyed by name."""
    tokens = re.findall(r'"[^"]*"|[{};]|[^\s{};"]+', text)
    root = ("root", "", {}, [])
    stack = [root]
    statement = []
    for token in tokens:
        if token == "{":
            head = " ".join(statement)
            match = re.match(r"(\w+)\s*\((.*)\)$", head, re.S)
            if not match:
                raise ViewError(f"unparsed Liberty group {head[:60]}")
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            statement = []
        elif token == "}":
            if len(stack) == 1:
                raise ViewError("unbalanced braces in the Liberty")
            stack.pop()
            statement = []
        elif token == ";":
            head = " ".join(statement)
            match = re.match(r"(\w+)\s*:\s*(.*)$", head, re.S)
            if match:
                stack[-1][2][match.group(1)] = match.group(2).strip().strip('"')
            else:
                match = re.match(r"(\w+)\s*\((.*)\)$", head, re.S)
                if match:
                    stack[-1][2][match.group(1)] = match.group(2).strip()
            statement = []
        else:
            statement.append(token)
    if len(stack) != 1:
        raise ViewError("unbalanced braces in the Liberty")
    return root


def liberty_arcs(path, level):
    root = parse_groups(read_text(path))
    cells = [cell for library in root[3] for cell in library[3] if cell[0] == "cell" and cell[1] == level]
    if len(cells) != 1:
        raise ViewError(f"{path.name}: no cell {level}")
    arcs = {}
    pins = [group for group in cells[0][3] if group[0] == "pin"]
    pins += [pin for bus in cells[0][3] if bus[0] == "bus" for pin in bus[3] if pin[0] == "pin"]
    for pin in pins:
        for timing in pin[3]:
            if timing[0] != "timing" or "related_pin" not in timing[2]:
                continue
            tables = {}
            for table in timing[3]:
                values = [float(value) for value in re.findall(r"[-\d.eE]+", table[2].get("values", ""))]
                index = [float(value) for value in re.findall(r"[-\d.eE]+", table[2].get("index_1", ""))]
                if not values:
                    raise ViewError(f"{path.name}: {pin[1]} has a table without values")
                tables[table[0]] = (index, values)
            arcs[(pin[1], timing[2]["related_pin"], timing[2].get("timing_type"))] = tables
    return arcs


def lookup(table, load):
    index, values = table
    if len(values) == 1:
        return values[0]
    if len(index) != len(values):
        raise ViewError("a table whose index and values differ in length")
    position = 1
    while position < len(index) - 1 and load > index[position]:
        position += 1
    low, high = index[position - 1], index[position]
    return values[position - 1] + (values[position] - values[position - 1]) * (load - low) / (high - low)


def own_timing(level, corner, mode, build, constraints, folder, logs):
    clock = RX_CLOCKS[mode]
    ports = []
    for _, port, direction, domain in INTERFACES[level]:
        ports += [port, direction, clock if domain == "rx" else domain]
    libs = [str(folder / f"{block}_{corner.lower()}.lib") for block in BLOCKS.get(level, [])]
    database = build / level / "final.odb"
    if not database.exists():
        raise SessionError(f"{database} does not exist")
    env = {"CHECK_LEVEL": level, "CHECK_CORNER": corner, "CHECK_DATABASE": str(database), "TIMING_MODEL": "1",
           "CHECK_SDC": str(constraints / level / f"{mode}.sdc"),
           "CHECK_SPEF": str(folder / f"{level}_{corner.lower()}.spef"), "CHECK_LIBS": " ".join(libs),
           "CHECK_PORTS": " ".join("{" + word + "}" for word in ports)}
    log = logs / f"{level}_{corner.lower()}_{mode}.log"
    return tool_session.run("openroad", ROOT / "scripts" / "check_handoff.tcl", env, log)


def compare(level, corner, mode, results, arcs):
    misses = []
    lines = []
    seen = set()
    names = {port: name for name, port, _, _ in INTERFACES[level]}
    for kind, fields in results:
        port, clock, edge = fields["port"], fields["clock"], fields["edge"]
        value = number(fields, "value")
        if kind == "input":
            check = fields["check"]
            scale = number(fields, "data") + number(fields, "latency")
            tables = arcs.get((port, clock, f"{check}_rising"))
            table = tables.get(f"{edge}_constraint") if tables else None
            view = lookup(table, 0.0) if table else None
            label = f"{port} {check} {edge} to {clock}"
        elif kind == "output":
            scale = value
            tables = arcs.get((port, clock, "rising_edge"))
            table = tables.get(f"cell_{edge}") if tables else None
            view = lookup(table, number(fields, "load")) if table else None
            label = f"{port} {edge} from {clock} at {number(fields, 'load'):.2f} fF"
        else:
            raise SessionError(f"unknown result {kind}")
        seen.add((port, kind))
        if view is None:
            misses.append(f"{level} {corner} {mode}: the Liberty has no arc for {label}")
            continue
        difference = view - value
        limit = TOLERANCE * abs(scale)
        state = "ok" if abs(difference) <= limit else "MISS"
        lines.append(f"{state:<5} {level:<10} {corner:<3} {mode:<10} {names[port]:<15} {label:<46} "
                     f"own {value:9.2f}  view {view:9.2f}  diff {difference:+8.2f}  limit {limit:6.2f} ps")
        if state == "MISS":
            misses.append(f"{level} {corner} {mode}: {label} is {view:.2f} ps in the view and "
                          f"{value:.2f} ps in the block's own timing")
    for name, port, direction, _ in INTERFACES[level]:
        if (port, direction) not in seen:
            misses.append(f"{level} {corner} {mode}: no own timing for {port} ({name})")
    return lines, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--handoff", type=Path, default=ROOT / "build" / "handoff", help="folder of the views")
    parser.add_argument("--build", type=Path, default=ROOT / "build", help="folder of the levels' databases")
    parser.add_argument("--constraints", type=Path, default=ROOT / "constraints",
                        help="folder of the levels' constraints")
    parser.add_argument("--logs", type=Path, help="folder of the session logs (default: beside the views)")
    parser.add_argument("--levels", nargs="+", default=list(INTERFACES), choices=list(INTERFACES))
    parser.add_argument("--jobs", type=int, default=3, help="sessions at once, one thread each")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    folder = args.handoff.resolve()
    logs = (args.logs or folder.parent / "check_handoff").resolve()
    tool_session.THREADS = "1"

    misses = []
    try:
        # every view, present and named for its level and corner
        absent = []
        for level in args.levels:
            names = views(level)
            absent += [f"{level}: no view {name}" for name in names if not (folder / name).is_file()]
            misses += [f"{level}: {name} is not a view of {level} named for its corner or mode"
                       for name in names if (folder / name).is_file() and not signature(level, folder / name)]
            print(f"{level}: {sum((folder / name).is_file() for name in names)} of {len(names)} views present")
        if absent:
            for miss in absent + misses:
                print(f"MISS  {miss}")
            return 1

        for level in args.levels:
            misses += check_layout(level, folder)

        # the Liberty of each corner against the block's own timing
        sessions = [(level, corner, mode) for level in args.levels for corner in CORNERS for mode in RX_CLOCKS]
        pool = ThreadPoolExecutor(max_workers=args.jobs)
        try:
            futures = {key: pool.submit(own_timing, *key, args.build.resolve(), args.constraints.resolve(),
                                        folder, logs) for key in sessions}
            for level, corner, mode in sessions:
                results = futures[(level, corner, mode)].result()
                arcs = liberty_arcs(folder / f"{level}_{corner.lower()}.lib", level)
                lines, found = compare(level, corner, mode, results, arcs)
                print("\n".join(lines))
                misses += found
        finally:
            pool.shutdown(cancel_futures=True)
    except (ViewError, SessionError, KeyError, OSError) as error:
        print(f"cannot run: {error}")
        return 2

    for miss in misses:
        print(f"MISS  {miss}")
    print(f"{len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
