#!/usr/bin/env python3
"""Shift a pseudo-random pattern through every scan chain of a stitched netlist.

Exits with 1 on any miss, and with 2 when the simulation cannot run.
"""

import argparse
import random
import re
import sys
from pathlib import Path

import gatesim
from gatesim import MISS, PASS, ROOT, cannot

PATTERN_BITS = 96
BUFFERS = ("BUF", "HB1", "HB2", "HB3", "HB4")
REPORT_LINE = re.compile(r"chain (\d+) length (\d+)|lockups (\d+)|gate (\S+) on (scan_out\[\d+\])")


class ChainError(Exception):
    pass


def read_report(path):
    gatesim.existing(path, "scan chain report")
    lengths, lockups = {}, None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = REPORT_LINE.fullmatch(line.strip())
        if not match:
            cannot(f"{path} line {number} is not understood: {line!r}")
        if match.group(4) is not None:
            continue
        if match.group(3) is not None:
            lockups = int(match.group(3))
        else:
            lengths[int(match.group(1))] = int(match.group(2))
    if not lengths or lockups is None:
        cannot(f"{path} lacks its chain lengths or its count of lockup latches")
    return lengths, lockups


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.connectivity = {}

    def of(self, name):
        if name not in self.connectivity:
            connections = gatesim.Connectivity(self.modules[name], self.modules)
            module = connections.module
            connections.outputs = {connections.name(bit): bit for bit in module.bits("scan_out")}
            connections.enables = self.forward(connections, connections.name("scan_en"))
            self.connectivity[name] = connections
        return self.connectivity[name]

    def forward(self, connections, net):
        nets, stack = set(), [net]
        while stack:
            net = stack.pop()
            if net in nets:
                continue
            nets.add(net)
            for cell, instance, pin in connections.loads.get(net, []):
                if gatesim.kind(cell) in BUFFERS and pin == "A":
                    stack.append(connections.pins[instance][1]["Y"])
        return nets

    def elements(self, connections, net):
        """Chain elements that a net reaches through buffers and inverters."""
        found, stack, seen = [], [(net, 0)], set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in connections.outputs:
                found.append(("port", connections.outputs[net], inversions))
            for cell, instance, pin in connections.loads.get(net, []):
                kind = gatesim.kind(cell)
                pins = connections.pins[instance][1]
                if cell in self.modules and pin.startswith("scan_in["):
                    found.append(("block", (instance, pin), inversions))
                elif kind == "SDFH" and pin == "SI":
                    found.append(("flop", instance, inversions))
                elif kind == "DLL" and pin == "D":
                    found.append(("lockup", instance, inversions))
                elif kind == "AND2" and pin in ("A", "B"):
                    if pins["B" if pin == "A" else "A"] in connections.enables:
                        found.append(("gate", instance, inversions))
                elif kind in BUFFERS and pin == "A":
                    stack.append((pins["Y"], inversions))
                elif kind == "INV" and pin == "A":
                    stack.append((pins["Y"], inversions + 1))
        return found

    def walk(self, module, port, prefix=""):
        """Flops, inversions and own lockup latches from an input port to the output it reaches."""
        connections = self.of(module)
        net = connections.name(port)
        flops, inversions, lockups, visited = [], 0, 0, set()
        while True:
            found = self.elements(connections, net)
            if len(found) != 1:
                where = f"after {prefix}{flops[-1][1]}" if flops else f"at {prefix}{port}"
                raise ChainError(f"{len(found)} chain elements {where} (net {net}, {len(flops)} flops)"
                                 + (f": {', '.join(str(item[1]) for item in found[:4])}" if found else ""))
            element, name, inverted = found[0]
            inversions += inverted
            if element == "port":
                return flops, inversions, lockups, name
            if element == "block":
                instance, pin = name
                child = connections.pins[instance][0]
                inner, inner_inversions, _, end = self.walk(child, pin, f"{instance}/")
                flops += [(instance, flop) for _, flop in inner]
                inversions += inner_inversions
                net = connections.pins[instance][1][end]
                continue
            if name in visited:
                raise ChainError(f"the chain loops at {prefix}{name}")
            visited.add(name)
            pins = connections.pins[name][1]
            if element == "flop":
                flops.append(("", name))
                inversions += 1
                net = pins["QN"]
            elif element == "lockup":
                lockups += 1
                net = pins["Q"]
            else:
                net = pins["Y"]


