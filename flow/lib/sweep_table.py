#!/usr/bin/env python3
"""Print the synthesis sweep over LINEAR_TAPS as an RST table."""

import re
import sys
from pathlib import Path


def counts(stat):
    # standard cells only, so the top's count leaves out the slices and SRAMs
    text = stat.read_text()
    cells = {}
    for number, _, name in re.findall(r"^\s+(\d+)\s+([\d.Ee+-]+)\s+(\w+_ASAP7_75t_\w+)$", text, re.M):
        cells[name] = cells.get(name, 0) + int(number)
    total = sum(cells.values())
    flops = sum(n for name, n in cells.items() if name.startswith(("DFF", "SDF")))
    slvt = sum(n for name, n in cells.items() if name.endswith("_SL"))
    area = float(re.search(r"Chip area for module '\\\S+': ([\d.]+)", text).group(1))
    macros = sum(float(a) for a in re.findall(r"^\s+\d+\s+([\d.Ee+-]+)\s+fakeram\w+$", text, re.M))
    return {"cells": total, "flops": flops, "area": area - macros,
            "slvt": 100.0 * slvt / total if total else 0.0}


def table(header, lines):
    widths = [max(len(row[i]) for row in [header] + lines) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    out += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in lines]
    return "\n".join(out + [rule])


def main():
    root = Path(sys.argv[1] if len(sys.argv) > 1 else "build/sweep")
    found = {}
    for stat in sorted(root.glob("*_taps*/reports/synth_stat.txt")):
        level, taps = re.fullmatch(r"(\w+)_taps(\d)", stat.parents[1].name).groups()
        found[(level, int(taps))] = counts(stat)
    if not found:
        sys.exit(f"no synthesis reports under {root}")
    header = ("LINEAR_TAPS", "slice cells", "slice flops", "slice area (um2)", "slice SLVT",
              "top cells", "top flops", "block cells")
    lines = []
    for taps in sorted({taps for _, taps in found}):
        slice_counts = found.get(("eq_slice", taps))
        top = found.get(("manama_eq", taps))
        if not slice_counts:
            continue
        block = f"{4 * slice_counts['cells'] + top['cells']:,}" if top else "-"
        lines.append((str(taps), f"{slice_counts['cells']:,}", f"{slice_counts['flops']:,}",
                      f"{slice_counts['area']:,.0f}", f"{slice_counts['slvt']:.0f}%",
                      f"{top['cells']:,}" if top else "-", f"{top['flops']:,}" if top else "-", block))
    print(table(header, lines))


if __name__ == "__main__":
    main()
