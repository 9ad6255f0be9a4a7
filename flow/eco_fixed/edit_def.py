#!/usr/bin/env python3
"""Applies the metal-only map to release 1.3's final DEF, without new wires.

Usage: edit_def.py START.def MAP.tsv PINS.tsv OUT.def TASKS.tsv NETS.txt CELLS.lef [CELLS.lef ...]

Every pin of the map leaves its old net and joins its new one. Where a pin leaves a routed net, the old net's
access to it (its M1 shapes and V1 cuts inside the pin's box) is cut; every other shape stays. TASKS lists, for each
net that gains pins, the pins that the router must join: the new ones, and on a net that already has wires the one
old pin nearest to them, whose wiring the new branch meets. NETS is the set of distinct nets that change.
"""
import re
import sys

WIDTH = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}
VIAS = {"VIA12": ("M1", "M2"), "VIA23": ("M2", "M3"), "VIA34": ("M3", "M4"), "VIA45": ("M4", "M5"),
        "VIA56": ("M5", "M6"), "VIA67": ("M6", "M7"), "VIA78": ("M7", "M8"), "VIA89": ("M8", "M9")}
PIN_LAYERS = ("M1", "M2")
REACH = 1000
STUB = 2000


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def plain(name):
    return name.replace("\\", "")


def read_map(path):
    rows = []
    for line in open(path):
        if line.startswith("#") or line.startswith("cell\t") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            sys.exit(f"edit_def: map line with {len(fields)} fields: {line.strip()}")
        rows.append(fields)
    if not rows:
        sys.exit("edit_def: the map has no row")
    return rows


def read_pins(path):
    boxes = {}
    for line in open(path):
        inst, pin, net, *box = line.rstrip("\n").split("\t")
        boxes[(plain(inst), pin)] = tuple(int(value) for value in box)
    return boxes


class Net:
    def __init__(self, name, lines):
        self.name = name
        self.original = "\n".join(lines) + "\n"
        self.modified = False
        self.connections = []
        self.options = []
        self.routes = []
        header = " ".join(line.strip() for line in lines if not re.match(r"\s*(\+ ROUTED|NEW) ", line))
        header = header.rstrip(";").strip()
        body = header[len("- ") + len(name):]
        for match in re.finditer(r"\( (\S+) (\S+) \)|(\+ [^+(]+)", body):
            if match.group(1):
                self.connections.append((match.group(1), match.group(2)))
            else:
                self.options.append(match.group(3).strip())
        for line in lines:
            if re.match(r"\s*(\+ ROUTED|NEW) ", line):
                self.routes.append(re.sub(r"^\s*(\+ ROUTED|NEW) ", "", line.rstrip().rstrip(";").rstrip()))

    def text(self):
        if not self.modified:
            return self.original
        parts = [f"    - {self.name}"] + [f"( {inst} {pin} )" for inst, pin in self.connections]
        lines, line = [], ""
        for part in parts:
            if len(line) + len(part) > 150:
                lines.append(line)
                line = "     "
            line += " " + part if line else part
        options = " ".join(self.options) if self.options else "+ USE SIGNAL"
        lines.append(line + " " + options)
        for index, route in enumerate(self.routes):
            lines.append(("      + ROUTED " if index == 0 else "      NEW ") + route)
        lines[-1] += " ;"
        return "\n".join(lines) + "\n"


def element_point(route):
    match = re.match(r"(\S+)(?: TAPER)? \( (-?\d+) (-?\d+) \)(.*)", route)
    if not match:
        sys.exit(f"edit_def: cannot read the route element '{route}'")
    return match.group(1), int(match.group(2)), int(match.group(3)), match.group(4).strip()


def shapes(route):
    """Layer boxes of one route element: a segment, a patch or a via."""
    layer, x, y, rest = element_point(route)
    if rest.startswith("VIA"):
        name = rest.split()[0]
        if name not in VIAS:
            sys.exit(f"edit_def: unknown via {name}")
        return [(via_layer, x - 14, y - 14, x + 14, y + 14) for via_layer in VIAS[name]]
    if rest.startswith("RECT"):
        dx1, dy1, dx2, dy2 = (int(value) for value in re.findall(r"-?\d+", rest))
        return [(layer, x + dx1, y + dy1, x + dx2, y + dy2)]
    match = re.match(r"\( (\S+) (\S+) \)", rest)
    half = WIDTH[layer] // 2
    if not match:
        return [(layer, x - half, y - half, x + half, y + half)]
    x2 = x if match.group(1) == "*" else int(match.group(1))
    y2 = y if match.group(2) == "*" else int(match.group(2))
    return [(layer, min(x, x2) - half, min(y, y2) - half, max(x, x2) + half, max(y, y2) + half)]


