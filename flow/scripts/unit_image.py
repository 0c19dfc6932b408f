#!/usr/bin/env python3
# ============================================================================
# unit_image.py  layout picture of a level coloured by unit
# ============================================================================
"""Usage: flow/scripts/unit_image.py DATABASE PNG [--size PIXELS]

The script runs itself again under openroad's Python where plain Python has
no odb.
"""

import argparse
import collections
import os
import pathlib
import re
import struct
import sys
import zlib

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", __file__, *sys.argv[1:]])

import numpy

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
# Synthesis flattens the levels. Registers, clock gates and a few named
# wires keep their module path, but most logic cells are renamed _NNNNN_
# and are given to a unit through the registers around them (classify).

UNITS = {
    "pair_engine": [
        ("Hit loader",          "#1f77b4", r"u_loader\."),
        ("Matrix rows",         "#d62728", r"u_matrix\.(g_eval_bank|g_row_bank|g_row\[|candidate|row_order)"),
        ("Matrix columns",      "#ff7f0e", r"u_matrix\.(g_column_bank|column_order)"),
        ("Ghost resolver",      "#9467bd", r"u_resolver\."),
        ("Point sorter",        "#2ca02c", r"u_sorter\.|emit_point\["),
        ("Point buffer",        "#17becf", r"u_outbuf\."),
    ],
    "associator": [
        ("Window builders",     "#1f77b4", r"u_builder\d+\."),
        ("SRAM read registers", "#e377c2", r"u_bank\d+\."),
        ("Dispatchers",         "#ff7f0e", r"u_dispatch\d+\."),
        ("Point merger",        "#2ca02c", r"u_merger\."),
        ("Config ring, sync",   "#9467bd", r"u_(ring|sync)\."),
    ],
}

CLOCK_TREE = re.compile(r"(clkbuf|clkload|clkinv|delaybuf|cts)_?")
REPAIR_BUFFER = re.compile(r"(place|hold|wire|input|output|load_slew|max_cap|max_length|rebuffer|split|fanout|macro_in_)\d+$")
RENAMED = re.compile(r"_\d+_(_\d+)?$")
PHYSICAL_MASTER = re.compile(r"__(fill|decap|tap|diode)")

GREY_LABEL, GREY_COLOUR = "Clock tree, buffers", "#6e6e6e"
OTHER_LABEL, OTHER_COLOUR = "Other logic", "#c4c4c4"

COLOURS = {
    "background":  "#ffffff",
    "die":         "#f1f1f1",
    "die_edge":    "#202020",
    "core_edge":   "#8c8c8c",
    "sram":        "#dbe5f1",
    "sram_edge":   "#2b4c7e",
    "engine":      "#f6e5cf",
    "engine_edge": "#8a5a1c",
    "pin":         "#e0001b",
    "text":        "#101010",
    "note":        "#505050",
    "legend_edge": "#9a9a9a",
}

FONT_FILES = [
    "/usr/share/fonts/truetype/dejavu/DejaVuSans.ttf",
    "/usr/share/fonts/dejavu/DejaVuSans.ttf",
    "/usr/share/fonts/TTF/DejaVuSans.ttf",
]

SUPERSAMPLE = 4
FULL_COVERAGE = 0.25
SMOOTHING = 3


def rgb(colour):
    return numpy.array([int(colour[index:index + 2], 16) for index in (1, 3, 5)], numpy.float32)


# ----------------------------------------------------------------------------
# Scanline fill
# ----------------------------------------------------------------------------

def coverage(edges, width, height, samples):
    """Nonzero-winding coverage of closed outlines given as edges in pixels."""
    if not len(edges):
        return numpy.zeros((height, width), numpy.float32)
    edges = numpy.asarray(edges, numpy.float64)
    x0, y0, x1, y1 = edges.T
    columns = (numpy.arange(width * samples) + 0.5) / samples
    mask = numpy.zeros((height * samples, width * samples), bool)
    low, high = numpy.minimum(y0, y1), numpy.maximum(y0, y1)
    for row in range(height * samples):
        y = (row + 0.5) / samples
        crossing = (low <= y) & (y < high)
        if not crossing.any():
            continue
        ya, yb, xa, xb = y0[crossing], y1[crossing], x0[crossing], x1[crossing]
        x = xa + (y - ya) * (xb - xa) / (yb - ya)
        direction = numpy.where(yb > ya, 1, -1)
        order = numpy.argsort(x)
        winding = numpy.concatenate(([0], numpy.cumsum(direction[order])))
        mask[row] = winding[numpy.searchsorted(x[order], columns)] != 0
    return mask.reshape(height, samples, width, samples).mean(axis=(1, 3))


