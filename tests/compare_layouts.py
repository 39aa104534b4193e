#!/usr/bin/env python3
"""Compare the outline, pins, pin order and macros of two layouts of one level."""

import argparse
import re
import sys
from fnmatch import translate
from fractions import Fraction

MACRO_PATTERNS = ("fakeram*", "cab_slice")
SECTIONS = {
    "PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
    "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS",
    "BEGINEXT",
}
STATUSES = {"PLACED", "FIXED", "COVER"}
EDGES = ("left", "bottom", "right", "top")

# Placement transforms of a shape point, in DEF orientation names
TRANSFORMS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


def um(value):
    text = f"{float(value):.4f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def point_text(point):
    return f"({um(point[0])} {um(point[1])})"


def spaced(line):
    return line.replace("(", " ( ").replace(")", " ) ").split()


def split_options(tokens):
    groups = []
    for token in tokens:
        if token == "+":
            groups.append([])
        elif groups:
            groups[-1].append(token)
    return groups


class Layout:
    def __init__(self, path, macro_match):
        self.path = path
        self.macro_match = macro_match
        self.design = None
        self.units = None
        self.die = None
        self.rows = []
        self.pins = {}
        self.macros = {}
        self.components = 0
        self.line_number = 0
        self.read()

    def fail(self, message):
        raise DefError(f"{self.path}, line {self.line_number}: {message}")

    def coordinate(self, token):
        if self.units is None:
            self.fail("coordinates before UNITS DISTANCE MICRONS")
        try:
            return Fraction(int(token), self.units)
        except ValueError:
            self.fail(f"bad coordinate {token}")

    def points(self, tokens, start):
        points = []
        index = start
        while index < len(tokens) and tokens[index] == "(":
            if index + 3 >= len(tokens) or tokens[index + 3] != ")":
                self.fail("bad point")
            values = []
            for offset, token in enumerate(tokens[index + 1:index + 3]):
                if token == "*":
                    if not points:
                        self.fail("'*' in the first point")
                    values.append(points[-1][offset])
                else:
                    values.append(self.coordinate(token))
            points.append(tuple(values))
            index += 4
        return points, index

    # Reading

    def read(self):
        try:
            handle = open(self.path, encoding="utf-8", errors="replace")
        except OSError as error:
            raise DefError(f"{self.path}: {error.strerror}")
        with handle:
            self.scan(handle)
        if self.design is None:
            raise DefError(f"{self.path}: no DESIGN statement")
        if self.die is None:
            raise DefError(f"{self.path}: no DIEAREA")
        if not self.rows:
            raise DefError(f"{self.path}: no ROW, so no core area")

    def scan(self, handle):
        statement = []
        ended = False
        lines = iter(handle)
        for line in lines:
            self.line_number += 1
            tokens = spaced(line) if statement or "(" in line else line.split()
            if not tokens or tokens[0].startswith("#"):
                continue
            if not statement and tokens[0] in SECTIONS:
                self.section(tokens, lines)
                continue
            if not statement and tokens[:2] == ["END", "DESIGN"]:
                ended = True
                break
            statement.extend(tokens)
            if statement[-1].endswith(";"):
                self.top_statement(spaced(" ".join(statement).rstrip(";") + " ;"))
                statement = []
        if not ended:
            raise DefError(f"{self.path}: no END DESIGN, the file is cut short")

    def section(self, header, lines):
        name = header[0]
        closing = "ENDEXT" if name == "BEGINEXT" else f"END {name}"
        if name == "COMPONENTS":
            handler = self.component
        elif name == "PINS":
            handler = self.pin
        else:
            handler = None
        declared = int(header[1]) if len(header) > 2 and header[1].isdigit() else None
        count = 0
        statement = []
        for line in lines:
            self.line_number += 1
            if line.lstrip().startswith(closing) and line.split() == closing.split():
                break
            if handler is None:
                continue
            tokens = line.split()
            if not tokens:
                continue
            if not statement and tokens[0] != "-":
                self.fail(f"expected '-' in {name}")
            statement.extend(tokens)
            if statement[-1].endswith(";"):
                if statement[-1] != ";":
                    statement[-1:] = [statement[-1][:-1], ";"]
                handler(statement)
                count += 1
                statement = []
        else:
            self.fail(f"no {closing}")
        if statement:
            self.fail(f"unfinished statement at {closing}")
        if handler is not None and declared is not None and count != declared:
            self.fail(f"{name} declares {declared} entries and holds {count}")

    def top_statement(self, tokens):
        keyword = tokens[0]
        if keyword == "DESIGN":
            self.design = tokens[1]
        elif keyword == "UNITS":
            if tokens[1:3] != ["DISTANCE", "MICRONS"]:
                self.fail("unsupported UNITS statement")
            self.units = int(tokens[3])
        elif keyword == "DIEAREA":
            points, index = self.points(tokens, 1)
            if len(points) < 2 or tokens[index] != ";":
                self.fail("bad DIEAREA")
            self.die = tuple(points)
        elif keyword == "ROW":
            self.row(tokens)

    def row(self, tokens):
        # ROW name site x y orient [DO nx BY ny [STEP sx sy]]
        if len(tokens) < 7:
            self.fail("bad ROW")
        x = self.coordinate(tokens[3])
        y = self.coordinate(tokens[4])
        columns, rows, step_x, step_y = 1, 1, Fraction(0), Fraction(0)
        if len(tokens) > 7 and tokens[6] == "DO":
            columns, rows = int(tokens[7]), int(tokens[9])
            if len(tokens) > 11 and tokens[10] == "STEP":
                step_x, step_y = self.coordinate(tokens[11]), self.coordinate(tokens[12])
        self.rows.append((x, y, columns, rows, step_x, step_y))

    def component(self, tokens):
        self.components += 1
        if len(tokens) < 3 or not self.macro_match(tokens[2]):
            return
        tokens = spaced(" ".join(tokens))
        name, master = tokens[1], tokens[2]
        status, place, orient = "UNPLACED", None, None
        for group in split_options(tokens[3:]):
            if group and group[0] in STATUSES:
                points, index = self.points(group, 1)
                if len(points) != 1 or index >= len(group):
                    self.fail(f"bad placement of {name}")
                status, place, orient = group[0], points[0], group[index]
        if name in self.macros:
            self.fail(f"component {name} given twice")
        self.macros[name] = {"master": master, "status": status, "place": place, "orientation": orient}

    def pin(self, tokens):
        tokens = spaced(" ".join(tokens))
        name = tokens[1]
        pin = {"direction": None, "use": "SIGNAL", "special": False, "ports": []}
        port = None
        for group in split_options(tokens[2:]):
            if not group:
                continue
            keyword = group[0]
            if keyword == "DIRECTION":
                pin["direction"] = group[1]
            elif keyword == "USE":
                pin["use"] = group[1]
            elif keyword == "SPECIAL":
                pin["special"] = True
            elif keyword == "PORT" or (port is None and keyword in {"LAYER", "POLYGON", "VIA"} | STATUSES):
                port = {"shapes": [], "status": None, "place": None, "orientation": None}
                pin["ports"].append(port)
            if keyword in {"LAYER", "POLYGON", "VIA"}:
                port["shapes"].append(self.pin_shape(name, group))
            elif keyword in STATUSES:
                points, index = self.points(group, 1)
                if len(points) != 1 or index >= len(group):
                    self.fail(f"bad placement of pin {name}")
                port["status"], port["place"], port["orientation"] = keyword, points[0], group[index]
        if name in self.pins:
            self.fail(f"pin {name} given twice")
        self.pins[name] = pin

    def pin_shape(self, name, group):
        kind, layer = group[0], group[1]
        index = 2
        while index < len(group) and group[index] in {"MASK", "SPACING", "DESIGNRULEWIDTH"}:
            index += 2
        rule = " ".join(group[2:index])
        points, _ = self.points(group, index)
        if kind == "LAYER" and len(points) != 2 or kind == "POLYGON" and len(points) < 3 \
                or kind == "VIA" and len(points) != 1:
            self.fail(f"bad {kind} shape of pin {name}")
        if kind == "LAYER":
            (x0, y0), (x1, y1) = points
            points = [(min(x0, x1), min(y0, y1)), (max(x0, x1), max(y0, y1))]
        return (kind, layer, rule, tuple(points))

    # Derived figures

    def core(self):
        heights = sorted({row[1] for row in self.rows if row[3] == 1})
        pitches = [upper - lower for lower, upper in zip(heights, heights[1:])]
        if not pitches:
            raise DefError(f"{self.path}: the rows give no row height, so no core area")
        height = min(pitches)
        left = min(row[0] for row in self.rows)
        bottom = min(row[1] for row in self.rows)
        right = max(row[0] + row[2] * row[4] for row in self.rows)
        top = max(row[1] + max(row[3] - 1, 0) * row[5] + height for row in self.rows)
        return ((left, bottom), (right, top)), height

    def die_box(self):
        xs = [point[0] for point in self.die]
        ys = [point[1] for point in self.die]
        return min(xs), min(ys), max(xs), max(ys)

    def pin_edge(self, pin):
        # Supply pins cover the grid, so they are compared shape by shape but
        # take no place in an edge order.
        if pin["special"] or pin["use"] in {"POWER", "GROUND"}:
            return None, None
        corners = []
        for port in pin["ports"]:
            if port["place"] is None:
                continue
            transform = TRANSFORMS.get(port["orientation"])
            if transform is None:
                raise DefError(f"{self.path}: unknown orientation {port['orientation']}")
            for shape in port["shapes"]:
                for x, y in shape[3]:
                    dx, dy = transform(x, y)
                    corners.append((port["place"][0] + dx, port["place"][1] + dy))
        if not corners:
            return "unplaced", None
        left, bottom, right, top = self.die_box()
        xs = [corner[0] for corner in corners]
        ys = [corner[1] for corner in corners]
        touches = [edge for edge, hit in zip(EDGES, (min(xs) <= left, min(ys) <= bottom,
                                                     max(xs) >= right, max(ys) >= top)) if hit]
        centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        if len(touches) != 1:
            return ("inside" if not touches else "corner"), centre
        return touches[0], centre

    def edge_orders(self):
        edges = {}
        located = {}
        for name, pin in self.pins.items():
            edge, centre = self.pin_edge(pin)
            if edge is None:
                continue
            located[name] = edge
            if edge in EDGES:
                along = centre[1] if edge in {"left", "right"} else centre[0]
                edges.setdefault(edge, []).append((along, name))
        return located, {edge: [name for _, name in sorted(entries)] for edge, entries in edges.items()}


