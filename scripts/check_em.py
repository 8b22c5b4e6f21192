#!/usr/bin/env python3
# Grid current density check

import argparse
import bisect
import csv
import heapq
import math
import multiprocessing
import os
import re
import sys
import time

LOAD_SCALE = 1.25
LIMIT_SHARE = 0.70
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
WORST_SHOWN = 3
LISTED_MISSES = 10
LISTED_OVERS = 20

# The solver merges the nodes of a via into nearby nodes of the same shape, at most half its
# node pitch away (10 um at most), so a via row is matched to an array within this distance.
VIA_REACH_UM = 5.0

SHAPE_KINDS = {"FOLLOWPIN": "rail", "STRIPE": "strap", "DRCFILL": "fill", "NONE": "wire"}

# The solver cuts a rail into pieces wherever a cell's supply pin overlaps it, and joins the
# pieces through nodes on the pin's fingers, so rail current and the cell's own current run in
# rows on a 0.26 um finger. In the layout the pin and the rail are one piece of metal. A row that
# runs along a rail is therefore judged by all the current that crosses the rail at its place,
# over the rail's width, and a row that runs straight up a finger by the finger's own width.
ALONG_RAIL = {"rail", "cell pin"}

ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}


class CheckError(Exception):
    pass


STATE = {}
OUTPUT = None


def say(message):
    if OUTPUT is None:
        print(f"EM: {message}", flush=True)
    else:
        OUTPUT.append(f"EM: {message}")


def tokens_of(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r'"[^"]*"|[^\s;]+|;', text)


def to_statement_end(tokens, position):
    while tokens[position] != ";":
        position += 1
    return position + 1


def skip_block(tokens, position, name):
    while not (tokens[position].upper() == "END" and tokens[position + 1] == name):
        position += 1
    return position + 2


def read_lef(path, lef):
    tokens = tokens_of(path)
    position = 0
    while position < len(tokens):
        keyword = tokens[position].upper()
        if keyword == "LAYER":
            position = read_lef_layer(tokens, position + 1, lef, path)
        elif keyword == "VIA":
            position = read_lef_via(tokens, position + 1, lef)
        elif keyword == "MACRO":
            position = read_lef_macro(tokens, position + 1, lef)
        elif keyword in ("VIARULE", "SITE", "NONDEFAULTRULE"):
            position = skip_block(tokens, position + 2, tokens[position + 1])
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "ARRAY", "BEGINEXT"):
            position = skip_block(tokens, position + 1, tokens[position])
        elif keyword == "END" and tokens[position + 1].upper() == "LIBRARY":
            break
        else:
            position = to_statement_end(tokens, position)


def read_lef_layer(tokens, position, lef, path):
    name = tokens[position]
    end = skip_block(tokens, position + 1, name)
    body = tokens[position + 1:end - 2]
    layer = lef["layers"].setdefault(name, {"type": None, "limit": None})
    if name not in lef["order"]:
        lef["order"].append(name)
    for index, token in enumerate(body):
        if token == "TYPE":
            layer["type"] = body[index + 1]
        elif token == "DCCURRENTDENSITY":
            statement = body[index + 1:body.index(";", index)]
            if len(statement) != 2 or statement[0] != "AVERAGE":
                raise CheckError(f"{path}: the limit of {name} is not a single average value: "
                                 f"DCCURRENTDENSITY {' '.join(statement)}")
            layer["limit"] = float(statement[1])
    return end


def read_lef_via(tokens, position, lef):
    name = tokens[position]
    end = skip_block(tokens, position + 1, name)
    body = tokens[position + 1:end - 2]
    shapes = []
    layer = None
    index = 0
    while index < len(body):
        token = body[index]
        if token == "LAYER":
            layer = body[index + 1]
        elif token == "RECT":
            values = [v for v in body[index + 1:body.index(";", index)] if v != "MASK"]
            x0, y0, x1, y1 = (float(v) for v in values[-4:])
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif token in ("VIARULE", "POLYGON"):
            shapes = None
            break
        index += 1
    lef["vias"][name] = {"unit": "um", "shapes": shapes}
    return end


def read_lef_macro(tokens, position, lef):
    name = tokens[position]
    macro = {"class": None, "size": None, "origin": (0.0, 0.0), "pins": {}}
    position += 1
    while not (tokens[position] == "END" and tokens[position + 1] == name):
        keyword = tokens[position]
        if keyword == "PIN":
            position = read_lef_pin(tokens, position + 1, macro)
        elif keyword == "OBS":
            position += 1
            while tokens[position] != "END":
                position = to_statement_end(tokens, position)
            position += 1
        else:
            statement_end = to_statement_end(tokens, position)
            values = tokens[position + 1:statement_end - 1]
            if keyword == "CLASS":
                macro["class"] = values[0]
            elif keyword == "SIZE":
                macro["size"] = (float(values[0]), float(values[2]))
            elif keyword == "ORIGIN":
                macro["origin"] = (float(values[0]), float(values[1]))
            position = statement_end
    lef["macros"][name] = macro
    return position + 2


