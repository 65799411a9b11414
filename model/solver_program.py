# ----------------------------------------------------------------------
# solver_program.py    Solver program generator, scheduler and executor
# ----------------------------------------------------------------------

import argparse
import os
import random
import sys
from functools import lru_cache

if __package__ in (None, ''):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import fp32
from model.fp32 import ONE, HALF, POS_ZERO, NEG_ZERO

# ----------------------------------------------------------------------
# Unit timing, in cycles from issue
# ----------------------------------------------------------------------

# An op issues in cycle t when its operand registers hold its operands.
# Its register-file reads happen in cycle t-1, and the instruction that
# names them is fetched in cycle t-2. A multiplier or adder result leaves
# the unit on the edge that ends cycle t + latency - 1 into a write-back
# register, from which it is written to its bank one cycle later. A read
# in that cycle takes the write-back register instead of the bank.
# The replacement flags test the write-back register, so a flag set by a
# result is seen by reads one cycle after its bank write.

MUL_LATENCY      = 3
ADD_LATENCY      = 3
DS_STEP          = 15      # one divide or square root, unit busy throughout
READ_DELAY       = 1       # result written to first issue that reads it
FLAG_DELAY       = 2       # result written to first issue whose reads see its flag
FORWARD_DELAY    = 3       # forwarding add issue to divide/sqrt issue
STORE_DELAY      = 3       # store read request to first issue that reads it
STORE_OVERWRITE  = 2       # store read request to last issue that reads the old word
FIRST_ISSUE      = 2
FIRST_QUEUE_ISSUE = 3
WRITE_GAP        = 3       # last result-register write issue to store write

ENTRIES       = 44
GLOBAL_VERTEX = 255
GLOBAL_WORD   = 26
ROW_WORDS     = 13

# Slot timing around the program: the first request one cycle after the
# previous handover, four reads, program cycle 0 one cycle after the last
# grant. The queue loads a requested word into its macro port registers
# and grants it on the next cycle, so each word takes two cycles.
GRANT_CYCLES = 2
LOAD_CYCLES  = 1 + 4 * GRANT_CYCLES

BANK_LIMIT = 64

IDENTITY = (ONE, POS_ZERO, POS_ZERO, POS_ZERO, ONE, POS_ZERO, POS_ZERO, POS_ZERO)

# Constant selects of the multiplier's B port and of the adder's B port
MUL_CONSTANTS = ('half', 'lambda', 'k1', 'k2', 'dxp', 'dyp', 'dxq', 'dyq')
ADD_CONSTANTS = ('negzero', 'one', 'lambda')

# Flag checks on results and operand replacement codes
CHECK_CODES   = {None: 0, 'P': 1, 'Q': 2, 'PR': 3, 'H': 4}
TI_CODES      = {None: 0, 'P': 1, 'Q': 2}
REPLACE_CODES = {None: 0, 'P': 1, 'Q': 2, 'PR': 3, 'H': 4, 'NOTH': 5}

FP_CONSTANTS = {
    0: POS_ZERO, 1: ONE, -4: 0xC0800000, -6: 0xC0C00000, 8: 0x41000000, 0.125: 0x3E000000,
}


# ----------------------------------------------------------------------
# Vertex decode
# ----------------------------------------------------------------------

class Vertex:
    """Prior sources, offsets, scale factors and store words of one solve."""

    def __init__(self, index):
        self.index = index
        self.k = (1, 1)
        if index == GLOBAL_VERTEX:
            self.source_p = self.source_q = None
            self.d_p = self.d_q = (0, 0)
            self.write_word = GLOBAL_WORD
            return
        r, c = divmod(index, ROW_WORDS)
        left = (r % 2) * ROW_WORDS + c - 1
        upper = ((r - 1) % 2) * ROW_WORDS + c
        if r > 0 and c > 0:
            self.source_p, self.source_q = left, upper
            self.d_p, self.d_q = (1, 0), (0, 1)
        elif r == 0 and c > 0:
            self.source_p = self.source_q = left
            self.d_p = self.d_q = (1, 0)
        elif r > 0:
            self.source_p = self.source_q = upper
            self.d_p = self.d_q = (0, 1)
        else:
            self.source_p = self.source_q = GLOBAL_WORD
            self.d_p = self.d_q = (-6, -4)
            self.k = (8, 0.125)
        self.write_word = (r % 2) * ROW_WORDS + c

    def constants(self, lam):
        values = {
            'half': HALF, 'lambda': lam, 'negzero': NEG_ZERO, 'one': ONE,
            'k1': FP_CONSTANTS[self.k[0]], 'k2': FP_CONSTANTS[self.k[1]],
            'dxp': FP_CONSTANTS[self.d_p[0]], 'dyp': FP_CONSTANTS[self.d_p[1]],
            'dxq': FP_CONSTANTS[self.d_q[0]], 'dyq': FP_CONSTANTS[self.d_q[1]],
        }
        return values

    def source_words(self, store):
        """The eight words of P and Q, identity for the global solve."""
        if self.source_p is None:
            return list(IDENTITY), list(IDENTITY)
        return list(store[self.source_p]), list(store[self.source_q])


def is_finite(x):
    return fp32.fp_is_finite(x)


def is_zero(x):
    return (x >> 23) & 0xFF == 0


# ----------------------------------------------------------------------
# Reference: the operation list evaluated in specification order
# ----------------------------------------------------------------------

def reference_transform(source, dx, dy, k1, k2):
    mul, add, sub = fp32.fp_mul, fp32.fp_add, fp32.fp_sub
    a, b, c, d, e, f, g, h = source
    c1 = mul(c, k1)
    f1 = mul(f, k1)
    g1 = mul(g, k2)
    h1 = mul(h, k2)
    tc = add(add(mul(a, dx), mul(b, dy)), c1)
    tf = add(add(mul(d, dx), mul(e, dy)), f1)
    ti = add(add(mul(g1, dx), mul(h1, dy)), ONE)
    a_ = sub(a, mul(dx, g1))
    b_ = sub(b, mul(dx, h1))
    c_ = sub(tc, mul(dx, ti))
    d_ = sub(d, mul(dy, g1))
    e_ = sub(e, mul(dy, h1))
    f_ = sub(tf, mul(dy, ti))
    r = fp32.fp_div(ONE, ti)
    out = [mul(x, r) for x in (a_, b_, c_, d_, e_, f_, g1, h1)]
    if is_zero(ti) or not is_finite(ti) or not all(is_finite(x) for x in out):
        return list(IDENTITY), True
    return out, False


