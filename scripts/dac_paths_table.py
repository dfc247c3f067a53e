#!/usr/bin/env python3
# =============================================================================
# dac_paths_table.py  The 64 DAC paths in the hold repair's session and at sign-off
# =============================================================================
"""Lays the DAC paths of one or more top layouts side by side.

Each --view is NAME=REPAIR_VIEW[,SIGNOFF[,SIGNOFF_1G2]]: the list that
scripts/dac_repair_view.tcl wrote in the repair's own session after global
routing, and the sign-off folders of the same layout (thp_top, and its
0.833 ns grade where given; a layout whose sign-off reports were not kept
has none). For each path the table gives the hold slack at
the fast corner in the repair's session before and after the repair, the
hold buffers on it after the repair, and sign-off's hold slack at FF of the
data pin in the func and shift modes. A summary per view adds the DAC port
outputs (hold at FF in both modes, setup at SS in each grade) and the scan
stitches out of the DAC port registers. Every figure is in ps.

A list without its 64 paths at each step, a sign-off report without them, or
a line that does not parse stops the script.
"""

import argparse
import re
import sys
from pathlib import Path

BITS = 64
DATA = re.compile(r"^u_dac_output\.sample_q\[(\d+)\]\S*/D$")
SI = re.compile(r"^\S+/SI$")
FROM_DAC = re.compile(r"^u_dac_output\.sample_q\[(\d+)\]\S*/QN?$")
PORT = re.compile(r"^dac_sample\[(\d+)\]$")


def fail(text):
    sys.exit(f"dac_paths_table: {text}")


def read_view(path):
    """before/after -> bit -> corner -> (slack, buffers)"""
    view = {"before": {}, "after": {}}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 6 or fields[0] not in view:
            fail(f"{path}:{number}: unparsed line: {line!r}")
        match = DATA.match(fields[1])
        if not match:
            fail(f"{path}:{number}: not a DAC data pin: {fields[1]}")
        bit = int(match.group(1))
        view[fields[0]].setdefault(bit, {})[fields[2]] = (float(fields[3]), int(fields[5]))
    for step in view:
        if sorted(view[step]) != list(range(BITS)):
            fail(f"{path}: {len(view[step])} paths {step} the repair, not {BITS}")
        for bit, corners in view[step].items():
            if "fast" not in corners:
                fail(f"{path}: no fast corner for bit {bit} {step} the repair")
    return view


def read_signoff(folder, mode, corner):
    """Slack rows of sign-off's timing list for one mode and corner."""
    path = Path(folder) / "timing" / mode / corner / "sta.tsv"
    if not path.is_file():
        fail(f"no timing list {path}")
    rows = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            fail(f"{path}: unparsed slack line: {line!r}")
        rows.append((fields[1], fields[2], float(fields[4]) * 1000.0, fields[5], fields[6]))
    if not rows:
        fail(f"{path}: no slack lines")
    return rows


def data_hold(rows, path):
    found = {}
    for side, kind, slack, end, start in rows:
        match = DATA.match(end)
        if side == "min" and kind == "hold" and match:
            bit = int(match.group(1))
            found[bit] = min(slack, found.get(bit, slack))
    if sorted(found) != list(range(BITS)):
        fail(f"{path}: hold of {len(found)} DAC data pins, not {BITS}")
    return found


def worst(rows, side, kind, pattern, start_pattern=None):
    values = [slack for s, k, slack, end, start in rows
              if s == side and k == kind and pattern.match(end)
              and (start_pattern is None or start_pattern.match(start))]
    return (min(values), len(values)) if values else (None, 0)


def cell(value):
    return "" if value is None else f"{value:.1f}"