def read_lef_pin(tokens, position, macro):
    name = tokens[position].strip('"')
    rects = []
    position += 1
    while not (tokens[position] == "END" and tokens[position + 1].strip('"') == name):
        if tokens[position] == "PORT":
            position += 1
            layer = None
            while tokens[position] != "END":
                keyword = tokens[position]
                statement_end = to_statement_end(tokens, position)
                values = tokens[position + 1:statement_end - 1]
                if keyword == "LAYER":
                    layer = values[0]
                elif keyword == "RECT":
                    values = [v for v in values if v != "MASK"][-4:]
                    x0, y0, x1, y1 = (float(v) for v in values)
                    rects.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                elif keyword in ("POLYGON", "VIA"):
                    rects.append((layer, keyword))
                position = statement_end
            position += 1
        else:
            position = to_statement_end(tokens, position)
    macro["pins"][name] = rects
    return position + 2


def transform(orient, width, height, place_x, place_y, rect):
    a, b, c, d = ORIENTATIONS[orient]
    corners_x = [a * x + b * y for x in (0, width) for y in (0, height)]
    corners_y = [c * x + d * y for x in (0, width) for y in (0, height)]
    shift_x = place_x - min(corners_x)
    shift_y = place_y - min(corners_y)
    x0, y0, x1, y1 = rect
    xs = [a * x + b * y + shift_x for x in (x0, x1) for y in (y0, y1)]
    ys = [c * x + d * y + shift_y for x in (x0, x1) for y in (y0, y1)]
    return min(xs), min(ys), max(xs), max(ys)


def def_statements(lines):
    pending = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("END ") and not pending:
            return
        pending.append(stripped)
        if stripped.endswith(";"):
            yield re.findall(r'"[^"]*"|[^\s;]+', " ".join(pending))
            pending = []


def read_def(path, nets):
    layout = {"dbu": None, "vias": {}, "components": [], "nets": {}}
    wanted = {"UNITS", "VIAS", "COMPONENTS", "SPECIALNETS"}
    seen = set()
    with open(path) as lines:
        for line in lines:
            keyword = line.split(maxsplit=1)[0] if line.strip() else ""
            if keyword == "UNITS":
                layout["dbu"] = int(line.split()[3])
                seen.add(keyword)
            elif keyword == "VIAS":
                for statement in def_statements(lines):
                    read_def_via(statement, layout)
                seen.add(keyword)
            elif keyword == "COMPONENTS":
                for statement in def_statements(lines):
                    read_def_component(statement, layout)
                seen.add(keyword)
            elif keyword == "SPECIALNETS":
                for statement in def_statements(lines):
                    if statement[1] in nets:
                        layout["nets"][statement[1]] = read_def_special_net(statement, path)
                seen.add(keyword)
            if seen == wanted:
                break
    for section in ("UNITS", "SPECIALNETS"):
        if section not in seen:
            raise CheckError(f"{path} has no {section} section")
    return layout


