#!/usr/bin/env python3
"""Quasi-cyclic code of the read engine: base matrix, expansion, encoder and code checks."""

import argparse
import itertools
import sys

import numpy as np

Z = 32
LAYERS = 4
COLUMNS = 36
INFO_COLUMNS = 32
N = Z * COLUMNS
K = Z * INFO_COLUMNS

# shift of the circulant at (layer, block column), -1 where there is none
SHIFTS = (
    (24, -1, 19, 13, -1, 4, 6, -1, 6, 7, -1, 30, 15, -1, 22, 7, -1, 17, 9, -1, 5, 13, -1, 21,
     2, -1, 25, 1, -1, 21, 5, -1, 1, 6, -1, 1),
    (26, 16, -1, 8, 9, -1, 22, 0, -1, 21, 24, -1, 13, 17, -1, 31, 12, -1, 14, 4, -1, 3, 3, -1,
     25, 26, -1, 2, 9, -1, 12, 27, -1, 12, 30, -1),
    (-1, 31, 30, -1, 19, 21, -1, 5, 19, -1, 20, 4, -1, 28, 5, -1, 15, 7, -1, 1, 23, -1, 10, 16,
     -1, 12, 5, -1, 17, 23, -1, 12, -1, -1, 24, 31),
    (2, 25, 22, 18, 6, 30, 27, 25, 18, 13, 15, 5, 26, 31, 20, 21, 1, 14, 2, 7, 7, 1, 10, 7,
     26, 5, 1, 2, 21, 5, 14, 22, 28, 29, 14, 20),
)

# circulant pattern of the parity block columns 32..35, one row per layer
PARITY_PATTERN = ((1, 1, 0, 1), (0, 1, 1, 0), (0, 0, 1, 1), (1, 1, 1, 1))

# information column c sits in layer 3 and in this pair, chosen by c mod 3
INFO_LAYER_PAIRS = ((0, 1), (1, 2), (0, 2))

# decoder schedule
SLOTS_PER_LAYER = 36
LAYER_CYCLES = 44
WRITEBACK_DELAY = 43
SYNDROME_DELAY = 80


def layer_columns(shifts, layer):
    return [c for c in range(COLUMNS) if shifts[layer][c] >= 0]


def expand(shifts=SHIFTS):
    """Parity-check matrix H (128 x 1152, uint8)."""
    h = np.zeros((LAYERS * Z, N), dtype=np.uint8)
    for layer in range(LAYERS):
        for c in layer_columns(shifts, layer):
            for r in range(Z):
                h[layer * Z + r, Z * c + (r + shifts[layer][c]) % Z] = 1
    return h


def gf2_rank(matrix):
    m = np.array(matrix, dtype=np.uint8) & 1
    rows, cols = m.shape
    rank = 0
    for col in range(cols):
        pivots = np.nonzero(m[rank:, col])[0]
        if pivots.size == 0:
            continue
        pivot = rank + pivots[0]
        m[[rank, pivot]] = m[[pivot, rank]]
        others = np.nonzero(m[:, col])[0]
        others = others[others != rank]
        m[others] ^= m[rank]
        rank += 1
        if rank == rows:
            break
    return rank


def gf2_inverse(matrix):
    m = np.array(matrix, dtype=np.uint8) & 1
    n = m.shape[0]
    aug = np.concatenate([m, np.eye(n, dtype=np.uint8)], axis=1)
    for col in range(n):
        pivots = np.nonzero(aug[col:, col])[0]
        if pivots.size == 0:
            raise ValueError("matrix is singular over GF(2)")
        pivot = col + pivots[0]
        aug[[col, pivot]] = aug[[pivot, col]]
        others = np.nonzero(aug[:, col])[0]
        others = others[others != col]
        aug[others] ^= aug[col]
    return aug[:, n:]


class Encoder:
    """Systematic encoder: codeword = [u, H_par^-1 H_info u]."""

    def __init__(self, shifts=SHIFTS):
        self.h = expand(shifts)
        self.h_info = self.h[:, :K].astype(np.int64)
        self.h_par_inverse = gf2_inverse(self.h[:, K:]).astype(np.int64)

    def encode(self, info_bits):
        u = np.asarray(info_bits, dtype=np.int64) & 1
        if u.shape != (K,):
            raise ValueError(f"expected {K} information bits")
        parity = (self.h_par_inverse @ ((self.h_info @ u) & 1)) & 1
        return np.concatenate([u, parity]).astype(np.uint8)


def syndrome_weight(h, codeword):
    return int(((h.astype(np.int64) @ np.asarray(codeword, dtype=np.int64)) & 1).sum())


# checks

