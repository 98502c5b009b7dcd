#!/usr/bin/env python3
"""Where a level's hold buffers come from: the stage that inserted each, the
path it sits on, and the mode that needs it.

Reads a built level: the logs of the stages with hold repair, the database of
each such stage, and the final database with its extracted parasitics. For
each hold buffer in the final database, scripts/hold_buffers.tcl finds the
worst hold path through it at the fast corner in every mode on the extracted
routes, and once more on the global route's estimate (the database after
groute_hold, in func_25g). The buffer's class is taken from its path in the
mode whose slack without the hold buffers' own delays is the least.

Prints the tables in reStructuredText and writes the rows of every buffer
beside the sessions' logs. A missing log, database or report line fails.
"""

import argparse
import re
import statistics
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import tool_session  # noqa: E402

ROOT = tool_session.ROOT
MODES = ["func_25g", "func_12g5", "shift"]
# the stages with hold repair, in flow order
STAGES = ["clock", "clock_hold", "groute", "groute_hold", "eco"]
# the kit's fast views of a few cells split arcs that the slow views keep
# whole, which the timer reports once for each arc when both are loaded
KIT_WARNINGS = [re.compile(r"\[WARNING STA-1111\] cell asap7sc7p5t_\w+_FF_nldm_\w+/\w+ \w+ -> \w+ "
                           r"timing group \w+ not found in cell asap7sc7p5t_\w+_SS_nldm_\w+/")]
