#!/usr/bin/env python3
"""Bit-exact model of one channel partition: table builder, mapper, decoder and outcome."""

import argparse
import os
import sys
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ldpc_code import COLUMNS, INFO_COLUMNS, LAYERS, SHIFTS, Z, layer_columns  # noqa: E402

REGIONS = 8
REFERENCES = 7
ATTEMPTS = 4
BINS = 64
STATES = 4
CELLS_PER_BEAT = 16
MAX_ITERATIONS = 10

# settings word addresses
ADDR_OFFSET = 0x000
ADDR_ITER_LIMIT = 0x001
ADDR_RETRY_LIMIT = 0x002
ADDR_REF = 0x008
ADDR_MIX = 0x100

# read outcomes as in reads.hex
DELIVERED = 0
NOTICE = 1
UNCORRECTABLE = 2
OUTCOME_NAMES = {DELIVERED: "delivered, status 0", NOTICE: "failure notice",
                 UNCORRECTABLE: "delivered, status 1 (uncorrectable)"}

# bits of state s as (upper, lower); states in order of increasing resistance
STATE_BITS = ((1, 1), (1, 0), (0, 0), (0, 1))
STATE_OF_BITS = {bits: s for s, bits in enumerate(STATE_BITS)}


def reset_reference(attempt, j):
    return 128 * (j + 1) + 16 * attempt


def clamp_iter_limit(value):
    value &= 0xF
    if value == 0:
        return 1
    return min(value, MAX_ITERATIONS)


@dataclass
class Settings:
    """Settings words of one partition, with their reset values."""
    offset: int = 1
    iter_limit: int = 10
    retry_limit: int = 3
    refs: list = field(default_factory=lambda: [[reset_reference(a, j) for j in range(REFERENCES)]
                                                for a in range(ATTEMPTS)])
    mix: list = field(default_factory=lambda: [None] * (BINS * STATES))

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == ADDR_OFFSET:
            self.offset = data & 0x3
        elif address == ADDR_ITER_LIMIT:
            self.iter_limit = clamp_iter_limit(data)
        elif address == ADDR_RETRY_LIMIT:
            self.retry_limit = data & 0x3
        elif ADDR_REF <= address < ADDR_REF + 8 * ATTEMPTS and (address - ADDR_REF) % 8 < REFERENCES:
            attempt, j = divmod(address - ADDR_REF, 8)
            self.refs[attempt][j] = data & 0x3FF
        elif ADDR_MIX <= address < ADDR_MIX + BINS * STATES:
            self.mix[address - ADDR_MIX] = data

    def mixture(self, drift_bin):
        words = self.mix[STATES * drift_bin:STATES * drift_bin + STATES]
        if any(w is None for w in words):
            raise ValueError(f"mixture words of bin {drift_bin} were never written")
        return words


# table builder

def region_centres(refs):
    centres = [max(refs[0] - 16, 0)]
    centres += [(refs[r - 1] + refs[r]) >> 1 for r in range(1, REFERENCES)]
    centres.append(min(refs[6] + 16, 1023))
    return centres


def state_distance(x, word):
    mu = word & 0x3FF
    k = (word >> 10) & 0x3F
    c = (word >> 16) & 0xFF
    d = abs(x - mu)
    t = min((d * k) >> 4, 255)
    return min(((t * t) >> 7) + c, 511)


def build_table(mix_words, refs):
    """LLR[region][bit] for the four mixture words of a bin and seven references."""
    table = []
    for x in region_centres(refs):
        distances = [state_distance(x, mix_words[s]) for s in range(STATES)]
        llrs = []
        for bit in range(2):
            position = 1 - bit
            ones = min(distances[s] for s in range(STATES) if STATE_BITS[s][position] == 1)
            zeros = min(distances[s] for s in range(STATES) if STATE_BITS[s][position] == 0)
            diff = ones - zeros
            m = min(abs(diff) >> 2, 31)
            llrs.append(-m if diff < 0 else m)
        table.append(llrs)
    return table


