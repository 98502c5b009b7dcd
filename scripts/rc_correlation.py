#!/usr/bin/env python3
"""The global route's parasitic estimate of a routed level against its
extraction, net by net: total capacitance and total resistance.

Runs scripts/rc_estimate.tcl on the routed database (every net routed again
globally with the level's layers and reserve, the estimate written as a
SPEF), reads the extraction's SPEF, and prints, over the signal nets that
both hold, the ratio of extracted to estimated capacitance and resistance:
weighted by the estimate, and its spread by net (median and the 5th and 95th
percentiles), for all nets and by the estimate's size. A net missing from
either file is counted, never dropped silently.
"""

import argparse
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import tool_session  # noqa: E402

ROOT = tool_session.ROOT


CAP_UNITS = {"FF": 1.0, "PF": 1000.0}
RES_UNITS = {"OHM": 1.0, "KOHM": 1000.0}


def read_spef(path):
    """Total capacitance (pF) and summed resistance (kOhm, as written) of each net."""
    names = {}
    nets = {}
    section = None
    current = None
    units = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                words = line.split()
                units[words[0]] = (float(words[1]), words[2])
                continue
            if line == "*NAME_MAP":
                section = "names"
                continue
            if section == "names" and line.startswith("*") and not line.startswith("*D_NET"):
                words = line.split(None, 1)
                if len(words) == 2 and re.match(r"^\*\d+$", words[0]):
                    names[words[0]] = words[1].replace("\\", "")
                    continue
                section = None
            if line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], words[1].replace("\\", ""))
                current = [float(words[2]), 0.0]
                nets[name] = current
                section = "net"
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*CAP") or line.startswith("*CONN"):
                section = "net"
                continue
            if line.startswith("*END"):
                current = None
                section = None
                continue
            if section == "res" and current is not None:
                words = line.split()
                if len(words) != 4:
                    raise SystemExit(f"unparsed resistance line in {path}: {line}")
                current[1] += float(words[3])
    return nets, units


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", default="manama_eq")
    parser.add_argument("--build", default="build/manama_eq")
    parser.add_argument("--flow-dir", default=None, help="the level's settings folder")
    parser.add_argument("--blocks", nargs="*", default=["eq_slice"])
    parser.add_argument("--out", default="build/rc_correlation")
    args = parser.parse_args()

    build = ROOT / args.build
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    odb = build / "final.odb"
    extracted = build / "final.spef"
    for path in (odb, extracted):
        if not path.exists():
            raise SystemExit(f"{path} does not exist")
    estimate = out / f"{args.level}_estimate.spef"
    libs = " ".join(str(ROOT / "build" / block / "abstract" / f"{block}_ss.lib") for block in args.blocks)
    env = {"RC_ODB": str(odb), "RC_FLOW_DIR": str(ROOT / (args.flow_dir or f"flow/{args.level}")),
           "RC_OUT": str(estimate), "RC_BLOCK_LIBS": libs}
    tool_session.run("openroad", ROOT / "scripts" / "rc_estimate.tcl", env, out / f"{args.level}_estimate.log")

    est, est_units = read_spef(estimate)
    ext, ext_units = read_spef(extracted)
    # both in fF and ohm
    for nets, units, path in ((est, est_units, estimate), (ext, ext_units, extracted)):
        try:
            scale_c = units["*C_UNIT"][0] * CAP_UNITS[units["*C_UNIT"][1].upper()]
            scale_r = units["*R_UNIT"][0] * RES_UNITS[units["*R_UNIT"][1].upper()]
        except KeyError:
            raise SystemExit(f"{path}: units {units} not read")
        for values in nets.values():
            values[0] *= scale_c
            values[1] *= scale_r
    ext_units = "fF and ohm"
    both = sorted(set(est) & set(ext))
    print(f"nets: {len(est)} estimated, {len(ext)} extracted, {len(both)} in both, "
          f"{len(set(est) - set(ext))} estimated only, {len(set(ext) - set(est))} extracted only")
    print(f"units: {ext_units}")
    rows = []
    for quantity, index in (("capacitance", 0), ("resistance", 1)):
        pairs = [(est[name][index], ext[name][index]) for name in both
                 if est[name][index] > 0 and ext[name][index] > 0]
        if not pairs:
            raise SystemExit(f"no net with a {quantity} in both files")
        ordered = sorted(pairs)
        thirds = [ordered[: len(ordered) // 3], ordered[len(ordered) // 3: 2 * len(ordered) // 3],
                  ordered[2 * len(ordered) // 3:]]
        for label, group in [("all nets", ordered), ("smallest third", thirds[0]),
                             ("middle third", thirds[1]), ("largest third", thirds[2])]:
            ratios = [b / a for a, b in group]
            weighted = sum(b for a, b in group) / sum(a for a, b in group)
            rows.append((quantity, label, len(group), weighted, statistics.median(ratios),
                         percentile(ratios, 0.05), percentile(ratios, 0.95)))
    print(f"{'quantity':<12} {'nets':<16} {'count':>7}  {'weighted':>8}  {'median':>7}  {'5%':>6}  {'95%':>6}")
    for quantity, label, count, weighted, median, low, high in rows:
        print(f"{quantity:<12} {label:<16} {count:>7}  {weighted:8.3f}  {median:7.3f}  {low:6.3f}  {high:6.3f}")


if __name__ == "__main__":
    main()
