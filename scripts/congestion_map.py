#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

import numpy

from ir_map import colour, write_png
from layout_files import read_def, read_lef


class Fault(Exception):
    pass


# LEF ROUTING LAYERS
def read_layer_directions(paths):
    directions = {}
    layer = None
    for path in paths:
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) == 2 and words[0] == "LAYER":
                    layer = words[1]
                    routing = False
                elif layer and words[:2] == ["TYPE", "ROUTING"]:
                    routing = True
                elif layer and routing and words[:1] == ["DIRECTION"]:
                    directions[layer] = words[1]
                elif layer and words == ["END", layer]:
                    layer = None
    return directions


def read_obstructions(paths):
    obstructions = {}
    master = None
    for path in paths:
        with open(path) as file:
            for line in file:
                words = line.replace(";", " ").split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                    blocked = obstructions[master] = []
                    inside = False
                elif master and words == ["OBS"]:
                    inside = True
                elif master and inside and words[:1] == ["LAYER"]:
                    layer = words[1]
                elif master and inside and words[:1] == ["RECT"]:
                    blocked.append((layer, tuple(float(value) for value in words[1:5])))
                elif master and inside and words == ["END"]:
                    inside = False
                elif master and words == ["END", master]:
                    master = None
    return obstructions


# Moves an obstruction from the macro's own frame into its placed box.
def place_rectangle(rectangle, box, orientation):
    if orientation not in ("N", "FN", "S", "FS"):
        raise Fault(f"a macro turned to {orientation} is not handled")
    x0, y0, x1, y1 = rectangle
    width, height = box[2] - box[0], box[3] - box[1]
    if orientation in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orientation in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    return box[0] + x0, box[1] + y0, box[0] + x1, box[1] + y1


def layer_range(text, directions):
    order = list(directions)
    first, _, last = text.partition("-")
    for name in (first, last or first):
        if name not in directions:
            raise Fault(f"routing layer {name} is not in the LEF files")
    return order[order.index(first):order.index(last or first) + 1]


# DEF TRACKS
def read_tracks(text, path, scale, layers, directions):
    tracks = {layer: set() for layer in layers}
    for statement in re.findall(r"^\s*TRACKS\b[^;]*;", text, re.M):
        match = re.fullmatch(r"\s*TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)"
                             r"(?:\s+MASK\s+\d+(?:\s+SAMEMASK)?)?\s+LAYER\s+([^;]+);", statement)
        if not match:
            raise Fault(f"{path}: cannot read '{statement.strip()}'")
        axis, start, count, step, names = match.groups()
        for layer in names.split():
            # Horizontal wires run along tracks at fixed y, which TRACKS Y gives.
            if layer in tracks and (axis == "Y") == (directions[layer] == "HORIZONTAL"):
                tracks[layer].update(int(start) + index * int(step) for index in range(int(count)))
    for layer, places in tracks.items():
        if not places:
            raise Fault(f"{path}: no TRACKS across the {directions[layer].lower()} layer {layer}")
    return {layer: numpy.array(sorted(places)) / scale for layer, places in tracks.items()}


# DEF NETS
WIRE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ONE_VALUE = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP",
             "FREQUENCY"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def read_wires(text, path, layers):
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not match:
        raise Fault(f"{path}: no NETS section")
    segments = {layer: [] for layer in layers}
    routed = 0
    for statement in match.group(1).split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise Fault(f"{path}: cannot read net '{statement.strip()[:80]}'")
        net = tokens[1]
        try:
            routed += read_net(tokens, segments)
        except (Fault, ValueError, IndexError, TypeError) as error:
            raise Fault(f"{path}: cannot read the wiring of net {net} ({error})") from None
    return {layer: numpy.array(found, dtype=float).reshape(-1, 4) for layer, found in segments.items()}, routed


def read_net(tokens, segments):
    index = 2
    wired = False
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            index = tokens.index(")", index) + 1
        elif token != "+":
            raise Fault(f"unexpected '{token}'")
        elif tokens[index + 1] in WIRE_STARTS:
            index = read_path(tokens, index + 2, segments)
            wired = True
        elif tokens[index + 1] == "SHIELD":
            index = read_path(tokens, index + 3, {})
        elif tokens[index + 1] in ONE_VALUE:
            index += 3
        elif tokens[index + 1] == "PROPERTY":
            index += 2
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            raise Fault(f"unexpected '+ {tokens[index + 1]}'")
    return wired


