#!/usr/bin/env python3
"""Grid electromigration: every supply segment and via against the technology LEF's DC current limit."""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path


class CheckError(Exception):
    pass


BUCKET_UM = 20.0


# LEF

def lef_statements(text):
    text = re.sub(r"#[^\n]*", "", text)
    return [statement.split() for statement in text.split(";")]


def read_lefs(paths):
    """Layers in order with their type and current limit, fixed vias, and macros with their supply pins."""
    layers, order, vias, macros = {}, [], {}, {}
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"missing LEF {path}")
        text = re.sub(r"#[^\n]*", "", Path(path).read_text())
        for block in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, flags=re.M | re.S):
            name, body = block.group(1), block.group(2)
            kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
            layer = {"type": kind.group(1) if kind else "", "limit": None}
            # The kit states one average figure a layer, which is all that this check reads.
            density = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
            if density:
                words = density.group(1).split()
                if len(words) != 1 or not re.fullmatch(r"[\d.]+", words[0]):
                    raise CheckError(f"{path}: the DCCURRENTDENSITY of {name} is a table, which this check does not read")
                layer["limit"] = float(words[0])
            if name not in layers:
                order.append(name)
            layers[name] = layer
        for block in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*$(.*?)^\s*END\s+\1\s*$", text, flags=re.M | re.S):
            shapes = []
            for layer_block in re.finditer(r"\bLAYER\s+(\S+)\s*;(.*?)(?=\bLAYER\b|\Z)", block.group(2), flags=re.S):
                for rect in re.finditer(r"\bRECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", layer_block.group(2)):
                    shapes.append((layer_block.group(1), tuple(float(value) for value in rect.groups())))
            vias[block.group(1)] = {"rects_um": shapes}
        for block in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, flags=re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", block.group(2))
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", block.group(2), flags=re.M | re.S):
                if not re.search(r"\bUSE\s+(POWER|GROUND)\s*;", pin.group(2)):
                    continue
                shapes = []
                for port in re.finditer(r"\bPORT\b(.*?)\bEND\b", pin.group(2), flags=re.S):
                    layer = None
                    for statement in lef_statements(port.group(1)):
                        if statement[:1] == ["LAYER"]:
                            layer = statement[1]
                        elif statement[:1] == ["RECT"]:
                            values = [float(value) for value in statement[1:] if value != "MASK"][-4:]
                            shapes.append((layer, tuple(values)))
                pins[pin.group(1)] = shapes
            if size:
                macros[block.group(1)] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins}
    metals = [name for name in order if layers[name]["type"] == "ROUTING"]
    if not metals:
        raise CheckError("no routing layer in the LEF files")
    return layers, order, vias, macros


def limit_ma(layer, extent):
    """Current limit in mA of a wire of this width in um, or of a via of this many cuts."""
    if layer["limit"] is None:
        return None
    return layer["limit"] * extent


# DEF

def def_tokens(text):
    return re.findall(r"\(|\)|;|[^\s();]+", text)


def section(text, name):
    match = re.search(rf"^\s*{name}\b[^;]*;(.*?)^\s*END\s+{name}\b", text, flags=re.M | re.S)
    return match.group(1) if match else ""


def read_points(tokens, index, last):
    """Points from tokens[index]: ( x y [ext] ) with * for a repeated coordinate."""
    points = []
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        values = tokens[index + 1:close]
        x = last[0] if values[0] == "*" else int(float(values[0]))
        y = last[1] if values[1] == "*" else int(float(values[1]))
        last = (x, y)
        points.append(last)
        index = close + 1
    return points, index


def via_shapes(name, text_vias, lef_vias, layers, units):
    """Cut count and metal boxes, relative to the via's origin, of a DEF or LEF via."""
    if name in text_vias:
        return text_vias[name]
    if name in lef_vias:
        shapes = [(layer, tuple(round(value * units) for value in rect)) for layer, rect in lef_vias[name]["rects_um"]]
        return via_from_rects(name, shapes, layers)
    raise CheckError(f"via {name} is defined in neither the DEF nor the LEF files")