def reference_solve(entries, lam, floor, vertex_index, store):
    """Return (h, pivot, replaced) for one slot."""
    mul, add, sub = fp32.fp_mul, fp32.fp_add, fp32.fp_sub
    vertex = Vertex(vertex_index)
    const = vertex.constants(lam)
    source_p, source_q = vertex.source_words(store)
    replaced = False

    p_, bad_p = reference_transform(source_p, const['dxp'], const['dyp'], const['k1'], const['k2'])
    q_, bad_q = reference_transform(source_q, const['dxq'], const['dyq'], const['k1'], const['k2'])
    replaced |= bad_p or bad_q
    prior = [mul(add(p_[k], q_[k]), HALF) for k in range(8)]
    if not all(is_finite(x) for x in prior):
        prior = list(IDENTITY)
        replaced = True

    def n_entry(i, j):
        i, j = min(i, j), max(i, j)
        value = entries[matrix_entry(i, j)]
        return add(value, lam) if i == j else value

    rhs = [add(entries[36 + i], mul(lam, prior[i])) for i in range(8)]

    L = [[None] * 8 for _ in range(8)]
    R = [None] * 8
    pivot = False
    for j in range(8):
        s = n_entry(j, j)
        for k in range(j):
            s = sub(s, mul(L[j][k], L[j][k]))
        if not fp32.pivot_ok(s, floor):
            s = floor
            pivot = True
        R[j] = fp32.fp_div(ONE, fp32.fp_sqrt(s))
        for i in range(j + 1, 8):
            s = n_entry(i, j)
            for k in range(j):
                s = sub(s, mul(L[i][k], L[j][k]))
            L[i][j] = mul(s, R[j])
    z = [None] * 8
    for i in range(8):
        s = rhs[i]
        for k in range(i):
            s = sub(s, mul(L[i][k], z[k]))
        z[i] = mul(s, R[i])
    h = [None] * 8
    for i in range(7, -1, -1):
        s = z[i]
        for k in range(i + 1, 8):
            s = sub(s, mul(L[k][i], h[k]))
        h[i] = mul(s, R[i])
    if not all(is_finite(x) for x in h):
        h = list(prior)
        replaced = True
    return h, pivot, replaced


def matrix_entry(i, j):
    """Index of upper-triangle entry (i, j), i <= j, in row-major order."""
    return sum(8 - r for r in range(i)) + (j - i)


# ----------------------------------------------------------------------
# Operation graph of one solve
# ----------------------------------------------------------------------

class Op:
    def __init__(self, index, unit, kind, sources, name):
        self.index = index
        self.unit = unit          # mul, add, ds, store
        self.kind = kind
        self.sources = sources    # Op, ('q', e), ('s', k), ('c', name), ('fwd',)
        self.name = name
        self.check = None
        self.ti_check = None
        self.replace = (None, None)
        self.identity_one = False
        self.forward = False
        self.destination = 'reg'  # reg, none, result k
        self.result_word = None
        self.issue = None
        self.bank = None
        self.register = None
        self.preds = []
        self.succs = []
        self.consumers = []
        self.paired = None


class Graph:
    def __init__(self):
        self.ops = []

    def op(self, unit, kind, sources, name):
        o = Op(len(self.ops), unit, kind, list(sources), name)
        self.ops.append(o)
        return o

    def edge(self, pred, succ, distance):
        pred.succs.append((succ, distance))
        succ.preds.append((pred, distance))


def latency(op):
    if op.unit == 'mul':
        return MUL_LATENCY
    if op.unit == 'add':
        return ADD_LATENCY
    if op.unit == 'ds':
        return DS_STEP * (2 if op.kind == 'sqrt_recip' else 1)
    return 1


