#!/usr/bin/env python3
"""Power of one level by class, unit and register group.

Reads the per-instance table of power_breakdown.tcl and the level's sign-off
report, and writes:

  classes.tsv  class, internal, switching, leakage, total (mW)
  units.tsv    combinational power by unit (mW)
  groups.tsv   register group, flops, clock, data change rate (mean and
               largest of its bits, changes per cycle of CLOCK, which is a
               rate in Hz or the clock input's name), clock pin and data
               side power (mW)

The classes are: SRAMs (the macros' view and the fixed figure that sign-off
adds to each), clock tree buffers, clock gates, clock pins of gated and of
free flops, the flops' data side, combinational cells by unit, and leakage
by threshold voltage (leakage is taken out of every other class). The check
fails when the classes do not add up to the level's sign-off power within
1%, or when any input is missing or a row cannot be read.

At the top, each partition is named as NAME=COUNT=FOLDER, the folder
holding that partition's classes.tsv: its classes join the top's own,
multiplied by the count, so that the top's table is the whole design's.

usage: power_breakdown.py TABLE ACTIVITY REPORT FIXED_MW CLOCK OUTDIR
                          [NAME=COUNT=FOLDER ...]
"""

import collections
import csv
import json
import os
import re
import sys


def fail(message):
    print(f"FAIL  power_breakdown  {message}")
    sys.exit(1)


def group_of(instance):
    """Register group of a flop: its name without bit index and cell suffix."""
    name = re.sub(r"\$_.*$", "", instance)
    name = re.sub(r"_reg$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    return name


def unit_of(instance):
    """Unit of an instance: its first level of hierarchy, or the partition's
    own logic for names at the level's top."""
    if "." in instance:
        return re.sub(r"\[\d+\]", "", instance.split(".")[0])
    if instance.startswith("spare_"):
        return "spares"
    return "own"


def vt_of(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    if match:
        return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)]
    return "macro" if cell.startswith("fakeram") else "other"