def via_from_rects(name, shapes, layers):
    cuts = [shape for shape in shapes if layers.get(shape[0], {}).get("type") == "CUT"]
    metals = [shape for shape in shapes if layers.get(shape[0], {}).get("type") == "ROUTING"]
    cut_layers = {layer for layer, _ in cuts}
    metal_layers = sorted({layer for layer, _ in metals}, key=lambda layer: layers[layer]["index"])
    if len(cut_layers) != 1 or len(metal_layers) != 2:
        raise CheckError(f"via {name} does not join two metals through one cut layer")

    def union(layer):
        boxes = [box for on, box in metals if on == layer]
        return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))

    return {"cut": cut_layers.pop(), "cuts": len(cuts), "bottom": metal_layers[0], "top": metal_layers[1],
            "boxes": {metal_layers[0]: union(metal_layers[0]), metal_layers[1]: union(metal_layers[1])}}


def read_def_vias(text, layers):
    vias = {}
    for statement in section(text, "VIAS").split(";"):
        tokens = def_tokens(statement)
        if not tokens or tokens[0] != "-":
            continue
        name, options = tokens[1], {}
        index = 2
        rects = []
        while index < len(tokens):
            if tokens[index] == "+":
                key = tokens[index + 1]
                index += 2
                if key == "RECT":
                    layer = tokens[index]
                    points, index = read_points(tokens, index + 1, (0, 0))
                    if len(points) != 2:
                        raise CheckError(f"unread RECT in via {name}")
                    rects.append((layer, (min(points[0][0], points[1][0]), min(points[0][1], points[1][1]),
                                          max(points[0][0], points[1][0]), max(points[0][1], points[1][1]))))
                    continue
                values = []
                while index < len(tokens) and tokens[index] != "+":
                    values.append(tokens[index])
                    index += 1
                options[key] = values
            else:
                index += 1
        if "VIARULE" in options:
            if "PATTERN" in options:
                raise CheckError(f"via {name} has a cut PATTERN, which this check does not read")
            bottom, cut, top = options["LAYERS"]
            cut_width, cut_height = (int(value) for value in options["CUTSIZE"])
            space_x, space_y = (int(value) for value in options["CUTSPACING"])
            below_x, below_y, above_x, above_y = (int(value) for value in options["ENCLOSURE"])
            rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (int(value) for value in options.get("ORIGIN", ["0", "0"]))
            offset = [int(value) for value in options.get("OFFSET", ["0", "0", "0", "0"])]
            width = columns * cut_width + (columns - 1) * space_x
            height = rows * cut_height + (rows - 1) * space_y

            def box(enclose_x, enclose_y, shift_x, shift_y):
                return (origin_x + shift_x - width // 2 - enclose_x, origin_y + shift_y - height // 2 - enclose_y,
                        origin_x + shift_x + width // 2 + enclose_x, origin_y + shift_y + height // 2 + enclose_y)

            vias[name] = {"cut": cut, "cuts": rows * columns, "bottom": bottom, "top": top,
                          "boxes": {bottom: box(below_x, below_y, offset[0], offset[1]),
                                    top: box(above_x, above_y, offset[2], offset[3])}}
        elif rects:
            vias[name] = via_from_rects(name, rects, layers)
        else:
            raise CheckError(f"unread via definition {name}")
    return vias


ORIENTATIONS = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
}


def placed_box(box, origin, orientation, size):
    if orientation not in ORIENTATIONS:
        raise CheckError(f"orientation {orientation} is not read by this check")
    transform = ORIENTATIONS[orientation]
    first = transform(box[0], box[1], *size)
    second = transform(box[2], box[3], *size)
    return (origin[0] + min(first[0], second[0]), origin[1] + min(first[1], second[1]),
            origin[0] + max(first[0], second[0]), origin[1] + max(first[1], second[1]))