def build_graph():
    g = Graph()
    mul = lambda a, b, name: g.op('mul', 'mul', [a, b], name)
    add = lambda a, b, name: g.op('add', 'add', [a, b], name)
    sub = lambda a, b, name: g.op('add', 'sub', [a, b], name)
    negzero = ('c', 'negzero')
    checks = {'P': [], 'Q': [], 'PR': [], 'H': []}

    # Prior transforms: store read, moves into the adder bank, then the list
    store_reads = {}
    moves = {}
    outputs = {}
    for source in ('P', 'Q'):
        read = g.op('store', 'read_' + source.lower(), [], 'read ' + source)
        store_reads[source] = read
        raw = []
        for k in range(8):
            move = add(('s', k), negzero, f'{source} move {k}')
            raw.append(move)
        moves[source] = raw
        a, b, c, d, e, f, gg, h = raw
        dx = ('c', 'dx' + source.lower())
        dy = ('c', 'dy' + source.lower())
        k1, k2 = ('c', 'k1'), ('c', 'k2')
        c1 = mul(c, k1, f'{source} c1')
        f1 = mul(f, k1, f'{source} f1')
        g1 = mul(gg, k2, f'{source} g1')
        h1 = mul(h, k2, f'{source} h1')
        tc = add(add(mul(a, dx, f'{source} a*dx'), mul(b, dy, f'{source} b*dy'), f'{source} tc0'), c1, f'{source} tc')
        tf = add(add(mul(d, dx, f'{source} d*dx'), mul(e, dy, f'{source} e*dy'), f'{source} tf0'), f1, f'{source} tf')
        g1dx = mul(g1, dx, f'{source} g1*dx')
        h1dy = mul(h1, dy, f'{source} h1*dy')
        ti = add(add(g1dx, h1dy, f'{source} ti0'), ('c', 'one'), f'{source} ti')
        ti.ti_check = source
        ti.forward = True
        # dy*h1 is the product already formed for ti. dx*g1 is formed again,
        # because ti takes g1*dx on the adder's A port and a' on its B port.
        a_ = sub(a, mul(g1, dx, f'{source} dx*g1'), f'{source} a\'')
        b_ = sub(b, mul(h1, dx, f'{source} dx*h1'), f'{source} b\'')
        c_ = sub(tc, mul(ti, dx, f'{source} dx*ti'), f'{source} c\'')
        d_ = sub(d, mul(g1, dy, f'{source} dy*g1'), f'{source} d\'')
        e_ = sub(e, h1dy, f'{source} e\'')
        f_ = sub(tf, mul(ti, dy, f'{source} dy*ti'), f'{source} f\'')
        r = g.op('ds', 'recip', [ti], f'{source} r')
        out = []
        for k, x in enumerate((a_, b_, c_, d_, e_, f_, g1, h1)):
            o = mul(x, r, f'{source} out {k}')
            o.check = source
            checks[source].append(o)
            out.append(o)
        checks[source].append(ti)
        outputs[source] = out

    # Reads of the second source come after the first source's moves
    g.edge(store_reads['P'], store_reads['Q'], 1)
    for source in ('P', 'Q'):
        for move in moves[source]:
            g.edge(store_reads[source], move, STORE_DELAY)
    for move in moves['P']:
        g.edge(move, store_reads['Q'], -STORE_OVERWRITE)

    # Prior with its replacements
    raw_prior = []
    for k in range(8):
        total = add(outputs['P'][k], outputs['Q'][k], f'prior sum {k}')
        total.replace = ('P', 'Q')
        total.identity_one = IDENTITY[k] == ONE
        for source in ('P', 'Q'):
            for setter in checks[source]:
                g.edge(setter, total, latency(setter) + FLAG_DELAY)
        half = mul(total, ('c', 'half'), f'prior half {k}')
        half.check = 'PR'
        checks['PR'].append(half)
        raw_prior.append(half)
    prior = []
    for k in range(8):
        p = add(raw_prior[k], negzero, f'prior {k}')
        p.replace = ('PR', None)
        p.identity_one = IDENTITY[k] == ONE
        for setter in checks['PR']:
            g.edge(setter, p, latency(setter) + FLAG_DELAY)
        prior.append(p)

    # System
    rhs = []
    for i in range(8):
        q = mul(prior[i], ('c', 'lambda'), f'lambda*prior {i}')
        rhs.append(add(('q', 36 + i), q, f'rhs {i}'))

    # Cholesky with the guarded pivot
    L = [[None] * 8 for _ in range(8)]
    R = [None] * 8
    for j in range(8):
        s = add(('q', matrix_entry(j, j)), ('c', 'lambda'), f'N {j}{j}')
        for k in range(j):
            s = sub(s, mul(L[j][k], L[j][k], f'L{j}{k}*L{j}{k}'), f's {j}{j} {k}')
        s.forward = True
        R[j] = g.op('ds', 'sqrt_recip', [s], f'R {j}')
        for i in range(j + 1, 8):
            if j == 0:
                s = add(('q', matrix_entry(0, i)), negzero, f'N {i}0 move')
            else:
                s = ('q', matrix_entry(j, i))
            for k in range(j):
                s = sub(s, mul(L[i][k], L[j][k], f'L{i}{k}*L{j}{k}'), f's {i}{j} {k}')
            L[i][j] = mul(s, R[j], f'L {i}{j}')

    # Forward and back substitution
    z = [None] * 8
    for i in range(8):
        s = rhs[i]
        for k in range(i):
            s = sub(s, mul(z[k], L[i][k], f'L{i}{k}*z{k}'), f'z {i} {k}')
        z[i] = mul(s, R[i], f'z {i}')
    h = [None] * 8
    for i in range(7, -1, -1):
        s = z[i]
        for k in range(i + 1, 8):
            s = sub(s, mul(h[k], L[k][i], f'L{k}{i}*h{k}'), f'h {i} {k}')
        h[i] = mul(s, R[i], f'h {i}')
        h[i].check = 'H'
        checks['H'].append(h[i])

    # Solution replacement into the result register, then the store write
    finals = []
    for k in range(8):
        final = add(prior[k], h[k], f'result {k}')
        final.replace = ('NOTH', 'H')
        final.destination = 'result'
        final.result_word = k
        for setter in checks['H']:
            g.edge(setter, final, latency(setter) + FLAG_DELAY)
        finals.append(final)
    write = g.op('store', 'write', [], 'store write')
    for final in finals:
        g.edge(final, write, WRITE_GAP)

    # Data edges
    for op in g.ops:
        for src in op.sources:
            if isinstance(src, Op):
                src.consumers.append(op)
                if op.unit == 'ds':
                    g.edge(src, op, FORWARD_DELAY)
                    src.paired = op
                else:
                    g.edge(src, op, latency(src) + READ_DELAY)
            elif src[0] == 'q':
                op.earliest_floor = FIRST_QUEUE_ISSUE
    for op in g.ops:
        if op.forward and not any(c.unit != 'ds' for c in op.consumers):
            op.destination = 'none'
    assign_ports(g)
    return g


def assign_ports(g):
    """Choose the adder's A operand and the bank of every multiplier result.

    The adder's A port reads the adder bank, the slot entries and the source
    words; its B port reads the multiplier bank and constants. A multiplier
    result that an adder needs on its A port is written to the adder bank."""
    for op in g.ops:
        if op.unit == 'mul':
            op.mul_bank = 'tm'
    for op in g.ops:
        if op.unit != 'add':
            continue
        x, y = op.sources

        def a_only(src):
            return (isinstance(src, Op) and src.unit == 'add') or (not isinstance(src, Op) and src[0] in 'qs')

        if op.kind == 'sub' or a_only(x):
            op.a_index = 0
        elif a_only(y):
            op.a_index = 1
        elif not isinstance(x, Op):
            op.a_index = 1
        else:
            op.a_index = 0
        a, b = op.sources[op.a_index], op.sources[1 - op.a_index]
        assert not (isinstance(b, Op) and b.unit == 'add') and (isinstance(b, Op) or b[0] == 'c'), op.name
        if isinstance(a, Op) and a.unit == 'mul':
            a.mul_bank = 'ta'
    for op in g.ops:
        if op.unit == 'mul' and op.mul_bank == 'ta':
            for c in op.consumers:
                if c.unit == 'add':
                    assert c.sources[c.a_index] is op, f'{op.name} needed on both adder ports'


# ----------------------------------------------------------------------
# List scheduling
# ----------------------------------------------------------------------

def heights(g):
    order = sorted(g.ops, key=lambda o: o.index, reverse=True)
    height = {}
    # Ops are created before their consumers except for the explicit store edges
    changed = True
    for op in order:
        height[op] = latency(op)
    while changed:
        changed = False
        for op in order:
            best = latency(op)
            for succ, distance in op.succs:
                best = max(best, distance + height[succ])
            if best != height[op]:
                height[op] = best
                changed = True
    return height


def writes_adder_bank(op):
    if op.unit == 'mul':
        return op.mul_bank == 'ta'
    return op.unit == 'add' and op.destination == 'reg'


