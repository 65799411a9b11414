# ----------------------------------------------------------------------
# mhe_model.py    Bit-exact reference model of mhe
# ----------------------------------------------------------------------

from dataclasses import dataclass, field

from model import fp32
from model.fp32 import fp_add, fp_sub, fp_mul, fp_div, fp_sqrt, fp_is_finite

MESH_COLS     = 12
MESH_ROWS     = 8
VERTEX_COLS   = 13
VERTEX_ROWS   = 9
VERTICES      = 117
CENTRE_VERTEX = 58
MAX_PAIRS     = 1024
COUNT_BEATS   = 24
ENTRIES       = 44
PRODUCTS      = 88
GLOBAL        = 255

EV_PIVOT    = 1 << 0
EV_REPLACED = 1 << 1
EV_RANGE    = 1 << 2
EV_COUNT    = 1 << 3
EV_SOF      = 1 << 4

FP_ZERO     = 0x00000000
FP_ONE      = 0x3F800000
FP_HALF     = 0x3F000000
FLOOR_MIN   = 0x37800000
IDENTITY    = (FP_ONE, 0, 0, 0, FP_ONE, 0, 0, 0)

# DLT rows as value indices per column, None for a structural zero
ROW_COLUMNS = ((0, 1, 2, None, None, None, 3, 4),
               (None, None, None, 0, 1, 2, 5, 6))
ROW_TARGET  = (7, 8)
COL_SCALE   = (-13, -13, -14, -13, -13, -14, -10, -10)

UPPER = [(i, j) for i in range(8) for j in range(i, 8)]


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def rne_div(numerator, denominator):
    """Round numerator / denominator to the nearest integer, ties to even."""
    quotient, remainder = divmod(numerator, denominator)
    twice = 2 * remainder
    if twice > denominator or (twice == denominator and quotient & 1):
        quotient += 1
    return quotient


# ----------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------

REG_LAMBDA      = 0x80
REG_PIVOT_FLOOR = 0x84
REG_ORIGIN_X    = 0x88
REG_ORIGIN_Y    = 0x8A
REG_CELL_SIZE   = 0x8C
REG_CONTROL     = 0x90
REG_FRAME_COUNT = 0x94
REG_ERRORS      = 0x96
STAGING_BYTES   = 0x8D


@dataclass
class Config:
    weights:   list = field(default_factory=lambda: [0xFFFF] * 64)
    lam:       int = 0x3C800000
    floor:     int = 0x37800000
    origin_x:  int = 0
    origin_y:  int = 0
    cell_size: int = 2

    def to_bytes(self):
        image = bytearray(STAGING_BYTES)
        for i, weight in enumerate(self.weights):
            image[2 * i] = weight & 0xFF
            image[2 * i + 1] = weight >> 8
        image[REG_LAMBDA:REG_LAMBDA + 4] = self.lam.to_bytes(4, 'little')
        image[REG_PIVOT_FLOOR:REG_PIVOT_FLOOR + 4] = self.floor.to_bytes(4, 'little')
        image[REG_ORIGIN_X:REG_ORIGIN_X + 2] = (self.origin_x & 0xFFFF).to_bytes(2, 'little')
        image[REG_ORIGIN_Y:REG_ORIGIN_Y + 2] = (self.origin_y & 0xFFFF).to_bytes(2, 'little')
        image[REG_CELL_SIZE] = self.cell_size & 3
        return bytes(image)

    @staticmethod
    def from_bytes(image):
        return Config(
            weights=[image[2 * i] | image[2 * i + 1] << 8 for i in range(64)],
            lam=int.from_bytes(image[REG_LAMBDA:REG_LAMBDA + 4], 'little'),
            floor=int.from_bytes(image[REG_PIVOT_FLOOR:REG_PIVOT_FLOOR + 4], 'little'),
            origin_x=signed(int.from_bytes(image[REG_ORIGIN_X:REG_ORIGIN_X + 2], 'little'), 16),
            origin_y=signed(int.from_bytes(image[REG_ORIGIN_Y:REG_ORIGIN_Y + 2], 'little'), 16),
            cell_size=image[REG_CELL_SIZE] & 3)

    def effective_floor(self):
        if fp_is_finite(self.floor) and fp32.fp_ge(self.floor, FLOOR_MIN):
            return self.floor
        return FLOOR_MIN


def reset_config():
    return Config()


def register_write(image, address, data):
    """Staging write as the ring applies it; returns the new image."""
    image = bytearray(image)
    if address < STAGING_BYTES:
        image[address] = data & (0x03 if address == REG_CELL_SIZE else 0xFF)
    return bytes(image)


