# ============================================================================
# power_maps.py : power density and IR-drop maps as PNG
# ============================================================================
# python3 flow/common/power_maps.py --out OUT --name NAME --dest DIR
#         [--supply 0.7] [--die X0,Y0,X1,Y1] [--lef A.lef,B.lef]
import argparse
import csv
import glob
import os
import re
import struct
import sys
import zlib

import numpy

# ----------------------------------------------------------------------------
# Picture settings
# ----------------------------------------------------------------------------
DIE_PIXELS     = 640
MARGIN         = 12
BAR_GAP        = 14
BAR_WIDTH      = 22
POWER_BIN_UM   = 2.0
IR_BIN_UM      = 1.0
IR_FILL_BINS   = 2
MARKER_UM      = 3.0

# viridis anchors
RAMP_ANCHORS = [
    (68, 1, 84), (71, 44, 122), (59, 81, 139), (44, 113, 142), (33, 144, 141),
    (39, 173, 129), (92, 200, 99), (170, 220, 50), (253, 231, 37),
]
RAMP_STEPS = 240
WHITE      = RAMP_STEPS
BLACK      = RAMP_STEPS + 1
GREY       = RAMP_STEPS + 2


class InputError(Exception):
    pass


def palette():
    anchors = numpy.array(RAMP_ANCHORS, dtype=float)
    position = numpy.linspace(0.0, len(anchors) - 1, RAMP_STEPS)
    lower = numpy.minimum(position.astype(int), len(anchors) - 2)
    fraction = (position - lower)[:, None]
    ramp = anchors[lower] * (1.0 - fraction) + anchors[lower + 1] * fraction
    extra = numpy.array([(255, 255, 255), (0, 0, 0), (170, 170, 170)], dtype=float)
    return numpy.vstack([ramp, extra]).round().astype(numpy.uint8)


def write_png(path, indices):
    height, width = indices.shape
    rows = numpy.hstack([numpy.zeros((height, 1), numpy.uint8), indices.astype(numpy.uint8)])

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", palette().tobytes()))
        handle.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        handle.write(chunk(b"IEND", b""))


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def opened(path):
    if not os.path.isfile(path):
        raise InputError("%s: missing" % path)
    if os.path.getsize(path) == 0:
        raise InputError("%s: empty" % path)
    return open(path, newline="")


def number(path, line, text):
    try:
        return float(text)
    except ValueError:
        raise InputError("%s:%d: not a number: %r" % (path, line, text))


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_power(path):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    instances = {}
    with opened(path) as handle:
        for line, text in enumerate(handle, 1):
            fields = text.rstrip("\r\n").split("\t")
            if line == 1:
                if fields != header:
                    raise InputError("%s:1: header is not %s" % (path, " ".join(header)))
                continue
            if len(fields) != len(header) or not fields[0]:
                raise InputError("%s:%d: expected %d fields: %r" % (path, line, len(header), text.rstrip()))
            instances[fields[0]] = (fields[1], number(path, line, fields[5]))
    if not instances:
        raise InputError("%s: no instances" % path)
    return instances


def read_voltage(path):
    header = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
    names, points = [], []
    with opened(path) as handle:
        for line, fields in enumerate(csv.reader(handle), 1):
            if line == 1:
                if [field.strip() for field in fields] != header:
                    raise InputError("%s:1: header is not %s" % (path, ",".join(header)))
                continue
            if len(fields) != len(header):
                raise InputError("%s:%d: expected %d fields: %r" % (path, line, len(header), ",".join(fields)))
            names.append(plain(fields[0]))
            points.append([number(path, line, fields[index]) for index in (3, 4, 5)])
    if not points:
        raise InputError("%s: no voltage rows" % path)
    return names, numpy.array(points)


def read_solved_power(path):
    with opened(path) as handle:
        text = handle.read()
    match = re.search(r"^set ::so::watts \[list (.*)\]$", text, re.M)
    if not match:
        raise InputError("%s: no ::so::watts list" % path)
    fields = re.findall(r'"([^"]*)"', match.group(1))
    if len(fields) % 2:
        raise InputError("%s: ::so::watts has an odd number of fields" % path)
    solved = {}
    for name, watts in zip(fields[0::2], fields[1::2]):
        solved[plain(name)] = number(path, text.count("\n", 0, match.start()) + 1, watts)
    return solved


