#!/usr/bin/env python3
"""Flat static timing of manama_eq with each slice as its routed netlist and parasitics.

Exits with 1 on a slack under the margin, and with 2 when a session cannot run.
"""

import argparse
import csv
import sys
from pathlib import Path

from flat_spef import SpefError, flat_spef
from tool_session import ROOT, SessionError, number, run

MODES = ["func_25g", "func_12g5", "shift"]
CORNERS = ["SS", "FF"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", type=Path, default=ROOT / "build")
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--margin", type=float, default=0.0, help="least slack in ps")
    parser.add_argument("--paths", type=int, default=10, help="crossing paths kept for each check")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    output = args.build.resolve() / "flat_timing"
    output.mkdir(parents=True, exist_ok=True)
    try:
        flat_spef(args.build.resolve())
    except (OSError, SpefError) as error:
        print(f"cannot run: {error}")
        return 2

    summary = []
    crossings = []
    misses = 0
    print(f"{'':<17} {'setup (ps)':^26} {'hold (ps)':^26}")
    print(f"{'mode':<10} {'corner':<6} {'WNS':>8} {'TNS':>9} {'across':>7} {'WNS':>8} {'TNS':>9} {'across':>7}")
    for mode in args.modes:
        for corner in args.corners:
            env = {"MEASURE_BUILD": str(args.build.resolve()), "MEASURE_MODE": mode, "MEASURE_CORNER": corner,
                   "MEASURE_OUTPUT": str(output), "MEASURE_PATHS": str(args.paths)}
            log = output / "logs" / f"{mode}_{corner.lower()}.log"
            try:
                results = run("sta", ROOT / "scripts" / "flat_timing.tcl", env, log)
                row = {"mode": mode, "corner": corner}
                for kind, fields in results:
                    check = fields.get("check")
                    if kind == "slack":
                        row[f"{check}_wns_ps"] = number(fields, "wns")
                        row[f"{check}_tns_ps"] = number(fields, "tns")
                    elif kind == "crossing":
                        crossings.append({"mode": mode, "corner": corner, "check": check,
                                          "slack_ps": number(fields, "slack"), **{key: fields[key] for key in
                                          ("from", "to", "startpoint", "endpoint")}})
                        row.setdefault(f"{check}_crossing_ps", number(fields, "slack"))
                    else:
                        raise SessionError(f"unknown result {kind} in {log}")
                values = [row[f"{check}_{kind}_ps"] for check in ("setup", "hold")
                          for kind in ("wns", "tns", "crossing")]
            except (SessionError, KeyError) as error:
                print(f"cannot run: {mode} at {corner}: {error}")
                return 2
            summary.append(row)
            print(f"{mode:<10} {corner:<6} " + " ".join(f"{value:>{width}.1f}" for value, width
                                                       in zip(values, (8, 9, 7, 8, 9, 7))))
            for check in ("setup", "hold"):
                if row[f"{check}_wns_ps"] < args.margin:
                    print(f"MISS  {mode} {corner} {check}: worst slack {row[check + '_wns_ps']:.1f} ps "
                          f"under {args.margin:g} ps")
                    misses += 1

    fields = ["mode", "corner", "setup_wns_ps", "setup_tns_ps", "setup_crossing_ps",
              "hold_wns_ps", "hold_tns_ps", "hold_crossing_ps"]
    with open(output / "summary.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        writer.writerows(summary)
    with open(output / "crossings.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["mode", "corner", "check", "slack_ps", "from", "to",
                                                    "startpoint", "endpoint"])
        writer.writeheader()
        writer.writerows(crossings)
    print(f"results in {output}")
    return 1 if misses else 0


if __name__ == "__main__":
    # a crash is a failure to measure, never a miss
    try:
        sys.exit(main())
    except Exception as error:
        print(f"cannot run: {type(error).__name__}: {error}")
        sys.exit(2)
