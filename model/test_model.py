#!/usr/bin/env python3
"""Guastalla-EC model checks"""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import guastalla_model as gm


def load(model, lane, word, part_i, part_q):
    model.access(True, gm.coefficient_address(lane, word, 0), part_i)
    model.access(True, gm.coefficient_address(lane, word, 1), part_q)


def read_word(model, lane, word):
    part_i = model.access(False, gm.coefficient_address(lane, word, 0))
    part_q = model.access(False, gm.coefficient_address(lane, word, 1))
    return part_i, part_q


class Filter(unittest.TestCase):

    def run_two_frames(self, model, reference, received):
        """Frame 0 selects the reference, frame 1 multiplies it at tap 0."""
        model.reference("echo", 0, reference)
        model.receive(0, (0, 0))
        return model.receive(11, received)

    def test_tie_rounds_up(self):
        # One tap of 4096 against a reference of +-1 leaves exactly half an LSB
        model = gm.Model()
        load(model, 0, 0, 4096 << 7, 0)
        self.assertEqual(self.run_two_frames(model, (1, -1), (5, 5)), (5, 6))
        model = gm.Model()
        load(model, 0, 0, 4096 << 7, 0)
        self.assertEqual(self.run_two_frames(model, (-1, 1), (-5, -5)), (-4, -5))

    def test_complex_product(self):
        # c = j 4096 and u = 2 + 3j give p = -12288 + 8192j
        model = gm.Model()
        load(model, 0, 0, 0, 4096 << 7)
        self.assertEqual(self.run_two_frames(model, (2, 3), (10, 10)), (12, 9))

    def test_filter_uses_upper_bits(self):
        # 127 in the low seven bits never reaches the filter
        model = gm.Model()
        load(model, 0, 0, (8192 << 7) + 127, -1)
        self.assertEqual(self.run_two_frames(model, (3, 0), (0, 0)), (-3, 0))

    def test_output_saturates(self):
        model = gm.Model()
        load(model, 0, 0, (1 << 22) - 1, 0)
        self.assertEqual(self.run_two_frames(model, (-512, 511), (2047, -2048)), (2047, -2048))

    def test_delay_line(self):
        # Frame m selects h(m) = 10 (m + 1), and tap 1 of lane 0 holds h(m - 2)
        model = gm.Model()
        load(model, 0, 1, 8192 << 7, 0)
        outputs = []
        for m in range(5):
            model.reference("echo", 11 * m, (10 * (m + 1), 0))
            outputs.append(model.receive(11 * m, (0, 0)))
        self.assertEqual(outputs, [(0, 0), (0, 0), (-10, 0), (-20, 0), (-30, 0)])

    def test_adjacent_lane_after_echo_lanes(self):
        # Lane 4 is the first adjacent lane in the default build
        model = gm.Model()
        load(model, 4, 0, 8192 << 7, 0)
        model.reference("adj", 0, (7, -9))
        model.reference("echo", 0, (100, 100))
        model.receive(0, (0, 0))
        self.assertEqual(model.receive(11, (0, 0)), (-7, 9))


class Alignment(unittest.TestCase):

    def selected(self, reference_cycles, receive_cycle, delay=0):
        model = gm.Model()
        model.access(True, gm.ADDR_ECHO_DELAY, delay)
        for number, cycle in enumerate(reference_cycles):
            if cycle <= receive_cycle:
                model.reference("echo", cycle, (number + 1, 0))
        model.receive(receive_cycle, (0, 0))
        return model.selected["echo"][0]

    def test_read_point(self):
        # A reference captured on the received capture edge counts, one a cycle later does not
        self.assertEqual(self.selected([0, 11, 22], 22), (3, 0))
        self.assertEqual(self.selected([0, 11, 23], 22), (2, 0))
        self.assertEqual(self.selected([0], 0), (1, 0))

    def test_bulk_delay(self):
        cycles = [11 * number for number in range(300)]
        self.assertEqual(self.selected(cycles, cycles[-1], 256), (300 - 256, 0))
        self.assertEqual(self.selected(cycles, cycles[-1], 255), (300 - 255, 0))
        self.assertEqual(self.selected(cycles[:256], cycles[255], 256), (0, 0))
        self.assertEqual(self.selected(cycles[:257], cycles[256], 256), (1, 0))

    def test_early_valid(self):
        model = gm.Model()
        self.assertIsNotNone(model.receive(0, (1, 1)))
        self.assertIsNone(model.receive(10, (1, 1)))
        self.assertIsNotNone(model.receive(11, (1, 1)))
        self.assertEqual(model.access(False, gm.ADDR_STATUS), 1)
        self.assertEqual(len(model.outputs), 2)


