#!/usr/bin/env python3
# =============================================================================
# gen_cases.py -- writes the testbench cases from the model
# =============================================================================

import argparse
import copy
import random
import sys
from collections import Counter
from itertools import cycle
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import thp_model as thp

LANES        = thp.LANES
CASE_FOLDER  = Path(__file__).resolve().parents[1] / "tests" / "cases"
MIN_ROWS     = 1000
MAX_ROWS     = 6000
MAX_TOTAL    = 40000
TRAIN        = "train"
REGISTERS    = [thp.REG_ID, thp.REG_SCRATCH, thp.REG_SWAP_PENDING, thp.REG_BAD_OPCODE] \
             + [thp.REG_SWAPS + p for p in range(LANES)] \
             + [thp.REG_REJECTED + p for p in range(LANES)]

# Sample values on both sides of every region boundary
BOUNDARIES   = [0, 63, 64, 127, -128, -65, -64, -1]

# Mean quantization error of uniform fractions, in LSB, and how far the
# quantization case may lie from it
TRUNCATION_MEAN   = -63 / 128
ROUNDING_MEAN     = 1 / 128
MEAN_SPREAD       = 0.01
QUANTIZATION_ROWS = 4000

# Committed case sets of the patched revisions, by folder under CASE_FOLDER
REVISION_SETS = {
    "rounding":    {"rounding": True,  "a1": False},
    "a1":          {"rounding": False, "a1": True},
    "a1_rounding": {"rounding": True,  "a1": True},
}


class CaseError(Exception):
    pass


# =============================================================================
# Coefficient sets
# =============================================================================

class CoefficientSet:
    """Table words, feedback taps b_1..b_26 and equalizer taps of one lane."""

    def __init__(self, table=None, feedback=None, emphasis=None):
        self.table = table or {}
        self.feedback = feedback or {}
        self.emphasis = emphasis or {}

    def messages(self, lane, rng, spare=None):
        """All writes of the set, in random order, each table word as LO then HI."""
        spare = spare or (lambda: 0)
        items = []
        for address, word in self.table.items():
            items.append([thp.table_lo(lane, address, word, spare()),
                          thp.table_hi(lane, address, word >> 16, spare())])
        for tap, value in self.feedback.items():
            items.append([thp.pre_tap(lane, tap, value, spare())])
        for (phase, tap), value in self.emphasis.items():
            items.append([thp.eq_tap(lane, phase, tap, value, spare())])
        rng.shuffle(items)
        return [word for item in items for word in item]

    def updated(self, other):
        return CoefficientSet({**self.table, **other.table},
                              {**self.feedback, **other.feedback},
                              {**self.emphasis, **other.emphasis})


def random_table(rng):
    return {address: rng.getrandbits(32) for address in range(thp.TABLE_WORDS)}


def random_feedback(rng, strong=False):
    if strong:
        return {k: rng.randint(-512, 511) for k in range(1, thp.TAPS + 1)}
    taps = {1: rng.randint(-160, 160), 2: rng.randint(-64, 64)}
    for k in range(3, thp.TAPS + 1):
        taps[k] = rng.randint(-24, 24)
    return taps


def random_emphasis(rng, strong=False):
    taps = {}
    for phase in range(thp.PHASES):
        for tap in range(thp.EMPHASIS):
            if strong:
                taps[phase, tap] = rng.randint(-128, 127)
            elif tap == 0:
                taps[phase, tap] = rng.randint(40, 96)
            else:
                taps[phase, tap] = rng.randint(-20, 20)
    return taps


def random_set(rng, strong=False, table=True):
    return CoefficientSet(random_table(rng) if table else {},
                          random_feedback(rng, strong),
                          random_emphasis(rng, strong))


def interleave(*lists):
    """Merge message lists one message at a time."""
    merged = []
    for position in range(max(len(items) for items in lists)):
        merged.extend(items[position] for items in lists if position < len(items))
    return merged


def de_bruijn():
    """257 level indices whose neighbour pairs cover every table address."""
    sequence = []
    digits = [0, 0, 0]

    def extend(t, p):
        if t > 2:
            if 2 % p == 0:
                sequence.extend(digits[1:p + 1])
            return
        digits[t] = digits[t - p]
        extend(t + 1, p)
        for value in range(digits[t - p] + 1, 16):
            digits[t] = value
            extend(t + 1, t)

    extend(1, 1)
    return sequence + sequence[:1]


