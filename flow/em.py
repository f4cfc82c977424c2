#!/usr/bin/env python3
"""Current density of a level's supply grid, from the sign-off's drop analysis, and of its core clock trunks, from
the switched capacitance downstream of each wire, against the current limits of the kit's technology LEF."""
import argparse
import csv
import gzip
import math
import re
import sys
from collections import defaultdict, deque

FREQUENCY = 1.0e9
GRID_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as stream:
                return stream.read()
        with open(path) as stream:
            return stream.read()
    except (OSError, EOFError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read {path}: {error}")


def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        raise Unreadable(f"{where}: {text!r} is not a number")
    if not math.isfinite(value):
        raise Unreadable(f"{where}: {text!r} is not a finite number")
    return value


# technology LEF: layers, their default widths, fixed vias and any current density rules
def read_tech(path):
    text = read_text(path)
    layers, order, limits, vias = {}, [], {}, {}
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1\b", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"^\s*TYPE (\w+)", body, re.M)
        width = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
        layers[name] = {"type": kind.group(1) if kind else "", "width": float(width.group(1)) if width else None}
        order.append(name)
        rules = re.findall(r"^\s*((?:AC|DC)CURRENTDENSITY\b.*?;(?:\s*(?:FREQUENCY|WIDTH|CUTAREA|TABLEENTRIES)\b.*?;)*)",
                           body, re.M | re.S)
        if rules:
            limits[name] = [" ".join(rule.split()) for rule in rules]
    for match in re.finditer(r"^VIA (\S+).*?\n(.*?)^END \1\b", text, re.M | re.S):
        vias[match.group(1)] = via_rects(match.group(2), 1.0)
    if not layers:
        raise Unreadable(f"{path} has no LAYER")
    return layers, order, limits, vias


def via_rects(body, scale):
    rects = defaultdict(list)
    layer = None
    for line in body.split(";"):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer:
            x1, y1, x2, y2 = (float(value) * scale for value in words[1:5])
            rects[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return rects


# A layer's rule is one value or a table by FREQUENCY (MHz) and WIDTH (um), read at the core clock's rate and the
# wire's width, all in mA per um of width.
def limit_for(rules, kind, width):
    for rule in rules:
        words = rule.replace(";", " ; ").split()
        if tuple(words[:2]) != kind:
            continue
        if re.fullmatch(r"[\d.eE+-]+", words[2]):
            return number(words[2], rule)
        lists, key = {}, None
        for word in words[2:]:
            if word in ("FREQUENCY", "WIDTH", "CUTAREA", "TABLEENTRIES"):
                key = word
                lists[key] = []
            elif word == ";":
                key = None
            elif key:
                lists[key].append(number(word, rule))
        values = lists.get("TABLEENTRIES", [])
        rates = [rate * 1e6 for rate in lists.get("FREQUENCY", [])] or [0.0]
        widths = lists.get("WIDTH", []) or [0.0]
        if not values or len(values) != len(rates) * len(widths):
            raise Unreadable(f"the rule {rule} has {len(values)} entries for {len(rates)} rates and {len(widths)} widths")
        row = max([i for i, rate in enumerate(rates) if FREQUENCY >= rate] or [0])
        column = max([i for i, bound in enumerate(widths) if width >= bound] or [0])
        return values[row * len(widths) + column]
    return None


# cell and macro LEFs: size and pin shapes
def read_cells(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1\b", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS (\w+)", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\b", body, re.M | re.S):
                shapes = []
                for port in re.finditer(r"PORT(.*?)END", pin.group(2), re.S):
                    for layer, rects in via_rects(port.group(1).replace("POLYGON", "RECT"), 1.0).items():
                        shapes.extend((layer, rect) for rect in rects)
                pins[pin.group(1)] = shapes
            cells[match.group(1)] = {"size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                                     "pins": pins, "block": bool(kind and kind.group(1) == "BLOCK")}
    return cells


def place(rect, origin, orient, size):
    x1, y1, x2, y2 = rect
    width, height = size
    corners = []
    for x, y in ((x1, y1), (x2, y2)):
        if orient == "N":
            point = (x, y)
        elif orient == "S":
            point = (width - x, height - y)
        elif orient == "FN":
            point = (width - x, y)
        elif orient == "FS":
            point = (x, height - y)
        elif orient == "E":
            point = (y, width - x)
        elif orient == "W":
            point = (height - y, x)
        elif orient == "FE":
            point = (y, x)
        else:
            point = (height - y, width - x)
        corners.append((origin[0] + point[0], origin[1] + point[1]))
    (a, b), (c, d) = corners
    return (min(a, c), min(b, d), max(a, c), max(b, d))


# Liberty at the analysis corner: supply, pin capacitance, direction, kind and output transition tables
def block_after(text, start):
    depth, index = 0, text.index("{", start)
    for position in range(index, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[index + 1:position]
    raise Unreadable("a Liberty group is not closed")


def groups(body, kind):
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % kind, body):
        yield match.group(1), block_after(body, match.start())


def read_liberty(paths, wanted):
    voltage, cells, units = None, {}, None
    for path in paths:
        text = read_text(path)
        found = re.search(r"\bnom_voltage\s*:\s*([\d.]+)", text)
        if found and voltage is None:
            voltage = float(found.group(1))
        load = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        time = re.search(r"time_unit\s*:\s*\"?([\d.]+)(\w+)\"?", text)
        scale_cap = {"ff": 1e-15, "pf": 1e-12}[load.group(2).lower()] * float(load.group(1)) if load else 1e-15
        scale_time = {"ps": 1e-12, "ns": 1e-9}[time.group(2).lower()] * float(time.group(1)) if time else 1e-12
        units = units or (scale_cap, scale_time)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = block_after(text, match.start())
            pins = {}
            for pin_name, pin_body in list(groups(body, "pin")) + list(groups(body, "bus")):
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
                capacitance = re.search(r"^\s*capacitance\s*:\s*([\d.eE+-]+)", pin_body, re.M)
                tables = []
                for _, table in groups(pin_body, "rise_transition"):
                    index_2 = re.search(r"index_2\s*\(\s*\"([^\"]+)\"", table)
                    values = re.search(r"values\s*\((.*?)\)\s*;", table, re.S)
                    if index_2 and values:
                        rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", values.group(1))]
                        loads = [float(value) * scale_cap for value in index_2.group(1).split(",")]
                        tables.append((loads, [value * scale_time for value in rows[0]]))
                pins[pin_name] = {"direction": direction.group(1) if direction else "",
                                  "capacitance": float(capacitance.group(1)) * scale_cap if capacitance else 0.0,
                                  "transition": tables}
            sequential = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body)) or "memory" in body
            gate = "clock_gating_integrated_cell" in body
            cells[name] = {"pins": pins, "sequential": sequential and not gate, "gate": gate}
    if voltage is None:
        raise Unreadable("no nom_voltage in the Liberty files")
    return voltage, cells


def transition(pin, load):
    best = None
    for loads, values in pin["transition"]:
        if load <= loads[0]:
            value = values[0]
        elif load >= loads[-1]:
            value = values[-1]
        else:
            i = next(i for i in range(1, len(loads)) if loads[i] >= load)
            value = values[i - 1] + (values[i] - values[i - 1]) * (load - loads[i - 1]) / (loads[i] - loads[i - 1])
        best = value if best is None else min(best, value)
    return best


# DEF: components, pins, vias, rules and the wires of supply and clock nets
WIRE = re.compile(r"(?:ROUTED|NEW|FIXED|COVER) (\w+)(?: (\d+))?((?: \+ \w+ \w+)*)(?: TAPER| TAPERRULE \S+)?"
                  r"((?: \( [^)]*\))+)(?: (\w+)(?: DO (\d+) BY (\d+) STEP (-?\d+) (-?\d+))?)?")


def section(text, name):
    start = re.search(r"^%s \d+ ;" % name, text, re.M)
    if not start:
        return ""
    end = text.index(f"\nEND {name}", start.end())
    return text[start.end():end]


class Design:
    def __init__(self, path):
        self.path = path
        text = read_text(path)
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if not units or "\nEND DESIGN" not in text:
            raise Unreadable(f"{path} is not a whole DEF")
        self.units = int(units.group(1))
        self.components = {}
        for match in re.finditer(r"^\s*- (\S+) (\S+)(?: \+ \w+ \w+)* \+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)",
                                 section(text, "COMPONENTS"), re.M):
            self.components[match.group(1).replace("\\", "")] = (match.group(2), (int(match.group(3)) / self.units, int(match.group(4)) / self.units),
                                               match.group(5))
        self.ports = {}
        for block in section(text, "PINS").split("\n    - ")[1:]:
            name = block.split()[0]
            layer = re.search(r"\+ LAYER (\w+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", block)
            if layer and placed:
                rect = tuple(int(value) / self.units for value in layer.groups()[1:])
                origin = (int(placed.group(1)) / self.units, int(placed.group(2)) / self.units)
                self.ports[name] = (layer.group(1), place(rect, origin, placed.group(3), (0, 0)))
        self.vias = {}
        for block in section(text, "VIAS").split("\n    - ")[1:]:
            name = block.split()[0]
            self.vias[name] = self.generated_via(block)
        self.rules = {}
        for block in section(text, "NONDEFAULTRULES").split("\n    - ")[1:]:
            self.rules[block.split()[0]] = {layer: int(width) / self.units
                                            for layer, width in re.findall(r"\+ LAYER (\w+) WIDTH (\d+)", block)}
        self.nets = {}
        for part in ("NETS", "SPECIALNETS"):
            for block in section(text, part).split("\n    - ")[1:]:
                name = block.split()[0]
                self.nets.setdefault(name, []).append((part, block))

    def generated_via(self, block):
        rects = defaultdict(list)
        for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
            rects[layer].append(tuple(int(value) / self.units for value in (x1, y1, x2, y2)))
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+)\s+\+ LAYERS (\w+) (\w+) (\w+)\s+\+ CUTSPACING (\d+) (\d+)\s+"
                         r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)(?:\s+\+ ROWCOL (\d+) (\d+))?", block)
        if rule:
            cut_x, cut_y, bottom, cut, top, space_x, space_y, bx, by, tx, ty = rule.groups()[:11]
            rows, columns = int(rule.group(12) or 1), int(rule.group(13) or 1)
            width = (columns * int(cut_x) + (columns - 1) * int(space_x)) / self.units
            height = (rows * int(cut_y) + (rows - 1) * int(space_y)) / self.units
            for layer, ex, ey in ((bottom, bx, by), (top, tx, ty)):
                ex, ey = int(ex) / self.units, int(ey) / self.units
                rects[layer].append((-width / 2 - ex, -height / 2 - ey, width / 2 + ex, height / 2 + ey))
            rects[cut].append((-width / 2, -height / 2, width / 2, height / 2))
        return rects

    def connections(self, name):
        pins = []
        for _, block in self.nets.get(name, []):
            head = block.split("+", 1)[0]
            pins.extend(re.findall(r"\( (\S+) (\S+) \)", head))
        return pins

    def wires(self, name, tech_vias):
        """Centre lines (layer, width or None, x1, y1, x2, y2, shape) and via points (x, y, via, {layer: rects})."""
        lines, points = [], []
        for _, block in self.nets.get(name, []):
            for match in WIRE.finditer(block.replace("\n", " ")):
                layer, width, options, coords, via, columns, rows, step_x, step_y = match.groups()
                width = int(width) / self.units if width else None
                shape = re.search(r"\+ SHAPE (\w+)", options)
                shape = shape.group(1).lower() if shape else "wire"
                # the router's pin patches are left out: they carry no more current than the wire they end
                if via == "RECT":
                    continue
                xy = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", coords)
                previous = None
                for x, y in xy:
                    if x == "*" and previous is None or y == "*" and previous is None:
                        raise Unreadable(f"{self.path}: net {name} has a wire that starts with *")
                    point = (previous[0] if x == "*" else int(x) / self.units, previous[1] if y == "*" else int(y) / self.units)
                    if previous is not None and point != previous:
                        lines.append((layer, width, *previous, *point, shape))
                    previous = point
                if via and previous is not None:
                    rects = self.vias.get(via) or tech_vias.get(via)
                    if rects is None:
                        raise Unreadable(f"{self.path}: net {name} uses the via {via}, which neither the DEF nor the LEF defines")
                    for i in range(int(columns or 1)):
                        for j in range(int(rows or 1)):
                            points.append((previous[0] + i * int(step_x or 0) / self.units,
                                           previous[1] + j * int(step_y or 0) / self.units, via, rects))
        return lines, points


