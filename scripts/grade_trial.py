#!/usr/bin/env python3
# ============================================================================
# grade_trial.py  Failing setup endpoints of a sign-off timing run, by class
# ============================================================================
#
# Reads the endpoint slacks that a sign-off run of one level listed for the
# functional mode at SS (timing/func/SS/sta.tsv), puts every failing endpoint
# into the class of the speed grade's plan, and gives WNS, TNS and the number
# of endpoints of each class. A timer run on the sign-off's own files then
# lists the cells on the failing paths, one path for each failing endpoint,
# and counts their SLVT cells against the level's cell count.
#
# An endpoint that no class takes, an unread line or a timer run that fails
# stops the script with an error: nothing is left out of the table unnamed.

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from worst_paths import ReportError, loaded_files  # noqa: E402

THREADS = 4
SLVT_CELL = re.compile(r"_ASAP7_75t_SL$")

# Classes by level: (name, endpoint pattern, startpoint pattern). The first
# class whose patterns both match takes the endpoint. Patterns are regular
# expressions on the pin names that the sign-off lists.
CLASSES = {
    "thp_precoder": [
        ("SRAM paths", r".*", r"^u_table\..*u_sram\b|fakeram"),
        ("SRAM paths", r"^u_table\..*u_sram\b|fakeram", r".*"),
        ("Ports", r"^[^./]+$", r".*"),
        ("Ports", r".*", r"^[^./]+$"),
        ("Clock-gating enables", r"/(ENA|SE)$", r".*"),
        ("Loop register and its copies", r"^u_loop\.y_\w+_q", r".*"),
        ("Prepared-term register, with tap 2", r"^u_taps\.p_term_q", r".*"),
        ("Tap filter group sums", r"^u_taps\.group_sum_q", r".*"),
    ],
    "thp_equalizer": [
        ("Ports", r"^[^./]+$", r".*"),
        ("Ports", r".*", r"^[^./]+$"),
        ("Clock-gating enables", r"/(ENA|SE)$", r".*"),
    ] + [(f"Product stage, lane {lane}", rf"^u_lane{lane}\.product_q", r".*") for lane in range(4)]
      + [(f"Phase-sum stage, lane {lane}", rf"^u_lane{lane}\.scaled_sum_q", r".*") for lane in range(4)],
    "thp_top": [
        ("Partition to partition, through the top", r"^u_(precoder\d|equalizer)/", r"^u_(precoder\d|equalizer)/"),
        ("Ports", r"^[^./]+$", r".*"),
        ("Ports", r".*", r"^[^./]+$"),
        ("Clock-gating enables", r"/(ENA|SE)$", r".*"),
        ("Top to partition", r"^u_(precoder\d|equalizer)/", r".*"),
        ("Partition to top", r".*", r"^u_(precoder\d|equalizer)/"),
        ("Message handler", r"^u_msg_handler\.", r".*"),
    ],
}


def failing_endpoints(facts):
    """(endpoint, startpoint, slack in ns) of each failing setup endpoint."""
    if not facts.is_file():
        raise ReportError(f"{facts}: missing")
    lines = facts.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ReportError(f"{facts}: does not end with its end line, so the timing run did not finish")
    worst = {}
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != "max":
            continue
        if len(fields) != 7:
            raise ReportError(f"{facts}:{number}: unread slack line")
        try:
            slack = float(fields[4])
        except ValueError:
            raise ReportError(f"{facts}:{number}: unread slack {fields[4]}") from None
        endpoint, startpoint = fields[5], fields[6]
        if slack < 0 and (endpoint not in worst or slack < worst[endpoint][1]):
            worst[endpoint] = (startpoint, slack)
    return [(end, start, slack) for end, (start, slack) in worst.items()]


def classify(level, endpoint, startpoint):
    for name, end_pattern, start_pattern in CLASSES[level]:
        if re.search(end_pattern, endpoint) and re.search(start_pattern, startpoint):
            return name
    raise ReportError(f"{level}: no class takes the endpoint {endpoint} (from {startpoint})")


