# =============================================================================
# thp_model.py -- bit-exact reference model of thp_top
# =============================================================================

LANES        = 4
TAPS         = 26
PHASES       = 2
EMPHASIS     = 4
TABLE_WORDS  = 256
FRACTION     = 6
LOOP_BITS    = 14
SWAP_LEAD    = 64
SWAP_REACH   = 32767
SWAP_CLOSED  = 12
COUNTER_BITS = 16
BLOCK_ID     = 0x7448
BLOCK_ID_A1  = 0x7450

OP_TABLE_LO  = 0x1
OP_TABLE_HI  = 0x2
OP_PRE_TAP   = 0x3
OP_EQ_TAP    = 0x4
OP_SWAP      = 0x5

REG_ID           = 0x00
REG_SCRATCH      = 0x01
REG_SYMBOL_COUNT = 0x02
REG_SWAP_PENDING = 0x03
REG_BAD_OPCODE   = 0x04
REG_SWAPS        = 0x10
REG_REJECTED     = 0x14

# Message bits that no field names, per opcode
SPARE_BITS = {
    OP_TABLE_LO: 0x00030000,
    OP_TABLE_HI: 0x00030000,
    OP_PRE_TAP:  0x03E0FC00,
    OP_EQ_TAP:   0x03F8FF00,
    OP_SWAP:     0x03FF0000,
}


class UndefinedTableWord(Exception):
    pass


# =============================================================================
# Bit helpers
# =============================================================================