# supply grid
class ShapeIndex:
    STEP = 2.0

    def __init__(self):
        self.cells = defaultdict(list)

    def add(self, layer, rect, kind):
        rect = (*rect, kind)
        for i in range(int(rect[0] // self.STEP), int(rect[2] // self.STEP) + 1):
            for j in range(int(rect[1] // self.STEP), int(rect[3] // self.STEP) + 1):
                self.cells[(layer, i, j)].append(rect)

    def containing(self, layer, x, y, tolerance=0.002):
        for rect in self.cells.get((layer, int(x // self.STEP), int(y // self.STEP)), ()):
            if rect[0] - tolerance <= x <= rect[2] + tolerance and rect[1] - tolerance <= y <= rect[3] + tolerance:
                yield rect


def grid_shapes(design, net, tech_vias, cells, layers):
    index = ShapeIndex()
    lines, points = design.wires(net, tech_vias)
    for layer, width, x1, y1, x2, y2, shape in lines:
        half = (width if width is not None else layers.get(layer, {}).get("width") or 0.0) / 2
        index.add(layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half), shape)
    for x, y, _, rects in points:
        for layer, boxes in rects.items():
            for box in boxes:
                index.add(layer, (x + box[0], y + box[1], x + box[2], y + box[3]), "via")
    # supply pins of placed macros, which the analysis joins to the grid
    for master, origin, orient in design.components.values():
        cell = cells.get(master)
        if not cell or not cell["block"] or net not in cell["pins"]:
            continue
        for layer, rect in cell["pins"][net]:
            index.add(layer, place(rect, origin, orient, cell["size"]), f"pin of {master}")
    return index


def read_currents(path):
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    rows = []
    with stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or any(column not in header for column in GRID_COLUMNS):
            raise Unreadable(f"{path}: the header {header} lacks one of {', '.join(GRID_COLUMNS)}")
        where = {column: header.index(column) for column in GRID_COLUMNS}
        for line, row in enumerate(reader, start=2):
            if len(row) != len(header):
                raise Unreadable(f"{path} line {line}: {len(row)} fields where the header has {len(header)}")
            rows.append((row[where["Node0 Layer"]], number(row[where["Node0 X location"]], f"{path} line {line}"),
                         number(row[where["Node0 Y location"]], f"{path} line {line}"), row[where["Node1 Layer"]],
                         number(row[where["Node1 X location"]], f"{path} line {line}"),
                         number(row[where["Node1 Y location"]], f"{path} line {line}"),
                         abs(number(row[where["Current"]], f"{path} line {line}"))))
    if not rows:
        raise Unreadable(f"{path} holds no segment")
    return rows


def grid_density(rows, index):
    worst, unmatched, vias = {}, defaultdict(int), {}
    for layer0, x0, y0, layer1, x1, y1, current in rows:
        if layer0 != layer1:
            cut = tuple(sorted((layer0, layer1)))
            if cut not in vias or current > vias[cut][0]:
                vias[cut] = (current, x0, y0)
            continue
        horizontal = abs(y1 - y0) < abs(x1 - x0)
        middle = ((x0 + x1) / 2, (y0 + y1) / 2)
        # the width across the segment of a shape that holds both of its ends, or of two abutting shapes
        # of the same width (a macro's pin drawn in pieces)
        across = (lambda rect: (round(rect[1], 3), round(rect[3], 3), rect[4])) if horizontal else \
            (lambda rect: (round(rect[0], 3), round(rect[2], 3), rect[4]))
        ends = [{across(rect) for rect in index.containing(layer0, x, y)} for x, y in ((x0, y0), (x1, y1))]
        shapes = sorted(((high - low, kind != "via", kind) for low, high, kind in ends[0] & ends[1]), reverse=True)
        if not shapes:
            unmatched[layer0] += 1
            continue
        width, _, kind = shapes[0]
        density = current / width
        if layer0 not in worst or density > worst[layer0]["density"]:
            worst[layer0] = {"density": density, "current": current, "width": width, "at": middle, "shape": kind}
    return worst, unmatched, vias


# clock trunks
def clock_network(design, liberty, cells, root_port):
    """Every net from the root port through buffers, inverters, gates and muxes, each with its driver."""
    net_of = {}
    for name in design.nets:
        for inst, pin in design.connections(name):
            net_of[(inst, pin)] = name
    start = net_of.get(("PIN", root_port))
    if start is None:
        raise Unreadable(f"{design.path}: no net on the port {root_port}")
    nets, queue, drivers = [], deque([start]), {start: ("PIN", root_port)}
    while queue:
        net = queue.popleft()
        nets.append(net)
        for inst, pin in design.connections(net):
            if inst == "PIN" or (inst, pin) == drivers[net]:
                continue
            master = design.components[inst.replace("\\", "")][0]
            cell = liberty.get(master)
            if not cell or cell["sequential"] or cells.get(master, {}).get("block"):
                continue
            if cell["pins"].get(pin, {}).get("direction") != "input":
                continue
            for out, info in cell["pins"].items():
                if info["direction"] != "output":
                    continue
                target = net_of.get((inst, out))
                if target and target not in drivers:
                    drivers[target] = (inst, out)
                    queue.append(target)
    return nets, drivers


def wanted_masters(design):
    return {master for master, _, _ in design.components.values()}


def spef_caps(path, names):
    text = read_text(path)
    if "*D_NET" not in text or not text.rstrip().endswith("*END"):
        raise Unreadable(f"{path} is not a whole SPEF")
    unit = re.search(r"^\*C_UNIT ([\d.]+) (\w+)", text, re.M)
    scale = float(unit.group(1)) * {"PF": 1e-12, "FF": 1e-15}[unit.group(2).upper()]
    mapping = {}
    mapped = re.search(r"^\*NAME_MAP\s*\n(.*?)^\*(?:PORTS|D_NET|POWER_NETS|GROUND_NETS)", text, re.M | re.S)
    if mapped:
        for key, name in re.findall(r"^(\*\d+) (\S+)", mapped.group(1), re.M):
            mapping[key] = name
    caps = {}
    for key, total in re.findall(r"^\*D_NET (\S+) ([\d.eE+-]+)", text, re.M):
        name = mapping.get(key, key).replace("\\", "")
        if name in names:
            caps[name] = float(total) * scale
    return caps


def pin_shapes(design, cells, inst, pin):
    if inst == "PIN":
        if pin not in design.ports:
            return []
        return [design.ports[pin]]
    master, origin, orient = design.components[inst.replace("\\", "")]
    cell = cells.get(master)
    if not cell or pin not in cell["pins"]:
        return []
    return [(layer, place(rect, origin, orient, cell["size"])) for layer, rect in cell["pins"][pin]]


def net_tree(design, net, tech, cells, liberty, wire_cap, driver):
    layers, order, _, tech_vias = tech
    lines, points = design.wires(net, tech_vias)
    if not lines:
        raise Unreadable(f"{design.path}: clock net {net} has no routed wire")
    rule = None
    for _, block in design.nets[net]:
        found = re.search(r"\+ NONDEFAULTRULE (\S+)", block)
        rule = rule or (found.group(1) if found else None)
    widths = design.rules.get(rule, {})

    # nodes are (layer, x, y); wires join nodes on a layer, vias join the layers of their shapes at a point
    adjacency = defaultdict(list)
    edges = []
    length = 0.0
    for layer, width, x1, y1, x2, y2, _ in lines:
        width = width if width is not None else widths.get(layer) or layers[layer]["width"]
        span = abs(x2 - x1) + abs(y2 - y1)
        edges.append({"layer": layer, "width": width, "length": span, "ends": ((layer, x1, y1), (layer, x2, y2))})
        length += span
    # a point that lies inside another wire of its layer splits that wire
    by_layer = defaultdict(set)
    for edge in edges:
        for node in edge["ends"]:
            by_layer[node[0]].add(node[1:])
    for x, y, _, rects in points:
        metals = sorted((layer for layer in rects if layers.get(layer, {}).get("type") == "ROUTING"), key=order.index)
        for layer in metals:
            by_layer[layer].add((x, y))
    pieces = []
    for edge in edges:
        (layer, x1, y1), (_, x2, y2) = edge["ends"]
        inner = sorted((p for p in by_layer[layer] if p not in ((x1, y1), (x2, y2)) and
                        min(x1, x2) <= p[0] <= max(x1, x2) and min(y1, y2) <= p[1] <= max(y1, y2) and
                        (p[0] == x1 == x2 or p[1] == y1 == y2)), key=lambda p: abs(p[0] - x1) + abs(p[1] - y1))
        chain = [(x1, y1)] + inner + [(x2, y2)]
        for a, b in zip(chain, chain[1:]):
            pieces.append({"layer": layer, "width": edge["width"], "length": abs(b[0] - a[0]) + abs(b[1] - a[1]),
                           "ends": ((layer, *a), (layer, *b)), "kind": "wire"})
    for x, y, via, rects in points:
        metals = sorted((layer for layer in rects if layers.get(layer, {}).get("type") == "ROUTING"), key=order.index)
        cuts = [layer for layer in rects if layers.get(layer, {}).get("type") == "CUT"]
        for low, high in zip(metals, metals[1:]):
            pieces.append({"layer": cuts[0] if cuts else via, "width": None, "length": 0.0, "cuts": sum(len(rects[c]) for c in cuts) or 1,
                           "ends": ((low, x, y), (high, x, y)), "kind": "via"})
    for index, piece in enumerate(pieces):
        for node in piece["ends"]:
            adjacency[node].append(index)

    # each pin joins the nodes that lie on its shapes
    nodes_by_layer = defaultdict(list)
    for node in adjacency:
        nodes_by_layer[node[0]].append(node)
    pin_node = {}
    loads = {}
    for inst, pin in design.connections(net):
        shapes = pin_shapes(design, cells, inst, pin)
        hits = [node for layer, rect in shapes for node in nodes_by_layer[layer]
                if rect[0] - 0.001 <= node[1] <= rect[2] + 0.001 and rect[1] - 0.001 <= node[2] <= rect[3] + 0.001]
        if not hits:
            raise Unreadable(f"{design.path}: no wire of {net} reaches {inst}/{pin}")
        pin_node[(inst, pin)] = hits[0]
        if (inst, pin) != driver:
            master = design.components[inst.replace("\\", "")][0] if inst != "PIN" else None
            loads[(inst, pin)] = liberty.get(master, {}).get("pins", {}).get(pin, {}).get("capacitance", 0.0) if master else 0.0
    if driver not in pin_node:
        raise Unreadable(f"{design.path}: the driver of {net} is not on its wires")

    # downstream capacitance of every piece, the wire's share by length
    per_length = wire_cap / length if length else 0.0
    root = pin_node[driver]
    parent, order_seen, seen = {root: None}, [root], {root}
    queue = deque([root])
    while queue:
        node = queue.popleft()
        for index in adjacency[node]:
            piece = pieces[index]
            other = piece["ends"][1] if piece["ends"][0] == node else piece["ends"][0]
            if other in seen:
                continue
            seen.add(other)
            parent[other] = index
            order_seen.append(other)
            queue.append(other)
    below = defaultdict(float)
    for key, node in pin_node.items():
        if key in loads:
            below[node] += loads[key]
    for node in reversed(order_seen):
        index = parent[node]
        if index is None:
            continue
        piece = pieces[index]
        piece["downstream"] = below[node] + per_length * piece["length"]
        up = piece["ends"][0] if piece["ends"][1] == node else piece["ends"][1]
        below[up] += piece["downstream"]
    unreached = [key for key, node in pin_node.items() if node not in seen]
    if unreached:
        raise Unreadable(f"{design.path}: {net} does not join {unreached[0][0]}/{unreached[0][1]} to its driver")
    total = sum(loads.values()) + wire_cap
    return [piece for piece in pieces if "downstream" in piece], total


def table(title, rows, columns):
    print(title)
    widths = [max(len(column), *(len(row[i]) for row in rows)) for i, column in enumerate(columns)] if rows else [len(c) for c in columns]
    print("  " + "  ".join(column.ljust(width) for column, width in zip(columns, widths)))
    for row in rows:
        print("  " + "  ".join(value.ljust(width) for value, width in zip(row, widths)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--ir", required=True, help="the sign-off's ir folder, with NET.current.csv")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--kit-netlist", required=True, help="the kit's extracted cell netlist, which gives metal thickness")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--spine", default=r"^core_(trunk_\d+|lanes|upper_lanes|lower_lanes|lanes_\d+_\d+)$")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        tech = read_tech(args.tech_lef)
        layers, order, limits, tech_vias = tech
        thickness = {}
        for layer, value in re.findall(r"\$layer=(M\d+) \$thickness=([\d.eE+-]+)", read_text(args.kit_netlist)):
            thickness.setdefault(layer, set()).add(float(value) * 1e6)
        thickness = {layer: max(values) for layer, values in thickness.items() if len(values) == 1}
        cells = read_cells(args.lef)
        design = Design(args.def_path)
        voltage, liberty = read_liberty(args.liberty, wanted_masters(design))

        grid = {}
        for net in args.nets:
            rows = read_currents(f"{args.ir}/{net}.current.csv")
            index = grid_shapes(design, net, tech_vias, cells, layers)
            grid[net] = grid_density(rows, index) + (len(rows),)

        nets, drivers = clock_network(design, liberty, cells, args.clock)

        # the spine, as its routing script names it: its buffers' outputs, the first buffer's input and the port
        spine = {net for net, (inst, _) in drivers.items() if re.match(args.spine, inst)}
        spine |= {net for net in nets if any(re.match(args.spine, inst) and inst.endswith("trunk_0") and pin == "A"
                                             for inst, pin in design.connections(net))}
        if spine:
            spine.add(nets[0])

        # and every net of the tree that feeds only the tree's own buffers, inverters and gates
        trunks = []
        for net in nets:
            sinks = [inst for inst, pin in design.connections(net) if (inst, pin) != drivers[net] and inst != "PIN"]
            masters = [design.components[inst.replace("\\", "")][0] for inst in sinks]
            tree_only = all(master in liberty and not liberty[master]["sequential"] and not cells.get(master, {}).get("block")
                            for master in masters)
            if net in spine or (sinks and tree_only):
                trunks.append(net)
        caps = spef_caps(args.spef, {net.replace("\\", "") for net in trunks})
        missing = [net for net in trunks if net.replace("\\", "") not in caps]
        if missing:
            raise Unreadable(f"{args.spef} has no parasitics for {', '.join(missing[:3])}")

        clock_worst, via_worst, edges, rows_out = {}, {}, {}, []
        for net in trunks:
            driver = drivers[net]
            pieces, total = net_tree(design, net, tech, cells, liberty, caps[net.replace("\\", "")], driver)
            if driver[0] != "PIN":
                master = design.components[driver[0].replace("\\", "")][0]
                edges[net] = transition(liberty[master]["pins"][driver[1]], total)
            rows_out.append((net, pieces, total))
        fastest = min(value for value in edges.values() if value)
        for net, pieces, total in rows_out:
            edge = edges.get(net) or fastest
            for piece in pieces:
                charge = piece["downstream"] * voltage
                average = charge * FREQUENCY
                rms = charge * math.sqrt(2 * FREQUENCY / edge)
                if piece["kind"] == "via":
                    per_cut = rms / piece["cuts"]
                    if piece["layer"] not in via_worst or per_cut > via_worst[piece["layer"]][1]:
                        via_worst[piece["layer"]] = (average / piece["cuts"], per_cut, net)
                    continue
                key = piece["layer"]
                if key not in clock_worst or rms / piece["width"] > clock_worst[key]["rms"] / clock_worst[key]["width"]:
                    clock_worst[key] = {"average": average, "rms": rms, "width": piece["width"], "net": net, "edge": edge,
                                        "load": piece["downstream"]}
    except Unreadable as error:
        print(f"em: {args.level} cannot run: {error}")
        sys.exit(2)

    # report
    out = []
    for net in args.nets:
        worst, unmatched, vias, count = grid[net]
        rows = []
        for layer in sorted(worst, key=order.index):
            entry = worst[layer]
            area = f"{entry['current'] / (entry['width'] * thickness[layer]) * 1e3:.3f}" if layer in thickness else "-"
            rows.append([layer, entry["shape"], f"{entry['width']:.3f}", f"{entry['current'] * 1e6:.2f}", f"{entry['density'] * 1e3:.4f}",
                         area, f"({entry['at'][0]:.2f}, {entry['at'][1]:.2f})"])
        for cut in sorted(vias, key=lambda cut: order.index(cut[0])):
            current, x, y = vias[cut]
            rows.append([f"{cut[0]}-{cut[1]}", "via", "-", f"{current * 1e6:.2f}", "-", "-", f"({x:.2f}, {y:.2f})"])
        table(f"em: {args.level} {net}, {count} segments of the drop analysis", rows,
              ["layer", "shape", "width um", "worst uA", "mA/um", "mA/um2", "at"])
        if unmatched:
            print(f"em: {args.level} {net} segments on no wire of the DEF, left out: "
                  + ", ".join(f"{layer} {n}" for layer, n in sorted(unmatched.items())))
            if sum(unmatched.values()) > 0.01 * count:
                print(f"em: {args.level} cannot run: over 1% of the {net} segments lie on no wire of the DEF")
                sys.exit(2)
        out.extend([net, layer, worst[layer]["width"], worst[layer]["current"], worst[layer]["density"]] for layer in worst)

    rows = []
    for layer in sorted(clock_worst, key=order.index):
        entry = clock_worst[layer]
        area = f"{entry['rms'] / (entry['width'] * thickness[layer]) * 1e3:.3f}" if layer in thickness else "-"
        rows.append([layer, f"{entry['width']:.3f}", f"{entry['load'] * 1e15:.1f}", f"{entry['edge'] * 1e12:.1f}",
                     f"{entry['average'] * 1e6:.2f}", f"{entry['rms'] * 1e6:.2f}",
                     f"{entry['average'] / entry['width'] * 1e3:.4f}", f"{entry['rms'] / entry['width'] * 1e3:.4f}", area, entry["net"]])
    for layer in sorted(via_worst, key=order.index):
        average, rms, net = via_worst[layer]
        rows.append([layer, "cut", "-", "-", f"{average * 1e6:.2f}", f"{rms * 1e6:.2f}", "-", "-", "-", net])
    table(f"em: {args.level} core clock trunks, {len(trunks)} nets ({len(spine)} of the spine), {voltage} V, "
          f"{FREQUENCY / 1e9:.1f} GHz", rows,
          ["layer", "width um", "load fF", "edge ps", "avg uA", "rms uA", "avg mA/um", "rms mA/um", "rms mA/um2", "net"])

    with open(args.report, "w") as report:
        writer = csv.writer(report)
        writer.writerow(["level", "kind", "net", "layer", "width_um", "average_a", "rms_a", "average_ma_per_um", "rms_ma_per_um"])
        for net, layer, width, current, density in out:
            writer.writerow([args.level, "grid", net, layer, f"{width:.4f}", f"{current:.4e}", "", f"{density * 1e3:.5f}", ""])
        for layer, entry in clock_worst.items():
            writer.writerow([args.level, "clock", entry["net"], layer, f"{entry['width']:.4f}", f"{entry['average']:.4e}",
                             f"{entry['rms']:.4e}", f"{entry['average'] / entry['width'] * 1e3:.5f}",
                             f"{entry['rms'] / entry['width'] * 1e3:.5f}"])

    # judgement
    judged = [layer for layer in set(clock_worst) | {layer for g in grid.values() for layer in g[0]} if layer in limits]
    if not judged:
        print(f"em: {args.level} not judged: no limit in the kit (no DCCURRENTDENSITY or ACCURRENTDENSITY in {args.tech_lef})")
        sys.exit(1)
    failed = []
    for net in args.nets:
        for layer, entry in grid[net][0].items():
            bound = limit_for(limits.get(layer, []), ("DCCURRENTDENSITY", "AVERAGE"), entry["width"])
            if bound is None:
                failed.append(f"{net} {layer} has no DC limit")
            elif entry["density"] * 1e3 > bound:
                failed.append(f"{net} {layer} {entry['density'] * 1e3:.4f} mA/um over {bound}")
    for layer, entry in clock_worst.items():
        bound = limit_for(limits.get(layer, []), ("ACCURRENTDENSITY", "RMS"), entry["width"])
        if bound is None:
            failed.append(f"clock {layer} has no RMS limit")
        elif entry["rms"] / entry["width"] * 1e3 > bound:
            failed.append(f"clock {layer} {entry['rms'] / entry['width'] * 1e3:.4f} mA/um over {bound}")
    if failed:
        print(f"em: {args.level} failed: " + "; ".join(failed))
        sys.exit(1)
    print(f"em: {args.level} passed against the limits of {args.tech_lef}")


if __name__ == "__main__":
    main()
