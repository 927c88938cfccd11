#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SUPPLY_USES = ("POWER", "GROUND")

faults = []


class ReadError(Exception):
    pass


def fail(message):
    faults.append(message)


# ROUTED DEF

def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    pins = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    nets = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not (units and die and pins and nets):
        raise ReadError(f"{path} lacks UNITS, DIEAREA, PINS or SPECIALNETS")
    scale = int(units.group(1))
    outline = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(outline) == 2:
        (x1, y1), (x2, y2) = outline
        outline = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]

    signals = {}
    uses = {}
    entries = re.split(r"^\s*-\s+", pins.group(2), flags=re.M)[1:]
    if len(entries) != int(pins.group(1)):
        raise ReadError(f"{path} declares {pins.group(1)} pins and holds {len(entries)}")
    for entry in entries:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        uses[name] = use.group(1) if use else "SIGNAL"
        if uses[name] in SUPPLY_USES:
            continue
        layers = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)? \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.findall(r"\+ (?:FIXED|PLACED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        if entry.count("+ PORT") > 1 or len(place) != 1 or not layers or not direction:
            raise ReadError(f"pin {name}: only a placed pin with one port is read here")
        x, y, orientation = int(place[0][0]), int(place[0][1]), place[0][2]
        if orientation != "N":
            raise ReadError(f"pin {name}: orientation {orientation} is not read here")
        shapes = set()
        for layer, x1, y1, x2, y2 in layers:
            shapes.add((layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
        signals[name] = (direction.group(1), shapes)

    straps = {}
    for entry in re.split(r"^\s*-\s+", nets.group(1), flags=re.M)[1:]:
        name = entry.split()[0]
        if uses.get(name) not in SUPPLY_USES:
            continue
        straps[name] = entry
    return scale, outline, signals, uses, straps


def supply_straps(entry, layer):
    """Rectangles of a special net's wires on one layer, in DEF units."""
    rects = set()
    pattern = rf"(?:^|\s)(?:NEW\s+)?{layer}\s+(\d+)([^\n]*)"
    for width, rest in re.findall(pattern, entry):
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", rest)
        if len(points) == 1:
            continue
        if not points:
            raise ReadError(f"unreadable {layer} wire: {layer} {width}{rest}")
        half = int(width) // 2
        previous = None
        for px, py in points:
            x = previous[0] if px == "*" else int(px)
            y = previous[1] if py == "*" else int(py)
            if previous is not None:
                (x1, y1), (x2, y2) = previous, (x, y)
                if x1 == x2:
                    rects.add((x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
                elif y1 == y2:
                    rects.add((min(x1, x2), y1 - half, max(x1, x2), y1 + half))
                else:
                    raise ReadError(f"diagonal {layer} wire: {layer} {width}{rest}")
            previous = (x, y)
    return rects


# ABSTRACT

def read_lef(path, scale):
    """The macro's header, pins and obstructions; coordinates in DEF units."""
    text = Path(path).read_text()
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        raise ReadError(f"{path} holds {len(macros)} macros, not one")
    name, body = macros[0]

    def value(keyword):
        match = re.search(rf"^\s*{keyword} ([^;]*);", body, re.M)
        return match.group(1).split() if match else None

    def units(number):
        return round(float(number) * scale)

    header = {"name": name, "class": value("CLASS"), "origin": value("ORIGIN"), "size": value("SIZE")}
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        use = re.search(r"USE (\w+)", pin_body)
        pins[pin] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL",
                     shapes_of(pin_body, units, f"pin {pin}"))
    obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", body, re.M | re.S)
    obstructions = shapes_of(obstruction.group(1), units, "OBS") if obstruction else set()
    declared = len(re.findall(r"^\s*PIN \S+", body, re.M))
    if declared != len(pins):
        raise ReadError(f"{path}: {declared} PIN statements, {len(pins)} read")
    return header, pins, obstructions


def shapes_of(text, units, where):
    shapes = set()
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words or words[0] in ("PORT", "END", "DIRECTION", "USE", "SHAPE", "CLASS"):
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and len(words) == 5 and layer:
            shapes.add((layer, *(units(word) for word in words[1:])))
        else:
            raise ReadError(f"{where}: line not read here: {line.strip()}")
    return shapes


# GEOMETRY

def outline_cells(outline, inside_wanted):
    """Cells of the bounding box's vertex grid that lie inside the outline, or outside it (the notch)."""
    xs = sorted({x for x, _ in outline})
    ys = sorted({y for _, y in outline})
    cells = []
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            if inside((x1 + x2) / 2, (y1 + y2) / 2, outline) == inside_wanted:
                cells.append((x1, y1, x2, y2))
    return cells


def inside(x, y, outline):
    crossings = 0
    for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]):
        if x1 == x2 and x < x1 and (y1 > y) != (y2 > y):
            crossings += 1
    return crossings % 2 == 1


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def clip(rect, cell):
    return (max(rect[0], cell[0]), max(rect[1], cell[1]), min(rect[2], cell[2]), min(rect[3], cell[3]))


def union_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    ys = sorted({y for rect in rects for y in (rect[1], rect[3])})
    area = 0
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            if any(rect[0] <= x1 and x2 <= rect[2] and rect[1] <= y1 and y2 <= rect[3] for rect in rects):
                area += (x2 - x1) * (y2 - y1)
    return area


def outline_area(outline):
    return abs(sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]))) // 2


def um(value, scale):
    return f"{value / scale:.3f}"


# CHECKS