def schedule(g, window=None, deadline=None):
    """List scheduling by height. With a window, an op is held back until
    it is within that many cycles of its latest start for the deadline."""
    height = heights(g)
    for op in g.ops:
        op.issue = None
    latest = None
    if window is not None:
        latest = {op: deadline - height[op] for op in g.ops}
    pending = {'mul': [], 'add': [], 'store': []}
    for op in g.ops:
        if op.unit != 'ds':
            pending[op.unit].append(op)
    ds_free = 0
    adder_bank_writes = set()
    t = FIRST_ISSUE
    remaining = sum(len(v) for v in pending.values())

    def earliest(op):
        start = getattr(op, 'earliest_floor', FIRST_ISSUE)
        for pred, distance in op.preds:
            if pred.issue is None:
                return None
            start = max(start, pred.issue + distance)
        return start

    while remaining:
        for unit in ('store', 'mul', 'add'):
            best = None
            for op in pending[unit]:
                start = earliest(op)
                if start is None or start > t:
                    continue
                if latest is not None and t < latest[op] - window:
                    continue
                if writes_adder_bank(op) and t + latency(op) - 1 in adder_bank_writes:
                    continue
                if op.forward:
                    ds = op.paired
                    if ds_free > t + FORWARD_DELAY:
                        continue
                    other = [p for p, _ in ds.preds if p is not op]
                    if any(p.issue is None for p in other):
                        continue
                if best is None or height[op] > height[best]:
                    best = op
            if best is not None:
                best.issue = t
                pending[unit].remove(best)
                remaining -= 1
                if writes_adder_bank(best):
                    adder_bank_writes.add(t + latency(best) - 1)
                if best.forward:
                    ds = best.paired
                    ds.issue = t + FORWARD_DELAY
                    ds_free = ds.issue + latency(ds)
        t += 1
        if t > 5000:
            raise RuntimeError('scheduler did not converge')
    for op in g.ops:
        for pred, distance in op.preds:
            assert op.issue >= pred.issue + distance, (pred.name, op.name)
    return max(op.issue for op in g.ops if op.unit == 'store')


# ----------------------------------------------------------------------
# Lifetimes and schedule choice
# ----------------------------------------------------------------------

def result_bank(op):
    if op.unit == 'mul':
        return op.mul_bank
    if op.unit == 'add':
        return 'ta' if op.destination == 'reg' else None
    if op.unit == 'ds':
        return 'rd'
    return None


def bypassed(src, consumer):
    """A read of a unit result in the cycle it sits in the write-back register."""
    return (isinstance(src, Op) and src.unit in ('mul', 'add')
            and consumer.issue - 1 == src.issue + latency(src))


def lifetimes(g):
    """Results that a bank must hold, with the cycle of their bank write and of their last read."""
    values = []
    for op in g.ops:
        op.bank = result_bank(op)
        op.register = None
        if op.bank is None:
            continue
        delay = 0 if op.unit == 'ds' else 1
        op.write_cycle = op.issue + latency(op) - 1 + delay
        reads = [c.issue - 1 for c in op.consumers if c.unit != 'ds' and not bypassed(op, c)]
        assert reads or any(c.unit != 'ds' for c in op.consumers), op.name
        if not reads:
            continue
        op.last_read = max(reads)
        assert min(reads) > op.write_cycle, op.name
        values.append(op)
    values.sort(key=lambda o: (o.write_cycle, o.index))
    return values


def live_words(values):
    """Most results of each bank live in one cycle. A word read in cycle t
    can take a new result written in cycle t."""
    sizes = {}
    for bank in ('tm', 'ta', 'rd'):
        events = []
        for op in values:
            if op.bank == bank:
                events += [(op.write_cycle, 1), (op.last_read, -1)]
        live = most = 0
        for _, step in sorted(events):
            live += step
            most = max(most, live)
        sizes[bank] = most
    return sizes


# Read-port connections per word of each bank, for comparing schedules
PORT_WEIGHT = {'tm': 3, 'ta': 2, 'rd': 1}
CYCLE_LIMIT = 560
CYCLE_BUDGET = 600


def register_cost(sizes):
    return sum((PORT_WEIGHT[bank] + 1) * words for bank, words in sizes.items())


def choose_schedule(g):
    """Shortest ASAP schedule, then windows that shorten lifetimes; keep the
    one with the fewest live results within the cycle limit. Words are
    assigned only afterwards, so the assignment never changes the schedule."""
    base = schedule(g)
    candidates = [(None, base)]
    for slack in (0, 4, 8):
        for window in (20, 45, 60, 70, 80, 90, 100, 120, 140):
            candidates.append((window, base + slack))
    best = None
    for window, deadline in candidates:
        cycles = schedule(g, window, deadline) if window is not None else schedule(g)
        if cycles > CYCLE_LIMIT:
            continue
        key = (register_cost(live_words(lifetimes(g))), cycles)
        if best is None or key < best[0]:
            best = (key, window, deadline)
    _, window, deadline = best
    cycles = schedule(g, window, deadline) if window is not None else schedule(g)
    return cycles, (window, deadline)


# ----------------------------------------------------------------------
# Read ports and word assignment
# ----------------------------------------------------------------------

# Every value that a read port can select is one operand. A result held
# in a bank is ('tm', k), ('ta', k) or ('rd', k); the adder bank holds the
# slot entries in words 0 to 43 until their last read. The write-back
# registers are ('wb', unit), the store words ('s', k), the constants
# ('mc', name) and ('ac', name).
PORTS = ('mul_a', 'mul_b', 'add_a', 'add_b')


def operand_ports(op):
    """(port, source) for each operand of a multiply or add. The multiplier
    takes a multiplier or adder bank result on A, and a divide/sqrt result
    or a constant on B."""
    if op.unit == 'mul':
        a, b = op.sources
        if not (isinstance(a, Op) and a.bank in ('tm', 'ta')) or (isinstance(b, Op) and b.bank == 'ta'):
            a, b = b, a
        return (('mul_a', a), ('mul_b', b))
    a = op.sources[op.a_index]
    b = op.sources[1 - op.a_index]
    return (('add_a', a), ('add_b', b))


def operand_of(src, port, consumer):
    if isinstance(src, Op):
        if bypassed(src, consumer):
            return ('wb', src.unit)
        assert src.register is not None, src.name
        return (src.bank, src.register)
    kind, key = src
    if kind == 'q':
        return ('ta', key)
    if kind == 's':
        return ('s', key)
    assert kind == 'c'
    return ('mc' if port.startswith('mul') else 'ac', key)


def entry_reads(g):
    """Last read of each slot entry; the entries are loaded before cycle 0."""
    last = {}
    for op in g.ops:
        for src in op.sources:
            if not isinstance(src, Op) and src[0] == 'q':
                last[src[1]] = max(last.get(src[1], -1), op.issue - 1)
    assert sorted(last) == list(range(ENTRIES))
    return last


class Word:
    def __init__(self, until, ports, entry):
        self.until = until
        self.ports = set(ports)
        self.entry = entry
        self.shared = False


