#!/usr/bin/env python3
"""Hand-worked checks of the reference model. Run: python3 model/test_model.py"""

import unittest

import numpy as np

from sce_model import (Layer, cycle_estimate, new_membranes, pack_settings,
                       pack_spike_map, pack_weights, pass_lengths, run_timestep,
                       spike_word, unpack_settings, unpack_spike_map,
                       unpack_weights, update_neuron)


def probe_layer(**fields):
    # Threshold 32,768 never fires and leak 0 keeps the sum, so a cleared
    # timestep leaves the plain convolution in the membranes.
    settings = dict(tiles_x=1, tiles_y=1, groups=1, out_channels=1, threshold=0x8000, leak=0)
    settings.update(fields)
    return Layer(**settings)


def convolve(layer, spikes, weights):
    membranes = new_membranes(layer)
    run_timestep(layer, spikes, weights, membranes, clear=True)
    return membranes


class MembraneUpdate(unittest.TestCase):

    def test_saturated_fire_keeps_limit_minus_threshold(self):
        self.assertEqual(update_neuron(30000, 5000, 10000, 0), (1, 22767))

    def test_negative_saturation(self):
        self.assertEqual(update_neuron(-30000, -5000, 100, 0), (0, -32768))

    def test_negative_membrane_leaks_up(self):
        self.assertEqual(update_neuron(-100, 0, 1000, 30), (0, -70))

    def test_leak_larger_than_membrane_stops_at_zero(self):
        self.assertEqual(update_neuron(-20, 7, 1000, 30), (0, 7))
        self.assertEqual(update_neuron(20, -7, 1000, 30), (0, -7))

    def test_threshold_zero_fires_on_zero(self):
        self.assertEqual(update_neuron(0, 0, 0, 0), (1, 0))

    def test_threshold_above_limit_never_fires(self):
        self.assertEqual(update_neuron(32767, 5000, 0x8000, 0), (0, 32767))


class Convolution(unittest.TestCase):

    def setUp(self):
        self.layer = probe_layer()
        self.weights = np.zeros((1, 8, 3, 3), dtype=np.int64)
        self.spikes = np.zeros(self.layer.shape, dtype=np.uint8)

    def test_top_left_spike(self):
        # W[dy][dx] = 10 dy + dx + 1, and a spike at (0, 0) reaches (1 - dy, 1 - dx)
        self.weights[0, 0] = [[1, 2, 3], [11, 12, 13], [21, 22, 23]]
        self.spikes[0, 0, 0] = 1
        expected = np.zeros((4, 4), dtype=np.int64)
        expected[:2, :2] = [[12, 11], [2, 1]]
        np.testing.assert_array_equal(convolve(self.layer, self.spikes, self.weights)[0], expected)

    def test_bottom_right_spike(self):
        self.weights[0, 7] = [[1, 2, 3], [11, 12, 13], [21, 22, 23]]
        self.spikes[7, 3, 3] = 1
        expected = np.zeros((4, 4), dtype=np.int64)
        expected[2:, 2:] = [[23, 22], [13, 12]]
        np.testing.assert_array_equal(convolve(self.layer, self.spikes, self.weights)[0], expected)

    def test_spike_reaches_across_tile_border(self):
        layer = probe_layer(tiles_x=2)
        spikes = np.zeros(layer.shape, dtype=np.uint8)
        spikes[0, 0, 4] = 1
        self.weights[0, 0, 1, 2] = -5
        membranes = convolve(layer, spikes, self.weights)
        self.assertEqual(membranes[0, 0, 3], -5)
        self.assertEqual(np.count_nonzero(membranes[0, :, :4]), 1)

    def test_worked_example(self):
        # lane 5 sums +40 + 25 - 12 = 53, leaks 90 to 86, fires at 139, keeps 11
        layer = probe_layer(threshold=128, leak=4)
        self.weights[0, 2, 1, 1] = 40
        self.weights[0, 5, 1, 1] = 25
        self.weights[0, 0, 0, 2] = -12
        self.spikes[[2, 5, 0], [1, 1, 0], [1, 1, 2]] = 1
        membranes = np.full((1, 4, 4), 90, dtype=np.int64)
        words = run_timestep(layer, self.spikes, self.weights, membranes, clear=False)
        self.assertEqual(membranes[0, 1, 1], 11)
        self.assertEqual(words[0] >> 5 & 1, 1)
        self.assertEqual(pass_lengths(layer, self.spikes), [3])

    def test_matches_direct_formula(self):
        layer = probe_layer(tiles_x=3, tiles_y=2, groups=2, out_channels=3)
        rng = np.random.default_rng(9)
        spikes = (rng.random(layer.shape) < 0.3).astype(np.uint8)
        weights = rng.integers(-128, 128, size=(3, 16, 3, 3))
        channels, rows, columns = layer.shape
        expected = np.zeros((3, rows, columns), dtype=np.int64)
        for oc, y, x, c, dy, dx in np.ndindex(3, rows, columns, channels, 3, 3):
            if 0 <= y + dy - 1 < rows and 0 <= x + dx - 1 < columns:
                expected[oc, y, x] += weights[oc, c, dy, dx] * spikes[c, y + dy - 1, x + dx - 1]
        np.testing.assert_array_equal(convolve(layer, spikes, weights), expected)

    def test_clear_drops_membranes(self):
        membranes = np.full((1, 4, 4), 1000, dtype=np.int64)
        run_timestep(self.layer, self.spikes, self.weights, membranes, clear=False)
        self.assertEqual(membranes.max(), 1000)
        run_timestep(self.layer, self.spikes, self.weights, membranes, clear=True)
        self.assertEqual(membranes.max(), 0)

    def test_output_order_and_format(self):
        layer = probe_layer(tiles_x=2, tiles_y=2, out_channels=3, threshold=0)
        weights = np.zeros((3, 8, 3, 3), dtype=np.int64)
        words = run_timestep(layer, np.zeros(layer.shape, dtype=np.uint8), weights,
                             new_membranes(layer), clear=True)
        expected = [(oc << 8 | tile) << 16 | 0xFFFF for tile in range(4) for oc in range(3)]
        self.assertEqual(words, expected)
        self.assertEqual(spike_word(63, 255, 0x8001), 0x3FFF8001)


