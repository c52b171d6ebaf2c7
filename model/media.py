"""Phase-change MLC channel: cell states, drifting Gaussian resistance positions, sensing."""

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ldpc_code import COLUMNS, N, Z  # noqa: E402
from ldpc_model import (BINS, CELLS_PER_BEAT, REFERENCES, STATE_OF_BITS, STATES,  # noqa: E402
                        reset_reference)

# resistance positions on the sense scale 0..1023
STATE_MEANS = (128.0, 384.0, 640.0, 896.0)
DRIFT_PER_BIN = (0.0, 0.5, 1.0, 1.5)
SPREAD_AT_WRITE = (30.0, 34.0, 38.0, 42.0)
SPREAD_PER_BIN = 0.5
READ_NOISE = 8.0

# table scale: D units per nat of log-likelihood (four of them make one LLR step)
TABLE_SCALE = 8.0


class Medium:
    """Resistance model of one channel; stress scales the spread beyond what the table expects."""

    def __init__(self, means=STATE_MEANS, drift=DRIFT_PER_BIN, spread=SPREAD_AT_WRITE,
                 spread_per_bin=SPREAD_PER_BIN, read_noise=READ_NOISE):
        self.means = means
        self.drift = drift
        self.spread = spread
        self.spread_per_bin = spread_per_bin
        self.read_noise = read_noise

    def mean(self, drift_bin, state):
        return self.means[state] + self.drift[state] * drift_bin

    def cell_spread(self, drift_bin, state):
        return self.spread[state] + self.spread_per_bin * drift_bin

    def sense_spread(self, drift_bin, state):
        return math.hypot(self.cell_spread(drift_bin, state), self.read_noise)

    # mixture words

    def mixture_word(self, drift_bin, state):
        sigma = self.sense_spread(drift_bin, state)
        narrowest = min(self.sense_spread(drift_bin, s) for s in range(STATES))
        mu = min(max(int(round(self.mean(drift_bin, state))), 0), 1023)
        k = min(max(int(round(128.0 * math.sqrt(TABLE_SCALE) / sigma)), 1), 63)
        c = min(max(int(round(TABLE_SCALE * math.log(sigma / narrowest))), 0), 255)
        return c << 16 | k << 10 | mu

    def mixture_words(self):
        return [self.mixture_word(b, s) for b in range(BINS) for s in range(STATES)]

    # cells

    @staticmethod
    def cell_states(codeword):
        bits = np.asarray(codeword, dtype=np.int64).reshape(N // 2, 2)
        return np.array([STATE_OF_BITS[(int(upper), int(lower))] for lower, upper in bits])

    def program(self, codeword, drift_bin, rng, stress=1.0):
        """Resistance position of every cell after drift to this bin."""
        states = self.cell_states(codeword)
        means = np.array([self.mean(drift_bin, s) for s in range(STATES)])[states]
        spreads = np.array([self.cell_spread(drift_bin, s) for s in range(STATES)])[states]
        return means + stress * spreads * rng.standard_normal(states.size)

    def sense(self, positions, refs, rng):
        """Beats (sns_cells words) of one read with fresh read noise."""
        sensed = positions + self.read_noise * rng.standard_normal(positions.size)
        regions = np.searchsorted(np.asarray(refs, dtype=float), sensed, side="right")
        regions = regions.reshape(COLUMNS, CELLS_PER_BEAT)
        beats = []
        for column in range(COLUMNS):
            word = 0
            for i in range(CELLS_PER_BEAT):
                word |= int(regions[column, i]) << (3 * i)
            beats.append(word)
        return beats


def default_references():
    return [[reset_reference(a, j) for j in range(REFERENCES)] for a in range(4)]


def raw_errors(codeword, beats):
    """Bit errors of a hard read that takes regions 0-1, 2-3, 4-5, 6-7 as states 0..3."""
    from ldpc_model import STATE_BITS
    errors = 0
    for column in range(COLUMNS):
        for i in range(CELLS_PER_BEAT):
            state = ((beats[column] >> (3 * i)) & 7) >> 1
            upper, lower = STATE_BITS[state]
            errors += (lower != codeword[Z * column + 2 * i]) + (upper != codeword[Z * column + 2 * i + 1])
    return errors