def assign_words(g, values):
    """Interval colouring of each bank on the final schedule. A result takes
    a word that is free when it is written. Among free words it takes the one
    that gains the fewest read ports, then the one with the fewest ports,
    then an entry word that already takes results, then the one freed last.
    A new word is made only when none is free, so each bank has as many
    words as it has values live at once."""
    ports_of = {op: set() for op in values}
    for op in g.ops:
        if op.unit in ('mul', 'add'):
            for port, src in operand_ports(op):
                if src in ports_of and not bypassed(src, op):
                    ports_of[src].add(port)
    banks = {'tm': [], 'rd': [],
             'ta': [Word(read, ('add_a',), True) for _, read in sorted(entry_reads(g).items())]}
    for op in values:
        words = banks[op.bank]
        free = [k for k, word in enumerate(words) if word.until <= op.write_cycle]
        if free:
            chosen = min(free, key=lambda k: (len(ports_of[op] - words[k].ports),
                                              len(words[k].ports),
                                              words[k].entry and not words[k].shared,
                                              -words[k].until, k))
        else:
            chosen = len(words)
            words.append(Word(0, (), False))
        word = words[chosen]
        word.until = op.last_read
        word.ports |= ports_of[op]
        word.shared = True
        op.register = chosen
    for bank, words in banks.items():
        if len(words) > BANK_LIMIT:
            raise RuntimeError(f'bank {bank} needs {len(words)} words')
    return banks


def select_bits(count):
    return max(1, (count - 1).bit_length())


class Program:
    def __init__(self):
        g = build_graph()
        self.graph = g
        self.cycles, self.window = choose_schedule(g)
        self.words = assign_words(g, lifetimes(g))
        self.sizes = {bank: len(words) for bank, words in self.words.items()}
        self.mul_ops = sorted((o for o in g.ops if o.unit == 'mul'), key=lambda o: o.issue)
        self.add_ops = sorted((o for o in g.ops if o.unit == 'add'), key=lambda o: o.issue)
        self.ds_ops = sorted((o for o in g.ops if o.unit == 'ds'), key=lambda o: o.issue)
        self.store_ops = sorted((o for o in g.ops if o.unit == 'store'), key=lambda o: o.issue)
        self.issue_table = {}
        for op in self.mul_ops + self.add_ops + self.store_ops:
            self.issue_table.setdefault(op.issue, []).append(op)

        # Operand list, and the operands that each read port selects
        self.operands = ([('tm', k) for k in range(self.sizes['tm'])]
                         + [('ta', k) for k in range(self.sizes['ta'])]
                         + [('rd', k) for k in range(self.sizes['rd'])]
                         + [('wb', 'mul'), ('wb', 'add')]
                         + [('s', k) for k in range(8)]
                         + [('mc', name) for name in MUL_CONSTANTS]
                         + [('ac', name) for name in ADD_CONSTANTS])
        order = {operand: n for n, operand in enumerate(self.operands)}
        used = {port: set() for port in PORTS}
        self.reads = {}
        for op in self.mul_ops + self.add_ops:
            self.reads[op] = [(port, src, operand_of(src, port, op)) for port, src in operand_ports(op)]
            for port, _, operand in self.reads[op]:
                used[port].add(operand)
        self.port_inputs = {port: sorted(used[port], key=order.get) for port in PORTS}
        self.select = {port: {operand: n for n, operand in enumerate(inputs)}
                       for port, inputs in self.port_inputs.items()}

    def selects(self, op):
        return [self.select[port][operand] for port, _, operand in self.reads[op]]

    def mul_word(self, op):
        a_sel, b_sel = self.selects(op)
        return {
            'a_sel': a_sel, 'b_sel': b_sel, 'dest_bank': int(op.bank == 'ta'),
            'write': int(op.register is not None), 'dest': op.register or 0,
            'check': CHECK_CODES[op.check],
        }

    def add_word(self, op):
        a_sel, b_sel = self.selects(op)
        replace_a = op.replace[op.a_index]
        replace_b = op.replace[1 - op.a_index]
        if op.destination == 'reg' and op.register is not None:
            dest_kind, dest = 1, op.register
        elif op.destination == 'result':
            dest_kind, dest = 2, op.result_word
        else:
            dest_kind, dest = 0, 0
        return {
            'a_sel': a_sel, 'b_sel': b_sel, 'sub': int(op.kind == 'sub'),
            'replace_a': REPLACE_CODES[replace_a], 'replace_b': REPLACE_CODES[replace_b],
            'one': int(op.identity_one), 'dest_kind': dest_kind, 'dest': dest,
            'ti': TI_CODES[op.ti_check], 'forward': int(op.forward),
        }

    def ds_word(self, op):
        return {'recip': int(op.kind == 'recip'), 'dest': op.register}

    def issue_word(self, t):
        ops = self.issue_table.get(t, [])
        word = {'mul': 0, 'add': 0, 'store': 0}
        for op in ops:
            if op.unit == 'store':
                word['store'] = {'read_p': 1, 'read_q': 2, 'write': 3}[op.kind]
            else:
                word[op.unit] = 1
        return word


@lru_cache(maxsize=None)
def program():
    return Program()


def solve_cycles():
    """Cycles from one handover to the next with a slot waiting and no queue write in the way."""
    return LOAD_CYCLES + program().cycles


# ----------------------------------------------------------------------
# Cycle-by-cycle execution of the scheduled, allocated program
# ----------------------------------------------------------------------

class SolveResult:
    def __init__(self, words, pivot, replaced, write_word, cycles):
        self.words = words
        self.pivot = pivot
        self.replaced = replaced
        self.write_word = write_word
        self.cycles = cycles


def replace_value(code, flags, identity):
    if code == REPLACE_CODES['P'] and flags['P']:
        return identity
    if code == REPLACE_CODES['Q'] and flags['Q']:
        return identity
    if code == REPLACE_CODES['PR'] and flags['PR']:
        return identity
    if code == REPLACE_CODES['H'] and flags['H']:
        return NEG_ZERO
    if code == REPLACE_CODES['NOTH'] and not flags['H']:
        return NEG_ZERO
    return None


