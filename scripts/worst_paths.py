#!/usr/bin/env python3
# ============================================================================
# worst_paths.py  Worst setup and hold paths of a sign-off run
# ============================================================================

import argparse
import json
import re
import subprocess
import sys
import tempfile
from dataclasses import dataclass, field
from pathlib import Path

LEVELS = ("thp_precoder", "thp_equalizer", "thp_top")
MODES = ("func", "shift")
CHECKS = (("setup", "max", "SS"), ("hold", "min", "FF"))
PATHS_PER_TABLE = 3
COUNTS = {1: "one", 2: "two", 3: "three"}
THREADS = 4

LOOP_LEVEL = "thp_precoder"
LOOP_REGISTER = "u_loop.y_loop_q"
DAC_LEVEL = "thp_top"
DAC_PORTS = "dac_"

# The reports give ns to four decimals and the sign-off's facts to six, so
# two figures of one path can differ by half a unit of the fourth decimal.
ROUNDING = 0.00006
SUM_ROUNDING = 0.00015


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------------
# Path reports
# ----------------------------------------------------------------------------

PIN_ROW = re.compile(r"^\s*((?:-?[\d.]+\s+){1,5})[\^v]\s+(\S+)(?:\s+\(([^()]*)\))?\s*$")
OTHER_ROW = re.compile(r"^\s*((?:-?[\d.]+\s+){1,3})(?:[\^v]\s+)?([a-z_]\D.*?)\s*$")
EDGE_ROW = re.compile(r"^clock \S+ \((rise|fall) edge\)$")
SLACK_ROW = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)\s*$")
KNOWN_ROWS = ("clock source latency", "clock network delay (propagated)", "clock network delay (ideal)",
              "input external delay", "output external delay", "clock uncertainty",
              "clock reconvergence pessimism", "library setup time", "library hold time",
              "max_delay", "min_delay", "data arrival time", "data required time")


@dataclass
class Row:
    fanout: int | None
    delay: float
    time: float
    pin: str
    cell: str


@dataclass
class TimingPath:
    source: str
    startpoint: str = ""
    start_kind: str = ""
    endpoint: str = ""
    end_kind: str = ""
    group: str = ""
    kind: str = ""
    launch_edge: float | None = None
    capture_edge: float | None = None
    arrival_rows: list = field(default_factory=list)
    required_rows: list = field(default_factory=list)
    arrival: float | None = None
    required: float | None = None
    pessimism: float = 0.0
    slack: float | None = None


def read_report(report):
    if not report.is_file():
        raise ReportError(f"{report}: missing")
    lines = report.read_text().splitlines()
    paths = []
    path = None
    section = None
    for number, line in enumerate(lines, 1):
        where = f"{report}:{number}"
        text = line.strip()

        if line.startswith("Startpoint:"):
            if path is not None:
                finish(path)
            path = TimingPath(source=where)
            paths.append(path)
            path.startpoint, path.start_kind = split_name(line[len("Startpoint:"):])
            section = "head"
            continue
        if path is None:
            # The timer warns once that dsp_clk at 833 ps and cfg_clk at
            # 10 ns have no common period. Their crossings are timed by a
            # delay bound with the clock latency left out, so the warning
            # changes no path of the report.
            if text.startswith("[WARNING STA-1010] No common period was found between clocks"):
                continue
            if text and text != "No paths found.":
                raise ReportError(f"{where}: unread line before the first path: {text}")
            continue
        if not text or set(text) == {"-"} or text.startswith("Fanout"):
            if text.startswith("Fanout"):
                section = "arrival"
            continue

        if section == "head":
            if line.startswith("Endpoint:"):
                path.endpoint, path.end_kind = split_name(line[len("Endpoint:"):])
            elif line.startswith("Path Group:"):
                path.group = text.split(":", 1)[1].strip()
            elif line.startswith("Path Type:"):
                path.kind = text.split(":", 1)[1].strip()
            elif text.startswith("("):
                if path.endpoint:
                    path.end_kind = text
                else:
                    path.start_kind = text
            else:
                raise ReportError(f"{where}: unread header line: {text}")
            continue

        if section == "summary":
            slack = SLACK_ROW.match(line)
            if slack:
                path.slack = float(slack.group(1))
                section = "done"
            elif not OTHER_ROW.match(line):
                raise ReportError(f"{where}: unread summary line: {text}")
            continue
        if section == "done":
            raise ReportError(f"{where}: line after the slack of a path: {text}")

        pin = PIN_ROW.match(line)
        if pin:
            numbers, name, cell = pin.groups()
            numbers = numbers.split()
            fanout = int(numbers[0]) if len(numbers) == 5 else None
            delay = float(numbers[-2]) if len(numbers) > 1 else 0.0
            row = Row(fanout, delay, float(numbers[-1]), name, cell or "")
            (path.arrival_rows if section == "arrival" else path.required_rows).append(row)
            continue
        other = OTHER_ROW.match(line)
        if not other:
            raise ReportError(f"{where}: unread line: {text}")
        numbers = [float(number) for number in other.group(1).split()]
        label = other.group(2)
        time = numbers[-1]
        if EDGE_ROW.match(label):
            if section == "arrival":
                path.launch_edge = time
            else:
                path.capture_edge = time
        elif label == "clock reconvergence pessimism" and len(numbers) > 1:
            path.pessimism = numbers[-2]
        elif label == "data arrival time":
            path.arrival = time
            section = "required"
        elif label == "data required time":
            path.required = time
            section = "summary"
        elif label not in KNOWN_ROWS and not label.startswith("clock "):
            raise ReportError(f"{where}: unread line: {text}")
    if path is not None:
        finish(path)
    return paths