def table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(text) for text in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--view", action="append", required=True, metavar="NAME=LIST,SIGNOFF[,SIGNOFF_1G2]")
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="DAC paths")
    args = parser.parse_args()

    views = []
    for text in args.view:
        name, _, rest = text.partition("=")
        parts = rest.split(",")
        if not name or len(parts) not in (1, 2, 3):
            fail(f"--view {text!r} is not NAME=LIST[,SIGNOFF[,SIGNOFF_1G2]]")
        repair = read_view(parts[0])
        if len(parts) == 1:
            # A layout whose sign-off reports were not kept: its repair view alone
            views.append((name, repair, None, None, None, None, None))
            continue
        func = read_signoff(parts[1], "func", "FF")
        shift = read_signoff(parts[1], "shift", "FF")
        slow = [read_signoff(parts[1], "func", "SS")]
        if len(parts) == 3:
            slow.append(read_signoff(parts[2], "func", "SS"))
        views.append((name, repair, func, shift, slow,
                      data_hold(func, parts[1]), data_hold(shift, parts[1])))

    command = " ".join(["python3", "scripts/dac_paths_table.py"] + [f"'{a}'" if " " in a else a for a in sys.argv[1:]])
    out = [".. Written by scripts/dac_paths_table.py; do not edit. Command:", ".. " + command, "", args.title,
           "=" * len(args.title), ""]

    summary = []
    for name, repair, func, shift, slow, func_hold, shift_hold in views:
        before = [repair["before"][bit]["fast"][0] for bit in range(BITS)]
        after_buffers = sum(repair["after"][bit]["fast"][1] for bit in range(BITS))
        before_buffers = sum(repair["before"][bit]["fast"][1] for bit in range(BITS))
        if func is None:
            summary.append([name, f"{min(before):.1f}", str(sum(1 for s in before if s < 10.0)),
                            str(before_buffers), str(after_buffers)] + ["not kept"] * 5)
            continue
        port_func, n1 = worst(func, "min", "output hold", PORT)
        port_shift, n2 = worst(shift, "min", "output hold", PORT)
        stitch, n3 = worst(shift, "min", "hold", SI, FROM_DAC)
        if n1 != BITS or n2 != BITS:
            fail(f"{name}: output hold of {n1} and {n2} DAC ports, not {BITS}")
        setups = []
        for rows in slow:
            port_setup, n4 = worst(rows, "max", "output setup", PORT)
            data_setup, n5 = worst(rows, "max", "setup", DATA)
            if n4 != BITS or n5 < BITS:
                fail(f"{name}: setup of {n4} DAC ports and {n5} data pins at SS")
            setups.append(f"{port_setup:.1f} / {data_setup:.1f}")
        summary.append([name, f"{min(before):.1f}", str(sum(1 for s in before if s < 10.0)),
                        str(before_buffers), str(after_buffers),
                        f"{min(func_hold.values()):.1f}", f"{min(shift_hold.values()):.1f}",
                        f"{port_func:.1f} / {port_shift:.1f}", cell(stitch), "; ".join(setups)])
    out.append(table(["Layout", "Repair FF worst", "Under 10", "Buffers before", "Buffers after",
                      "Sign-off FF func", "Sign-off FF shift", "dac_sample hold FF func / shift",
                      "Stitches out FF", "Setup SS port / data (1.0 GHz; 0.833 ns)"], summary))
    out.append("")

    header = ["Bit"]
    for name, *_ in views:
        header += [f"{name}: repair before", "after", "buffers", "sign-off func", "shift"]
    rows = []
    for bit in range(BITS):
        row = [str(bit)]
        for name, repair, func, shift, slow, func_hold, shift_hold in views:
            row += [f"{repair['before'][bit]['fast'][0]:.1f}", f"{repair['after'][bit]['fast'][0]:.1f}",
                    str(repair["after"][bit]["fast"][1])]
            row += ["-", "-"] if func is None else [f"{func_hold[bit]:.1f}", f"{shift_hold[bit]:.1f}"]
        rows.append(row)
    out.append(table(header, rows))
    out.append("")
    Path(args.out).write_text("\n".join(out))
    print(f"dac_paths_table: {len(views)} layouts, {BITS} paths each, written to {args.out}")


if __name__ == "__main__":
    main()
