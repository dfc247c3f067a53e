#!/usr/bin/env python3
# =============================================================================
# a1_netlist.py  Connection list of revision A1 against A0
# =============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from a1_plan import liberty_functions  # noqa: E402

SWAP_REGISTER = "u_regfile.g_counter[{}].swaps_q"
SWAP_GATE     = "u_regfile.g_counter[{}].u_swap_gate.u_icg"


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]\.$]+)?\s*\)", body):
            pins[pin] = net.strip().lstrip("\\") if net else ""
        cells[name.lstrip("\\")] = (cell, pins)
    return cells


# The swap counters' logic: each counter's registers and gate, and every
# cell in the fan-in of their D pins and of the gate's enable, back to
# registers and ports
def swap_logic(cells, functions):
    driver = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if functions.get(cell, {}).get(pin, (None, None))[0] == "output":
                driver[net] = name
    members = set()
    starts = []
    for lane in range(4):
        register = SWAP_REGISTER.format(lane)
        flops = [name for name in cells if name.startswith(register + "[")]
        if len(flops) != 16:
            sys.exit(f"a1_netlist: {len(flops)} flops of {register}")
        members.update(flops)
        starts.extend(cells[name][1]["D"] for name in flops)
        gate = SWAP_GATE.format(lane)
        if gate not in cells:
            sys.exit(f"a1_netlist: no cell {gate}")
        members.add(gate)
        starts.append(cells[gate][1]["ENA"])
    seen = set()
    while starts:
        net = starts.pop()
        if net in seen or net not in driver:
            continue
        seen.add(net)
        name = driver[net]
        cell = cells[name][0]
        library = functions.get(cell, {})
        sequential = any(function and "IQ" in function for _, function in library.values())
        if sequential or cell.startswith(("ICG", "TIE")) or not library:
            continue
        members.add(name)
        starts.extend(net for pin, net in cells[name][1].items() if library.get(pin, (None, None))[0] == "input")
    return members


def main():
    parser = argparse.ArgumentParser(description="connection list of revision A1")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--plant-swap-fault", action="store_true",
                        help="rewire a swap counter's gate enable in memory, to see the check fail")
    args = parser.parse_args()

    functions = liberty_functions(args.liberty_dir)
    before = read_netlist(args.before)
    after = read_netlist(args.after)
    if args.plant_swap_fault:
        gate = SWAP_GATE.format(0)
        cell, pins = after[gate]
        after[gate] = (cell, dict(pins, ENA="eco_planted_swap_fault"))

    planned = set()
    with open(args.plan) as handle:
        for line in handle:
            words = line.replace("{", "").replace("}", "").split()
            if words and words[0] == "connect":
                planned.add((words[1], words[2], words[3].replace("new:", "")))

    # Fill, tap and edge cells have no pins, and only one of the two netlist
    # writers lists them.
    failures = []
    changes = []
    physical = 0
    for name in sorted(set(before) | set(after)):
        if name not in before or name not in after:
            if not (before.get(name) or after.get(name))[1]:
                physical += 1
                continue
            failures.append(f"FAIL  cells  {name} is in one netlist alone")
            continue
        if before[name][0] != after[name][0]:
            failures.append(f"FAIL  cells  {name} is a {before[name][0]} in A0 and a {after[name][0]} in A1")
        old, new = before[name][1], after[name][1]
        for pin in sorted(set(old) | set(new)):
            if old.get(pin, "") != new.get(pin, ""):
                changes.append((name, pin, old.get(pin, "") or "-", new.get(pin, "") or "-"))

    swaps = swap_logic(before, functions)
    print(f"{'cell':44} {'pin':4} {'A0 net':26} A1 net")
    for name, pin, old, new in changes:
        print(f"{name:44} {pin:4} {old:26} {new}")
        if (name, pin, new) not in planned:
            failures.append(f"FAIL  plan  {name}/{pin} moved to {new}, which the plan does not give")
        if name in swaps:
            failures.append(f"FAIL  swaps  {name}/{pin} lies in the swap counters' logic")
    unmade = planned - {(name, pin, new) for name, pin, _, new in changes}
    for name, pin, net in sorted(unmade):
        failures.append(f"FAIL  plan  {name}/{pin} is not on {net} in A1")

    print()
    print(f"{physical} cells without pins (fill, taps, edges) are listed by one netlist alone and not compared")
    print(f"{len(changes)} connections differ, {len(planned)} planned; "
          f"the swap counters' logic holds {len(swaps)} cells, none of them changed"
          if not any(" swaps " in failure for failure in failures) else f"{len(changes)} connections differ")
    for failure in failures:
        print(failure)
    if failures:
        sys.exit(1)
    print("PASS  netlist  every difference is a planned connection, and none lies in the swap counters' logic")


if __name__ == "__main__":
    main()