# =============================================================================
# Case builder
# =============================================================================

class Case:
    """Rows of one case, stepped through the model as they are added.

    plan[port][row] forces a level index, or TRAIN for a training symbol.
    Rows with no plan carry random data.
    """

    def __init__(self, name, seed, spare=False):
        self.name = name
        self.random = random.Random(seed)
        self.model = thp.ThpModel()
        self.spare = spare
        self.plan = [{} for _ in range(LANES)]
        self.stimulus = []
        self.expected = []
        self.swap_rows = []
        self.coverage = Counter()
        self.half_row = None
        self.errors = {}

    @property
    def row(self):
        return len(self.stimulus)

    def spare_bits(self):
        return self.random.getrandbits(32) if self.spare else 0

    # Rows

    def symbol(self, port):
        entry = self.plan[port].get(self.row)
        if entry == TRAIN:
            return self.random.randrange(16), 1
        if entry is None:
            entry = self.random.randrange(16)
        return thp.gray_encode(entry), 0

    def step(self, message=None, outcome=None):
        pcs_symbol = 0
        pcs_training = 0
        for port in range(LANES):
            symbol, training = self.symbol(port)
            pcs_symbol |= symbol << (4 * port)
            pcs_training |= training << port

        valid = int(message is not None)
        data = message if valid else self.random.getrandbits(32)
        if valid and self.row == 0:
            raise CaseError(f"{self.name}: a message in row 0 is never taken")

        try:
            dac_sample = self.model.step(pcs_symbol, pcs_training, valid, data)
        except thp.UndefinedTableWord as error:
            raise CaseError(f"{self.name} row {self.row}: {error}") from None
        if outcome is not None and self.model.outcome != outcome:
            raise CaseError(f"{self.name} row {self.row}: message {data:08x} "
                            f"{self.model.outcome}, expected {outcome}")

        self.record_coverage()
        self.stimulus.append((pcs_symbol << 40) | (pcs_training << 36) | (valid << 32) | data)
        self.expected.append(dac_sample)

    def record_coverage(self):
        for lane in self.model.lanes:
            _, _, training, quotients = lane.last
            if not training and lane.history[1] in BOUNDARIES:
                self.coverage["after", lane.history[1]] += 1
            for quotient in quotients:
                if quotient > 127:
                    self.coverage["saturated high"] += 1
                if quotient < -128:
                    self.coverage["saturated low"] += 1
        if self.model.outcome:
            self.coverage[self.model.outcome] += 1

    def idle(self, count):
        for _ in range(count):
            self.step()

    def send(self, messages, outcome="accepted"):
        for word in messages:
            self.step(word, outcome)

    def swap(self, lane, lead=thp.SWAP_LEAD, outcome="accepted"):
        index = thp.wrap(self.row + lead, 16)
        if outcome == "accepted":
            self.swap_rows.append((lane, self.row + lead))
        self.step(thp.swap(lane, index, self.spare_bits()), outcome)
        return self.row - 1 + lead

    def pending(self, lane):
        return self.model.lanes[lane].pending(self.model.cycle)

    def settle(self):
        while any(self.pending(lane) for lane in range(LANES)):
            self.step()

    def load(self, sets):
        """Write several lanes' sets, interleaved message by message."""
        lists = [chosen.messages(lane, self.random, self.spare_bits) for lane, chosen in sets.items()]
        self.send(interleave(*lists))

    def force(self, port, row, indices):
        for offset, index in enumerate(indices):
            self.plan[port][row + offset] = index

    # Checks on the builder's own intent

    def check_active(self, lane, expected):
        """The lane's live bank must hold exactly the given set."""
        model_lane = self.model.lanes[lane]
        bank = model_lane.bank(self.model.cycle)
        table = model_lane.tables[bank]
        for address, word in expected.table.items():
            if table[address] != word:
                raise CaseError(f"{self.name}: lane {lane} word {address:#04x} is "
                                f"{table[address]}, expected {word:#010x}")
        for tap, value in expected.feedback.items():
            if model_lane.feedback[bank][tap] != value:
                raise CaseError(f"{self.name}: lane {lane} b_{tap} differs")
        for (phase, tap), value in expected.emphasis.items():
            if model_lane.emphasis[bank][phase][tap] != value:
                raise CaseError(f"{self.name}: lane {lane} e_{phase},{tap} differs")

    def finish(self):
        self.settle()
        if not MIN_ROWS <= self.row <= MAX_ROWS:
            raise CaseError(f"{self.name}: {self.row} rows")
        return self

    def registers(self):
        return [(address, self.model.read_register(address)) for address in REGISTERS]