def outline_edges(points):
    return [(*points[index], *points[(index + 1) % len(points)]) for index in range(len(points))]


# ----------------------------------------------------------------------------
# TrueType text
# ----------------------------------------------------------------------------

class Font:
    def __init__(self, path):
        data = pathlib.Path(path).read_bytes()
        tables = {}
        for index in range(struct.unpack(">H", data[4:6])[0]):
            tag, _, offset, length = struct.unpack(">4sIII", data[12 + 16 * index:28 + 16 * index])
            tables[tag.decode("latin-1")] = data[offset:offset + length]
        self.units = struct.unpack(">H", tables["head"][18:20])[0]
        long_offsets = struct.unpack(">h", tables["head"][50:52])[0]
        glyphs = struct.unpack(">H", tables["maxp"][4:6])[0]
        self.ascent, self.descent = struct.unpack(">hh", tables["hhea"][4:8])
        metrics = struct.unpack(">H", tables["hhea"][34:36])[0]
        self.advances = struct.unpack(f">{2 * metrics}H", tables["hmtx"][:4 * metrics])[0::2]
        if long_offsets:
            self.offsets = struct.unpack(f">{glyphs + 1}I", tables["loca"][:4 * (glyphs + 1)])
        else:
            self.offsets = [2 * value for value in struct.unpack(f">{glyphs + 1}H", tables["loca"][:2 * (glyphs + 1)])]
        self.glyf = tables["glyf"]
        self.characters = self.read_cmap(tables["cmap"])

    @staticmethod
    def read_cmap(table):
        for index in range(struct.unpack(">H", table[2:4])[0]):
            platform, encoding, offset = struct.unpack(">HHI", table[4 + 8 * index:12 + 8 * index])
            if (platform, encoding) in ((3, 1), (0, 3)) and struct.unpack(">H", table[offset:offset + 2])[0] == 4:
                break
        else:
            sys.exit(f"{pathlib.Path(sys.argv[0]).stem}: the font has no Unicode character map of format 4")
        segments = struct.unpack(">H", table[offset + 6:offset + 8])[0] // 2

        def array(start, kind):
            return struct.unpack(f">{segments}{kind}", table[start:start + 2 * segments])

        ends = array(offset + 14, "H")
        starts = array(offset + 16 + 2 * segments, "H")
        deltas = array(offset + 16 + 4 * segments, "h")
        ranges_at = offset + 16 + 6 * segments
        ranges = array(ranges_at, "H")
        characters = {}
        for segment in range(segments):
            for code in range(max(starts[segment], 32), min(ends[segment], 126) + 1):
                if ranges[segment] == 0:
                    glyph = (code + deltas[segment]) & 0xFFFF
                else:
                    address = ranges_at + 2 * segment + ranges[segment] + 2 * (code - starts[segment])
                    glyph = struct.unpack(">H", table[address:address + 2])[0]
                    glyph = (glyph + deltas[segment]) & 0xFFFF if glyph else 0
                characters[chr(code)] = glyph
        return characters

    def advance(self, glyph):
        return self.advances[min(glyph, len(self.advances) - 1)]

    def contours(self, glyph):
        data = self.glyf[self.offsets[glyph]:self.offsets[glyph + 1]]
        if not data:
            return []
        count = struct.unpack(">h", data[:2])[0]
        if count < 0:
            return self.composite(data)
        ends = struct.unpack(f">{count}H", data[10:10 + 2 * count])
        at = 10 + 2 * count
        at += 2 + struct.unpack(">H", data[at:at + 2])[0]
        flags = []
        while len(flags) < ends[-1] + 1:
            flag = data[at]
            at += 1
            flags.append(flag)
            if flag & 8:
                flags.extend([flag] * data[at])
                at += 1
        axes = []
        for short, same in ((2, 16), (4, 32)):
            value, values = 0, []
            for flag in flags:
                if flag & short:
                    value += data[at] if flag & same else -data[at]
                    at += 1
                elif not flag & same:
                    value += struct.unpack(">h", data[at:at + 2])[0]
                    at += 2
                values.append(value)
            axes.append(values)
        contours, first = [], 0
        for last in ends:
            contours.append([(axes[0][k], axes[1][k], flags[k] & 1) for k in range(first, last + 1)])
            first = last + 1
        return contours

    def composite(self, data):
        contours, at, more = [], 10, True
        while more:
            flags, glyph = struct.unpack(">HH", data[at:at + 4])
            at += 4
            if flags & 1:
                dx, dy = struct.unpack(">hh", data[at:at + 4])
                at += 4
            else:
                dx, dy = struct.unpack(">bb", data[at:at + 2])
                at += 2
            a, b, c, d = 1.0, 0.0, 0.0, 1.0
            if flags & 8:
                a = d = struct.unpack(">h", data[at:at + 2])[0] / 16384
                at += 2
            elif flags & 0x40:
                a, d = (value / 16384 for value in struct.unpack(">hh", data[at:at + 4]))
                at += 4
            elif flags & 0x80:
                a, b, c, d = (value / 16384 for value in struct.unpack(">hhhh", data[at:at + 8]))
                at += 8
            for contour in self.contours(glyph):
                contours.append([(a * x + c * y + dx, b * x + d * y + dy, on) for x, y, on in contour])
            more = flags & 0x20
        return contours

    @staticmethod
    def flatten(contour, steps=6):
        points = []
        for index, (x, y, on) in enumerate(contour):
            nx, ny, next_on = contour[(index + 1) % len(contour)]
            points.append((x, y, on))
            if not on and not next_on:
                points.append(((x + nx) / 2, (y + ny) / 2, 1))
        if not any(on for _, _, on in points):
            return []
        first = next(index for index, point in enumerate(points) if point[2])
        points = points[first:] + points[:first]
        path, index = [points[0][:2]], 1
        while index <= len(points):
            x, y, on = points[index % len(points)]
            if on:
                path.append((x, y))
                index += 1
                continue
            (sx, sy), (ex, ey) = path[-1], points[(index + 1) % len(points)][:2]
            for step in range(1, steps + 1):
                t = step / steps
                path.append(((1 - t) ** 2 * sx + 2 * t * (1 - t) * x + t * t * ex,
                             (1 - t) ** 2 * sy + 2 * t * (1 - t) * y + t * t * ey))
            index += 2
        return path

    def width(self, text, size):
        return sum(self.advance(self.characters.get(character, 0)) for character in text) * size / self.units

    def render(self, text, size):
        """Coverage of the text at an em of SIZE pixels, top at the ascent."""
        scale = size / self.units
        edges, pen = [], 0
        for character in text:
            glyph = self.characters.get(character, 0)
            for contour in self.contours(glyph):
                path = self.flatten(contour)
                for x0, y0, x1, y1 in outline_edges(path):
                    edges.append((1 + (pen + x0) * scale, 1 + (self.ascent - y0) * scale,
                                  1 + (pen + x1) * scale, 1 + (self.ascent - y1) * scale))
            pen += self.advance(glyph)
        width = int(pen * scale) + 3
        height = int((self.ascent - self.descent) * scale) + 3
        return coverage(edges, width, height, SUPERSAMPLE)