def failing_cells(level, corner_folder, work):
    """Instance and master of each cell on the worst path of every failing endpoint."""
    libraries, netlist, parasitics = loaded_files(corner_folder)
    work = work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    listing = work / "cells.txt"
    listing.unlink(missing_ok=True)
    lines = [
        f"foreach library {libraries} {{ read_liberty $library }}",
        f"read_verilog {{{netlist}}}",
        f"link_design {level}",
        "set_cmd_units -time ns -capacitance fF -resistance kohm",
        f"read_sdc {{{corner_folder / 'effective.sdc'}}}",
        "set_operating_conditions -analysis_type on_chip_variation",
        f"read_spef {{{parasitics}}}",
        f"set out [open {{{listing}}} w]",
        "set ends [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]",
        "foreach end $ends {",
        "    foreach pin [[$end path] pins] {",
        "        if {[$pin is_top_level_port]} continue",
        "        set cell [$pin instance]",
        "        puts $out \"[get_full_name $cell]\\t[get_property $cell ref_name]\"",
        "    }",
        "}",
        "puts $out \"paths [llength $ends]\"",
        "close $out",
        "set total 0",
        "foreach cell [get_cells -hierarchical *] { incr total }",
        'puts "cells $total"',
        'puts "listing written"',
    ]
    script = work / "run.tcl"
    script.write_text("\n".join(lines) + "\n")
    log = work / "run.log"
    with log.open("w") as output:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", str(script)],
                                stdout=output, stderr=subprocess.STDOUT, cwd=work).returncode
    text = log.read_text()
    errors = [line for line in text.splitlines()
              if line.startswith("Error") or line.startswith("Warning") and not line.startswith("Warning 1212")]
    if status != 0 or errors or "listing written" not in text:
        reason = errors[0] if errors else " / ".join(text.splitlines()[-3:]) or f"exit status {status}"
        raise ReportError(f"the timer run in {work} failed: {reason}")
    total = re.search(r"^cells (\d+)$", text, re.M)
    cells = {}
    paths = None
    for number, line in enumerate(listing.read_text().splitlines(), 1):
        if line.startswith("paths "):
            paths = int(line.split()[1])
            continue
        fields = line.split("\t")
        if len(fields) != 2:
            raise ReportError(f"{listing}:{number}: unread line")
        cells[fields[0]] = fields[1]
    if paths is None or total is None:
        raise ReportError(f"{listing}: no path count, or no cell count in {log}")
    return cells, paths, int(total.group(1))


def level_table(level, run, work):
    corner_folder = (run / "timing" / "func" / "SS").resolve()
    failing = failing_endpoints(corner_folder / "sta.tsv")
    classes = {}
    for endpoint, startpoint, slack in failing:
        name = classify(level, endpoint, startpoint)
        entry = classes.setdefault(name, {"count": 0, "wns": 0.0, "tns": 0.0})
        entry["count"] += 1
        entry["wns"] = min(entry["wns"], slack)
        entry["tns"] += slack
    cells, paths, total = failing_cells(level, corner_folder, work / level)
    if paths != len(failing):
        raise ReportError(f"{level}: the timer found {paths} failing endpoints, the sign-off lists {len(failing)}")
    slvt = sum(1 for master in cells.values() if SLVT_CELL.search(master))
    return classes, len(failing), len(cells), slvt, total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", required=True, metavar="LEVEL=FOLDER",
                        help="a level and the --out folder of its sign-off timing run")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    rows = []
    for item in arguments.run:
        level, _, folder = item.partition("=")
        if level not in CLASSES or not folder:
            raise ReportError(f"--run {item}: expected one of {', '.join(CLASSES)} and a folder")
        classes, failing, on_paths, slvt, total = level_table(level, Path(folder), arguments.work)
        for name, entry in sorted(classes.items(), key=lambda item: item[1]["wns"]):
            rows.append((level, name, f"{entry['wns'] * 1000:+.1f}", f"{entry['tns'] * 1000:.1f}",
                         str(entry["count"]), ""))
        # Classes of the plan in which no endpoint fails are listed as well.
        for name in dict.fromkeys(name for name, _, _ in CLASSES[level]):
            if name not in classes:
                rows.append((level, name, "", "", "0", ""))
        share = 100.0 * slvt / on_paths if on_paths else 0.0
        rows.append((level, "All failing endpoints", "", "", str(failing),
                     f"{on_paths} cells on failing paths, {slvt} SLVT ({share:.1f}%); "
                     f"SLVT to 25% of {total} cells allows {total // 4}"))

    header = ("Level", "Class", "WNS (ps)", "TNS (ps)", "Endpoints", "Cells on failing paths")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [".. Generated by scripts/grade_trial.py from sign-off timing runs; do not edit.", "", rule,
             "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    arguments.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"grade_trial.py: {error}", file=sys.stderr)
        sys.exit(1)
