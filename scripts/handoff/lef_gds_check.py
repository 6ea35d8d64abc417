#!/usr/bin/env python3
"""Compare a block's abstract LEF with its GDS: outline and every pin's name, layer and shapes."""
import argparse
import re
import sys

import klayout.db as db


# LAYER MAP
# The kit's KLayout technology maps each layer name to its GDS layer and datatype.
def read_layer_map(path):
    with open(path) as handle:
        text = handle.read()
    layers = {}
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
        layers[name] = (int(layer), int(datatype))
    if 'DIEAREA' not in layers:
        raise ValueError(f"{path}: no DIEAREA layer in the layer map")
    return layers


# LEF
def read_lef(path, macro):
    with open(path) as handle:
        lines = handle.read().splitlines()
    units = None
    size = None
    origin = (0.0, 0.0)
    pins = {}
    pin = None
    layer = None
    inside = False
    for number, line in enumerate(lines, 1):
        words = line.replace(';', ' ; ').split()
        if not words:
            continue
        if words[:2] == ['DATABASE', 'MICRONS'] and len(words) >= 3:
            units = int(words[2])
        elif words[0] == 'MACRO':
            inside = words[1] == macro
        elif not inside:
            continue
        elif words[0] == 'SIZE':
            size = (float(words[1]), float(words[3]))
        elif words[0] == 'ORIGIN':
            origin = (float(words[1]), float(words[2]))
        elif words[0] == 'PIN':
            pin = words[1]
            pins[pin] = []
        elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
            pin = None
            layer = None
        elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
            inside = False
        elif pin and words[0] == 'LAYER':
            layer = words[1]
        elif pin and words[0] == 'RECT':
            values = [float(word) for word in words[1:5]]
            pins[pin].append((layer, tuple(values)))
        elif pin and words[0] in ('POLYGON', 'PATH', 'VIA'):
            raise ValueError(f"{path}:{number}: pin {pin} has a {words[0]}, which this check does not read")
    if units is None or size is None or not pins:
        raise ValueError(f"{path}: no units, no SIZE or no pins for {macro}")
    return size, origin, pins


