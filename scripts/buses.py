#!/usr/bin/env python3
"""Global-route congestion of both levels, and the sample and coefficient buses into the slices on the routed top.

Exits with 1 on overflow or a negative slack on a bus, and with 2 when the analysis cannot run.
"""

import re

import analysis
from analysis import CannotRun

LEVELS = ["eq_slice", "manama_eq"]
MODES = ["func_25g", "func_12g5"]
LAYER_ROW = re.compile(r"^(M\d+|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
CONGESTION_FIELDS = ["level", "layer", "resource", "demand", "usage_pct", "overflow_h", "overflow_v",
                     "overflow", "routed_um"]
PIN_FIELDS = ["mode", "slice", "bus", "pin", "net", "length_um", "setup_ps", "hold_ps"]
SUMMARY_FIELDS = ["mode", "slice", "bus", "nets", "length_um", "longest_um", "setup_ps", "setup_pin",
                  "hold_ps", "hold_pin", "status"]


def congestion_table(log):
    """The last congestion report of the global router, by layer."""
    rows = {}
    for line in log.read_text(errors="replace").splitlines():
        if "Final congestion report" in line:
            rows = {}
        match = LAYER_ROW.match(line.strip())
        if match:
            rows[match.group(1)] = [int(match.group(2)), int(match.group(3)), float(match.group(4)),
                                    int(match.group(5)), int(match.group(6)), int(match.group(7))]
    if "Total" not in rows:
        raise CannotRun(f"{log} has no congestion report")
    return rows


def routed_lengths(path, names):
    """Routed length in um of each named net of a DEF, by layer."""
    lengths = {}
    scale = None
    net = None
    with open(analysis.existing(path, "DEF")) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = float(words[3])
            elif words[:1] == ["-"] and len(words) > 1:
                net = words[1] if words[1] in names else None
                if net:
                    lengths[net] = {}
            elif net and words[:1] in (["+"], ["NEW"]):
                if words[0] == "+":
                    words = words[1:]
                    if words[:1] != ["ROUTED"]:
                        continue
                layer = words[1]
                points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", line.split("RECT")[0])
                x, y = None, None
                for px, py in points:
                    nx = x if px == "*" else float(px)
                    ny = y if py == "*" else float(py)
                    if x is not None:
                        lengths[net][layer] = lengths[net].get(layer, 0.0) + (abs(nx - x) + abs(ny - y)) / scale
                    x, y = nx, ny
            if net and line.rstrip().endswith(";") and not line.lstrip().startswith("-"):
                net = None
    if scale is None:
        raise CannotRun(f"{path} has no units")
    missing = set(names) - set(lengths)
    if missing:
        raise CannotRun(f"{path} lacks {len(missing)} bus nets, such as {sorted(missing)[0]}")
    return lengths


def worst(rows, key):
    constrained = [row for row in rows if row[key] != "unconstrained"]
    if not constrained:
        return None, None
    row = min(constrained, key=lambda row: float(row[key]))
    return float(row[key]), row["pin"]


def main():
    parser = analysis.parser(__doc__.splitlines()[0])
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--width", type=int, default=480, help="picture width in pixels")
    parser.add_argument("--margin", type=float, default=0.0, help="least slack on a bus in ps")
    args = parser.parse_args()
    build, out = analysis.folders(args, "buses")

    # congestion of each level, with the routed length by layer from sign-off
    congestion = []
    misses = 0
    for level in LEVELS:
        odb = analysis.existing(build / level / "final.odb", f"routed {level}")
        report = analysis.signoff_report(build, level)
        analysis.signoff_check(report, "routing")
        env = {"ANALYSIS_LEVEL": level, "ANALYSIS_ODB": str(odb), "ANALYSIS_OUT": str(out),
               "ANALYSIS_WIDTH": str(args.width), "QT_QPA_PLATFORM": "offscreen"}
        log = out / f"{level}_congestion.log"
        results = analysis.session("openroad", "congestion.tcl", env, log)
        if not any(kind == "unrouted" for kind, _ in results):
            raise CannotRun(f"{level}: the session did not clear the detailed routes")
        analysis.existing(out / f"{level}_congestion.png", "congestion picture")
        for layer, values in congestion_table(log).items():
            if layer != "Total" and values[0] == 0:
                continue
            routed = "" if layer == "Total" else f"{analysis.signoff_figure(report, f'wire_length_{layer}_um'):.0f}"
            congestion.append(dict(zip(CONGESTION_FIELDS, [level, layer, *values, routed])))
            print(f"{level:<10} {layer:<6} usage {values[2]:6.2f} %  overflow {values[5]:>5}  routed {routed} um")
        total = [row for row in congestion if row["level"] == level and row["layer"] == "Total"][0]
        if total["overflow"] > 0:
            print(f"MISS  {level}: global route overflow {total['overflow']}")
            misses += 1
    analysis.write_table(out / "congestion.csv", CONGESTION_FIELDS, congestion)

    # buses across the slice boundaries
    pins = []
    summary = []
    lengths = None
    for mode in args.modes:
        env = {"ANALYSIS_BUILD": str(build), "ANALYSIS_MODE": mode}
        results = analysis.session("openroad", "bus_timing.tcl", env, out / f"bus_timing_{mode}.log")
        found = [{"mode": mode, "setup_ps": fields["setup"], "hold_ps": fields["hold"],
                  **{key: fields[key] for key in ("slice", "bus", "pin", "net")}}
                 for kind, fields in results if kind == "pin"]
        if not found:
            raise CannotRun(f"{mode}: no bus pin measured")
        if lengths is None:
            lengths = routed_lengths(build / "manama_eq" / "final.def", {row["net"] for row in found})
        for row in found:
            row["length_um"] = f"{sum(lengths[row['net']].values()):.2f}"
        pins += found
        for slice_name in sorted({row["slice"] for row in found}):
            for bus in ("win_sample", "coef_value"):
                group = [row for row in found if row["slice"] == slice_name and row["bus"] == bus]
                spans = [float(row["length_um"]) for row in group]
                setup, setup_pin = worst(group, "setup_ps")
                hold, hold_pin = worst(group, "hold_ps")
                if setup is None or hold is None:
                    raise CannotRun(f"{mode}: {slice_name}/{bus} has no constrained pin")
                status = "pass" if min(setup, hold) >= args.margin else "MISS"
                misses += status == "MISS"
                summary.append({"mode": mode, "slice": slice_name, "bus": bus, "nets": len(group),
                                "length_um": f"{sum(spans):.1f}", "longest_um": f"{max(spans):.1f}",
                                "setup_ps": f"{setup:.1f}", "setup_pin": setup_pin, "hold_ps": f"{hold:.1f}",
                                "hold_pin": hold_pin, "status": status})
                print(f"{mode:<10} {slice_name:<10} {bus:<11} {len(group):>3} nets  {sum(spans):8.1f} um  "
                      f"longest {max(spans):6.1f} um  setup {setup:7.1f} ps  hold {hold:6.1f} ps  {status}")
    analysis.write_table(out / "bus_pins.csv", PIN_FIELDS, pins)
    analysis.write_table(out / "summary.csv", SUMMARY_FIELDS, summary)
    print(f"results in {out}")
    return analysis.MISS if misses else analysis.PASS


if __name__ == "__main__":
    analysis.run(main)