def read_def_via(statement, layout):
    name = statement[1]
    fields = {}
    rects = []
    index = 2
    while index < len(statement):
        if statement[index] != "+":
            raise CheckError(f"via {name}: unexpected '{statement[index]}'")
        key = statement[index + 1]
        index += 2
        values = []
        while index < len(statement) and statement[index] != "+":
            values.append(statement[index])
            index += 1
        if key == "RECT":
            numbers = [int(v) for v in values if v not in "()"]
            layer = values[0]
            if values[1] == "MASK":
                numbers = numbers[1:]
            x0, y0, x1, y1 = numbers[-4:]
            rects.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        else:
            fields[key] = values
    if "PATTERN" in fields or "POLYGON" in fields:
        raise CheckError(f"via {name}: cut patterns and polygons are not read")
    if "VIARULE" in fields:
        cut_width, cut_height = (int(v) for v in fields["CUTSIZE"])
        bottom, cut, top = fields["LAYERS"]
        space_x, space_y = (int(v) for v in fields["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (int(v) for v in fields["ENCLOSURE"])
        rows, columns = (int(v) for v in fields.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (int(v) for v in fields.get("ORIGIN", ["0", "0"]))
        offsets = [int(v) for v in fields.get("OFFSET", ["0", "0", "0", "0"])]
        half_width = (columns * cut_width + (columns - 1) * space_x) / 2
        half_height = (rows * cut_height + (rows - 1) * space_y) / 2
        cx, cy = origin_x, origin_y
        shapes = [
            (cut, cx - half_width, cy - half_height, cx + half_width, cy + half_height),
            (bottom, cx + offsets[0] - half_width - bottom_x, cy + offsets[1] - half_height - bottom_y,
             cx + offsets[0] + half_width + bottom_x, cy + offsets[1] + half_height + bottom_y),
            (top, cx + offsets[2] - half_width - top_x, cy + offsets[3] - half_height - top_y,
             cx + offsets[2] + half_width + top_x, cy + offsets[3] + half_height + top_y),
        ]
        layout["vias"][name] = {"unit": "dbu", "shapes": shapes, "cuts": rows * columns, "cut": cut}
    else:
        layout["vias"][name] = {"unit": "dbu", "shapes": rects}


def read_def_component(statement, layout):
    name, master = statement[1], statement[2]
    for index, token in enumerate(statement):
        if token in ("PLACED", "FIXED", "COVER"):
            x, y = int(statement[index + 2]), int(statement[index + 3])
            layout["components"].append((name, master, x, y, statement[index + 5]))
            return


def read_def_special_net(statement, path):
    net = {"pins": [], "wires": [], "vias": []}
    index = 2
    while index < len(statement) and statement[index] == "(":
        owner, pin = statement[index + 1], statement[index + 2]
        if owner == "*":
            net["pins"].append(pin)
        elif owner != "PIN":
            raise CheckError(f"{path}: special net {statement[1]} names the pin of one instance ({owner} {pin})")
        index += 4
    while index < len(statement):
        if statement[index] != "+":
            raise CheckError(f"{path}: special net {statement[1]}: unexpected '{statement[index]}'")
        key = statement[index + 1]
        index += 2
        if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            if key == "SHIELD":
                index += 1
            index = read_def_wiring(statement, index, net, path)
        elif key in ("RECT", "POLYGON", "VIA"):
            raise CheckError(f"{path}: special net {statement[1]}: + {key} shapes are not read")
        else:
            while index < len(statement) and statement[index] != "+":
                index += 1
    return net


def read_def_wiring(statement, index, net, path):
    while True:
        layer, width = statement[index], int(statement[index + 1])
        index += 2
        shape = "NONE"
        while statement[index] == "+":
            if statement[index + 1] == "SHAPE":
                shape = statement[index + 2]
            if statement[index + 1] not in ("SHAPE", "STYLE", "MASK"):
                raise CheckError(f"{path}: wire option + {statement[index + 1]} is not read")
            index += 3
        previous = None
        while index < len(statement) and statement[index] not in ("NEW", "+"):
            token = statement[index]
            if token == "(":
                close = statement.index(")", index)
                values = statement[index + 1:close]
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                point = (x, y, int(values[2]) if len(values) > 2 else 0)
                if previous is not None:
                    if x != previous[0] and y != previous[1]:
                        raise CheckError(f"{path}: diagonal {layer} wire at ({x} {y})")
                    net["wires"].append((layer, width, shape, previous, point))
                previous = point
                index = close + 1
            elif token == "MASK":
                index += 2
            elif token == "DO":
                raise CheckError(f"{path}: via arrays given with DO are not read")
            else:
                orient = "N"
                if index + 1 < len(statement) and statement[index + 1] in ORIENTATIONS:
                    orient = statement[index + 1]
                    index += 1
                net["vias"].append((token, previous[:2], orient))
                index += 1
        if index >= len(statement) or statement[index] == "+":
            return index
        index += 1


class Shapes:
    """Rectangles of one net on the routing layers, binned for lookup"""

    def __init__(self, bin_size):
        self.bin_size = bin_size
        self.bins = {}

    def add(self, layer, x0, y0, x1, y1, kind):
        rect = (x0, y0, x1, y1, kind)
        size = self.bin_size
        layer_bins = self.bins.setdefault(layer, {})
        for bx in range(int(x0 // size), int(x1 // size) + 1):
            for by in range(int(y0 // size), int(y1 // size) + 1):
                layer_bins.setdefault((bx, by), []).append(rect)

    def near(self, layer, x0, y0, x1, y1):
        """Shapes in the bins that the box touches, some more than once"""
        layer_bins = self.bins.get(layer, {})
        size = self.bin_size
        found = []
        for bx in range(int(x0 // size), int(x1 // size) + 1):
            for by in range(int(y0 // size), int(y1 // size) + 1):
                found.extend(layer_bins.get((bx, by), ()))
        return found


class Cells:
    """Supply pins of the placed standard cells, found row by row"""

    def __init__(self):
        self.rows = {}
        self.row_ys = []
        self.reach_y = 0
        self.reach_x = 0
        self.max_height = 0

    def add(self, y, x_left, x_right, height, rects, margin_x, margin_y):
        self.rows.setdefault(y, []).append((x_left, x_right, rects))
        self.reach_y = max(self.reach_y, margin_y)
        self.reach_x = max(self.reach_x, margin_x)
        self.max_height = max(self.max_height, height)

    def finish(self):
        self.row_ys = sorted(self.rows)
        for y, row in self.rows.items():
            row.sort(key=lambda cell: cell[0])
            self.rows[y] = ([cell[1] for cell in row], row)

    def near(self, layer, x0, y0, x1, y1):
        low = bisect.bisect_left(self.row_ys, y0 - self.max_height - self.reach_y)
        high = bisect.bisect_right(self.row_ys, y1 + self.reach_y)
        found = []
        for y in self.row_ys[low:high]:
            rights, row = self.rows[y]
            index = bisect.bisect_left(rights, x0 - self.reach_x)
            while index < len(row) and row[index][0] <= x1 + self.reach_x:
                found.extend(row[index][2].get(layer, ()))
                index += 1
        return found

    def holding(self, layer, x, y):
        """Left and right edges of the cells whose pin shape on the layer holds the point"""
        low = bisect.bisect_left(self.row_ys, y - self.max_height - self.reach_y)
        high = bisect.bisect_right(self.row_ys, y + self.reach_y)
        found = set()
        for row_y in self.row_ys[low:high]:
            rights, row = self.rows[row_y]
            index = bisect.bisect_left(rights, x - self.reach_x)
            while index < len(row) and row[index][0] <= x + self.reach_x:
                x_left, x_right, rects = row[index]
                if any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rects.get(layer, ())):
                    found.add((x_left, x_right))
                index += 1
        return found


class Rails:
    """Followpin rails of one net, by layer and centre line"""

    def __init__(self, wires):
        pieces = {}
        for layer, width, shape, start, end in wires:
            if shape == "FOLLOWPIN" and start[1] == end[1]:
                left, right = sorted((start, end))
                pieces.setdefault(layer, {}).setdefault(start[1], []).append(
                    (left[0] - left[2], right[0] + right[2], width))
        self.lines = {}
        self.reach = {}
        for layer, by_y in pieces.items():
            ys = sorted(by_y)
            self.lines[layer] = (ys, [sorted(by_y[y]) for y in ys])
            gaps = [upper - lower for lower, upper in zip(ys, ys[1:])]
            self.reach[layer] = min(gaps, default=0) / 2

    def band(self, layer, y0, y1):
        """Centre line of the rail whose half-pitch band holds both ends, or None"""
        if layer not in self.lines:
            return None
        ys = self.lines[layer][0]
        middle = (y0 + y1) / 2
        index = bisect.bisect_left(ys, middle)
        nearest = min((ys[i] for i in (index - 1, index) if 0 <= i < len(ys)), key=lambda y: abs(y - middle))
        reach = self.reach[layer] or float("inf")
        if abs(y0 - nearest) >= reach or abs(y1 - nearest) >= reach:
            return None
        return nearest

    def width(self, layer, y, low, high):
        """Narrowest rail width over low to high on the line at y, or None where no rail runs"""
        ys, pieces = self.lines[layer]
        narrowest_width = None
        reached = low
        for left, right, width in pieces[bisect.bisect_left(ys, y)]:
            if left > reached:
                break
            if right > low and left < high:
                narrowest_width = width if narrowest_width is None else min(narrowest_width, width)
            reached = max(reached, right)
            if reached >= high:
                return narrowest_width
        return None


def rail_cuts(intervals):
    """Current across the rail in each stretch between nodes: the sum over the rows that span it"""
    steps = {}
    for low, high, current in intervals:
        steps[low] = steps.get(low, 0.0) + current
        steps[high] = steps.get(high, 0.0) - current
    xs = sorted(steps)
    totals = []
    running = 0.0
    for x in xs[:-1]:
        running += steps[x]
        totals.append(running)
    return xs, totals


def clip(x0, y0, x1, y1, rect):
    """Part of the segment inside a closed rectangle, as a range of 0 to 1 along it"""
    low, high = 0.0, 1.0
    for start, delta, minimum, maximum in ((x0, x1 - x0, rect[0], rect[2]), (y0, y1 - y0, rect[1], rect[3])):
        if delta == 0:
            if start < minimum or start > maximum:
                return None
            continue
        first = (minimum - start) / delta
        second = (maximum - start) / delta
        if first > second:
            first, second = second, first
        low = max(low, first)
        high = min(high, second)
        if low > high:
            return None
    return low, high


def narrowest(x0, y0, x1, y1, rects):
    """Narrowest cross-section of the shapes along the segment, or None where it leaves them.
    At each point the widest shape there counts, measured across the segment's main direction."""
    if y0 == y1 and x0 != x1:
        low, high = min(x0, x1), max(x0, x1)
        pieces = [(max(r[0], low), min(r[2], high), r[3] - r[1], r[4] != "via", r[4])
                  for r in rects if r[1] <= y0 <= r[3] and r[0] <= high and r[2] >= low]
    elif x0 == x1 and y0 != y1:
        low, high = min(y0, y1), max(y0, y1)
        pieces = [(max(r[1], low), min(r[3], high), r[2] - r[0], r[4] != "via", r[4])
                  for r in rects if r[0] <= x0 <= r[2] and r[1] <= high and r[3] >= low]
    else:
        low, high = 0.0, 1.0
        horizontal = abs(x1 - x0) > abs(y1 - y0)
        pieces = []
        for r in rects:
            part = clip(x0, y0, x1, y1, r)
            if part is not None:
                width = r[3] - r[1] if horizontal else r[2] - r[0]
                pieces.append((part[0], part[1], width, r[4] != "via", r[4]))
    if not pieces:
        return None
    if low == high:
        return max(piece[2:] for piece in pieces)[::2]

    # Shapes over the whole segment give a floor, and narrower pieces cannot lower it
    whole = max((piece[2:] for piece in pieces if piece[0] <= low and piece[1] >= high), default=None)
    if whole is not None and not any(piece[2:] > whole for piece in pieces):
        return whole[::2]
    cuts = sorted({low, high} | {piece[0] for piece in pieces} | {piece[1] for piece in pieces})
    result = None
    for start, end in zip(cuts, cuts[1:]):
        if end <= start or start < low or end > high:
            continue
        middle = (start + end) / 2
        best = max((piece[2:] for piece in pieces if piece[0] <= middle <= piece[1]), default=None)
        if best is None:
            return None
        if result is None or best[0] < result[0]:
            result = best
    return result[::2]


def lef_path(file_name, kit_folder):
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "lef", file_name)
    if os.path.exists(platform):
        return platform
    return os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", kit_folder, "lef", file_name)


def build_net(name, layout, lef, dbu, net_pins):
    net = layout["nets"][name]
    arrays = []
    grid = Shapes(20 * dbu)

    # Collect the wires, via enclosures and via arrays
    # Special wires end at their points unless the DEF gives an extension
    for layer, width, shape, start, end in net["wires"]:
        kind = SHAPE_KINDS.get(shape, shape.lower())
        start, end = sorted((start, end))
        half = width / 2
        if start[1] == end[1]:
            grid.add(layer, start[0] - start[2], start[1] - half, end[0] + end[2], end[1] + half, kind)
        else:
            grid.add(layer, start[0] - half, start[1] - start[2], end[0] + half, end[1] + end[2], kind)
    for via_name, place, orient in net["vias"]:
        via = layout["vias"].get(via_name) or lef["vias"].get(via_name)
        if via is None or via["shapes"] is None:
            raise CheckError(f"via {via_name} of {name} is not defined in a form this check reads")
        scale = dbu if via["unit"] == "um" else 1
        cut = via.get("cut")
        cuts = via.get("cuts", 0)
        placed = {}
        for layer, vx0, vy0, vx1, vy1 in via["shapes"]:
            rect = transform(orient, 0, 0, 0, 0, (vx0 * scale, vy0 * scale, vx1 * scale, vy1 * scale))
            rect = (rect[0] + place[0], rect[1] + place[1], rect[2] + place[0], rect[3] + place[1])
            kind = lef["layers"].get(layer, {}).get("type")
            if kind == "CUT":
                cut = layer
                if "cuts" not in via:
                    cuts += 1
                placed.setdefault(layer, []).append(rect)
            else:
                grid.add(layer, *rect, "via")
                placed.setdefault(layer, []).append(rect)
        order = lef["order"]
        position = order.index(cut)
        below = next(layer for layer in reversed(order[:position]) if lef["layers"][layer]["type"] == "ROUTING")
        above = next(layer for layer in order[position + 1:] if lef["layers"][layer]["type"] == "ROUTING")
        arrays.append({"name": via_name, "cut": cut, "cuts": cuts, "at": place,
                       "below": bounding(placed[below]), "above": bounding(placed[above]), "rows": 0})

    # Add the supply pins of the macros
    macro_pins = 0
    for component, master_name, x, y, orient in layout["components"]:
        if lef["macros"][master_name]["class"] != "BLOCK":
            continue
        for layer, rects in pin_shapes(lef, master_name, orient, net_pins, dbu).items():
            for rect in rects:
                grid.add(layer, rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y, "macro pin")
                macro_pins += 1

    say(f"{name}: {len(net['wires'])} wires, {len(arrays)} via arrays, {macro_pins} macro pin shapes")
    return grid, arrays, Rails(net["wires"])


def bounding(rects):
    return (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))


def pin_shapes(lef, master_name, orient, net_pins, dbu):
    """Rectangles of the net's pins of a cell placed at the origin, by layer"""
    master = lef["macros"][master_name]
    width, height = (round(v * dbu) for v in master["size"])
    origin_x, origin_y = master["origin"]
    by_layer = {}
    for pin in net_pins:
        for rect in master["pins"].get(pin, ()):
            if len(rect) != 5:
                raise CheckError(f"{master_name} pin {pin}: {rect[1]} shapes are not read")
            layer, x0, y0, x1, y1 = rect
            box = (round((x0 + origin_x) * dbu), round((y0 + origin_y) * dbu),
                   round((x1 + origin_x) * dbu), round((y1 + origin_y) * dbu))
            by_layer.setdefault(layer, []).append(transform(orient, width, height, 0, 0, box))
    return by_layer


def build_cells(layout, lef, dbu, net_pins):
    cells = Cells()
    cache = {}
    for component, master_name, x, y, orient in layout["components"]:
        master = lef["macros"][master_name]
        if master["class"] == "BLOCK":
            continue
        key = (master_name, orient)
        if key not in cache:
            width, height = (round(v * dbu) for v in master["size"])
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            by_layer = pin_shapes(lef, master_name, orient, net_pins, dbu)
            rects = [rect for layer_rects in by_layer.values() for rect in layer_rects]
            margin_x = max([0] + [max(-r[0], r[2] - width) for r in rects])
            margin_y = max([0] + [max(-r[1], r[3] - height) for r in rects])
            cache[key] = (width, height, by_layer, margin_x, margin_y)
        width, height, by_layer, margin_x, margin_y = cache[key]
        placed = {layer: [(r[0] + x, r[1] + y, r[2] + x, r[3] + y, "cell pin") for r in rects]
                  for layer, rects in by_layer.items()}
        cells.add(y, x, x + width, height, placed, margin_x, margin_y)
    cells.finish()
    return cells


def check_net(name, path, lef, limits, grid, arrays, rails, cells, dbu):
    started = time.time()
    level = {layer: number for number, layer in enumerate(lef["order"])}
    reach = VIA_REACH_UM * dbu
    size = 20 * dbu
    array_bins = {}
    for number, array in enumerate(arrays):
        x0, y0, x1, y1 = bounding([array["below"], array["above"]])
        for bx in range(int((x0 - reach) // size), int((x1 + reach) // size) + 1):
            for by in range(int((y0 - reach) // size), int((y1 + reach) // size) + 1):
                array_bins.setdefault((array["cut"], bx, by), []).append(number)

    worst = {}
    counts = {}
    over = {}
    overs = []
    misses = []
    opens = []
    via_rows = []
    reaches = {}
    crossings = {}
    along = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != HEADER:
            raise CheckError(f"{path}: header is {header}, not {','.join(HEADER)}")
        for row in reader:
            if len(row) != 7:
                raise CheckError(f"{path}:{reader.line_num}: {len(row)} fields, not 7: {','.join(row)}")
            try:
                layer0, layer1 = row[0], row[3]
                x0, y0, x1, y1 = (round(float(v) * dbu) for v in (row[1], row[2], row[4], row[5]))
                current = abs(float(row[6]))
            except ValueError:
                raise CheckError(f"{path}:{reader.line_num}: not a number in {','.join(row)}")
            if not math.isfinite(current):
                raise CheckError(f"{path}:{reader.line_num}: current is {row[6]}")
            for layer in (layer0, layer1):
                if lef["layers"].get(layer, {}).get("type") != "ROUTING":
                    raise CheckError(f"{path}:{reader.line_num}: {layer} is not a routing layer of the technology LEF")

            # Divide a wire segment's current by the narrowest cross-section of the net's shapes along it
            if layer0 == layer1:
                box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                rects = grid.near(layer0, *box)
                rects.extend(cells.near(layer0, *box))
                found = narrowest(x0, y0, x1, y1, rects)
                if found is None:
                    misses.append((reader.line_num, row, f"leaves the shapes of {name} on {layer0}"))
                    continue
                width, kind = found
                density = 1000.0 * LOAD_SCALE * current / (width / dbu)

                # Keep the rows along a rail for the current across it
                band = rails.band(layer0, y0, y1)
                if band is not None and x0 != x1:
                    crossings.setdefault((layer0, band), []).append((box[0], box[2], current))
                    if kind in ALONG_RAIL:
                        sides = cells.holding(layer0, x0, y0) | cells.holding(layer0, x1, y1) if kind == "cell pin" else ()
                        along.append((layer0, band, box[0], box[2], kind, density, width, sides, reader.line_num, row))
                        continue
                if kind == "cell pin":
                    if x0 != x1:
                        opens.append((reader.line_num, row, "runs across a cell pin outside every rail"))
                        continue
                    kind = "pin finger"
                record((layer0, kind), density, (reader.line_num, row, f"{kind} {width / dbu:.3f} um wide"),
                       limits, worst, counts, over, overs)
                continue

            # Match a via to the nearest array of its cut layer
            if level[layer0] > level[layer1]:
                layer0, layer1, x0, y0, x1, y1 = layer1, layer0, x1, y1, x0, y0
            between = [layer for layer in lef["order"][level[layer0] + 1:level[layer1]]
                       if lef["layers"][layer]["type"] == "CUT"]
            if len(between) != 1:
                misses.append((reader.line_num, row, f"crosses {len(between)} cut layers"))
                continue
            cut = between[0]
            best = None
            for number in array_bins.get((cut, int(x0 // size), int(y0 // size)), ()):
                array = arrays[number]
                distance = max(outside(x0, y0, array["below"]), outside(x1, y1, array["above"]))
                if distance <= reach and (best is None or (distance, array["cuts"]) < best[:2]):
                    best = (distance, array["cuts"], number)
            if best is None:
                misses.append((reader.line_num, row, f"has no {cut} array within {VIA_REACH_UM:g} um"))
                continue
            arrays[best[2]]["rows"] += 1
            reaches[cut] = max(reaches.get(cut, 0), best[0])
            via_rows.append((cut, current, best[2], reader.line_num, row))

    # Judge a row along a rail by the current across the rail over its stretch, on the rail's width.
    # A row on a cell's pin takes the rail's current on either side of the cell too, since the
    # solver also joins the pin's shapes through the instance, which the file does not list.
    cuts = {key: rail_cuts(intervals) for key, intervals in crossings.items()}
    alone = None
    for layer, band, low, high, kind, own, own_width, sides, line, row in along:
        xs, totals = cuts[(layer, band)]
        first = bisect.bisect_left(xs, low)
        last = bisect.bisect_left(xs, high)
        across = max(totals[first:last])
        rail_width = rails.width(layer, band, low, high)
        if rail_width is None:
            opens.append((line, row, f"runs off the rail at y {band / dbu:.3f} um"))
            continue
        west = east = 0.0
        for x_left, x_right in sides:
            beside = bisect.bisect_right(xs, x_left - 1) - 1
            west = max(west, totals[beside] if 0 <= beside < len(totals) else 0.0)
            beside = bisect.bisect_right(xs, x_right + 1) - 1
            east = max(east, totals[beside] if 0 <= beside < len(totals) else 0.0)
        if kind == "rail":
            west = totals[first - 1] if first > 0 else 0.0
            east = totals[last] if last < len(totals) else 0.0
        else:
            across = max(across, west, east)
        density = 1000.0 * LOAD_SCALE * across / (rail_width / dbu)
        detail = f"{kind}, {1000.0 * LOAD_SCALE * across:.3f} mA on the {rail_width / dbu:.3f} um rail"
        if kind == "cell pin":
            detail += f" (row alone {own:.3f} mA/um on {own_width / dbu:.3f} um), rail either side of the cell"
        else:
            detail += ", rail either side"
        detail += f" {1000.0 * LOAD_SCALE * west:.3f} and {1000.0 * LOAD_SCALE * east:.3f} mA"
        if kind == "cell pin" and (alone is None or own > alone[0]):
            alone = (own, density, line, row, detail)
        record((layer, kind), density, (line, row, detail), limits, worst, counts, over, overs)

    # Share the cuts of an array evenly among its rows, since the solver splits a large array into several
    for cut, current, number, line, row in via_rows:
        array = arrays[number]
        density = 1000.0 * LOAD_SCALE * current * array["rows"] / array["cuts"]
        detail = f"{array['name']}, {array['cuts']} cuts in {array['rows']} rows"
        record((cut, "via array"), density, (line, row, detail), limits, worst, counts, over, overs)

    rows = sum(counts.values()) + len(misses) + len(opens)
    if not rows:
        raise CheckError(f"{path} holds no segment")
    say(f"{name}: {rows} rows of {path} read in {time.time() - started:.0f} s")

    # Report the worst few of each layer and kind of shape
    for key in sorted(counts, key=lambda key: (level[key[0]], key[1])):
        layer, kind = key
        limit, unit = limits[layer]
        top = sorted(worst[key], reverse=True)
        say(f"{name} {layer:<9} {kind:<10} {counts[key]:>7} rows  worst {top[0][0]:6.3f} of {limit:6.3f} {unit:<6} "
            f"{100 * top[0][0] / limit:5.1f}%  {over.get(key, 0)} over")
        for density, _, (line, row, detail) in top:
            say(f"    {density:6.3f} {unit:<6} line {line}: {where(row)}, {detail}")
    if alone:
        say(f"{name}: highest cell pin row on its own shape, judged at {alone[1]:.3f} mA/um: "
            f"line {alone[2]}: {where(alone[3])}, {alone[4]}")
    if reaches:
        farthest = sorted(reaches.items(), key=lambda item: level[item[0]])
        say(f"{name}: via nodes lie at most "
            + ", ".join(f"{distance / dbu:.2f} um ({cut})" for cut, distance in farthest) + " from their arrays")
    for density, layer, (line, row, detail) in sorted(overs, key=lambda entry: -entry[0])[:LISTED_OVERS]:
        say(f"{name}: over: {density:6.3f} {limits[layer][1]:<6} line {line}: {where(row)}, {detail}")
    for line, row, reason in misses[:LISTED_MISSES]:
        say(f"{name}: not matched: line {line}: {where(row)} {reason}")
    for line, row, reason in opens[:LISTED_MISSES]:
        say(f"{name}: open: line {line}: {where(row)} {reason}")
    return sum(over.values()), len(misses), len(opens)


def where(row):
    if row[0] == row[3]:
        return f"{row[0]} ({row[1]} {row[2]}) to ({row[4]} {row[5]})"
    return f"{row[0]} ({row[1]} {row[2]}) to {row[3]} ({row[4]} {row[5]})"


def outside(x, y, rect):
    return max(rect[0] - x, x - rect[2], rect[1] - y, y - rect[3], 0)


def record(key, density, detail, limits, worst, counts, over, overs):
    if key[0] not in limits:
        raise CheckError(f"the technology LEF gives {key[0]} no current limit")
    counts[key] = counts.get(key, 0) + 1
    heap = worst.setdefault(key, [])
    entry = (density, counts[key], detail)
    if len(heap) < WORST_SHOWN:
        heapq.heappush(heap, entry)
    elif density > heap[0][0]:
        heapq.heapreplace(heap, entry)
    if density > limits[key[0]][0]:
        over[key] = over.get(key, 0) + 1
        overs.append((density, key[0], detail))


def describe(error):
    return str(error) if isinstance(error, CheckError) else f"{type(error).__name__}: {error}"


def run_net(net):
    global OUTPUT
    OUTPUT = []
    layout, lef = STATE["layout"], STATE["lef"]
    try:
        pins = layout["nets"][net]["pins"] or [net]
        grid, arrays, rails = build_net(net, layout, lef, layout["dbu"], pins)
        cells = build_cells(layout, lef, layout["dbu"], pins)
        path = os.path.join(STATE["ir_dir"], f"{net}.current.csv")
        over, misses, opens = check_net(net, path, lef, STATE["limits"], grid, arrays, rails, cells, layout["dbu"])
        return OUTPUT, over, misses, opens, None
    except (CheckError, OSError) as error:
        return OUTPUT, 0, 0, 0, describe(error)


def main():
    parser = argparse.ArgumentParser(description="Grid current density against the technology LEF's limits")
    parser.add_argument("--ir-dir", default=os.environ.get("IR_DIR"), help="folder of NET.current.csv")
    parser.add_argument("--def", dest="layout_def", default=os.environ.get("LAYOUT_DEF"), help="final DEF")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--tech-lef", default=lef_path("sg13g2_tech.lef", "sg13g2_stdcell"))
    parser.add_argument("--lef", nargs="*", default=[], help="cell and macro LEFs beyond the defaults")
    arguments = parser.parse_args()
    started = time.time()

    try:
        if not arguments.ir_dir:
            raise CheckError("no folder of current files given (IR_DIR)")
        if not arguments.layout_def or not os.path.isfile(arguments.layout_def):
            raise CheckError(f"no layout DEF at {arguments.layout_def}")
        for net in arguments.nets:
            path = os.path.join(arguments.ir_dir, f"{net}.current.csv")
            if not os.path.isfile(path):
                raise CheckError(f"no current file {path}")

        # Read the limits from the technology LEF
        lef = {"layers": {}, "order": [], "vias": {}, "macros": {}}
        if not os.path.isfile(arguments.tech_lef):
            raise CheckError(f"no technology LEF at {arguments.tech_lef}")
        read_lef(arguments.tech_lef, lef)
        limits = {}
        for layer in lef["order"]:
            kind, limit = lef["layers"][layer]["type"], lef["layers"][layer]["limit"]
            if kind in ("ROUTING", "CUT") and limit is not None:
                limits[layer] = (LIMIT_SHARE * limit, "mA/um" if kind == "ROUTING" else "mA/cut")
        say(f"limits at {LIMIT_SHARE:.0%} of {arguments.tech_lef}, load {LOAD_SCALE} times the analysed one: "
            + ", ".join(f"{layer} {value:.3f} {unit}" for layer, (value, unit) in limits.items()))

        # Read the layout and the views of its cells
        layout = read_def(arguments.layout_def, arguments.nets)
        dbu = layout["dbu"]
        masters = sorted({component[1] for component in layout["components"]})
        lef_files = [lef_path("sg13g2_stdcell.lef", "sg13g2_stdcell")] + arguments.lef
        for path in lef_files:
            read_lef(path, lef)
        for master in masters:
            if master not in lef["macros"]:
                path = lef_path(f"{master}.lef", "sg13g2_sram")
                if not os.path.isfile(path):
                    raise CheckError(f"no LEF for {master}")
                read_lef(path, lef)
                lef_files.append(path)
        say(f"{arguments.layout_def}: {len(layout['components'])} components of {len(masters)} masters, "
            f"views from {', '.join(os.path.basename(path) for path in lef_files)}")

        for net in arguments.nets:
            if net not in layout["nets"]:
                raise CheckError(f"{arguments.layout_def} has no special net {net}")

        # Check each net in a process of its own, sharing what was read so far
        STATE.update(layout=layout, lef=lef, limits=limits, ir_dir=arguments.ir_dir)
        overs = 0
        misses = 0
        opens = 0
        with multiprocessing.get_context("fork").Pool(min(2, len(arguments.nets))) as pool:
            for lines, net_over, net_misses, net_opens, error in pool.imap(run_net, arguments.nets):
                print("\n".join(lines), flush=True)
                if error:
                    raise CheckError(error)
                overs += net_over
                misses += net_misses
                opens += net_opens
    except (CheckError, OSError) as error:
        say(f"FAIL: {describe(error)}")
        return 1

    say(f"{time.time() - started:.0f} s in all")
    if overs or misses or opens:
        say(f"FAIL: {overs} segments and vias over the limit, {misses} not matched to the layout, "
            f"{opens} rows that can't be judged")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
