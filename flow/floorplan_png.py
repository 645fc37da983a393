#!/usr/bin/env python3
# =============================================================================
# floorplan_png.py
# PNG floorplan of a placed block from DEF and LEF
# =============================================================================

import argparse
import gzip
import os
import re
import struct
import sys
import zlib


class InputError(Exception):
    pass


# =============================================================================
# Colours
# =============================================================================

BACKGROUND = (255, 255, 255)
DIE_FILL = (250, 250, 247)
DIE_LINE = (30, 30, 30)
CORE_LINE = (120, 120, 120)
DENSITY_LOW = (236, 236, 236)
DENSITY_HIGH = (45, 45, 45)
MACRO_FILL = (226, 200, 140)
MACRO_LINE = (110, 80, 30)
MACRO_TEXT = (40, 28, 10)
PIN_EDGE = (0, 0, 0)
TEXT = (30, 30, 30)

# Pin groups by port name, first match wins
INTERFACES = [
    ("host", re.compile(r"host_"), (30, 95, 215)),
    ("l2", re.compile(r"l2_"), (20, 145, 75)),
    ("ahb", re.compile(r"ahb_"), (230, 125, 0)),
    ("clk/rst", re.compile(r".*(clk|clock|rst|reset)"), (205, 30, 30)),
    ("scan/test", re.compile(r"(scan_|test_)"), (145, 60, 185)),
    ("other", re.compile(r""), (130, 130, 130)),
]


def interface_of(name):
    for label, pattern, rgb in INTERFACES:
        if pattern.match(name):
            return label, rgb
    return INTERFACES[-1][0], INTERFACES[-1][2]


# =============================================================================
# Font
# =============================================================================

# Glyphs are 5 columns by 8 rows, baseline on row 6. Capitals are drawn as
# lower case.
GLYPHS = {
    "a": ".....|.....|.###.|....#|.####|#...#|.####|.....",
    "b": "#....|#....|####.|#...#|#...#|#...#|####.|.....",
    "c": ".....|.....|.###.|#....|#....|#...#|.###.|.....",
    "d": "....#|....#|.####|#...#|#...#|#...#|.####|.....",
    "e": ".....|.....|.###.|#...#|#####|#....|.###.|.....",
    "f": "..##.|.#..#|.#...|###..|.#...|.#...|.#...|.....",
    "g": ".....|.....|.####|#...#|#...#|.####|....#|.###.",
    "h": "#....|#....|####.|#...#|#...#|#...#|#...#|.....",
    "i": "..#..|.....|.##..|..#..|..#..|..#..|.###.|.....",
    "j": "...#.|.....|..##.|...#.|...#.|...#.|#..#.|.##..",
    "k": "#....|#....|#..#.|#.#..|##...|#.#..|#..#.|.....",
    "l": ".#...|.#...|.#...|.#...|.#...|.#...|..##.|.....",
    "m": ".....|.....|##.#.|#.#.#|#.#.#|#.#.#|#.#.#|.....",
    "n": ".....|.....|####.|#...#|#...#|#...#|#...#|.....",
    "o": ".....|.....|.###.|#...#|#...#|#...#|.###.|.....",
    "p": ".....|.....|####.|#...#|#...#|####.|#....|#....",
    "q": ".....|.....|.####|#...#|#...#|.####|....#|....#",
    "r": ".....|.....|#.##.|##..#|#....|#....|#....|.....",
    "s": ".....|.....|.####|#....|.###.|....#|####.|.....",
    "t": ".#...|.#...|###..|.#...|.#...|.#..#|..##.|.....",
    "u": ".....|.....|#...#|#...#|#...#|#..##|.##.#|.....",
    "v": ".....|.....|#...#|#...#|#...#|.#.#.|..#..|.....",
    "w": ".....|.....|#...#|#...#|#.#.#|#.#.#|.#.#.|.....",
    "x": ".....|.....|#...#|.#.#.|..#..|.#.#.|#...#|.....",
    "y": ".....|.....|#...#|#...#|#...#|.####|....#|.###.",
    "z": ".....|.....|#####|...#.|..#..|.#...|#####|.....",
    "0": ".###.|#...#|#..##|#.#.#|##..#|#...#|.###.|.....",
    "1": "..#..|.##..|..#..|..#..|..#..|..#..|.###.|.....",
    "2": ".###.|#...#|....#|...#.|..#..|.#...|#####|.....",
    "3": "#####|...#.|..#..|...#.|....#|#...#|.###.|.....",
    "4": "...#.|..##.|.#.#.|#..#.|#####|...#.|...#.|.....",
    "5": "#####|#....|####.|....#|....#|#...#|.###.|.....",
    "6": "..##.|.#...|#....|####.|#...#|#...#|.###.|.....",
    "7": "#####|....#|...#.|..#..|.#...|.#...|.#...|.....",
    "8": ".###.|#...#|#...#|.###.|#...#|#...#|.###.|.....",
    "9": ".###.|#...#|#...#|.####|....#|...#.|.##..|.....",
    ".": ".....|.....|.....|.....|.....|.##..|.##..|.....",
    ",": ".....|.....|.....|.....|.....|.##..|..#..|.#...",
    ":": ".....|.##..|.##..|.....|.##..|.##..|.....|.....",
    "-": ".....|.....|.....|#####|.....|.....|.....|.....",
    "+": ".....|..#..|..#..|#####|..#..|..#..|.....|.....",
    "_": ".....|.....|.....|.....|.....|.....|#####|.....",
    "/": ".....|....#|...#.|..#..|.#...|#....|.....|.....",
    "%": "##...|##..#|...#.|..#..|.#...|#..##|...##|.....",
    "(": "...#.|..#..|.#...|.#...|.#...|..#..|...#.|.....",
    ")": ".#...|..#..|...#.|...#.|...#.|..#..|.#...|.....",
    "[": ".###.|.#...|.#...|.#...|.#...|.#...|.###.|.....",
    "]": ".###.|...#.|...#.|...#.|...#.|...#.|.###.|.....",
    " ": ".....|.....|.....|.....|.....|.....|.....|.....",
}
GLYPH_WIDTH = 5
GLYPH_HEIGHT = 8
FONT = {
    char: [(column, row)
           for row, line in enumerate(rows.split("|"))
           for column, mark in enumerate(line) if mark == "#"]
    for char, rows in GLYPHS.items()
}