class Packing(unittest.TestCase):

    def test_settings_word(self):
        layer = Layer(tiles_x=16, tiles_y=9, groups=1, out_channels=2, threshold=0x1234, leak=0xABCD)
        self.assertEqual(pack_settings(layer), 0xABCD1234048F)
        self.assertEqual(unpack_settings(0xABCD1234048F), layer)

    def test_spike_map_word(self):
        # channel 6 is quad 1, j = 2; column 5 is block 1, c = 1
        layer = probe_layer(tiles_x=2, groups=2)
        spikes = np.zeros(layer.shape, dtype=np.uint8)
        spikes[6, 1, 5] = 1
        words = pack_spike_map(layer, spikes)
        self.assertEqual(words[5], 1 << 37)
        self.assertEqual(sum(1 for word in words if word), 1)

    def test_spike_map_round_trip(self):
        layer = probe_layer(tiles_x=3, tiles_y=2, groups=4)
        spikes = (np.random.default_rng(7).random(layer.shape) < 0.3).astype(np.uint8)
        words = pack_spike_map(layer, spikes)
        self.assertTrue(all(0 <= word < 1 << 64 for word in words))
        np.testing.assert_array_equal(unpack_spike_map(layer, words), spikes)

    def test_weight_word(self):
        # oc 1, channel 10 (group 1, k = 2), tap (2, 0): word 9 (2 + 1) + 6
        layer = probe_layer(groups=2, out_channels=2)
        weights = np.zeros((2, 16, 3, 3), dtype=np.int64)
        weights[1, 10, 2, 0] = -2
        words = pack_weights(layer, weights)
        self.assertEqual(words[33], 0xFE << 16)
        self.assertEqual(sum(1 for word in words if word), 1)

    def test_weight_round_trip(self):
        layer = probe_layer(groups=2, out_channels=56)
        weights = np.random.default_rng(8).integers(-128, 128, size=(56, 16, 3, 3))
        np.testing.assert_array_equal(unpack_weights(layer, pack_weights(layer, weights)), weights)


class PassLength(unittest.TestCase):

    def test_empty_window_takes_three(self):
        layer = probe_layer(out_channels=2)
        self.assertEqual(pass_lengths(layer, np.zeros(layer.shape, dtype=np.uint8)), [3, 3])

    def test_busiest_position_in_window(self):
        # Column 4 lies in both windows, column 5 only in the second tile's.
        layer = probe_layer(tiles_x=2, out_channels=2)
        spikes = np.zeros(layer.shape, dtype=np.uint8)
        spikes[:5, 0, 4] = 1
        spikes[:6, 3, 5] = 1
        self.assertEqual(pass_lengths(layer, spikes), [5, 5, 6, 6])

    def test_groups_counted_apart(self):
        layer = probe_layer(groups=2)
        spikes = np.zeros(layer.shape, dtype=np.uint8)
        spikes[4:12, 2, 2] = 1
        self.assertEqual(pass_lengths(layer, spikes), [4, 4])

    def test_cycle_estimate(self):
        # passes 4 + 4, first window 18, drain 6
        layer = probe_layer(groups=2)
        spikes = np.zeros(layer.shape, dtype=np.uint8)
        spikes[4:12, 2, 2] = 1
        self.assertEqual(cycle_estimate(layer, spikes), 32)


if __name__ == "__main__":
    unittest.main()
