# ----------------------------------------------------------------------
# floorplan.py    Block outline from the synthesised cell area
# ----------------------------------------------------------------------

import math
import os
import re
import sys

import odb

# ----------------------------------------------------------------------
# Grid and macro row
# ----------------------------------------------------------------------

# The core width is a whole number of sites and of M1, M3 and M5 track
# pitches (0.432 um). The core height is a whole number of rows and of
# M4 track pitches (2.16 um), so that macros set on that grid have their
# M4 pins on track.
WIDTH_STEP = 0.432
HEIGHT_STEP = 2.16

# The margin puts the core corner on every routing grid (M7 pitch 0.064).
MARGIN_X = 1.728
MARGIN_Y = 2.16

POINT_CHANNEL = 8.0
QUEUE_CHANNEL = 24.0
SOLUTION_CHANNEL = 12.0

# macros.tcl refuses a queue pair closer than two point channels to the
# north point pair, after snapping each of the four origins on that row
# by up to one site (0.054 um). The row is held to that same bound, so
# that no outline passes here and then fails in macro placement.
MIDDLE_LOGIC = 2 * POINT_CHANNEL + 4 * 0.054
WEST_PIN_STRIP = 20.0


def snap(value, step):
    return round(value / step) * step


def micron(block, value):
    return value / block.getDbUnitsPerMicron()


def setting(path, name, required=True):
    pattern = re.compile(r"^export\s+" + name + r"\s*=\s*(\S.*?)\s*$")
    with open(path) as settings:
        for line in settings:
            found = pattern.match(line)
            if found:
                return found.group(1)
    if required:
        sys.exit(f"floorplan.py: {path} does not set {name}")
    return None


def main():
    odb_path = os.environ["MHE_ODB"]
    outline_path = os.environ["MHE_OUTLINE_MK"]
    settings_path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "floorplan.mk")
    utilization = float(setting(settings_path, "MHE_UTILIZATION"))
    aspect = float(setting(settings_path, "MHE_ASPECT"))

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()

    # Cell and macro areas
    cell_area = 0.0
    macro_area = 0.0
    cell_count = 0
    macro_sizes = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = micron(block, master.getWidth()) * micron(block, master.getHeight())
        if master.isBlock():
            macro_area += area
            macro_sizes[master.getName()] = (micron(block, master.getWidth()),
                                             micron(block, master.getHeight()))
        else:
            cell_area += area
            cell_count += 1

    point = macro_sizes.get("fakeram_256x64")
    queue = macro_sizes.get("fakeram7_64x256")
    if point is None or queue is None:
        sys.exit("floorplan.py: the netlist lacks fakeram_256x64 or fakeram7_64x256")

    # Outline at the target utilization
    core_area = (cell_area + macro_area) / utilization
    width = snap(math.sqrt(core_area * aspect), WIDTH_STEP)
    height = snap(width / aspect, HEIGHT_STEP)
    print(f"floorplan.py: core {width:.3f} x {height:.3f} um at utilization {utilization}")

    # A released outline is kept as it stands
    kept = setting(settings_path, "MHE_CORE_SIZE", required=False)
    if kept is not None:
        width, height = (float(value) for value in kept.split())
        if abs(snap(width, WIDTH_STEP) - width) > 1e-6 or abs(snap(height, HEIGHT_STEP) - height) > 1e-6:
            sys.exit(f"floorplan.py: the kept core {kept} is off the {WIDTH_STEP} x {HEIGHT_STEP} um grid")
        print(f"floorplan.py: core kept at {width:.3f} x {height:.3f} um")

    # The north row must hold both point macros, the queue pair and the
    # solution store with their channels and a strip of logic between.
    north_row = (2 * point[0] + POINT_CHANNEL + MIDDLE_LOGIC
                 + 2 * queue[0] + QUEUE_CHANNEL + SOLUTION_CHANNEL + queue[0])
    west_column = 2 * point[1] + WEST_PIN_STRIP
    if width < north_row or height < west_column:
        sys.exit(f"floorplan.py: core {width:.3f} x {height:.3f} um cannot hold the macro row "
                 f"({north_row:.2f} um) or the west column ({west_column:.2f} um)")

    die_width = width + 2 * MARGIN_X
    die_height = height + 2 * MARGIN_Y
    achieved = (cell_area + macro_area) / (width * height)

    text = "\n".join([
        "# " + "-" * 70,
        "# outline.mk    Outline written by flow/floorplan.py",
        "# " + "-" * 70,
        "",
        f"# cells {cell_count}, cell area {cell_area:.1f} um2, macro area {macro_area:.1f} um2",
        f"# core {width:.3f} x {height:.3f} um, utilization {achieved:.4f}",
        "",
        f"export DIE_AREA         = 0 0 {die_width:.3f} {die_height:.3f}",
        f"export CORE_AREA        = {MARGIN_X:.3f} {MARGIN_Y:.3f} "
        f"{MARGIN_X + width:.3f} {MARGIN_Y + height:.3f}",
        f"export MHE_CELL_AREA    = {cell_area:.3f}",
        f"export MHE_MACRO_AREA   = {macro_area:.3f}",
        "",
    ])

    previous = open(outline_path).read() if os.path.exists(outline_path) else None
    if text != previous:
        os.makedirs(os.path.dirname(outline_path), exist_ok=True)
        with open(outline_path, "w") as out:
            out.write(text)
    print(text)


main()