INSERTED = re.compile(r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers")
ECO_INSERTED = re.compile(r"^eco: (\d+) hold buffers\b")

CLASSES = [
    "scan shift, one clock gate",
    "scan shift, two clock gates of one tree",
    "scan shift, across clock trees",
    "chain handovers into the slices",
    "scan lockup latches",
    "slice ports",
    "LMS coefficient registers",
    "synchronizer inputs",
    "SRAM inputs",
    "input ports",
    "output ports",
]


def classify(row):
    start, end = row["startpoint"], row["endpoint"]
    if re.match(r"u_slice_\d+/scan_in", end):
        return "chain handovers into the slices"
    if re.match(r"scan_lockup_\d+/D$", end):
        return "scan lockup latches"
    if end.endswith("/SI"):
        if row["launch_root"] != row["capture_root"]:
            return "scan shift, across clock trees"
        if row["launch_gate"] == row["capture_gate"]:
            return "scan shift, one clock gate"
        return "scan shift, two clock gates of one tree"
    if start.startswith("u_slice_") or end.startswith("u_slice_"):
        return "slice ports"
    if re.match(r"u_lms/g_coef", end):
        return "LMS coefficient registers"
    if re.search(r"sync/stage_reg\[0\]/D$", end):
        return "synchronizer inputs"
    if end.startswith("u_store/u_sram"):
        return "SRAM inputs"
    if "/" not in start:
        return "input ports"
    if "/" not in end:
        return "output ports"
    return "other, into " + end.split("/")[0]


def session_env(args, database, mode, task, parasitics, out):
    build = ROOT / args.build
    env = {
        "FLOW_LEVEL": args.level, "FLOW_DIR": str(ROOT / (args.flow_dir or f"flow/{args.level}")),
        "FLOW_BUILD": str(build), "FLOW_LIB": str(ROOT / "flow" / "lib"), "FLOW_ROOT": str(ROOT),
        "FLOW_THREADS": tool_session.THREADS, "FLOW_INPUT": str(database),
        "FLOW_SDC": str(ROOT / "constraints" / args.level / f"{mode}.sdc"),
        "HOLD_TASK": task, "HOLD_PARASITICS": parasitics, "HOLD_OUT": str(out),
    }
    for block in args.blocks:
        folder = ROOT / "build" / block / "abstract"
        env[f"FLOW_BLOCK_LEF_{block}"] = str(folder / f"{block}.lef")
        env[f"FLOW_BLOCK_LIB_{block}"] = str(folder / f"{block}_ss.lib")
    return env


def read_rows(path):
    lines = path.read_text().splitlines()
    if not lines:
        raise SystemExit(f"{path} is empty")
    header = lines[0].split("\t")
    rows = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            raise SystemExit(f"unparsed line in {path}: {line}")
        row = dict(zip(header, fields))
        for name in ("launch_gate", "capture_gate", "launch_root", "capture_root"):
            row[name] = row[name].replace("\\", "")
        rows[row["buffer"]] = row
    return rows


def inserted_counts(logs):
    counts = {}
    for stage in STAGES:
        files = sorted(logs.glob(f"{stage}.log")) + sorted(logs.glob(f"{stage}_[0-9]_*.log"))
        if not files:
            if stage == "eco":
                continue
            raise SystemExit(f"no log of the stage {stage} in {logs}")
        for log in files:
            text = log.read_text(errors="replace")
            found = [int(value) for value in INSERTED.findall(text)]
            found += [int(match.group(1)) for match in
                      (ECO_INSERTED.match(line) for line in text.splitlines()) if match]
            counts[log.stem] = sum(found)
    return counts


def number(row, name):
    value = row.get(name, "-")
    return None if value == "-" else float(value)


def spread(values, digits=1):
    values = [value for value in values if value is not None]
    if not values:
        return "-"
    return (f"{statistics.median(values):.{digits}f} "
            f"({min(values):.{digits}f}..{max(values):.{digits}f})")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", default="manama_eq")
    parser.add_argument("--build", default="build/manama_eq", help="the level's build folder")
    parser.add_argument("--flow-dir", help="the level's settings folder, flow/LEVEL by default")
    parser.add_argument("--blocks", nargs="*", default=["eq_slice"])
    parser.add_argument("--out", default="build/hold_buffers", help="folder of the rows and logs")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--reuse", action="store_true",
                        help="take the sessions' lists in the output folder as they stand")
    args = parser.parse_args()

    build = ROOT / args.build
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    final = build / "final.odb"
    spef = [build / "final_ss.spef", build / "final_ff.spef"]
    estimate_db = build / "groute_hold.odb"
    for path in [final, estimate_db, *spef]:
        if not path.exists():
            raise SystemExit(f"{path} does not exist")
    counts = inserted_counts(build / "logs")

    jobs = []
    databases = {stage: build / f"{stage}.odb" for stage in STAGES if (build / f"{stage}.odb").exists()}
    for stage in STAGES[:-1]:
        if stage not in databases:
            raise SystemExit(f"{build / (stage + '.odb')} does not exist")
    for stage, database in databases.items():
        jobs.append((f"names_{stage}", session_env(args, database, "func_25g", "names", "placement",
                                                   out / f"names_{stage}.txt")))
    for mode in MODES:
        jobs.append((f"paths_{mode}", session_env(args, final, mode, "paths", ",".join(map(str, spef)),
                                                  out / f"paths_{mode}.tsv")))
    jobs.append(("paths_estimate", session_env(args, estimate_db, "func_25g", "paths", "groute",
                                               out / "paths_estimate.tsv")))

    def run(job):
        name, env = job
        tool_session.run("openroad", ROOT / "scripts" / "hold_buffers.tcl", env, out / f"{name}.log",
                         allowed=KIT_WARNINGS)
        return name

    if args.reuse:
        for name, env in jobs:
            if not Path(env["HOLD_OUT"]).exists():
                raise SystemExit(f"--reuse: {env['HOLD_OUT']} does not exist")
    else:
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for name in pool.map(run, jobs):
                print(f"session {name}: done", file=sys.stderr)

    # the first stage whose database holds each buffer
    stage_of = {}
    for stage in databases:
        for line in (out / f"names_{stage}.txt").read_text().splitlines():
            name = line.split()[0]
            stage_of.setdefault(name, stage)
    paths = {mode: read_rows(out / f"paths_{mode}.tsv") for mode in MODES}
    estimate = read_rows(out / "paths_estimate.tsv")
    final_names = set(paths[MODES[0]])
    for mode in MODES[1:]:
        if set(paths[mode]) != final_names:
            raise SystemExit(f"the sessions of {MODES[0]} and {mode} list other buffers")

    records = []
    for name in sorted(final_names):
        needs = []
        for mode in MODES:
            row = paths[mode][name]
            slack = number(row, "slack_ps")
            if slack is not None:
                needs.append((slack - number(row, "buffers_delay_ps"), mode, row))
        if not needs:
            records.append({"buffer": name, "class": "on no constrained path",
                            "stage": stage_of.get(name, "?"), "mode": "-", "row": None,
                            "without": None, "estimate_gap": None})
            continue
        without, mode, row = min(needs, key=lambda item: item[0])
        gap = None
        if name in estimate and number(estimate[name], "slack_ps") is not None:
            gap = number(estimate[name], "slack_ps") - number(paths["func_25g"][name], "slack_ps")
        records.append({"buffer": name, "class": classify(row), "stage": stage_of.get(name, "?"),
                        "mode": mode, "row": row, "without": without, "estimate_gap": gap})

    with open(out / "buffers.tsv", "w") as handle:
        handle.write("buffer\tclass\tstage\tmode\tslack_without_ps\testimate_minus_extracted_ps\t"
                     "startpoint\tendpoint\n")
        for record in records:
            row = record["row"] or {}
            handle.write("\t".join([record["buffer"], record["class"], record["stage"], record["mode"],
                                    "-" if record["without"] is None else f"{record['without']:.2f}",
                                    "-" if record["estimate_gap"] is None else f"{record['estimate_gap']:.2f}",
                                    row.get("startpoint", "-"), row.get("endpoint", "-")]) + "\n")

    print("Hold buffers inserted, from the stages' logs")
    print()
    print(table(["session", "buffers"], [[name, f"{count:,}"] for name, count in counts.items()]
                + [["all", f"{sum(counts.values()):,}"]]))
    print()
    present = [stage for stage in databases]
    print(f"In the final database: {len(records):,} hold buffers. By class: the stage whose "
          "database first holds each (" + ", ".join(present) + "); the mode whose slack without "
          "the buffers is least (" + ", ".join(MODES) + "); the skew of the path's clocks at FF, "
          "capture less launch, from their early arrivals; the hold slack at FF on the extracted "
          "routes with the buffers and without their own delays; and the global route's estimate "
          "of that slack less the extracted one in func_25g. Each figure is the median, with the "
          "least and the most:")
    print()
    names = [name for name in CLASSES if any(r["class"] == name for r in records)]
    names += sorted({r["class"] for r in records} - set(CLASSES))
    rows = []
    for name in names:
        group = [r for r in records if r["class"] == name]
        with_rows = [r for r in group if r["row"]]
        by_stage = "/".join(str(sum(1 for r in group if r["stage"] == stage)) for stage in present)
        by_mode = "/".join(str(sum(1 for r in group if r["mode"] == mode)) for mode in MODES)
        rows.append([name, f"{len(group):,}", by_stage, by_mode,
                     spread([number(r["row"], "skew_ps") for r in with_rows]),
                     spread([number(r["row"], "slack_ps") for r in with_rows]),
                     spread([r["without"] for r in with_rows]),
                     spread([r["estimate_gap"] for r in with_rows])])
    print(table(["class", "buffers", "by stage", "by mode", "skew", "slack", "slack without",
                 "estimate less extracted"], rows))


if __name__ == "__main__":
    main()
