#!/usr/bin/env python3
"""Bit-exact reference model of the Silistra-SCE spiking convolution engine."""

import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

SMAP_WORDS = 512
WEIGHT_WORDS = 1024
MEMBRANE_MIN = -32768
MEMBRANE_MAX = 32767
SUM_LIMIT = 1 << 17
MIN_PASS = 3


@dataclass(frozen=True)
class Layer:
    tiles_x: int
    tiles_y: int
    groups: int
    out_channels: int
    threshold: int
    leak: int

    def __post_init__(self):
        assert 1 <= self.tiles_x <= 16 and 1 <= self.tiles_y <= 16
        assert 1 <= self.groups <= 4 and 1 <= self.out_channels <= 64
        assert self.tiles * self.groups <= 256
        assert self.tiles * self.out_channels <= 512
        assert self.out_channels * self.groups <= 113
        assert 0 <= self.threshold <= 0xFFFF and 0 <= self.leak <= 0xFFFF

    @property
    def tiles(self):
        return self.tiles_x * self.tiles_y

    @property
    def channels(self):
        return 8 * self.groups

    @property
    def shape(self):
        return (self.channels, 4 * self.tiles_y, 4 * self.tiles_x)


# settings word

def pack_settings(layer):
    return ((layer.tiles_x - 1)
            | (layer.tiles_y - 1) << 4
            | (layer.groups - 1) << 8
            | (layer.out_channels - 1) << 10
            | layer.threshold << 16
            | layer.leak << 32)


def unpack_settings(word):
    return Layer(tiles_x=(word & 0xF) + 1,
                 tiles_y=(word >> 4 & 0xF) + 1,
                 groups=(word >> 8 & 0x3) + 1,
                 out_channels=(word >> 10 & 0x3F) + 1,
                 threshold=word >> 16 & 0xFFFF,
                 leak=word >> 32 & 0xFFFF)


# spike-map words

def smap_address(layer, block_x, block_y, quad):
    return 2 * layer.groups * (block_y * layer.tiles_x + block_x) + quad


