# =============================================================================
# test_model.py -- self-test of the reference model
# =============================================================================

import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import thp_model as thp


def run_idle(model, count, symbol=0):
    samples = []
    for _ in range(count):
        samples.append(model.step(symbol, 0))
    return samples


def port_phases(dac_sample, port):
    return [thp.signed(dac_sample >> (16 * port + 8 * phase), 8) for phase in range(2)]


# =============================================================================
# Arithmetic
# =============================================================================

class Arithmetic(unittest.TestCase):

    def test_gray_mapping(self):
        cases = {
            0b0000: 0,
            0b0001: 1,
            0b0011: 2,
            0b0010: 3,
            0b0110: 4,
            0b1111: 10,
            0b1000: 15,
        }
        for symbol, index in cases.items():
            self.assertEqual(thp.gray_decode(symbol), index, f"symbol {symbol:04b}")
            self.assertEqual(thp.gray_encode(index), symbol)

    def test_level_codes(self):
        self.assertEqual(thp.level_code(0), -120)
        self.assertEqual(thp.level_code(7), -8)
        self.assertEqual(thp.level_code(8), 8)
        self.assertEqual(thp.level_code(15), 120)

    def test_training_bits(self):
        # eleven ones from the seed, then a[n+11] = a[n] ^ a[n+2]
        expected = {0: 0xFFE00C07, 3: 0xFF80301E}
        for port, pattern in expected.items():
            state = thp.training_seed(port)
            bits = 0
            for _ in range(32):
                bit, state = thp.training_step(state)
                bits = (bits << 1) | bit
            self.assertEqual(bits >> 16, pattern >> 16, f"port {port}, first 16 bits")
            self.assertEqual(bits, pattern, f"port {port}")

    def test_training_period(self):
        seed = thp.training_seed(1)
        state = seed
        for step in range(1, 2048):
            _, state = thp.training_step(state)
            if state == seed:
                break
        self.assertEqual(step, 2047)

    def test_loop_step_with_correction_and_wrap(self):
        # P = 120*64 - 32*40 = 6400, v = 6400 + 64*100 + 4*30 = 12920,
        # which is -3464 as 14 bits, so y = floor(-54.125) = -55
        history = [100, 40] + [0] * (thp.TAPS - 2)
        feedback = [0] * (thp.TAPS + 1)
        feedback[1] = 64
        feedback[2] = -32
        self.assertEqual(thp.loop_step(120, history, feedback, 30), -55)
        self.assertEqual(thp.loop_step(120, history, feedback, 30, rounding=True), -54)

    def test_loop_step_far_tap(self):
        # b_26 = -512 on y[n-26] = -128 adds 1024 levels, which wraps away
        history = [0] * (thp.TAPS - 1) + [-128]
        feedback = [0] * (thp.TAPS + 1)
        feedback[26] = -512
        self.assertEqual(thp.loop_step(-120, history, feedback, 0), -120)
        feedback[26] = -1
        self.assertEqual(thp.loop_step(-120, history, feedback, 0), -118)

    def test_half_step_sample(self):
        # A correction of 8 is half an output step, so v ends in 32/64
        history = [0] * thp.TAPS
        feedback = [0] * (thp.TAPS + 1)
        self.assertEqual(thp.loop_step(8, history, feedback, 8), 8)
        self.assertEqual(thp.loop_step(8, history, feedback, 8, rounding=True), 9)
        self.assertEqual(thp.loop_step(-8, history, feedback, 8), -8)
        self.assertEqual(thp.loop_step(-8, history, feedback, 8, rounding=True), -7)

    def test_quantization_error_range(self):
        history = [0] * thp.TAPS
        feedback = [0] * (thp.TAPS + 1)
        value = thp.loop_value(8, history, feedback, 8)
        self.assertEqual(thp.quantization_error(8, value), -32)
        self.assertEqual(thp.quantization_error(9, value), 32)

    def test_saturated_equalizer(self):
        self.assertEqual(thp.emphasis_step([127] * 4, [127] * 4), (127, 1008))
        self.assertEqual(thp.emphasis_step([127] * 4, [-128] * 4), (-128, -1016))
        self.assertEqual(thp.emphasis_step([-128] * 4, [-128] * 4), (127, 1024))

    def test_equalizer_floor(self):
        self.assertEqual(thp.emphasis_step([1, 0, 0, 0], [-1, 0, 0, 0]), (-1, -1))
        self.assertEqual(thp.emphasis_step([96, -32, 0, 0], [5, 6, 0, 0]), (4, 4))
        self.assertEqual(thp.emphasis_step([96, -32, 0, 0], [-5, 6, 0, 0]), (-11, -11))