# =============================================================================
# Cases
# =============================================================================

def plain_data():
    case = Case("plain_data", seed=101)
    rng = case.random
    sets = {lane: random_set(rng, strong=(lane == 3)) for lane in range(LANES)}

    case.idle(1)
    case.load(sets)
    for lane, lead in enumerate([64, 100, 64, 300]):
        case.swap(lane, lead)
    case.settle()
    for lane in range(LANES):
        case.check_active(lane, sets[lane])

    # every table address on every port, then random data
    sequence = de_bruijn()
    for port in range(LANES):
        rotation = 61 * port
        case.force(port, case.row, sequence[rotation:] + sequence[1:rotation + 1])
    case.idle(len(sequence) + 1200)
    return case.finish()


def training_modes():
    case = Case("training_modes", seed=202)
    rng = case.random

    # training segments on every port from row 0
    for port in range(LANES):
        row = 0
        length = 5 + 7 * port
        while row < 4400:
            case.force(port, row, [TRAIN] * length)
            row += length + rng.choice([1, 2, 30, 150, 400])
            length = rng.choice([1, 1, 3, 20, 120, 300])

    sets = {lane: random_set(rng) for lane in range(LANES)}
    case.idle(1)
    case.load(sets)
    for lane in range(LANES):
        case.swap(lane, 64 + 16 * lane)
    case.settle()
    case.idle(400)

    # lane 2 swaps to taps only while in training, so its corrections go off
    second = random_set(rng, table=False)
    case.load({2: second})
    swap_row = case.swap(2, 200)
    case.force(2, swap_row - 3, [TRAIN] * 7)
    case.settle()
    case.check_active(2, second)
    case.idle(600)
    return case.finish()


def swap_traffic():
    case = Case("swap_traffic", seed=303)
    rng = case.random
    first = {lane: random_set(rng, strong=(lane == 1)) for lane in range(LANES)}
    second = random_set(rng)
    table = first[0].table

    case.idle(1)
    lane0 = first[0].messages(0, rng)
    last = [thp.table_lo(0, 0x5A, table[0x5A]), thp.table_hi(0, 0x5A, table[0x5A] >> 16),
            thp.pre_tap(0, 1, first[0].feedback[1]), thp.eq_tap(0, 1, 3, first[0].emphasis[1, 3]),
            thp.table_lo(0, 0xAA, table[0xAA]), thp.table_hi(0, 0xAA, table[0xAA] >> 16)]
    lane0 = [m for m in lane0 if m not in last]
    lists = [first[lane].messages(lane, rng) for lane in (1, 2, 3)]
    case.send(interleave(lane0, *lists))
    for lane in (1, 2, 3):
        case.swap(lane, 64)

    # final writes in the rows just before a SWAP at exactly D
    case.send(last)
    swap_row = case.swap(0, 64)
    case.send([thp.table_lo(0, 0x55, 0x1234), thp.table_hi(0, 0x55, 0x5678),
               thp.pre_tap(0, 1, 99), thp.eq_tap(0, 0, 0, 17)], "rejected")

    # the swap symbol and its neighbours read the word written last
    case.force(0, swap_row - 2, [10, 10, 10, 5])
    case.idle(swap_row + 12 - case.row)
    case.send([thp.eq_tap(0, 0, 0, 17)], "rejected")
    for lane in range(LANES):
        case.check_active(lane, first[lane])

    # second set under traffic, from the first row the lane is open again
    lane0 = second.messages(0, rng)
    last = [thp.table_lo(0, 0x33, second.table[0x33]), thp.table_hi(0, 0x33, second.table[0x33] >> 16)]
    lane0 = [m for m in lane0 if m not in last]
    filler = [thp.eq_tap(lane, 1, 1, rng.randint(-8, 8)) for lane in (1, 2, 3) for _ in range(60)]
    case.send(interleave(lane0, filler))
    case.send(last)
    swap_row = case.swap(0, 64)
    case.force(0, swap_row - 2, [3, 3, 3, 3])
    case.send([thp.pre_tap(0, 2, 5)], "rejected")
    case.settle()
    case.check_active(0, second)
    case.idle(500)
    return case.finish()