def overlap(first, second):
    return (first[0] == second[0] and first[1] <= second[3] and second[1] <= first[3]
            and first[2] <= second[4] and second[2] <= first[4])


PIN_SHAPES = {}


def on_pin(element, box):
    """An element touches a pin: its exact shapes where the LEF gives them, else its box on both metals."""
    exact = PIN_SHAPES.get(box)
    if exact is not None:
        return any(overlap(shape, pin) for shape in element for pin in exact)
    return any(shape[0] in PIN_LAYERS and overlap(shape, (shape[0],) + box) for shape in element)


def near(shape, box):
    layer, x1, y1, x2, y2 = shape
    return x1 >= box[0] - REACH and x2 <= box[2] + REACH and y1 >= box[1] - REACH and y2 <= box[3] + REACH


def prune(routes, cut_box, kept_boxes):
    """Cuts a net's access to one pin: the elements on the pin go, then every element left dangling by that, back
    to the first one that still joins two others or lands on a kept pin, within a micron of the pin."""
    elements = [shapes(route) for route in routes]
    removed = {index for index, element in enumerate(elements) if on_pin(element, cut_box)}
    if not removed:
        return routes, 0

    def neighbours(index):
        return [other for other in range(len(elements)) if other != index and other not in removed
                and any(overlap(a, b) for a in elements[index] for b in elements[other])]

    def open_side(index):
        """A via that nothing meets on one of its two layers, once the cut is made."""
        for shape in elements[index]:
            joined = any(overlap(shape, other) for other_index in neighbours(index) for other in elements[other_index])
            on_kept = any(on_pin([shape], box) for box in kept_boxes)
            if not joined and not on_kept:
                return True
        return False

    frontier = set(removed)
    while frontier:
        candidates = set()
        for index in frontier:
            candidates.update(neighbours(index))
        frontier = set()
        for index in candidates:
            if index in removed or not all(near(shape, cut_box) for shape in elements[index]):
                continue
            if len(elements[index]) == 2 and open_side(index):
                removed.add(index)
                frontier.add(index)
                continue
            if any(on_pin(elements[index], box) for box in kept_boxes):
                continue
            if len(neighbours(index)) <= 1:
                removed.add(index)
                frontier.add(index)
    return [route for index, route in enumerate(routes) if index not in removed], len(removed)


OUTPUTS = {"Y", "QN", "Q", "L", "H", "GCLK", "CON", "SN"}
HORIZONTAL = {"M2", "M4", "M6", "M8"}