def pack_spike_map(layer, spikes):
    assert spikes.shape == layer.shape
    words = [0] * SMAP_WORDS
    for channel, y, x in np.argwhere(spikes).tolist():
        quad, j = divmod(channel, 4)
        address = smap_address(layer, x // 4, y // 4, quad)
        words[address] |= 1 << (16 * j + 4 * (y % 4) + x % 4)
    return words


def unpack_spike_map(layer, words):
    spikes = np.zeros(layer.shape, dtype=np.uint8)
    for block_y in range(layer.tiles_y):
        for block_x in range(layer.tiles_x):
            for quad in range(2 * layer.groups):
                word = words[smap_address(layer, block_x, block_y, quad)]
                for bit in range(64):
                    if word >> bit & 1:
                        j, lane = divmod(bit, 16)
                        r, c = divmod(lane, 4)
                        spikes[4 * quad + j, 4 * block_y + r, 4 * block_x + c] = 1
    return spikes


# weight words

def weight_address(layer, oc, group, dy, dx):
    return 9 * (layer.groups * oc + group) + 3 * dy + dx


def pack_weights(layer, weights):
    assert weights.shape == (layer.out_channels, layer.channels, 3, 3)
    assert weights.min() >= -128 and weights.max() <= 127
    words = [0] * WEIGHT_WORDS
    for oc in range(layer.out_channels):
        for group in range(layer.groups):
            for dy in range(3):
                for dx in range(3):
                    word = 0
                    for k in range(8):
                        word |= (int(weights[oc, 8 * group + k, dy, dx]) & 0xFF) << (8 * k)
                    words[weight_address(layer, oc, group, dy, dx)] = word
    return words


def unpack_weights(layer, words):
    weights = np.zeros((layer.out_channels, layer.channels, 3, 3), dtype=np.int64)
    for oc in range(layer.out_channels):
        for group in range(layer.groups):
            for dy in range(3):
                for dx in range(3):
                    word = words[weight_address(layer, oc, group, dy, dx)]
                    for k in range(8):
                        byte = word >> (8 * k) & 0xFF
                        weights[oc, 8 * group + k, dy, dx] = (byte ^ 0x80) - 0x80
    return weights


# membrane update

def saturate(value):
    return min(max(value, MEMBRANE_MIN), MEMBRANE_MAX)


def leak_toward_zero(v, leak):
    if v > 0:
        return max(v - leak, 0)
    if v < 0:
        return min(v + leak, 0)
    return 0


def update_neuron(v, total, threshold, leak):
    s = saturate(leak_toward_zero(v, leak) + total)
    if s >= threshold:
        return 1, s - threshold
    return 0, s


def spike_word(oc, tile, fired):
    return (oc << 8 | tile) << 16 | fired


# timestep

def padded_map(spikes):
    return np.pad(spikes.astype(np.int64), ((0, 0), (1, 1), (1, 1)))


def run_timestep(layer, spikes, weights, membranes, clear, update=update_neuron):
    """Run one timestep in the engine's loop order, updating membranes in place.

    Returns the spike words in output order.
    """
    padded = padded_map(spikes)
    words = []
    for tile_y in range(layer.tiles_y):
        for tile_x in range(layer.tiles_x):
            window = padded[:, 4 * tile_y:4 * tile_y + 6, 4 * tile_x:4 * tile_x + 6]
            for oc in range(layer.out_channels):

                # passes of one tile-channel
                total = np.zeros((4, 4), dtype=np.int64)
                for group in range(layer.groups):
                    channels = slice(8 * group, 8 * group + 8)
                    for dy in range(3):
                        for dx in range(3):
                            taps = window[channels, dy:dy + 4, dx:dx + 4]
                            total += np.tensordot(weights[oc, channels, dy, dx], taps, axes=1)
                assert np.abs(total).max() < SUM_LIMIT

                # membrane update and spike word
                fired = 0
                for lane in range(16):
                    r, c = divmod(lane, 4)
                    y, x = 4 * tile_y + r, 4 * tile_x + c
                    v = 0 if clear else int(membranes[oc, y, x])
                    spike, membranes[oc, y, x] = update(v, int(total[r, c]), layer.threshold, layer.leak)
                    fired |= spike << lane
                words.append(spike_word(oc, tile_y * layer.tiles_x + tile_x, fired))
    return words


def new_membranes(layer):
    return np.zeros((layer.out_channels, 4 * layer.tiles_y, 4 * layer.tiles_x), dtype=np.int64)


# pass lengths and cycle estimate

def pass_lengths(layer, spikes):
    """Pass lengths in loop order: tiles, output channels, channel groups."""
    padded = padded_map(spikes)
    lengths = []
    for tile_y in range(layer.tiles_y):
        for tile_x in range(layer.tiles_x):
            window = padded[:, 4 * tile_y:4 * tile_y + 6, 4 * tile_x:4 * tile_x + 6]
            busiest = [int(window[8 * group:8 * group + 8].sum(axis=0).max())
                       for group in range(layer.groups)]
            for oc in range(layer.out_channels):
                lengths.extend(max(MIN_PASS, count) for count in busiest)
    return lengths


def timestep_overhead(layer):
    first_window = 9 * layer.groups
    drain = 6
    return first_window + drain


def cycle_estimate(layer, spikes):
    """Estimated cycles from start to done, assuming the passes set the pace.

    The overhead is the first window's block reads and about six cycles from
    the last pick to seq_done. Layers with fewer than four output channels are
    paced by the window reads instead, which this estimate leaves out.
    """
    return sum(pass_lengths(layer, spikes)) + timestep_overhead(layer)


# case files

def read_hex(path):
    lines = (line.split("//")[0].strip() for line in Path(path).read_text().splitlines())
    return [int(line, 16) for line in lines if line]


def replay_case(folder):
    """Run a case folder through the model and compare with its spike files."""
    folder = Path(folder)
    params = read_hex(folder / "params.hex")
    layer = unpack_settings(params[0])
    timesteps, clear_mask = params[1], params[2]
    weights = unpack_weights(layer, read_hex(folder / "weights.hex"))
    membranes = new_membranes(layer)
    mismatches = 0
    print(f"{folder.name}: {layer}")
    for step in range(timesteps):
        spikes = unpack_spike_map(layer, read_hex(folder / f"smap_t{step}.hex"))
        words = run_timestep(layer, spikes, weights, membranes, clear_mask >> step & 1)
        expected = read_hex(folder / f"spk_t{step}.hex")
        mismatches += sum(a != b for a, b in zip(words, expected)) + abs(len(words) - len(expected))
        lengths = pass_lengths(layer, spikes)
        fired = sum(bin(word & 0xFFFF).count("1") for word in words)
        print(f"  t{step}: density {spikes.mean():.3f}, fired {fired} of {16 * len(words)}, "
              f"passes {len(lengths)}, mean pass {np.mean(lengths):.3f}, "
              f"pass cycles {sum(lengths)}, estimated cycles {cycle_estimate(layer, spikes)}")
    print(f"  {'MISMATCH' if mismatches else 'match'} ({mismatches} words differ)")
    return mismatches == 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: sce_model.py CASE_FOLDER...")
    results = [replay_case(folder) for folder in sys.argv[1:]]
    sys.exit(0 if all(results) else 1)