# ----------------------------------------------------------------------
# Ingest
# ----------------------------------------------------------------------

@dataclass
class Frame:
    counts: list
    pairs:  list
    events: int = 0
    beats:  int = 0


def parse_stream(beats):
    """Split a beat stream [(sof, data)] into frames and stray-beat events.

    Returns (frames, events_between, partial) where events_between[k] holds
    the SOF events of stray beats before frame k, plus one final entry.
    """
    frames = []
    between = [0]
    position = 0
    counts = []
    pairs = []
    total = 0
    events = 0
    in_frame = False
    for sof, data in beats:
        if not in_frame:
            if not sof:
                between[-1] |= EV_SOF
                continue
            in_frame = True
            position = 0
            counts = []
            pairs = []
            events = 0
        elif sof:
            events |= EV_SOF
        if position < COUNT_BEATS:
            counts.extend((data >> (16 * i)) & 0xFFFF for i in range(4))
            if position == COUNT_BEATS - 1:
                total = sum(counts)
                if total > MAX_PAIRS:
                    events |= EV_COUNT
        else:
            pair_index = position - COUNT_BEATS
            if pair_index < MAX_PAIRS:
                pairs.append(data)
        position += 1
        if position >= COUNT_BEATS and position == COUNT_BEATS + total:
            frames.append(Frame(counts, pairs, events, position))
            between.append(0)
            in_frame = False
    partial = position if in_frame else 0
    return frames, between, partial


def cell_ranges(counts):
    ranges = []
    start = 0
    for count in counts:
        ranges.append((min(start, MAX_PAIRS), min(start + count, MAX_PAIRS)))
        start += count
    return ranges


def unpack_pair(word):
    return tuple(signed(word >> (16 * k), 16) for k in range(4))


# ----------------------------------------------------------------------
# Row formation and accumulation
# ----------------------------------------------------------------------

def vertex_position(config, vertex):
    k = 4 + config.cell_size
    row, col = divmod(vertex, VERTEX_COLS)
    return config.origin_x + col * (1 << (k + 4)), config.origin_y + row * (1 << (k + 4))


def scale_coordinate(delta, shift):
    if shift < 0:
        return delta * 2
    if shift == 0:
        return delta
    return rne_div(delta, 1 << shift)


def row_values(config, pair, centre, shift, vertex_pass):
    """Return (plain values V, weighted values W, range event)."""
    x, y, xp, yp = pair
    cx, cy = centre
    sx = scale_coordinate(x - cx, shift)
    sy = scale_coordinate(y - cy, shift)
    sxp = scale_coordinate(xp - cx, shift)
    syp = scale_coordinate(yp - cy, shift)
    values = [sx * 16, sy * 16, 16384,
              rne_div(-sx * sxp, 256), rne_div(-sy * sxp, 256),
              rne_div(-sx * syp, 256), rne_div(-sy * syp, 256),
              sxp * 16, syp * 16]
    if any(not -2048 <= c <= 2047 for c in (sx, sy, sxp, syp)):
        return values, [0] * 9, True
    if not vertex_pass:
        return values, list(values), False
    index = min(63, (sx * sx + sy * sy) >> 13)
    weight = config.weights[index]
    return values, [rne_div(weight * v, 65536) for v in values], False


def product_list(values, weighted):
    """The 88 products of one contribution, p = 2e + s."""
    products = []
    for e in range(ENTRIES):
        for s in range(2):
            columns = ROW_COLUMNS[s]
            if e < 36:
                i, j = UPPER[e]
                left, right = columns[i], columns[j]
            else:
                left, right = columns[e - 36], ROW_TARGET[s]
            products.append(0 if left is None or right is None else weighted[left] * values[right])
    return products


def lane_schedule(lanes):
    """Per lane, the list of products it forms, one per cycle."""
    quotient, remainder = divmod(PRODUCTS, lanes)
    schedule = []
    start = 0
    for lane in range(lanes):
        size = quotient + 1 if lane < remainder else quotient
        schedule.append(list(range(start, start + size)))
        start += size
    return schedule