# Comparison

def shape_text(shape):
    kind, layer, rule, points = shape
    rule = f" {rule}" if rule else ""
    return f"{kind} {layer}{rule} " + " ".join(point_text(point) for point in points)


def compare_pins(first, second, differences):
    names = sorted(set(first.pins) | set(second.pins))
    for name in names:
        if name not in second.pins:
            differences.append(f"pin {name}: only in A")
            continue
        if name not in first.pins:
            differences.append(f"pin {name}: only in B")
            continue
        pin_a, pin_b = first.pins[name], second.pins[name]
        for field in ("direction", "use", "special"):
            if pin_a[field] != pin_b[field]:
                differences.append(f"pin {name}: {field} {pin_a[field]} in A, {pin_b[field]} in B")
        ports_a, ports_b = pin_a["ports"], pin_b["ports"]
        if len(ports_a) != len(ports_b):
            differences.append(f"pin {name}: {len(ports_a)} ports in A, {len(ports_b)} in B")
            continue
        for number, (port_a, port_b) in enumerate(zip(ports_a, ports_b)):
            label = f"pin {name}" if len(ports_a) == 1 else f"pin {name} port {number}"
            compare_port(label, port_a, port_b, differences)
    return len(names)


def compare_port(label, port_a, port_b, differences):
    layers_a = sorted({shape[1] for shape in port_a["shapes"]})
    layers_b = sorted({shape[1] for shape in port_b["shapes"]})
    if layers_a != layers_b:
        differences.append(f"{label}: layer {' '.join(layers_a) or 'none'} in A, {' '.join(layers_b) or 'none'} in B")
    shapes_a, shapes_b = sorted(port_a["shapes"]), sorted(port_b["shapes"])
    if shapes_a != shapes_b:
        only_a = [shape for shape in shapes_a if shape not in shapes_b]
        only_b = [shape for shape in shapes_b if shape not in shapes_a]
        if len(shapes_a) == 1 and len(shapes_b) == 1:
            differences.append(f"{label}: shape {shape_text(shapes_a[0])} in A, {shape_text(shapes_b[0])} in B")
        else:
            example = shape_text((only_a or only_b)[0])
            differences.append(f"{label}: {len(only_a)} shapes only in A and {len(only_b)} only in B"
                               f" (first: {example})")
    if port_a["place"] != port_b["place"]:
        place_a = point_text(port_a["place"]) if port_a["place"] else "none"
        place_b = point_text(port_b["place"]) if port_b["place"] else "none"
        differences.append(f"{label}: place {place_a} in A, {place_b} in B")
    for field in ("orientation", "status"):
        if port_a[field] != port_b[field]:
            differences.append(f"{label}: {field} {port_a[field]} in A, {port_b[field]} in B")