def split_name(text):
    name, _, kind = text.strip().partition(" ")
    return name, kind.strip()


def finish(path):
    if path.slack is None:
        raise ReportError(f"{path.source}: the path ends before its slack line")
    if not (path.endpoint and path.group and path.kind) or path.arrival is None or path.required is None:
        raise ReportError(f"{path.source}: the path lacks its endpoint, group, type or times")
    if not path.arrival_rows:
        raise ReportError(f"{path.source}: the path has no pins")
    if abs(path.arrival_rows[-1].time - path.arrival) > ROUNDING * 2:
        raise ReportError(f"{path.source}: the arrival time is not that of the last pin")
    margin = path.required - path.arrival if path.kind == "max" else path.arrival - path.required
    if abs(margin - path.slack) > SUM_ROUNDING:
        raise ReportError(f"{path.source}: the slack does not follow from the arrival and required times")


# ----------------------------------------------------------------------------
# Figures of one path
# ----------------------------------------------------------------------------

def data_rows(path):
    """Pins from the launching output to the endpoint, and the launch clock pin if there is one."""
    start = next((index for index, row in enumerate(path.arrival_rows)
                  if row.pin == path.startpoint or row.pin.startswith(path.startpoint + "/")), None)
    if start is None:
        raise ReportError(f"{path.source}: the startpoint {path.startpoint} is not among the pins")
    clock_pin = None
    while start < len(path.arrival_rows) - 1 and path.arrival_rows[start].fanout is None:
        clock_pin = path.arrival_rows[start]
        start += 1
    return path.arrival_rows[start:], clock_pin


def skew(path, clock_pin):
    """Capture clock latency less launch clock latency, net of the reconvergence pessimism."""
    if "port" in path.start_kind or "port" in path.end_kind or clock_pin is None:
        return None
    if path.launch_edge is None or path.capture_edge is None:
        return None
    capture_pins = [row for row in path.required_rows if row.fanout is None]
    if not capture_pins:
        return None
    latency = (capture_pins[-1].time - path.capture_edge) - (clock_pin.time - path.launch_edge)
    return latency + path.pessimism


def largest_step(rows):
    if not rows:
        return "--", None
    row = max(rows, key=lambda row: row.delay)
    if row.fanout is None:
        return f"wire to {row.pin}", row.delay
    return f"{row.pin} ({row.cell})", row.delay


@dataclass
class Figures:
    startpoint: str
    endpoint: str
    slack: float
    skew: float | None
    launch: float
    step: str
    step_delay: float | None


# The first data pin is the launching register's or partition's output, or an
# input port with its driver. Its delay is shown apart, because the slow scan
# flop's clock-to-output would otherwise be the largest step of most paths.
def figures(path):
    rows, clock_pin = data_rows(path)
    step, delay = largest_step(rows[1:])
    return Figures(rows[0].pin, rows[-1].pin, path.slack, skew(path, clock_pin), rows[0].delay, step, delay)


def worst(paths, count):
    """The worst paths, one for each endpoint pin."""
    chosen = []
    seen = set()
    for path in sorted(paths, key=lambda path: path.slack):
        result = figures(path)
        if result.endpoint in seen:
            continue
        seen.add(result.endpoint)
        chosen.append(result)
        if len(chosen) == count:
            break
    return chosen


# ----------------------------------------------------------------------------
# Sign-off facts
# ----------------------------------------------------------------------------