def accumulate(contributions, lanes=8):
    """Exact entry sums over the contributions, formed lane by lane."""
    schedule = lane_schedule(lanes)
    partial = [[0] * ENTRIES for _ in range(lanes)]
    for products in contributions:
        for lane, chunk in enumerate(schedule):
            for p in chunk:
                partial[lane][p // 2] += products[p]
    sums = [sum(partial[lane][e] for lane in range(lanes)) for e in range(ENTRIES)]
    for e in range(ENTRIES):
        assert -(1 << 43) <= sums[e] < (1 << 43), 'entry exceeds 44 bits'
    return sums


def entry_scale(e):
    if e < 36:
        i, j = UPPER[e]
        return COL_SCALE[i] + COL_SCALE[j]
    return COL_SCALE[e - 36] - 13


def convert(sums):
    return [fp32.fp_scale2(fp32.int_to_fp(sums[e]), entry_scale(e)) for e in range(ENTRIES)]


@dataclass
class Slot:
    vertex:  int
    entries: list
    lam:     int
    floor:   int
    range_event: bool = False
    pairs:   int = 0


def pass_slot(config, pairs, centre, shift, vertex_pass, vertex, lanes=8):
    contributions = []
    range_event = False
    for word in pairs:
        values, weighted, out_of_range = row_values(config, unpack_pair(word), centre, shift, vertex_pass)
        range_event |= out_of_range
        contributions.append(product_list(values, weighted))
    if not contributions:
        contributions.append([0] * PRODUCTS)
    entries = convert(accumulate(contributions, lanes))
    return Slot(vertex, entries, config.lam, config.effective_floor(), range_event, len(pairs))


def frame_slots(config, frame, lanes=8):
    """The 118 queue slots of a frame: the global solve, then vertices 0 to 116."""
    k = 4 + config.cell_size
    ranges = cell_ranges(frame.counts)
    slots = [pass_slot(config, frame.pairs, vertex_position(config, CENTRE_VERTEX), k - 2, False, GLOBAL, lanes)]
    for vertex in range(VERTICES):
        row, col = divmod(vertex, VERTEX_COLS)
        pairs = []
        for cell_row, cell_col in ((row - 1, col - 1), (row - 1, col), (row, col - 1), (row, col)):
            if 0 <= cell_row < MESH_ROWS and 0 <= cell_col < MESH_COLS:
                start, end = ranges[cell_row * MESH_COLS + cell_col]
                pairs.extend(frame.pairs[start:end])
        slots.append(pass_slot(config, pairs, vertex_position(config, vertex), k - 5, True, vertex, lanes))
    return slots


# ----------------------------------------------------------------------
# Solver, in the order the specification states it
# ----------------------------------------------------------------------

def from_int(n):
    return fp32.int_to_fp(n)


def transform_prior(source, dx, dy, k1, k2):
    """Map a source homography into the current frame; returns (h, replaced)."""
    a, b, c, d, e, f, g, h = source
    c1 = fp_mul(c, k1)
    f1 = fp_mul(f, k1)
    g1 = fp_mul(g, k2)
    h1 = fp_mul(h, k2)
    tc = fp_add(fp_add(fp_mul(a, dx), fp_mul(b, dy)), c1)
    tf = fp_add(fp_add(fp_mul(d, dx), fp_mul(e, dy)), f1)
    ti = fp_add(fp_add(fp_mul(g1, dx), fp_mul(h1, dy)), FP_ONE)
    ap = fp_sub(a, fp_mul(dx, g1))
    bp = fp_sub(b, fp_mul(dx, h1))
    cp = fp_sub(tc, fp_mul(dx, ti))
    dp = fp_sub(d, fp_mul(dy, g1))
    ep = fp_sub(e, fp_mul(dy, h1))
    fpv = fp_sub(tf, fp_mul(dy, ti))
    r = fp_div(FP_ONE, ti)
    out = tuple(fp_mul(v, r) for v in (ap, bp, cp, dp, ep, fpv, g1, h1))
    ti_zero = (ti & 0x7F800000) == 0
    if ti_zero or not fp_is_finite(ti) or not all(fp_is_finite(v) for v in out):
        return IDENTITY, True
    return out, False


def prior_sources(vertex, store):
    """(P, (dx, dy)), (Q, (dx, dy)) and (k1, k2) of a solve, as FP32 patterns."""
    one, zero = FP_ONE, FP_ZERO
    if vertex == GLOBAL:
        return (IDENTITY, (zero, zero)), (IDENTITY, (zero, zero)), (one, one)
    row, col = divmod(vertex, VERTEX_COLS)
    left = store.get((row, col - 1))
    upper = store.get((row - 1, col))
    if row > 0 and col > 0:
        return (left, (one, zero)), (upper, (zero, one)), (one, one)
    if col > 0:
        return (left, (one, zero)), (left, (one, zero)), (one, one)
    if row > 0:
        return (upper, (zero, one)), (upper, (zero, one)), (one, one)
    offset = (from_int(-6), from_int(-4))
    return (store['global'], offset), (store['global'], offset), (from_int(8), 0x3E000000)


def compute_prior(vertex, store):
    (p_src, p_off), (q_src, q_off), (k1, k2) = prior_sources(vertex, store)
    p_out, p_replaced = transform_prior(p_src, p_off[0], p_off[1], k1, k2)
    q_out, q_replaced = transform_prior(q_src, q_off[0], q_off[1], k1, k2)
    prior = tuple(fp_mul(fp_add(p, q), FP_HALF) for p, q in zip(p_out, q_out))
    replaced = p_replaced or q_replaced
    if not all(fp_is_finite(v) for v in prior):
        prior = IDENTITY
        replaced = True
    return prior, replaced


def solve_system(entries, lam, floor, prior):
    """Regularized Cholesky solve; returns (h, pivot event, solution replaced)."""
    upper = {UPPER[e]: entries[e] for e in range(36)}
    rhs_b = entries[36:44]

    def n_entry(i, j):
        value = upper[(min(i, j), max(i, j))]
        return fp_add(value, lam) if i == j else value

    rhs = [fp_add(rhs_b[i], fp_mul(lam, prior[i])) for i in range(8)]

    lower = [[0] * 8 for _ in range(8)]
    recip = [0] * 8
    pivot = False
    for j in range(8):
        s = n_entry(j, j)
        for k in range(j):
            s = fp_sub(s, fp_mul(lower[j][k], lower[j][k]))
        if not fp32.pivot_ok(s, floor):
            s = floor
            pivot = True
        lower[j][j] = fp_sqrt(s)
        recip[j] = fp_div(FP_ONE, lower[j][j])
        for i in range(j + 1, 8):
            t = n_entry(i, j)
            for k in range(j):
                t = fp_sub(t, fp_mul(lower[i][k], lower[j][k]))
            lower[i][j] = fp_mul(t, recip[j])

    z = [0] * 8
    for i in range(8):
        t = rhs[i]
        for k in range(i):
            t = fp_sub(t, fp_mul(lower[i][k], z[k]))
        z[i] = fp_mul(t, recip[i])

    h = [0] * 8
    for i in range(7, -1, -1):
        t = z[i]
        for k in range(i + 1, 8):
            t = fp_sub(t, fp_mul(lower[k][i], h[k]))
        h[i] = fp_mul(t, recip[i])

    if not all(fp_is_finite(v) for v in h):
        return tuple(prior), pivot, True
    return tuple(h), pivot, False


@dataclass
class SolveRecord:
    vertex:            int
    prior:             tuple
    solution:          tuple
    pivot:             bool
    prior_replaced:    bool
    solution_replaced: bool

    @property
    def replaced(self):
        return self.prior_replaced or self.solution_replaced


def solve_frame(slots, solve=None):
    """Solve the 118 slots of a frame in order with the solution store."""
    solve = solve or solve_system
    store = {}
    records = []
    for slot in slots:
        prior, prior_replaced = compute_prior(slot.vertex, store)
        solution, pivot, solution_replaced = solve(slot.entries, slot.lam, slot.floor, prior)
        if slot.vertex == GLOBAL:
            store['global'] = solution
        else:
            store[divmod(slot.vertex, VERTEX_COLS)] = solution
        records.append(SolveRecord(slot.vertex, prior, solution, pivot, prior_replaced, solution_replaced))
    return records


# ----------------------------------------------------------------------
# Whole frames
# ----------------------------------------------------------------------

def result_word(vertex, solution):
    word = vertex << 256
    for k, value in enumerate(solution):
        word |= value << (32 * k)
    return word


@dataclass
class FrameResult:
    results: list
    events:  int
    records: list
    slots:   list


def run_frame(config, frame, lanes=8):
    slots = frame_slots(config, frame, lanes)
    records = solve_frame(slots)
    events = frame.events
    if any(slot.range_event for slot in slots):
        events |= EV_RANGE
    if any(record.pivot for record in records):
        events |= EV_PIVOT
    if any(record.replaced for record in records):
        events |= EV_REPLACED
    results = [result_word(record.vertex, record.solution) for record in records[1:]]
    return FrameResult(results, events, records, slots)


def frame_beats(counts, pairs, sof_positions=(0,)):
    """Beats [(sof, data)] of one frame."""
    beats = []
    for k in range(COUNT_BEATS):
        data = 0
        for i in range(4):
            data |= (counts[4 * k + i] & 0xFFFF) << (16 * i)
        beats.append((1 if k in sof_positions else 0, data))
    for index, word in enumerate(pairs):
        beats.append((1 if COUNT_BEATS + index in sof_positions else 0, word))
    return beats


def pack_pair(x, y, xp, yp):
    return (x & 0xFFFF) | (y & 0xFFFF) << 16 | (xp & 0xFFFF) << 32 | (yp & 0xFFFF) << 48