def swap_window():
    case = Case("swap_window", seed=404)
    rng = case.random
    first = random_set(rng)
    second = random_set(rng)
    partial = CoefficientSet({a: rng.getrandbits(32) for a in rng.sample(range(256), 24)},
                             {1: rng.randint(-160, 160), 7: 31, 26: -32},
                             {(0, 0): 80, (1, 2): -17})
    others = {lane: random_set(rng, table=False) for lane in (1, 2, 3)}

    case.idle(1)
    case.load({0: first, **others})
    case.swap(0, 63, "rejected")
    case.swap(0, 0, "rejected")
    case.swap(0, 65535, "rejected")
    case.swap(0, 32768, "rejected")
    case.swap(0, 50000, "rejected")
    case.swap(0, 64)
    case.swap(0, 64, "rejected")
    case.idle(30)
    case.swap(0, 200, "rejected")
    for lane in (1, 2, 3):
        case.swap(lane, 64)
    case.settle()
    case.check_active(0, first)
    case.idle(100)

    case.load({0: second})
    case.swap(0, 64)
    case.settle()
    case.check_active(0, second)
    case.idle(100)

    # a partial update lands on the set before last
    case.load({0: partial})
    case.swap(0, 64)
    case.settle()
    case.check_active(0, first.updated(partial))
    case.force(0, case.row, de_bruijn())
    case.idle(400)

    # back-to-back swaps with no writes between them
    swap_row = case.swap(0, 64)
    case.idle(swap_row + 13 - case.row)
    case.check_active(0, second)
    case.swap(0, 64)
    case.settle()
    case.check_active(0, first.updated(partial))
    case.idle(300)
    return case.finish()


def lane_independence():
    case = Case("lane_independence", seed=505, spare=True)
    rng = case.random
    sets = {lane: random_set(rng, table=False) for lane in range(LANES)}

    case.idle(1)
    case.load(sets)

    # lanes 0, 1 and 2 swap at near or equal indices, lane 3 keeps writing
    swap_row = case.swap(0, 100)
    case.swap(1, 100)
    case.swap(2, 98)
    third = random_set(rng, table=False)
    writes = third.messages(3, rng, case.spare_bits)
    closed = [thp.pre_tap(lane, 3, 1, case.spare_bits()) for lane in (0, 1, 2)]
    for accepted, rejected in zip(writes, cycle(closed)):
        case.send([accepted])
        case.send([rejected], "rejected")
    case.swap(3, 64)
    case.idle(swap_row + 11 - case.row)
    case.send([thp.eq_tap(2, 0, 1, 3), thp.eq_tap(0, 0, 1, 3)], "rejected")
    case.send([thp.eq_tap(0, 0, 1, 3), thp.eq_tap(1, 0, 1, 3)])
    case.settle()
    for lane in (0, 1, 2):
        case.check_active(lane, sets[lane])
    case.check_active(3, third)
    case.idle(200)

    # lane 1 swaps one symbol ahead of lane 0 while lane 0 pends
    again = {lane: random_set(rng, table=False) for lane in (0, 1)}
    case.load(again)
    case.swap(0, 80)
    case.swap(1, 78)
    case.send([thp.pre_tap(0, 4, 2)], "rejected")
    case.send([thp.pre_tap(2, 4, 2)])
    case.settle()
    case.check_active(0, again[0])
    case.check_active(1, again[1])
    case.idle(1300 - case.row)
    return case.finish()