def execute(entries, lam, floor, vertex_index, store):
    """Run the program cycle by cycle against register banks that mirror the RTL."""
    prog = program()
    vertex = Vertex(vertex_index)
    const = vertex.constants(lam)
    banks = {bank: [None] * size for bank, size in prog.sizes.items()}
    for e in range(ENTRIES):
        banks['ta'][e] = (('q', e), entries[e])
    source_register = [None] * 8
    result = [None] * 8
    flags = {'P': False, 'Q': False, 'PR': False, 'H': False, 'pivot': False}
    flag_sets = []
    unseen_checks = {name: 0 for name in ('P', 'Q', 'PR', 'H')}
    for op in prog.mul_ops + prog.add_ops:
        for name in (op.check, op.ti_check):
            if name is not None:
                unseen_checks[name] += 1
    forward_register = None
    write_back = {'mul': None, 'add': None}
    operands = {}
    pending_store = None
    ds_input = {}
    events = {}
    horizon = prog.cycles + 1

    def read(consumer, position, select):
        """The operand that the ROM's select picks on a port, checked against the graph."""
        port, src, _ = prog.reads[consumer][position]
        kind, key = prog.port_inputs[port][select]
        if kind == 's':
            assert src == ('s', key), f'{consumer.name} selects store word {key}'
            return source_register[key]
        if kind in ('mc', 'ac'):
            assert src == ('c', key), f'{consumer.name} selects constant {key}'
            return const[key]
        held = write_back[key] if kind == 'wb' else banks[kind][key]
        assert held is not None and held[0] == src, f'{port} of {consumer.name} finds {kind} {key} overwritten'
        return held[1]

    mul_words = {op: prog.mul_word(op) for op in prog.mul_ops}
    add_words = {op: prog.add_word(op) for op in prog.add_ops}

    def destination(op):
        """Bank word that the ROM names for a result leaving the write-back register."""
        if op.unit == 'mul':
            word = mul_words[op]
            return word['write'] and ('ta' if word['dest_bank'] else 'tm', word['dest'])
        word = add_words[op]
        return word['dest_kind'] == 1 and ('ta', word['dest'])

    finish = {}
    for op in prog.mul_ops + prog.add_ops + prog.ds_ops:
        finish.setdefault(op.issue + latency(op) - 1, []).append(op)

    for cycle in range(horizon):
        # Register-file reads for ops issuing next cycle
        for op in prog.issue_table.get(cycle + 1, []):
            if op.unit == 'mul':
                word = mul_words[op]
                operands[op] = (read(op, 0, word['a_sel']), read(op, 1, word['b_sel']))
            elif op.unit == 'add':
                word = add_words[op]
                identity = ONE if word['one'] else POS_ZERO
                va, vb = read(op, 0, word['a_sel']), read(op, 1, word['b_sel'])
                for code in (word['replace_a'], word['replace_b']):
                    for name, value in REPLACE_CODES.items():
                        if code and value == code:
                            name = 'H' if name == 'NOTH' else name
                            assert unseen_checks[name] == 0, f'{op.name} reads flag {name} too early'
                ra = replace_value(word['replace_a'], flags, identity)
                rb = replace_value(word['replace_b'], flags, identity)
                va = va if ra is None else ra
                vb = vb if rb is None else rb
                if op.kind == 'sub':
                    vb = fp32.fp_neg(vb)
                operands[op] = (va, vb)

        # Divide/sqrt start reads the forward register and applies the guard
        for op in prog.ds_ops:
            if op.issue == cycle:
                s = forward_register
                if op.kind == 'sqrt_recip':
                    if not fp32.pivot_ok(s, floor):
                        s = floor
                        flags['pivot'] = True
                ds_input[op] = s

        # Store requests
        store_update = None
        if pending_store is not None:
            store_update = pending_store
            pending_store = None
        for op in prog.issue_table.get(cycle, []):
            if op.unit == 'store':
                if op.kind == 'read_p':
                    pending_store = 'P'
                elif op.kind == 'read_q':
                    pending_store = 'Q'
                else:
                    events['write'] = list(result)

        # Flags of the results in the write-back registers, then bank writes
        for name, bad in flag_sets:
            flags[name] |= bad
            unseen_checks[name] -= 1
        flag_sets = []
        for unit in ('mul', 'add'):
            held = write_back[unit]
            write_back[unit] = None
            target = held and destination(held[0])
            if target:
                banks[target[0]][target[1]] = held
        for op in finish.get(cycle, []):
            if op.unit == 'mul':
                a, b = operands.pop(op)
                value = fp32.fp_mul(a, b)
                if op.check:
                    flag_sets.append((op.check, not is_finite(value)))
            elif op.unit == 'add':
                a, b = operands.pop(op)
                value = fp32.fp_add(a, b)
                if op.ti_check:
                    flag_sets.append((op.ti_check, is_zero(value) or not is_finite(value)))
                if op.forward:
                    forward_register = value
            else:
                s = ds_input.pop(op)
                if op.kind == 'sqrt_recip':
                    value = fp32.fp_div(ONE, fp32.fp_sqrt(s))
                else:
                    value = fp32.fp_div(ONE, s)
            if op.unit == 'add' and add_words[op]['dest_kind'] == 2:
                result[add_words[op]['dest']] = value
            elif op.unit == 'ds':
                banks['rd'][prog.ds_word(op)['dest']] = (op, value)
            elif result_bank(op) is not None:
                write_back[op.unit] = (op, value)

        if store_update is not None:
            p, q = vertex.source_words(store)
            source_register = list(p if store_update == 'P' else q)

    replaced = flags['P'] or flags['Q'] or flags['PR'] or flags['H']
    return SolveResult(events['write'], flags['pivot'], replaced, vertex.write_word, prog.cycles)


# ----------------------------------------------------------------------
# Model interface
# ----------------------------------------------------------------------

