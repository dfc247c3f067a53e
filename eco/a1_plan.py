#!/usr/bin/env python3
# =============================================================================
# a1_plan.py  Spare-cell plan of the derivative top's revision A1
# =============================================================================

import argparse
import glob
import gzip
import itertools
import os
import random
import re
import sys

ERROR_COUNTERS = {
    "REJECTED_0": ("u_regfile.g_counter[0].rejected_q", "u_regfile.g_counter[0].u_reject_gate.u_icg"),
    "REJECTED_1": ("u_regfile.g_counter[1].rejected_q", "u_regfile.g_counter[1].u_reject_gate.u_icg"),
    "REJECTED_2": ("u_regfile.g_counter[2].rejected_q", "u_regfile.g_counter[2].u_reject_gate.u_icg"),
    "REJECTED_3": ("u_regfile.g_counter[3].rejected_q", "u_regfile.g_counter[3].u_reject_gate.u_icg"),
    "BAD_OPCODE": ("u_regfile.bad_opcode_q", "u_regfile.u_bad_opcode_gate.u_icg"),
}
ADDRESS       = "u_reg_access.address_q"
RESPONSE      = "u_reg_access.response_data_q"
ID_A0         = 0x7448
ID_A1         = 0x7450
SPARE         = re.compile(r"^spare_c(\d+)_(\w+)$")
# Spares whose output is high with every input on the cluster's tie-low,
# with the extra wire at which each is taken over an inverter
HIGH_KINDS    = {"inv1": 0.0, "inv2": 0.0, "nand2": 10.0, "nor2": 10.0, "aoi21": 10.0, "oai21": 10.0}


# -----------------------------------------------------------------------------
# Cell functions and sizes
# -----------------------------------------------------------------------------

def liberty_functions(directory):
    functions = {}
    for path in sorted(glob.glob(os.path.join(directory, "asap7sc7p5t_*_TT_*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', text[match.end():end], re.S):
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)', pin.group(2))
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            functions[match.group(1)] = pins
    return functions


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


# -----------------------------------------------------------------------------
# Netlist and placement
# -----------------------------------------------------------------------------

class Design:
    def __init__(self, netlist, def_path, functions, sizes):
        self.functions = functions
        self.cells = {}
        with open(netlist) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
            cell, name, body = match.groups()
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]\.$]+)?\s*\)", body):
                if net:
                    pins[pin] = net.strip().lstrip("\\")
            self.cells[name.lstrip("\\")] = (cell, pins)
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.cells.items():
            library = functions.get(cell, {})
            for pin, net in pins.items():
                if library.get(pin, (None, None))[0] == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

        with open(def_path) as handle:
            text = handle.read()
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
        self.place = {}
        for match in re.finditer(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                                 section, re.M):
            name, cell, x, y, orient = match.groups()
            width, height = sizes.get(cell, (0.0, 0.0))
            self.place[name.replace("\\", "")] = (int(x) / units + width / 2, int(y) / units + height / 2)

    def output_function(self, name, pin):
        cell = self.cells[name][0]
        return self.functions.get(cell, {}).get(pin, (None, None))[1]

    def combinational(self, name):
        cell = self.cells[name][0]
        library = self.functions.get(cell)
        if not library or cell.startswith(("ICG", "TIE")):
            return False
        outputs = [pin for pin, (direction, _) in library.items() if direction == "output"]
        return bool(outputs) and all(library[pin][1] and "IQ" not in library[pin][1] for pin in outputs)

    def inputs(self, name):
        cell, pins = self.cells[name]
        return {pin: pins[pin] for pin, (direction, _) in self.functions[cell].items()
                if direction == "input" and pin in pins}

    def cone(self, nets):
        seen, leaves = set(), set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None or not self.combinational(driver[0]):
                leaves.add(net)
                continue
            stack.extend(self.inputs(driver[0]).values())
        return seen, leaves

    def evaluate(self, leaves, nets, mask, forced=None):
        values = dict(leaves)
        forced = forced or {}

        def value(net):
            if net in values:
                return values[net]
            name, pin = self.driver[net]
            operands = {}
            for input_pin, input_net in self.inputs(name).items():
                operands[input_pin] = forced.get((name, input_pin), None)
                if operands[input_pin] is None:
                    operands[input_pin] = value(input_net)
            expression = self.output_function(name, pin)
            expression = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
            values[net] = eval(expression, {}, operands) & mask
            return values[net]

        return {net: value(net) for net in nets}

    def flop(self, register, bit=None):
        prefix = register + (f"[{bit}]" if bit is not None else "")
        found = [name for name in self.cells if name == prefix or name.startswith(prefix + "$")]
        if len(found) != 1:
            sys.exit(f"a1_plan: {len(found)} flops match {prefix}")
        return found[0]

    def position(self, name):
        if name not in self.place:
            sys.exit(f"a1_plan: {name} has no place in the DEF")
        return self.place[name]

    def net_points(self, net):
        names = [load[0] for load in self.loads.get(net, [])]
        if net in self.driver:
            names.append(self.driver[net][0])
        return [self.position(name) for name in names if name in self.place]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