def read_slacks(facts, side):
    """Worst slack of each endpoint pin on one side, as the sign-off listed them."""
    if not facts.is_file():
        raise ReportError(f"{facts}: missing")
    lines = facts.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ReportError(f"{facts}: does not end with its end line, so the timing run did not finish")
    slacks = {}
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != side:
            continue
        if len(fields) != 7:
            raise ReportError(f"{facts}:{number}: unread slack line")
        try:
            value = float(fields[4])
        except ValueError:
            raise ReportError(f"{facts}:{number}: unread slack {fields[4]}") from None
        endpoint = fields[5]
        slacks[endpoint] = min(value, slacks.get(endpoint, value))
    return slacks


def compare(found, expected, what):
    if len(found) != len(expected):
        raise ReportError(f"{what}: {len(found)} paths found where the sign-off lists {len(expected)} endpoints")
    for result, slack in zip(found, expected):
        if abs(result.slack - slack) > ROUNDING:
            raise ReportError(f"{what}: slack {result.slack:.4f} ns at {result.endpoint}, "
                              f"where the sign-off lists {slack:.6f} ns")


# ----------------------------------------------------------------------------
# Timer runs on the sign-off's own files
# ----------------------------------------------------------------------------

def loaded_files(corner_folder):
    """Libraries, layout and parasitics that the sign-off's timing run loaded."""
    script = corner_folder / "sta.tcl"
    if not script.is_file():
        raise ReportError(f"{script}: missing")
    text = script.read_text()
    libraries = re.search(r"^set ::so::libs (\[list .*\])$", text, re.M)
    layout = re.search(r'^set ::so::odb "(.*)"$', text, re.M)
    parasitics = re.search(r'^set ::so::spef "(.*)"$', text, re.M)
    if not (libraries and layout and parasitics):
        raise ReportError(f"{script}: libraries, layout or parasitics not found")

    # The sign-off read its database, and the timer reads the netlist written
    # beside it. The slack comparison afterwards shows that the two agree.
    netlist = Path(layout.group(1)).with_suffix(".v")
    for needed in [netlist, Path(parasitics.group(1)), corner_folder / "effective.sdc"] + \
            [Path(name) for name in re.findall(r'"([^"]+)"', libraries.group(1))]:
        if not needed.is_file():
            raise ReportError(f"{needed}: missing")
    return libraries.group(1), netlist, Path(parasitics.group(1))


def run_timer(level, corner_folder, work, queries):
    """Runs the timer on the sign-off's files; queries maps report names to report_checks arguments."""
    corner_folder = corner_folder.resolve()
    libraries, netlist, parasitics = loaded_files(corner_folder)
    work = work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    reports = {name: work / f"{name}.rpt" for name in queries}
    for report in reports.values():
        report.unlink(missing_ok=True)

    # The effective SDC holds the constraints as the sign-off's timer kept
    # them, written in ns. Analysis settings outside the SDC are repeated.
    lines = [
        f"foreach library {libraries} {{ read_liberty $library }}",
        f"read_verilog {{{netlist}}}",
        f"link_design {level}",
        "set_cmd_units -time ns -capacitance fF -resistance kohm",
        f"read_sdc {{{corner_folder / 'effective.sdc'}}}",
        "set_operating_conditions -analysis_type on_chip_variation",
        "set sta_recovery_removal_checks_enabled 1",
        "set sta_gated_clock_checks_enabled 1",
        f"read_spef {{{parasitics}}}",
    ]
    for name, arguments in queries.items():
        lines.append(f"report_checks {arguments} -format full_clock_expanded "
                     f"-fields {{slew cap fanout}} -digits 4 > {{{reports[name]}}}")
    lines.append('puts "reports written"')
    script = work / "run.tcl"
    script.write_text("\n".join(lines) + "\n")

    log = work / "run.log"
    with log.open("w") as output:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", str(script)],
                                stdout=output, stderr=subprocess.STDOUT, cwd=work).returncode
    text = log.read_text()
    # Only the kit's own Liberty warning (1212) is expected, as in the sign-off's run.
    errors = [line for line in text.splitlines()
              if line.startswith("Error") or line.startswith("Warning") and not line.startswith("Warning 1212")]
    if status != 0 or errors or "reports written" not in text:
        reason = errors[0] if errors else " / ".join(text.splitlines()[-3:]) or f"exit status {status}"
        raise ReportError(f"the timer run in {work} failed: {reason}")
    return {name: read_report(report) for name, report in reports.items()}


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

@dataclass
class Table:
    title: str
    sentence: str
    rows: list


