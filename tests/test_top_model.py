import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import nairn_top as top

LINES = 40000
SEEDS = (1, 2)


def worst_rate(depth, pattern):
    return min(top.write_path_rate(depth, pattern, LINES, seed) for seed in SEEDS)


class SteeringTest(unittest.TestCase):

    def test_default_chan_sel(self):
        self.assertEqual([top.channel(addr) for addr in range(6)], [0, 1, 2, 3, 0, 1])

    def test_chan_sel_positions(self):
        self.assertEqual(top.channel(0b1100, 2), 3)
        self.assertEqual(top.channel(1 << 39, 38), 2)
        self.assertEqual(top.channel(1 << 39, 39), 1)
        self.assertEqual(top.channel(0xFF_FFFF_FFFF, 63), 0)

    def test_address_above_bit_39_ignored(self):
        self.assertEqual(top.channel(1 << 40, 40), 0)
        self.assertEqual(top.channel((1 << 41) | 2, 0), 2)

    def test_steer_keeps_order(self):
        lanes = top.steer([4, 1, 8, 5, 0], 0)
        self.assertEqual(lanes[0], [4, 8, 0])
        self.assertEqual(lanes[1], [1, 5])


class OrderTest(unittest.TestCase):

    def test_cross_channel_order_free(self):
        sent = [(0, "a"), (1, "b"), (0, "c"), (2, "d")]
        seen = [(1, "b"), (2, "d"), (0, "a"), (0, "c")]
        self.assertTrue(top.order_kept(sent, seen, key=lambda item: item[0]))

    def test_channel_order_kept(self):
        sent = [(0, "a"), (1, "b"), (0, "c")]
        seen = [(0, "c"), (1, "b"), (0, "a")]
        self.assertFalse(top.order_kept(sent, seen, key=lambda item: item[0]))

    def test_lost_item_detected(self):
        sent = [(0, "a"), (1, "b")]
        seen = [(0, "a")]
        self.assertFalse(top.order_kept(sent, seen, key=lambda item: item[0]))

    def test_round_robin_merge(self):
        merged = top.merge_round_robin([["a0", "a1"], [], ["c0"], ["d0", "d1", "d2"]])
        self.assertEqual(merged, ["a0", "c0", "d0", "a1", "d1", "d2"])


class WriteQueueDepthTest(unittest.TestCase):

    def test_package_depth(self):
        self.assertEqual(top.WQ_LINES, 3)

    def test_interleaved_full_rate(self):
        for depth in (1, 2, 3, 4):
            self.assertEqual(worst_rate(depth, "interleaved"), 1.0)

    def test_one_channel_half_rate(self):
        self.assertAlmostEqual(worst_rate(1, "single"), 1 / 3, places=3)
        for depth in (2, 3, 4):
            self.assertAlmostEqual(worst_rate(depth, "single"), 0.5, places=3)

    def test_random_channels(self):
        expected = {1: 0.606, 2: 0.928, 3: 0.992, 4: 0.999}
        for depth, rate in expected.items():
            self.assertAlmostEqual(worst_rate(depth, "random"), rate, delta=0.004)

    def test_chosen_depth_is_smallest(self):
        self.assertLess(worst_rate(top.WQ_LINES - 1, "random"), 0.97)
        self.assertGreaterEqual(worst_rate(top.WQ_LINES, "random"), 0.97)

    def test_same_edge_reuse(self):
        rates = [top.write_path_rate(depth, "random", LINES, 1, reuse_freed=True) for depth in (1, 2)]
        self.assertAlmostEqual(rates[0], 0.800, delta=0.004)
        self.assertAlmostEqual(rates[1], 0.975, delta=0.004)

    def test_disabled_lane_blocks_its_channel(self):
        path = top.WritePath(3, lane_enable=0b1110)
        accepted = sum(path.step(0) for _ in range(20))
        self.assertEqual(accepted, 4)
        self.assertEqual(path.sent, 0)


if __name__ == "__main__":
    unittest.main()
