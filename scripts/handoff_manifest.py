#!/usr/bin/env python3
# =============================================================================
# handoff_manifest.py  Latency, run record and manifest of the hand-off
# =============================================================================

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path


def stop(text):
    sys.exit(f"handoff_manifest.py: {text}")


def written_by(arguments):
    return "scripts/handoff_manifest.py " + " ".join(arguments)


# -----------------------------------------------------------------------------
# Commit
# -----------------------------------------------------------------------------

def current_commit():
    def git(*arguments):
        return subprocess.run(["git", "--no-optional-locks", *arguments],
                              capture_output=True, text=True, check=True).stdout.strip()

    try:
        head = git("rev-parse", "HEAD")
        changes = git("status", "--porcelain")
    except (OSError, subprocess.CalledProcessError) as error:
        stop(f"git cannot name the commit: {error}")
    return head + ("-dirty" if changes else "")


# The stamp is rewritten only when the commit changes, so that every file of
# the hand-off is copied again under the new one.
def write_commit(options):
    commit = current_commit()
    stamp = Path(options.stamp)
    if stamp.exists() and stamp.read_text().strip() == commit:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(commit + "\n")


# -----------------------------------------------------------------------------
# Latency per port
# -----------------------------------------------------------------------------

PORT_LINE = re.compile(r"^latency port (\d+) (\d+) cycles$")


def write_latency(options):
    logs = sorted(Path(options.bench).glob("run.*.log"))
    if not logs:
        stop(f"no testbench run logs in {options.bench}")

    ports = range(options.ports)
    cycles = {port: set() for port in ports}
    runs = []
    for log in logs:
        run = log.name[len("run."):-len(".log")]
        lines = log.read_text(errors="replace").splitlines()
        measured = {}
        for line in lines:
            if not line.startswith("latency port"):
                continue
            match = PORT_LINE.match(line)
            if not match or int(match.group(1)) not in cycles:
                stop(f"{log}: unread line '{line}'")
            measured.setdefault(int(match.group(1)), []).append(int(match.group(2)))
        if not measured and not any(line.startswith("FIGURE latency_cycles") for line in lines):
            continue
        for port in ports:
            count = len(measured.get(port, []))
            if count == 0:
                stop(f"{log} has no latency line for port {port}")
            if count > 1:
                stop(f"{log} has {count} latency lines for port {port}")
            cycles[port].update(measured[port])
        runs.append(run)
    if not runs:
        stop(f"no run in {options.bench} measured the latency")

    text = [f"# Written by make handoff: {written_by(['latency', options.bench, str(options.ports), options.out])}",
            "# Capture edge at the west pins to launch edge at the east pins, in dsp_clk cycles,",
            f"# as the testbench measured it in {len(runs)} runs of {options.bench}.",
            "",
            "port  cycles"]
    text += [f"{port:<4}  {', '.join(str(value) for value in sorted(cycles[port]))}" for port in ports]
    text += ["", "runs: " + ", ".join(runs)]
    Path(options.out).write_text("\n".join(text) + "\n")


# -----------------------------------------------------------------------------
# Section of a run record
# -----------------------------------------------------------------------------

ADORNMENTS = "=-~^\"'`#*+:."


def adornment(line):
    line = line.rstrip()
    if line and len(set(line)) == 1 and line[0] in ADORNMENTS:
        return line[0]
    return None


def is_heading(lines, index, character):
    title = lines[index].rstrip()
    underline = lines[index + 1].rstrip()
    return bool(title) and adornment(title) is None and adornment(underline) == character \
        and len(underline) >= len(title.strip())


def write_section(options):
    lines = Path(options.record).read_text().splitlines()
    wanted = re.compile(r"^(\d+\.\s+)?" + re.escape(options.title) + r"$")

    start = next((index for index in range(len(lines) - 1)
                  if wanted.match(lines[index].strip()) and adornment(lines[index + 1])
                  and is_heading(lines, index, adornment(lines[index + 1]))), None)
    if start is None:
        stop(f"{options.record} has no section titled '{options.title}'")
    character = adornment(lines[start + 1])

    end = next((index for index in range(start + 2, len(lines) - 1) if is_heading(lines, index, character)),
               len(lines))
    body = lines[start:end]
    while body and not body[-1].strip():
        body.pop()
    if len(body) <= 2:
        stop(f"the section '{options.title}' of {options.record} is empty")

    header = f".. Written by make handoff: {written_by(['section', options.record, repr(options.title), options.out])}"
    Path(options.out).write_text("\n".join([header, ""] + body) + "\n")