def where(edge):
    if edge in EDGES:
        return f"on the {edge} edge"
    return {"inside": "inside the die", "corner": "at a corner"}.get(edge, edge)


def compare_orders(first, second, differences):
    located_a, orders_a = first.edge_orders()
    located_b, orders_b = second.edge_orders()
    for name in sorted(set(located_a) & set(located_b)):
        if located_a[name] != located_b[name]:
            differences.append(f"pin {name}: {where(located_a[name])} in A, {where(located_b[name])} in B")
    off_edge = sorted(name for name, edge in located_a.items() if edge not in EDGES)
    # Order is judged over the pins that both layouts put on the edge, so
    # that a missing or moved pin is reported once, above.
    counts = {}
    for edge in EDGES:
        order_a, order_b = orders_a.get(edge, []), orders_b.get(edge, [])
        counts[edge] = len(order_a)
        common = set(order_a) & set(order_b)
        order_a = [name for name in order_a if name in common]
        order_b = [name for name in order_b if name in common]
        mismatches = [index for index, pair in enumerate(zip(order_a, order_b)) if pair[0] != pair[1]]
        if mismatches:
            first_index = mismatches[0]
            differences.append(f"pin order on the {edge} edge: {len(mismatches)} positions differ, first at"
                               f" position {first_index} ({order_a[first_index]} in A, {order_b[first_index]} in B)")
    return counts, off_edge