# One wiring statement with its NEW parts. Only the wires count, so vias and patches are stepped over.
def read_path(tokens, index, segments):
    while True:
        layer = tokens[index]
        index += 1
        wires = segments.get(layer)
        last = None
        while index < len(tokens) and tokens[index] not in ("NEW", "+"):
            token = tokens[index]
            if token == "(":
                x, y = tokens[index + 1], tokens[index + 2]
                close = index + 3 if tokens[index + 3] == ")" else index + 4
                if tokens[close] != ")":
                    raise Fault(f"unclosed point on {layer}")
                point = (float(x) if x != "*" else last[0], float(y) if y != "*" else last[1])
                if last is not None and point != last:
                    if point[0] != last[0] and point[1] != last[1]:
                        raise Fault(f"diagonal wire on {layer} from {last} to {point}")
                    if wires is not None:
                        wires.append(last + point)
                last = point
                index = close + 1
            elif token == "RECT":
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise Fault(f"bad RECT on {layer}")
                index += 7
            elif token == "VIRTUAL":
                index += 5
                last = None
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif token == "TAPER" or token in ORIENTATIONS:
                index += 1
            elif re.fullmatch(r"[A-Za-z_][\w\[\]\-.]*", token):
                index += 1
            else:
                raise Fault(f"unexpected '{token}' on {layer}")
        if index >= len(tokens) or tokens[index] == "+":
            return index
        index += 1


# TILES
# Spreads every wire over the tiles that it crosses. A wire's length between the first and last tile goes
# into a running difference along its row or column, so long wires need no loop.
def spread(wires, origin, tile, shape, die, layer):
    length = numpy.zeros(shape)
    if not len(wires):
        return length
    x0, y0, x1, y1 = (wires[:, column] - origin[column % 2] for column in range(4))
    if (numpy.minimum(x0, x1).min() < -0.001 or numpy.minimum(y0, y1).min() < -0.001
            or numpy.maximum(x0, x1).max() > die[0] + 0.001 or numpy.maximum(y0, y1).max() > die[1] + 0.001):
        raise Fault(f"a wire on {layer} lies outside the die")
    along_x = y0 == y1
    for mask, low, high, fixed, axis in ((along_x, numpy.minimum(x0, x1), numpy.maximum(x0, x1), y0, 1),
                                         (~along_x, numpy.minimum(y0, y1), numpy.maximum(y0, y1), x0, 0)):
        low, high, fixed = low[mask], high[mask], fixed[mask]
        cells = shape[axis]
        first = numpy.minimum((low / tile).astype(int), cells - 1)
        last = numpy.minimum((high / tile).astype(int), cells - 1)
        line = numpy.minimum((fixed / tile).astype(int), shape[1 - axis] - 1)
        grid = numpy.zeros((shape[1 - axis], cells + 1))
        single = first == last
        numpy.add.at(grid, (line[single], first[single]), (high - low)[single])
        numpy.add.at(grid, (line[single], first[single] + 1), -(high - low)[single])
        many = ~single
        head = (first[many] + 1) * tile - low[many]
        tail = high[many] - last[many] * tile
        numpy.add.at(grid, (line[many], first[many]), head)
        numpy.add.at(grid, (line[many], first[many] + 1), tile - head)
        numpy.add.at(grid, (line[many], last[many]), tail - tile)
        numpy.add.at(grid, (line[many], last[many] + 1), -tail)
        # Each entry is a step in the tile's length, so the running sum gives the length in every tile.
        found = numpy.cumsum(grid, axis=1)[:, :cells]
        length += found if axis == 1 else found.T
    return length


# Free track length in every tile. Each track is cut into bins of an eighth of a tile, and a bin is taken
# out where a blockage covers it. Blockages are (along from, along to, across from, across to) in die
# coordinates, with along the layer's direction.
def capacity(tracks, tile, shape, die_size, horizontal, blockages):
    rows, columns = shape
    along_tiles, span = (columns, die_size[0]) if horizontal else (rows, die_size[1])
    across_tiles = rows if horizontal else columns
    step = tile / 8
    edges = numpy.minimum(numpy.arange(along_tiles * 8 + 1) * step, span)
    free = numpy.ones((len(tracks), along_tiles * 8))
    for along_from, along_to, across_from, across_to in blockages:
        first = numpy.searchsorted(tracks, across_from, "left")
        last = numpy.searchsorted(tracks, across_to, "right")
        free[first:last, max(int(along_from / step), 0):int(numpy.ceil(along_to / step))] = 0.0
    per_track = numpy.add.reduceat(free * numpy.diff(edges), numpy.arange(along_tiles) * 8, axis=1)
    tracked = numpy.zeros((across_tiles, along_tiles))
    numpy.add.at(tracked, (tracks / tile).astype(int).clip(0, across_tiles - 1), per_track)
    return tracked if horizontal else tracked.T


