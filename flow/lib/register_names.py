#!/usr/bin/env python3
"""Name every flop of a Yosys JSON netlist after the signal that it holds.

Prints one line per rename: module, old cell name, new cell name (tab apart).
A flop takes a name among the wires on its output, first one of the module
whose source holds the flop's process, then the deepest, then one that was
not a port, so that a register keeps the name that it has in its own module
(stage[1] in a synchronizer, not the parent's wire or a child's input).
"""

import json
import re
import sys


def location(text):
    match = re.match(r"(.*?):(\d+)", (text or "").split("|")[0])
    return (match.group(1), int(match.group(2))) if match else ("", 0)


def owners(scopes, place):
    # every instance of the module whose definition starts last before the
    # process, in the same file
    file, line = place
    starts = [start for source, start in scopes.values() if source == file and start <= line]
    if not starts:
        return set()
    return {path for path, definition in scopes.items() if definition == (file, max(starts))}


def main():
    design = json.load(open(sys.argv[1]))
    for module_name, module in design["modules"].items():
        if module.get("attributes", {}).get("blackbox"):
            continue
        scopes = {"": location(module.get("attributes", {}).get("src"))}
        for cell_name, cell in module["cells"].items():
            if cell["type"] == "$scopeinfo":
                scopes[cell_name] = location(cell["attributes"].get("module_src"))
        ports = set(module.get("ports", {}))
        names = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            bits = net["bits"]
            for index, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                if net.get("upto"):
                    index = len(bits) - 1 - index
                label = f"{name}[{index + net.get('offset', 0)}]" if len(bits) > 1 else name
                scope = name.rsplit("/", 1)[0] if "/" in name else ""
                names.setdefault(bit, []).append((scope, name.count("/"), name not in ports, label))
        taken = set(module["cells"])
        for cell_name, cell in module["cells"].items():
            if not re.match(r"\$_S?DFF", cell["type"]):
                continue
            bits = cell["connections"].get("Q", [])
            if len(bits) != 1 or bits[0] not in names:
                continue
            home = owners(scopes, location(cell.get("attributes", {}).get("src")))
            best = min(names[bits[0]], key=lambda c: (c[0] not in home, -c[1], not c[2], c[3]))
            match = re.fullmatch(r"(.*?)((?:\[\d+\])*)", best[3])
            new = f"{match.group(1)}_reg{match.group(2)}"
            if new == cell_name:
                continue
            if new in taken:
                print(f"warning: {new} is taken, {cell_name} keeps its name", file=sys.stderr)
                continue
            taken.add(new)
            print(f"{module_name}\t{cell_name}\t{new}")


if __name__ == "__main__":
    main()