def check_membership(shifts):
    failures = []
    for c in range(INFO_COLUMNS):
        expected = {3, *INFO_LAYER_PAIRS[c % 3]}
        present = {l for l in range(LAYERS) if shifts[l][c] >= 0}
        if present != expected:
            failures.append(f"column {c} in layers {sorted(present)}, expected {sorted(expected)}")
    for l in range(LAYERS):
        present = tuple(int(shifts[l][INFO_COLUMNS + j] >= 0) for j in range(4))
        if present != PARITY_PATTERN[l]:
            failures.append(f"layer {l} parity pattern {present}, expected {PARITY_PATTERN[l]}")
    for l in range(LAYERS):
        for c in layer_columns(shifts, l):
            if not 0 <= shifts[l][c] < Z:
                failures.append(f"shift {shifts[l][c]} at layer {l} column {c} out of range")
    return failures


def check_weights(shifts, h):
    failures = []
    layer_weights = [len(layer_columns(shifts, l)) for l in range(LAYERS)]
    if layer_weights != [24, 24, 23, 36]:
        failures.append(f"layer weights {layer_weights}, expected [24, 24, 23, 36]")
    row_weights = h.sum(axis=1)
    for l in range(LAYERS):
        rows = row_weights[l * Z:(l + 1) * Z]
        if not np.all(rows == layer_weights[l]):
            failures.append(f"rows of layer {l} have weights {sorted(set(rows.tolist()))}")
    column_weights = h.sum(axis=0)
    info_weights = set(column_weights[:K].tolist())
    if info_weights != {3}:
        failures.append(f"information column weights {sorted(info_weights)}, expected 3")
    parity_weights = [int(column_weights[Z * c]) for c in range(INFO_COLUMNS, COLUMNS)]
    if min(parity_weights) < 2:
        failures.append(f"parity column weights {parity_weights}, need at least 2")
    return failures, layer_weights, parity_weights


def check_four_cycles(shifts, h):
    failures = []
    for a, b in itertools.combinations(range(LAYERS), 2):
        shared = [c for c in range(COLUMNS) if shifts[a][c] >= 0 and shifts[b][c] >= 0]
        seen = {}
        for c in shared:
            difference = (shifts[a][c] - shifts[b][c]) % Z
            if difference in seen:
                failures.append(f"layers {a},{b}: columns {seen[difference]} and {c} share "
                                f"difference {difference}")
            seen[difference] = c

    # the same property read straight off H: no two checks share two bits
    overlap = h.astype(np.int64) @ h.T.astype(np.int64)
    np.fill_diagonal(overlap, 0)
    if overlap.max() > 1:
        rows = np.argwhere(overlap > 1)
        failures.append(f"H has {len(rows) // 2} check pairs sharing two or more bits, "
                        f"first checks {rows[0].tolist()}")
    return failures


def parity_determinant(shifts):
    """Exponents of det(H_par) in GF(2)[x]/(x^32 - 1), each circulant being x^shift."""
    counts = {}
    for order in itertools.permutations(range(LAYERS)):
        terms = [shifts[l][INFO_COLUMNS + order[l]] for l in range(LAYERS)]
        if min(terms) >= 0:
            exponent = sum(terms) % Z
            counts[exponent] = counts.get(exponent, 0) ^ 1
    return sorted(e for e, odd in counts.items() if odd)


def check_parity_invertible(shifts, h):
    failures = []
    determinant = parity_determinant(shifts)
    if len(determinant) % 2 == 0:
        failures.append(f"det(H_par) has {len(determinant)} terms, divisible by x + 1")
    pattern_rank = gf2_rank(PARITY_PATTERN)
    if pattern_rank != 4:
        failures.append(f"parity pattern rank {pattern_rank} over GF(2)")
    parity_rank = gf2_rank(h[:, K:])
    if parity_rank != LAYERS * Z:
        failures.append(f"expanded parity part rank {parity_rank}, expected {LAYERS * Z}")
    return failures, pattern_rank, parity_rank, determinant


def schedule_events(shifts, iterations, layer_cycles, writeback_delay):
    """(cycle, kind, column, layer index) of every posterior read and write."""
    events = []
    for step in range(iterations * LAYERS):
        layer = step % LAYERS
        t0 = step * layer_cycles
        columns = range(COLUMNS) if step == 0 else layer_columns(shifts, layer)
        for c in columns:
            events.append((t0 + c, "read", c, step))
            events.append((t0 + writeback_delay + c, "write", c, step))
    return events