def reaching(name, elements, kept, boxes):
    """The pins that reach the net's driver through the given wiring."""
    count = len(elements)
    parent = list(range(count + len(kept)))

    def find(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first in range(count):
        for second in range(first + 1, count):
            if any(overlap(a, b) for a in elements[first] for b in elements[second]):
                parent[find(first)] = find(second)
    for index, key in enumerate(kept):
        if key not in boxes:
            sys.exit(f"edit_def: no box for {key[0]} {key[1]} on {name}")
        for element in range(count):
            if on_pin(elements[element], boxes[key]):
                parent[find(count + index)] = find(element)
    drivers = [count + index for index, key in enumerate(kept) if key[1] in OUTPUTS]
    if len(drivers) != 1:
        sys.exit(f"edit_def: {name} has {len(drivers)} drivers")
    root = find(drivers[0])
    return {key for index, key in enumerate(kept) if find(count + index) == root}, \
        [element for element in range(count) if find(element) == root]


def join_point(name, elements, driven, boxes, targets):
    """A terminal for the new branches on the driver's wiring: its nearest segment on m2 to m5, clear of the
    segment's ends where vias land."""
    cx = sum((boxes[key][0] + boxes[key][2]) / 2 for key in targets) / len(targets)
    cy = sum((boxes[key][1] + boxes[key][3]) / 2 for key in targets) / len(targets)
    for scale in (3, 1, 0):
        best, best_distance = None, float("inf")
        for element in driven:
            if len(elements[element]) != 1:
                continue
            layer, x1, y1, x2, y2 = elements[element][0]
            if layer not in ("M2", "M3", "M4", "M5"):
                continue
            width = WIDTH[layer]
            margin = scale * width
            if layer in HORIZONTAL:
                if x2 - x1 < max(3 * margin, 2 * width):
                    continue
                px, py = max(x1 + margin, min(cx, x2 - margin)), (y1 + y2) / 2
            else:
                if y2 - y1 < max(3 * margin, 2 * width):
                    continue
                px, py = (x1 + x2) / 2, max(y1 + margin, min(cy, y2 - margin))
            distance = abs(px - cx) + abs(py - cy) + (1000 if layer == "M2" else 0)
            if distance < best_distance:
                px, py = int(px), int(py)
                box = (px - width, y1, px + width, y2) if layer in HORIZONTAL else (x1, py - width, x2, py + width)
                best, best_distance = (layer, box), distance
        if best:
            return best
    sys.exit(f"edit_def: {name} has no segment on m2 to m5 for its new branches to meet")


def read_macros(paths):
    """Each macro's size and its pins' shapes on the first two metals, in microns."""
    macros = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", macro.group(2), re.S):
                layer, rects = None, []
                for line in pin.group(2).splitlines():
                    words = line.split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and layer in PIN_LAYERS:
                        rects.append((layer,) + tuple(float(value) for value in words[1:5]))
                pins[pin.group(1)] = rects
            if size:
                macros[macro.group(1)] = (float(size.group(1)), float(size.group(2)), pins)
    return macros


def pin_shapes(text, units, macros, wanted):
    """Placed shapes of the wanted pins, from the DEF's components and the macros' LEF."""
    begin = text.index("\nCOMPONENTS")
    section = text[begin:text.index("END COMPONENTS", begin)]
    cells = {inst for inst, pin in wanted}
    placed = {}
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name = plain(match.group(1))
        if name in cells:
            placed[name] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    result = {}
    for inst, pin in wanted:
        if inst not in placed:
            continue
        master, x, y, orient = placed[inst]
        if master not in macros:
            sys.exit(f"edit_def: no LEF for {master}")
        width, height, pins = macros[master]
        width, height = round(width * units), round(height * units)
        shapes_on = []
        for layer, x1, y1, x2, y2 in pins.get(pin, []):
            corners = []
            for px, py in ((round(x1 * units), round(y1 * units)), (round(x2 * units), round(y2 * units))):
                if orient == "N":
                    corners.append((x + px, y + py))
                elif orient == "S":
                    corners.append((x + width - px, y + height - py))
                elif orient == "FN":
                    corners.append((x + width - px, y + py))
                elif orient == "FS":
                    corners.append((x + px, y + height - py))
                else:
                    sys.exit(f"edit_def: orientation {orient} of {inst}")
            (ax, ay), (bx, by) = corners
            shapes_on.append((layer, min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)))
        result[(inst, pin)] = shapes_on
    return result


