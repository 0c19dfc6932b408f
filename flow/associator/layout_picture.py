# ============================================================================
# layout_picture.py  PNG overview of a placed top database
# ============================================================================
"""Usage: openroad -python -exit flow/associator/layout_picture.py DATABASE PNG [WIDTH]"""

import struct
import sys
import zlib

import odb

COLOURS = {
    "background": (255, 255, 255),
    "die": (228, 228, 228),
    "core": (246, 246, 240),
    "sram": (70, 110, 180),
    "engine": (215, 130, 40),
    "halo": (190, 200, 215),
    "cell": (40, 150, 70),
    "buffer": (200, 40, 160),
    "pin": (210, 30, 30),
}


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(COLOURS["background"]) * width * height)

    def fill(self, x0, y0, x1, y1, colour):
        x0, x1 = max(0, min(x0, x1)), min(self.width - 1, max(x0, x1))
        y0, y1 = max(0, min(y0, y1)), min(self.height - 1, max(y0, y1))
        row = bytes(colour) * (x1 - x0 + 1)
        for y in range(y0, y1 + 1):
            start = 3 * (y * self.width + x0)
            self.pixels[start:start + len(row)] = row

    def write(self, path):
        raw = b"".join(b"\x00" + bytes(self.pixels[3 * y * self.width:3 * (y + 1) * self.width])
                       for y in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                         chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main(arguments):
    if len(arguments) not in (2, 3):
        print(__doc__)
        return 2
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments[0])
    block = db.getChip().getBlock()
    width = int(arguments[2]) if len(arguments) == 3 else 800
    die = block.getDieArea()
    scale = (width - 1) / max(die.dx(), die.dy())
    canvas = Canvas(width, width)

    def draw(box, colour, grow=0):
        x0 = int((box.xMin() - die.xMin()) * scale) - grow
        x1 = int((box.xMax() - die.xMin()) * scale) + grow
        y0 = width - 1 - int((box.yMax() - die.yMin()) * scale) - grow
        y1 = width - 1 - int((box.yMin() - die.yMin()) * scale) + grow
        canvas.fill(x0, y0, x1, y1, colour)

    def polygon_boxes(polygon):
        points = [(point.getX(), point.getY()) for point in polygon.getPoints()]
        edges = list(zip(points, points[1:] + points[:1]))
        xs = sorted({x for x, _ in points})
        ys = sorted({y for _, y in points})
        boxes = []
        for xa, xb in zip(xs, xs[1:]):
            for ya, yb in zip(ys, ys[1:]):
                x, y = (xa + xb) / 2, (ya + yb) / 2
                crossings = sum(1 for (x0, y0), (x1, y1) in edges
                                if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0))
                if crossings % 2:
                    boxes.append(odb.Rect(xa, ya, xb, yb))
        return boxes

    for box in polygon_boxes(block.getDieAreaPolygon()):
        draw(box, COLOURS["die"])
    for box in polygon_boxes(block.getCoreAreaPolygon()):
        draw(box, COLOURS["core"])

    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            halo = inst.getHalo()
            if halo is not None:
                box = inst.getBBox()
                draw(odb.Rect(box.xMin() - halo.xMin(), box.yMin() - halo.yMin(),
                              box.xMax() + halo.xMax(), box.yMax() + halo.yMax()), COLOURS["halo"])
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            draw(inst.getBBox(), COLOURS["sram"] if master.getName().startswith("sky130_sram") else COLOURS["engine"])
        elif master.getType() == "CORE" and inst.isPlaced():
            if "tap" in master.getName() or "fill" in master.getName():
                continue
            buffer = master.getName().split("__")[-1].startswith(("buf", "clkbuf"))
            draw(inst.getBBox(), COLOURS["buffer"] if buffer else COLOURS["cell"])

    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                draw(box, COLOURS["pin"], grow=1)

    canvas.write(arguments[1])
    return 0


sys.exit(main(sys.argv[1:]))