def group_table(signoff, work, level, mode, check, side, corner):
    corner_folder = signoff / level / "timing" / mode / corner
    report = corner_folder / f"{check}.rpt"
    slacks = read_slacks(corner_folder / "sta.tsv", side)
    expected = sorted(slacks.values())[:PATHS_PER_TABLE]
    name = f"{level} {mode} {check} at {corner}"
    if not expected:
        raise ReportError(f"{corner_folder / 'sta.tsv'}: no {check} endpoint")

    paths = read_report(report)
    if not paths:
        raise ReportError(f"{report}: holds no path, where the sign-off lists {len(slacks)} endpoints")
    if any(path.kind != side for path in paths):
        raise ReportError(f"{report}: holds paths of another type than {side}")
    found = worst(paths, PATHS_PER_TABLE)
    source = f"the sign-off report ``{report.relative_to(signoff)}``"
    if len(found) < len(expected):
        arguments = f"-path_delay {side} -group_path_count {PATHS_PER_TABLE}"
        run = run_timer(level, corner_folder, work / f"{level}_{mode}_{corner}", {check: arguments})
        found = worst(run[check], PATHS_PER_TABLE)
        source = "a timer run on the sign-off's own files, since its report holds fewer paths"
    compare(found, expected, name)

    title = f"{check.capitalize()}, {mode} mode, {corner}"
    sentence = f"The following table gives the {COUNTS[len(found)]} worst {check} paths in {mode} mode at {corner}, " \
               f"from {source}."
    return Table(title, sentence, found)


def special_table(signoff, work):
    """Worst func-mode path at SS into the precoder's loop register and to the top's DAC ports."""
    rows = []
    for level, label, prefix, target in (
            (LOOP_LEVEL, "loop register", LOOP_REGISTER, f"[get_cells {{{LOOP_REGISTER}*}}]"),
            (DAC_LEVEL, "DAC outputs", DAC_PORTS, f"[get_ports {{{DAC_PORTS}*}}]")):
        corner_folder = signoff / level / "timing" / "func" / "SS"
        slacks = read_slacks(corner_folder / "sta.tsv", "max")
        expected = sorted(slack for pin, slack in slacks.items() if pin.startswith(prefix))[:1]
        if not expected:
            raise ReportError(f"{corner_folder / 'sta.tsv'}: no endpoint of the {label}")

        paths = [path for path in read_report(corner_folder / "setup.rpt")
                 if data_rows(path)[0][-1].pin.startswith(prefix)]
        source = "sign-off report"
        if not paths:
            name = label.replace(" ", "_")
            run = run_timer(level, corner_folder, work / f"{level}_func_SS_{name}",
                            {name: f"-path_delay max -to {target} -group_path_count 1"})
            paths = run[name]
            source = "timer run"
        found = worst(paths, 1)
        compare(found, expected, f"{level} {label}")
        rows.append((level, label, found[0], source))
    return rows


def check_netlist(signoff):
    netlist = signoff / LOOP_LEVEL / "layout" / "final.v"
    if not netlist.is_file():
        raise ReportError(f"{netlist}: missing")
    registers = re.findall(r"^\s*\w+\s+\\(" + re.escape(LOOP_REGISTER) + r"\S*)\s*\(", netlist.read_text(), re.M)
    if not registers:
        raise ReportError(f"{netlist}: no register named {LOOP_REGISTER}")
    return len(registers)


def verdicts(signoff):
    found = []
    for level in LEVELS:
        summary = signoff / level / "report.json"
        if not summary.is_file():
            raise ReportError(f"{summary}: missing")
        found.append(f"{level} {json.loads(summary.read_text())['verdict']}")
    return ", ".join(found)


def dsp_period(signoff):
    """The functional dsp_clk period of the runs, which must be one for all levels."""
    periods = set()
    for level in LEVELS:
        figures = json.loads((signoff / level / "report.json").read_text()).get("figures", {})
        if "period_ns" not in figures:
            raise ReportError(f"{signoff / level / 'report.json'}: no period_ns figure")
        periods.add(round(figures["period_ns"], 6))
    if len(periods) != 1:
        raise ReportError(f"{signoff}: the levels' runs have different periods {sorted(periods)}")
    return periods.pop()


# ----------------------------------------------------------------------------
# Text
# ----------------------------------------------------------------------------

def picoseconds(value):
    return "--" if value is None else f"{value * 1000:+.1f}"


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def path_cells(result):
    step = "--" if result.step_delay is None else f"{result.step_delay * 1000:.1f}"
    return [f"``{result.startpoint}``", f"``{result.endpoint}``", picoseconds(result.slack),
            picoseconds(result.skew), f"{result.launch * 1000:.1f}", f"``{result.step}``", step]


