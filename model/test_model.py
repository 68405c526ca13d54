# Reference model self-checks

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mpf_model as mpf

BASE = 0x1_2345_6780
FILLER = BASE + (1 << 33)


def train(model, pairs):
    model.trigger(FILLER, 0, 10)
    for first, second in pairs:
        model.trigger(first, 0, 10)
        model.trigger(second, 0, 10)
        model.trigger(FILLER, 0, 64)


def training_model():
    model = mpf.Model()
    model.ring_write(mpf.REG_CONTROL, 1)
    model.wait_idle()
    return model


class AddressTest(unittest.TestCase):
    def test_bank_folds_every_group(self):
        print("bank, row and tag of hand-worked lines")
        self.assertEqual(mpf.bank_of(0x1), 1)
        self.assertEqual(mpf.bank_of(0x1001), 0)
        self.assertEqual(mpf.bank_of(0x3_0000_0000), 3)
        self.assertEqual(mpf.bank_of(0x1_1111_1111), 1)
        self.assertEqual(mpf.row_of(0xABC), 0xAB)
        self.assertEqual(mpf.tag_of(0x3_FFFF_F000), 0x3FFFF)

    def test_power_of_two_strides_spread(self):
        print("strides of 16, 64, 256 and 4096 lines leave bank 0")
        for stride in (16, 64, 256, 4096):
            banks = {mpf.bank_of(BASE + stride * index) for index in range(16)}
            self.assertGreater(len(banks), 1, stride)

    def test_delta_range_and_wrap(self):
        print("delta range edges and 34-bit wrap")
        self.assertEqual(mpf.line_delta((1 << 34) - 2, 3), 5)
        self.assertTrue(mpf.delta_recordable((1 << 23) - 1))
        self.assertTrue(mpf.delta_recordable(-(1 << 23)))
        self.assertFalse(mpf.delta_recordable(1 << 23))
        self.assertFalse(mpf.delta_recordable(-(1 << 23) - 1))
        self.assertFalse(mpf.delta_recordable(0))


class TrainingTest(unittest.TestCase):
    def entry(self, model, line):
        return model.table.entries[mpf.entry_of(line)]

    def test_round_robin_learns_alternating_deltas(self):
        print("four count-1 deltas, then +1 and +2 alternately")
        model = training_model()
        train(model, [(BASE, BASE + offset) for offset in (5, 6, 7, 8)])
        train(model, [(BASE, BASE + 1), (BASE, BASE + 2)] * 2)
        self.assertEqual(model.table.read(BASE)[:2], [(1, 2), (2, 2)])

    def test_halving_at_seven(self):
        print("count 7 halves all four counts before the increment")
        model = training_model()
        train(model, [(BASE, BASE + 1)] * 7 + [(BASE, BASE + 2)] * 3 + [(BASE, BASE + 3)])
        self.assertEqual(self.entry(model, BASE).counts[:3], [7, 3, 1])
        train(model, [(BASE, BASE + 1)])
        self.assertEqual(self.entry(model, BASE).counts[:3], [4, 1, 0])

    def test_rejected_delta_is_counted_not_written(self):
        print("zero and out-of-range deltas")
        model = training_model()
        model.trigger(BASE, 0, 10)
        model.trigger(BASE, 0, 10)
        model.trigger(BASE + (1 << 23), 0, 10)
        self.assertEqual(model.counters["deltas_rejected"], 2)
        self.assertEqual(model.counters["training_writes"], 0)
        self.assertIsNone(model.table.read(BASE))

    def test_tag_miss_reallocates(self):
        print("another tag in the same entry reallocates it")
        model = training_model()
        alias = BASE ^ (1 << 12) ^ 1
        self.assertEqual(mpf.entry_of(alias), mpf.entry_of(BASE))
        train(model, [(BASE, BASE + 9), (alias, alias + 4)])
        self.assertIsNone(model.table.read(BASE))
        self.assertEqual(model.table.read(alias), [(4, 1)])

    def test_filtered_trigger_keeps_the_chain(self):
        print("a trigger rejected by the training filter is skipped")
        model = mpf.Model()
        model.ring_write(mpf.REG_CONTROL, 1)
        model.ring_write(mpf.REG_TRAIN_SOURCE, 0x0100)
        model.wait_idle()
        model.trigger(BASE, 2, 10)
        model.trigger(BASE + 7, 3, 10)
        model.trigger(BASE + 11, 4, 10)
        self.assertEqual(model.table.read(BASE), [(11, 1)])


class TreeTest(unittest.TestCase):
    def chain(self):
        model = training_model()
        a, b, c, d, e = (BASE + offset for offset in (0, 3, 73, 68, 300))
        train(model, [(a, b)] * 4 + [(b, c)] * 3 + [(c, d)] * 2 + [(a, e)])
        model.ring_write(mpf.REG_CONTROL, 2)
        model.wait_idle()
        return model, (a, b, c, d, e)

    def test_confidence_is_minimum_on_path(self):
        print("chain A->B->C->D with counts 4, 3, 2")
        model, (a, b, c, d, e) = self.chain()
        prefetches = model.trigger(a, 0, 600)
        self.assertEqual(sorted(prefetches), sorted([(b, 4, 1), (e, 1, 1), (c, 3, 2), (d, 2, 3)]))
        self.assertEqual(model.counters["tree_lookups"], 4)

    def test_threshold_stops_lookup(self):
        print("a node below its threshold is neither issued nor looked up")
        model, (a, b, c, d, e) = self.chain()
        model.ring_write(mpf.REG_THRESHOLD, 0x005)
        model.wait_idle()
        self.assertEqual(model.trigger(a, 0, 600), [])

    def test_depth_limit(self):
        print("depth limits 1 and 0")
        model, (a, b, c, d, e) = self.chain()
        model.ring_write(mpf.REG_DEPTH_LIMIT, 1)
        model.wait_idle()
        self.assertEqual(sorted(model.trigger(a, 0, 600)), sorted([(b, 4, 1), (e, 1, 1)]))
        model.ring_write(mpf.REG_DEPTH_LIMIT, 0)
        model.wait_idle()
        self.assertEqual(model.trigger(a, 0, 600), [])


class MergerTest(unittest.TestCase):
    def loop(self):
        model = training_model()
        a, b = BASE, BASE + 64
        train(model, [(a, b), (b, a)] * 2)
        model.ring_write(mpf.REG_CONTROL, 2)
        model.wait_idle()
        return model, a, b

    def test_loop_is_issued_once_per_history(self):
        print("loop A->B->A: once, dropped while in history, again after expiry")
        model, a, b = self.loop()
        self.assertEqual(sorted(model.trigger(a, 0, 10)), sorted([(b, 2, 1), (a, 2, 2)]))
        self.assertEqual(model.trigger(a, 0, 50), [])
        self.assertEqual(sorted(model.trigger(a, 0, 600)), sorted([(b, 2, 1), (a, 2, 2)]))

    def test_unclear_expiry_is_refused(self):
        print("a repeat between 256 and 512 cycles is ambiguous")
        model, a, b = self.loop()
        model.trigger(a, 0, 10)
        with self.assertRaises(mpf.AmbiguousCase):
            model.trigger(a, 0, 300)


if __name__ == "__main__":
    unittest.main()
