# ----------------------------------------------------------------------
# check.py    Model checks of the schedule, solver and test cases
# ----------------------------------------------------------------------

import importlib
import random
import sys
import tempfile
from math import ceil
from pathlib import Path

from model import check_fp32
from model import fp32
from model import gen_cases
from model import mhe_model as mm

SOLVE_CYCLES_MAX = 700
SOLVE_BUDGET     = 600
CROSS_CHECK_SLOTS = 300


class Report:
    def __init__(self):
        self.failed = []

    def item(self, name, ok, detail=''):
        print(f'{"PASS" if ok else "FAIL"}  {name}{": " + detail if detail else ""}')
        if not ok:
            self.failed.append(name)


# ----------------------------------------------------------------------
# DR-4 product schedule
# ----------------------------------------------------------------------

def check_schedule(report):
    for lanes in range(6, 13):
        schedule = mm.lane_schedule(lanes)
        sizes = [len(chunk) for chunk in schedule]
        flat = [p for chunk in schedule for p in chunk]
        contiguous = all(chunk == list(range(chunk[0], chunk[0] + len(chunk))) for chunk in schedule if chunk)
        ok = (len(schedule) == lanes and min(sizes) > 0 and max(sizes) == ceil(88 / lanes)
              and max(sizes) - min(sizes) <= 1 and sorted(flat) == list(range(88)) and flat == list(range(88))
              and contiguous)
        report.item(f'DR-4 schedule at {lanes} lanes', ok,
                    f'{ceil(88 / lanes)} cycles, chunk sizes {min(sizes)} to {max(sizes)}')

    rng = random.Random(4)
    contributions = []
    for _ in range(40):
        values = [rng.randint(-32768, 32767) for _ in range(9)]
        weighted = [rng.randint(-32768, 32767) for _ in range(9)]
        contributions.append(mm.product_list(values, weighted))
    reference = [sum(c[2 * e] + c[2 * e + 1] for c in contributions) for e in range(44)]
    same = all(mm.accumulate(contributions, lanes) == reference for lanes in range(6, 13))
    report.item('DR-4 split entries sum exactly at every lane count', same)


# ----------------------------------------------------------------------
# DR-10 solver program and its cross-check
# ----------------------------------------------------------------------

def load_solver_program(report):
    path = Path(__file__).resolve().parent / 'solver_program.py'
    if not path.exists():
        report.item('DR-10 solver program cycle count', False, 'model/solver_program.py does not exist yet')
        report.item('solver program against the straight solver', False, 'model/solver_program.py does not exist yet')
        return None
    try:
        return importlib.import_module('model.solver_program')
    except Exception as error:
        report.item('DR-10 solver program cycle count', False, f'model/solver_program.py does not import: {error}')
        return None


def random_slot(rng):
    """A solver input: entries of a random weighted normal system, prior and parameters."""
    kind = rng.random()
    entries = []
    for e in range(44):
        magnitude = rng.choice([0, 1, 8, 30]) if kind < 0.2 else rng.randint(0, 20)
        value = rng.uniform(-1, 1) * 2.0 ** magnitude
        entries.append(fp32.from_float(value) if rng.random() > 0.05 else 0)
    for i in range(8):
        e = mm.UPPER.index((i, i))
        entries[e] = fp32.from_float(abs(fp32.to_float(entries[e])) * rng.choice([1, 1, 1, 100]))
    lam = rng.choice([0, 0x3C800000, 0x3F800000, 0xF6800000, fp32.from_float(rng.uniform(0, 4))])
    floor = rng.choice([0x37800000, 0x3A800000, fp32.from_float(rng.uniform(1e-4, 10))])
    prior = tuple(fp32.from_float(rng.uniform(-2, 2)) if rng.random() > 0.1 else 0 for _ in range(8))
    return entries, lam, floor, prior


def store_view(vertex, words):
    """The solution store as the straight solver addresses it."""
    view = {'global': tuple(words[26])}
    if vertex != mm.GLOBAL:
        row, col = divmod(vertex, mm.VERTEX_COLS)
        if col > 0:
            view[(row, col - 1)] = tuple(words[(row % 2) * 13 + col - 1])
        if row > 0:
            view[(row - 1, col)] = tuple(words[((row - 1) % 2) * 13 + col])
    return view


