# =============================================================================
# test_par_model.py -- self-test of the parity derivative's model
# =============================================================================

import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import thp_model as thp
import thp_par_model as par


def load_bank(model, lane, words):
    for address, word in enumerate(words):
        model.step(0, 0, 1, thp.table_lo(lane, address, word & 0xFFFF))
        model.step(0, 0, 1, thp.table_hi(lane, address, word >> 16))


def swap_in(model, lane):
    model.step(0, 0, 1, thp.swap(lane, thp.wrap(model.cycle + 100, 16)))
    for _ in range(120):
        model.step(0, 0)


def loaded_model(seed=1):
    generator = random.Random(seed)
    model = par.ThpParModel()
    model.step(0, 0)
    load_bank(model, 0, [generator.getrandbits(32) for _ in range(256)])
    swap_in(model, 0)
    return model


# =============================================================================
# Parity bits
# =============================================================================

class ParityBits(unittest.TestCase):

    def test_good_words_pass_in_their_own_bank(self):
        generator = random.Random(3)
        for _ in range(500):
            word, address, macro = generator.getrandbits(32), generator.getrandbits(8), generator.getrandbits(1)
            stored = (par.stored_parity(word, address, macro) << 32) | word
            self.assertFalse(par.read_fails(stored, address, macro))
            self.assertTrue(par.read_fails(stored, address, macro, invert=True))

    def test_single_flips_fail(self):
        word, address = 0x1234_5678, 0x66
        stored = (par.stored_parity(word, address, 1) << 32) | word
        for bit in range(34):
            self.assertTrue(par.read_fails(stored ^ (1 << bit), address, 1), bit)

    def test_two_flips_in_one_half_pass(self):
        word, address = 0x1234_5678, 0x66
        stored = (par.stored_parity(word, address, 0) << 32) | word
        self.assertFalse(par.read_fails(stored ^ 0b11, address, 0))

    def test_address_and_bank_faults(self):
        word, address = 0xCAFE_F00D, 0x66
        stored = (par.stored_parity(word, address, 0) << 32) | word
        self.assertTrue(par.read_fails(stored, address ^ 0x01, 0))
        self.assertFalse(par.read_fails(stored, address ^ 0x03, 0))
        self.assertTrue(par.read_fails(stored, address, 1))
        self.assertFalse(par.read_fails(stored, address ^ 0x01, 1))


# =============================================================================
# Registers
# =============================================================================

class Registers(unittest.TestCase):

    def test_reset_values_and_access(self):
        model = par.ThpParModel()
        for port in range(4):
            for base in (par.REG_PAR_CTRL, par.REG_PAR_STATUS, par.REG_PAR_COUNT):
                self.assertEqual(model.read_register(base + port), 0)
            self.assertTrue(model.write_register(par.REG_PAR_CTRL + port, 0xFFFF))
            self.assertEqual(model.read_register(par.REG_PAR_CTRL + port), 0x0003)
            self.assertTrue(model.write_register(par.REG_PAR_STATUS + port, 0x7FFF))
            self.assertFalse(model.write_register(par.REG_PAR_COUNT + port, 0))
        self.assertIsNone(model.read_register(0x24))

    def test_check_off_records_nothing(self):
        model = loaded_model()
        model.write_register(par.REG_PAR_CTRL, par.PAR_INVERT)
        for _ in range(50):
            model.step(0x5, 0)
        self.assertEqual(model.read_register(par.REG_PAR_STATUS), 0)

    def test_injection_capture_and_clear(self):
        model = loaded_model()
        model.write_register(par.REG_PAR_CTRL, par.PAR_CHECK)
        for _ in range(50):
            model.step(0x5, 0)
        self.assertEqual(model.read_register(par.REG_PAR_STATUS), 0)

        model.write_register(par.REG_PAR_CTRL, par.PAR_CHECK | par.PAR_INVERT)
        for _ in range(30):
            model.step(0x5, 0)
        model.write_register(par.REG_PAR_CTRL, par.PAR_CHECK)
        for _ in range(10):
            model.step(0x5, 0)
        self.assertEqual(model.read_register(par.REG_PAR_STATUS), 0x8166)
        self.assertEqual(model.read_register(par.REG_PAR_COUNT), 30)

        model.write_register(par.REG_PAR_STATUS, 0x8000)
        self.assertEqual(model.read_register(par.REG_PAR_STATUS), 0)
        self.assertEqual(model.read_register(par.REG_PAR_COUNT), 0)

    def test_flipped_word_and_unloaded_bank(self):
        model = loaded_model()
        model.write_register(par.REG_PAR_CTRL, par.PAR_CHECK)
        model.lanes[0].flip(1, 0x66, 33)
        model.lanes[0].flip(0, 0x66, 3)
        model.step(0x5, 0)
        model.step(0x5, 0)
        self.assertEqual(model.read_register(par.REG_PAR_STATUS), 0x8166)
        self.assertEqual(model.read_register(par.REG_PAR_COUNT), 1)

    def test_count_saturates(self):
        model = loaded_model()
        model.write_register(par.REG_PAR_CTRL, par.PAR_CHECK | par.PAR_INVERT)
        model.lanes[0].count = par.COUNT_TOP - 2
        for _ in range(5):
            model.step(0x5, 0)
        self.assertEqual(model.read_register(par.REG_PAR_COUNT), par.COUNT_TOP)

    def test_samples_equal_the_base(self):
        generator = random.Random(7)
        base, derivative = thp.ThpModel(), par.ThpParModel()
        words = [generator.getrandbits(32) for _ in range(256)]
        for model in (base, derivative):
            model.step(0, 0)
            load_bank(model, 0, words)
            swap_in(model, 0)
        derivative.write_register(par.REG_PAR_CTRL, par.PAR_CHECK | par.PAR_INVERT)
        for _ in range(300):
            symbol = generator.getrandbits(16)
            self.assertEqual(base.step(symbol, 0), derivative.step(symbol, 0))


