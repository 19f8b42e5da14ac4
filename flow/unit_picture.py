# =============================================================================
# unit_picture.py
# Placed cells coloured by unit, from the DEF
# =============================================================================

import argparse
import re
import struct
import sys
import time
import zlib

import klayout.db as db
import numpy


# -----------------------------------------------------------------------------
# Colours
# -----------------------------------------------------------------------------

# Logic by hierarchy prefix, the first match wins
UNITS = [
    # prefix                     label             colour
    ("u_host_if",                  "u_host_if",      "7b3fa0"),
    ("u_sequencer.u_queue",        "u_queue",        "1f5fbf"),
    ("u_sequencer.u_drain",        "u_drain",        "35b5d0"),
    ("u_sequencer.u_dep_check",    "u_dep_check",    "2e9e3e"),
    ("u_sequencer.u_slot_table",   "u_slot_table",   "9ad35a"),
    ("u_sequencer.g_poller",       "g_poller",       "0f7f7a"),
    ("u_sequencer",                "other",          "8fa8d8"),
    ("u_mover.u_wtable",           "u_wtable",       "d62828"),
    ("u_mover.u_rrb",              "u_rrb",          "f08a1c"),
    ("u_mover.u_wr_align",         "u_wr_align",     "e0c020"),
    ("u_mover.u_rel_list",         "u_rel_list",     "e06fb8"),
    ("u_mover.u_axi_if",           "u_axi_if",       "8a5030"),
    ("u_mover.u_fault_rpl",        "u_fault_rpl",    "f5b89a"),
    ("u_mover",                    "other",          "a02060"),
    ("",                           "top or unknown", "8c8c8c"),
]
TOP_LEVEL = len(UNITS) - 1

SHADES = [
    # name          colour
    ("background",  "ffffff"),
    ("core",        "f2f2f2"),
    ("fill",        "e0e0dc"),
    ("tap",         "c4c4c0"),
    ("clock",       "3a3a3a"),
    ("trunk",       "000000"),
    ("macro",       "fbf3d9"),
    ("macro_edge",  "5a4a1a"),
    ("channel",     "9b9b9b"),
    ("outline",     "202020"),
    ("pin",         "4a4a4a"),
    ("text",        "101010"),
]
SHADE_CODES = dict(SHADES)

# Fill and taps count for less than logic in a shared pixel, so that a unit
# at the usual density still gives the pixel its colour.
WEIGHTS = {"background": 0.05, "core": 0.05, "fill": 0.45, "tap": 0.45, "clock": 1.5}

MACRO_TINT = 0.3
TEXT_LEVELS = 8


def rgb(code):
    return numpy.array([int(code[i:i + 2], 16) for i in (0, 2, 4)], dtype=float)


def mix(code, other, share):
    return "%02x%02x%02x" % tuple(int(round(v)) for v in rgb(code) * share + rgb(other) * (1 - share))


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = ""
        self.pin_box = None


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        in_pin = False
        signal_pin = True
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" or (words[0] == "SITE" and master is None):
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    master.width, master.height = float(words[1]), float(words[3])
                elif words[0] == "CLASS":
                    master.kind = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "PIN":
                    in_pin, signal_pin = True, True
                elif words[0] == "USE" and in_pin:
                    signal_pin = words[1] not in ("POWER", "GROUND")
                elif words[0] == "RECT" and in_pin and signal_pin and master.kind == "BLOCK":
                    box = [float(word) for word in words[1:5]]
                    old = master.pin_box or box
                    master.pin_box = [min(old[0], box[0]), min(old[1], box[1]),
                                      max(old[2], box[2]), max(old[3], box[3])]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == master.name:
                        master = None
                    in_pin = False
    return masters


