#!/usr/bin/env python3
"""Summary of make power-breakdown: each level's power, SRAMs and cells, and
the whole design's classes, in both grades.

usage: power_summary.py POWER_DIR [--levels PRECODER EQUALIZER TOP]
                        [--grades GRADE ...] [--title LINE]
       (writes POWER_DIR/summary.txt and prints it)
"""

import argparse
import os
import sys

LEVELS = ("thp_precoder", "thp_equalizer", "thp_top")
GRADES = (("1g0", "1.0 GHz"), ("1g2", "0.833 ns"))


def read(path):
    if not os.path.isfile(path):
        print(f"FAIL  power_summary  missing {path}")
        sys.exit(1)
    rows = {}
    for line in list(open(path))[1:]:
        fields = line.rstrip("\n").split("\t")
        rows[fields[0]] = float(fields[-1])
    return rows


def main():
    parser = argparse.ArgumentParser(description="Summary of the power tables of every level")
    parser.add_argument("base", metavar="POWER_DIR")
    parser.add_argument("--levels", nargs=3, default=LEVELS, metavar=("PRECODER", "EQUALIZER", "TOP"))
    parser.add_argument("--grades", nargs="+", default=[grade for grade, _ in GRADES],
                        choices=[grade for grade, _ in GRADES])
    parser.add_argument("--title", help="first line of the summary, naming what wrote it")
    options = parser.parse_args()
    base = options.base
    top = options.levels[-1]

    lines = [options.title] if options.title else []
    for grade, title in GRADES:
        if grade not in options.grades:
            continue
        lines.append(f"== {title} ==")
        lines.append(f"{'level':16s} {'power':>9s} {'SRAMs':>9s} {'cells':>9s}   (mW)")
        for level in options.levels:
            rows = read(os.path.join(base, grade, level, "classes.tsv"))
            lines.append(f"{level:16s} {rows['sign-off']:9.4f} {rows['SRAMs with their leakage']:9.4f} "
                         f"{rows['cells (sign-off less SRAMs)']:9.4f}")
        rows = read(os.path.join(base, grade, top, "classes.tsv"))
        cells = rows["cells (sign-off less SRAMs)"]
        lines.append(f"design cells {cells:.4f} mW; 90% of it {0.9 * cells:.4f} mW")
        lines.append("design classes (mW):")
        for name, value in rows.items():
            if name in ("sum", "sign-off", "SRAMs with their leakage", "cells (sign-off less SRAMs)"):
                continue
            lines.append(f"  {name:60s} {value:9.4f}")
        lines.append("")
    text = "\n".join(lines)
    open(os.path.join(base, "summary.txt"), "w").write(text + "\n")
    print(text)


if __name__ == "__main__":
    main()