def load_font():
    for path in FONT_FILES:
        if os.path.exists(path):
            return Font(path)
    sys.exit(f"{pathlib.Path(sys.argv[0]).stem}: no DejaVu Sans font in " + ", ".join(FONT_FILES))


# ----------------------------------------------------------------------------
# Canvas
# ----------------------------------------------------------------------------

class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = numpy.empty((height, width, 3), numpy.float32)
        self.pixels[:] = rgb(COLOURS["background"])

    def blend(self, alpha, left, top, colour):
        left, top = int(round(left)), int(round(top))
        x0, y0 = max(left, 0), max(top, 0)
        x1 = min(left + alpha.shape[1], self.width)
        y1 = min(top + alpha.shape[0], self.height)
        if x0 >= x1 or y0 >= y1:
            return
        part = alpha[y0 - top:y1 - top, x0 - left:x1 - left, None]
        region = self.pixels[y0:y1, x0:x1]
        region[:] = region * (1 - part) + rgb(colour) * part

    def fill(self, x0, y0, x1, y1, colour):
        x0, x1 = sorted((int(round(x0)), int(round(x1))))
        y0, y1 = sorted((int(round(y0)), int(round(y1))))
        self.pixels[max(y0, 0):max(y1, 0), max(x0, 0):max(x1, 0)] = rgb(colour)

    def frame(self, x0, y0, x1, y1, colour, line):
        self.fill(x0, y0, x1, y0 + line, colour)
        self.fill(x0, y1 - line, x1, y1, colour)
        self.fill(x0, y0, x0 + line, y1, colour)
        self.fill(x1 - line, y0, x1, y1, colour)

    def polyline(self, points, colour, line):
        half = line / 2
        for x0, y0, x1, y1 in outline_edges(points):
            steps = max(1, int(abs(x1 - x0) + abs(y1 - y0)) // 2) if x0 != x1 and y0 != y1 else 1
            for step in range(steps):
                xa, ya = x0 + (x1 - x0) * step / steps, y0 + (y1 - y0) * step / steps
                xb, yb = x0 + (x1 - x0) * (step + 1) / steps, y0 + (y1 - y0) * (step + 1) / steps
                self.fill(min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half, colour)

    def text(self, font, text, size, left, top, colour):
        self.blend(font.render(text, size), left, top, colour)

    def write(self, path):
        pixels = numpy.clip(numpy.rint(self.pixels), 0, 255).astype(numpy.uint8)
        rows = numpy.zeros((self.height, 1 + 3 * self.width), numpy.uint8)
        rows[:, 1:] = pixels.reshape(self.height, -1)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        pathlib.Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                                       chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)) + chunk(b"IEND", b""))