def table_bus(table):
    bus = 0
    for r in range(REGIONS):
        for bit in range(2):
            bus |= (table[r][bit] & 0x3F) << ((2 * r + bit) * 6)
    return bus


# mapper

def map_beat(cells, table):
    lanes = np.zeros(Z, dtype=np.int64)
    for i in range(CELLS_PER_BEAT):
        region = (cells >> (3 * i)) & 0x7
        lanes[2 * i] = table[region][0]
        lanes[2 * i + 1] = table[region][1]
    return lanes


def map_codeword(beats, table):
    return np.stack([map_beat(cells, table) for cells in beats])


# decoder

def sat8(values):
    return np.clip(values, -127, 127)


def magnitude(q):
    return np.minimum(np.abs(q), 63)


def check_input(posterior_word, message):
    return sat8(posterior_word - message)


class CheckState:
    """Stored check state of one layer: minima, index, sign product and edge signs."""

    def __init__(self, columns):
        self.min1 = np.zeros(Z, dtype=np.int64)
        self.min2 = np.zeros(Z, dtype=np.int64)
        self.index = np.zeros(Z, dtype=np.int64)
        self.sprod = np.zeros(Z, dtype=bool)
        self.esign = {c: np.zeros(Z, dtype=bool) for c in columns}

    def message(self, column, offset):
        m = np.where(self.index == column, self.min2, self.min1)
        m = np.maximum(m - offset, 0)
        return np.where(self.sprod ^ self.esign[column], -m, m)


def rotation(shift):
    return (np.arange(Z) + shift) % Z


def process_layer(posterior, layer, state, first_iteration, offset, shifts=SHIFTS):
    """One layer in place on posterior[36][32]; returns the layer's new check state."""
    columns = layer_columns(shifts, layer)
    min1 = np.full(Z, 63, dtype=np.int64)
    min2 = np.full(Z, 63, dtype=np.int64)
    index = np.zeros(Z, dtype=np.int64)
    sprod = np.zeros(Z, dtype=bool)
    new_state = CheckState(columns)
    q_words = {}

    # read side: Q and the min-finder, columns in order
    for c in columns:
        rot = rotation(shifts[layer][c])
        r_old = np.zeros(Z, dtype=np.int64) if first_iteration else state.message(c, offset)
        q = check_input(posterior[c][rot], r_old)
        mag = magnitude(q)
        lower1 = mag < min1
        lower2 = ~lower1 & (mag < min2)
        min2 = np.where(lower1, min1, np.where(lower2, mag, min2))
        min1 = np.where(lower1, mag, min1)
        index = np.where(lower1, c, index)
        sign = q < 0
        sprod = sprod ^ sign
        new_state.esign[c] = sign
        q_words[c] = q

    new_state.min1, new_state.min2, new_state.index, new_state.sprod = min1, min2, index, sprod

    # write-back side
    for c in columns:
        rot = rotation(shifts[layer][c])
        r_new = new_state.message(c, offset)
        posterior[c][rot] = sat8(q_words[c] + r_new)
    return new_state


def hard_decisions(posterior):
    return (np.asarray(posterior) < 0).astype(np.int64)


def syndrome(posterior, shifts=SHIFTS):
    hard = hard_decisions(posterior)
    syn = np.zeros((LAYERS, Z), dtype=np.int64)
    for layer in range(LAYERS):
        for c in layer_columns(shifts, layer):
            syn[layer] ^= hard[c][rotation(shifts[layer][c])]
    return syn


def decision_words(posterior):
    hard = hard_decisions(posterior)
    weights = np.array([1 << j for j in range(Z)], dtype=np.int64)
    return [int((hard[w] * weights).sum()) for w in range(INFO_COLUMNS)]


@dataclass
class DecodeResult:
    iterations: int
    converged: bool
    posterior: np.ndarray
    syndrome_weights: list


