# ----------------------------------------------------------------------
# mac_vectors.py    Token vectors and slot check for the MAC bench
# ----------------------------------------------------------------------

import argparse
import itertools
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model import mhe_model as ref  # noqa: E402

GLOBAL = 255
CASES  = ('empty_after_full', 'empty_cell0', 'empty_vertex', 'reset_empty', 'stall_end')

# Slot control word: core reset before the slot's first token, and a
# directed stall placed on the slot's end mark (offset + 8, length in cycles)
RESET_BEFORE  = 1 << 31
OFFSET_SHIFT  = 24
OFFSET_BIAS   = 8
STALL_OFFSETS = (0, -1, 1, -2, 2)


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


def slot_words(slot):
    words = [0, 0, 0, 0]
    for e, value in enumerate(slot.entries):
        words[e // 16] |= value << (32 * (e % 16))
    words[3] = slot.lam | slot.floor << 32 | (slot.vertex & 0xFF) << 64
    return words


def write_run(out, config, passes, expected, labels, controls, range_events):
    """passes: (vertex, centre, shift, vertex pass, pairs as tuples), one per slot."""
    tokens = []
    for vertex, centre, shift, vertex_pass, pairs in passes:
        if pairs:
            for i, pair in enumerate(pairs):
                tokens.append(pack_token(pair, False, i == len(pairs) - 1, not vertex_pass, vertex))
        else:
            tokens.append(pack_token((0, 0, 0, 0), True, True, not vertex_pass, vertex))
    directed = sum(1 for control in controls if control & 0xFFFF)
    resets = sum(1 for control in controls if control & RESET_BEFORE)

    out.mkdir(parents=True, exist_ok=True)
    (out / 'tokens.hex').write_text(''.join(f'{t:019x}\n' for t in tokens))
    (out / 'controls.hex').write_text(''.join(f'{c:08x}\n' for c in controls))
    settings = list(config.weights) + [config.origin_x & 0xFFFF, config.origin_y & 0xFFFF,
                                       config.cell_size, config.lam, config.effective_floor()]
    (out / 'config.hex').write_text(''.join(f'{v:08x}\n' for v in settings))
    (out / 'expected.txt').write_text(
        ''.join(' '.join(f'{w:0128x}' for w in words) + '\n' for words in expected)
        + f'range {range_events}\n' + f'directed {directed}\n' + f'resets {resets}\n')
    (out / 'labels.txt').write_text(''.join(label + '\n' for label in labels))
    print(f'{out}: {len(tokens)} tokens, {len(expected)} slots, {range_events} range events, '
          f'{directed} directed stalls, {resets} core resets')


# ----------------------------------------------------------------------
# Random passes
# ----------------------------------------------------------------------

def generate_random(lanes, seed, out, big):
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

    expected = []
    labels = []
    range_events = 0
    for vertex, centre, shift, vertex_pass, pairs in passes:
        for pair in pairs:
            range_events += ref.row_values(config, pair, centre, shift, vertex_pass)[2]
        words = [ref.pack_pair(*pair) for pair in pairs]
        slot = ref.pass_slot(config, words, centre, shift, vertex_pass, vertex, lanes)
        expected.append(slot_words(slot))
        labels.append(f'{"global" if vertex == GLOBAL else f"vertex {vertex}"}, {len(pairs)} pairs')
    write_run(out, config, passes, expected, labels, [0] * len(passes), range_events)


# ----------------------------------------------------------------------
# Directed cases, built from whole frames in the sequencer's order
# ----------------------------------------------------------------------

def frame_config(rng):
    """Non-zero weights, so that every vertex with pairs leaves non-zero sums."""
    cell_size = rng.randrange(4)
    cell = 1 << (cell_size + 8)
    return ref.Config(
        weights=[rng.randrange(0x2000, 0x10000) for _ in range(64)],
        lam=rng.randrange(1 << 31),
        floor=rng.randrange(1 << 31),
        origin_x=rng.randint(-32000, 32000 - 13 * cell),
        origin_y=rng.randint(-32000, 32000 - 9 * cell),
        cell_size=cell_size)


def make_frame(rng, config, counts):
    """Pairs inside each cell, targets moved by up to a quarter cell."""
    cell = 1 << (config.cell_size + 8)
    pairs = []
    for index, count in enumerate(counts):
        row, col = divmod(index, ref.MESH_COLS)
        left, top = ref.vertex_position(config, ref.VERTEX_COLS * row + col)
        for _ in range(count):
            x = left + rng.randrange(cell)
            y = top + rng.randrange(cell)
            pairs.append(ref.pack_pair(x, y, x + rng.randint(-cell // 4, cell // 4),
                                       y + rng.randint(-cell // 4, cell // 4)))
    return ref.Frame(list(counts), pairs)


def frame_passes(config, frame):
    """The global pass and vertices 0 to 116 with their pairs, as the sequencer reads them."""
    k = 4 + config.cell_size
    ranges = ref.cell_ranges(frame.counts)
    passes = [(GLOBAL, ref.vertex_position(config, ref.CENTRE_VERTEX), k - 2, False,
               [ref.unpack_pair(word) for word in frame.pairs])]
    for vertex in range(ref.VERTICES):
        row, col = divmod(vertex, ref.VERTEX_COLS)
        words = []
        for cell_row, cell_col in ((row - 1, col - 1), (row - 1, col), (row, col - 1), (row, col)):
            if 0 <= cell_row < ref.MESH_ROWS and 0 <= cell_col < ref.MESH_COLS:
                start, end = ranges[cell_row * ref.MESH_COLS + cell_col]
                words.extend(frame.pairs[start:end])
        passes.append((vertex, ref.vertex_position(config, vertex), k - 5, True,
                       [ref.unpack_pair(word) for word in words]))
    return passes


def full_counts(rng):
    return [rng.randint(1, 3) for _ in range(ref.MESH_ROWS * ref.MESH_COLS)]


def empty_cells(counts, cells):
    counts = list(counts)
    for row, col in cells:
        counts[row * ref.MESH_COLS + col] = 0
    return counts


def block_around(row, col):
    """The up to four cells that touch vertex (row, col)."""
    return [(r, c) for r, c in ((row - 1, col - 1), (row - 1, col), (row, col - 1), (row, col))
            if 0 <= r < ref.MESH_ROWS and 0 <= c < ref.MESH_COLS]


def stall_pattern_counts(rng):
    """Cell columns dense, empty, empty, ... with one pair in the first empty
    column on even rows, so vertex columns 2, 5, 8 and 11 hold one pair or
    none and each follows a dense vertex."""
    counts = []
    for row in range(ref.MESH_ROWS):
        for col in range(ref.MESH_COLS):
            if col % 3 == 0:
                counts.append(rng.randint(3, 6))
            elif col % 3 == 1 and row % 2 == 0:
                counts.append(1)
            else:
                counts.append(0)
    return counts


def case_frames(name, rng):
    """Frames of a case as (counts, core reset before, stall on every short successor)."""
    full = full_counts
    if name == 'empty_after_full':
        empty = [0] * 96
        return [(full(rng), False, False), (empty, False, False),
                (full(rng), False, False), (empty, False, False), (full(rng), False, False)]
    if name == 'empty_cell0':
        return [(full(rng), False, False),
                (empty_cells(full(rng), [(0, 0)]), False, False),
                (empty_cells(full(rng), [(0, 0), (0, 1), (1, 0), (1, 1)]), False, False),
                (full(rng), False, False)]
    if name == 'empty_vertex':
        frames = []
        for _ in range(2):
            cells = []
            for _ in range(6):
                cells += block_around(rng.randint(1, ref.VERTEX_ROWS - 2), rng.randint(2, ref.VERTEX_COLS - 2))
            frames.append((empty_cells(full(rng), cells), False, False))
        frames.append((empty_cells(full(rng), [(0, 11), (7, 0), (7, 11)]), False, False))
        frames.append((empty_cells(full(rng), [(3, c) for c in range(12)] + [(4, c) for c in range(12)]),
                       False, False))
        frames.append((full(rng), False, False))
        return frames
    if name == 'reset_empty':
        empty = [0] * 96
        return [(empty, False, False), (full(rng), False, False), (empty, True, False),
                (empty, False, False), (full(rng), False, False), (empty, True, False),
                (full(rng), False, False)]
    if name == 'stall_end':
        empty = [0] * 96
        one_in_cell0 = full(rng)
        one_in_cell0[0] = 1
        return [(stall_pattern_counts(rng), False, True),
                (one_in_cell0, False, True),
                (empty, False, True),
                (empty_cells(full(rng), [(0, 0)]), False, True),
                (stall_pattern_counts(rng), False, True)]
    raise ValueError(name)


def generate_case(name, lanes, seed, out, frame_limit=None):
    rng = random.Random(f'{name}/{seed}')
    config = frame_config(rng)
    cycles = -(-ref.PRODUCTS // lanes)
    lengths = (1, 2, 3, cycles - 1, cycles, cycles + 1, 2 * cycles + 1, 40)
    combos = itertools.cycle([(offset, length) for offset in STALL_OFFSETS for length in lengths])

    passes = []
    expected = []
    labels = []
    controls = []
    stall_frames = []
    notes = {'empty after full': 0, 'first after core reset': 0, 'first after power-up': 0,
             'stall before a short vertex': 0}
    for frame_index, (counts, reset_before, stall_short) in enumerate(case_frames(name, rng)[:frame_limit]):
        frame = make_frame(rng, config, counts)
        slots = ref.frame_slots(config, frame, lanes)
        first = len(passes)
        passes += frame_passes(config, frame)
        for index, slot in enumerate(slots):
            vertex, _, _, _, pairs = passes[first + index]
            assert slot.vertex == vertex and slot.pairs == len(pairs), 'pass order differs from the model'
            expected.append(slot_words(slot))
            control = RESET_BEFORE if reset_before and index == 0 else 0
            tags = []
            if control:
                tags.append('first after core reset')
            if first + index == 0:
                tags.append('first after power-up')
            previous = passes[first + index - 1][4] if first + index > 0 else None
            if not pairs and previous:
                tags.append('empty after full')
            labels.append(f'frame {frame_index} {"global" if vertex == GLOBAL else f"vertex {vertex}"}, '
                          f'{len(pairs)} pairs' + ''.join(f', {tag}' for tag in tags))
            controls.append(control)
            stall_frames.append(stall_short)
            for tag in tags:
                notes[tag] += 1

    # Directed stall on every end mark that a one-contribution vertex follows
    for index in range(len(passes) - 1):
        if not stall_frames[index] or len(passes[index + 1][4]) > 1 or controls[index + 1] & RESET_BEFORE:
            continue
        offset, length = next(combos)
        controls[index] |= (offset + OFFSET_BIAS) << OFFSET_SHIFT | length
        labels[index] += f', stall of {length} at end-mark offset {offset:+d}'
        notes['stall before a short vertex'] += 1

    range_events = 0
    for vertex, centre, shift, vertex_pass, pairs in passes:
        for pair in pairs:
            range_events += ref.row_values(config, pair, centre, shift, vertex_pass)[2]
    summary = ', '.join(f'{count} {tag}' for tag, count in notes.items() if count)
    print(f'{name}: {summary}')
    write_run(out, config, passes, expected, labels, controls, range_events)


# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

SLOT_LIMIT  = 12
ENTRY_LIMIT = 4


def field_name(word, field):
    if word < 3:
        entry = 16 * word + field
        return f'entry {entry}' if entry < ref.ENTRIES else f'unused field {entry}'
    return ('LAMBDA', 'pivot floor', 'vertex index')[field] if field < 3 else f'word 3 field {field}'


def check(out):
    def lines(path):
        return [line for line in path.read_text().split('\n') if line]

    expected = lines(out / 'expected.txt')
    result = [line for line in lines(out / 'result.txt') if not line.startswith('stall')]
    labels = lines(out / 'labels.txt')
    want_slots = [line for line in expected if len(line.split()) == 4]
    got_slots = [line for line in result if len(line.split()) == 4]
    want_extra = dict(line.split() for line in expected if len(line.split()) == 2)
    got_extra = dict(line.split() for line in result if len(line.split()) == 2)

    failures = 0
    if len(want_slots) != len(got_slots):
        print(f'FAIL {out.name}: expected {len(want_slots)} slots, the queue gave {len(got_slots)}')
        failures += 1

    # Every field of every slot is compared. The first differing slot of each
    # frame is listed, then others up to the limit.
    differing = []
    for index, (want, got) in enumerate(zip(want_slots, got_slots)):
        if want == got:
            continue
        failures += 1
        differences = []
        for w, (a, b) in enumerate(zip(want.split(), got.split())):
            for k in range(16):
                x = int(a, 16) >> (32 * k) & 0xFFFFFFFF
                y = int(b, 16) >> (32 * k) & 0xFFFFFFFF
                if x != y:
                    differences.append(f'{field_name(w, k)}: expected {x:08x}, got {y:08x}')
        differing.append((index, labels[index] if index < len(labels) else '', differences))

    frames = {}
    for item in differing:
        frames.setdefault(item[1].split(' vertex')[0].split(' global')[0], item[0])
    listed = set(frames.values())
    for index, _, _ in differing:
        if len(listed) >= SLOT_LIMIT:
            break
        listed.add(index)
    for index, label, differences in differing:
        if index not in listed:
            continue
        for line in differences[:ENTRY_LIMIT]:
            print(f'FAIL {out.name} slot {index} ({label}) {line}')
        if len(differences) > ENTRY_LIMIT:
            print(f'FAIL {out.name} slot {index}: {len(differences) - ENTRY_LIMIT} more fields differ')
    if len(differing) > len(listed):
        print(f'FAIL {out.name}: {len(differing) - len(listed)} more slots differ')

    for key, value in want_extra.items():
        if got_extra.get(key) != value:
            print(f'FAIL {out.name}: {key} count expected {value}, got {got_extra.get(key, "none")}')
            failures += 1
    status = 'PASS' if failures == 0 else 'FAIL'
    print(f'{status} {out.name}: {len(want_slots)} slots compared, {failures} differ')
    return failures == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('command', choices=['generate', 'check'])
    parser.add_argument('out', type=Path)
    parser.add_argument('--lanes', type=int, default=8)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--big', action='store_true')
    parser.add_argument('--case', choices=CASES)
    parser.add_argument('--frames', type=int, help='first frames of the case only')
    args = parser.parse_args()
    if args.command == 'check':
        sys.exit(0 if check(args.out) else 1)
    if args.case:
        generate_case(args.case, args.lanes, args.seed, args.out, args.frames)
    else:
        generate_random(args.lanes, args.seed, args.out, args.big)


if __name__ == '__main__':
    main()
