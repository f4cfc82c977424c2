#!/usr/bin/env python3
"""Check that a level's LEF abstract and its GDS agree in size and in every pin shape."""
import argparse
import re
import sys

import klayout.db as db


def read_layer_map(tech):
    """{'M4.PIN': (40, 251), ...} from the LEF/DEF layer map of a KLayout technology file."""
    with open(tech) as source:
        text = source.read()
    block = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", text, re.S)
    if not block:
        raise ValueError(f"{tech} has no LEF/DEF layer map")
    entries = re.findall(r"'(\S+) : (\d+)/(\d+)'", block.group(1))
    if not entries:
        raise ValueError(f"{tech}: the LEF/DEF layer map names no layer")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


def read_lef(path, cell):
    """Size, origin and {pin: {layer: [boxes in microns]}} of one macro; any other statement in a port stops it."""
    size = origin = None
    pins = {}
    uses = {}
    pin = layer = None
    in_macro = in_port = in_obs = False
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                in_macro = words[1] == cell
            elif not in_macro:
                continue
            elif keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif keyword == "PIN":
                pin = words[1]
                pins[pin] = {}
            elif keyword == "USE" and pin and not in_port:
                uses[pin] = words[1]
            elif keyword == "PORT":
                in_port = True
            elif keyword == "OBS":
                in_obs = True
            elif keyword == "END":
                if in_port:
                    in_port = False
                elif in_obs:
                    in_obs = False
                elif len(words) > 1 and words[1] == pin:
                    pin = None
                elif len(words) > 1 and words[1] == cell:
                    in_macro = False
            elif in_port and keyword == "LAYER":
                layer = words[1]
            elif in_port and keyword == "RECT":
                x_low, y_low, x_high, y_high = map(float, words[1:5])
                pins[pin].setdefault(layer, []).append((x_low, y_low, x_high, y_high))
            elif in_port:
                raise ValueError(f"{path}:{number}: unparsed statement in the port of {pin}: {line.strip()}")
    if size is None:
        raise ValueError(f"{path} has no macro {cell} with a size")
    return size, origin or (0.0, 0.0), pins, uses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--filled", nargs="*", default=[], help="cells that the GDS must hold with layout")
    args = parser.parse_args()

    try:
        layers = read_layer_map(args.tech)
        size, origin, pins, uses = read_lef(args.lef, args.cell)
    except (OSError, ValueError) as error:
        print(f"pins: {args.cell}: {error}")
        return 1
    if not pins:
        print(f"pins: {args.cell}: {args.lef} has no pin")
        return 1

    layout = db.Layout()
    layout.read(args.gds)
    if not layout.has_cell(args.cell):
        print(f"pins: {args.cell}: {args.gds} has no cell {args.cell}")
        return 1
    top = layout.cell(args.cell)
    units = round(1.0 / layout.dbu)
    misses = []

    # merged blocks, and the cells that have no layout of their own
    for name in args.filled:
        if not layout.has_cell(name) or layout.cell(name).is_empty():
            misses.append(f"the GDS holds no layout of {name}")
    bare = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty())
    if bare:
        print(f"pins: {args.cell} cells without layout: {' '.join(bare)}")

    # outline
    outline_layer = layout.find_layer(*layers["DIEAREA"])
    outline = db.Region(top.shapes(outline_layer)) if outline_layer is not None else db.Region()
    expected = db.Box(round(-origin[0] * units), round(-origin[1] * units),
                      round((size[0] - origin[0]) * units), round((size[1] - origin[1]) * units))
    if outline.is_empty():
        misses.append("the GDS has no outline")
    elif outline.bbox() != expected:
        misses.append(f"outline {outline.bbox().to_dtype(layout.dbu)} in the GDS, {size[0]} by {size[1]} um in the LEF")

    # every LEF pin shape is exactly the GDS pin shapes that it touches, and its label lies on it
    by_layer = {}
    for pin, shapes in pins.items():
        for layer, boxes in shapes.items():
            region = db.Region()
            for x_low, y_low, x_high, y_high in boxes:
                region.insert(db.Box(round((x_low - origin[0]) * units), round((y_low - origin[1]) * units),
                                     round((x_high - origin[0]) * units), round((y_high - origin[1]) * units)))
            by_layer.setdefault(layer, {})[pin] = region.merged()

    # signal pins on the edges, and both supplies present
    edge = db.Region(expected) - db.Region(expected.enlarged(-1, -1))
    for pin, shapes in sorted(pins.items()):
        if uses.get(pin) in ("POWER", "GROUND"):
            continue
        if all(by_layer[layer][pin].interacting(edge).is_empty() for layer in shapes):
            misses.append(f"signal pin {pin} does not reach the edge of the block")
    for use in ("POWER", "GROUND"):
        if use not in uses.values():
            misses.append(f"the LEF has no {use.lower()} pin")

    compared = 0
    for layer, regions in sorted(by_layer.items()):
        if f"{layer}.PIN" not in layers or f"{layer}.LABEL" not in layers:
            misses.append(f"the layer map has no pin or label layer for {layer}")
            continue
        pin_index = layout.find_layer(*layers[f"{layer}.PIN"])
        label_index = layout.find_layer(*layers[f"{layer}.LABEL"])
        drawn = db.Region(top.shapes(pin_index)).merged() if pin_index is not None else db.Region()
        labels = {}
        if label_index is not None:
            for shape in top.shapes(label_index).each():
                if shape.is_text():
                    labels.setdefault(shape.text_string, []).append(shape.text_pos)
        claimed = db.Region()
        for pin, region in sorted(regions.items()):
            compared += 1
            touched = drawn.interacting(region)
            if not (touched ^ region).is_empty():
                misses.append(f"{pin} on {layer}: LEF {region.bbox().to_dtype(layout.dbu)}, "
                              f"GDS {touched.bbox().to_dtype(layout.dbu) if not touched.is_empty() else 'nothing'}")
            spots = labels.pop(pin, [])
            if not spots:
                misses.append(f"{pin} on {layer} has no label in the GDS")
            for spot in spots:
                if not region.interacting(db.Region(db.Box(spot, spot).enlarged(1, 1))).count():
                    misses.append(f"{pin} label at {spot.to_dtype(layout.dbu)} is off its LEF shape on {layer}")
            claimed += region
        stray = drawn - claimed
        if not stray.is_empty():
            misses.append(f"{stray.count()} pin shapes on {layer} in the GDS belong to no LEF pin, "
                          f"such as {next(stray.each()).bbox().to_dtype(layout.dbu)}")
        for name in sorted(labels)[:5]:
            misses.append(f"label {name} on {layer} in the GDS names no LEF pin on that layer")

    # pin layers of the GDS that the LEF does not use
    for name, (layer, datatype) in layers.items():
        if name.endswith(".PIN") and name[:-4] not in by_layer:
            index = layout.find_layer(layer, datatype)
            if index is not None and not top.shapes(index).is_empty():
                misses.append(f"the GDS has pin shapes on {name[:-4]}, where the LEF has none")

    print(f"pins: {args.cell} {size[0]} by {size[1]} um, {len(pins)} pins compared on {len(by_layer)} layers")
    if misses:
        for miss in misses[:30]:
            print(f"pins: {args.cell} miss: {miss}")
        print(f"pins: {args.cell} fails, {len(misses)} misses")
        return 1
    print(f"pins: {args.cell} passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
