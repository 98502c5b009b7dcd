#!/usr/bin/env python3
"""Four-state reset of a gate-level netlist: no control output may stay unknown.

Exits with 1 on any miss, and with 2 when the simulation cannot run.
"""

import argparse
import sys
from pathlib import Path

import gatesim
from gatesim import MISS, PASS, ROOT, cannot

RX_HALF_PERIOD = 0.48225
RESET_CYCLES = 64
AFTER_CYCLES = 64

# control outputs and the clock that samples them
CONTROLS = {
    "eq_slice": [("rate_ack", "rx"), ("soft_valid", "rx"), ("grad_valid", "rx"), ("scan_out", "rx")],
    "manama_eq": [("ahb_hreadyout", "hclk"), ("ahb_hresp", "hclk"), ("ahb_irq", "hclk"),
                  ("ldpc_valid", "rx"), ("scan_out", "rx")],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=gatesim.LEVELS)
    parser.add_argument("--synth", action="store_true", help="simulate synth.v instead of final.v")
    parser.add_argument("--netlist", help="netlist of the level")
    parser.add_argument("--slice-netlist", help="slice netlist for the top")
    args = parser.parse_args()

    name = "synth.v" if args.synth else "final.v"
    netlist = Path(args.netlist) if args.netlist else gatesim.level_path(args.level, name)
    sources = [gatesim.existing(netlist, "netlist")]
    if args.level == "manama_eq":
        slice_netlist = Path(args.slice_netlist) if args.slice_netlist else gatesim.level_path("eq_slice", name)
        sources.append(gatesim.existing(slice_netlist, "slice netlist"))
    try:
        modules = gatesim.read_netlist(sources)
    except gatesim.NetlistError as error:
        cannot(str(error))
    if args.level not in modules:
        cannot(f"no module {args.level} in {netlist}")
    module = modules[args.level]

    # one bit a control output, MSB first as the bench prints them
    bits, domains = [], []
    for port, domain in CONTROLS[args.level]:
        if port not in module.direction:
            cannot(f"{args.level} has no port {port}")
        for bit in module.bits(port):
            bits.append(bit)
            domains.append(domain)
    connections = {port: port for port in ("rx_fast", "rx_slow", "scan_clk", "rx_rst_n", "hclk", "hresetn")
                   if port in module.direction}
    connections.update({port: f"{module.width(port)}'d0" for port in ("test_mode", "scan_en", "rate_sel", "scan_in")
                        if port in module.direction})
    concatenation = ", ".join(f"dut.{bit}" for bit in bits)
    work = gatesim.SIM / args.level / "reset_sim"
    work.mkdir(parents=True, exist_ok=True)
    instance = gatesim.tie_instance(module, connections, tie="other_inputs")
    (work / "dut.vh").write_text(instance + f"assign control = {{{concatenation}}};\n")

    files = [ROOT / "tb" / "reset_sim_tb.v", *sources, gatesim.sram_model(), *gatesim.cell_models(timed=False)]
    defines = {"CONTROLS": len(bits), "RX_HALF_PERIOD": RX_HALF_PERIOD, "RESET_CYCLES": RESET_CYCLES,
               "AFTER_CYCLES": AFTER_CYCLES}
    print(f"{args.level}: {netlist.name}, resets low for {RESET_CYCLES} rx_fast cycles, "
          f"then {AFTER_CYCLES} cycles checked")
    lines = gatesim.simulate(work, files, "reset_sim_tb", defines, timeout=3600)

    samples = {"rx": [], "hclk": []}
    release = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 3 and fields[0] in samples:
            samples[fields[0]].append((int(fields[1]), fields[2]))
        elif len(fields) == 3 and fields[0] == "release":
            release[fields[1]] = int(fields[2])
    if "rx" not in release or not samples["rx"] or any(len(value) != len(bits) for _, value in samples["rx"]):
        cannot("the bench output is incomplete")
    if args.level == "manama_eq" and ("hclk" not in release or not samples["hclk"]):
        cannot("the bench printed no hclk samples")
    if sum(cycle > release["rx"] for cycle, _ in samples["rx"]) < AFTER_CYCLES:
        cannot("the bench stopped before the end of the check")

    # per bit: the cycle from which it stays known, and any unknown after release
    misses = []
    print(f"{'output':<16} {'clock':<5} {'known from':>10} {'release':>8}  after release")
    for index, (bit, domain) in enumerate(zip(bits, domains)):
        trace = samples[domain]
        released = release[domain]
        unknown = [cycle for cycle, value in trace if value[index] in "xz"]
        stays = "never" if trace[-1][1][index] in "xz" else max(unknown) + 1 if unknown else trace[0][0]
        late = [cycle for cycle in unknown if cycle > released]
        verdict = "known" if not late else f"MISS unknown in {len(late)} cycles, first {late[0]}"
        print(f"{bit:<16} {domain:<5} {stays:>10} {released:>8}  {verdict}")
        if late:
            misses.append(bit)
    last = {domain: trace[-1][0] for domain, trace in samples.items() if trace}
    print(f"checked to rx cycle {last['rx']}" + (f", hclk cycle {last['hclk']}" if args.level == "manama_eq" else ""))
    print(f"{len(misses)} misses" + (f": {', '.join(misses)}" if misses else ""))
    sys.exit(MISS if misses else PASS)


if __name__ == "__main__":
    main()