def solve(slot_words, store):
    """Solve one queue slot given as four 512-bit integers; store is a list of 8-word lists.

    Returns the SolveResult; the caller writes result.words to store[result.write_word]."""
    entries = [(slot_words[e // 16] >> (32 * (e % 16))) & 0xFFFFFFFF for e in range(ENTRIES)]
    meta = slot_words[3]
    lam = meta & 0xFFFFFFFF
    floor = (meta >> 32) & 0xFFFFFFFF
    vertex_index = (meta >> 64) & 0xFF
    return execute(entries, lam, floor, vertex_index, store)


# ----------------------------------------------------------------------
# ROM emission
# ----------------------------------------------------------------------

OPERAND_GROUPS = (
    ('tm', 'OPERAND_TM'), ('ta', 'OPERAND_TA'), ('rd', 'OPERAND_RD'), ('wb', 'OPERAND_WB'),
    ('s', 'OPERAND_SOURCE'), ('mc', 'OPERAND_MUL_CONSTANT'), ('ac', 'OPERAND_ADD_CONSTANT'),
)
PORT_TITLES = {'mul_a': 'Multiplier A', 'mul_b': 'Multiplier B', 'add_a': 'Adder A', 'add_b': 'Adder B'}


def emit_rom(prog, path):
    mul_index_bits = (len(prog.mul_ops)).bit_length()
    add_index_bits = (len(prog.add_ops)).bit_length()
    ds_index_bits = (len(prog.ds_ops)).bit_length()
    pc_bits = (prog.cycles).bit_length()
    width = select_bits(max(prog.sizes.values()))
    select = {port: select_bits(len(inputs)) for port, inputs in prog.port_inputs.items()}

    # First operand of each group, and each operand as a group offset
    base = {}
    for n, (kind, _) in enumerate(prog.operands):
        base.setdefault(kind, n)
    group_name = dict(OPERAND_GROUPS)

    def operand_text(operand):
        kind, key = operand
        if kind == 'wb':
            key = ('mul', 'add').index(key)
        elif kind == 'mc':
            key = MUL_CONSTANTS.index(key)
        elif kind == 'ac':
            key = ADD_CONSTANTS.index(key)
        return f'{group_name[kind]} + {key}'

    lines = []
    put = lines.append

    def title(text):
        put('  // ----------------------------------------------------------------------')
        put(f'  // {text}')
        put('  // ----------------------------------------------------------------------')
        put('')

    def field(bits, name):
        kind = 'logic' if bits == 1 else f'logic [{bits - 1}:0]'
        put(f'    {kind:<21} {name};')

    put('// ----------------------------------------------------------------------')
    put('// mhe_solver_program.sv    Solver program ROM, generated by model/solver_program.py')
    put('// ----------------------------------------------------------------------')
    put('')
    put('package mhe_solver_program;')
    put('')
    title('Sizes')
    rows = [
        ('PROGRAM_CYCLES', prog.cycles), ('PC_BITS', pc_bits),
        ('MUL_OPS', len(prog.mul_ops)), ('MUL_INDEX_BITS', mul_index_bits),
        ('ADD_OPS', len(prog.add_ops)), ('ADD_INDEX_BITS', add_index_bits),
        ('DS_OPS', len(prog.ds_ops)), ('DS_INDEX_BITS', ds_index_bits),
        ('TM_WORDS', prog.sizes['tm']), ('TA_WORDS', prog.sizes['ta']), ('RD_WORDS', prog.sizes['rd']),
        ('ADDR_BITS', width),
    ]
    for name, value in rows:
        put(f'  localparam int {name:<20} = {value};')
    put('')

    title('Operands of the read ports')
    put(f'  // Adder bank words 0 to {ENTRIES - 1} are loaded with the slot entries. A set')
    put('  // bit of TA_SHARED marks a word that also takes program results.')
    put('')
    rows = [('OPERANDS', len(prog.operands))] + [(name, base[kind]) for kind, name in OPERAND_GROUPS]
    for name, value in rows:
        put(f'  localparam int {name:<20} = {value};')
    put('')
    shared = ''.join('1' if word.shared else '0' for word in reversed(prog.words['ta']))
    put(f"  localparam logic [TA_WORDS-1:0] TA_SHARED = {len(shared)}'b{shared};")
    put('')
    for port in PORTS:
        inputs = prog.port_inputs[port]
        name = port.upper()
        put(f'  // {PORT_TITLES[port]}')
        put(f'  localparam int {name + "_INPUTS":<20} = {len(inputs)};')
        put(f'  localparam int {name + "_SEL_BITS":<20} = {select[port]};')
        put(f'  localparam int {name}_OPERAND [{name}_INPUTS] = \'{{')
        texts = [operand_text(operand) + ',' for operand in inputs]
        texts[-1] = texts[-1][:-1]
        for n in range(0, len(texts), 4):
            put('    ' + ' '.join(f'{text:<26}' for text in texts[n:n + 4]).rstrip())
        put('  };')
        put('')

    title('Instruction words')
    put('  typedef struct packed {')
    field(1, 'mul')
    field(1, 'add')
    field(2, 'store')
    put('  } issue_t;')
    put('')
    put('  typedef struct packed {')
    field(select['mul_a'], 'a_sel')
    field(select['mul_b'], 'b_sel')
    field(1, 'dest_bank')
    field(1, 'write')
    field(width, 'dest')
    field(3, 'check')
    put('  } mul_t;')
    put('')
    put('  typedef struct packed {')
    field(select['add_a'], 'a_sel')
    field(select['add_b'], 'b_sel')
    field(1, 'sub')
    field(3, 'replace_a')
    field(3, 'replace_b')
    field(1, 'one')
    field(2, 'dest_kind')
    field(width, 'dest')
    field(2, 'ti')
    field(1, 'forward')
    put('  } add_t;')
    put('')
    put('  typedef struct packed {')
    field(1, 'recip')
    field(width, 'dest')
    put('  } ds_t;')
    put('')

    def case_function(name, ret, index_bits, entries, fmt):
        put(f'  function automatic {ret} {name}(input logic [{index_bits - 1}:0] index);')
        put(f'    {ret} word;')
        put('    word = \'0;')
        put('    case (index)')
        for i, entry in enumerate(entries):
            text = fmt(entry)
            if text is not None:
                put(f'      {index_bits}\'d{i:<4}: word = {text};')
        put('      default: word = \'0;')
        put('    endcase')
        put('    return word;')
        put('  endfunction')
        put('')

    title('Issue ROM, addressed by the issue cycle minus two')
    issue_entries = [prog.issue_word(t + FIRST_ISSUE) for t in range(prog.cycles - FIRST_ISSUE + 1)]

    def fmt_issue(w):
        if not (w['mul'] or w['add'] or w['store']):
            return None
        return f"'{{mul: 1'b{w['mul']}, add: 1'b{w['add']}, store: 2'd{w['store']}}}"
    case_function('issue_rom', 'issue_t', pc_bits, issue_entries, fmt_issue)

    title('Multiplier, adder and divide/sqrt streams in issue order')

    def fmt_mul(op):
        w = prog.mul_word(op)
        return (f"'{{a_sel: {select['mul_a']}'d{w['a_sel']}, b_sel: {select['mul_b']}'d{w['b_sel']}, "
                f"dest_bank: 1'b{w['dest_bank']}, write: 1'b{w['write']}, dest: {width}'d{w['dest']}, "
                f"check: 3'd{w['check']}}}")
    case_function('mul_rom', 'mul_t', mul_index_bits, prog.mul_ops, fmt_mul)

    def fmt_add(op):
        w = prog.add_word(op)
        return (f"'{{a_sel: {select['add_a']}'d{w['a_sel']}, b_sel: {select['add_b']}'d{w['b_sel']}, "
                f"sub: 1'b{w['sub']}, replace_a: 3'd{w['replace_a']}, "
                f"replace_b: 3'd{w['replace_b']}, one: 1'b{w['one']}, dest_kind: 2'd{w['dest_kind']}, "
                f"dest: {width}'d{w['dest']}, ti: 2'd{w['ti']}, forward: 1'b{w['forward']}}}")
    case_function('add_rom', 'add_t', add_index_bits, prog.add_ops, fmt_add)

    def fmt_ds(op):
        w = prog.ds_word(op)
        return f"'{{recip: 1'b{w['recip']}, dest: {width}'d{w['dest']}}}"
    case_function('ds_rom', 'ds_t', ds_index_bits, prog.ds_ops, fmt_ds)

    put('endpackage')
    text = '\n'.join(lines) + '\n'
    with open(path, 'w') as handle:
        handle.write(text)


def table_lines(prog):
    """Per-cycle listing of the program: issue cycle, unit, operation, operands and destination."""
    lines = []
    for t in range(prog.cycles + 1):
        for op in sorted(prog.issue_table.get(t, []), key=lambda o: o.unit):
            lines.append(f'{t:4d} {op.unit:5s} {op.name}')
        for op in prog.ds_ops:
            if op.issue == t:
                lines.append(f'{t:4d} ds    {op.name}')
    return lines


# ----------------------------------------------------------------------
# Self-check against the straight evaluation
# ----------------------------------------------------------------------

def random_pattern(rng):
    choice = rng.random()
    if choice < 0.05:
        return rng.choice([fp32.NAN, fp32.POS_INF, fp32.NEG_INF, POS_ZERO, NEG_ZERO, 0x00000123, 0x7F7FFFFF])
    if choice < 0.25:
        return rng.getrandbits(32)
    return (rng.getrandbits(1) << 31) | (rng.randint(100, 154) << 23) | rng.getrandbits(23)


def random_system(rng):
    """Normal equations of random points around a near-identity homography, in FP32."""
    count = rng.choice([0, 1, 3, 4, 8, 40])
    h = [1 + rng.gauss(0, 0.05), rng.gauss(0, 0.05), rng.gauss(0, 0.3),
         rng.gauss(0, 0.05), 1 + rng.gauss(0, 0.05), rng.gauss(0, 0.3),
         rng.gauss(0, 0.01), rng.gauss(0, 0.01)]
    ata = [[0.0] * 8 for _ in range(8)]
    atb = [0.0] * 8
    for _ in range(count):
        x, y = rng.uniform(-2, 2), rng.uniform(-2, 2)
        w = h[6] * x + h[7] * y + 1
        xp = (h[0] * x + h[1] * y + h[2]) / w + rng.gauss(0, 0.01)
        yp = (h[3] * x + h[4] * y + h[5]) / w + rng.gauss(0, 0.01)
        rows = [([x, y, 1, 0, 0, 0, -x * xp, -y * xp], xp), ([0, 0, 0, x, y, 1, -x * yp, -y * yp], yp)]
        for row, target in rows:
            for i in range(8):
                atb[i] += row[i] * target
                for j in range(8):
                    ata[i][j] += row[i] * row[j]
    entries = []
    for i in range(8):
        for j in range(i, 8):
            entries.append(fp32.from_float(ata[i][j]))
    entries += [fp32.from_float(v) for v in atb]
    return [e & 0xFFFFFFFF for e in entries]


def random_case(rng):
    kind = rng.random()
    if kind < 0.6:
        entries = random_system(rng)
    elif kind < 0.8:
        entries = [random_pattern(rng) for _ in range(ENTRIES)]
    else:
        scale = rng.choice([0x7F000000, 0x7E800000, 0x00800000, POS_ZERO])
        entries = [scale ^ (rng.getrandbits(1) << 31) if rng.random() < 0.5 else 0 for _ in range(ENTRIES)]
    lam = rng.choice([0x3C800000, POS_ZERO, ONE, random_pattern(rng) & 0x7FFFFFFF, 0x7F000000])
    floor = rng.choice([0x37800000, 0x3F800000, 0x3A800000])
    vertex_index = rng.choice([GLOBAL_VERTEX, 0, rng.randint(1, 12), rng.randint(13, 116),
                               13 * rng.randint(1, 8)])
    store = []
    for _ in range(64):
        if rng.random() < 0.85:
            word = [fp32.from_float(v) for v in (1 + rng.gauss(0, 0.1), rng.gauss(0, 0.1), rng.gauss(0, 0.5),
                                                 rng.gauss(0, 0.1), 1 + rng.gauss(0, 0.1), rng.gauss(0, 0.5),
                                                 rng.gauss(0, 0.05), rng.gauss(0, 0.05))]
        else:
            word = [random_pattern(rng) for _ in range(8)]
        store.append(word)
    return entries, lam, floor, vertex_index, store


def self_check(count, seed):
    rng = random.Random(seed)
    failures = 0
    seen = {'pivot': 0, 'replaced': 0}
    for n in range(count):
        entries, lam, floor, vertex_index, store = random_case(rng)
        expected, pivot, replaced = reference_solve(entries, lam, floor, vertex_index, store)
        got = execute(entries, lam, floor, vertex_index, store)
        seen['pivot'] += pivot
        seen['replaced'] += replaced
        if got.words != expected or got.pivot != pivot or got.replaced != replaced:
            failures += 1
            if failures <= 5:
                print(f'FAIL case {n}: vertex {vertex_index}')
                print('  expected', ' '.join(f'{x:08x}' for x in expected), pivot, replaced)
                print('  program ', ' '.join(f'{x:08x}' for x in got.words), got.pivot, got.replaced)
    print(f'self-check: {count} random solves, {failures} mismatches '
          f'({seen["pivot"]} with pivot events, {seen["replaced"]} with replacements)')
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description='Generate and check the solver program')
    parser.add_argument('--emit', metavar='SV', help='write the ROM package')
    parser.add_argument('--table', metavar='FILE', help='write the per-cycle table')
    parser.add_argument('--check', type=int, default=2000, metavar='N', help='random solves to compare')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--budget', type=int, default=CYCLE_BUDGET, metavar='CYCLES',
                        help=f'longest solve allowed, slot load included (default {CYCLE_BUDGET})')
    args = parser.parse_args()

    prog = program()
    print(f'program: {prog.cycles} cycles, solve {solve_cycles()} cycles with the slot load, '
          f'budget {args.budget}')
    if solve_cycles() > args.budget:
        print(f'FAIL solve takes {solve_cycles()} cycles, over the budget of {args.budget}; nothing written')
        return 1
    print(f'ops: {len(prog.mul_ops)} multiply, {len(prog.add_ops)} add, {len(prog.ds_ops)} divide/sqrt')
    print(f'banks: tm {prog.sizes["tm"]}, ta {prog.sizes["ta"]} with the {ENTRIES} slot entries, '
          f'rd {prog.sizes["rd"]} words (window {prog.window[0]}, deadline {prog.window[1]})')
    print('read ports: ' + ', '.join(f'{port} {len(prog.port_inputs[port])}' for port in PORTS)
          + f' inputs, {sum(len(inputs) for inputs in prog.port_inputs.values())} in all')
    if args.check and not self_check(args.check, args.seed):
        print('FAIL the program differs from the straight evaluation; nothing written')
        return 1
    if args.emit:
        emit_rom(prog, args.emit)
    if args.table:
        with open(args.table, 'w') as handle:
            handle.write('\n'.join(table_lines(prog)) + '\n')
    return 0


if __name__ == '__main__':
    sys.exit(main())