def decode(channel_llr, offset=1, iter_limit=10, shifts=SHIFTS):
    """Layered offset min-sum on channel LLRs [36][32]; iter_limit is used as given."""
    posterior = np.array(channel_llr, dtype=np.int64).reshape(COLUMNS, Z).copy()
    states = [None] * LAYERS
    syndrome_weights = []
    for iteration in range(1, iter_limit + 1):
        for layer in range(LAYERS):
            states[layer] = process_layer(posterior, layer, states[layer], iteration == 1, offset,
                                          shifts)
        weight = int(syndrome(posterior, shifts).sum())
        syndrome_weights.append(weight)
        if weight == 0:
            return DecodeResult(iteration, True, posterior, syndrome_weights)
    return DecodeResult(iter_limit, False, posterior, syndrome_weights)


def read_outcome(converged, attempt, retry_limit):
    if converged:
        return DELIVERED
    if attempt < retry_limit:
        return NOTICE
    return UNCORRECTABLE


@dataclass
class ReadResult:
    iterations: int
    outcome: int
    words: list
    table: list
    syndrome_weights: list


def process_read(settings, beats, drift_bin, attempt):
    """A whole read as the partition sees it: table, mapper, decoder, outcome, decision words."""
    table = build_table(settings.mixture(drift_bin), settings.refs[attempt])
    llr = map_codeword(beats, table)
    result = decode(llr, settings.offset, settings.iter_limit)
    outcome = read_outcome(result.converged, attempt, settings.retry_limit)
    words = [0] * INFO_COLUMNS if outcome == NOTICE else decision_words(result.posterior)
    return ReadResult(result.iterations, outcome, words, table, result.syndrome_weights)


# case files