def check(lef_path, def_path, top_layer, design):
    scale, outline, signals, uses, nets = read_def(def_path)
    header, pins, obstructions = read_lef(lef_path, scale)
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    origin = (min(xs), min(ys))
    shift = lambda rect: (rect[0] - origin[0], rect[1] - origin[1], rect[2] - origin[0], rect[3] - origin[1])
    outline = [(x - origin[0], y - origin[1]) for x, y in outline]
    width, height = max(xs) - min(xs), max(ys) - min(ys)

    # Header
    if header["name"] != design:
        fail(f"the macro is {header['name']}, not {design}")
    if header["class"] != ["BLOCK"]:
        fail(f"CLASS is {header['class']}, not BLOCK")
    if header["origin"] is None or [float(word) for word in header["origin"]] != [0.0, 0.0]:
        fail(f"ORIGIN is {header['origin']}, not 0 0")
    size = header["size"]
    if size is None or len(size) != 3 or size[1] != "BY" or \
            (round(float(size[0]) * scale), round(float(size[2]) * scale)) != (width, height):
        fail(f"SIZE is {size}, the outline's box is {um(width, scale)} by {um(height, scale)} um")

    # Nothing in the notch
    areas = outline_cells(outline, inside_wanted=False)
    shapes = [(f"pin {name}", shape) for name, (_, _, lef_shapes) in pins.items() for shape in lef_shapes]
    shapes += [("OBS", shape) for shape in obstructions]
    for where, (layer, *rect) in sorted(shapes):
        for area in areas:
            if overlap(rect, area):
                fail(f"{where} {layer} {' '.join(um(value, scale) for value in rect)} lies in the notch")
    print(f"  notch: {len(areas)} areas, {sum((a[2] - a[0]) * (a[3] - a[1]) for a in areas) / scale ** 2:.1f} um2")

    # Signal pins
    for name, (direction, shapes) in sorted(signals.items()):
        if name not in pins:
            fail(f"pin {name} is missing")
            continue
        lef_direction, use, lef_shapes = pins[name]
        expected = {(layer, *shift(rect)) for layer, *rect in shapes}
        if lef_direction != direction:
            fail(f"pin {name} is {lef_direction}, the DEF has {direction}")
        if use in SUPPLY_USES:
            fail(f"pin {name} is USE {use}")
        if lef_shapes != expected:
            fail(f"pin {name} has {sorted(lef_shapes)}, the DEF has {sorted(expected)}")
    for name in sorted(set(pins) - set(signals) - {net for net in uses if uses[net] in SUPPLY_USES}):
        fail(f"pin {name} is not in the DEF")

    # Supply straps
    strap_count = 0
    for net, entry in sorted(nets.items()):
        expected = {(top_layer, *shift(rect)) for rect in supply_straps(entry, top_layer)}
        if not expected:
            fail(f"the DEF has no {top_layer} strap of {net}")
        if net not in pins:
            fail(f"supply {net} is missing")
            continue
        _, use, lef_shapes = pins[net]
        if use != uses[net]:
            fail(f"supply {net} is USE {use}, the DEF has {uses[net]}")
        for shape in sorted(expected - lef_shapes):
            fail(f"{net} strap {shape[0]} {' '.join(um(value, scale) for value in shape[1:])} is missing")
        for shape in sorted(lef_shapes - expected):
            fail(f"{net} shape {shape[0]} {' '.join(um(value, scale) for value in shape[1:])} is no {top_layer} strap of the DEF")
        strap_count += len(expected & lef_shapes)
        print(f"  {net}: {len(expected & lef_shapes)} of {len(expected)} {top_layer} straps")

    # Obstructions over the L on each routing layer up to the top one
    top = int(re.fullmatch(r"M(\d+)", top_layer).group(1))
    outline_box_area = outline_area(outline)
    cells = outline_cells(outline, inside_wanted=True)
    for number in range(1, top + 1):
        layer = f"M{number}"
        rects = [shape[1:] for shape in obstructions if shape[0] == layer]
        if not rects:
            fail(f"no obstruction on {layer}")
            continue
        covered = sum(union_area([clip(rect, cell) for rect in rects if overlap(rect, cell)]) for cell in cells)
        if covered != outline_box_area or union_area(rects) != outline_box_area:
            fail(f"obstruction on {layer} covers {covered / scale ** 2:.3f} of the L's {outline_box_area / scale ** 2:.3f} um2 "
                 f"and {(union_area(rects) - covered) / scale ** 2:.3f} um2 outside it")
    for layer in sorted({shape[0] for shape in obstructions} - {f"M{number}" for number in range(1, top + 1)}):
        fail(f"obstruction on {layer}, which is not a routing layer up to {top_layer}")

    return len(signals), strap_count


def main():
    parser = argparse.ArgumentParser(description="Hold the block's abstract LEF to its routed DEF.")
    parser.add_argument("lef")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--top-layer", required=True, help="the strap layer, and the top of the obstructions")
    parser.add_argument("--design", default="redbud_fss")
    args = parser.parse_args()

    print(f"Abstract {args.lef} against {args.layout}:")
    try:
        signals, straps = check(args.lef, args.layout, args.top_layer, args.design)
    except (ReadError, OSError) as error:
        print(f"ABSTRACT CHECK FAIL: cannot read the inputs: {error}")
        sys.exit(1)
    if faults:
        for message in faults[:50]:
            print(f"  {message}")
        print(f"ABSTRACT CHECK FAIL: {len(faults)} faults, first: {faults[0]}")
        sys.exit(1)
    print(f"ABSTRACT CHECK PASS: {signals} signal pins and {straps} supply straps as routed, obstructions over the L, nothing in the notch")


if __name__ == "__main__":
    main()