def main():
    if len(sys.argv) < 7:
        fail("usage: power_breakdown.py TABLE ACTIVITY REPORT FIXED_MW CLOCK_HZ OUTDIR [NAME=COUNT=FOLDER ...]")
    table, activity_file, report_file, fixed_mw, clock_hz, outdir = sys.argv[1:7]
    parts = []
    for spec in sys.argv[7:]:
        fields = spec.split("=")
        if len(fields) != 3 or not fields[1].isdigit():
            fail(f"partition {spec} is not NAME=COUNT=FOLDER")
        parts.append((fields[0], int(fields[1]), fields[2]))
    for path in (table, activity_file, report_file):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    fixed_mw = float(fixed_mw)

    report = json.load(open(report_file))
    try:
        level_mw = float(report["figures"]["power_mw"])
    except (KeyError, TypeError, ValueError):
        fail(f"{report_file} gives no power_mw")

    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in open(activity_file):
        line = line.rstrip("\n")
        if not line.startswith("set "):
            continue
        match = pattern.match(line)
        if not match:
            fail(f"unread activity line: {line[:80]}")
        activity[match.group(1).replace("\\", "")] = float(match.group(2))

    # The clock rate: a number, or the name of the clock input whose toggles
    # the workload gives (two a cycle).
    try:
        clock_hz = float(clock_hz)
    except ValueError:
        if clock_hz not in activity:
            fail(f"no activity for the clock {clock_hz}")
        clock_hz = activity[clock_hz] / 2

    rows = []
    with open(table) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        expected = ["instance", "cell", "kind", "clock", "internal", "switching",
                    "leakage", "clock_internal", "sinks"]
        if reader.fieldnames != expected:
            fail(f"{table} has columns {reader.fieldnames}")
        for row in reader:
            try:
                for key in ("internal", "switching", "leakage", "clock_internal"):
                    row[key] = float(row[key]) * 1e3
            except ValueError:
                fail(f"unread row {row['instance']}")
            rows.append(row)
    if not rows:
        fail(f"{table} is empty")

    by_name = {row["instance"]: row for row in rows}
    macros = [row for row in rows if row["kind"] == "macro"]

    # Endpoints of each combinational cell's cone, found forward.
    endpoint_unit = {}
    for row in rows:
        if row["kind"] in ("flop", "macro"):
            endpoint_unit[row["instance"]] = unit_of(row["instance"])
    memo = {}

    def reach(name, depth=0):
        if name in memo:
            return memo[name]
        memo[name] = collections.Counter()
        row = by_name.get(name)
        found = collections.Counter()
        if row is None:
            return found
        for sink in filter(None, row["sinks"].split(",")):
            if sink.startswith("port:"):
                found["ports"] += 1
            elif sink in endpoint_unit:
                found[endpoint_unit[sink]] += 1
            elif sink in by_name and by_name[sink]["kind"] == "logic" and depth < 200:
                found.update(reach(sink, depth + 1))
        memo[name] = found
        return found

    sys.setrecursionlimit(10000)
    classes = collections.OrderedDict()

    def add(name, internal, switching):
        entry = classes.setdefault(name, [0.0, 0.0, 0.0])
        entry[0] += internal
        entry[1] += switching

    leakage = collections.Counter()
    units = collections.Counter()
    groups = collections.OrderedDict()
    add("SRAMs", 0.0, 0.0)
    for row in rows:
        kind = row["kind"]
        leakage[vt_of(row["cell"])] += row["leakage"]
        if kind == "macro":
            add("SRAMs", row["internal"], row["switching"])
        elif kind == "clock":
            add("clock tree buffers", row["internal"], row["switching"])
        elif kind == "gate":
            add("clock gates", row["internal"], row["switching"])
        elif kind == "flop":
            pin = row["clock_internal"]
            add(f"clock pins of {row['clock']} flops", pin, 0.0)
            add("flops' data side", row["internal"] - pin, row["switching"])
            name = group_of(row["instance"])
            entry = groups.setdefault(name, {"flops": 0, "clock": set(), "rates": [],
                                             "pin": 0.0, "data": 0.0})
            entry["flops"] += 1
            entry["clock"].add(row["clock"])
            entry["pin"] += pin
            entry["data"] += row["internal"] - pin + row["switching"]
            output = None
            for suffix in (".QN", ".Q"):
                if row["instance"] + suffix in activity:
                    output = activity[row["instance"] + suffix]
                    break
            if output is None:
                fail(f"no activity for the output of {row['instance']}")
            entry["rates"].append(output / clock_hz)
        elif kind == "logic":
            found = reach(row["instance"])
            unit = found.most_common(1)[0][0] if found else "unloaded"
            units[unit] += row["internal"] + row["switching"]
            add(f"combinational: {unit}", row["internal"], row["switching"])
        elif kind == "other":
            if row["internal"] + row["switching"] + row["leakage"] > 0:
                fail(f"{row['instance']} ({row['cell']}) has power but no class")
        else:
            fail(f"unknown kind {kind} of {row['instance']}")

    sram_fixed = fixed_mw * len(macros)
    classes["SRAMs"][0] += sram_fixed
    for vt in sorted(leakage):
        if leakage[vt] > 0:
            classes[f"leakage {vt}"] = [0.0, 0.0, leakage[vt]]

    # A partition's classes: SRAMs and leakage join the top's classes of the
    # same name, the rest keep the partition's name in front.
    for name, count, folder in parts:
        path = os.path.join(folder, "classes.tsv")
        if not os.path.isfile(path):
            fail(f"missing partition table {path}")
        for line in list(open(path))[1:]:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sum":
                break
            if len(fields) != 5:
                fail(f"unread line of {path}: {line.strip()}")
            key = fields[0]
            if key != "SRAMs" and not key.startswith("leakage"):
                key = f"{name}: {key}"
            entry = classes.setdefault(key, [0.0, 0.0, 0.0])
            for i in range(3):
                entry[i] += count * float(fields[i + 1])
            if fields[0] == "leakage macro":
                leakage["macro"] += count * float(fields[3])

    total = sum(sum(v) for v in classes.values())
    os.makedirs(outdir, exist_ok=True)
    with open(os.path.join(outdir, "classes.tsv"), "w") as out:
        out.write("class\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for name, (internal, switching, leak) in classes.items():
            out.write(f"{name}\t{internal:.4f}\t{switching:.4f}\t{leak:.4f}\t"
                      f"{internal + switching + leak:.4f}\n")
        out.write(f"sum\t\t\t\t{total:.4f}\n")
        out.write(f"sign-off\t\t\t\t{level_mw:.4f}\n")
        sram_total = sum(classes["SRAMs"]) + leakage["macro"]
        out.write(f"SRAMs with their leakage\t\t\t\t{sram_total:.4f}\n")
        out.write(f"cells (sign-off less SRAMs)\t\t\t\t{level_mw - sram_total:.4f}\n")
    with open(os.path.join(outdir, "units.tsv"), "w") as out:
        out.write("unit\tcombinational_mw\n")
        for unit, value in units.most_common():
            out.write(f"{unit}\t{value:.4f}\n")
    with open(os.path.join(outdir, "groups.tsv"), "w") as out:
        out.write("group\tflops\tclock\tchange_mean\tchange_max\tclock_pin_mw\tdata_mw\n")
        for name, entry in sorted(groups.items(), key=lambda item: -item[1]["pin"]):
            rates = entry["rates"]
            out.write(f"{name}\t{entry['flops']}\t{'/'.join(sorted(entry['clock']))}\t"
                      f"{sum(rates) / len(rates):.4f}\t{max(rates):.4f}\t"
                      f"{entry['pin']:.4f}\t{entry['data']:.4f}\n")

    error = abs(total - level_mw) / level_mw
    verdict = "PASS" if error <= 0.01 else "FAIL"
    print(f"{verdict}  power_breakdown  classes {total:.4f} mW against sign-off "
          f"{level_mw:.4f} mW ({100 * error:.3f}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