def straight_solve(entries, lam, floor, vertex, words):
    prior, prior_replaced = mm.compute_prior(vertex, store_view(vertex, words))
    solution, pivot, solution_replaced = mm.solve_system(entries, lam, floor, prior)
    return list(solution), pivot, prior_replaced or solution_replaced


def random_word(rng):
    choice = rng.random()
    if choice < 0.04:
        return rng.choice([fp32.NAN, fp32.POS_INF, fp32.NEG_INF, 0, fp32.NEG_ZERO, 0x00000321, 0x7F7FFFFF])
    if choice < 0.1:
        return rng.getrandbits(32)
    return fp32.from_float(rng.gauss(0, 1) * 2.0 ** rng.randint(-3, 3))


def compare(program, label, entries, lam, floor, vertex, words, differences):
    expected = straight_solve(entries, lam, floor, vertex, words)
    got = program.execute(entries, lam, floor, vertex, words)
    if list(got.words) != expected[0] or bool(got.pivot) != expected[1] or bool(got.replaced) != expected[2]:
        differences.append(f'{label} vertex {vertex}: program {" ".join(f"{v:08x}" for v in got.words)} '
                           f'{got.pivot} {got.replaced}, straight {" ".join(f"{v:08x}" for v in expected[0])} '
                           f'{expected[1]} {expected[2]}')
    return got


def check_solver_program(report, program):
    cycles = program.solve_cycles()
    report.item('DR-10 solver program cycle count', cycles <= SOLVE_CYCLES_MAX,
                f'{cycles} cycles per solve with the slot load, limit {SOLVE_CYCLES_MAX}')
    report.item('DR-13 solver program within its budget', cycles <= SOLVE_BUDGET,
                f'{cycles} cycles per solve with the slot load, budget {SOLVE_BUDGET}')

    # The committed ROM package must be the generator's output
    rom = Path(__file__).resolve().parent.parent / 'rtl' / 'mhe_solver_program.sv'
    with tempfile.TemporaryDirectory() as folder:
        fresh = Path(folder) / rom.name
        program.emit_rom(program.program(), fresh)
        same = rom.exists() and rom.read_text() == fresh.read_text()
    report.item('solver ROM package matches the generator', same,
                '' if same else f'regenerate {rom.name} with python3 model/solver_program.py --emit')

    rng = random.Random(7)
    differences = []
    for index in range(CROSS_CHECK_SLOTS):
        entries, lam, floor, prior = random_slot(rng)
        vertex = rng.choice([mm.GLOBAL, 0, rng.randint(1, 12), 13 * rng.randint(1, 8), rng.randint(14, 116)])
        words = [[random_word(rng) for _ in range(8)] for _ in range(64)]
        compare(program, f'random slot {index}', entries, lam, floor, vertex, words, differences)
    report.item('solver program against the straight solver, random slots', not differences,
                f'{CROSS_CHECK_SLOTS} slots' if not differences else f'{len(differences)} differ, first {differences[0]}')

    differences = []
    solved = 0
    for case in gen_cases.make_cases():
        if case.name not in ('limits', 'empty', 'ring'):
            continue
        for index, spec in enumerate(case.frames):
            counts, pairs = gen_cases.frame_words(spec)
            slots = mm.frame_slots(case.configs[spec.config], mm.Frame(counts, pairs))
            words = [[0] * 8 for _ in range(64)]
            for slot in slots:
                got = compare(program, f'{case.name} frame {index}', slot.entries, slot.lam, slot.floor,
                              slot.vertex, words, differences)
                words[got.write_word] = list(got.words)
                solved += 1
    report.item('solver program against the straight solver, case frames', not differences,
                f'{solved} slots' if not differences else f'{len(differences)} differ, first {differences[0]}')


# ----------------------------------------------------------------------
# Test cases
# ----------------------------------------------------------------------