class Grid:
    """Supply shapes and placed vias of each net, indexed by place."""

    def __init__(self, def_path, lef_paths):
        self.layers, order, lef_vias, macros = read_lefs(lef_paths)
        for index, name in enumerate(order):
            self.layers[name]["index"] = index
        if not Path(def_path).is_file():
            raise CheckError(f"missing DEF {def_path}")
        text = Path(def_path).read_text()
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, flags=re.M)
        if not units:
            raise CheckError(f"{def_path} gives no UNITS DISTANCE MICRONS")
        self.units = int(units.group(1))
        self.bucket = round(BUCKET_UM * self.units)
        def_vias = read_def_vias(text, self.layers)
        self.shapes = defaultdict(lambda: defaultdict(list))
        self.vias = defaultdict(lambda: defaultdict(list))
        self.via_count = defaultdict(int)

        components = {}
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+[^;]*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                                 section(text, "COMPONENTS"), flags=re.M):
            if match.group(2) in macros:
                components[match.group(1)] = (match.group(2), (int(match.group(3)), int(match.group(4))), match.group(5))

        for statement in section(text, "SPECIALNETS").split(";"):
            tokens = def_tokens(statement)
            if len(tokens) < 2 or tokens[0] != "-":
                continue
            net = tokens[1]
            pins = self._read_net(net, tokens, def_vias, lef_vias)
            for instance, (master, origin, orientation) in components.items():
                for pin in pins.get("*", set()) | pins.get(instance, set()):
                    for layer, rect in macros[master]["pins"].get(pin, []):
                        box = tuple(round(value * self.units) for value in rect)
                        size = tuple(round(value * self.units) for value in macros[master]["size"])
                        self._add_shape(net, layer, placed_box(box, origin, orientation, size))

        for statement in section(text, "PINS").split(";"):
            tokens = def_tokens(statement)
            net = tokens[tokens.index("NET") + 1] if "NET" in tokens else None
            if net not in self.shapes:
                continue
            for port in " ".join(tokens).split("+ PORT"):
                words = port.split()
                placement = [i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
                if not placement:
                    continue
                at = placement[0]
                origin = (int(words[at + 2]), int(words[at + 3]))
                orientation = words[at + 5]
                for i, word in enumerate(words):
                    if word == "LAYER":
                        layer = words[i + 1]
                        values = [int(value) for value in words[i + 2:i + 12] if re.fullmatch(r"-?\d+", value)][:4]
                        box = (min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3]))
                        turned = {"N": box, "S": (-box[2], -box[3], -box[0], -box[1]),
                                  "FN": (-box[2], box[1], -box[0], box[3]), "FS": (box[0], -box[3], box[2], -box[1])}
                        if orientation not in turned:
                            raise CheckError(f"pin orientation {orientation} is not read by this check")
                        shifted = turned[orientation]
                        self._add_shape(net, layer, (shifted[0] + origin[0], shifted[1] + origin[1],
                                                     shifted[2] + origin[0], shifted[3] + origin[1]))

    def _buckets(self, box):
        for bx in range(box[0] // self.bucket, box[2] // self.bucket + 1):
            for by in range(box[1] // self.bucket, box[3] // self.bucket + 1):
                yield bx, by

    def _add_shape(self, net, layer, box):
        for key in self._buckets(box):
            self.shapes[net][(layer, key)].append(box)

    def _add_via(self, net, name, via, point):
        boxes = {layer: (box[0] + point[0], box[1] + point[1], box[2] + point[0], box[3] + point[1])
                 for layer, box in via["boxes"].items()}
        record = {"name": name, "cut": via["cut"], "cuts": via["cuts"], "point": point, "boxes": boxes,
                  "bottom": via["bottom"], "top": via["top"], "current": 0.0}
        self.via_count[net] += 1
        for layer in (via["bottom"], via["top"]):
            for key in self._buckets(boxes[layer]):
                self.vias[net][(layer, via["bottom"], via["top"], key)].append(record)

    def _read_net(self, net, tokens, def_vias, lef_vias):
        """Wires and vias of one special net; returns the instance pins that it joins."""
        pins = defaultdict(set)
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            close = tokens.index(")", index)
            if close == index + 3:
                pins[tokens[index + 1]].add(tokens[index + 2])
            index = close + 1
        self.shapes[net]
        layer, width, last = None, 0, (0, 0)
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
                index += 1
                if token == "SHIELD":
                    index += 1
                layer, width = tokens[index], int(tokens[index + 1])
                index += 2
                continue
            if token == "+" and index + 1 < len(tokens):
                key = tokens[index + 1]
                if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    index += 1
                    continue
                if key in ("SHAPE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP"):
                    index += 3
                    continue
                if key == "RECT":
                    rect_layer = tokens[index + 2]
                    points, index = read_points(tokens, index + 3, last)
                    self._add_shape(net, rect_layer, (min(p[0] for p in points), min(p[1] for p in points),
                                                      max(p[0] for p in points), max(p[1] for p in points)))
                    continue
                if key == "POLYGON":
                    raise CheckError(f"{net} has a POLYGON, which this check does not read")
                if key == "VIA":
                    name = tokens[index + 2]
                    index += 3
                    if index < len(tokens) and tokens[index] != "(":
                        if tokens[index] != "N":
                            raise CheckError(f"via {name} of {net} is turned, which this check does not read")
                        index += 1
                    points, index = read_points(tokens, index, last)
                    via = via_shapes(name, def_vias, lef_vias, self.layers, self.units)
                    for point in points:
                        self._add_via(net, name, via, point)
                    continue
                index += 2
                continue
            if token == "(":
                points, index = read_points(tokens, index, last)
                for start, end in zip(points, points[1:]):
                    half = width // 2
                    self._add_shape(net, layer, (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                                                 max(start[0], end[0]) + half, max(start[1], end[1]) + half))
                last = points[-1]
                if index < len(tokens) and tokens[index] not in ("(", "+", "NEW", ";"):
                    name = tokens[index]
                    index += 1
                    if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                        if tokens[index] != "N":
                            raise CheckError(f"via {name} of {net} is turned, which this check does not read")
                        index += 1
                    self._add_via(net, name, via_shapes(name, def_vias, lef_vias, self.layers, self.units), last)
                continue
            index += 1
        return pins

    def wire_width(self, net, layer, start, end):
        """Width in dbu of the widest shape that holds the whole segment, or None."""
        best = None
        for box in self._boxes(net, layer, start):
            if all(box[0] <= x <= box[2] and box[1] <= y <= box[3] for x, y in (start, end)):
                if start[1] == end[1] and start[0] != end[0]:
                    width = box[3] - box[1]
                elif start[0] == end[0] and start[1] != end[1]:
                    width = box[2] - box[0]
                else:
                    width = min(box[2] - box[0], box[3] - box[1])
                best = width if best is None else max(best, width)
        if best is not None:
            return best
        if start[0] == end[0] or start[1] == end[1]:
            return self._covered_width(net, layer, start, end)

        # The solver meshes a cell's supply pin shapes with slanted segments, which
        # may join two shapes. Each end must lie on one, and the narrower counts.
        ends = []
        for point in (start, end):
            widths = [min(box[2] - box[0], box[3] - box[1]) for box in self._boxes(net, layer, point)
                      if box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]]
            if not widths:
                return None
            ends.append(max(widths))
        return min(ends)

    def _covered_width(self, net, layer, start, end):
        """A straight segment across several touching shapes: the narrowest of those that cover it."""
        along = 1 if start[0] == end[0] else 0
        across = 1 - along
        low, high = sorted((start[along], end[along]))
        line = start[across]
        pieces = set()
        for bx in range(min(start[0], end[0]) // self.bucket, max(start[0], end[0]) // self.bucket + 1):
            for by in range(min(start[1], end[1]) // self.bucket, max(start[1], end[1]) // self.bucket + 1):
                for box in self.shapes[net].get((layer, (bx, by)), []):
                    if box[across] <= line <= box[across + 2] and box[along] <= high and box[along + 2] >= low:
                        pieces.add(box)
        reached, width = low, None
        while reached < high:
            reaching = [box for box in pieces if box[along] <= reached < box[along + 2]]
            if not reaching:
                return None
            piece = max(reaching, key=lambda box: box[along + 2])
            reached = piece[along + 2]
            size = piece[across + 2] - piece[across]
            width = size if width is None else min(width, size)
        return width

    def _boxes(self, net, layer, point):
        return self.shapes[net].get((layer, (point[0] // self.bucket, point[1] // self.bucket)), [])

    def via_at(self, net, lower, upper, low_point, high_point):
        """The via that a row of current runs through. The solver may join a via to the
        nearest node on each layer, a few um off, so each end must lie in the via or on
        a wire of its layer that reaches the via."""
        candidates = {}
        for layer, point in ((lower, low_point), (upper, high_point)):
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    key = (layer, lower, upper, (point[0] // self.bucket + dx, point[1] // self.bucket + dy))
                    for record in self.vias[net].get(key, []):
                        candidates[id(record)] = record

        def inside(box, point):
            return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]

        def overlap(first, second):
            return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]

        wires = {layer: [box for box in self._boxes(net, layer, point) if inside(box, point)]
                 for layer, point in ((lower, low_point), (upper, high_point))}
        best = None
        for record in candidates.values():
            direct = 0
            joined = True
            for layer, point in ((lower, low_point), (upper, high_point)):
                box = record["boxes"][layer]
                if inside(box, point):
                    direct += 1
                elif not any(overlap(box, wire) for wire in wires[layer]):
                    joined = False
            if not joined:
                continue
            x, y = record["point"]
            rank = (-direct, sum(abs(x - point[0]) + abs(y - point[1]) for point in (low_point, high_point)))
            if best is None or rank < best[0]:
                best = (rank, record)
        return best[1] if best else None


def check_net(grid, net, current_file):
    """Worst ratio to the limit on each layer, and the rows that matched no shape."""
    worst = {}
    unmatched = []
    rows = 0
    vias_used = {}
    if not Path(current_file).is_file():
        raise CheckError(f"missing current file {current_file}")
    with open(current_file) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or len(header) != 7 or "Current" not in header[6]:
            raise CheckError(f"{current_file} does not start with the solver's seven columns")
        for row in reader:
            if not row:
                continue
            rows += 1
            try:
                first = (row[0], round(float(row[1]) * grid.units), round(float(row[2]) * grid.units))
                second = (row[3], round(float(row[4]) * grid.units), round(float(row[5]) * grid.units))
                amperes = abs(float(row[6]))
            except (ValueError, IndexError):
                raise CheckError(f"{current_file}: unread row {row}")
            for layer in (first[0], second[0]):
                if layer not in grid.layers:
                    raise CheckError(f"{current_file}: layer {layer} is in no LEF")
            if first[0] == second[0]:
                layer = first[0]
                width = grid.wire_width(net, layer, first[1:], second[1:])
                if width is None:
                    unmatched.append(row)
                    continue
                width_um = width / grid.units
                limit = limit_ma(grid.layers[layer], width_um)
                if limit is None:
                    raise CheckError(f"{layer} has no DCCURRENTDENSITY")
                ratio = 1000 * amperes / limit
                if layer not in worst or ratio > worst[layer]["ratio"]:
                    worst[layer] = {"ratio": ratio, "ma": 1000 * amperes, "limit": limit,
                                    "extent": f"{width_um:g} um wide", "at": (float(row[1]), float(row[2]))}
            else:
                low, high = sorted((first, second), key=lambda node: grid.layers[node[0]]["index"])
                via = grid.via_at(net, low[0], high[0], low[1:], high[1:])
                if via is None:
                    unmatched.append(row)
                    continue
                via["current"] += amperes
                vias_used[id(via)] = via
    if rows == 0:
        raise CheckError(f"{current_file} holds no segment")

    # A via array is split into several resistors, so its current is summed and shared by its cuts.
    for via in vias_used.values():
        layer = via["cut"]
        limit = limit_ma(grid.layers[layer], via["cuts"])
        if limit is None:
            raise CheckError(f"{layer} has no DCCURRENTDENSITY")
        ratio = 1000 * via["current"] / limit
        if layer not in worst or ratio > worst[layer]["ratio"]:
            worst[layer] = {"ratio": ratio, "ma": 1000 * via["current"], "limit": limit,
                            "extent": f"{via['cuts']} cuts", "at": (via["point"][0] / grid.units, via["point"][1] / grid.units)}
    return worst, unmatched, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that the currents were solved on")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the macros' LEFs")
    parser.add_argument("--current", action="append", required=True, metavar="NET=FILE", help="the solver's current per segment")
    options = parser.parse_args()

    problems = []
    try:
        grid = Grid(options.def_file, options.lef)
        for entry in options.current:
            net, _, path = entry.partition("=")
            if not path:
                raise CheckError(f"--current {entry} is not NET=FILE")
            if not grid.shapes.get(net):
                raise CheckError(f"{options.def_file} has no special wiring on {net}")
            worst, unmatched, rows = check_net(grid, net, path)
            print(f"{net}: {rows} segments and vias, {grid.via_count[net]} placed vias")
            print(f"  {'layer':<10} {'worst mA':>10} {'limit mA':>10} {'ratio':>7}  where")
            for layer in sorted(worst, key=lambda name: grid.layers[name]["index"]):
                found = worst[layer]
                print(f"  {layer:<10} {found['ma']:>10.4g} {found['limit']:>10.4g} {found['ratio']:>7.3f}  "
                      f"{found['extent']} at ({found['at'][0]:g}, {found['at'][1]:g})")
                if found["ratio"] > 1:
                    problems.append(f"{net} on {layer} carries {found['ma']:.4g} mA where {found['limit']:.4g} mA is allowed")
            if unmatched:
                problems.append(f"{net}: {len(unmatched)} segments lie on no wire or via of the layout, "
                                f"such as {','.join(unmatched[0])}")
    except CheckError as error:
        problems.append(str(error))
    for problem in problems:
        print(f"EM FAIL: {problem}")
    if problems:
        return 1
    print(f"EM PASS: {len(options.current)} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
