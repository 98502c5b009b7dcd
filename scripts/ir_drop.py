#!/usr/bin/env python3
"""Static IR drop of the top with 3 mW for each coefficient SRAM, and at the slices' cells through both levels.

Exits with 1 on a drop over its limit, and with 2 when the analysis cannot run.
"""

import csv
import re

import analysis
from analysis import CannotRun

VOLTS = 0.7
SRAM_WATTS = 3.0e-3
BLOCK_LIMIT_PCT = 2.0
RAILS = ["VDD", "VSS"]
SLICES = [f"u_slice_{index}" for index in range(4)]
FIELDS = ["rail", "figure", "where", "drop_mv", "drop_pct", "limit_pct", "status"]


def power_table(build, out):
    """Each top instance's power from the sign-off power run, with the SRAMs and slices replaced."""
    top = analysis.signoff_report(build, "manama_eq")
    analysis.signoff_check(top, "power")
    block = analysis.signoff_report(build, "eq_slice")
    analysis.signoff_check(block, "power")
    slice_watts = analysis.signoff_figure(block, "power_mw") * 1e-3

    source = analysis.existing(build / "signoff" / "manama_eq" / "power" / "instances.tsv", "instance power table")
    rows = []
    counts = {"fakeram_256x128": 0, "eq_slice": 0}
    with open(source) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            watts = float(row["total_w"])
            if row["cell"] == "fakeram_256x128":
                watts = SRAM_WATTS
            elif row["cell"] == "eq_slice":
                watts = slice_watts
            counts[row["cell"]] = counts.get(row["cell"], 0) + 1
            rows.append((row["instance"], row["cell"], watts))
    if counts["fakeram_256x128"] != 2 or counts["eq_slice"] != len(SLICES):
        raise CannotRun(f"{source} holds {counts['fakeram_256x128']} SRAMs and {counts['eq_slice']} slices")

    table = out / "powers.tsv"
    with open(table, "w") as handle:
        handle.write("instance\tcell\twatts\n")
        for name, cell, watts in rows:
            handle.write(f"{name}\t{cell}\t{watts:.6e}\n")
    return table, sum(watts for _, _, watts in rows), slice_watts, block


def drops(path, rail):
    """The worst drop in volts at each instance of a voltage file."""
    worst = {}
    with open(analysis.existing(path, "voltage file")) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = VOLTS - volts if rail == "VDD" else volts
            name = row["Instance"].replace("\\", "")
            worst[name] = max(drop, worst.get(name, drop))
    if not worst:
        raise CannotRun(f"{path} lists no node")
    return worst


def main():
    parser = analysis.parser(__doc__.splitlines()[0])
    args = parser.parse_args()
    build, out = analysis.folders(args, "ir_drop")
    odb = analysis.existing(build / "manama_eq" / "final.odb", "routed top")
    top_limit = analysis.limit("manama_eq", "limits", "ir_drop_pct")
    slice_limit = analysis.limit("eq_slice", "limits", "ir_drop_pct")

    table, total_watts, slice_watts, block = power_table(build, out)
    print(f"top power {total_watts * 1e3:.2f} mW, with each slice at {slice_watts * 1e3:.2f} mW "
          f"and each SRAM at {SRAM_WATTS * 1e3:g} mW")
    block_ir = analysis.signoff_check(block, "ir")

    rows = []

    def add(rail, figure, where, drop, limit):
        percent = 100.0 * drop / VOLTS
        status = "pass" if percent <= limit else "MISS"
        rows.append({"rail": rail, "figure": figure, "where": where, "drop_mv": f"{drop * 1e3:.3f}",
                     "drop_pct": f"{percent:.3f}", "limit_pct": f"{limit:g}", "status": status})
        print(f"{rail:<4} {figure:<20} {where:<34} {drop * 1e3:7.3f} mV {percent:6.3f} %  "
              f"(limit {limit:g} %)  {status}")

    for rail in RAILS:
        env = {"ANALYSIS_ODB": str(odb), "ANALYSIS_NET": rail, "ANALYSIS_POWERS": str(table),
               "ANALYSIS_OUT": str(out), "ANALYSIS_VOLTS": str(VOLTS)}
        log = out / f"{rail}.log"
        results = analysis.session("openroad", "ir_drop.tcl", env, log)
        layers = {fields["name"] for kind, fields in results if kind == "layer"}
        if not {f"M{index}" for index in range(1, 10)} <= layers:
            raise CannotRun(f"{rail}: layers without resistance, only {' '.join(sorted(layers))} have one")
        if not any(kind == "powered" for kind, _ in results):
            raise CannotRun(f"{rail}: the session set no instance power")
        solved = re.search(r"^Worstcase IR drop: *(\S+) V", log.read_text(), re.M)
        if not solved:
            raise CannotRun(f"{log} has no IR report")
        worst = drops(out / f"{rail}.voltage.csv", rail)

        # the report's worst covers nodes of the grid too, the file only pins
        name, drop = max(worst.items(), key=lambda item: item[1])
        if float(solved.group(1)) > drop:
            name, drop = "the grid", float(solved.group(1))
        add(rail, "top", f"worst node ({name})", drop, top_limit)
        _, millivolts = analysis.signoff_item(block_ir, f"drop/{rail}", r"([\d.]+) %.*?([\d.]+) mV")
        own = millivolts * 1e-3
        add(rail, "slice", "sign-off ir check of eq_slice", own, slice_limit)
        for instance in SLICES:
            if instance not in worst:
                raise CannotRun(f"{rail}: no node of {instance} in the voltage file")
            add(rail, "top at slice pins", instance, worst[instance], top_limit)
            add(rail, "slice cell", f"{instance}, both levels", worst[instance] + own, BLOCK_LIMIT_PCT)

    analysis.write_table(out / "summary.csv", FIELDS, rows)
    misses = [row for row in rows if row["status"] == "MISS"]
    print(f"results in {out}")
    return analysis.MISS if misses else analysis.PASS


if __name__ == "__main__":
    analysis.run(main)
