#!/usr/bin/env python3
"""Take the rows of one sign-off run from the copy's runs/signoff.csv into the project's."""

import csv
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: record.py COPY_CSV PROJECT_CSV NAME")
    source, target, name = sys.argv[1:]
    with open(source, newline="") as handle:
        new = [row for row in csv.reader(handle) if row and row[0] == name]
    if not new:
        sys.exit(f"{source} holds no rows of {name}")
    with open(target, newline="") as handle:
        rows = list(csv.reader(handle))
    kept = [row for row in rows if row and row[0] != name]
    with open(target, "w", newline="") as handle:
        csv.writer(handle, lineterminator="\n").writerows(kept + new)
    print(f"{len(new)} rows of {name} taken into {target}")


if __name__ == "__main__":
    main()
