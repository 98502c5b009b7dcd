#!/usr/bin/env python3
"""Join the top's parasitics and four copies of the slice's into one SPEF of the flat design.

When each level's SPEF is read on its own, OpenSTA times a net that crosses a
slice boundary without the far part of its wire. Every such net is written
here as one network, with the top's and the slice's parts joined at the
slice pin.
"""

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(os.path.abspath(__file__)).parents[1]
SLICES = [f"u_slice_{index}" for index in range(4)]
HEADER_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
DELIMITER = re.compile(r"(?<!\\):")


class SpefError(Exception):
    pass


class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.conns = []
        self.caps = []
        self.resistors = []


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.ports = []
        self.nets = {}
        self.names = {}
        self.read()

    def expand(self, token):
        if not token.startswith("*"):
            return token
        head, colon, tail = token.partition(":")
        if head not in self.names:
            raise SpefError(f"{self.path}: no name map entry for {head}")
        return self.names[head] + colon + tail

    def read(self):
        section = "header"
        net = None
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("//"):
                    continue
                keyword = words[0]
                if keyword == "*NAME_MAP":
                    section = "names"
                elif keyword == "*PORTS":
                    section = "ports"
                elif keyword in ("*POWER_NETS", "*GROUND_NETS"):
                    section = "supplies"
                elif keyword == "*D_NET":
                    net = Net(self.expand(words[1]), words[2])
                    self.nets[net.name] = net
                    section = "net"
                elif keyword in ("*CONN", "*CAP", "*RES"):
                    section = keyword
                elif keyword == "*END":
                    net = None
                    section = "between"
                elif keyword == "*R_NET" or keyword == "*INDUC":
                    raise SpefError(f"{self.path}:{number}: {keyword} is not supported")
                elif section == "header":
                    self.header.append(words)
                elif section == "names":
                    self.names[keyword] = words[1]
                elif section == "ports":
                    self.ports.append([self.expand(keyword)] + words[1:])
                elif section == "*CONN" and keyword in ("*P", "*I"):
                    net.conns.append([keyword, self.expand(words[1])] + words[2:])
                elif section == "*CONN" and keyword == "*N":
                    continue
                elif section == "*CAP" and len(words) in (3, 4):
                    net.caps.append([self.expand(word) for word in words[1:-1]] + [words[-1]])
                elif section == "*RES" and len(words) == 4:
                    net.resistors.append([self.expand(words[1]), self.expand(words[2]), words[3]])
                elif section != "supplies":
                    raise SpefError(f"{self.path}:{number}: cannot parse '{line.strip()}'")

    def header_value(self, key):
        for words in self.header:
            if words[0] == key:
                return " ".join(words[1:])
        return None


def split_node(name):
    parts = DELIMITER.split(name)
    if len(parts) == 1:
        return None, name
    return ":".join(parts[:-1]), parts[-1]


def add(first, second):
    values = [float(a) + float(b) for a, b in zip(first.split(":"), second.split(":"))]
    return ":".join(f"{value:g}" for value in values)


class Joined:
    """Node names of the flat design for the nodes of the top and of each slice."""

    def __init__(self, top, block):
        for key in HEADER_KEYS:
            if top.header_value(key) != block.header_value(key):
                raise SpefError(f"{key} differs: {top.header_value(key)} and {block.header_value(key)}")
        self.top = top
        self.block = block

        # the slice's port nets, by port
        self.port_nets = {}
        for net in block.nets.values():
            ports = [conn[1] for conn in net.conns if conn[0] == "*P"]
            if len(ports) > 1:
                raise SpefError(f"slice net {net.name} joins the ports {' '.join(ports)}")
            if ports:
                self.port_nets[ports[0]] = net.name

        # each top net that reaches slice pins becomes one network with the
        # slice nets behind those pins. a slice port that the top leaves
        # open keeps its net alone
        self.junctions = {}
        self.owner = {}
        self.parts = {}
        for net in top.nets.values():
            for conn in net.conns:
                instance, port = split_node(conn[1])
                if conn[0] != "*I" or instance not in SLICES:
                    continue
                self.junctions[(instance, port)] = net.name
                self.owner[("top", net.name)] = net.name
                self.parts.setdefault(net.name, [("top", net.name)])
                if port in self.port_nets:
                    key = (instance, self.port_nets[port])
                    if key in self.owner:
                        raise SpefError(f"slice net {key[1]} of {instance} meets more than one top net")
                    self.owner[key] = net.name
                    self.parts[net.name].append(key)
        for instance in SLICES:
            for port, name in self.port_nets.items():
                if (instance, name) not in self.owner:
                    group = f"{instance}/{name}"
                    self.owner[(instance, name)] = group
                    self.parts[group] = [(instance, name)]
        self.numbers = {}

    def internal(self, group, key):
        names = self.numbers.setdefault(group, {})
        if key not in names:
            names[key] = f"{group}:{len(names) + 1}"
        return names[key]

    def node(self, source, name):
        left, right = split_node(name)
        nets = self.top.nets if source == "top" else self.block.nets
        if left is None:
            if source == "top":
                return name
            if (source, name) in self.junctions:
                return self.internal(self.junctions[(source, name)], ("junction", source, name))
            return self.internal(self.owner[(source, self.port_nets[name])], ("port", name))
        if right.isdigit() and left in nets:
            group = self.owner.get((source, left))
            if group is not None:
                return self.internal(group, (source, left, right))
            return name if source == "top" else f"{source}/{name}"
        if source == "top":
            if left in SLICES:
                return self.internal(self.junctions[(left, right)], ("junction", left, right))
            return name
        return f"{source}/{name}"


