#!/usr/bin/env python3
# ----------------------------------------------------------------------
# unit_cells.py    Synthesized cells and area by unit
# ----------------------------------------------------------------------

import argparse
import re
import sys

SECTION = re.compile(r"^=== (?P<name>\S+) ===$")
CELLS   = re.compile(r"^\s+(?P<count>\d+)\s+(?P<area>[\d.E+]+)\s+cells$")
FLOPS   = re.compile(r"^\s+(?P<count>\d+)\s+[\d.E+]+\s+(?:DFF|SDF|ASYNC_DFF)\w*$")
MACROS  = re.compile(r"^\s+(?P<count>\d+)\s+[\d.E+]+\s+(?P<cell>fakeram\w+)$")
TOTAL   = re.compile(r"^\s+Chip area for top module '\\mhe': (?P<area>[\d.]+)$")


class Failure(Exception):
    pass


def unit_of(module):
    """Unit that an instance path belongs to: the first level below mhe."""
    if module == "mhe":
        return "mhe (top level)"
    if "$mhe." not in module:
        raise Failure(f"module {module} carries no instance path")
    base, path = module.split("$mhe.", 1)
    first = path.split(".")[0]
    if first.startswith("g_group["):
        return "mhe_mac_group" if ".g_lane[" not in path else "mhe_mac_lane"
    return base if path.count(".") == 0 else unit_of_parent(path)


def unit_of_parent(path):
    first = path.split(".")[0]
    return {"u_solver": "mhe_solver", "u_convert": "mhe_convert", "u_ingest": "mhe_ingest",
            "u_rowform": "mhe_rowform", "u_sequencer": "mhe_sequencer", "u_nmq": "mhe_nmq",
            "u_output": "mhe_output", "u_point_store": "mhe_point_store",
            "u_solution_store": "mhe_solution_store", "u_core_cfg": "mhe_core_cfg",
            "u_cfg_regs": "mhe_cfg_regs", "u_cfg_ring": "mhe_cfg_ring"}.get(first, first)


def read_stat(path):
    units = {}
    macros = 0
    total_area = None
    module = None
    seen = set()
    for line in open(path, errors="replace"):
        line = line.rstrip("\n")
        section = SECTION.match(line)
        if line.startswith("==="):
            module = section.group("name") if section and section.group("name") not in seen else None
            continue
        total = TOTAL.match(line)
        if total:
            total_area = float(total.group("area"))
            module = None
            continue
        if module is None:
            continue
        cells = CELLS.match(line)
        if cells:
            seen.add(module)
            unit = units.setdefault(unit_of(module), [0, 0.0, 0, 0])
            unit[0] += int(cells.group("count"))
            unit[1] += float(cells.group("area"))
            unit[2] += 1
        flops = FLOPS.match(line)
        if flops:
            units[unit_of(module)][3] += int(flops.group("count"))
        macro = MACROS.match(line)
        if macro:
            macros += int(macro.group("count"))
    if not units or total_area is None:
        raise Failure(f"{path} holds no per-module statistics with a top-level total")
    return units, macros, total_area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat", help="synth_stat.txt of the flow")
    args = parser.parse_args()
    try:
        units, macros, total_area = read_stat(args.stat)
    except (Failure, OSError) as failure:
        print(f"unit_cells: FAIL {failure}")
        sys.exit(1)

    cells = sum(unit[0] for unit in units.values())
    area = sum(unit[1] for unit in units.values())
    print(f"{'unit':24s} {'cells':>8s} {'flops':>8s} {'area um2':>10s} {'modules':>8s}")
    for name, (count, unit_area, modules, flops) in sorted(units.items(), key=lambda item: -item[1][0]):
        print(f"{name:24s} {count:8d} {flops:8d} {unit_area:10.1f} {modules:8d}")
    print(f"{'total':24s} {cells:8d} {sum(unit[3] for unit in units.values()):8d} {area:10.1f}")
    print(f"of which SRAM macros {macros}, top-level area {total_area:.1f} um2")
    if abs(area - total_area) > 0.01 * total_area:
        print(f"unit_cells: FAIL unit areas sum to {area:.1f} um2, the top level gives {total_area:.1f}")
        sys.exit(1)


main()