def read_sizes(paths):
    sizes = {}
    for path, fixed_name in paths:
        name = None
        with opened(path) as handle:
            for line, text in enumerate(handle, 1):
                words = text.split()
                if words[:1] == ["MACRO"] and len(words) > 1:
                    name = fixed_name or words[1]
                elif words[:1] == ["SIZE"] and name:
                    if len(words) < 4 or words[2] != "BY":
                        raise InputError("%s:%d: SIZE not understood: %r" % (path, line, text.strip()))
                    sizes[name] = (number(path, line, words[1]), number(path, line, words[3]))
                    name = None
    return sizes


def read_components(path, wanted):
    placed = {}
    die = None
    with opened(path) as handle:
        text = handle.read()
    match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not match:
        raise InputError("%s: no UNITS DISTANCE MICRONS" % path)
    units = float(match.group(1))
    match = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if match:
        die = tuple(float(value) / units for value in match.groups())
    start = re.search(r"^\s*COMPONENTS\s+\d+\s*;", text, re.M)
    end = re.search(r"^\s*END\s+COMPONENTS", text, re.M)
    if not start or not end:
        raise InputError("%s: no COMPONENTS section" % path)
    statement = re.compile(r"-\s+(\S+)\s+(\S+)(?:\s+\+\s+\w+(?:\s+\w+)?)*?"
                           r"\s+\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    for entry in text[start.end():end.start()].split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise InputError("%s: COMPONENTS entry not understood: %r" % (path, entry.strip()[:80]))
        name = plain(words[1])
        if name not in wanted:
            continue
        match = statement.match(entry.strip())
        if not match:
            raise InputError("%s: placement of %s not understood: %r" % (path, name, entry[:120]))
        placed[name] = (match.group(2), float(match.group(3)) / units, float(match.group(4)) / units,
                        match.group(5))
    return die, placed


# ----------------------------------------------------------------------------
# Raster helpers
# ----------------------------------------------------------------------------
class Canvas:
    def __init__(self, die):
        self.x0, self.y0, self.x1, self.y1 = die
        self.scale = DIE_PIXELS / (self.x1 - self.x0)
        self.width = DIE_PIXELS
        self.height = int(round((self.y1 - self.y0) * self.scale))
        total_width = MARGIN + self.width + BAR_GAP + BAR_WIDTH + MARGIN
        self.pixels = numpy.full((self.height + 2 * MARGIN, total_width), WHITE, numpy.uint8)

    def centres(self):
        columns = self.x0 + (numpy.arange(self.width) + 0.5) / self.scale
        rows = self.y1 - (numpy.arange(self.height) + 0.5) / self.scale
        return columns, rows

    def die_view(self):
        return self.pixels[MARGIN:MARGIN + self.height, MARGIN:MARGIN + self.width]

    def box_slices(self, box):
        left = int(numpy.floor((box[0] - self.x0) * self.scale))
        right = int(numpy.ceil((box[2] - self.x0) * self.scale))
        top = int(numpy.floor((self.y1 - box[3]) * self.scale))
        bottom = int(numpy.ceil((self.y1 - box[1]) * self.scale))
        left, right = max(0, left), min(self.width, right)
        top, bottom = max(0, top), min(self.height, bottom)
        return slice(top, bottom), slice(left, right)

    def outline(self, box, colour, thickness):
        rows, columns = self.box_slices(box)
        view = self.die_view()
        view[rows, columns.start:columns.start + thickness] = colour
        view[rows, columns.stop - thickness:columns.stop] = colour
        view[rows.start:rows.start + thickness, columns] = colour
        view[rows.stop - thickness:rows.stop, columns] = colour

    def finish(self):
        frame = self.pixels[MARGIN - 2:MARGIN + self.height + 2, MARGIN - 2:MARGIN + self.width + 2]
        frame[:2, :] = BLACK
        frame[-2:, :] = BLACK
        frame[:, :2] = BLACK
        frame[:, -2:] = BLACK

        left = MARGIN + self.width + BAR_GAP
        ramp = numpy.linspace(RAMP_STEPS - 1, 0, self.height).round().astype(numpy.uint8)
        self.pixels[MARGIN:MARGIN + self.height, left:left + BAR_WIDTH] = ramp[:, None]
        bar = self.pixels[MARGIN - 1:MARGIN + self.height + 1, left - 1:left + BAR_WIDTH + 1]
        bar[0, :] = BLACK
        bar[-1, :] = BLACK
        bar[:, 0] = BLACK
        bar[:, -1] = BLACK


def ramp_index(values, low, high):
    span = high - low if high > low else 1.0
    position = numpy.clip((values - low) / span, 0.0, 1.0)
    return (position * (RAMP_STEPS - 1)).round().astype(numpy.uint8)


def bin_edges(low, high, step):
    count = max(1, int(round((high - low) / step)))
    return numpy.linspace(low, high, count + 1)


def bin_index(values, edges):
    return numpy.clip(numpy.searchsorted(edges, values, side="right") - 1, 0, len(edges) - 2)


def spread(field, valid, limit):
    # Empty bins take the mean of their filled neighbours, one ring per pass.
    field = field.copy()
    valid = valid.copy()
    passes = 0
    while not valid.all() and (limit is None or passes < limit):
        padded_value = numpy.pad(numpy.where(valid, field, 0.0), 1)
        padded_count = numpy.pad(valid.astype(float), 1)
        total = (padded_value[:-2, 1:-1] + padded_value[2:, 1:-1]
                 + padded_value[1:-1, :-2] + padded_value[1:-1, 2:])
        count = (padded_count[:-2, 1:-1] + padded_count[2:, 1:-1]
                 + padded_count[1:-1, :-2] + padded_count[1:-1, 2:])
        grow = ~valid & (count > 0)
        if not grow.any():
            break
        field[grow] = total[grow] / count[grow]
        valid = valid | grow
        passes += 1
    return field, valid


# ----------------------------------------------------------------------------
# Maps
# ----------------------------------------------------------------------------
def power_map(canvas, positions, power, boxes, points_only):
    x_edges = bin_edges(canvas.x0, canvas.x1, POWER_BIN_UM)
    y_edges = bin_edges(canvas.y0, canvas.y1, POWER_BIN_UM)
    bins = numpy.zeros((len(y_edges) - 1, len(x_edges) - 1))

    cells = [name for name in positions if name not in boxes and name not in points_only]
    x = numpy.array([positions[name][0] for name in cells])
    y = numpy.array([positions[name][1] for name in cells])
    watts = numpy.array([power[name] for name in cells])
    numpy.add.at(bins, (bin_index(y, y_edges), bin_index(x, x_edges)), watts)

    # macro power spread over its placed box
    for name, box in boxes.items():
        x_overlap = numpy.clip(numpy.minimum(x_edges[1:], box[2]) - numpy.maximum(x_edges[:-1], box[0]), 0, None)
        y_overlap = numpy.clip(numpy.minimum(y_edges[1:], box[3]) - numpy.maximum(y_edges[:-1], box[1]), 0, None)
        area = (box[2] - box[0]) * (box[3] - box[1])
        bins += power[name] * numpy.outer(y_overlap, x_overlap) / area

    bin_area = numpy.outer(numpy.diff(y_edges), numpy.diff(x_edges))
    density = bins / bin_area

    # Scale to the hottest bin clear of every macro, because a macro's estimated power
    # over its box would otherwise push all standard cells into the lowest colours.
    clear = numpy.ones(density.shape, dtype=bool)
    for box in boxes.values():
        clear[bin_index(numpy.array([box[1]]), y_edges)[0]:bin_index(numpy.array([box[3]]), y_edges)[0] + 1,
              bin_index(numpy.array([box[0]]), x_edges)[0]:bin_index(numpy.array([box[2]]), x_edges)[0] + 1] = False
    high = density[clear].max() if clear.any() else density.max()

    columns, rows = canvas.centres()
    view = canvas.die_view()
    view[:, :] = ramp_index(density[numpy.ix_(bin_index(rows, y_edges), bin_index(columns, x_edges))], 0.0, high)
    for box in boxes.values():
        canvas.outline(box, BLACK, 1)
    for name in points_only:
        marker(canvas, positions[name], WHITE)
    canvas.finish()
    macro_high = max((power[name] / ((box[2] - box[0]) * (box[3] - box[1])) for name, box in boxes.items()),
                     default=0.0)
    return high, macro_high, x_edges[1] - x_edges[0], y_edges[1] - y_edges[0]


def marker(canvas, position, colour):
    half = MARKER_UM / 2
    box = (position[0] - half, position[1] - half, position[0] + half, position[1] + half)
    rows, columns = canvas.box_slices(box)
    canvas.die_view()[rows, columns] = colour
    canvas.outline(box, BLACK, 1)


def ir_map(canvas, names, points, values, boxes):
    on_macro = numpy.array([name in boxes for name in names], dtype=bool)
    x_edges = bin_edges(canvas.x0, canvas.x1, IR_BIN_UM)
    y_edges = bin_edges(canvas.y0, canvas.y1, IR_BIN_UM)
    shape = (len(y_edges) - 1, len(x_edges) - 1)

    # worst value of each bin, cells and grid nodes only
    worst = numpy.full(shape, -numpy.inf)
    index = (bin_index(points[~on_macro, 1], y_edges), bin_index(points[~on_macro, 0], x_edges))
    numpy.maximum.at(worst, index, values[~on_macro])
    valid = numpy.isfinite(worst)
    worst[~valid] = 0.0
    shown = spread(worst, valid, IR_FILL_BINS)[1]
    field = spread(worst, valid, None)[0]

    high = values.max()
    columns, rows = canvas.centres()
    u = numpy.clip((columns - x_edges[0]) / (x_edges[1] - x_edges[0]) - 0.5, 0, shape[1] - 1)
    v = numpy.clip((rows - y_edges[0]) / (y_edges[1] - y_edges[0]) - 0.5, 0, shape[0] - 1)
    u0 = numpy.minimum(u.astype(int), max(shape[1] - 2, 0))
    v0 = numpy.minimum(v.astype(int), max(shape[0] - 2, 0))
    u1 = numpy.minimum(u0 + 1, shape[1] - 1)
    v1 = numpy.minimum(v0 + 1, shape[0] - 1)
    s = (u - u0)[None, :]
    t = (v - v0)[:, None]
    smooth = ((field[numpy.ix_(v0, u0)] * (1 - s) + field[numpy.ix_(v0, u1)] * s) * (1 - t)
              + (field[numpy.ix_(v1, u0)] * (1 - s) + field[numpy.ix_(v1, u1)] * s) * t)

    view = canvas.die_view()
    view[:, :] = ramp_index(smooth, 0.0, high)
    nearest = shown[numpy.ix_(bin_index(rows, y_edges), bin_index(columns, x_edges))]
    view[~nearest] = GREY

    # macro interiors are not in the files, so each shows its own supply point only
    for box in boxes.values():
        rows_slice, columns_slice = canvas.box_slices(box)
        view[rows_slice, columns_slice] = GREY
        canvas.outline(box, BLACK, 1)
    for position, value in zip(points[on_macro], values[on_macro]):
        marker(canvas, position, ramp_index(numpy.array([value]), 0.0, high)[0])
    peak = int(values.argmax())
    if not on_macro[peak]:
        marker(canvas, points[peak], RAMP_STEPS - 1)
    canvas.finish()
    return high


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="power density and IR-drop maps of one signoff run")
    parser.add_argument("--out", required=True, help="signoff --out folder")
    parser.add_argument("--name", required=True, help="level name, prefix of the pictures")
    parser.add_argument("--dest", required=True, help="folder for the pictures")
    parser.add_argument("--supply", type=float, default=0.7, help="VDD in V")
    parser.add_argument("--die", help="die box X0,Y0,X1,Y1 in um")
    parser.add_argument("--lef", default="", help="extra macro LEF files, comma separated")
    parser.add_argument("--label", help="run named in the text files, by default the --out folder")
    arguments = parser.parse_args()
    out = arguments.out

    power_path = os.path.join(out, "power", "instances.tsv")
    instances = read_power(power_path)
    power = {name: watts for name, (cell, watts) in instances.items()}
    listed = sum(power.values())

    # The IR run adds the configured macro power to each macro, so its figures win.
    solved = read_solved_power(os.path.join(out, "ir", "VDD.tcl"))
    unknown = [name for name in solved if name not in power]
    if unknown:
        raise InputError("%s: %d instances of the IR run are not in %s, e.g. %s"
                         % (os.path.join(out, "ir", "VDD.tcl"), len(unknown), power_path, unknown[0]))
    added = [name for name in solved if solved[name] > power[name] * (1 + 1e-9) + 1e-15]
    power.update(solved)
    rails = {}
    for net in ("VDD", "VSS"):
        rails[net] = read_voltage(os.path.join(out, "ir", net + ".voltage.csv"))

    # instance position: mean of its supply points on both nets
    sums = {}
    for names, points in rails.values():
        for name, point in zip(names, points):
            entry = sums.setdefault(name, [0.0, 0.0, 0])
            entry[0] += point[0]
            entry[1] += point[1]
            entry[2] += 1
    positions = {name: (entry[0] / entry[2], entry[1] / entry[2]) for name, entry in sums.items() if name in power}
    for net, (names, points) in rails.items():
        present = set(names)
        unplaced = [name for name in power if name not in present and power[name] > 0]
        if unplaced:
            raise InputError("%s: %d powered instances have no supply point, e.g. %s"
                             % (os.path.join(out, "ir", net + ".voltage.csv"), len(unplaced), unplaced[0]))

    # macro boxes from the DEF and the LEF sizes
    lefs = [(path, os.path.basename(os.path.dirname(path)))
            for path in sorted(glob.glob(os.path.join(out, "macros", "*", "signoff_view.lef")))]
    lefs += [(path, None) for path in arguments.lef.split(",") if path]
    sizes = read_sizes(lefs)
    macros = {name for name, (cell, watts) in instances.items() if cell in sizes}
    def_path = os.path.join(out, "layout", "final.def")
    die, placed = (None, {})
    if os.path.exists(def_path):
        die, placed = read_components(def_path, macros)
    boxes = {}
    for name in macros:
        if name not in placed:
            continue
        cell, x, y, orientation = placed[name]
        width, height = sizes[cell]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height)
    points_only = sorted(macros - set(boxes))
    total = sum(power.values())
    for name in positions:
        if name not in macros and power[name] > 0.02 * total:
            raise InputError("%s (%s) draws %.2f mW at one point; give its LEF with --lef"
                             % (name, instances[name][0], power[name] * 1e3))

    if arguments.die:
        die = tuple(float(value) for value in arguments.die.split(","))
        if len(die) != 4:
            raise InputError("--die needs X0,Y0,X1,Y1")
    if die is None:
        every = numpy.vstack([points for names, points in rails.values()])
        die = (every[:, 0].min(), every[:, 1].min(), every[:, 0].max(), every[:, 1].max())

    os.makedirs(arguments.dest, exist_ok=True)
    summaries = []

    # power density
    canvas = Canvas(die)
    high, macro_high, bin_width, bin_height = power_map(canvas, positions, power, boxes, points_only)
    text = "power density 0 .. %.3g W/um2 (%.3g W/mm2), %.1f x %.1f um bins, total %.2f mW" % (
        high, high * 1e6, bin_width, bin_height, total * 1e3)
    if added:
        text += " (instances.tsv %.2f mW, the IR run adds %.2f mW to %d macros)" % (
            listed * 1e3, (total - listed) * 1e3, len(added))
    if boxes:
        text += ", %d macros spread over their boxes" % len(boxes)
    if macro_high > high:
        text += " up to %.3g W/um2, above the scale" % macro_high
    if points_only:
        text += ", %d macros (%.2f mW) not in the map, marked white" % (
            len(points_only), sum(power[name] for name in points_only) * 1e3)
    summaries.append(("power", canvas, text))

    # VDD drop and VSS rise
    for net in ("VDD", "VSS"):
        names, points = rails[net]
        if net == "VDD":
            values = (arguments.supply - points[:, 2]) * 1e3
            label = "VDD drop"
        else:
            values = points[:, 2] * 1e3
            label = "VSS rise"
        canvas = Canvas(die)
        high = ir_map(canvas, names, points, values, boxes)
        worst = int(values.argmax())
        where = names[worst] if names[worst] in boxes else "%.1f, %.1f um" % tuple(points[worst, :2])
        text = "%s %.2f .. %.2f mV (%.2f%% of %.2f V), worst at %s" % (
            label, values.min(), high, high / (arguments.supply * 1e3) * 100, arguments.supply, where)
        summaries.append(("ir_" + net.lower(), canvas, text))

    for kind, canvas, text in summaries:
        stem = os.path.join(arguments.dest, "%s_%s" % (arguments.name, kind))
        write_png(stem + ".png", canvas.pixels)
        line = "Generated by flow/common/power_maps.py: %s_%s.txt: %s, %s" % (
            arguments.name, kind, text, arguments.label or "run " + out)
        with open(stem + ".txt", "w") as handle:
            handle.write(line + "\n")
        print("%s (%d kB)" % (line, (os.path.getsize(stem + ".png") + 1023) // 1024))


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        sys.exit("power_maps: %s" % error)