def write(top_path, block_path, output):
    top = Spef(top_path)
    block = Spef(block_path)
    joined = Joined(top, block)

    partial = output.with_name(output.name + ".partial")
    with open(partial, "w") as handle:
        def emit(name, parts):
            total = parts[0][1].total
            for _, net in parts[1:]:
                total = add(total, net.total)
            handle.write(f"\n*D_NET {name} {total}\n*CONN\n")
            for source, net in parts:
                for conn in net.conns:
                    if source == "top" and split_node(conn[1])[0] not in SLICES:
                        handle.write(" ".join(conn) + "\n")
                    elif source != "top" and conn[0] == "*I":
                        handle.write(" ".join([conn[0], f"{source}/{conn[1]}"] + conn[2:]) + "\n")
            handle.write("*CAP\n")
            index = 0
            for source, net in parts:
                for cap in net.caps:
                    index += 1
                    nodes = " ".join(joined.node(source, node) for node in cap[:-1])
                    handle.write(f"{index} {nodes} {cap[-1]}\n")
            handle.write("*RES\n")
            index = 0
            for source, net in parts:
                for first, second, value in net.resistors:
                    index += 1
                    handle.write(f"{index} {joined.node(source, first)} {joined.node(source, second)} {value}\n")
            handle.write("*END\n")

        for words in top.header:
            handle.write(" ".join(words) + "\n")
        handle.write("\n*PORTS\n")
        for words in top.ports:
            handle.write(" ".join(words) + "\n")
        for net in top.nets.values():
            if net.name not in joined.parts:
                emit(net.name, [("top", net)])
        for group, keys in joined.parts.items():
            emit(group, [(source, top.nets[name] if source == "top" else block.nets[name]) for source, name in keys])
        for instance in SLICES:
            for net in block.nets.values():
                if (instance, net.name) not in joined.owner:
                    emit(f"{instance}/{net.name}", [(instance, net)])
    partial.replace(output)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", type=Path, default=ROOT / "build")
    args = parser.parse_args()
    build = args.build.resolve()
    try:
        path = flat_spef(build)
    except (OSError, SpefError) as error:
        print(f"cannot run: {error}")
        return 2
    print(f"wrote {path}")
    return 0


def flat_spef(build):
    """The joined SPEF under BUILD/flat, written again when an input is newer."""
    inputs = [build / "manama_eq" / "final.spef", build / "eq_slice" / "final.spef"]
    for path in inputs:
        if not path.exists():
            raise SpefError(f"{path} does not exist")
    output = build / "flat" / "manama_eq.spef"
    output.parent.mkdir(parents=True, exist_ok=True)
    if not output.exists() or output.stat().st_mtime < max(path.stat().st_mtime for path in inputs) \
            or output.stat().st_mtime < Path(__file__).stat().st_mtime:
        write(inputs[0], inputs[1], output)
    return output


if __name__ == "__main__":
    # a crash is a failure to measure, never a miss
    try:
        sys.exit(main())
    except Exception as error:
        print(f"cannot run: {type(error).__name__}: {error}")
        sys.exit(2)