# GDS
def read_gds(path, cell_name, layers):
    wanted = {}
    for name, (layer, datatype) in layers.items():
        if name == 'DIEAREA' or name.endswith('.PIN') or name.endswith('.LABEL'):
            wanted[(layer, datatype)] = name
    options = db.LoadLayoutOptions()
    options.create_other_layers = False
    layer_map = db.LayerMap()
    for index, (layer, datatype) in enumerate(wanted):
        layer_map.map(db.LayerInfo(layer, datatype), index)
    options.layer_map = layer_map
    layout = db.Layout()
    layout.read(path, options)
    cell = layout.cell(cell_name)
    if cell is None:
        raise ValueError(f"{path}: no cell {cell_name}")
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = wanted.get((info.layer, info.datatype))
        if name is None:
            continue
        for shape in cell.shapes(index).each():
            shapes.setdefault(name, []).append(shape)
    return layout, cell, shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--lef', required=True)
    parser.add_argument('--gds', required=True)
    parser.add_argument('--cell', required=True)
    parser.add_argument('--layer-map', required=True, help="the kit's KLayout technology file")
    args = parser.parse_args()

    try:
        layers = read_layer_map(args.layer_map)
        size, origin, lef_pins = read_lef(args.lef, args.cell)
        layout, cell, shapes = read_gds(args.gds, args.cell, layers)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"lef check: {error}", file=sys.stderr)
        return 1

    # All coordinates are compared as integers in GDS database units.
    def units(value):
        return round(value / layout.dbu)

    faults = []

    # Outline
    outline = (0, 0, units(size[0]), units(size[1]))
    if origin != (0.0, 0.0):
        faults.append(f"LEF ORIGIN {origin} is not 0 0")
    die_boxes = [shape.box for shape in shapes.get('DIEAREA', []) if shape.is_box()]
    if len(die_boxes) != 1 or len(shapes.get('DIEAREA', [])) != 1:
        faults.append(f"GDS has {len(shapes.get('DIEAREA', []))} shapes on DIEAREA, one box expected")
    else:
        box = die_boxes[0]
        if (box.left, box.bottom, box.right, box.top) != outline:
            faults.append(f"outline: LEF SIZE {size[0]} BY {size[1]}, GDS DIEAREA {box.to_dtype(layout.dbu)}")
    bound = cell.bbox()
    if bound.left < 0 or bound.bottom < 0 or bound.right > outline[2] or bound.top > outline[3]:
        faults.append(f"GDS cell extends to {bound.to_dtype(layout.dbu)}, outside the LEF outline")

    # Pin shapes
    lef_boxes = {}
    for pin, rects in lef_pins.items():
        if not rects:
            faults.append(f"LEF pin {pin} has no shape")
        for layer, rect in rects:
            if f"{layer}.PIN" not in layers:
                faults.append(f"LEF pin {pin}: layer {layer} has no pin layer in the map")
                continue
            key = (layer, tuple(units(value) for value in rect))
            if key in lef_boxes:
                faults.append(f"LEF pins {lef_boxes[key]} and {pin} share a shape on {layer}")
            lef_boxes[key] = pin
    gds_boxes = {}
    for name, items in shapes.items():
        if not name.endswith('.PIN'):
            continue
        layer = name[:-len('.PIN')]
        for shape in items:
            if not shape.is_box():
                faults.append(f"GDS pin shape on {layer} is not a rectangle: {shape}")
                continue
            box = shape.box
            gds_boxes[(layer, (box.left, box.bottom, box.right, box.top))] = True
    for key, pin in sorted(lef_boxes.items(), key=lambda item: item[1]):
        if key not in gds_boxes:
            faults.append(f"pin {pin}: LEF shape on {key[0]} at {[round(value * layout.dbu, 4) for value in key[1]]} "
                          f"is not a pin shape in the GDS")
    extra = [key for key in gds_boxes if key not in lef_boxes]
    for layer, box in extra[:20]:
        faults.append(f"GDS pin shape on {layer} at {[round(value * layout.dbu, 4) for value in box]} is in no LEF pin")

    # Pin names
    labelled = {}
    for name, items in shapes.items():
        if not name.endswith('.LABEL'):
            continue
        layer = name[:-len('.LABEL')]
        for shape in items:
            if shape.is_text():
                labelled.setdefault(shape.text.string, []).append((layer, shape.text.x, shape.text.y))
    for pin, rects in sorted(lef_pins.items()):
        labels = labelled.get(pin, [])
        if not labels:
            faults.append(f"pin {pin}: no label in the GDS")
        for layer, x, y in labels:
            inside = [rect for rect_layer, rect in rects if rect_layer == layer
                      and units(rect[0]) <= x <= units(rect[2]) and units(rect[1]) <= y <= units(rect[3])]
            if not inside:
                faults.append(f"pin {pin}: GDS label on {layer} at ({x * layout.dbu:.4f}, {y * layout.dbu:.4f}) "
                              f"lies on no LEF shape of the pin")
    for name in sorted(set(labelled) - set(lef_pins)):
        faults.append(f"GDS label {name} names no LEF pin")

    shape_count = sum(len(rects) for rects in lef_pins.values())
    print(f"lef check: {args.cell}: outline {size[0]} by {size[1]} um, {len(lef_pins)} pins with "
          f"{shape_count} shapes in the LEF, {len(gds_boxes)} pin shapes and "
          f"{sum(len(items) for items in labelled.values())} labels in the GDS")
    for fault in faults[:40]:
        print(f"lef check error: {fault}", file=sys.stderr)
    if faults:
        print(f"lef check: {len(faults)} mismatches between {args.lef} and {args.gds}", file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