def text_size(text, scale):
    return (len(text) * (GLYPH_WIDTH + 1) - 1) * scale, GLYPH_HEIGHT * scale


# =============================================================================
# Canvas
# =============================================================================

class Canvas:
    def __init__(self, width, height, rgb):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(rgb) * (width * height))

    def fill(self, x0, y0, x1, y1, rgb):
        x0, x1 = max(0, int(x0)), min(self.width, int(x1))
        y0, y1 = max(0, int(y0)), min(self.height, int(y1))
        if x0 >= x1 or y0 >= y1:
            return
        span = bytes(rgb) * (x1 - x0)
        for y in range(y0, y1):
            start = (y * self.width + x0) * 3
            self.pixels[start:start + len(span)] = span

    def frame(self, x0, y0, x1, y1, rgb, thickness=1):
        self.fill(x0, y0, x1, y0 + thickness, rgb)
        self.fill(x0, y1 - thickness, x1, y1, rgb)
        self.fill(x0, y0, x0 + thickness, y1, rgb)
        self.fill(x1 - thickness, y0, x1, y1, rgb)

    def text(self, x, y, text, rgb, scale=1, upright=False):
        # Upright text reads from bottom to top, with (x, y) its lower left
        for index, char in enumerate(text.lower()):
            offset = index * (GLYPH_WIDTH + 1) * scale
            for column, row in FONT.get(char, FONT[" "]):
                if upright:
                    px = x + row * scale
                    py = y - offset - (column + 1) * scale
                else:
                    px = x + offset + column * scale
                    py = y + row * scale
                self.fill(px, py, px + scale, py + scale, rgb)

    def write_png(self, path):
        stride = self.width * 3
        raw = b"".join(b"\x00" + bytes(self.pixels[y * stride:(y + 1) * stride])
                       for y in range(self.height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        partial = path + ".partial"
        with open(partial, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", header))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))
        os.replace(partial, path)


# =============================================================================
# Input files
# =============================================================================

def read_text(path, kind):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            return handle.read()
    except (OSError, EOFError) as error:
        raise InputError(f"cannot read {kind} {path}: {getattr(error, 'strerror', None) or error}")


def open_text(path, kind):
    try:
        if path.endswith(".gz"):
            handle = gzip.open(path, "rt", errors="replace")
        else:
            handle = open(path, "rt", errors="replace")
        handle.read(1)
        handle.seek(0)
        return handle
    except (OSError, EOFError) as error:
        raise InputError(f"cannot read {kind} {path}: {getattr(error, 'strerror', None) or error}")


def kit_lefs(path):
    text = read_text(path, "kit file")
    lefs = []
    for key in ("tech_lef", "cell_lefs", "macro_lefs"):
        match = re.search(r"set\s+kit\(%s\)\s+(\{[^}]*\}|\S+)" % key, text)
        if not match:
            raise InputError(f"{path} sets no kit({key})")
        lefs.extend(match.group(1).strip("{}").split())
    return lefs


# =============================================================================
# LEF
# =============================================================================

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.origin = (0.0, 0.0)
        self.pin_rects = []


def read_lef(path, macros, sites):
    tokens = re.findall(r'"[^"]*"|\S+', re.sub(r"#[^\n]*", "", read_text(path, "LEF")))
    position = 0
    while position < len(tokens):
        word = tokens[position]
        position += 1
        if word == "PROPERTYDEFINITIONS":
            while position < len(tokens) and tokens[position:position + 2] != ["END", "PROPERTYDEFINITIONS"]:
                position += 1
            position += 2
        elif word == "SITE" and position < len(tokens):
            name = tokens[position]
            position += 1
            while position < len(tokens) and tokens[position:position + 2] != ["END", name]:
                if tokens[position] == "SIZE":
                    try:
                        sites[name] = (float(tokens[position + 1]), float(tokens[position + 3]))
                    except (ValueError, IndexError):
                        raise InputError(f"LEF {path} has a SITE {name} without a readable SIZE")
                position += 1
            position += 2
        elif word == "MACRO" and position < len(tokens):
            macro = Macro(tokens[position])
            try:
                position = read_macro(tokens, position + 1, macro)
            except (ValueError, IndexError):
                raise InputError(f"LEF {path} has a MACRO {macro.name} that cannot be read")
            macros[macro.name] = macro


def read_macro(tokens, position, macro):
    pin = None
    use = ""
    rects = []
    in_port = False
    while position < len(tokens):
        word = tokens[position]
        position += 1
        if word == "END":
            name = tokens[position] if position < len(tokens) else ""
            if in_port:
                in_port = False
            elif pin is not None and name == pin:
                if use not in ("POWER", "GROUND"):
                    macro.pin_rects.extend(rects)
                pin, use, rects = None, "", []
                position += 1
            elif pin is None and name == macro.name:
                return position + 1
        elif word == "OBS":
            while position < len(tokens) and tokens[position] != "END":
                position += 1
            position += 1
        elif word == "PIN" and pin is None:
            pin = tokens[position]
            position += 1
        elif word == "PORT":
            in_port = True
        elif word == "USE" and pin is not None:
            use = tokens[position]
        elif word == "RECT" and in_port:
            values = tokens[position:position + 7]
            if values[0] == "MASK":
                values = values[2:]
            rects.append(tuple(float(value) for value in values[:4]))
        elif word == "SIZE" and pin is None:
            macro.width = float(tokens[position])
            macro.height = float(tokens[position + 2])
        elif word == "ORIGIN" and pin is None:
            macro.origin = (float(tokens[position]), float(tokens[position + 1]))
        elif word == "CLASS" and pin is None:
            end = tokens.index(";", position)
            macro.kind = " ".join(tokens[position:end])
    raise ValueError("no END")


# =============================================================================
# DEF
# =============================================================================

class Design:
    def __init__(self):
        self.name = ""
        self.units = None
        self.die = None
        self.rows = []
        self.components = []
        self.pins = []
        self.unplaced_pins = 0


COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", re.S)
PIN_LAYER = re.compile(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+|\s+SPACING\s+\d+|\s+DESIGNRULEWIDTH\s+\d+)*"
                       r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN_PLACE = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
SKIPPED = ("NETS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES", "REGIONS",
           "GROUPS", "FILLS", "SLOTS", "SCANCHAINS", "STYLES", "PINPROPERTIES",
           "PROPERTYDEFINITIONS")


def read_def(path):
    design = Design()
    section = None
    pending = ""
    with open_text(path, "DEF") as handle:
        try:
            for line in handle:
                stripped = line.strip()
                if not stripped or stripped.startswith("#"):
                    continue
                if section in SKIPPED:
                    if stripped.startswith("END " + section):
                        section = None
                    continue
                if section in ("COMPONENTS", "PINS"):
                    if stripped.startswith("END " + section):
                        section = None
                        continue
                    pending += " " + stripped
                    if ";" not in stripped:
                        continue
                    if section == "COMPONENTS":
                        read_component(pending, design)
                    else:
                        read_pin(pending, design)
                    pending = ""
                    continue
                word = stripped.split(None, 1)[0]
                if word in SKIPPED or word in ("COMPONENTS", "PINS"):
                    section = word
                elif word == "DESIGN":
                    design.name = stripped.split()[1]
                elif word == "UNITS":
                    design.units = int(stripped.split()[3])
                elif word == "DIEAREA":
                    points = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    xs, ys = points[0::2], points[1::2]
                    if len(xs) >= 2:
                        design.die = (min(xs), min(ys), max(xs), max(ys))
                elif word == "ROW":
                    design.rows.append(stripped.split())
        except (OSError, EOFError, ValueError, IndexError) as error:
            raise InputError(f"cannot read DEF {path}: {error}")
    if design.die is None:
        raise InputError(f"DEF {path} has no DIEAREA")
    if design.die[2] <= design.die[0] or design.die[3] <= design.die[1]:
        raise InputError(f"DEF {path} has an empty DIEAREA")
    if design.units is None:
        raise InputError(f"DEF {path} has no UNITS DISTANCE MICRONS")
    if not design.rows:
        raise InputError(f"DEF {path} has no ROW")
    return design


def read_component(text, design):
    match = COMPONENT.search(text)
    if match:
        name, master, _, x, y, orient = match.groups()
        design.components.append((name.replace("\\", ""), master, int(x), int(y), orient))


def read_pin(text, design):
    name = text.split()[1]
    if re.search(r"\+\s*USE\s+(POWER|GROUND)", text) or re.search(r"\+\s*SPECIAL\b", text):
        return
    place = PIN_PLACE.search(text)
    layer = PIN_LAYER.search(text)
    if not place:
        design.unplaced_pins += 1
        return
    x, y, orient = int(place.group(2)), int(place.group(3)), place.group(4)
    centre = (0, 0)
    if layer:
        x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
        centre = orient_offset((x0 + x1) / 2, (y0 + y1) / 2, orient)
    design.pins.append((name.replace("\\", ""), x + centre[0], y + centre[1]))


# =============================================================================
# Orientation
# =============================================================================

def orient_offset(x, y, orient):
    # A pin shape turns about the pin's own origin
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }.get(orient, (x, y))


def orient_point(x, y, width, height, orient):
    # A cell turns inside its own box, which keeps its lower left corner
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (height - y, width - x), "FE": (y, x),
    }.get(orient, (x, y))


def placed_box(macro, x, y, orient, units):
    width = round(macro.width * units)
    height = round(macro.height * units)
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x, y, x + width, y + height


def pin_edges(macro, x, y, orient, units):
    # Each signal pin shape counts for the macro edge it lies nearest to
    box = placed_box(macro, x, y, orient, units)
    spans = {}
    for x0, y0, x1, y1 in macro.pin_rects:
        corners = [orient_point(px + macro.origin[0], py + macro.origin[1], macro.width, macro.height, orient)
                   for px, py in ((x0, y0), (x1, y1))]
        rx0 = x + round(min(c[0] for c in corners) * units)
        rx1 = x + round(max(c[0] for c in corners) * units)
        ry0 = y + round(min(c[1] for c in corners) * units)
        ry1 = y + round(max(c[1] for c in corners) * units)
        gaps = {"west": rx0 - box[0], "east": box[2] - rx1, "south": ry0 - box[1], "north": box[3] - ry1}
        edge = min(gaps, key=gaps.get)
        low, high = (ry0, ry1) if edge in ("west", "east") else (rx0, rx1)
        if edge in spans:
            spans[edge] = (min(spans[edge][0], low), max(spans[edge][1], high), spans[edge][2] + 1)
        else:
            spans[edge] = (low, high, 1)
    return box, spans


# =============================================================================
# Density
# =============================================================================

def row_boxes(design, sites):
    boxes = []
    for fields in design.rows:
        try:
            site = fields[2]
            x, y, orient = int(fields[3]), int(fields[4]), fields[5]
            count_x, count_y = int(fields[7]), int(fields[9])
            step_x, step_y = (int(fields[11]), int(fields[12])) if len(fields) > 12 and fields[10] == "STEP" else (0, 0)
        except (ValueError, IndexError):
            raise InputError(f"cannot read {' '.join(fields)}")
        if site not in sites:
            raise InputError(f"ROW {fields[1]} uses site {site}, which no LEF defines")
        site_width = round(sites[site][0] * design.units)
        site_height = round(sites[site][1] * design.units)
        if orient in ("W", "E", "FW", "FE"):
            site_width, site_height = site_height, site_width
        width = (count_x - 1) * step_x + site_width if count_x > 1 else site_width
        height = (count_y - 1) * step_y + site_height if count_y > 1 else site_height
        boxes.append((x, y, x + width, y + height))
    return boxes


def overlap_spread(low, high, origin, size, count):
    # Share of [low, high) falling in each bin of a regular grid
    first = max(0, int((low - origin) // size))
    last = min(count - 1, int((high - 1 - origin) // size))
    for index in range(first, last + 1):
        bin_low = origin + index * size
        share = min(high, bin_low + size) - max(low, bin_low)
        if share > 0:
            yield index, share


def density_grid(design, macros, rows, bin_size):
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    columns = max(1, -(-(core[2] - core[0]) // bin_size))
    lines = max(1, -(-(core[3] - core[1]) // bin_size))
    row_area = [[0.0] * columns for _ in range(lines)]
    cell_area = [[0.0] * columns for _ in range(lines)]

    for x0, y0, x1, y1 in rows:
        for line, height in overlap_spread(y0, y1, core[1], bin_size, lines):
            for column, width in overlap_spread(x0, x1, core[0], bin_size, columns):
                row_area[line][column] += width * height

    units = design.units
    counted = 0
    for name, master, x, y, orient in design.components:
        macro = macros[master]
        if macro.kind.startswith("BLOCK") or macro.kind.startswith("CORE SPACER"):
            continue
        x0, y0, x1, y1 = placed_box(macro, x, y, orient, units)
        counted += 1
        for line, height in overlap_spread(y0, y1, core[1], bin_size, lines):
            cells = cell_area[line]
            for column, width in overlap_spread(x0, x1, core[0], bin_size, columns):
                cells[column] += width * height

    density = [[cell_area[line][column] / row_area[line][column] if row_area[line][column] > 0 else None
                for column in range(columns)] for line in range(lines)]
    return core, density, counted


def shade(value):
    share = min(1.0, max(0.0, value))
    return tuple(round(low + share * (high - low)) for low, high in zip(DENSITY_LOW, DENSITY_HIGH))


# =============================================================================
# Macro labels
# =============================================================================

def macro_labels(names):
    # A long label is the top instance without u_ and the generate indices
    # (map 0.1), a short one its first letter and the indices (m0.1)
    labels = {}
    for name in names:
        top = re.sub(r"^u_", "", re.split(r"[./]", name)[0])
        indices = ".".join(re.findall(r"\[(\d+)\]", name))
        labels[name] = ((top + " " + indices).strip(), (top[:1] + indices) or top)
    shorts = [short for _, short in labels.values()]
    if len(set(shorts)) != len(shorts):
        labels = {name: (long, long) for name, (long, _) in labels.items()}
    return labels


# =============================================================================
# Drawing
# =============================================================================

def draw(design, macros, rows, bin_size, width, path):
    die = design.die
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    scale = max(1, round(width / 420))
    label_scale = max(2, scale)
    label_height = GLYPH_HEIGHT * label_scale
    tick = 4 * scale + 2
    gap = 3 * scale
    side_margin = tick + gap + label_height + gap + 2
    top_margin = 2 * label_height + 4 * gap + 6 * scale
    bottom_margin = tick + gap + 2 * (label_height + 2 * gap) + gap
    pixels_per_unit = (width - 2 * side_margin) / die_width
    height = top_margin + round(die_height * pixels_per_unit) + bottom_margin
    canvas = Canvas(width, height, BACKGROUND)

    def px(x):
        return side_margin + (x - die[0]) * pixels_per_unit

    def py(y):
        return top_margin + (die[3] - y) * pixels_per_unit

    def box(x0, y0, x1, y1):
        return round(px(x0)), round(py(y1)), round(px(x1)), round(py(y0))

    # Die and density
    left, top, right, bottom = box(*die)
    canvas.fill(left, top, right, bottom, DIE_FILL)
    core, density, counted = density_grid(design, macros, rows, bin_size)
    core_box = box(*core)
    for line, values in enumerate(density):
        for column, value in enumerate(values):
            if value is None:
                continue
            x0 = core[0] + column * bin_size
            y0 = core[1] + line * bin_size
            bx0, by0, bx1, by1 = box(x0, y0, min(x0 + bin_size, core[2]), min(y0 + bin_size, core[3]))
            canvas.fill(bx0, by0, bx1, by1, shade(value))
    canvas.frame(*core_box, CORE_LINE)
    canvas.frame(left, top, right, bottom, DIE_LINE, max(1, scale // 2 + 1))

    # Macros
    blocks = [c for c in design.components if macros[c[1]].kind.startswith("BLOCK")]
    labels = macro_labels([c[0] for c in blocks])
    edge_width = 2 * scale + 1
    for name, master, x, y, orient in blocks:
        macro = macros[master]
        placed, spans = pin_edges(macro, x, y, orient, design.units)
        mx0, my0, mx1, my1 = box(*placed)
        canvas.fill(mx0, my0, mx1, my1, MACRO_FILL)
        canvas.frame(mx0, my0, mx1, my1, MACRO_LINE)
        for edge, (low, high, _) in spans.items():
            if edge == "west":
                canvas.fill(mx0, round(py(high)), mx0 + edge_width, round(py(low)), PIN_EDGE)
            elif edge == "east":
                canvas.fill(mx1 - edge_width, round(py(high)), mx1, round(py(low)), PIN_EDGE)
            elif edge == "south":
                canvas.fill(round(px(low)), my1 - edge_width, round(px(high)), my1, PIN_EDGE)
            else:
                canvas.fill(round(px(low)), my0, round(px(high)), my0 + edge_width, PIN_EDGE)
        inner_x0 = mx0 + (edge_width if "west" in spans else 0) + 2
        inner_x1 = mx1 - (edge_width if "east" in spans else 0) - 2
        inner_y0 = my0 + (edge_width if "north" in spans else 0) + 2
        inner_y1 = my1 - (edge_width if "south" in spans else 0) - 2
        long, short = labels[name]
        choices = [(long, label_scale), (short, label_scale), (long, scale), (short, scale), (short, 1)]
        for text, text_scale in choices:
            along, across = text_size(text, text_scale)
            if along <= inner_x1 - inner_x0 and across <= inner_y1 - inner_y0:
                canvas.text((inner_x0 + inner_x1 - along) // 2, (inner_y0 + inner_y1 - across) // 2,
                            text, MACRO_TEXT, text_scale)
                break
            if along <= inner_y1 - inner_y0 and across <= inner_x1 - inner_x0:
                canvas.text((inner_x0 + inner_x1 - across) // 2, (inner_y0 + inner_y1 + along) // 2,
                            text, MACRO_TEXT, text_scale, upright=True)
                break

    # Block pins
    sides = {"west": {}, "east": {}, "south": {}, "north": {}}
    for name, x, y in design.pins:
        label, rgb = interface_of(name)
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        sides[side][label] = sides[side].get(label, 0) + 1
        if side == "west":
            canvas.fill(left - tick, round(py(y)), left, round(py(y)) + 1, rgb)
        elif side == "east":
            canvas.fill(right, round(py(y)), right + tick, round(py(y)) + 1, rgb)
        elif side == "south":
            canvas.fill(round(px(x)), bottom, round(px(x)) + 1, bottom + tick, rgb)
        else:
            canvas.fill(round(px(x)), top - tick, round(px(x)) + 1, top, rgb)

    colours = {label: rgb for label, _, rgb in INTERFACES}
    for side in ("west", "east"):
        names = sorted(sides[side], key=sides[side].get, reverse=True)
        text = "  ".join(names)
        text_width = text_size(text, label_scale)[0]
        column = left - tick - gap - label_height if side == "west" else right + tick + gap
        row = (top + bottom + text_width) // 2
        for label in names:
            canvas.text(column, row, label, colours[label], label_scale, upright=True)
            row -= text_size(label + "  ", label_scale)[0] + label_scale
    for side, row in (("south", bottom + tick + gap), ("north", top - tick - gap - label_height)):
        names = sorted(sides[side], key=lambda label: [i[0] for i in INTERFACES].index(label))
        text = "  ".join(names)
        column = (left + right - text_size(text, label_scale)[0]) // 2
        for label in names:
            canvas.text(column, row, label, colours[label], label_scale)
            column += text_size(label + "  ", label_scale)[0] + label_scale

    # North marker
    word_width = text_size("north", label_scale)[0]
    centre = (left + right) // 2
    canvas.text(centre - word_width // 2, gap, "north", TEXT, label_scale)
    arrow_top = gap + label_height + gap
    arrow_bottom = top - tick - gap - (label_height + gap if sides["north"] else 0)
    for step in range(3 * label_scale):
        canvas.fill(centre - step, arrow_top + step, centre + step + 1, arrow_top + step + 1, TEXT)
    canvas.fill(centre - label_scale // 2, arrow_top + 3 * label_scale, centre + label_scale // 2 + 1,
                max(arrow_top + 3 * label_scale + 1, arrow_bottom), TEXT)

    # Density scale
    bar_row = bottom + tick + gap + label_height + 2 * gap
    bar_width = min(right - left, 40 * label_scale)
    zero_width = text_size("0%", label_scale)[0]
    full = "100% density"
    full_width = text_size(full, label_scale)[0]
    start = (left + right - (zero_width + gap + bar_width + gap + full_width)) // 2
    canvas.text(start, bar_row, "0%", TEXT, label_scale)
    bar_left = start + zero_width + gap
    for step in range(bar_width):
        canvas.fill(bar_left + step, bar_row, bar_left + step + 1, bar_row + label_height - label_scale,
                    shade(step / max(1, bar_width - 1)))
    canvas.frame(bar_left - 1, bar_row - 1, bar_left + bar_width + 1, bar_row + label_height - label_scale + 1, CORE_LINE)
    canvas.text(bar_left + bar_width + gap, bar_row, full, TEXT, label_scale)

    canvas.write_png(path)
    return core, density, counted, blocks, labels, sides


# =============================================================================
# Caption
# =============================================================================

def caption(design, def_path, core, density, counted, blocks, labels, sides, bin_size):
    units = design.units
    die = design.die
    values = [value for line in density for value in line if value is not None]
    values.sort()
    median = values[len(values) // 2] if values else 0.0
    groups = {}
    for name, master, *_ in blocks:
        count = 0

        def placeholder(match):
            nonlocal count
            count += 1
            return "[" + "ijkl"[min(count, 4) - 1] + "]"

        pattern = re.sub(r"\[\d+\]", placeholder, name)
        indices = ".".join("ijkl"[:count])
        long = re.sub(r"\d+(\.\d+)*$", indices, labels[name][0])
        short = re.sub(r"\d+(\.\d+)*$", indices, labels[name][1])
        key = (long if long == short else f"{long} (or {short})", pattern, master)
        groups[key] = groups.get(key, 0) + 1
    key_text = "; ".join(f"{label} is {pattern}, {count} x {master}"
                         for (label, pattern, master), count in sorted(groups.items()))
    pin_text = []
    for side in ("west", "east", "south", "north"):
        if sides[side]:
            counts = ", ".join(f"{label} {count}" for label, count in sorted(sides[side].items(), key=lambda item: -item[1]))
            pin_text.append(f"{side} ({counts})")
    colour_text = ", ".join(f"{label} {name}" for label, name in
                            (("host", "blue"), ("l2", "green"), ("ahb", "orange"), ("clk/rst", "red"), ("scan/test", "purple")))
    lines = [
        f"Floorplan of {design.name or 'the block'} from {os.path.basename(def_path)}, north up.",
        f"Die {(die[2] - die[0]) / units:.2f} x {(die[3] - die[1]) / units:.2f} um (dark outline), "
        f"core {(core[2] - core[0]) / units:.2f} x {(core[3] - core[1]) / units:.2f} um (grey outline).",
        f"Rows are shaded by placement density, the area of the {counted} standard cells in each "
        f"{bin_size / units:.2f} x {bin_size / units:.2f} um bin over the row area of that bin, on a linear grey "
        f"scale from light grey at 0% to near black at 100% and over (fillers and decaps not counted). "
        f"Median bin {100 * median:.0f}%, highest {100 * (values[-1] if values else 0):.0f}%.",
        f"The {len(blocks)} macros are tan, with a thick black line along the edge that holds their signal pins. "
        f"Labels: {key_text}.",
        f"Block pins are ticks outside the die, coloured by interface ({colour_text}): {'; '.join(pin_text)}.",
        "The power mesh is not drawn.",
    ]
    return "\n".join(lines) + "\n"


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Draw the floorplan of a placed block as a PNG")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", action="extend", default=[])
    parser.add_argument("--kit", help="kit.tcl whose tech, cell and macro LEFs are read")
    parser.add_argument("--out", action="append", required=True, help="PNG to write, once per --width")
    parser.add_argument("--width", type=int, action="append", help="image width in pixels (480)")
    parser.add_argument("--bin-rows", type=int, default=10, help="density bin side in cell rows (10)")
    args = parser.parse_args()

    widths = args.width or [480]
    if len(widths) != len(args.out):
        parser.error("give one --width for each --out")
    if any(width < 200 or width > 4000 for width in widths):
        parser.error("--width must be from 200 to 4000")

    try:
        lefs = list(args.lef)
        if args.kit:
            lefs.extend(kit_lefs(args.kit))
        if not lefs:
            raise InputError("no LEF given (--lef or --kit)")
        macros, sites = {}, {}
        for lef in lefs:
            read_lef(lef, macros, sites)

        design = read_def(args.def_path)
        missing = sorted({c[1] for c in design.components if c[1] not in macros})
        if missing:
            raise InputError(f"{len(missing)} masters of {args.def_path} are in no LEF given: {' '.join(missing[:5])}")
        unsized = sorted({c[1] for c in design.components if macros[c[1]].width is None})
        if unsized:
            raise InputError(f"LEF gives no SIZE for {' '.join(unsized[:5])}")
        rows = row_boxes(design, sites)
        row_pitch = min((b - a for a, b in zip(sorted({r[1] for r in rows}), sorted({r[1] for r in rows})[1:])),
                        default=rows[0][3] - rows[0][1])
        bin_size = args.bin_rows * row_pitch

        for path in args.out:
            folder = os.path.dirname(os.path.abspath(path))
            if not os.path.isdir(folder):
                raise InputError(f"no folder {folder} for {path}")
    except InputError as error:
        print(f"floorplan: {error}", file=sys.stderr)
        sys.exit(1)

    for path, width in zip(args.out, widths):
        core, density, counted, blocks, labels, sides = draw(design, macros, rows, bin_size, width, path)
        text = caption(design, args.def_path, core, density, counted, blocks, labels, sides, bin_size)
        with open(os.path.splitext(path)[0] + ".txt", "w") as handle:
            handle.write(text)
        unplaced = f", {design.unplaced_pins} unplaced pins left out" if design.unplaced_pins else ""
        print(f"floorplan: {path}, {width} px wide, {len(blocks)} macros, {len(design.pins)} pins{unplaced}")
    print(text, end="")


if __name__ == "__main__":
    main()
