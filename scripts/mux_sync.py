#!/usr/bin/env python3
"""Settling time of the select synchronizers in the five clock muxes, in the flat design at SS.

Exits with 1 on a settling time under the limit, and with 2 when the analysis cannot run.
"""

import analysis
from analysis import CannotRun
from flat_spef import SpefError, flat_spef

MODES = ["func_25g", "func_12g5", "shift"]
CROSSINGS = {
    "u_fast_other_sync": "rx_slow to rx_fast",
    "u_slow_other_sync": "rx_fast to rx_slow",
    "u_fast_select_sync": "hclk to rx_fast",
    "u_slow_select_sync": "hclk to rx_slow",
}
FIELDS = ["mode", "mux", "synchronizer", "crossing", "source", "clock", "period_ps", "settle_ps", "limit_ps",
          "status"]


def flat_view(build, out):
    """A build folder for flat_design.tcl, with both levels and a joined SPEF that is up to date.

    The joined SPEF of the build is taken where it is newer than both levels'
    SPEF, so that a read-only build is never written.
    """
    view = out / "flat_build"
    (view / "flat").mkdir(parents=True, exist_ok=True)
    for level in ("eq_slice", "manama_eq"):
        link = view / level
        if link.is_symlink() or link.exists():
            link.unlink()
        link.symlink_to(build / level)
    inputs = [analysis.existing(build / level / "final.spef", f"SPEF of {level}") for level in ("eq_slice", "manama_eq")]
    joined = build / "flat" / "manama_eq.spef"
    target = view / "flat" / "manama_eq.spef"
    newest = max(path.stat().st_mtime for path in inputs)
    if joined.is_file() and joined.stat().st_mtime > newest:
        if target.is_symlink() or (target.exists() and target.stat().st_mtime <= newest):
            target.unlink()
        if not target.exists():
            target.symlink_to(joined)
    else:
        if target.is_symlink():
            target.unlink()
        try:
            flat_spef(view)
        except (OSError, SpefError) as error:
            raise CannotRun(f"joined SPEF: {error}") from None
    return view


def main():
    parser = analysis.parser(__doc__.splitlines()[0])
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--min-settle", type=float, default=0.0, help="least settling time in ps")
    args = parser.parse_args()
    build, out = analysis.folders(args, "mux_sync")
    view = flat_view(build, out)

    rows = []
    print(f"{'mode':<10} {'mux':<24} {'synchronizer':<19} {'crossing':<19} {'settle ps':>9} {'period ps':>9}")
    for mode in args.modes:
        env = {"MEASURE_BUILD": str(view), "MEASURE_MODE": mode, "MEASURE_CORNER": "SS"}
        results = analysis.session("sta", "mux_sync.tcl", env, out / f"{mode}_ss.log")
        found = [fields for kind, fields in results if kind == "sync"]
        if len(found) != 5 * len(CROSSINGS):
            raise CannotRun(f"{mode}: {len(found)} synchronizers measured, where five muxes hold "
                            f"{5 * len(CROSSINGS)}")
        for fields in found:
            settle = analysis.tool_session.number(fields, "settle")
            status = "pass" if settle >= args.min_settle else "MISS"
            rows.append({"mode": mode, "mux": fields["mux"], "synchronizer": fields["sync"],
                         "crossing": CROSSINGS[fields["sync"]], "clock": fields["clock"],
                         "period_ps": fields["period"], "settle_ps": f"{settle:.1f}",
                         "limit_ps": f"{args.min_settle:g}", "status": status, "source": fields["source"]})
            print(f"{mode:<10} {fields['mux']:<24} {fields['sync']:<19} {CROSSINGS[fields['sync']]:<19} "
                  f"{settle:>9.1f} {float(fields['period']):>9.1f}  {status}")

    analysis.write_table(out / "summary.csv", FIELDS, rows)
    for mode in args.modes:
        inner = [row for row in rows if row["mode"] == mode and "other" in row["synchronizer"]]
        worst = min(inner, key=lambda row: float(row["settle_ps"]))
        print(f"{mode}: least settling time between the rate clocks {worst['settle_ps']} ps "
              f"({worst['mux']}/{worst['synchronizer']})")
    print(f"results in {out}")
    return analysis.MISS if any(row["status"] == "MISS" for row in rows) else analysis.PASS


if __name__ == "__main__":
    analysis.run(main)