REACH = {}


def reach(design, point, net):
    if (point, net) not in REACH:
        REACH[(point, net)] = min(distance(point, other) for other in design.net_points(net))
    return REACH[(point, net)]


# -----------------------------------------------------------------------------
# Bit patterns
# -----------------------------------------------------------------------------

def counting_patterns(width):
    count = 1 << width
    mask = (1 << count) - 1
    patterns = []
    for bit in range(width):
        run = 1 << bit
        word = ((1 << run) - 1) << run
        length = 2 * run
        while length < count:
            word |= word << length
            length *= 2
        patterns.append(word & mask)
    return patterns, mask


# -----------------------------------------------------------------------------
# Counters
# -----------------------------------------------------------------------------

def analyse_counter(design, label, register, gate):
    flops = [design.flop(register, bit) for bit in range(16)]
    q_nets = [design.cells[name][1]["QN"] for name in flops]
    data = [design.cells[name][1]["D"] for name in flops]
    seen, leaves = design.cone(data)
    patterns, mask = counting_patterns(16)
    values = {net: ~patterns[bit] & mask for bit, net in enumerate(q_nets)}
    for leaf in leaves - set(q_nets):
        values[leaf] = mask
    evaluated = design.evaluate(values, sorted(seen - set(values)), mask)
    low_bits = mask
    for bit in range(15):
        low_bits &= patterns[bit]
    carry = sorted(net for net, value in evaluated.items() if value == ~low_bits & mask)
    if not carry:
        sys.exit(f"a1_plan: no net of {label}'s increment carries the NAND of bits 14 to 0")

    # The gate's enable: the event's NAND with the registered reset, through
    # buffers that the repair put in
    enable = design.cells[gate][1]["ENA"]
    while design.cells[design.driver[enable][0]][0].startswith("BUF"):
        enable = design.inputs(design.driver[enable][0])["A"]
    enable_gate = design.driver[enable][0]
    if not design.cells[enable_gate][0].startswith("NAND2"):
        sys.exit(f"a1_plan: {label}'s gate enable is driven by {design.cells[enable_gate][0]}, not a NAND2")
    event_pin = None
    for pin, net in design.inputs(enable_gate).items():
        source = design.driver.get(net)
        if source and source[1] == "QN" and "count_" in source[0]:
            event_pin = pin
    if event_pin is None:
        sys.exit(f"a1_plan: no input of {enable_gate} comes from a count event register")
    return {
        "label": label, "carry": carry[0], "top_bit": q_nets[15],
        "event": design.inputs(enable_gate)[event_pin], "enable_gate": enable_gate, "event_pin": event_pin,
    }


# -----------------------------------------------------------------------------
# Read select of ID
# -----------------------------------------------------------------------------