# DEF SPECIALNETS
# Straps and rails that run along their layer. A track is lost where a minimum wire on it would sit
# closer than the spacing to the strap, taken as half a strap width and three quarters of a pitch.
def read_straps(text, path, scale, layers, directions, tracks):
    match = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    straps = {layer: [] for layer in layers}
    if not match:
        return straps
    for piece in re.split(r"\b(?:ROUTED|NEW)\s+", match.group(1))[1:]:
        body = piece.split(";")[0]
        head = re.match(r"(\S+)\s+(\d+)((?:\s+\+\s+(?:SHAPE|MASK|STYLE)\s+\S+)*)\s+(.*?)"
                        r"\s*(?:\+\s+(?:USE|SOURCE)\b.*)?$", body, re.S)
        if not head:
            raise Fault(f"{path}: cannot read special wiring '{body.strip()[:80]}'")
        layer, width, rest = head.group(1), int(head.group(2)) / scale, head.group(4)
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
        if not points or re.sub(r"\([^)]*\)|[A-Za-z_][\w\[\]\-.]*", "", rest).strip():
            raise Fault(f"{path}: cannot read special wiring '{body.strip()[:80]}'")
        if layer not in straps or len(points) < 2:
            continue
        pitch = numpy.diff(tracks[layer]).min()
        last = None
        for x, y in points:
            point = (float(x) / scale if x != "*" else last[0], float(y) / scale if y != "*" else last[1])
            if last is not None and point != last:
                horizontal = point[1] == last[1]
                if horizontal == (directions[layer] == "HORIZONTAL"):
                    along = (min(last[0], point[0]), max(last[0], point[0])) if horizontal else \
                        (min(last[1], point[1]), max(last[1], point[1]))
                    centre = point[1] if horizontal else point[0]
                    reach = width / 2 + 0.75 * pitch
                    straps[layer].append(along + (centre - reach, centre + reach))
            last = point
    return straps


# CONGESTION REPORT
ENTRY = [re.compile(r"violation type: (Horizontal|Vertical) congestion$"),
         re.compile(r"srcs:( net:\S+)*$"),
         re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$"),
         re.compile(r"bbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\) on Layer (\S+)$")]


def read_congestion(path, die):
    edges = []
    with open(path) as file:
        lines = [line.strip() for line in file]
    while lines and not lines[-1]:
        lines.pop()
    for number, line in enumerate(lines, start=1):
        step = (number - 1) % len(ENTRY)
        match = ENTRY[step].match(line)
        if not match:
            raise Fault(f"{path} line {number}: cannot read '{line[:80]}'")
        if step == 0:
            direction = match.group(1)
        elif step == 3:
            x0, y0, x1, y1 = (float(value) for value in match.groups()[:4])
            if not (die[0] <= x0 < x1 <= die[2] and die[1] <= y0 < y1 <= die[3]):
                raise Fault(f"{path} line {number}: gcell ({x0}, {y0}) - ({x1}, {y1}) is not on the die")
            edges.append((direction, (x0 + x1) / 2, (y0 + y1) / 2))
    if len(lines) % len(ENTRY):
        raise Fault(f"{path}: the last entry is cut short")
    return edges


# FONT
# Digits and a percent sign, five by seven, for the legend.
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    "%": "11001 11010 00010 00100 01000 01011 10011",
}


def draw_text(pixels, text, left, top, ink, size=2):
    for place, character in enumerate(text):
        for row, bits in enumerate(GLYPHS[character].split()):
            for column, bit in enumerate(bits):
                if bit == "1":
                    x = left + (place * 6 + column) * size
                    y = top + row * size
                    pixels[y:y + size, x:x + size] = ink


# PICTURE
DENSITY_STOPS = numpy.array([[0.0, 15, 25, 95], [0.35, 30, 130, 185], [0.7, 245, 215, 40], [1.0, 215, 25, 25]])
MARK = (255, 0, 255)
OUTLINE = (235, 235, 235)