def message_errors():
    case = Case("message_errors", seed=606, spare=True)
    rng = case.random
    spare = case.spare_bits
    table = random_set(rng)
    taps = {lane: random_set(rng, strong=True, table=False) for lane in (1, 2, 3)}

    case.idle(1)
    case.send([thp.eq_tap(3, 1, 2, -3, spare())])
    case.send([thp.table_hi(0, 0x05, 0x1111, spare())], "rejected")
    for opcode in [0x0, 0x6, 0x7, 0x8, 0x9, 0xA, 0xB, 0xC, 0xD, 0xE, 0xF]:
        case.send([(opcode << 28) | rng.getrandbits(28)], "bad_opcode")
    case.send([thp.pre_tap(1, tap, 7, spare()) for tap in (0, 27, 31)], "rejected")

    # tricky pairings of the two halves, mixed with other lanes
    def word(address, half):
        return table.table[address] >> (16 * half)

    a, b, c, d, e = 0x12, 0x34, 0x56, 0x78, 0x9A
    case.send([thp.table_lo(0, a, ~word(a, 0), spare()),
               thp.pre_tap(2, 1, 5, spare()),
               thp.table_lo(0, a, word(a, 0), spare()),
               thp.table_hi(0, a, word(a, 1), spare()),
               thp.table_lo(0, b, word(b, 0), spare())])
    case.send([thp.table_hi(0, c, 0xDEAD, spare())], "rejected")
    case.send([thp.table_lo(1, b, 0xBEEF, spare()),
               thp.table_hi(0, b, word(b, 1), spare()),
               thp.table_lo(0, d, 0x0F0F, spare()),
               thp.table_lo(0, c, word(c, 0), spare())])
    case.send([thp.table_hi(0, d, 0xF0F0, spare())], "rejected")
    case.send([thp.table_hi(0, c, word(c, 1), spare()),
               thp.table_lo(0, e, word(e, 0), spare()),
               thp.table_hi(0, e, word(e, 1), spare())])
    case.send([thp.table_hi(0, e, ~word(e, 1), spare()),
               thp.table_hi(2, b, 0x5A5A, spare())], "rejected")

    rest = CoefficientSet({k: v for k, v in table.table.items() if k not in (a, b, c, e)},
                          table.feedback, table.emphasis)
    case.load({0: rest, **taps})
    for lane in range(LANES):
        case.swap(lane, 64 + lane)
    case.settle()
    case.check_active(0, table)
    case.check_active(1, taps[1])

    sequence = de_bruijn()
    case.force(0, case.row, sequence + sequence[::-1])
    case.idle(2 * len(sequence) + 200)
    return case.finish()


