# =============================================================================
# thp_par_model.py -- reference model of thp_top_par, the parity derivative
# =============================================================================

from thp_model import (COUNTER_BITS, EMPHASIS, LANES, PHASES, TABLE_WORDS, Lane, ThpModel, emphasis_step,
                       field, wrap)

REG_PAR_CTRL   = 0x18
REG_PAR_STATUS = 0x1C
REG_PAR_COUNT  = 0x20

PAR_CHECK  = 0x0001
PAR_INVERT = 0x0002
PAR_ERROR  = 0x8000
COUNT_TOP  = (1 << COUNTER_BITS) - 1


def parity(value):
    return bin(value).count("1") & 1


def handler_parity(word, address):
    """Bits 33 and 32 as the message handler sends them on the write bus."""
    low = parity(field(word, 15, 0)) ^ parity(address)
    high = parity(field(word, 31, 16)) ^ parity(address)
    return (high << 1) | low


def stored_parity(word, address, macro):
    """Bits 33 and 32 as bank macro holds them after its wrapper's fold."""
    return handler_parity(word, address) ^ (0b11 if macro else 0b00)


def read_fails(stored, address, macro, invert=False):
    """True when a 34-bit word read from address of bank macro fails."""
    expected = parity(address) ^ macro ^ int(invert)
    low = parity(field(stored, 15, 0)) ^ field(stored, 32, 32) ^ expected
    high = parity(field(stored, 31, 16)) ^ field(stored, 33, 33) ^ expected
    return bool(low or high)


# =============================================================================
# One port
# =============================================================================

class ParLane(Lane):
    """A port whose table words carry parity, with its controls and status.

    The model runs in symbol time: a control written between two calls of
    step applies to the next symbol, and a failing read is recorded at its
    own symbol. The design's timing is in the Naranjilla-THP-P interface
    specification, section 3.2.
    """

    def __init__(self, port, rounding=False, skew=None, skew_at=None):
        self.parity = [[0] * TABLE_WORDS for _ in range(2)]
        super().__init__(port, rounding, skew, skew_at)

    def reset(self):
        super().reset()
        self.control = 0
        self.error = False
        self.count = 0
        self.first = 0

    def accept(self, opcode, word, cycle):
        shadow = self.shadow(cycle)
        pending = self.pending_low
        taken = super().accept(opcode, word, cycle)
        if taken and pending is not None and self.pending_low is None:
            address = field(word, 25, 18)
            self.parity[shadow][address] = stored_parity(self.tables[shadow][address], address, shadow)
        return taken

    def stored(self, bank, address):
        word = self.tables[bank][address] or 0
        return (self.parity[bank][address] << 32) | word

    def flip(self, bank, address, bit):
        """Invert one stored bit, 0 to 33, of a word, as an upset would."""
        if bit < 32:
            self.tables[bank][address] = (self.tables[bank][address] or 0) ^ (1 << bit)
        else:
            self.parity[bank][address] ^= 1 << (bit - 32)

    def check(self, cycle, index):
        bank = self.bank(cycle, "table")
        if not (self.control & PAR_CHECK) or not self.loaded[bank]:
            return
        address = (index << 4) | self.previous_index
        if not read_fails(self.stored(bank, address), address, bank, self.control & PAR_INVERT):
            return
        if not self.error:
            self.first = (bank << 8) | address
        self.error = True
        self.count = min(self.count + 1, COUNT_TOP)

    def clear(self):
        self.error = False
        self.count = 0
        self.first = 0

    def transmit(self, cycle, symbol, training):
        """Return both phases of this port's samples for one symbol."""
        index = self.map(symbol, training)
        self.check(cycle, index)
        sample = self.precode(cycle, index, training)
        self.history = [sample] + self.history[:-1]
        self.previous_index = index

        coefficients = self.emphasis[self.bank(cycle, "emphasis")]
        phases = [emphasis_step(coefficients[h], self.history[:EMPHASIS]) for h in range(PHASES)]
        self.last = (sample, index, training, [q for _, q in phases])
        return [d for d, _ in phases]


# =============================================================================
# thp_top_par at the pins
# =============================================================================

class ThpParModel(ThpModel):

    def __init__(self, rounding=False, skew=None, skew_at=None, a1=False):
        self.lanes = [ParLane(port, rounding, skew, skew_at) for port in range(LANES)]
        self.a1 = a1
        self.reset()

    def read_register(self, address):
        for port, lane in enumerate(self.lanes):
            if address == REG_PAR_CTRL + port:
                return lane.control
            if address == REG_PAR_STATUS + port:
                return (PAR_ERROR if lane.error else 0) | lane.first
            if address == REG_PAR_COUNT + port:
                return lane.count
        return super().read_register(address)

    def write_register(self, address, value):
        value = wrap(value, 16)
        for port, lane in enumerate(self.lanes):
            if address == REG_PAR_CTRL + port:
                lane.control = value & (PAR_CHECK | PAR_INVERT)
                return True
            if address == REG_PAR_STATUS + port:
                if value & PAR_ERROR:
                    lane.clear()
                return True
        return super().write_register(address, value)