# Side of the signal pins of a macro, as placed
def pin_side(master, orient):
    x1, y1, x2, y2 = master.pin_box
    if x2 < master.width * 0.25:
        side = "west"
    elif x1 > master.width * 0.75:
        side = "east"
    elif y2 < master.height * 0.25:
        side = "south"
    else:
        side = "north"
    mirror_x = {"west": "east", "east": "west"}
    mirror_y = {"south": "north", "north": "south"}
    if orient in ("FN", "S"):
        side = mirror_x.get(side, side)
    if orient in ("FS", "S"):
        side = mirror_y.get(side, side)
    return side


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
POINT = re.compile(r"\( (-?\d+) (-?\d+) \)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def read_def(path):
    design = {"name": "", "rows": [], "components": [], "pins": [], "channels": [], "nets": []}
    section = None
    pin = None
    net = None
    with open(path) as source:
        for line in source:
            head = line[:16].strip()
            if section is None:
                if head.startswith("UNITS DISTANCE"):
                    design["dbu"] = int(line.split()[3])
                elif head.startswith("DESIGN "):
                    design["name"] = line.split()[1]
                elif head.startswith("DIEAREA"):
                    xs, ys = zip(*[(int(x), int(y)) for x, y in POINT.findall(line)])
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif head.startswith("ROW "):
                    words = line.split()
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11]), words[2]))
                elif head.startswith(("COMPONENTS", "PINS", "BLOCKAGES", "NETS")):
                    section = head.split()[0]
                continue
            if head.startswith("END " + section):
                if net is not None:
                    design["nets"].append(net)
                    net = None
                section = None
                continue

            if section == "COMPONENTS":
                found = COMPONENT.match(line)
                if found:
                    name, master, x, y, orient = found.groups()
                    design["components"].append((name.replace("\\", ""), master, int(x), int(y), orient))

            elif section == "PINS":
                words = line.split()
                if words[0] == "-":
                    pin = {"signal": "SPECIAL" not in words, "box": None}
                elif "LAYER" in words and pin is not None and pin["box"] is None:
                    pin["box"] = [int(value) for point in POINT.findall(line) for value in point]
                elif ("PLACED" in words or "FIXED" in words) and pin is not None:
                    if pin["signal"] and pin["box"] is not None:
                        x, y = [int(value) for value in POINT.findall(line)[0]]
                        x1, y1, x2, y2 = pin["box"]
                        design["pins"].append((x + x1, y + y1, x + x2, y + y2))
                    pin = None

            elif section == "BLOCKAGES":
                if "PLACEMENT" in line:
                    design["channels"].append([int(value) for point in POINT.findall(line) for value in point])

            elif section == "NETS":
                if line.startswith("    - "):
                    if net is not None:
                        design["nets"].append(net)
                    net = {"pins": [], "open": True, "clock": False}
                elif net is None or not net["open"]:
                    continue
                elif not line.startswith("      ( "):
                    net["open"] = False
                    net["clock"] = "USE CLOCK" in line
                    continue
                net["pins"].extend(CONNECTION.findall(line))
                if "+" in line or ";" in line:
                    net["open"] = False
                    net["clock"] = "USE CLOCK" in line
    return design


# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------

def unit_of(name):
    path = re.sub(r"\[\d+\]", "", name)
    if not path.startswith("u_") or not re.search(r"[./]", path):
        return None
    path = path.replace("/", ".")
    for index, (prefix, _, _) in enumerate(UNITS):
        if prefix and (path == prefix or path.startswith(prefix + ".")):
            return index
    return TOP_LEVEL


# Synthesis keeps hierarchical names on flops and macros only, so most gates
# and every repair buffer are unnamed. Those take the unit that most of their
# neighbours on signal nets have, spreading outward one ring at a time. Scan
# and clock pins are left out because they join cells by place, not function.
def spread_units(unit, logic, nets, index_of):
    net_ids, inst_ids = [], []
    for number, net in enumerate(nets):
        if net["clock"] or len(net["pins"]) > 40:
            continue
        for inst, pin_name in net["pins"]:
            if inst == "PIN" or pin_name in ("SI", "SE", "CLK"):
                continue
            index = index_of.get(inst.replace("\\", ""))
            if index is not None and logic[index]:
                net_ids.append(number)
                inst_ids.append(index)
    net_ids = numpy.array(net_ids, dtype=numpy.int64)
    inst_ids = numpy.array(inst_ids, dtype=numpy.int64)

    rounds = 0
    while True:
        votes = numpy.zeros((len(unit), len(UNITS)))
        for k in range(len(UNITS)):
            per_net = numpy.bincount(net_ids, weights=(unit[inst_ids] == k), minlength=len(nets))
            votes[:, k] = numpy.bincount(inst_ids, weights=per_net[net_ids], minlength=len(unit))
        open_cells = logic & (unit < 0) & (votes.sum(axis=1) > 0)
        if not open_cells.any():
            return rounds
        unit[open_cells] = votes[open_cells].argmax(axis=1)
        rounds += 1


# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------

# Coverage of a string in the layout viewer's stroke font, which has capitals
# only, for a glyph cell of the given height in pixels
def text_coverage(text, height):
    font = db.TextGenerator.default_generator()
    region = font.text(text, 0.001, height / (font.height() * font.dbu()))
    columns = int(region.bbox().right / 1000.0) + 2
    rows = int(height * 1.25) + 2
    descent = int(round(height * 0.25))
    raster = region.rasterize(db.Point(0, -descent * 1000 - 500), db.Vector(1000, 1000), columns, rows)
    return numpy.array(raster, dtype=float)[::-1] / 1e6


class Canvas:
    def __init__(self, width, height, palette, shade):
        self.pixels = numpy.zeros((height, width), dtype=numpy.uint8)
        self.palette = palette
        self.shade = shade
        self.text_levels = len(palette)
        for level in range(1, TEXT_LEVELS):
            palette.append(mix(SHADE_CODES["text"], SHADE_CODES["background"], level / TEXT_LEVELS))

    def box(self, x1, x2, y1, y2, value):
        self.pixels[max(y1, 0):y2, max(x1, 0):x2] = value

    def frame(self, x1, x2, y1, y2, value, thickness=1):
        self.box(x1, x2, y1, y1 + thickness, value)
        self.box(x1, x2, y2 - thickness, y2, value)
        self.box(x1, x1 + thickness, y1, y2, value)
        self.box(x2 - thickness, x2, y1, y2, value)

    def hatch(self, x1, x2, y1, y2, value):
        rows, columns = numpy.mgrid[y1:y2, x1:x2]
        self.pixels[y1:y2, x1:x2][(rows + columns) % 6 == 0] = value
        self.frame(x1, x2, y1, y2, value)

    # Edges are shaded only over the background
    def text(self, text, x, y, height=12):
        coverage = text_coverage(text, height)
        area = self.pixels[y:y + coverage.shape[0], x:x + coverage.shape[1]]
        level = numpy.round(coverage[:area.shape[0], :area.shape[1]] * TEXT_LEVELS).astype(int)
        plain = area == self.shade["background"]
        area[(level >= TEXT_LEVELS) | (~plain & (level >= TEXT_LEVELS // 2))] = self.shade["text"]
        for step in range(1, TEXT_LEVELS):
            area[plain & (level == step)] = self.text_levels + step - 1

    def write_png(self, path):
        height, width = self.pixels.shape
        rows = numpy.zeros((height, width + 1), dtype=numpy.uint8)
        rows[:, 1:] = self.pixels
        colours = b"".join(bytes(rgb(code).astype(numpy.uint8)) for code in self.palette)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n")
            out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
            out.write(chunk(b"PLTE", colours))
            out.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
            out.write(chunk(b"IEND", b""))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="placed cells coloured by unit")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--title", default=None)
    args = parser.parse_args()
    start = time.time()

    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    components = design["components"]

    # Palette
    palette = [code for _, code in SHADES]
    shade = {name: index for index, (name, _) in enumerate(SHADES)}
    first_unit = len(palette)
    palette += [code for _, _, code in UNITS]
    first_tint = len(palette)
    palette += [mix(code, SHADE_CODES["macro"], MACRO_TINT) for _, _, code in UNITS]

    # Cell classes
    count = len(components)
    unit = numpy.full(count, -1)
    logic = numpy.zeros(count, dtype=bool)
    value = numpy.zeros(count, dtype=numpy.uint8)
    boxes = numpy.zeros((count, 4), dtype=numpy.int64)
    index_of = {}
    macros = []
    trunk = []
    for index, (name, master_name, x, y, orient) in enumerate(components):
        index_of[name] = index
        master = masters.get(master_name)
        if master is None:
            raise SystemExit(f"unit_picture: {master_name} is in no LEF given")
        width, height = round(master.width * dbu), round(master.height * dbu)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[index] = (x, y, x + width, y + height)
        if master.kind == "BLOCK":
            macros.append((name, master, orient, boxes[index]))
        elif "WELLTAP" in master.kind or "ENDCAP" in master.kind or master_name.startswith("TAPCELL"):
            value[index] = shade["tap"]
        elif "SPACER" in master.kind or master_name.startswith(("FILLER", "DECAP")):
            value[index] = shade["fill"]
        elif name.startswith(("clkbuf_", "clock_")):
            value[index] = shade["clock"]
            if name.startswith(("clock_htree", "clock_tap")):
                trunk.append(index)
        else:
            logic[index] = True
            found = unit_of(name)
            unit[index] = -1 if found is None else found
    named = int((unit >= 0).sum())
    rounds = spread_units(unit, logic, design["nets"], index_of)
    unit[logic & (unit < 0)] = TOP_LEVEL
    value[logic] = first_unit + unit[logic]

    # Cells drawn three times finer, each pixel then taking the class of
    # greatest weighted area
    die = design["die"]
    margin = 12
    fine = 3
    die_width = args.width - 2 * margin
    scale = die_width / (die[2] - die[0])
    die_height = int(round((die[3] - die[1]) * scale))

    def pixel_box(box, factor=1):
        x1 = int(round((box[0] - die[0]) * scale * factor))
        x2 = int(round((box[2] - die[0]) * scale * factor))
        y1 = int(round((die[3] - box[3]) * scale * factor))
        y2 = int(round((die[3] - box[1]) * scale * factor))
        return x1, max(x2, x1 + 1), y1, max(y2, y1 + 1)

    grid = numpy.zeros((die_height * fine, die_width * fine), dtype=numpy.uint8)
    core = None
    for x, y, sites, step, site in design["rows"]:
        row = (x, y, x + sites * step, y + round(masters[site].height * dbu))
        x1, x2, y1, y2 = pixel_box(row, fine)
        grid[y1:y2, x1:x2] = shade["core"]
        core = row if core is None else (min(core[0], row[0]), min(core[1], row[1]),
                                         max(core[2], row[2]), max(core[3], row[3]))
    for index in numpy.nonzero(value)[0]:
        x1, x2, y1, y2 = pixel_box(boxes[index], fine)
        grid[y1:y2, x1:x2] = value[index]

    weights = numpy.ones(first_tint)
    for name, weight in WEIGHTS.items():
        weights[shade[name]] = weight
    best = numpy.zeros((die_height, die_width))
    die_image = numpy.zeros((die_height, die_width), dtype=numpy.uint8)
    for level in range(first_tint):
        tally = (grid == level).reshape(die_height, fine, die_width, fine).sum(axis=(1, 3)) * weights[level]
        better = tally > best
        die_image[better] = level
        best[better] = tally[better]
    del grid

    canvas = Canvas(args.width, die_height + 2 * margin + 180, palette, shade)
    canvas.pixels[margin:margin + die_height, margin:margin + die_width] = die_image

    def die_box(box):
        x1, x2, y1, y2 = pixel_box(box)
        return x1 + margin, x2 + margin, y1 + margin, y2 + margin

    # Pin channels
    for box in design["channels"]:
        canvas.hatch(*die_box(box), shade["channel"])

    # Macros, tinted by unit, with the pin edge heavy
    heavy = 3
    for name, master, orient, box in macros:
        x1, x2, y1, y2 = die_box(box)
        found = unit_of(name)
        canvas.box(x1, x2, y1, y2, first_tint + (TOP_LEVEL if found is None else found))
        canvas.frame(x1, x2, y1, y2, shade["macro_edge"])
        if master.pin_box is not None:
            side = pin_side(master, orient)
            edges = {"west": (x1, x1 + heavy, y1, y2), "east": (x2 - heavy, x2, y1, y2),
                     "north": (x1, x2, y1, y1 + heavy), "south": (x1, x2, y2 - heavy, y2)}
            canvas.box(*edges[side], shade["macro_edge"])
        parts = re.sub(r"\[\d+\]", "", name).replace("/", ".").split(".")
        label = parts[1] if len(parts) > 2 else parts[0]
        label_width = int(len(label) * 7.5) + 2
        if label_width < x2 - x1 - 8:
            canvas.text(label, (x1 + x2 - label_width) // 2, (y1 + y2) // 2 - 6, 10)

    # Clock trunk buffers as marks
    for index in trunk:
        x1, x2, y1, y2 = die_box(boxes[index])
        column, row = (x1 + x2) // 2, (y1 + y2) // 2
        canvas.box(column - 2, column + 3, row - 2, row + 3, shade["trunk"])

    # Outlines
    canvas.frame(*die_box(core), shade["outline"])
    canvas.frame(margin, margin + die_width, margin, margin + die_height, shade["outline"], 2)

    # I/O pins as ticks outside the die
    tick = 8
    for box in design["pins"]:
        x1, x2, y1, y2 = die_box(box)
        column, row = (x1 + x2) // 2, (y1 + y2) // 2
        if row >= margin + die_height - 2:
            canvas.box(column, column + 1, margin + die_height, margin + die_height + tick, shade["pin"])
        elif row <= margin + 1:
            canvas.box(column, column + 1, margin - tick, margin, shade["pin"])
        elif column <= margin + 1:
            canvas.box(margin - tick, margin, row, row + 1, shade["pin"])
        else:
            canvas.box(margin + die_width, margin + die_width + tick, row, row + 1, shade["pin"])

    # Legend
    top = die_height + 2 * margin + 10
    canvas.text(args.title or design["name"], margin, top - 4, 14)
    columns = [
        ("unit",        [(first_unit, UNITS[0][1]), (first_unit + TOP_LEVEL, UNITS[TOP_LEVEL][1])]),
        ("u_sequencer", [(first_unit + k, UNITS[k][1]) for k in range(1, 7)]),
        ("u_mover",     [(first_unit + k, UNITS[k][1]) for k in range(7, 14)]),
        ("cells",       [(shade["clock"], "clock buffers"), (shade["trunk"], "clock trunk"),
                         (shade["fill"], "fill and decap"), (shade["tap"], "tap and endcap")]),
        ("layout",      [("macro", "SRAM macro"), ("channel", "pin channel"), ("pins", "I/O pins")]),
    ]
    column_x = [margin, margin + 180, margin + 355, margin + 530, margin + 725]
    for (header, entries), x in zip(columns, column_x):
        canvas.text(header, x, top + 22)
        for line, (key, label) in enumerate(entries):
            y = top + 44 + 18 * line
            if key == "macro":
                canvas.box(x, x + 18, y, y + 12, shade["macro"])
                canvas.frame(x, x + 18, y, y + 12, shade["macro_edge"])
                canvas.box(x, x + heavy, y, y + 12, shade["macro_edge"])
            elif key == "channel":
                canvas.hatch(x, x + 18, y, y + 12, shade["channel"])
            elif key == "pins":
                for column in range(x + 2, x + 16, 3):
                    canvas.box(column, column + 1, y + 2, y + 10, shade["pin"])
            else:
                canvas.box(x, x + 18, y, y + 12, key)
            canvas.text(label, x + 24, y)

    # Scale bar
    bar = int(round(50 * dbu * scale))
    x, y = column_x[4], top + 44 + 18 * 4
    canvas.box(x, x + bar, y + 5, y + 7, shade["outline"])
    canvas.box(x, x + 1, y + 1, y + 11, shade["outline"])
    canvas.box(x + bar - 1, x + bar, y + 1, y + 11, shade["outline"])
    canvas.text("50 um", x + bar + 8, y)

    canvas.write_png(args.output)
    print(f"unit_picture: {args.output}, {args.width} x {canvas.pixels.shape[0]}, {count} cells, "
          f"{named} named, unit spread in {rounds} rounds, {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