# =============================================================================
# Metal revision A1
# =============================================================================

def send_each(model, words):
    for word in words:
        model.step(0, 0, 1, word)


class RevisionA1(unittest.TestCase):

    BAD_OPCODE = 0xF000_0000
    BAD_TAP    = thp.pre_tap(2, 0, 5)

    def test_identity(self):
        for model_class in (thp.ThpModel, par.ThpParModel):
            self.assertEqual(model_class().read_register(thp.REG_ID), 0x7448)
            self.assertEqual(model_class(a1=True).read_register(thp.REG_ID), 0x7450)
            self.assertEqual(model_class(rounding=True, a1=True).read_register(thp.REG_ID), 0x7450)

    def test_error_counters_hold(self):
        model = par.ThpParModel(a1=True)
        model.step(0, 0)
        model.bad_opcode = 0xFFFD
        model.lanes[2].rejected = 0xFFFD
        send_each(model, [self.BAD_OPCODE, self.BAD_TAP])
        self.assertEqual(model.read_register(thp.REG_BAD_OPCODE), 0xFFFE)
        self.assertEqual(model.read_register(thp.REG_REJECTED + 2), 0xFFFE)
        send_each(model, [self.BAD_OPCODE, self.BAD_TAP] * 3)
        self.assertEqual(model.read_register(thp.REG_BAD_OPCODE), 0xFFFF)
        self.assertEqual(model.read_register(thp.REG_REJECTED + 2), 0xFFFF)

    def test_base_and_a0_wrap(self):
        model = par.ThpParModel()
        model.step(0, 0)
        model.bad_opcode = 0xFFFE
        model.lanes[2].rejected = 0xFFFE
        send_each(model, [self.BAD_OPCODE, self.BAD_TAP] * 3)
        self.assertEqual(model.read_register(thp.REG_BAD_OPCODE), 0x0001)
        self.assertEqual(model.read_register(thp.REG_REJECTED + 2), 0x0001)

    def test_swap_counter_wraps(self):
        model = par.ThpParModel(a1=True)
        model.step(0, 0)
        model.lanes[1].swaps = 0xFFFF
        model.lanes[1].rejected = 0xFFFF
        model.step(0, 0, 1, thp.swap(1, thp.wrap(model.cycle + 100, 16)))
        self.assertEqual(model.read_register(thp.REG_SWAPS + 1), 0x0000)
        self.assertEqual(model.read_register(thp.REG_SWAP_PENDING), 0x0002)

    def test_dsp_reset_clears_held_counters(self):
        model = par.ThpParModel(a1=True)
        model.bad_opcode = 0xFFFF
        for lane in model.lanes:
            lane.rejected = 0xFFFF
        model.reset()
        for address in [thp.REG_BAD_OPCODE] + [thp.REG_REJECTED + p for p in range(4)]:
            self.assertEqual(model.read_register(address), 0)

    def test_samples_equal_a0(self):
        generator = random.Random(11)
        a0, a1 = par.ThpParModel(rounding=True), par.ThpParModel(rounding=True, a1=True)
        words = [generator.getrandbits(32) for _ in range(256)]
        for model in (a0, a1):
            model.step(0, 0)
            load_bank(model, 0, words)
            swap_in(model, 0)
        for _ in range(300):
            symbol, word = generator.getrandbits(16), generator.getrandbits(32)
            self.assertEqual(a0.step(symbol, 0, 1, word), a1.step(symbol, 0, 1, word))


if __name__ == "__main__":
    unittest.main()