def analyse_id(design):
    address = [design.cells[design.flop(ADDRESS, bit)][1]["QN"] for bit in range(8)]
    repeats = 64
    count = 256 * repeats
    mask = (1 << count) - 1
    address_bits = []
    for bit in range(8):
        word = 0
        for index in range(count):
            if ((index // repeats) >> bit) & 1:
                word |= 1 << index
        address_bits.append(word)
    at_zero = mask
    for word in address_bits:
        at_zero &= ~word & mask

    random.seed(1)
    result = {}
    flops = {bit: design.flop(RESPONSE, bit) for bit in (3, 4)}
    data = {bit: design.cells[flops[bit]][1]["D"] for bit in (3, 4)}
    seen, leaves = design.cone(data.values())
    values = {}
    for leaf in sorted(leaves):
        values[leaf] = ~address_bits[address.index(leaf)] & mask if leaf in address else random.getrandbits(count)
    evaluated = design.evaluate(values, sorted(seen - set(values)), mask)
    for bit in (3, 4):
        expected = (ID_A0 >> bit) & 1
        if (evaluated[data[bit]] & at_zero) != (at_zero if expected else 0):
            sys.exit(f"a1_plan: read data bit {bit} does not read {expected} at address 0")
    not_zero = [net for net, value in evaluated.items() if value == ~at_zero & mask]
    if not not_zero:
        sys.exit("a1_plan: no net of the read select carries the address-0 term")
    term = not_zero[0]

    # Bit 3 loses the term: the input of its own cone that takes it is held at 1
    bit3_seen, _ = design.cone([data[3]])
    term_pin = None
    for name, pin in design.loads.get(term, []):
        if name in design.cells and design.combinational(name):
            output = [pin_name for pin_name, (direction, _) in design.functions[design.cells[name][0]].items()
                      if direction == "output"][0]
            if design.cells[name][1][output] in bit3_seen:
                forced = design.evaluate(values, [data[3]], mask, {(name, pin): mask})[data[3]]
                if forced & at_zero == 0 and forced & ~at_zero & mask == evaluated[data[3]] & ~at_zero & mask:
                    term_pin = (name, pin)
    if term_pin is None:
        sys.exit("a1_plan: no input of read data bit 3 drops the address-0 term when held at 1")

    # Bit 4 gains it: a NAND of the inverter's input and the term replaces the
    # inverter that drives the register
    inverter = design.driver[data[4]][0]
    if not design.cells[inverter][0].startswith("INV"):
        sys.exit(f"a1_plan: read data bit 4 is driven by {design.cells[inverter][0]}, not an inverter")
    inverted = design.inputs(inverter)["A"]
    nand = ~(evaluated[inverted] & evaluated[term]) & mask
    if nand != (evaluated[data[4]] | at_zero):
        sys.exit("a1_plan: the NAND of the inverter's input and the term is not bit 4 with address 0 added")
    result.update(term=term, term_pin=term_pin, flop3=flops[3], flop4=flops[4], inverted=inverted,
                  inverter=inverter, data4=data[4])
    return result


# -----------------------------------------------------------------------------
# Spare choice
# -----------------------------------------------------------------------------

def spares(design):
    clusters = {}
    for name, (cell, pins) in design.cells.items():
        match = SPARE.match(name)
        if not match or match.group(2) in ("tie", "flop"):
            continue
        outputs = [pin for pin, (direction, _) in design.functions[cell].items() if direction == "output"]
        if any(pin in pins for pin in outputs):
            continue
        clusters.setdefault(int(match.group(1)), {})[match.group(2)] = name
    return clusters


def counter_options(design, counter, free):
    """Each way to build the event's hold with spares, as (cost, cells, connections)."""
    carry, top_bit, event = counter["carry"], counter["top_bit"], counter["event"]
    gate, gate_pin = counter["enable_gate"], counter["event_pin"]
    gate_point = design.position(gate)
    label = counter["label"].lower()
    full, hold, count = f"eco_a1_{label}_full", f"eco_a1_{label}_hold", f"eco_a1_{label}_count"
    options = []
    nors = [name for cluster in free.values() for kind, name in cluster.items() if kind == "nor2"]
    ors = [name for cluster in free.values() for kind, name in cluster.items() if kind == "or2"]
    for nor, orgate in itertools.product(nors, ors):
        nor_point, or_point = design.position(nor), design.position(orgate)
        cost = (reach(design, nor_point, carry) + reach(design, nor_point, top_bit) + distance(nor_point, or_point)
                + reach(design, or_point, event) + distance(or_point, gate_point))
        options.append((cost, [nor, orgate], [
            (nor, "A", carry), (nor, "B", top_bit), (nor, "Y", "new:" + full),
            (orgate, "A", event), (orgate, "B", "new:" + full), (orgate, "Y", "new:" + hold),
            (gate, gate_pin, "new:" + hold)]))
    inverters = [name for cluster in free.values() for kind, name in cluster.items() if kind in ("inv1", "inv2")]
    oais = [name for cluster in free.values() for kind, name in cluster.items() if kind == "oai21"]
    for inverter, oai in itertools.product(inverters, oais):
        inverter_point, oai_point = design.position(inverter), design.position(oai)
        cost = (reach(design, inverter_point, event) + distance(inverter_point, oai_point)
                + reach(design, oai_point, carry) + reach(design, oai_point, top_bit) + distance(oai_point, gate_point))
        options.append((cost, [inverter, oai], [
            (inverter, "A", event), (inverter, "Y", "new:" + count),
            (oai, "A1", carry), (oai, "A2", top_bit), (oai, "B", "new:" + count), (oai, "Y", "new:" + hold),
            (gate, gate_pin, "new:" + hold)]))
    return sorted(options)


def id_options(design, ident, free):
    options = []
    term_point = design.position(ident["term_pin"][0])
    flop4 = design.position(ident["flop4"])
    for cluster in free.values():
        for kind, name in cluster.items():
            if kind == "nand2":
                point = design.position(name)
                cost = reach(design, point, ident["inverted"]) + reach(design, point, ident["term"]) + distance(point, flop4)
                options.append(("bit4", cost, name))
            if kind in HIGH_KINDS:
                options.append(("bit3", distance(design.position(name), term_point) + HIGH_KINDS[kind], name))
    return options


def choose(design, counters, ident, clusters):
    best = None
    for order in itertools.permutations(range(len(counters))):
        used = set()
        plan, total = [], 0.0

        def free():
            return {number: {kind: name for kind, name in cells.items() if name not in used}
                    for number, cells in clusters.items()}

        for index in order:
            options = counter_options(design, counters[index], free())
            cost, cells, connections = options[0]
            used.update(cells)
            total += cost
            plan.append((counters[index]["label"], cost, cells, connections))
        options = id_options(design, ident, free())
        nand = min((option for option in options if option[0] == "bit4"), key=lambda option: option[1])
        used.add(nand[2])
        constant = min((option for option in options if option[0] == "bit3" and option[2] not in used),
                       key=lambda option: option[1])
        total += nand[1] + constant[1]
        if best is None or total < best[0]:
            best = (total, plan, nand, constant)
    return best


# -----------------------------------------------------------------------------
# Report and plan
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="spare-cell plan of revision A1")
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    design = Design(args.netlist, args.def_file, liberty_functions(args.liberty_dir), lef_sizes(args.lef))
    counters = [analyse_counter(design, label, register, gate)
                for label, (register, gate) in ERROR_COUNTERS.items()]
    ident = analyse_id(design)
    clusters = spares(design)
    if not clusters:
        sys.exit("a1_plan: the netlist has no free spare cells")
    total, plan, nand, constant = choose(design, counters, ident, clusters)

    lines = []
    lines.append("Revision A1 spare plan, read from the routed derivative top")
    lines.append("")
    lines.append(f"{'counter':12} {'carry (NAND q[14:0])':22} {'q[15] (QN)':12} {'event (QN)':12} {'enable gate':14} spares (um of wire, estimated)")
    for counter, (label, cost, cells, _) in zip(sorted(counters, key=lambda c: c["label"]),
                                              sorted(plan, key=lambda p: p[0])):
        lines.append(f"{label:12} {counter['carry']:22} {counter['top_bit']:12} {counter['event']:12} "
                     f"{counter['enable_gate'] + '/' + counter['event_pin']:14} {' '.join(cells)} ({cost:.1f})")
    lines.append("")
    lines.append(f"ID: address-0 term {ident['term']}, held out of bit 3 at {ident['term_pin'][0]}/{ident['term_pin'][1]} "
                 f"by {constant[2]} ({constant[1]:.1f} um); bit 4 by {nand[2]} replacing {ident['inverter']} "
                 f"({nand[1]:.1f} um)")
    kinds = {}
    for _, _, cells, _ in plan:
        for cell in cells:
            kinds[SPARE.match(cell).group(2)] = kinds.get(SPARE.match(cell).group(2), 0) + 1
    for cell in (nand[2], constant[2]):
        kinds[SPARE.match(cell).group(2)] = kinds.get(SPARE.match(cell).group(2), 0) + 1
    lines.append("spares by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    lines.append(f"estimated new wire: {total:.1f} um (Manhattan, cell centres)")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(args.plan, "w") as handle:
        for label, cost, cells, connections in plan:
            handle.write(f"# {label}\n")
            for cell in cells:
                handle.write(f"spare {cell}\n")
            for name, pin, net in connections:
                handle.write(f"connect {{{name}}} {pin} {{{net}}}\n")
        handle.write("# ID\n")
        handle.write(f"spare {nand[2]}\nspare {constant[2]}\n")
        output = "Y"
        handle.write(f"connect {{{constant[2]}}} {output} {{new:eco_a1_id_high}}\n")
        handle.write(f"connect {{{ident['term_pin'][0]}}} {ident['term_pin'][1]} {{new:eco_a1_id_high}}\n")
        handle.write(f"connect {{{nand[2]}}} A {{{ident['inverted']}}}\n")
        handle.write(f"connect {{{nand[2]}}} B {{{ident['term']}}}\n")
        handle.write(f"connect {{{nand[2]}}} Y {{new:eco_a1_id_bit4}}\n")
        handle.write(f"connect {{{ident['flop4']}}} D {{new:eco_a1_id_bit4}}\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
