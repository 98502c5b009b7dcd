#!/usr/bin/env python3
"""Clock insertion delay and skew of each level, and across the hierarchy in the flat design.

Exits with 1 on a miss against a budget, and with 2 when a session cannot run,
a clock tree among them.
"""

import argparse
import csv
import sys
from pathlib import Path

from flat_spef import SpefError, flat_spef
from tool_session import ROOT, SessionError, number, run

LEVELS = ["eq_slice", "manama_eq", "flat"]
MODES = ["func_25g", "func_12g5", "shift"]
CORNERS = ["SS", "FF"]
FIELDS = ["level", "mode", "corner", "kind", "clock", "group", "sinks", "min_ps", "max_ps", "mean_ps",
          "skew_ps", "budget", "limit_ps", "status"]


# the specification sets the skew targets in both functional modes, and the
# insertion delay targets without a mode
SKEW_MODES = ["func_25g", "func_12g5"]


def budgets(args, level, mode, kind, group):
    """The (name, value, limit) pairs that bind a result."""
    skew = mode in SKEW_MODES
    if kind == "latency" and group == "all" and level == "eq_slice":
        return [("insertion delay", "max_ps", args.slice_latency)] + \
            ([("skew", "skew_ps", args.slice_skew)] if skew else [])
    if kind == "latency" and group == "all":
        return [("insertion delay", "max_ps", args.block_latency)]
    if kind == "ports" and group == "all" and skew:
        return [("port register spread", "skew_ps", args.port_spread)]
    return []


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", type=Path, default=ROOT / "build")
    parser.add_argument("--stage", default="final", help="database of each level alone, final or clock")
    parser.add_argument("--levels", nargs="+", default=LEVELS, choices=LEVELS)
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS, help="corners of the flat design")
    parser.add_argument("--slice-latency", type=float, default=350.0, help="ps, slice clock pin to its flops")
    parser.add_argument("--slice-skew", type=float, default=80.0, help="ps, within a slice")
    parser.add_argument("--block-latency", type=float, default=600.0, help="ps, block clock pin to any flop")
    parser.add_argument("--port-spread", type=float, default=100.0, help="ps, across the port registers")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    build = args.build.resolve()
    output = build / "clock_tree"
    output.mkdir(parents=True, exist_ok=True)
    sessions = [(level, mode, "SS") for level in args.levels if level != "flat" for mode in args.modes]
    if "flat" in args.levels:
        sessions += [("flat", mode, corner) for mode in args.modes for corner in args.corners]
        try:
            flat_spef(build)
        except (OSError, SpefError) as error:
            print(f"cannot run: {error}")
            return 2

    rows = []
    misses = 0
    print(f"{'level':<9} {'mode':<9} {'corner':<6} {'kind':<7} {'clock':<8} {'group':<9} {'sinks':>5} "
          f"{'min':>6} {'max':>6} {'mean':>6} {'skew':>6}")
    for level, mode, corner in sessions:
        env = {"MEASURE_BUILD": str(build), "MEASURE_LEVEL": level, "MEASURE_MODE": mode,
               "MEASURE_CORNER": corner, "MEASURE_STAGE": args.stage}
        tool = "sta" if level == "flat" else "openroad"
        log = output / "logs" / f"{level}_{mode}_{corner.lower()}.log"
        try:
            results = run(tool, ROOT / "scripts" / "clock_tree.tcl", env, log)
            for kind, fields in results:
                if kind == "tree":
                    if number(fields, "unbuffered") > 0:
                        raise SessionError(f"clock tree missing: {fields['unbuffered']} of {fields['sinks']} "
                                           f"registers on {fields['clock']} have no buffer on their clock path "
                                           f"(as {fields['example']})")
                    continue
                if kind not in ("latency", "ports"):
                    raise SessionError(f"unknown result {kind} in {log}")
                row = {"level": level, "mode": mode, "corner": corner, "kind": kind,
                       "clock": fields["clock"], "group": fields["group"], "sinks": int(number(fields, "sinks"))}
                for name in ("min", "max", "mean", "skew"):
                    row[f"{name}_ps"] = number(fields, name)
                print(f"{level:<9} {mode:<9} {corner:<6} {kind:<7} {row['clock']:<8} {row['group']:<9} "
                      f"{row['sinks']:>5} {row['min_ps']:>6.1f} {row['max_ps']:>6.1f} {row['mean_ps']:>6.1f} "
                      f"{row['skew_ps']:>6.1f}")
                bound = budgets(args, level, mode, kind, row["group"])
                if kind == "ports" and row["group"] == "all" and mode not in SKEW_MODES:
                    print(f"note  {level} {mode} {corner} {row['clock']}: port register spread "
                          f"{row['skew_ps']:.1f} ps, measured and not held to the {args.port_spread:g} ps of "
                          f"the functional modes")
                if not bound:
                    rows.append(row)
                for budget, column, limit in bound:
                    status = "pass" if row[column] <= limit else "MISS"
                    rows.append({**row, "budget": budget, "limit_ps": limit, "status": status})
                    if status == "MISS":
                        misses += 1
                        print(f"MISS  {level} {mode} {corner} {row['clock']}: {budget} {row[column]:.1f} ps "
                              f"over {limit:g} ps (at {fields['latest']})")
            if not any(kind == "tree" for kind, _ in results):
                raise SessionError(f"{log} reports no clock tree")
        except (SessionError, KeyError) as error:
            print(f"cannot run: {level} {mode} at {corner}: {error}")
            return 2

    with open(output / "summary.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    print(f"results in {output}")
    return 1 if misses else 0


if __name__ == "__main__":
    # a crash is a failure to measure, never a miss
    try:
        sys.exit(main())
    except Exception as error:
        print(f"cannot run: {type(error).__name__}: {error}")
        sys.exit(2)
