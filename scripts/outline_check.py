#!/usr/bin/env python3
import argparse
import collections
import sys

import klayout.db as db

from layer_check import layer_named, technology_layers

SHOWN = 5


def outline_region(layout, top, allowed):
    layer = layer_named(allowed, "DIEAREA")
    region = db.Region(top.begin_shapes_rec(layout.layer(*layer)))
    region.merge()
    if region.count() != 1:
        raise RuntimeError(f"the outline layer {layer[0]}/{layer[1]} holds {region.count()} polygons, not one")
    return layer, region


def outside_boxes(top, outline):
    """Boxes that together cover everything outside the outline within reach of any shape."""
    die = outline.bbox()
    reach = top.bbox() + die.enlarged(1000, 1000)
    boxes = [
        db.Box(reach.left, reach.bottom, reach.right, die.bottom),
        db.Box(reach.left, die.top, reach.right, reach.top),
        db.Box(reach.left, die.bottom, die.left, die.top),
        db.Box(die.right, die.bottom, reach.right, die.top),
    ]
    notches = db.Region(die) - outline
    boxes.extend(notch.bbox() for notch in notches.each())
    return [box for box in boxes if not box.empty() and box.area() > 0]


def box_text(box, dbu):
    return f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f}) um"


def describe(layout, iterator, polygon, outside):
    """The cell that draws the shape, the shape's box and the box of its part outside the outline."""
    return (f"{iterator.cell().name}: shape {box_text(polygon.bbox(), layout.dbu)}, "
            f"outside {box_text(outside.bbox(), layout.dbu)}")


def main():
    parser = argparse.ArgumentParser(description="Hold every shape of a GDS inside its outline polygon.")
    parser.add_argument("gds")
    parser.add_argument("--tech", required=True, help="technology of the seven-layer stack")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
        allowed = technology_layers(args.tech)
        top = layout.top_cell()
        if top is None:
            raise RuntimeError(f"{args.gds} has no top cell")
        outline_layer, outline = outline_region(layout, top, allowed)
    except RuntimeError as error:
        print(f"OUTLINE CHECK FAIL: cannot read the inputs: {error}")
        sys.exit(1)

    dbu = layout.dbu
    polygon = next(outline.each())
    points = ", ".join(f"({p.x * dbu:.3f}, {p.y * dbu:.3f})" for p in polygon.each_point_hull())
    print(f"Outline of {args.gds}: {polygon.num_points()} corners {points}")
    boxes = outside_boxes(top, outline)

    faults = collections.OrderedDict()
    counted = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if key == outline_layer:
            continue
        name = allowed.get(key, "unnamed")
        label = f"{key[0]}/{key[1]} {name}"
        seen = set()
        total = 0
        for box in boxes:
            iterator = top.begin_shapes_rec_overlapping(index, box)
            while not iterator.at_end():
                shape = iterator.shape()
                if shape.is_text():
                    iterator.next()
                    continue
                polygon = shape.polygon.transformed(iterator.trans())
                identity = str(polygon)
                if identity not in seen:
                    seen.add(identity)
                    outside = db.Region(polygon) - outline
                    if not outside.is_empty():
                        total += 1
                        if len(faults.setdefault(label, [])) < SHOWN:
                            faults[label].append(describe(layout, iterator, polygon, outside))
                iterator.next()
        counted[label] = total

    if faults:
        for label, shown in faults.items():
            count = counted[label]
            print(f"  {label}: {count} shape{'s' if count != 1 else ''} outside the outline, such as")
            for line in shown:
                print(f"    {line}")
        print(f"OUTLINE CHECK FAIL: {sum(counted.values())} shapes on {len(faults)} layers cross the outline")
        sys.exit(1)
    layers = sum(1 for index in layout.layer_indexes() if not top.bbox_per_layer(index).empty())
    print(f"OUTLINE CHECK PASS: every shape on {layers - 1} layers lies inside the outline")


if __name__ == "__main__":
    main()