def main():
    if len(sys.argv) < 8:
        sys.exit(__doc__)
    start, map_path, pins_path, out_path, tasks_path, nets_path = sys.argv[1:7]
    global PIN_SHAPES
    text = open(start).read()
    begin = text.index("\nNETS ")
    end = text.index("\nEND NETS", begin)
    section = text[begin + 1:end + 1].split("\n")
    count_line, body = section[0], section[1:]
    nets, order, current = {}, [], []
    for line in body:
        if not line.strip():
            continue
        current.append(line)
        if line.rstrip().endswith(";"):
            name = current[0].split()[1]
            nets[plain(name)] = Net(name, current)
            order.append(plain(name))
            current = []
    if current:
        sys.exit("edit_def: the NETS section ends inside a net")
    declared = int(count_line.split()[1])
    if declared != len(order):
        sys.exit(f"edit_def: NETS declares {declared} nets, {len(order)} read")

    rows = read_map(map_path)
    boxes = read_pins(pins_path)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    exact = pin_shapes(text, units, read_macros(sys.argv[7:]), list(boxes))
    PIN_SHAPES = {boxes[key]: shapes_on for key, shapes_on in exact.items() if shapes_on}
    old_routes = {name: list(net.routes) for name, net in nets.items()}
    cut_nets = set()
    changed, gained, created = set(), {}, []
    cut_count = 0
    cut_boxes = []
    for cell, master, pin, old, new, reason in rows:
        key = (cell, pin)
        if old != "-":
            net = nets.get(old)
            if net is None:
                sys.exit(f"edit_def: {cell} {pin}: old net {old} is not in the DEF")
            before = len(net.connections)
            net.connections = [(inst, name) for inst, name in net.connections if (plain(inst), name) != key]
            if len(net.connections) != before - 1:
                sys.exit(f"edit_def: {cell} {pin} is not on {old}")
            if key not in boxes:
                sys.exit(f"edit_def: no box for {cell} {pin}")
            kept_boxes = [boxes[(plain(inst), name)] for inst, name in net.connections if (plain(inst), name) in boxes]
            kept, removed = prune(net.routes, boxes[key], kept_boxes)
            earlier = [box for (name, box) in cut_boxes if name == old and overlap(("M",) + box, ("M",) + boxes[key])]
            if net.routes and removed == 0 and not earlier:
                sys.exit(f"edit_def: {old} has no access shape on {cell} {pin} to cut")
            cut_boxes.append((old, boxes[key]))
            cut_nets.add(old)
            net.routes = kept
            net.modified = True
            cut_count += removed
            print(f"cut {old} at {cell} {pin}: {removed} shapes")
            changed.add(old)
        if new != "-":
            if new not in nets:
                nets[new] = Net(new, [f"    - {new} + USE SIGNAL ;"])
                order.append(new)
                created.append(new)
            nets[new].connections.append((escape(cell), pin))
            nets[new].modified = True
            gained.setdefault(new, []).append(key)
            changed.add(new)

    with open(tasks_path, "w") as tasks:
        tasks.write("net\tinst\tpin\trole\n")
        for name in sorted(changed):
            net = nets[name]
            pins = list(gained.get(name, []))
            new_keys = set(pins)
            kept = [(plain(inst), pin) for inst, pin in net.connections if (plain(inst), pin) not in new_keys]
            if pins and not net.routes and name in cut_nets:
                print(f"{name}: the cut took every wire, routed anew")
                pins = kept + pins
            if net.routes:
                elements = [shapes(route) for route in net.routes]
                driven, driver_elements = reaching(name, elements, kept, boxes)
                if name in cut_nets:
                    before, _ = reaching(name, [shapes(route) for route in old_routes[name]], kept, boxes)
                    for key in sorted(before - driven):
                        print(f"{name}: {key[0]} {key[1]} rejoins the net's wiring")
                        pins.append(key)
                length = sum(max(shape[3] - shape[1], shape[4] - shape[2]) for element in driver_elements
                             for shape in elements[element] if len(elements[element]) == 1)
                if pins and name in cut_nets and length < STUB:
                    # the cut left only a stub at the driver: its wires go, and the net is routed anew
                    print(f"{name}: {len(net.routes)} shapes of a {length / 1000:.2f} um stub removed, routed anew")
                    net.routes = []
                    net.modified = True
                    pins = kept + pins
                elif pins:
                    layer, box = join_point(name, elements, driver_elements, boxes, pins)
                    tasks.write(f"{name}\t{layer}\t{' '.join(str(value) for value in box)}\tjoin\n")
            for inst, pin in pins:
                tasks.write(f"{name}\t{inst}\t{pin}\tnew\n")

    lines = [f"NETS {len(order)} ;"] + [nets[name].text().rstrip("\n") for name in order]
    with open(out_path, "w") as out:
        out.write(text[:begin + 1] + "\n".join(lines) + text[end:])
    with open(nets_path, "w") as out:
        out.write("\n".join(sorted(changed)) + "\n")
    print(f"map rows {len(rows)}, nets changed {len(changed)} ({len(created)} new), access shapes cut {cut_count}")


if __name__ == "__main__":
    main()