def wrap(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value = wrap(value, bits)
    return value - (1 << bits) if value >> (bits - 1) else value


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def count_up(value):
    return wrap(value + 1, COUNTER_BITS)


def count_held(value):
    """An error counter of the derivative's revision A1, which holds at its top."""
    return min(value + 1, (1 << COUNTER_BITS) - 1)


# =============================================================================
# Mapping and training
# =============================================================================

def gray_decode(symbol):
    return symbol ^ (symbol >> 1) ^ (symbol >> 2) ^ (symbol >> 3)


def gray_encode(index):
    return index ^ (index >> 1)


def level_code(index):
    return 8 * (2 * index - 15)


def training_seed(port):
    return 0x7FF - port


def training_step(state):
    """Return the training bit and the next generator state."""
    bit = field(state, 10, 10)
    feedback = bit ^ field(state, 8, 8)
    return bit, wrap(state << 1, 11) | feedback


def region(sample):
    return field(sample, 7, 6)


# =============================================================================
# Precoder loop and equalizer arithmetic
# =============================================================================

def loop_value(level, history, feedback, correction, bias=0):
    """v[n] of one data symbol as 14 bits, with bias added to P[n].

    history[0] is y[n-1], feedback[k] is b_k and correction is the
    signed byte already selected by region.
    """
    prepared = (level << FRACTION) + bias
    for k in range(2, TAPS + 1):
        prepared += feedback[k] * history[k - 1]
    prepared = wrap(prepared, LOOP_BITS)

    return wrap(prepared + feedback[1] * history[0] + (correction << 2), LOOP_BITS)


def loop_step(level, history, feedback, correction, rounding=False):
    """One data symbol of the precoder loop, returning y[n]."""
    bias = 1 << (FRACTION - 1) if rounding else 0
    return signed(loop_value(level, history, feedback, correction, bias) >> FRACTION, 8)


def quantization_error(sample, value):
    """y[n] minus v[n] / 64 in 1/64 of an output step, modulo 256 steps.

    value is v[n] without the rounding term, so truncation gives -63 to 0
    and rounding half up gives -31 to +32.
    """
    return signed((sample << FRACTION) - value, LOOP_BITS)


def emphasis_step(coefficients, samples):
    """One phase of the equalizer. Return the sample and the unsaturated q."""
    accumulator = sum(e * y for e, y in zip(coefficients, samples))
    quotient = accumulator >> FRACTION
    return max(-128, min(127, quotient)), quotient


# =============================================================================
# Messages
# =============================================================================

def message(opcode, lane, body, spare=0):
    return (opcode << 28) | (lane << 26) | body | (spare & SPARE_BITS.get(opcode, 0))


def table_lo(lane, address, data, spare=0):
    return message(OP_TABLE_LO, lane, (address << 18) | wrap(data, 16), spare)


def table_hi(lane, address, data, spare=0):
    return message(OP_TABLE_HI, lane, (address << 18) | wrap(data, 16), spare)


def pre_tap(lane, tap, value, spare=0):
    return message(OP_PRE_TAP, lane, (wrap(tap, 5) << 16) | wrap(value, 10), spare)


def eq_tap(lane, phase, tap, value, spare=0):
    return message(OP_EQ_TAP, lane, (phase << 18) | (tap << 16) | wrap(value, 8), spare)


def swap(lane, index, spare=0):
    return message(OP_SWAP, lane, wrap(index, 16), spare)


# =============================================================================
# One port
# =============================================================================

class Lane:
    """Mapper, training generator, precoder, equalizer and swap state of a port.

    skew delays the bank change of one part ("table", "feedback" or
    "emphasis") by a number of symbols, at every swap or only at the swap
    symbols listed in skew_at. It exists only to show that a case sees a
    swap placed one symbol off.
    """

    def __init__(self, port, rounding=False, skew=None, skew_at=None):
        self.port = port
        self.rounding = rounding
        self.skew = skew or {}
        self.skew_at = skew_at
        self.tables = [[None] * TABLE_WORDS for _ in range(2)]
        self.reset()

    def reset(self):
        self.feedback = [[0] * (TAPS + 1) for _ in range(2)]
        self.emphasis = [[[64, 0, 0, 0], [64, 0, 0, 0]] for _ in range(2)]
        self.loaded = [False, False]
        self.flips = []
        self.swap_cycle = None
        self.state = training_seed(self.port)
        self.history = [0] * TAPS
        self.previous_index = 0
        self.pending_low = None
        self.swaps = 0
        self.rejected = 0
        self.last = None
        self.value = None

    # Banks

    def delay(self, flip, part):
        if self.skew_at is not None and flip not in self.skew_at:
            return 0
        return self.skew.get(part, 0)

    def bank(self, cycle, part=None):
        return sum(1 for flip in self.flips if flip + self.delay(flip, part) <= cycle) & 1

    def shadow(self, cycle):
        return 1 - self.bank(cycle)

    def pending(self, cycle):
        if self.swap_cycle is not None and cycle > self.swap_cycle + SWAP_CLOSED:
            self.swap_cycle = None
        return self.swap_cycle is not None

    # Messages

    def accept(self, opcode, word, cycle):
        """Apply one message for this lane. Return False if it is rejected."""
        shadow = self.shadow(cycle)

        if opcode == OP_TABLE_LO:
            self.pending_low = (field(word, 25, 18), field(word, 15, 0))
            return True

        if opcode == OP_TABLE_HI:
            address = field(word, 25, 18)
            if self.pending_low is None or self.pending_low[0] != address:
                return False
            self.tables[shadow][address] = (field(word, 15, 0) << 16) | self.pending_low[1]
            self.loaded[shadow] = True
            self.pending_low = None
            return True

        if opcode == OP_PRE_TAP:
            tap = field(word, 20, 16)
            if not 1 <= tap <= TAPS:
                return False
            self.feedback[shadow][tap] = signed(field(word, 9, 0), 10)
            return True

        if opcode == OP_EQ_TAP:
            phase = field(word, 18, 18)
            tap = field(word, 17, 16)
            self.emphasis[shadow][phase][tap] = signed(field(word, 7, 0), 8)
            return True

        # SWAP
        lead = wrap(field(word, 15, 0) - cycle, COUNTER_BITS)
        if not SWAP_LEAD <= lead <= SWAP_REACH:
            return False
        self.swap_cycle = cycle + lead
        self.flips.append(self.swap_cycle)
        self.swaps = count_up(self.swaps)
        return True

    # Datapath

    def map(self, symbol, training):
        if not training:
            return gray_decode(symbol)
        bit, self.state = training_step(self.state)
        return 15 if bit else 0

    def correction(self, cycle, index):
        bank = self.bank(cycle, "table")
        if not self.loaded[bank]:
            return 0
        address = (index << 4) | self.previous_index
        word = self.tables[bank][address]
        if word is None:
            raise UndefinedTableWord(
                f"port {self.port} cycle {cycle} reads unwritten word {address:#04x} of bank {bank}")
        return signed(word >> (8 * region(self.history[0])), 8)

    def precode(self, cycle, index, training):
        level = level_code(index)
        self.value = None
        if training:
            return level
        feedback = self.feedback[self.bank(cycle, "feedback")]
        correction = self.correction(cycle, index)
        self.value = loop_value(level, self.history, feedback, correction)
        return loop_step(level, self.history, feedback, correction, self.rounding)

    def transmit(self, cycle, symbol, training):
        """Return both phases of this port's samples for one symbol."""
        index = self.map(symbol, training)
        sample = self.precode(cycle, index, training)
        self.history = [sample] + self.history[:-1]
        self.previous_index = index

        coefficients = self.emphasis[self.bank(cycle, "emphasis")]
        phases = [emphasis_step(coefficients[h], self.history[:EMPHASIS]) for h in range(PHASES)]
        self.last = (sample, index, training, [q for _, q in phases])
        return [d for d, _ in phases]


# =============================================================================
# thp_top at the pins, one row a symbol
# =============================================================================

class ThpModel:
    """a1 selects the derivative's metal revision A1: its own ID and error
    counters that hold at 0xFFFF."""

    def __init__(self, rounding=False, skew=None, skew_at=None, a1=False):
        self.lanes = [Lane(port, rounding, skew, skew_at) for port in range(LANES)]
        self.a1 = a1
        self.reset()

    def count_error(self, value):
        return count_held(value) if self.a1 else count_up(value)

    def reset(self):
        """dsp domain reset. Table contents survive, and bank 0 is active after it."""
        for lane in self.lanes:
            lane.reset()
        self.cycle = 0
        self.bad_opcode = 0
        self.scratch = 0
        self.outcome = None

    @property
    def symbol_index(self):
        return wrap(self.cycle, COUNTER_BITS)

    def handle(self, word):
        opcode = field(word, 31, 28)
        if opcode not in SPARE_BITS:
            self.bad_opcode = self.count_error(self.bad_opcode)
            return "bad_opcode"

        lane = self.lanes[field(word, 27, 26)]
        if lane.pending(self.cycle) or not lane.accept(opcode, word, self.cycle):
            lane.rejected = self.count_error(lane.rejected)
            return "rejected"
        return "accepted"

    def step(self, pcs_symbol, pcs_training, bc_valid=0, bc_data=0):
        """Capture one row of inputs and return dac_sample for its symbol."""
        for lane in self.lanes:
            lane.pending(self.cycle)

        # bc_ready is still low at the edge that leaves reset
        self.outcome = None
        if bc_valid and self.cycle > 0:
            self.outcome = self.handle(bc_data)

        dac_sample = 0
        for port, lane in enumerate(self.lanes):
            symbol = field(pcs_symbol, 4 * port + 3, 4 * port)
            training = field(pcs_training, port, port)
            phases = lane.transmit(self.cycle, symbol, training)
            for phase, sample in enumerate(phases):
                dac_sample |= wrap(sample, 8) << (16 * port + 8 * phase)

        self.cycle += 1
        return dac_sample

    # Register file

    def read_register(self, address):
        """Return the register value, or None for an unmapped address."""
        values = {
            REG_ID:           BLOCK_ID_A1 if self.a1 else BLOCK_ID,
            REG_SCRATCH:      self.scratch,
            REG_SYMBOL_COUNT: self.symbol_index,
            REG_SWAP_PENDING: sum(lane.pending(self.cycle) << p for p, lane in enumerate(self.lanes)),
            REG_BAD_OPCODE:   self.bad_opcode,
        }
        for port, lane in enumerate(self.lanes):
            values[REG_SWAPS + port] = lane.swaps
            values[REG_REJECTED + port] = lane.rejected
        return values.get(address)

    def write_register(self, address, value):
        """Return False for an unmapped or read-only address."""
        if address != REG_SCRATCH:
            return False
        self.scratch = wrap(value, 16)
        return True
