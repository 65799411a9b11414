# ----------------------------------------------------------------------
# gen_vectors.py    Vectors of the solver and FP unit benches
# ----------------------------------------------------------------------

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..'))

from model import fp32
from model import solver_program as sp
from model.check_fp32 import SPECIAL
from model.fp32 import ONE, POS_ZERO, NEG_ZERO, NAN, POS_INF, NEG_INF

NO_FORCE = 0xFF
DEFAULT_LAMBDA = 0x3C800000
DEFAULT_FLOOR = 0x37800000


def pack(words, width=32):
    value = 0
    for k, word in enumerate(words):
        value |= (word & ((1 << width) - 1)) << (width * k)
    return value


def slot(entries, lam, floor, vertex):
    words = [pack(entries[16 * w:16 * w + 16]) for w in range(3)]
    words.append(lam | (floor << 32) | (vertex << 64))
    return words


def identity_like(rng, spread):
    values = (1 + rng.gauss(0, spread), rng.gauss(0, spread), rng.gauss(0, 5 * spread),
              rng.gauss(0, spread), 1 + rng.gauss(0, spread), rng.gauss(0, 5 * spread),
              rng.gauss(0, spread / 2), rng.gauss(0, spread / 2))
    return [fp32.from_float(v) for v in values]


# ----------------------------------------------------------------------
# Solver slots
# ----------------------------------------------------------------------

def edge_case(rng, kind, vertex):
    """Slot contents for the named edge case."""
    lam, floor = DEFAULT_LAMBDA, DEFAULT_FLOOR
    if kind == 'singular_zero_lambda':
        entries = [0] * sp.ENTRIES
        lam = POS_ZERO
    elif kind == 'collinear':
        entries = sp.random_system(rng)
        # Rows 0 and 1 equal, so the second pivot cancels
        for j in range(8):
            entries[sp.matrix_entry(min(1, j), max(1, j))] = entries[sp.matrix_entry(min(0, j), max(0, j))]
        lam = POS_ZERO
    elif kind == 'empty':
        entries = [0] * sp.ENTRIES
    elif kind == 'overflow':
        entries = [0x7F000000 | rng.getrandbits(23) for _ in range(sp.ENTRIES)]
        lam = 0x7F000000
    elif kind == 'negative_pivot':
        entries = sp.random_system(rng)
        entries[0] = 0xC2000000
        lam = POS_ZERO
    elif kind == 'nan_entries':
        entries = sp.random_system(rng)
        for _ in range(3):
            entries[rng.randrange(sp.ENTRIES)] = rng.choice([NAN, POS_INF, NEG_INF, 0xFFFFFFFF])
    elif kind == 'subnormal_entries':
        entries = [rng.getrandbits(23) | (rng.getrandbits(1) << 31) for _ in range(sp.ENTRIES)]
        floor = 0x3F800000
    else:
        raise ValueError(kind)
    return entries, lam, floor, vertex


EDGE_KINDS = ('singular_zero_lambda', 'collinear', 'empty', 'overflow', 'negative_pivot',
              'nan_entries', 'subnormal_entries')

FORCE_KINDS = ('nan', 'inf', 'huge', 'zero_ti', 'random')


def forced_word(rng, kind):
    if kind == 'nan':
        word = identity_like(rng, 0.1)
        word[rng.randrange(8)] = NAN
    elif kind == 'inf':
        word = identity_like(rng, 0.1)
        word[rng.randrange(8)] = rng.choice([POS_INF, NEG_INF])
    elif kind == 'huge':
        word = [0x7F000000 | rng.getrandbits(23) for _ in range(8)]
    elif kind == 'zero_ti':
        # ti is zero for a left source (g = -1) or an upper source (h = -1),
        # and near zero for the corner (g = 4/3)
        word = identity_like(rng, 0.1)
        word[6] = rng.choice([0xBF800000, 0x3FAAAAAB, POS_ZERO])
        word[7] = 0xBF800000 if word[6] == POS_ZERO else POS_ZERO
    else:
        word = [sp.random_pattern(rng) for _ in range(8)]
    return word