def seen_after(observed, sent):
    """The delay and polarity at which the pattern does come out, if any."""
    for shift in range(len(sent) - 32):
        for flip in (0, 1):
            if all(observed[cycle] == str(sent[cycle - shift] ^ flip) for cycle in range(shift, len(sent))):
                return f"pattern seen after {shift} cycles{', inverted' if flip else ''}"
    return "pattern not seen at any delay"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=gatesim.LEVELS)
    parser.add_argument("--netlist", help="stitched netlist, build/LEVEL/final.v by default")
    parser.add_argument("--build", help="build folder of the level, for its scan chain report")
    parser.add_argument("--slice-netlist", help="slice netlist for the top, build/eq_slice/final.v by default")
    parser.add_argument("--slice-build", help="build folder of the slice, for its report")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    build = Path(args.build) if args.build else ROOT / "build" / args.level
    netlist = Path(args.netlist) if args.netlist else build / "final.v"
    sources = [gatesim.existing(netlist, "netlist")]
    lengths, lockups = read_report(build / "reports" / "scan_chains.txt")
    if args.level == "manama_eq":
        slice_build = Path(args.slice_build) if args.slice_build else ROOT / "build" / "eq_slice"
        slice_netlist = Path(args.slice_netlist) if args.slice_netlist else slice_build / "final.v"
        sources.append(gatesim.existing(slice_netlist, "slice netlist"))
        slice_lengths, _ = read_report(slice_build / "reports" / "scan_chains.txt")

    try:
        modules = gatesim.read_netlist(sources)
    except gatesim.NetlistError as error:
        cannot(str(error))
    if args.level not in modules or (args.level == "manama_eq" and "eq_slice" not in modules):
        cannot(f"the netlists hold {', '.join(modules)}, not the modules needed")
    top = modules[args.level]
    chains = top.width("scan_out")
    misses = []

    def check(ok, text):
        print(f"{'pass' if ok else 'MISS'}  {text}")
        if not ok:
            misses.append(text)

    # lengths from the reports, each checked against a trace of the netlist
    tracer = Tracer(modules)
    latency, inversion = {}, {}
    traced_lockups = traced_flops = 0
    print(f"{'chain':>5}  {'report':>7}  {'traced':>7}  {'slice':>6}  {'total':>6}  {'inverts':>7}  end")
    for chain in range(chains):
        reported = lengths.get(chain)
        inner_reported = slice_lengths.get(chain % 2) if args.level == "manama_eq" else 0
        if reported is None or inner_reported is None:
            check(False, f"chain {chain} is missing from a report")
            continue
        latency[chain] = reported + inner_reported
        inversion[chain] = latency[chain] % 2
        try:
            flops, inversions, chain_lockups, end = tracer.walk(args.level, f"scan_in[{chain}]")
        except ChainError as error:
            check(False, f"chain {chain}: {error}")
            continue
        traced_lockups += chain_lockups
        own = [name for block, name in flops if not block]
        inner = len(flops) - len(own)
        traced_flops += len(own)
        inversion[chain] = (latency[chain] + inversions - len(flops)) % 2
        print(f"{chain:>5}  {reported:>7}  {len(own):>7}  {inner:>6}  {len(flops):>6}  {inversions % 2:>7}  {end}")
        check(end == f"scan_out[{chain}]", f"chain {chain} ends at {end}")
        check(reported == len(own), f"chain {chain}: {len(own)} flops traced, {reported} reported")
        if args.level == "manama_eq":
            slices = {block for block, _ in flops if block}
            check(slices == {f"u_slice_{chain // 2}"} and inner == inner_reported,
                  f"chain {chain} passes {', '.join(sorted(slices)) or 'no slice'} with {inner} flops, "
                  f"slice report {inner_reported}")
    extra = sorted(set(lengths) - set(range(chains)))
    check(not extra, f"report chains beyond the {chains} scan outputs: {extra or 'none'}")
    check(lockups == traced_lockups, f"{traced_lockups} lockup latches traced, {lockups} reported")
    scan_flops = sum(gatesim.kind(cell) == "SDFH" for cell, _, _ in top.instances)
    check(traced_flops == scan_flops, f"{traced_flops} of the level's {scan_flops} scan flops on the chains")
    if not latency:
        print(f"{len(misses)} misses, no chain to shift")
        sys.exit(MISS)

    # simulation
    work = gatesim.SIM / args.level / "scan_shift"
    work.mkdir(parents=True, exist_ok=True)
    # only the first bits in ever come out, so the rest of the stream is held
    # low, which keeps the toggle rate and the run time down
    cycles = max(latency.values()) + PATTERN_BITS
    generator = random.Random(args.seed)
    pattern = [[generator.getrandbits(1) if cycle < PATTERN_BITS else 0 for _ in range(chains)]
               for cycle in range(cycles)]
    (work / "pattern.txt").write_text(
        "".join("".join(str(bits[chain]) for chain in reversed(range(chains))) + "\n" for bits in pattern))
    connections = {"scan_clk": "scan_clk", "scan_en": "scan_en", "test_mode": "test_mode",
                   "scan_in": "scan_in", "scan_out": "scan_out"}
    (work / "dut.vh").write_text(gatesim.tie_instance(top, connections))
    files = [ROOT / "tb" / "scan_shift_tb.v", *sources, gatesim.sram_model(), *gatesim.cell_models(timed=False)]
    print(f"shifting {cycles} cycles through {chains} chains")
    lines = gatesim.simulate(work, files, "scan_shift_tb", {"CHAINS": chains, "CYCLES": cycles},
                             timeout=7200)

    idle = [line.split()[1] for line in lines if line.startswith("idle ")]
    shifted = {}
    for line in lines:
        if line.startswith("shift "):
            _, cycle, bits = line.split()
            shifted[int(cycle)] = bits
    if len(idle) != 16 or len(shifted) != cycles:
        cannot(f"the bench printed {len(idle)} idle and {len(shifted)} shift cycles, "
               f"expected 16 and {cycles}")
    loud = [bits for bits in idle if bits != "0" * chains]
    check(not loud, f"scan_out low in {16 - len(loud)} of 16 cycles with scan_en low"
          + (f", first {loud[0]}" if loud else ""))

    for chain, delay in sorted(latency.items()):
        column = chains - 1 - chain
        observed = [shifted[cycle][column] for cycle in range(cycles)]
        sent = [str(pattern[cycle][chain] ^ inversion[chain]) for cycle in range(cycles)]
        wrong = [cycle for cycle in range(delay, cycles) if observed[cycle] != sent[cycle - delay]]
        text = (f"chain {chain}: {cycles - delay} bits out after {delay} cycles"
                f"{', inverted' if inversion[chain] else ''}, {len(wrong)} wrong")
        if wrong:
            text += (f", first at cycle {wrong[0]} ({observed[wrong[0]]} for {sent[wrong[0] - delay]}), "
                     + seen_after(observed, [pattern[cycle][chain] for cycle in range(cycles)]))
        check(not wrong, text)

    print(f"{len(misses)} misses")
    sys.exit(MISS if misses else PASS)


if __name__ == "__main__":
    main()
