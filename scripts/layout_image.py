# ----------------------------------------------------------------------
# layout_image.py    Small PNG of a placed mhe database
# ----------------------------------------------------------------------

# Run as: openroad -python layout_image.py DATABASE.odb OUT.png [ROUTER.rpt]
# Cells are drawn as density (darker is fuller), macros in blue with
# their pin edge in red, soft blockages in yellow, reserved M7 columns
# as pale green bands, spare cell groups as orange squares (channel groups
# outlined) and pins as red ticks. With the detailed router's
# report, each fault left is a magenta dot. Filler cells are left out.

import re
import struct
import sys
import zlib

import odb

WIDTH_PIXELS = 720


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3])
                    for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    odb_path, png_path = sys.argv[1], sys.argv[2]
    faults_path = sys.argv[3] if len(sys.argv) > 3 else None
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = WIDTH_PIXELS / die.dx()
    width = WIDTH_PIXELS
    height = max(1, int(die.dy() * scale))
    pixels = bytearray([255] * (width * height * 3))

    def box(x0, y0, x1, y1):
        px0 = max(0, int((x0 - die.xMin()) * scale))
        px1 = min(width - 1, int((x1 - die.xMin()) * scale))
        py0 = max(0, int((die.yMax() - y1) * scale))
        py1 = min(height - 1, int((die.yMax() - y0) * scale))
        return px0, py0, px1, py1

    def fill(x0, y0, x1, y1, colour, blend=1.0):
        px0, py0, px1, py1 = box(x0, y0, x1, y1)
        for py in range(py0, py1 + 1):
            for px in range(px0, px1 + 1):
                at = (py * width + px) * 3
                for c in range(3):
                    pixels[at + c] = int(pixels[at + c] * (1 - blend) + colour[c] * blend)

    def outline(x0, y0, x1, y1, colour):
        px0, py0, px1, py1 = box(x0, y0, x1, y1)
        for px in range(px0, px1 + 1):
            for py in (py0, py1):
                pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = bytes(colour)
        for py in range(py0, py1 + 1):
            for px in (px0, px1):
                pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = bytes(colour)

    # Reserved M7 columns
    m7 = db.getTech().findLayer("M7")
    for obstruction in block.getObstructions():
        shape = obstruction.getBBox()
        if shape.getTechLayer() == m7:
            fill(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), (200, 235, 200))

    # Cell density
    density = [0.0] * (width * height)
    macros = []
    for inst in block.getInsts():
        if not inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "FIXED", "COVER"):
            continue
        if inst.getMaster().getType() == "CORE_SPACER":
            continue
        shape = inst.getBBox()
        if inst.getMaster().isBlock():
            macros.append(inst)
            continue
        px0, py0, px1, py1 = box(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
        area = shape.getDX() * shape.getDY() * scale * scale
        share = area / ((px1 - px0 + 1) * (py1 - py0 + 1))
        for py in range(py0, py1 + 1):
            for px in range(px0, px1 + 1):
                density[py * width + px] += share
    # Averaged over 4 x 4 pixel bins, so the picture shows density rather
    # than single cells
    step = 4
    for by in range(0, height, step):
        for bx in range(0, width, step):
            cells = [(y, x) for y in range(by, min(by + step, height)) for x in range(bx, min(bx + step, width))]
            value = sum(density[y * width + x] for y, x in cells) / len(cells)
            if value <= 0:
                continue
            shade = int(255 - 200 * min(1.0, value))
            for y, x in cells:
                at = (y * width + x) * 3
                pixels[at:at + 3] = bytes((shade, shade, min(255, shade + 20)))

    # Soft blockages
    for blockage in block.getBlockages():
        shape = blockage.getBBox()
        outline(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), (220, 180, 0))

    # Macros and their pin edge
    for inst in macros:
        shape = inst.getBBox()
        fill(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), (90, 120, 200))
        outline(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), (20, 40, 120))
        edge = shape.xMax() if inst.getOrient() == "MY" else shape.xMin()
        fill(edge - 150, shape.yMin(), edge + 150, shape.yMax(), (220, 30, 30))

    # Spare groups, drawn larger than they are so that they show
    groups = {}
    for inst in block.getInsts():
        name = inst.getName()
        if name.startswith("spare_g") or name.startswith("spare_c"):
            shape = inst.getBBox()
            group = groups.setdefault(name.rsplit("_", 1)[0], [shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()])
            group[0] = min(group[0], shape.xMin())
            group[1] = min(group[1], shape.yMin())
            group[2] = max(group[2], shape.xMax())
            group[3] = max(group[3], shape.yMax())
    grow = 1500
    for name, (x0, y0, x1, y1) in sorted(groups.items()):
        cx, cy = (x0 + x1) // 2, (y0 + y1) // 2
        if name.startswith("spare_g"):
            fill(cx - grow, cy - grow, cx + grow, cy + grow, (240, 140, 0))
        else:
            outline(cx - grow, cy - grow, cx + grow, cy + grow, (240, 140, 0))
    # Core and pins
    core = block.getCoreArea()
    outline(core.xMin(), core.yMin(), core.xMax(), core.yMax(), (0, 0, 0))
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        placed, x, y = bterm.getFirstPinLocation()
        if placed:
            fill(x - 400, y - 400, x + 400, y + 400, (200, 0, 0))

    # Router faults
    if faults_path:
        units = block.getDbUnitsPerMicron()
        count = 0
        listed = 0
        with open(faults_path) as report:
            for line in report:
                listed += line.startswith("violation type:")
                found = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
                if not found:
                    continue
                x0, y0, x1, y1 = (float(v) * units for v in found.groups())
                x, y = (x0 + x1) / 2, (y0 + y1) / 2
                fill(x - 150, y - 150, x + 150, y + 150, (230, 0, 200))
                count += 1
        if count != listed:
            sys.exit(f"layout_image.py: {listed} faults listed in {faults_path}, {count} boxes read")
        print(f"layout_image.py: {count} router faults drawn")

    write_png(png_path, width, height, pixels)
    print(f"layout_image.py: wrote {png_path} ({width} x {height})")


main()
