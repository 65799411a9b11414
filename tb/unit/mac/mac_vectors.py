# ----------------------------------------------------------------------
# mac_vectors.py    Token vectors and slot check for the MAC bench
# ----------------------------------------------------------------------

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model import mhe_model as ref  # noqa: E402

GLOBAL = 255


def clamp16(value):
    return max(-32768, min(32767, value))


def random_pair(rng, centre, cell, reach):
    """A pair around centre, offsets up to reach cells, sometimes on a rounding tie."""
    cx, cy = centre
    coords = []
    for k in range(4):
        base = cx if k % 2 == 0 else cy
        coords.append(clamp16(base + rng.randint(-int(reach * cell), int(reach * cell))))
    return tuple(coords)


def edge_pairs(centre, cell, shift):
    """Pairs at the edges of the 12-bit range: -2048, 2047 and one step beyond."""
    cx, cy = centre
    unit = 1 if shift <= 0 else 1 << shift
    if shift < 0:
        low, high, beyond = -1024, 1023, 1024
    else:
        low, high, beyond = -2048 * unit, 2047 * unit, 2048 * unit
    pairs = [(cx + low, cy + high, cx + high, cy + low),
             (cx + high, cy + high, cx + low, cy + low),
             (cx + beyond, cy, cx, cy),
             (cx, cy + low - unit, cx, cy)]
    return [tuple(clamp16(c) for c in p) for p in pairs]


def pack_token(pair, null, end, is_global, vertex):
    word = 0
    for k, value in enumerate(pair):
        word |= (value & 0xFFFF) << (16 * k)
    return word | vertex << 64 | int(null) << 72 | int(end) << 73 | int(is_global) << 74


def generate(lanes, seed, out, big):
    rng = random.Random(seed)
    config = ref.Config(
        weights=[rng.choice([0, 0xFFFF, rng.randrange(65536)]) for _ in range(64)],
        lam=rng.randrange(1 << 31),
        floor=rng.randrange(1 << 31),
        origin_x=rng.randint(-3000, 3000),
        origin_y=rng.randint(-3000, 3000),
        cell_size=rng.randrange(4))
    k = 4 + config.cell_size
    cell = 1 << (k + 4)

    # Global pass, then vertex passes in random order
    passes = []
    centre = ref.vertex_position(config, ref.CENTRE_VERTEX)
    count = 1024 if big else rng.randint(20, 80)
    if big:
        pairs = [edge_pairs(centre, cell, k - 2)[i % 2] for i in range(count)]
    else:
        pairs = [random_pair(rng, centre, cell, 8.5) for _ in range(count)]
        pairs += edge_pairs(centre, cell, k - 2)
    passes.append((GLOBAL, centre, k - 2, False, pairs))
    for _ in range(12 if big else 45):
        vertex = rng.randrange(ref.VERTICES)
        centre = ref.vertex_position(config, vertex)
        size = rng.choice([0, 0, 1, 1, rng.randint(2, 10), rng.randint(2, 10), rng.randint(10, 60)])
        pairs = [random_pair(rng, centre, cell, 4.3) for _ in range(size)]
        if size and rng.random() < 0.3:
            pairs += edge_pairs(centre, cell, k - 5)
        passes.append((vertex, centre, k - 5, True, pairs))

    tokens = []
    expected = []
    range_events = 0
    for vertex, centre, shift, vertex_pass, pairs in passes:
        if pairs:
            for i, pair in enumerate(pairs):
                tokens.append(pack_token(pair, False, i == len(pairs) - 1, not vertex_pass, vertex))
                range_events += ref.row_values(config, pair, centre, shift, vertex_pass)[2]
        else:
            tokens.append(pack_token((0, 0, 0, 0), True, True, not vertex_pass, vertex))
        words = [ref.pack_pair(*pair) for pair in pairs]
        slot = ref.pass_slot(config, words, centre, shift, vertex_pass, vertex, lanes)
        expected.append(slot_words(slot))

    out.mkdir(parents=True, exist_ok=True)
    (out / 'tokens.hex').write_text(''.join(f'{t:019x}\n' for t in tokens))
    settings = list(config.weights) + [config.origin_x & 0xFFFF, config.origin_y & 0xFFFF,
                                       config.cell_size, config.lam, config.effective_floor()]
    (out / 'config.hex').write_text(''.join(f'{v:08x}\n' for v in settings))
    (out / 'expected.txt').write_text(
        ''.join(' '.join(f'{w:0128x}' for w in words) + '\n' for words in expected)
        + f'range {range_events}\n')
    print(f'{out}: {len(tokens)} tokens, {len(expected)} slots, {range_events} range events')


def slot_words(slot):
    words = [0, 0, 0, 0]
    for e, value in enumerate(slot.entries):
        words[e // 16] |= value << (32 * (e % 16))
    words[3] = slot.lam | slot.floor << 32 | (slot.vertex & 0xFF) << 64
    return words


def check(out):
    expected = (out / 'expected.txt').read_text().split('\n')
    result = (out / 'result.txt').read_text().split('\n')
    expected = [line for line in expected if line]
    result = [line for line in result if line and not line.startswith('stall')]
    failures = 0
    if len(expected) != len(result):
        print(f'FAIL line count: expected {len(expected)}, got {len(result)}')
        failures += 1
    for index, (want, got) in enumerate(zip(expected, result)):
        if want == got:
            continue
        failures += 1
        if failures > 10:
            continue
        if want.startswith('range') or got.startswith('range'):
            print(f'FAIL {want!r} != {got!r}')
            continue
        for w, (a, b) in enumerate(zip(want.split(), got.split())):
            for k in range(16):
                x = int(a, 16) >> (32 * k) & 0xFFFFFFFF
                y = int(b, 16) >> (32 * k) & 0xFFFFFFFF
                if x != y:
                    print(f'FAIL slot {index} word {w} field {k}: expected {x:08x}, got {y:08x}')
    print(f'{"PASS" if failures == 0 else "FAIL"} {out.name}: {len(expected) - 1} slots compared')
    return failures == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('command', choices=['generate', 'check'])
    parser.add_argument('out', type=Path)
    parser.add_argument('--lanes', type=int, default=8)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--big', action='store_true')
    args = parser.parse_args()
    if args.command == 'generate':
        generate(args.lanes, args.seed, args.out, args.big)
    else:
        sys.exit(0 if check(args.out) else 1)


if __name__ == '__main__':
    main()