def draw(density, macros, edges, die_size, tile, scale):
    margin = 16
    legend = 44
    width_px = int(round(die_size[0] * scale))
    height_px = int(round(die_size[1] * scale))
    pixels = numpy.zeros((height_px + 2 * margin + legend, width_px + 2 * margin, 3))

    # Density, north up
    tiles = colour(density, DENSITY_STOPS)
    tile_px = tile * scale
    columns = numpy.minimum((numpy.arange(width_px) / tile_px).astype(int), density.shape[1] - 1)
    rows = numpy.minimum((numpy.arange(height_px) / tile_px).astype(int), density.shape[0] - 1)
    die = pixels[margin:margin + height_px, margin:margin + width_px]
    die[:] = tiles[rows[::-1]][:, columns]

    def box(x0, y0, x1, y1):
        return (margin + int(round(x0 * scale)), margin + height_px - int(round(y1 * scale)),
                margin + int(round(x1 * scale)), margin + height_px - int(round(y0 * scale)))

    def frame(left, top, right, bottom, ink, thickness=1):
        pixels[top:top + thickness, left:right] = ink
        pixels[bottom - thickness:bottom, left:right] = ink
        pixels[top:bottom, left:left + thickness] = ink
        pixels[top:bottom, right - thickness:right] = ink

    frame(*box(0, 0, *die_size), OUTLINE)

    # Macros, outlined and hatched so that the wires over them still show
    for x0, y0, x1, y1 in macros:
        left, top, right, bottom = box(x0, y0, x1, y1)
        yy, xx = numpy.mgrid[top:bottom, left:right]
        hatch = (xx + yy) % 10 == 0
        pixels[yy[hatch], xx[hatch]] = OUTLINE
        frame(left, top, right, bottom, OUTLINE, 2)

    # Gcells over capacity
    for x, y in edges:
        left, top, _, _ = box(x, y, x, y)
        pixels[top - 4:top + 5, left - 4:left + 5] = (0, 0, 0)
        pixels[top - 3:top + 4, left - 3:left + 4] = MARK

    # Legend: colour bar from 0 to 100% of the tracks, then a mark and the count of gcells over capacity
    top = margin + height_px + 14
    length = min(300, width_px // 2)
    pixels[top:top + 12, margin:margin + length] = colour(numpy.linspace(0.0, 1.0, length), DENSITY_STOPS)[None]
    frame(margin, top, margin + length, top + 12, OUTLINE)
    for fraction, label in ((0.0, "0%"), (0.5, "50%"), (1.0, "100%")):
        x = margin + int(fraction * (length - 1))
        pixels[top + 12:top + 16, x] = OUTLINE
        draw_text(pixels, label, min(max(x - len(label) * 6, margin), margin + length - len(label) * 12), top + 18,
                  OUTLINE)
    left = margin + length + 40
    pixels[top - 1:top + 8, left - 1:left + 8] = (0, 0, 0)
    pixels[top:top + 7, left:left + 7] = MARK
    draw_text(pixels, str(len(edges)), left + 14, top - 3, OUTLINE)
    return pixels


def main():
    parser = argparse.ArgumentParser(description="Draw the routed wire density and the global route's "
                                                 "overflow of a layout as a map.")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF")
    parser.add_argument("--congestion", required=True, help="the global route's congestion report")
    parser.add_argument("--lef", nargs="+", required=True, help="the tech LEF and the macro LEFs")
    parser.add_argument("--layers", default="M2-M7", help="signal routing layers, lowest-highest")
    parser.add_argument("--macros", default="fakeram*", help="masters drawn as macros")
    parser.add_argument("--tile-um", type=float, default=2.0)
    parser.add_argument("--pixels-per-um", type=float, default=4.0)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in [arguments.def_file, arguments.congestion, *arguments.lef]:
        if not Path(path).is_file():
            raise Fault(f"no file {path}")

    directions = read_layer_directions(arguments.lef)
    layers = layer_range(arguments.layers, directions)
    masters = read_lef(arguments.lef)
    obstructions = read_obstructions(arguments.lef)
    layout = read_def(arguments.def_file)
    text = Path(arguments.def_file).read_text()
    tracks = read_tracks(text, arguments.def_file, layout.scale, layers, directions)
    wires, routed = read_wires(text, arguments.def_file, layers)
    straps = read_straps(text, arguments.def_file, layout.scale, layers, directions, tracks)
    del text

    # Die and tiles
    die = layout.die
    origin = (die[0], die[1])
    die_size = (die[2] - die[0], die[3] - die[1])
    tile = arguments.tile_um
    shape = (int(numpy.ceil(die_size[1] / tile)), int(numpy.ceil(die_size[0] / tile)))

    # Macros
    macros = []
    for instance, (master, place, orientation) in sorted(layout.components.items()):
        if not fnmatch.fnmatch(master, arguments.macros):
            continue
        if master not in masters or masters[master].size is None:
            raise Fault(f"no LEF size for {instance} ({master})")
        if place is None:
            raise Fault(f"{instance} is not placed")
        width, height = masters[master].size
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (place[0] - origin[0], place[1] - origin[1], place[0] - origin[0] + width,
               place[1] - origin[1] + height)
        macros.append((box, [(layer, place_rectangle(rectangle, box, orientation))
                             for layer, rectangle in obstructions.get(master, [])]))
    if not macros:
        raise Fault(f"{arguments.def_file}: no component of a {arguments.macros} master")

    # Track use. Tracks under a macro's obstruction or beside a strap are taken out of the capacity, so
    # that over the macros the share is that of the free layers alone.
    used = {"HORIZONTAL": numpy.zeros(shape), "VERTICAL": numpy.zeros(shape)}
    tracked = {"HORIZONTAL": numpy.zeros(shape), "VERTICAL": numpy.zeros(shape)}
    for layer in layers:
        direction = directions[layer]
        horizontal = direction == "HORIZONTAL"
        across = 1 if horizontal else 0
        places = tracks[layer] - origin[across]
        blockages = [(along_from - origin[1 - across], along_to - origin[1 - across],
                      across_from - origin[across], across_to - origin[across])
                     for along_from, along_to, across_from, across_to in straps[layer]]
        for _, blocked in macros:
            for x0, y0, x1, y1 in (rectangle for name, rectangle in blocked if name == layer):
                blockages.append((x0, x1, y0, y1) if horizontal else (y0, y1, x0, x1))
        used[direction] += spread(wires[layer] / layout.scale, origin, tile, shape, die_size, layer)
        tracked[direction] += capacity(places, tile, shape, die_size, horizontal, blockages)
    share = {direction: numpy.where(tracked[direction] > 0, used[direction], 0.0)
             / numpy.maximum(tracked[direction], 1e-9) for direction in used}
    density = numpy.maximum(share["HORIZONTAL"], share["VERTICAL"])

    edges = read_congestion(arguments.congestion, die)
    marks = [(x - origin[0], y - origin[1]) for _, x, y in edges]

    pixels = draw(numpy.clip(density, 0.0, 1.0), [box for box, _ in macros], marks, die_size, tile,
                  arguments.pixels_per_um)
    write_png(Path(arguments.out), pixels,
              f"routed wire density and gcells over capacity, {arguments.def_file}, "
              f"{arguments.congestion}, drawn by scripts/congestion_map.py")

    # Summary
    total = {layer: float(numpy.abs(found[:, 2] - found[:, 0] + found[:, 3] - found[:, 1]).sum()) / layout.scale
             for layer, found in wires.items()}
    print(f"{Path(arguments.def_file).name}: {routed} routed nets, wire length "
          + ", ".join(f"{layer} {total[layer]:.0f} um" for layer in layers))
    for direction in ("HORIZONTAL", "VERTICAL"):
        print(f"{direction.lower()} tracks used: mean {100 * used[direction].sum() / tracked[direction].sum():.1f}%, "
              f"worst {arguments.tile_um:g} um tile {100 * share[direction].max():.1f}%, "
              f"tiles over 80% {int((share[direction] > 0.8).sum())} of {density.size}")
    worst = numpy.argsort(density, axis=None)[::-1][:5]
    print("densest tiles (x, y in um): " + ", ".join(
        f"({origin[0] + (index % shape[1] + 0.5) * tile:.0f}, {origin[1] + (index // shape[1] + 0.5) * tile:.0f}) "
        f"{100 * density.flat[index]:.0f}%" for index in worst))
    counts = {direction: sum(1 for edge in edges if edge[0] == direction) for direction in ("Horizontal", "Vertical")}
    print(f"{Path(arguments.congestion).name}: {len(edges)} gcells over capacity "
          f"({counts['Horizontal']} horizontal, {counts['Vertical']} vertical); wrote {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except (Fault, ValueError, OSError) as error:
        sys.exit(f"congestion_map: {error}")