# -----------------------------------------------------------------------------
# Manifest
# -----------------------------------------------------------------------------

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def load_runs(pairs):
    runs = {}
    for pair in pairs:
        folder, _, run = pair.partition("=")
        report = Path(run) / "report.json"
        try:
            data = json.loads(report.read_text())
            runs[folder] = (run, data["verdict"], data.get("inputs", {}))
        except (OSError, ValueError, KeyError) as error:
            stop(f"cannot read the sign-off report of {folder}: {report}: {error}")
    return runs


# A partition's views are judged by the top's run, so every run of the
# revision is searched for the file's source.
def provenance(source, digest, folder, runs):
    run = runs[folder][0]
    if Path(source).resolve().is_relative_to(Path(run).resolve()):
        return "output"
    revision = folder.split("/")[0]
    key = os.path.relpath(Path(source).absolute(), Path.cwd())
    judged = {inputs[key] for other, (_, _, inputs) in runs.items()
              if other.split("/")[0] == revision and key in inputs}
    if not judged:
        return "-"
    return "input" if judged == {digest} else "differs"


def write_manifest(options):
    root = Path(options.root)
    commit = Path(options.commit).read_text().strip()
    runs = load_runs(options.run)

    rows = []
    listed = set()
    for entry in options.files:
        target, _, source = entry.partition("=")
        path = Path(target)
        if not source:
            stop(f"'{entry}' names no source")
        if not path.is_file() or path.stat().st_size == 0:
            stop(f"{target} is missing or empty")
        relative = path.relative_to(root).as_posix()
        folder = str(Path(relative).parent)
        if folder not in runs:
            stop(f"no sign-off run is named for {folder}")
        digest = sha256(path)
        rows.append((relative, path.stat().st_size, digest, provenance(source, digest, folder, runs)))
        listed.add(path.resolve())

    extra = [str(path) for path in root.rglob("*")
             if path.is_file() and path.resolve() not in listed and path.resolve() != Path(options.out).resolve()]
    if extra:
        stop(f"{root} holds files that the hand-off does not list ({', '.join(sorted(extra)[:5])}); "
             "run make clean-handoff")

    width = max(len(row[0]) for row in rows)
    text = ["# Written by make handoff: scripts/handoff_manifest.py manifest",
            f"# Commit {commit}",
            "#",
            "# Sign-off run of each folder, and its verdict"]
    text += [f"#   {folder:<20}  {run:<30}  {verdict}" for folder, (run, verdict, _) in sorted(runs.items())]
    text += ["#",
             "# The sign-off column says whether the file was written by the folder's run, is",
             "# an input that the revision's runs judged with the same content, differs from",
             "# what they judged, or was seen by none of them.",
             "",
             f"{'file':<{width}}  {'bytes':>10}  {'sha256':<64}  {'commit':<{len(commit)}}  sign-off"]
    text += [f"{name:<{width}}  {size:>10}  {digest}  {commit}  {origin}" for name, size, digest, origin in rows]
    Path(options.out).write_text("\n".join(text) + "\n")

    differing = [name for name, _, _, origin in rows if origin == "differs"]
    total = sum(row[1] for row in rows)
    print(f"handoff: {len(rows)} files, {total / 1e6:.1f} MB, commit {commit}")
    for folder, (run, verdict, _) in sorted(runs.items()):
        if verdict != "PASS":
            print(f"handoff: {folder} rests on the run {run}, whose verdict is {verdict}")
    for name in differing:
        print(f"handoff: {name} differs from what the sign-off runs of its revision judged")


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Parts of the hand-off folder")
commands = parser.add_subparsers(dest="command", required=True)

command = commands.add_parser("commit", help="stamp of the commit, rewritten when it changes")
command.add_argument("stamp")
command.set_defaults(action=write_commit)

command = commands.add_parser("latency", help="latency per port from the testbench run logs")
command.add_argument("bench")
command.add_argument("ports", type=int)
command.add_argument("out")
command.set_defaults(action=write_latency)

command = commands.add_parser("section", help="one section of a reStructuredText record")
command.add_argument("record")
command.add_argument("title")
command.add_argument("out")
command.set_defaults(action=write_section)

command = commands.add_parser("manifest", help="size, SHA-256, commit and provenance of each file")
command.add_argument("root")
command.add_argument("commit")
command.add_argument("out")
command.add_argument("--run", action="append", default=[], metavar="FOLDER=RUN")
command.add_argument("files", nargs="+", metavar="FILE=SOURCE")
command.set_defaults(action=write_manifest)

options = parser.parse_args()
try:
    options.action(options)
except OSError as error:
    stop(str(error))