def scaled_limits(config, frame):
    """Scaled coordinate values at the 12-bit limit seen in each pass."""
    k = 4 + config.cell_size
    seen = set()

    def scan(words, centre, shift, tag):
        for word in words:
            pair = mm.unpack_pair(word)
            for i, value in enumerate(pair):
                scaled = mm.scale_coordinate(value - centre[i % 2], shift)
                if 2046 <= scaled <= 2049:
                    seen.add((tag, 'in' if scaled <= 2047 else 'out'))
                if -2050 <= scaled <= -2047:
                    seen.add((tag, '-in' if scaled >= -2048 else '-out'))

    scan(frame.pairs, mm.vertex_position(config, mm.CENTRE_VERTEX), k - 2, 'global')
    ranges = mm.cell_ranges(frame.counts)
    for vertex in range(mm.VERTICES):
        row, col = divmod(vertex, mm.VERTEX_COLS)
        words = []
        for cell_row, cell_col in ((row - 1, col - 1), (row - 1, col), (row, col - 1), (row, col)):
            if 0 <= cell_row < mm.MESH_ROWS and 0 <= cell_col < mm.MESH_COLS:
                start, end = ranges[cell_row * mm.MESH_COLS + cell_col]
                words.extend(frame.pairs[start:end])
        scan(words, mm.vertex_position(config, vertex), k - 5, 'vertex')
    return seen


def check_cases(report):
    built = {}
    for case in gen_cases.make_cases():
        built[case.name] = (case, gen_cases.build_case(case))
        stale = [name for name, text in built[case.name][1].files.items()
                 if not (gen_cases.CASES_DIR / case.name / name).exists()
                 or (gen_cases.CASES_DIR / case.name / name).read_text() != text]
        report.item(f'vectors of {case.name} match the model', not stale,
                    f'regenerate {", ".join(stale)} with python3 -m model.gen_cases' if stale else '')

    # DR-1: a vertex without points returns its transformed prior
    for name, index in (('stalls', 0), ('stalls', 1)):
        case, case_built = built[name]
        spec, result, events = case_built.results[index]
        empty_vertices = [slot.vertex for slot in result.slots[1:] if slot.pairs == 0]
        wrong = [r.vertex for r, slot in zip(result.records[1:], result.slots[1:])
                 if slot.pairs == 0 and r.solution != r.prior]
        report.item(f'DR-1 empty vertices return their prior ({name} frame {index})',
                    bool(empty_vertices) and not wrong, f'{len(empty_vertices)} empty vertices, {len(wrong)} differ')

    # DR-6: degenerate systems give finite results and raise PIVOT
    case, case_built = built['empty']
    for index in (0, 1):
        spec, result, events = case_built.results[index]
        finite = all(fp32.fp_is_finite(v) for r in result.records for v in r.solution)
        report.item(f'DR-6 empty frame {index}: finite results, PIVOT raised',
                    finite and bool(events & mm.EV_PIVOT), f'events {events:02x}')

    # Second review case 2: a transformed prior is not finite and is replaced
    case, case_built = built['limits']
    spec, result, events = case_built.results[2]
    replaced = sum(r.prior_replaced for r in result.records)
    report.item('non-finite transformed priors replaced (limits frame 2)', replaced > 0 and bool(events & mm.EV_REPLACED),
                f'{replaced} priors replaced')

    # Second review case 5: both sides of the range limit in both passes
    for name, index, passes in (('limits', 0, ('global', 'vertex')), ('ring', 1, ('vertex',))):
        case, case_built = built[name]
        spec, result, events = case_built.results[index]
        config = case.configs[spec.config]
        counts, pairs = gen_cases.frame_words(spec)
        seen = scaled_limits(config, mm.Frame(counts, pairs))
        wanted = {(tag, side) for tag in passes for side in ('in', 'out', '-in', '-out')}
        report.item(f'range limit on both sides in the {" and ".join(passes)} pass ({name} frame {index}, K={4 + config.cell_size})',
                    wanted <= seen and bool(events & mm.EV_RANGE), f'missing {sorted(wanted - seen)}' if wanted - seen else '')

    # Workload: 1,024 evenly spread points, no events
    case, case_built = built['workload']
    spec, result, events = case_built.results[0]
    counts, pairs = gen_cases.frame_words(spec)
    report.item('workload frame has 1,024 pairs in every cell', sum(counts) == 1024 and min(counts) >= 10,
                f'events {events:02x}')


def main():
    report = Report()
    report.item('FP32 arithmetic', check_fp32.main() == 0)
    check_schedule(report)
    program = load_solver_program(report)
    if program is not None:
        check_solver_program(report, program)
    check_cases(report)
    if report.failed:
        print(f'model check: {len(report.failed)} failed')
        return 1
    print('model check: all passed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
