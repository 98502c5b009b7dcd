#!/usr/bin/env python3
"""Datapath latency and training loop of the top's bench, from its FIGURE lines in the last sign-off run.

Exits with 1 on a figure over its limit, and with 2 when a figure is missing.
"""

import re

import analysis
from analysis import CannotRun

LOOPS = [
    ("datapath latency", "latency_cycles", 12),
    ("training loop", "training_loop_cycles", 8),
]
FIELDS = ["loop", "figure", "cycles", "runs", "limit_cycles", "status"]
FIGURE = re.compile(r"^FIGURE (\S+) (\S+)\s*$")


def bench_lines(build):
    """The FIGURE lines of every bench run that the sign-off run kept, by figure."""
    folder = build / "signoff" / "manama_eq" / "bench"
    logs = sorted(folder.glob("run.*.log"))
    if not logs:
        raise CannotRun(f"{folder} holds no bench run")
    found = {}
    for log in logs:
        run = log.name[len("run."):-len(".log")]
        for line in log.read_text(errors="replace").splitlines():
            if line.startswith("FIGURE"):
                match = FIGURE.match(line)
                if not match:
                    raise CannotRun(f"{log}: FIGURE line not understood: {line}")
                try:
                    value = float(match.group(2))
                except ValueError:
                    raise CannotRun(f"{log}: FIGURE line not understood: {line}") from None
                found.setdefault(match.group(1), []).append((run, value))
    return found


def main():
    parser = analysis.parser(__doc__.splitlines()[0])
    args = parser.parse_args()
    build, out = analysis.folders(args, "loops")

    report = analysis.signoff_report(build, "manama_eq")
    bench = analysis.signoff_check(report, "bench")
    if bench["status"] != "pass":
        raise CannotRun(f"the bench did not pass in the last sign-off run ({bench['status']})")
    lines = bench_lines(build)

    rows = []
    missing = []
    for loop, name, limit in LOOPS:
        if name not in lines:
            missing.append(f"the bench prints no 'FIGURE {name}' line, so the {loop} is not measured")
            continue
        worst = analysis.signoff_figure(report, f"bench_max_{name}")
        seen = max(value for _, value in lines[name])
        if seen != worst:
            raise CannotRun(f"{name}: the bench logs give at most {seen:g} and the sign-off report {worst:g}")
        runs = " ".join(sorted({run for run, _ in lines[name]}))
        status = "pass" if worst <= limit else "MISS"
        rows.append({"loop": loop, "figure": name, "cycles": f"{worst:g}", "runs": runs,
                     "limit_cycles": limit, "status": status})
        print(f"{loop:<17} {worst:>4g} cycles  (limit {limit})  {status}  from {runs}")

    analysis.write_table(out / "summary.csv", FIELDS, rows)
    if missing:
        raise CannotRun("; ".join(missing))
    print(f"results in {out}")
    return analysis.MISS if any(row["status"] == "MISS" for row in rows) else analysis.PASS


if __name__ == "__main__":
    analysis.run(main)