# ----------------------------------------------------------------------------
# Database and frame
# ----------------------------------------------------------------------------

def open_block(path):
    script = pathlib.Path(sys.argv[0]).stem
    if not os.path.isfile(path):
        sys.exit(f"{script}: no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"{script}: {path} holds no design")
    return db, chip.getBlock()


def polygon_points(polygon):
    points = [(point.getX(), point.getY()) for point in polygon.getPoints()]
    if len(points) > 1 and points[0] == points[-1]:
        points.pop()
    return points


class Frame:
    """Maps database units to pixels, north up."""

    def __init__(self, die, scale, left, top):
        self.die = die
        self.scale = scale
        self.left = left
        self.top = top
        self.width = int(round(die.dx() * scale))
        self.height = int(round(die.dy() * scale))

    def x(self, value):
        return self.left + (value - self.die.xMin()) * self.scale

    def y(self, value):
        return self.top + (self.die.yMax() - value) * self.scale

    def points(self, points):
        return [(self.x(x), self.y(y)) for x, y in points]

    def box(self, rect):
        return self.x(rect.xMin()), self.y(rect.yMax()), self.x(rect.xMax()), self.y(rect.yMin())


def die_mask(frame, die_points):
    edges = outline_edges([(x - frame.left, y - frame.top) for x, y in frame.points(die_points)])
    return coverage(edges, frame.width, frame.height, 1) > 0.5


def draw_die(canvas, frame, die_points):
    canvas.blend(die_mask(frame, die_points).astype(numpy.float32), frame.left, frame.top, COLOURS["die"])


def draw_edges(canvas, frame, block, die_points):
    line = max(1.0, canvas.height / 800)
    canvas.polyline(frame.points(polygon_points(block.getCoreAreaPolygon())), COLOURS["core_edge"], line)
    canvas.polyline(frame.points(die_points), COLOURS["die_edge"], 2 * line)


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def macro_style(inst):
    if inst.getMaster().getName().startswith("sky130_sram"):
        return COLOURS["sram"], COLOURS["sram_edge"]
    return COLOURS["engine"], COLOURS["engine_edge"]


def draw_pin(canvas, frame, rect, size):
    x0, y0, x1, y1 = frame.box(rect)
    grow_x, grow_y = max(0.0, (size - (x1 - x0)) / 2), max(0.0, (size - (y1 - y0)) / 2)
    canvas.fill(x0 - grow_x, y0 - grow_y, x1 + grow_x, y1 + grow_y, COLOURS["pin"])


def draw_macros(canvas, frame, block, font, pins=True):
    line = max(2.0, canvas.height / 500)
    pin_size = max(3.0, canvas.height / 250)
    for inst in macros(block):
        fill, edge = macro_style(inst)
        x0, y0, x1, y1 = frame.box(inst.getBBox())
        canvas.fill(x0, y0, x1, y1, fill)
        canvas.frame(x0, y0, x1, y1, edge, line)
        label = inst.getName().replace("\\", "").split(".")[0]
        size = min(canvas.height / 45, 0.8 * (x1 - x0) / max(font.width(label, 1.0), 1e-6))
        if size >= 10:
            canvas.text(font, label, size, (x0 + x1 - font.width(label, size)) / 2,
                        (y0 + y1) / 2 - 0.6 * size, edge)
        if pins:
            for iterm in inst.getITerms():
                if iterm.getSigType() not in ("POWER", "GROUND"):
                    draw_pin(canvas, frame, iterm.getBBox(), pin_size)


def draw_ports(canvas, frame, block):
    pin_size = max(3.0, canvas.height / 250)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                draw_pin(canvas, frame, box, pin_size)


# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------
# An entry is (label, kind, colour), with kind "cell" for a filled swatch or
# "pin" for a row of pin marks.

class Legend:
    def __init__(self, font, title, entries, notes, size):
        self.font = font
        self.title = title
        self.entries = entries
        self.notes = notes
        self.size = size
        self.pad = 0.6 * size
        self.step = 1.35 * size
        self.note_size = 0.72 * size
        swatch = 1.6 * size
        widths = [font.width(title, 1.1 * size)]
        widths += [swatch + font.width(label, size) for label, *_ in entries]
        widths += [font.width(note, self.note_size) for note in notes]
        self.width = int(2 * self.pad + max(widths)) + 2
        self.height = int(2 * self.pad + 1.6 * size + self.step * len(entries) +
                          (0.4 * size + 1.3 * self.note_size * len(notes) if notes else 0)) + 2

    def draw(self, canvas, left, top):
        size, pad = self.size, self.pad
        canvas.fill(left, top, left + self.width, top + self.height, COLOURS["background"])
        canvas.frame(left, top, left + self.width, top + self.height, COLOURS["legend_edge"], max(1.0, size / 25))
        canvas.text(self.font, self.title, 1.1 * size, left + pad, top + pad, COLOURS["text"])
        y = top + pad + 1.6 * size
        for label, kind, colour in self.entries:
            box = (left + pad, y + 0.15 * size, left + pad + 1.1 * size, y + 1.15 * size)
            if kind == "pin":
                middle = (box[1] + box[3]) / 2
                for offset in (0.15, 0.5, 0.85):
                    x = box[0] + offset * (box[2] - box[0])
                    canvas.fill(x - 0.1 * size, middle - 0.1 * size, x + 0.1 * size, middle + 0.1 * size, colour)
            else:
                canvas.fill(*box, colour)
            canvas.text(self.font, label, size, left + pad + 1.6 * size, y - 0.05 * size, COLOURS["text"])
            y += self.step
        y += 0.4 * size
        for note in self.notes:
            canvas.text(self.font, note, self.note_size, left + pad, y, COLOURS["note"])
            y += 1.3 * self.note_size


def place_panels(die, scale, margin, top, panels):
    frames, left = [], margin
    for _ in range(panels):
        frame = Frame(die, scale, left, top)
        frames.append(frame)
        left += frame.width + margin
    return frames, left


def arrange(die, die_points, size, legend_for, panels=1, header=0):
    """Frames for the panels and a legend, inside the die's free corner or beside it."""
    margin = round(0.025 * size)
    gap = margin // 2
    top = margin + header
    for divisor in (28, 32, 36, 40, 44):
        legend = legend_for(size / divisor)
        scale = min((size - (panels + 1) * margin) / (die.dx() * panels), (size - margin - top) / die.dy())
        frames, right = place_panels(die, scale, margin, top, panels)
        last = frames[-1]
        mask = die_mask(last, die_points)
        for corner_x, corner_y in ((1, 0), (0, 0), (1, 1), (0, 1)):
            x = gap if corner_x == 0 else last.width - gap - legend.width
            y = gap if corner_y == 0 else last.height - gap - legend.height
            if x < 0 or y < 0:
                continue
            if not mask[max(y - gap, 0):y + legend.height + gap, max(x - gap, 0):x + legend.width + gap].any():
                return frames, legend, (last.left + x, last.top + y), (right, top + last.height + margin)

    # No free corner, so the legend stands beside the last panel
    legend = legend_for(size / (28 if panels == 1 else 32))
    scale = min((size - (panels + 2) * margin - legend.width) / (die.dx() * panels), (size - margin - top) / die.dy())
    frames, right = place_panels(die, scale, margin, top, panels)
    height = top + max(frames[0].height, legend.height) + margin
    return frames, legend, (right, top), (right + legend.width + margin, height)


# ----------------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "")


def reach(seeds, links, stops):
    distance = dict.fromkeys(seeds, 0)
    queue = collections.deque(seeds)
    while queue:
        current = queue.popleft()
        for neighbour in links[current]:
            if neighbour not in distance and neighbour not in stops:
                distance[neighbour] = distance[current] + 1
                queue.append(neighbour)
    return distance


def classify(block, units):
    """Class of every drawn standard cell: a unit, then grey, then other."""
    patterns = [re.compile(pattern) for _, _, pattern in units]
    grey, other = len(units), len(units) + 1

    def named_unit(name):
        return next((index for index, pattern in enumerate(patterns) if pattern.match(name)), None)

    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() != "CORE" or PHYSICAL_MASTER.search(master.getName()):
            continue
        if inst.isPlaced():
            cells.append(inst)
    position = {inst.getId(): index for index, inst in enumerate(cells)}

    # Units by name
    known, buffers, stops = {}, set(), set()
    for index, inst in enumerate(cells):
        name = plain(inst.getName())
        if CLOCK_TREE.match(name):
            known[index] = grey
        elif REPAIR_BUFFER.match(name):
            buffers.add(index)
        elif not RENAMED.match(name):
            found = named_unit(name)
            known[index] = other if found is None else found
        else:
            for iterm in inst.getITerms():
                if iterm.isOutputSignal() and iterm.getNet() is not None and index not in known:
                    found = named_unit(plain(iterm.getNet().getName()))
                    if found is not None:
                        known[index] = found
        if index in known or inst.getMaster().isSequential():
            stops.add(index)

    # Signal connections, clock and supply nets left out
    drivers = [[] for _ in cells]
    sinks = [[] for _ in cells]
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        sources, targets = [], []
        for iterm in net.getITerms():
            index = position.get(iterm.getInst().getId())
            if index is None or iterm.getMTerm().getSigType() == "CLOCK":
                continue
            if iterm.isOutputSignal():
                sources.append(index)
            elif iterm.isInputSignal():
                targets.append(index)
        for target in targets:
            drivers[target].extend(sources)
        for source in sources:
            sinks[source].extend(targets)

    # A cell whose cones reach registers of one unit on both sides is that
    # unit's own logic. Otherwise it goes with the nearest unit that it
    # feeds, or failing that, with the nearest unit that feeds it.
    fanout, fanin = [], []
    for unit in range(len(units)):
        seeds = [index for index, value in known.items() if value == unit]
        fanout.append(reach(seeds, drivers, stops))
        fanin.append(reach(seeds, sinks, stops))
    classes = []
    for index in range(len(cells)):
        if index in known:
            classes.append(known[index])
            continue
        if index in buffers:
            classes.append(grey)
            continue
        after = {unit: fanout[unit][index] for unit in range(len(units)) if index in fanout[unit]}
        before = {unit: fanin[unit][index] for unit in range(len(units)) if index in fanin[unit]}
        both = {unit: distance for unit, distance in after.items() if unit in before}
        choice = both or after or before
        classes.append(min(choice, key=lambda unit: (choice[unit], unit)) if choice else other)
    return cells, classes, sum(1 for value in known.values() if value < grey)


def box_filter(values, radius):
    if radius == 0:
        return values
    size = 2 * radius + 1
    padded = numpy.pad(values, radius, mode="edge")
    summed = numpy.cumsum(numpy.cumsum(padded, axis=0), axis=1)
    summed = numpy.pad(summed, ((1, 0), (1, 0)))
    return (summed[size:, size:] - summed[:-size, size:] - summed[size:, :-size] + summed[:-size, :-size]) / size ** 2


def draw_cells(canvas, frame, cells, classes, colours):
    samples = SUPERSAMPLE
    labels = numpy.zeros((frame.height * samples, frame.width * samples), numpy.uint8)
    for inst, index in zip(cells, classes):
        box = inst.getBBox()
        x0 = int(round((box.xMin() - frame.die.xMin()) * frame.scale * samples))
        x1 = max(x0 + 1, int(round((box.xMax() - frame.die.xMin()) * frame.scale * samples)))
        y0 = int(round((frame.die.yMax() - box.yMax()) * frame.scale * samples))
        y1 = max(y0 + 1, int(round((frame.die.yMax() - box.yMin()) * frame.scale * samples)))
        labels[max(y0, 0):y1, max(x0, 0):x1] = index + 1

    # Each pixel takes the unit with the most cell area around it, so that
    # units read as regions when the picture is shown small.
    shares = numpy.stack([box_filter((labels == index + 1).reshape(frame.height, samples, frame.width, samples)
                                     .sum(axis=(1, 3), dtype=numpy.uint8) / numpy.float32(samples ** 2), SMOOTHING)
                          .astype(numpy.float32) for index in range(len(colours))])
    del labels
    palette = numpy.stack([rgb(colour) for colour in colours])
    paint = palette[shares.argmax(axis=0)]
    alpha = numpy.minimum(shares.sum(axis=0) / FULL_COVERAGE, 1.0)[:, :, None]
    top, left = int(frame.top), int(frame.left)
    region = canvas.pixels[top:top + frame.height, left:left + frame.width]
    region[:] = region * (1 - alpha) + paint * alpha


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def main(arguments):
    parser = argparse.ArgumentParser(description="Layout picture of a level coloured by unit.")
    parser.add_argument("database")
    parser.add_argument("png")
    parser.add_argument("--size", type=int, default=1600, help="long side in pixels")
    options = parser.parse_args(arguments)

    _, block = open_block(options.database)
    design = block.getName()
    if design not in UNITS:
        sys.exit(f"unit_image: no units are defined for design {design}")
    units = UNITS[design]
    font = load_font()

    cells, classes, named = classify(block, units)
    counts = collections.Counter(classes)
    if not any(counts[index] for index in range(len(units))):
        sys.exit(f"unit_image: no placed cell of {design} matches a unit name")
    labels = [label for label, _, _ in units] + [GREY_LABEL, OTHER_LABEL]
    colours = [colour for _, colour, _ in units] + [GREY_COLOUR, OTHER_COLOUR]
    for index, label in enumerate(labels):
        print(f"{label:24s} {counts[index]:7d} cells")
    print(f"{'named by module path':24s} {named:7d} cells of {len(cells)}")

    entries = [(label, "cell", colour) for label, colour in zip(labels, colours)]
    entries.append(("Signal pins", "pin", COLOURS["pin"]))
    title = f"{design}, {pathlib.Path(options.database).stem}"
    notes = ["Unnamed logic is assigned", "through its registers."]

    die = block.getDieArea()
    die_points = polygon_points(block.getDieAreaPolygon())
    (frame,), legend, legend_at, size = arrange(
        die, die_points, options.size, lambda em: Legend(font, title, entries, notes, em))

    canvas = Canvas(*size)
    draw_die(canvas, frame, die_points)
    draw_cells(canvas, frame, cells, classes, colours)
    draw_edges(canvas, frame, block, die_points)
    draw_macros(canvas, frame, block, font)
    draw_ports(canvas, frame, block)
    legend.draw(canvas, *legend_at)
    canvas.write(options.png)
    print(f"wrote {options.png}, {canvas.width} x {canvas.height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