def compare_macros(first, second, differences):
    names = sorted(set(first.macros) | set(second.macros))
    for name in names:
        if name not in second.macros:
            differences.append(f"macro {name}: only in A")
            continue
        if name not in first.macros:
            differences.append(f"macro {name}: only in B")
            continue
        macro_a, macro_b = first.macros[name], second.macros[name]
        for field in ("master", "status", "place", "orientation"):
            value_a, value_b = macro_a[field], macro_b[field]
            if value_a != value_b:
                if field == "place":
                    value_a = point_text(value_a) if value_a else "none"
                    value_b = point_text(value_b) if value_b else "none"
                differences.append(f"macro {name}: {field} {value_a} in A, {value_b} in B")
    return len(names)


def box_text(points):
    return " ".join(point_text(point) for point in points)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", metavar="A.def", help="revision A's layout")
    parser.add_argument("second", metavar="B.def", help="revision B's layout of the same level")
    parser.add_argument("--macro-pattern", action="append", default=[],
                        help="further macro masters, as a glob (may be repeated)")
    arguments = parser.parse_args()

    patterns = list(MACRO_PATTERNS) + arguments.macro_pattern
    macro_match = re.compile("|".join(translate(pattern) for pattern in patterns)).match
    try:
        first = Layout(arguments.first, macro_match)
        second = Layout(arguments.second, macro_match)
        core_a, height_a = first.core()
        core_b, _ = second.core()
    except DefError as error:
        print(f"cannot read {error}")
        print("FAIL")
        return 1

    print(f"A: {first.path} ({first.design}, {first.components} components)")
    print(f"B: {second.path} ({second.design}, {second.components} components)")
    differences = []
    if first.design != second.design:
        differences.append(f"design {first.design} in A, {second.design} in B")
    if first.die != second.die:
        differences.append(f"die area {box_text(first.die)} in A, {box_text(second.die)} in B")
    if core_a != core_b:
        differences.append(f"core area {box_text(core_a)} in A, {box_text(core_b)} in B")

    pin_count = compare_pins(first, second, differences)
    edge_counts, off_edge = compare_orders(first, second, differences)
    macro_count = compare_macros(first, second, differences)

    empty = []
    for layout, label in ((first, "A"), (second, "B")):
        if not layout.pins:
            empty.append(f"{label} has no pins")
        if not layout.macros:
            empty.append(f"{label} has no macros among masters {' '.join(patterns)}")

    for line in differences + empty:
        print(line)

    masters = {}
    for macro in first.macros.values():
        masters[macro["master"]] = masters.get(macro["master"], 0) + 1
    edges = ", ".join(f"{edge} {edge_counts[edge]}" for edge in EDGES)
    print(f"die area: {box_text(first.die)} um")
    print(f"core area: {box_text(core_a)} um, from the rows' extent (DEF gives no core),"
          f" with a row height of {um(height_a)} um from the row pitch")
    print(f"pins compared: {pin_count}, in edge order in A: {edges}")
    if off_edge:
        print(f"pins on no single edge, compared by place only: {len(off_edge)} ({' '.join(off_edge[:5])})")
    masters = ", ".join(f"{master} {count}" for master, count in sorted(masters.items()))
    print(f"macros compared: {macro_count}, in A: {masters or 'none'}")
    if differences or empty:
        counts = []
        if differences:
            counts.append(f"{len(differences)} difference{'s' if len(differences) > 1 else ''}")
        print("FAIL: " + ", ".join(counts + empty))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