def heading(text, underline):
    return [text, underline * len(text), ""]


def write_text(output, command, signoff, run_verdicts, period, loop_registers, special, tables):
    lines = [
        ".. " + "=" * 75,
        ".. worst_paths.rst -- worst setup and hold paths of the sign-off run",
        ".. " + "=" * 75,
        f".. Generated by '{command}'",
        f".. from the sign-off run in {signoff} ({run_verdicts}). Do not edit.",
        "",
        "=" * 23,
        "Worst paths at sign-off",
        "=" * 23,
        "",
        f"dsp_clk is timed at {period:g} ns in the functional mode and at 5 ns in shift mode.",
        "Setup is timed at SS and hold at FF, with the sign-off parasitics and 5% OCV.",
        "Slack, skew and delays are in ps. Skew is the capture clock's latency less the",
        "launch clock's after the reconvergence pessimism is removed, and is given where",
        "both ends are clock pins of registers or partitions. Launch is the delay of the",
        "launching register or partition output, or of an input port's driver. The",
        "largest step is the largest delay increment after it, named by its output pin",
        "and cell type. It includes the wire into that cell, because the reports list",
        "output pins only. A step named as a wire is the net into the endpoint.",
        "",
    ]
    header = ["Startpoint", "Endpoint", "Slack", "Skew", "Launch", "Largest step", "Step"]

    lines += heading("1. Loop register and DAC outputs", "=")
    lines += ["The following table gives the worst func-mode setup path at SS into the",
              f"precoder's loop register ``{LOOP_REGISTER}`` ({loop_registers} bits) and to the top's",
              f"``{DAC_PORTS}*`` output ports. Where the sign-off report does not hold the path, it",
              "comes from a timer run on the sign-off's netlist, parasitics, effective SDC and",
              "libraries, and its slack is checked against the sign-off's own figure for that",
              "endpoint.",
              ""]
    rows = [[f"{level} {label}", *path_cells(result), source] for level, label, result, source in special]
    lines += list_table(["Path"] + header + ["Source"], rows)

    for section, level in enumerate(LEVELS, 2):
        lines += heading(f"{section}. {level}", "=")
        for subsection, table in enumerate(tables[level], 1):
            lines += heading(f"{section}.{subsection} {table.title}", "-")
            lines += [table.sentence, ""]
            lines += list_table(header, [path_cells(result) for result in table.rows])
    output.write_text("\n".join(lines).rstrip("\n") + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    global LEVELS, LOOP_LEVEL, DAC_LEVEL
    parser = argparse.ArgumentParser(description="Worst setup and hold paths of a sign-off run as tables.")
    parser.add_argument("--signoff", type=Path, default=Path("build/signoff"), help="sign-off run folder")
    parser.add_argument("--out", type=Path, required=True, help="reStructuredText file to write")
    parser.add_argument("--work", type=Path, help="keep the timer runs in this folder")
    parser.add_argument("--levels", nargs=3, default=LEVELS, metavar=("PRECODER", "EQUALIZER", "TOP"),
                        help="levels of the run; the precoder holds the loop register and the top the DAC ports")
    arguments = parser.parse_args()
    command = " ".join(["python3", "scripts/worst_paths.py"] + sys.argv[1:])

    LEVELS = tuple(arguments.levels)
    LOOP_LEVEL, DAC_LEVEL = LEVELS[0], LEVELS[-1]

    with tempfile.TemporaryDirectory() as temporary:
        work = arguments.work or Path(temporary)
        try:
            run_verdicts = verdicts(arguments.signoff)
            period = dsp_period(arguments.signoff)
            loop_registers = check_netlist(arguments.signoff)
            tables = {level: [group_table(arguments.signoff, work, level, mode, check, side, corner)
                              for mode in MODES for check, side, corner in CHECKS]
                      for level in LEVELS}
            special = special_table(arguments.signoff, work)
        except ReportError as error:
            print(f"worst_paths: {error}", file=sys.stderr)
            return 1

    write_text(arguments.out, command, arguments.signoff, run_verdicts, period, loop_registers, special, tables)
    for level, label, result, source in special:
        print(f"{level} {label}: {result.slack * 1000:+.1f} ps at {result.endpoint} ({source})")
    for level in LEVELS:
        for table in tables[level]:
            print(f"{level} {table.title}: worst {table.rows[0].slack * 1000:+.1f} ps at {table.rows[0].endpoint}")
    print(f"worst_paths: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