class Update(unittest.TestCase):

    def adapt(self, frames, echo_step, slot_access_frame=None):
        """Constant references (3 + j) and received samples (100 - 50j) from zero."""
        model = gm.Model()
        model.access(True, gm.ADDR_ECHO_STEP, echo_step)
        for m in range(frames):
            model.reference("echo", 11 * m, (3, 1))
            access = None
            if m == slot_access_frame:
                access = (False, gm.coefficient_address(0, 0, 0), 0)
            model.receive(11 * m, (100, -50), access)
        return model

    def test_first_update(self):
        # Frame 10 updates tap 0 of lane 0 with e = y(8) = 100 - 50j and x = h(7) = 3 + j,
        # so g = 250 - 250j and a step of 2 gives 62.5 and -62.5, rounded up to 63 and -62
        model = self.adapt(11, 0x102)
        self.assertEqual(read_word(model, 0, 0), (63, 0xFFFFFFC2))
        self.assertEqual(read_word(model, 1, 0), (0, 0))
        self.assertEqual(model.outputs[10], (100, -50))

    def test_step_zero(self):
        model = self.adapt(11, 0x100)
        self.assertEqual(read_word(model, 0, 0), (250, 0xFFFFFF06))

    def test_disabled_step(self):
        model = self.adapt(11, 0x002)
        self.assertEqual(read_word(model, 0, 0), (0, 0))

    def test_port_access_drops_update(self):
        model = self.adapt(11, 0x102, slot_access_frame=10)
        self.assertEqual(read_word(model, 0, 0), (0, 0))
        self.assertEqual(model.access(False, gm.ADDR_DROPPED), 1)

    def test_update_delay(self):
        # Frame 10 takes e = y(8) = r(8) = 80 - 40j and x = h(7) = 8 + j, so g = 600 - 400j
        model = gm.Model()
        model.access(True, gm.ADDR_ECHO_STEP, 0x100)
        for m in range(11):
            model.reference("echo", 11 * m, (m + 1, 1))
            model.receive(11 * m, (10 * m, -5 * m))
        self.assertEqual(read_word(model, 0, 0), (600, 0xFFFFFE70))

    def test_coefficient_saturates(self):
        model = gm.Model()
        load(model, 0, 0, (1 << 22) - 10, -(1 << 22) + 10)
        model.access(True, gm.ADDR_CONTROL, 0)
        model.access(True, gm.ADDR_ECHO_STEP, 0x100)
        for m in range(11):
            model.reference("echo", 11 * m, (3, 1))
            model.receive(11 * m, (100, -50))
        part_i, part_q = read_word(model, 0, 0)
        self.assertEqual(part_i, (1 << 22) - 1)
        self.assertEqual(part_q, -(1 << 22) & 0xFFFFFFFF)


class Registers(unittest.TestCase):

    def test_reset_values(self):
        model = gm.Model(5, 3)
        self.assertEqual(model.access(False, gm.ADDR_ID), 0x47450053)
        for addr in range(1, 9):
            self.assertEqual(model.access(False, addr), 0)

    def test_clamps(self):
        model = gm.Model()
        model.access(True, gm.ADDR_CONTROL, 2)
        model.access(True, gm.ADDR_CONTROL, 3)
        self.assertEqual(model.access(False, gm.ADDR_CONTROL), 2)
        model.access(True, gm.ADDR_ECHO_DELAY, 300)
        self.assertEqual(model.access(False, gm.ADDR_ECHO_DELAY), 256)
        model.access(True, gm.ADDR_ADJ_STEP, 0xFFFFFFFF)
        self.assertEqual(model.access(False, gm.ADDR_ADJ_STEP), 0x10F)

    def test_half_order(self):
        model = gm.Model()
        model.access(True, gm.coefficient_address(0, 3, 1), 5)
        self.assertEqual(model.access(False, gm.ADDR_PORT_STATUS), 1)
        self.assertEqual(read_word(model, 0, 3), (0, 0))
        model.access(True, gm.ADDR_PORT_STATUS, 1)
        load(model, 0, 3, 0x400000, 0x3FFFFF)
        self.assertEqual(read_word(model, 0, 3), (0xFFC00000, 0x003FFFFF))
        self.assertEqual(model.access(False, gm.ADDR_PORT_STATUS), 0)
        self.assertEqual(model.access(False, gm.coefficient_address(0, 4, 1)), 0)
        self.assertEqual(model.access(False, gm.ADDR_PORT_STATUS), 1)

    def test_resets(self):
        model = gm.Model()
        model.access(True, gm.ADDR_CONTROL, 1)
        model.access(True, gm.coefficient_address(0, 0, 0), 9)
        model.access(True, gm.coefficient_address(0, 1, 1), 9)
        model.core_reset()
        self.assertEqual(model.access(False, gm.ADDR_CONTROL), 0)
        self.assertEqual(model.access(False, gm.ADDR_PORT_STATUS), 1)
        model.access(True, gm.coefficient_address(0, 0, 1), 4)
        self.assertEqual(read_word(model, 0, 0), (9, 4))
        model.config_reset()
        self.assertEqual(model.access(False, gm.ADDR_PORT_STATUS), 0)
        model.access(True, gm.coefficient_address(0, 0, 1), 5)
        self.assertEqual(read_word(model, 0, 0), (9, 4))


if __name__ == "__main__":
    unittest.main(verbosity=2)