def check_schedule(shifts, layer_cycles=LAYER_CYCLES, writeback_delay=WRITEBACK_DELAY,
                   slots=SLOTS_PER_LAYER, syndrome_delay=SYNDROME_DELAY, iterations=3):
    failures = []
    if slots > layer_cycles:
        failures.append(f"{slots} slots do not fit a {layer_cycles}-cycle layer")

    # read after write per column, and never a read and a write of one word in one cycle
    events = schedule_events(shifts, iterations, layer_cycles, writeback_delay)
    by_column = {}
    for cycle, kind, column, step in events:
        by_column.setdefault(column, []).append((cycle, kind, step))
    for column, column_events in by_column.items():
        column_events.sort(key=lambda e: (e[0], e[1] == "read"))
        pending = None
        for cycle, kind, step in column_events:
            if kind == "read":
                if pending is not None:
                    failures.append(f"column {column} read at {cycle} by step {step} before the "
                                    f"write of step {pending}")
                    break
                pending = step
            else:
                pending = None
    by_cycle = {}
    for cycle, kind, column, _ in events:
        by_cycle.setdefault((cycle, column), set()).add(kind)
    clashes = [key for key, kinds in by_cycle.items() if len(kinds) > 1]
    if clashes:
        failures.append(f"{len(clashes)} cycles read and write one column, first {min(clashes)}")

    # a zero syndrome must cancel the next iteration before its first posterior write
    first_write = layer_cycles + writeback_delay + min(layer_columns(shifts, 0))
    if syndrome_delay >= first_write:
        failures.append(f"syndrome verdict at t0+{syndrome_delay} not before the next "
                        f"iteration's first write at t0+{first_write}")
    return failures, first_write


def run_checks(shifts, layer_cycles=LAYER_CYCLES):
    h = expand(shifts)
    results = []

    failures = check_membership(shifts)
    results.append(("membership", failures, "information columns in layer 3 and their pair, "
                    "parity pattern 1101 0110 0011 1111"))

    failures, layer_weights, parity_weights = check_weights(shifts, h)
    results.append(("weights", failures, f"layer weights {layer_weights}, information column "
                    f"weight 3, parity column weights {parity_weights}"))

    failures = check_four_cycles(shifts, h)
    results.append(("no 4-cycles", failures, "shift differences distinct on every layer pair, "
                    "no two checks of H share two bits"))

    failures, pattern_rank, parity_rank, determinant = check_parity_invertible(shifts, h)
    terms = " + ".join(f"x^{e}" for e in determinant)
    results.append(("parity invertible", failures, f"pattern rank {pattern_rank} over GF(2), "
                    f"det(H_par) = {terms} ({len(determinant)} terms), expanded H_par rank "
                    f"{parity_rank} of {LAYERS * Z}"))

    failures, first_write = check_schedule(shifts, layer_cycles=layer_cycles)
    results.append(("schedule", failures, f"{SLOTS_PER_LAYER} slots in {layer_cycles}-cycle "
                    f"layers: column c read at t0+c, written at t0+{WRITEBACK_DELAY}+c, next read "
                    f"at t0+{layer_cycles}+c; syndrome at t0+{SYNDROME_DELAY}, next first write "
                    f"at t0+{first_write}"))

    if not any(f for _, f, _ in results):
        encoder = Encoder(shifts)
        rng = np.random.default_rng(1)
        weights = [syndrome_weight(h, encoder.encode(rng.integers(0, 2, K))) for _ in range(8)]
        failures = [f"syndrome weights {weights}"] if any(weights) else []
        results.append(("encoder", failures, "8 random words encode to zero syndrome"))
    return results


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="run the code checks")
    parser.add_argument("--perturb-shift", nargs=3, type=int, metavar=("LAYER", "COLUMN", "VALUE"),
                        help="replace one shift before checking (a bad input for the checks)")
    parser.add_argument("--layer-cycles", type=int, default=LAYER_CYCLES,
                        help="layer start-to-start cycles for the schedule check")
    parser.add_argument("--print-h", action="store_true", help="print the base matrix")
    args = parser.parse_args(argv)

    shifts = [list(row) for row in SHIFTS]
    if args.perturb_shift:
        layer, column, value = args.perturb_shift
        print(f"perturbed: layer {layer} column {column} shift {shifts[layer][column]} -> {value}")
        shifts[layer][column] = value

    if args.print_h:
        for l in range(LAYERS):
            print(f"L{l}: " + " ".join(f"{s:2d}" for s in shifts[l]))

    if not args.check:
        return 0
    results = run_checks(shifts, layer_cycles=args.layer_cycles)
    failed = 0
    for name, failures, detail in results:
        print(f"{'FAIL' if failures else 'ok  '} {name}: {detail}")
        for failure in failures:
            print(f"     {failure}")
        failed += bool(failures)
    print(f"{len(results) - failed} of {len(results)} checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