def solver_vectors(rng, count, directory):
    store = [identity_like(rng, 0.05) for _ in range(64)]
    store_init = [list(w) for w in store]
    cases = []

    # A frame in raster order, then random vertices with edge cases and forced priors
    order = [sp.GLOBAL_VERTEX] + list(range(117))
    while len(order) < count:
        order.append(rng.choice([sp.GLOBAL_VERTEX, 0, rng.randint(1, 116), 13 * rng.randint(1, 8),
                                 rng.randint(1, 12)]))
    order = order[:count]
    edge_positions = set(rng.sample(range(1, count), min(count - 1, max(len(EDGE_KINDS) * 3, count // 6))))
    force_positions = set(rng.sample(range(1, count), min(count - 1, max(len(FORCE_KINDS) * 3, count // 8))))
    edge_cycle = 0
    force_cycle = 0

    for n, vertex in enumerate(order):
        if n in edge_positions:
            kind = EDGE_KINDS[edge_cycle % len(EDGE_KINDS)]
            edge_cycle += 1
            entries, lam, floor, vertex = edge_case(rng, kind, vertex)
        else:
            entries = sp.random_system(rng) if rng.random() < 0.7 else \
                [sp.random_pattern(rng) for _ in range(sp.ENTRIES)]
            lam = rng.choice([DEFAULT_LAMBDA, DEFAULT_LAMBDA, POS_ZERO, ONE, 0x3A800000])
            floor = rng.choice([DEFAULT_FLOOR, 0x3C000000, 0x3F800000])

        force_index, force_data = NO_FORCE, [0] * 8
        if n in force_positions:
            info = sp.Vertex(vertex)
            if info.source_p is not None:
                force_index = rng.choice([info.source_p, info.source_q])
                force_data = forced_word(rng, FORCE_KINDS[force_cycle % len(FORCE_KINDS)])
                force_cycle += 1
                store[force_index] = list(force_data)

        words = slot(entries, lam, floor, vertex)
        result = sp.solve(words, store)
        store[result.write_word] = list(result.words)
        cases.append((words, force_index, force_data, vertex, result))

    with open(os.path.join(directory, 'store_init.hex'), 'w') as f:
        for word in store_init:
            f.write(f'{pack(word):064x}\n')
    with open(os.path.join(directory, 'store_final.hex'), 'w') as f:
        for word in store:
            f.write(f'{pack(word):064x}\n')
    with open(os.path.join(directory, 'slots.hex'), 'w') as f:
        for words, *_ in cases:
            for w in words:
                f.write(f'{w:0128x}\n')
    with open(os.path.join(directory, 'forces.hex'), 'w') as f:
        for _, index, data, _, _ in cases:
            f.write(f'{(index << 256) | pack(data):066x}\n')
    with open(os.path.join(directory, 'expect.hex'), 'w') as f:
        for _, _, _, vertex, result in cases:
            value = (result.pivot << 265) | (result.replaced << 264) | (vertex << 256) | pack(result.words)
            f.write(f'{value:068x}\n')
    pivots = sum(c[4].pivot for c in cases)
    replaced = sum(c[4].replaced for c in cases)
    print(f'solver vectors: {count} slots, {pivots} with pivot events, {replaced} with replacements, '
          f'{force_cycle} forced priors, solve {sp.solve_cycles()} cycles')
    return sp.solve_cycles()


# ----------------------------------------------------------------------
# FP unit operands
# ----------------------------------------------------------------------

OPS = {'add': 0, 'sub': 1, 'mul': 2, 'div': 3, 'sqrt': 4}


def fp_expected(name, a, b):
    if name == 'add':
        return fp32.fp_add(a, b)
    if name == 'sub':
        return fp32.fp_sub(a, b)
    if name == 'mul':
        return fp32.fp_mul(a, b)
    if name == 'div':
        return fp32.fp_div(a, b)
    return fp32.fp_sqrt(b)


def operand(rng):
    r = rng.random()
    if r < 0.08:
        return rng.choice([NAN, POS_INF, NEG_INF, POS_ZERO, NEG_ZERO, 0x00000123, 0x80400000, 0x7F7FFFFF,
                           0x00800000, 0x80800000, ONE, 0xFFFFFFFF])
    if r < 0.3:
        return rng.getrandbits(32)
    if r < 0.4:
        # Near the flush and overflow edges
        return (rng.getrandbits(1) << 31) | (rng.choice([1, 2, 3, 252, 253, 254]) << 23) | rng.getrandbits(23)
    return (rng.getrandbits(1) << 31) | (rng.randint(90, 164) << 23) | rng.getrandbits(23)


def fp_vectors(rng, count, directory):
    rows = []
    for name, a, b, _ in SPECIAL:
        if name == 'sqrt':
            rows.append(('sqrt', 0, a))
        else:
            rows.append((name, a, b))
    # Rounding carries at the top and bottom of the exponent range
    for _ in range(count // 20):
        exponent = rng.choice([1, 2, 3, 126, 127, 252, 253, 254])
        a = (rng.getrandbits(1) << 31) | (exponent << 23) | (0x7FFFFF - rng.getrandbits(4))
        name = rng.choice(['add', 'sub', 'mul'])
        if name == 'mul':
            b = (rng.getrandbits(1) << 31) | (rng.choice([126, 127, 128]) << 23) | rng.getrandbits(2)
        else:
            b_exponent = max(1, exponent - rng.randint(20, 26))
            b = (rng.getrandbits(1) << 31) | (b_exponent << 23) | rng.getrandbits(23)
        rows.append((name, a, b))
    for _ in range(count):
        name = rng.choice(list(OPS))
        a, b = operand(rng), operand(rng)
        if rng.random() < 0.25:
            # Close exponents exercise cancellation and rounding ties
            b = (b & 0x807FFFFF) | (a & 0x7F800000)
            if rng.random() < 0.3:
                b = (a ^ rng.getrandbits(3)) ^ 0x80000000
        rows.append((name, a, b))
    with open(os.path.join(directory, 'fp.hex'), 'w') as f:
        for name, a, b in rows:
            f.write(f'{OPS[name]:x} {a:08x} {b:08x} {fp_expected(name, a, b):08x}\n')
    print(f'fp vectors: {len(rows)} operations including {len(SPECIAL)} special cases')
    return len(rows)


def main():
    parser = argparse.ArgumentParser(description='Write solver and FP unit bench vectors')
    parser.add_argument('directory')
    parser.add_argument('--slots', type=int, default=160)
    parser.add_argument('--fp', type=int, default=200000)
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.directory, exist_ok=True)
    rng = random.Random(args.seed)
    solve = solver_vectors(rng, args.slots, args.directory)
    fp_count = fp_vectors(rng, args.fp, args.directory)
    with open(os.path.join(args.directory, 'counts.txt'), 'w') as f:
        f.write(f'+slots={args.slots} +solve_cycles={solve} +fp_ops={fp_count}\n')
    return 0


if __name__ == '__main__':
    sys.exit(main())