def read_hex_lines(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def load_settings(path, settings=None):
    settings = settings or Settings()
    for line in read_hex_lines(path):
        settings.write((line >> 32) & 0x3FF, line & 0xFFFFFFFF)
    return settings


@dataclass
class ReadRecord:
    tag: int
    attempt: int
    drift_bin: int
    iterations: int
    outcome: int
    first_beat_line: int

    def pack(self):
        return ((self.tag & 0xFF) << 56 | (self.attempt & 0x3) << 54 | (self.drift_bin & 0x3F) << 48
                | (self.iterations & 0xF) << 44 | (self.outcome & 0x3) << 42
                | (self.first_beat_line & 0xFFFF) << 24)

    @classmethod
    def unpack(cls, word):
        return cls(tag=(word >> 56) & 0xFF, attempt=(word >> 54) & 0x3, drift_bin=(word >> 48) & 0x3F,
                   iterations=(word >> 44) & 0xF, outcome=(word >> 42) & 0x3,
                   first_beat_line=(word >> 24) & 0xFFFF)


def load_case_set(folder):
    settings = load_settings(os.path.join(folder, "settings.hex"))
    reads = [ReadRecord.unpack(w) for w in read_hex_lines(os.path.join(folder, "reads.hex"))]
    beats = read_hex_lines(os.path.join(folder, "beats.hex"))
    decisions = read_hex_lines(os.path.join(folder, "decisions.hex"))
    count = read_hex_lines(os.path.join(folder, "count.hex"))[0]
    return settings, reads, beats, decisions, count


def check_case_set(folder, verbose=False):
    """Decode every read of a case set and compare with its expected results."""
    settings, reads, beats, decisions, count = load_case_set(folder)
    errors = []
    if count != len(reads):
        errors.append(f"count.hex says {count}, reads.hex has {len(reads)} reads")
    for number, record in enumerate(reads):
        first = record.first_beat_line
        result = process_read(settings, beats[first:first + COLUMNS], record.drift_bin, record.attempt)
        expected = decisions[INFO_COLUMNS * number:INFO_COLUMNS * (number + 1)]
        if verbose:
            print(f"read {number}: tag {record.tag:#04x} attempt {record.attempt} bin {record.drift_bin} "
                  f"iterations {result.iterations} outcome {result.outcome}")
        if (result.iterations, result.outcome) != (record.iterations, record.outcome):
            errors.append(f"read {number}: model gives iterations {result.iterations} outcome "
                          f"{result.outcome}, file has {record.iterations} {record.outcome}")
        if result.words != expected:
            errors.append(f"read {number}: decision words differ")
    return errors


def print_read(result):
    print(f"iterations {result.iterations}")
    print(f"outcome {result.outcome} ({OUTCOME_NAMES[result.outcome]})")
    print("syndrome weight per iteration " + " ".join(str(w) for w in result.syndrome_weights))
    print("decision words")
    for row in range(0, INFO_COLUMNS, 8):
        print(f"  {row:2d}: " + " ".join(f"{w:08x}" for w in result.words[row:row + 8]))


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Decode one read as the partition does and print its iterations, outcome and "
                    "decision words.")
    parser.add_argument("--set", help="case set folder (tests/cases/NAME); takes settings and beats")
    parser.add_argument("--read", type=int, default=0, help="read number within the set")
    parser.add_argument("--settings", help="settings.hex to apply (with --beats)")
    parser.add_argument("--beats", help="file of 36 beats, 12 hex digits a line")
    parser.add_argument("--first-line", type=int, default=0, help="first beat line within --beats")
    parser.add_argument("--bin", type=int, default=0, help="drift bin (with --beats)")
    parser.add_argument("--attempt", type=int, default=0, help="attempt (with --beats)")
    parser.add_argument("--offset", type=int, help="OFFSET written after the settings")
    parser.add_argument("--iter-limit", type=int, help="ITER_LIMIT written after the settings")
    parser.add_argument("--retry-limit", type=int, help="RETRY_LIMIT written after the settings")
    parser.add_argument("--table", action="store_true", help="print the LLR table")
    args = parser.parse_args(argv)

    expected = None
    if args.set:
        settings, reads, beats, decisions, _ = load_case_set(args.set)
        record = reads[args.read]
        drift_bin, attempt = record.drift_bin, record.attempt
        beats = beats[record.first_beat_line:record.first_beat_line + COLUMNS]
        expected = (record, decisions[INFO_COLUMNS * args.read:INFO_COLUMNS * (args.read + 1)])
        print(f"read {args.read} of {args.set}: tag {record.tag:#04x} attempt {attempt} bin {drift_bin}")
    elif args.beats and args.settings:
        settings = load_settings(args.settings)
        drift_bin, attempt = args.bin, args.attempt
        beats = read_hex_lines(args.beats)[args.first_line:args.first_line + COLUMNS]
        if len(beats) != COLUMNS:
            parser.error(f"need {COLUMNS} beats, found {len(beats)}")
    else:
        parser.error("give --set, or --beats with --settings")

    if args.offset is not None:
        settings.write(ADDR_OFFSET, args.offset)
    if args.iter_limit is not None:
        settings.write(ADDR_ITER_LIMIT, args.iter_limit)
    if args.retry_limit is not None:
        settings.write(ADDR_RETRY_LIMIT, args.retry_limit)
    print(f"OFFSET {settings.offset} ITER_LIMIT {settings.iter_limit} RETRY_LIMIT {settings.retry_limit} "
          f"references {settings.refs[attempt]}")

    result = process_read(settings, beats, drift_bin, attempt)
    if args.table:
        for r, (lower, upper) in enumerate(result.table):
            print(f"  region {r}: lower {lower:3d} upper {upper:3d}")
        print(f"  table bus {table_bus(result.table):024x}")
    print_read(result)

    if expected is not None and args.iter_limit is None and args.offset is None \
            and args.retry_limit is None:
        record, words = expected
        same = (result.iterations == record.iterations and result.outcome == record.outcome
                and result.words == words)
        print("matches the set's expected results" if same else "DIFFERS from the set's expected results")
        return 0 if same else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
