#!/usr/bin/env python3
"""Share of each threshold voltage among the standard cells of a level's netlist.

Exits with 1 when the SLVT share is over the limit, and with 2 when the
netlist cannot be read.
"""

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(os.path.abspath(__file__)).parents[1]
LEVELS = ["eq_slice", "manama_eq"]
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
MACROS = {"eq_slice", "fakeram_256x128"}
INSTANCE = re.compile(r"^(\\\S+|[\w\[\]$]+)\s*\(.*\)$", re.S)


def setup_limit(level):
    setup = ROOT / "flow" / level / "setup.tcl"
    found = re.search(r"^set slvt_limit (\S+)", setup.read_text(), re.M) if setup.exists() else None
    if not found:
        raise ValueError(f"no slvt_limit in {setup}")
    return float(found.group(1))


def statements(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def count(path):
    counts = dict.fromkeys(FLAVOURS.values(), 0)
    skipped = 0
    modules = 0
    for words in statements(path.read_text()):
        if words[0] == "module":
            modules += 1
        if words[0] in KEYWORDS or words[0].startswith(("`", "(")):
            continue
        cell = words[0]
        if len(words) < 2 or not INSTANCE.match(" ".join(words[1:])):
            raise ValueError(f"{path}: cannot parse '{' '.join(words)[:80]}'")
        match = CELL.match(cell)
        if SKIPPED.match(cell) or cell in MACROS:
            skipped += 1
        elif match:
            counts[FLAVOURS[match.group(1)]] += 1
        else:
            raise ValueError(f"{path}: cell {cell} has no threshold voltage in its name")
    if modules != 1:
        raise ValueError(f"{path}: {modules} modules, where a flat netlist has one")
    return counts, skipped


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("levels", nargs="*", default=LEVELS, metavar="LEVEL")
    parser.add_argument("--build", type=Path, default=ROOT / "build")
    parser.add_argument("--stage", default="final", help="reads BUILD/LEVEL/STAGE.v")
    parser.add_argument("--limit", type=float, help="SLVT share in percent, instead of the level's slvt_limit")
    args = parser.parse_args()
    for level in args.levels:
        if level not in LEVELS:
            parser.error(f"unknown level {level}, not one of {', '.join(LEVELS)}")

    misses = 0
    print(f"{'level':<10} {'cells':>7} {'skipped':>7} {'LVT %':>6} {'RVT %':>6} {'SLVT %':>6} {'limit':>6}")
    for level in args.levels:
        path = args.build / level / f"{args.stage}.v"
        try:
            limit = args.limit if args.limit is not None else setup_limit(level)
            if not path.exists():
                raise ValueError(f"{path} does not exist")
            counts, skipped = count(path)
        except (OSError, ValueError) as error:
            print(f"cannot run: {error}")
            return 2
        total = sum(counts.values())
        if total == 0:
            print(f"cannot run: {path} has no standard cells")
            return 2
        share = {flavour: 100.0 * number / total for flavour, number in counts.items()}
        print(f"{level:<10} {total:>7} {skipped:>7} {share['LVT']:>6.1f} {share['RVT']:>6.1f} "
              f"{share['SLVT']:>6.1f} {limit:>6.1f}")
        if share["SLVT"] > limit:
            print(f"MISS  {level}: SLVT cells are {share['SLVT']:.1f}% of {total}, over {limit:g}%")
            misses += 1
    return 1 if misses else 0


if __name__ == "__main__":
    # a crash is a failure to measure, never a miss
    try:
        sys.exit(main())
    except Exception as error:
        print(f"cannot run: {type(error).__name__}: {error}")
        sys.exit(2)
