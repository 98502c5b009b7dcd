#!/usr/bin/env python3
"""Write the wiring of the changed nets, as the scratch session routed them, as wire-encoder commands."""

import argparse
import re
import sys

NET = re.compile(r"^    - (\S+) (.*?);\n", re.M | re.S)
POINT = re.compile(r"\( (\S+) (\S+)(?: (\S+))? \)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="DEF of the scratch session")
    parser.add_argument("nets", help="file of the changed nets, one a line")
    parser.add_argument("output", help="Tcl file for the database session")
    args = parser.parse_args()

    text = open(args.routed).read()
    start = text.index("\nNETS ")
    blocks = {m.group(1): m.group(2) for m in NET.finditer(text, start, text.index("\nEND NETS", start))}
    names = [line.strip() for line in open(args.nets) if line.strip()]

    lines = ["set block [ord::get_db_block]", "set tech [ord::get_db_tech]",
             "set encoder [odb::new_dbWireEncoder]"]
    for name in names:
        body = blocks.get(name)
        if body is None or "+ ROUTED" not in body:
            sys.exit(f"net {name} has no wiring in {args.routed}")
        lines += [f"set net [$block findNet {{{name}}}]",
                  f"if {{$net eq \"NULL\" || [$net getWire] ne \"NULL\"}} {{ error {{net {name} is missing or routed}} }}",
                  "$encoder begin [odb::dbWire_create $net]"]
        lines += encode(body.split("+ ROUTED", 1)[1], name)
        lines.append("$encoder end")
    lines.append("odb::delete_dbWireEncoder $encoder")
    open(args.output, "w").write("\n".join(lines) + "\n")
    print(f"{len(names)} nets written to {args.output}")


def encode(routing, name):
    # each path starts on a layer, then points, and may end in a via or a patch
    commands = []
    for path in re.split(r"\bNEW\b", routing):
        tokens = path.split()
        if not tokens:
            continue
        layer, rest = tokens[0], " ".join(tokens[1:])
        commands.append(f"$encoder newPath [$tech findLayer {layer}] ROUTED")
        x = y = None
        position = 0
        while position < len(rest):
            chunk = rest[position:]
            point = POINT.match(chunk)
            rect = re.match(r"RECT \( (\S+) (\S+) (\S+) (\S+) \)", chunk)
            via = re.match(r"(\w+)", chunk)
            if point:
                x = x if point.group(1) == "*" else point.group(1)
                y = y if point.group(2) == "*" else point.group(2)
                extension = f" {point.group(3)}" if point.group(3) else ""
                commands.append(f"$encoder addPoint {x} {y}{extension}")
                position += point.end()
            elif rect:
                commands.append("$encoder addRect " + " ".join(rect.groups()))
                position += rect.end()
            elif via:
                commands.append(f"add_via $encoder {via.group(1)}")
                position += via.end()
            else:
                sys.exit(f"net {name}: unread routing '{chunk[:40]}'")
            while position < len(rest) and rest[position] == " ":
                position += 1
    return commands


if __name__ == "__main__":
    main()