def saturation_regions():
    """Feedback taps stay 0, so y[n] = x[n] + floor(c / 16) exactly.

    Each level index next to a boundary value gets one correction for every
    region and previous index, so a target sample can be steered to. The
    other indices keep random words, so the region of the sample before
    them shows.
    """
    case = Case("saturation_regions", seed=707)
    rng = case.random

    target = {value: (value + 128) // 16 for value in BOUNDARIES}
    offsets = {target[v]: v - thp.level_code(target[v]) for v in BOUNDARIES}
    free = [i for i in range(16) if i not in offsets]

    sets = {}
    for lane in range(LANES):
        table = random_table(rng)
        for address in range(thp.TABLE_WORDS):
            index = address >> 4
            if index in offsets:
                table[address] = sum(((16 * offsets[index] + rng.randrange(8)) & 0xFF) << (8 * r)
                                     for r in range(4))
        sets[lane] = CoefficientSet(table)
    sets[2].emphasis = {(0, j): 127 for j in range(4)} | {(1, j): -128 for j in range(4)}
    sets[3].emphasis = {(0, 0): 127, (0, 1): -128, (0, 2): 127, (0, 3): -128}
    sets[3].emphasis |= {(1, j): rng.randint(-128, 127) for j in range(4)}

    case.idle(1)
    case.load(sets)
    for lane in range(LANES):
        case.swap(lane, 64)
    case.settle()
    for lane in range(LANES):
        case.check_active(lane, sets[lane])

    # steer every port through boundary values and long runs at the rails
    start = case.row
    longest = 0
    for port in range(LANES):
        steps = []
        for _ in range(16):
            values = BOUNDARIES[:]
            rng.shuffle(values)
            for value in values:
                steps += [target[value], rng.choice(free)]
            steps += [target[63], target[64], rng.choice(free), target[-65], target[-64], rng.choice(free)]
            steps += [target[-1], target[0], rng.choice(free), target[127], target[-128], rng.choice(free)]
            steps += [target[127]] * rng.randint(3, 8) + [target[-128]] * rng.randint(3, 8)
            steps += [rng.randrange(16) for _ in range(rng.randint(2, 12))]
        case.force(port, start, steps)
        longest = max(longest, len(steps))
    case.idle(longest + 100)

    for value in BOUNDARIES:
        if case.coverage["after", value] < 40:
            raise CaseError(f"{case.name}: boundary {value} seen {case.coverage['after', value]} times")
    for direction in ("saturated high", "saturated low"):
        if case.coverage[direction] < 40:
            raise CaseError(f"{case.name}: {direction} {case.coverage[direction]} times")
    return case.finish()


def quantization():
    """Half-step samples on port 0, then random taps and data on every port.

    The equalizer keeps its reset identity throughout, so the DAC codes are
    the precoded samples themselves.
    """
    case = Case("quantization", seed=808)
    rng = case.random
    half_step = {(high << 4) | low: 0x08080808 for high in (7, 8) for low in (7, 8)}
    taps = {lane: CoefficientSet(feedback=random_feedback(rng)) for lane in range(LANES)}

    case.idle(1)
    case.load({0: CoefficientSet(half_step), 1: taps[1], 2: taps[2], 3: taps[3]})
    half_row = case.swap(0, 64)
    for lane in (1, 2, 3):
        case.swap(lane, 64)

    # levels +1 and -1 with a correction of half a step, taps still zero
    levels = [8, 7] * 100
    case.force(0, half_row - 1, levels)
    case.settle()
    case.load({0: taps[0]})
    taps_row = case.swap(0, 64)
    if taps_row >= half_row - 1 + len(levels):
        raise CaseError(f"{case.name}: the half-step run ends before row {taps_row}")
    for row in range(taps_row, half_row - 1 + len(levels)):
        del case.plan[0][row]
    case.idle(QUANTIZATION_ROWS)
    case.finish()

    rounded = list(samples(case.stimulus, {"rounding": True}))
    for row in range(half_row, taps_row):
        if (rounded[row] & 0xFFFF) - (case.expected[row] & 0xFFFF) != 0x0101:
            raise CaseError(f"{case.name} row {row}: port 0 is {case.expected[row] & 0xFFFF:04x} "
                            f"truncated and {rounded[row] & 0xFFFF:04x} rounded")
    for rounding, expected in ((False, TRUNCATION_MEAN), (True, ROUNDING_MEAN)):
        mean, count = mean_error(case.stimulus, rounding)
        if count < QUANTIZATION_ROWS * LANES or abs(mean - expected) > MEAN_SPREAD:
            raise CaseError(f"{case.name}: mean error {mean:+.4f} LSB over {count} symbols, "
                            f"rounding {rounding}")
        case.errors[rounding] = mean, count
    case.half_row = half_row
    return case


CASES = [plain_data, training_modes, swap_traffic, swap_window,
         lane_independence, message_errors, saturation_regions, quantization]


# =============================================================================
# Quantization error
# =============================================================================

IDENTITY = [[64, 0, 0, 0], [64, 0, 0, 0]]


def counted(lane, cycle):
    """A data symbol that the feedback filter acts on, sent by an identity equalizer."""
    return (lane.value is not None
            and lane.emphasis[lane.bank(cycle, "emphasis")] == IDENTITY
            and any(lane.feedback[lane.bank(cycle, "feedback")][1:]))


def mean_error(stimulus, rounding):
    """Mean quantization error in LSB over the counted symbols, and their number."""
    model = thp.ThpModel(rounding=rounding)
    total = 0
    count = 0
    for word in stimulus:
        model.step(thp.field(word, 55, 40), thp.field(word, 39, 36),
                   thp.field(word, 32, 32), thp.field(word, 31, 0))
        for lane in model.lanes:
            if counted(lane, model.cycle - 1):
                total += thp.quantization_error(lane.history[0], lane.value)
                count += 1
    return (total / 64 / count if count else 0.0), count


# =============================================================================
# Mutant replay
# =============================================================================

PARTS = ["table", "feedback", "emphasis"]


def samples(stimulus, options, model=None):
    model = model or thp.ThpModel(**options)
    for word in stimulus:
        yield model.step(thp.field(word, 55, 40), thp.field(word, 39, 36),
                         thp.field(word, 32, 32), thp.field(word, 31, 0))


def revised(case, rounding=False, a1=False):
    """The case as another revision sees it: its samples and registers."""
    if not (rounding or a1):
        return case
    other = copy.copy(case)
    other.model = thp.ThpModel(rounding=rounding, a1=a1)
    other.expected = list(samples(case.stimulus, {}, other.model))
    return other


def departs(case, options, last_row=None):
    """True if a changed model departs from the case by last_row."""
    try:
        for row, dac_sample in enumerate(samples(case.stimulus, options)):
            if dac_sample != case.expected[row]:
                return True
            if last_row is not None and row >= last_row:
                return False
    except thp.UndefinedTableWord:
        return True
    return False


def mutant_report(case):
    """One line a swap: the parts whose bank change one symbol off is seen."""
    lines = [f"{case.name}: rounding {'seen' if departs(case, {'rounding': True}) else 'MISSED'}"]
    for swap_row in sorted({row for _, row in case.swap_rows}):
        lanes = ",".join(str(lane) for lane, row in case.swap_rows if row == swap_row)
        seen = []
        for part in PARTS:
            for delay in (-1, 1):
                options = {"skew": {part: delay}, "skew_at": {swap_row}}
                if departs(case, options, swap_row + 16):
                    seen.append(f"{part}{delay:+d}")
        lines.append(f"  swap row {swap_row:5d} lane {lanes:<5} seen: {' '.join(seen) or 'none'}")
    return lines


# =============================================================================
# Files
# =============================================================================

def case_files(case):
    length = len(case.stimulus)
    files = {
        f"{case.name}.len.hex":    f"{length:x}\n",
        f"{case.name}.stim.hex":   "".join(f"{word:014x}\n" for word in case.stimulus),
        f"{case.name}.expect.hex": "".join(f"{word:016x}\n" for word in case.expected),
        f"{case.name}.regs.hex":   "".join(f"{a:02x}\n{v:04x}\n" for a, v in case.registers()),
    }
    return files


def build(rounding=False, a1=False):
    cases = [make() for make in CASES]
    total = sum(case.row for case in cases)
    if total >= MAX_TOTAL:
        raise CaseError(f"{total} rows in all")
    return [revised(case, rounding, a1) for case in cases]


def set_files(cases):
    files = {"manifest.txt": "".join(f"{case.name}\n" for case in cases)}
    for case in cases:
        files.update(case_files(case))
    return files


def stale_files(files, folder):
    """Names that differ from the folder, or that the folder holds in excess."""
    stale = [name for name, text in files.items()
             if not (folder / name).is_file() or (folder / name).read_text() != text]
    stale += [path.name for path in sorted(folder.glob("*.hex")) if path.name not in files]
    return stale


def main():
    parser = argparse.ArgumentParser(description="Write or check the testbench cases.")
    parser.add_argument("--out", type=Path, default=CASE_FOLDER, help="case folder")
    parser.add_argument("--check", action="store_true", help="compare with the folder, write nothing")
    parser.add_argument("--rounding", action="store_true", help="expect the rounding revision")
    parser.add_argument("--a1", action="store_true", help="expect the derivative's metal revision A1")
    parser.add_argument("--mutants", action="store_true", help="replay each case on changed models")
    arguments = parser.parse_args()

    cases = build(arguments.rounding, arguments.a1)
    files = set_files(cases)

    print(f"{'case':<22}{'rows':>6}  {'accepted':>8}{'rejected':>9}{'bad op':>7}")
    for case in cases:
        counts = case.coverage
        print(f"{case.name:<22}{case.row:>6}  {counts['accepted']:>8}{counts['rejected']:>9}"
              f"{counts['bad_opcode']:>7}")
    print(f"{'total':<22}{sum(case.row for case in cases):>6}")

    for case in cases:
        if case.half_row is not None:
            row = case.half_row
            print(f"{case.name}: half-step samples from row {row}, port 0 codes "
                  f"{case.expected[row] & 0xFF:02x} (-7.5) and {case.expected[row + 1] & 0xFF:02x} (+8.5)")
        for rounding, (mean, count) in sorted(case.errors.items()):
            print(f"{case.name}: mean error {mean:+.4f} LSB {'rounded' if rounding else 'truncated'}, "
                  f"{count} symbols")

    if arguments.mutants:
        print()
        for case in cases:
            print("\n".join(mutant_report(case)))

    if arguments.check:
        stale = stale_files(files, arguments.out)
        for name in stale:
            print(f"differs: {arguments.out / name}")
        if stale:
            return 1
        print(f"{len(files)} files match {arguments.out}")
        return 0

    arguments.out.mkdir(parents=True, exist_ok=True)
    for name, text in files.items():
        (arguments.out / name).write_text(text)
    print(f"wrote {len(files)} files to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