# =============================================================================
# thp_top at the pins
# =============================================================================

class Pins(unittest.TestCase):

    def setUp(self):
        self.model = thp.ThpModel()

    def send(self, word, symbol=0):
        self.model.step(symbol, 0, 1, word)
        return self.model.outcome

    def test_reset_passes_levels(self):
        for symbol in range(16):
            pcs = symbol * 0x1111
            dac = self.model.step(pcs, 0)
            level = thp.level_code(thp.gray_decode(symbol))
            for port in range(thp.LANES):
                self.assertEqual(port_phases(dac, port), [level, level])

    def test_training_at_the_pins(self):
        expected = [120] * 11 + [-120] * 5
        for level in expected:
            dac = self.model.step(0xFFFF, 0b0001)
            self.assertEqual(port_phases(dac, 0), [level, level])
            self.assertEqual(port_phases(dac, 1), [40, 40])

    def test_row_zero_message_is_not_taken(self):
        self.model.step(0, 0, 1, thp.eq_tap(0, 0, 0, 10))
        self.assertIsNone(self.model.outcome)
        self.assertEqual(self.send(thp.eq_tap(0, 0, 0, 10)), "accepted")

    def test_correction_by_region(self):
        # every word holds corrections 0x10, 0x20, 0x30, 0x40 for regions 0 to 3
        run_idle(self.model, 1)
        word = 0x40302010
        for address in range(thp.TABLE_WORDS):
            self.assertEqual(self.send(thp.table_lo(0, address, word)), "accepted")
            self.assertEqual(self.send(thp.table_hi(0, address, word >> 16)), "accepted")
        self.send(thp.swap(0, self.model.cycle + 64))
        run_idle(self.model, 63, symbol=0b1000)

        # y[n-1] = 120 (region 1) first, then 10, -119 and -53
        steps = [(8, 10), (0, -119), (4, -53), (15, 124)]
        for index, level in steps:
            dac = self.model.step(thp.gray_encode(index), 0)
            self.assertEqual(port_phases(dac, 0), [level, level])

    def test_table_address_order(self):
        # address {i[n], i[n-1]}: 0xF8 adds 7 levels, 0x8F would take 8 away
        run_idle(self.model, 1)
        words = {0xF8: 0x70707070, 0x8F: 0x80808080}
        for address in range(thp.TABLE_WORDS):
            word = words.get(address, 0)
            self.send(thp.table_lo(0, address, word))
            self.send(thp.table_hi(0, address, word >> 16))
        self.send(thp.swap(0, self.model.cycle + 64))
        run_idle(self.model, 63, symbol=thp.gray_encode(8))
        dac = self.model.step(thp.gray_encode(15), 0)
        self.assertEqual(port_phases(dac, 0), [127, 127])

    def test_unwritten_word_is_refused(self):
        run_idle(self.model, 1)
        self.send(thp.table_lo(0, 0x00, 0))
        self.send(thp.table_hi(0, 0x00, 0))
        self.send(thp.swap(0, self.model.cycle + 64))
        run_idle(self.model, 64)
        with self.assertRaises(thp.UndefinedTableWord):
            self.model.step(1, 0)

    def test_swap_window(self):
        run_idle(self.model, 1)
        cycle = self.model.cycle
        self.assertEqual(self.send(thp.swap(0, cycle + 63)), "rejected")
        self.assertEqual(self.send(thp.swap(0, cycle)), "rejected")
        self.assertEqual(self.send(thp.swap(0, cycle + 2 + 32768)), "rejected")
        self.assertEqual(self.send(thp.swap(1, cycle + 3 + 32767)), "accepted")
        self.assertEqual(self.send(thp.swap(0, cycle + 4 + 64)), "accepted")
        self.assertEqual(self.send(thp.swap(0, cycle + 5 + 100)), "rejected")
        self.assertEqual(self.model.read_register(thp.REG_SWAP_PENDING), 0b0011)
        self.assertEqual(self.model.read_register(thp.REG_REJECTED + 0), 4)
        self.assertEqual(self.model.read_register(thp.REG_SWAPS + 0), 1)
        self.assertEqual(self.model.read_register(thp.REG_SWAPS + 1), 1)

    def test_lane_closed_through_swap_plus_12(self):
        run_idle(self.model, 1)
        swap_row = self.model.cycle + 64
        self.send(thp.swap(2, swap_row))
        run_idle(self.model, swap_row + 12 - self.model.cycle)
        self.assertEqual(self.model.read_register(thp.REG_SWAP_PENDING), 0b0100)
        self.assertEqual(self.send(thp.eq_tap(2, 0, 1, 5)), "rejected")
        self.assertEqual(self.model.read_register(thp.REG_SWAP_PENDING), 0)
        self.assertEqual(self.send(thp.eq_tap(2, 0, 1, 5)), "accepted")

    def test_swap_changes_bank_at_its_symbol(self):
        run_idle(self.model, 1)
        self.send(thp.eq_tap(1, 1, 0, 32))
        swap_row = self.model.cycle + 64
        self.send(thp.swap(1, swap_row))
        before = run_idle(self.model, swap_row - self.model.cycle, symbol=0x0080)
        after = self.model.step(0x0080, 0)
        self.assertEqual(port_phases(before[-1], 1), [120, 120])
        self.assertEqual(port_phases(after, 1), [120, 60])

    def test_table_halves(self):
        run_idle(self.model, 1)
        self.assertEqual(self.send(thp.table_hi(0, 7, 0x1111)), "rejected")
        self.assertEqual(self.send(thp.table_lo(0, 7, 0x2222)), "accepted")
        self.assertEqual(self.send(thp.table_lo(0, 7, 0x3333)), "accepted")
        self.assertEqual(self.send(thp.table_hi(0, 8, 0x4444)), "rejected")
        self.assertEqual(self.send(thp.table_hi(1, 7, 0x4444)), "rejected")
        self.assertEqual(self.send(thp.table_hi(0, 7, 0x5555)), "accepted")
        self.assertEqual(self.send(thp.table_hi(0, 7, 0x5555)), "rejected")
        self.assertEqual(self.model.lanes[0].tables[1][7], 0x55553333)
        self.assertEqual(self.model.read_register(thp.REG_REJECTED + 0), 3)
        self.assertEqual(self.model.read_register(thp.REG_REJECTED + 1), 1)

    def test_pre_tap_range(self):
        run_idle(self.model, 1)
        self.assertEqual(self.send(thp.pre_tap(3, 0, 5)), "rejected")
        self.assertEqual(self.send(thp.pre_tap(3, 27, 5)), "rejected")
        self.assertEqual(self.send(thp.pre_tap(3, 1, -512)), "accepted")
        self.assertEqual(self.send(thp.pre_tap(3, 26, 511)), "accepted")
        self.assertEqual(self.model.lanes[3].feedback[1][1], -512)
        self.assertEqual(self.model.lanes[3].feedback[1][26], 511)

    def test_unknown_opcodes(self):
        run_idle(self.model, 1)
        for opcode in (0x0, 0x6, 0xF):
            self.assertEqual(self.send((opcode << 28) | 0x0C000000), "bad_opcode")
        self.assertEqual(self.model.read_register(thp.REG_BAD_OPCODE), 3)
        self.assertEqual(self.model.read_register(thp.REG_REJECTED + 3), 0)

    def test_registers(self):
        self.assertEqual(self.model.read_register(thp.REG_ID), 0x7448)
        self.assertTrue(self.model.write_register(thp.REG_SCRATCH, 0x1A2B))
        self.assertEqual(self.model.read_register(thp.REG_SCRATCH), 0x1A2B)
        self.assertFalse(self.model.write_register(thp.REG_ID, 0))
        self.assertIsNone(self.model.read_register(0x05))
        run_idle(self.model, 5)
        self.assertEqual(self.model.read_register(thp.REG_SYMBOL_COUNT), 5)


if __name__ == "__main__":
    unittest.main()
