"""A level's LEF abstract against its routed DEF: size, pins, layers and obstructions."""

import argparse
import re
import sys
from collections import defaultdict

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


# Statements that open or close a block end with the line, not with a semicolon
BLOCKS = {"MACRO", "PIN", "OBS", "PORT", "END", "VIA", "VIARULE", "SITE", "UNITS", "PROPERTYDEFINITIONS",
          "NONDEFAULTRULE", "BEGINEXT"}


def lef_statements(path):
    """Each statement's words, the keyword in capitals, with the blocks that it stands in."""
    with open(path) as file:
        text = re.sub(r'"[^"]*"', '""', file.read())
    blocks = []
    statement = []
    for line in text.splitlines():
        for token in line.split("#", 1)[0].replace(";", " ; ").split():
            if token == ";":
                yield tuple(blocks), statement
                statement = []
            else:
                statement.append(token.upper() if not statement else token)
        if statement and (statement[0] in BLOCKS or (statement[0] == "LAYER" and len(statement) == 2)):
            if statement[0] == "END":
                blocks = blocks[:-1]
            else:
                yield tuple(blocks), statement
                blocks.append(tuple(statement[:2]))
            statement = []


def read_tech(path):
    """Routing layers in order, their default widths in microns, and each via's routing layers."""
    order = []
    widths = {}
    vias = defaultdict(set)
    for blocks, statement in lef_statements(path):
        if len(blocks) != 1:
            continue
        kind, name = blocks[0][0], blocks[0][-1]
        if kind == "LAYER" and statement[:2] == ["TYPE", "ROUTING"]:
            order.append(name)
            widths[name] = 0.0
        elif kind == "LAYER" and statement[0] == "WIDTH" and name in widths:
            widths[name] = float(statement[1])
        elif kind == "VIA" and statement[0] == "LAYER":
            vias[name].add(statement[1])
    return order, widths, {via: layers & set(order) for via, layers in vias.items()}


def read_lef(path, units):
    """The first macro of a LEF: name, size in DEF units, pins and obstructions."""
    macro = size = None
    origin = (0, 0)
    pins = {}
    obstructions = defaultdict(list)
    layer = None

    def scaled(values):
        return [round(float(value) * units) for value in values]

    for blocks, statement in lef_statements(path):
        if not blocks or blocks[0][0] != "MACRO":
            if macro is not None:
                break
            continue
        macro = blocks[0][1]
        inner = [block[0] for block in blocks[1:]]
        head = statement[0]
        if inner == [] and head == "SIZE":
            size = tuple(scaled([statement[1], statement[3]]))
        elif inner == [] and head == "ORIGIN":
            origin = tuple(scaled(statement[1:3]))
        elif inner == [] and head == "PIN":
            pins[statement[1]] = {"direction": None, "use": None, "shapes": set()}
        elif inner == ["PIN"] and head in ("DIRECTION", "USE"):
            pins[blocks[1][1]][head.lower()] = statement[1]
        elif inner in (["PIN", "PORT"], ["OBS"]) and head == "LAYER":
            layer = statement[1]
        elif inner in (["PIN", "PORT"], ["OBS"]) and head in ("RECT", "POLYGON"):
            points = scaled(statement[3:] if statement[1] == "MASK" else statement[1:])
            xs, ys = points[0::2], points[1::2]
            box = (min(xs) - origin[0], min(ys) - origin[1], max(xs) - origin[0], max(ys) - origin[1])
            if inner == ["OBS"]:
                obstructions[layer].append(box)
            else:
                pins[blocks[1][1]]["shapes"].add((layer, box))
    return macro, size, pins, obstructions


def def_statements(file, end):
    statement = ""
    for line in file:
        if line.startswith(end):
            return
        statement += line
        if statement.rstrip().endswith(";"):
            yield statement
            statement = ""


def read_def(path, routing_layers, widths, tech_vias, wanted_layers):
    """Design name, units, die area, pins and routed layers of a DEF. Shapes are kept only on
    wanted_layers, the layers that the abstract does not close over the whole die."""
    design = None
    units = None
    die = None
    pins = {}
    extents = {}
    shapes = defaultdict(list)
    vias = {name: set(layers) for name, layers in tech_vias.items()}

    def add(layer, box, owner):
        if layer not in routing_layers:
            return
        if layer in extents:
            old = extents[layer]
            extents[layer] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
        else:
            extents[layer] = box
        if layer in wanted_layers:
            shapes[layer].append((box, owner))

    def route(text, owner, special):
        for segment in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER|SHIELD\s+\S+)\s+", text)[1:]:
            words = segment.replace("(", " ( ").replace(")", " ) ").split()
            layer = words[0]
            width = widths.get(layer, 0.0) * units
            position = 1
            if special and position < len(words) and re.fullmatch(r"\d+", words[position]):
                width = int(words[position])
                position += 1
            half = width / 2
            extension = 0 if special else half
            previous = None
            while position < len(words):
                word = words[position]
                if word == "(":
                    closing = words.index(")", position)
                    values = words[position + 1:closing]
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    point = (x, y)
                    if previous is not None and width > 0:
                        (x1, y1), (x2, y2) = previous, point
                        grow_x = extension if y1 == y2 else half
                        grow_y = extension if x1 == x2 else half
                        add(layer, (min(x1, x2) - grow_x, min(y1, y2) - grow_y, max(x1, x2) + grow_x, max(y1, y2) + grow_y), owner)
                    previous = point
                    position = closing + 1
                elif word == "RECT" and previous is not None:
                    values = [int(value) for value in words[position + 2:position + 6]]
                    add(layer, (previous[0] + values[0], previous[1] + values[1], previous[0] + values[2], previous[1] + values[3]), owner)
                    position += 7
                elif word in vias and previous is not None:
                    for via_layer in vias[word]:
                        add(via_layer, (previous[0], previous[1], previous[0], previous[1]), owner)
                    position += 1
                elif word == "+" and position + 1 < len(words) and words[position + 1] in ("SHAPE", "STYLE", "MASK"):
                    position += 3
                else:
                    position += 1

    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "VIAS":
                for statement in def_statements(file, "END VIAS"):
                    name = statement.split()[1]
                    found = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", statement)
                    vias[name] = {found.group(1), found.group(2)} if found else set(re.findall(r"\+\s*RECT\s+(\S+)", statement))
            elif words[0] == "PINS":
                for statement in def_statements(file, "END PINS"):
                    name = statement.split()[1]
                    direction = re.search(r"\+\s*DIRECTION\s+(\S+)", statement)
                    use = re.search(r"\+\s*USE\s+(\S+)", statement)
                    pin = {"direction": direction and direction.group(1), "use": use and use.group(1), "shapes": set()}
                    ports = re.split(r"\+\s*PORT\b", statement)
                    for port in ports[1:] if len(ports) > 1 else ports:
                        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
                        if place is None:
                            continue
                        x0, y0, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
                        turn = ORIENTATIONS[orientation]
                        for found in re.finditer(r"\+\s*LAYER\s+(\S+)[^(]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                            corners = [turn(int(found.group(2)), int(found.group(3))), turn(int(found.group(4)), int(found.group(5)))]
                            xs = [x0 + corner[0] for corner in corners]
                            ys = [y0 + corner[1] for corner in corners]
                            box = (min(xs), min(ys), max(xs), max(ys))
                            pin["shapes"].add((found.group(1), box))
                            add(found.group(1), box, name)
                    pins[name] = pin
            elif words[0] in ("NETS", "SPECIALNETS"):
                special = words[0] == "SPECIALNETS"
                for statement in def_statements(file, "END " + words[0]):
                    route(statement, statement.split()[1], special)
    return design, units, die, pins, extents, shapes


def inside(box, outer):
    return outer[0] <= box[0] and outer[1] <= box[1] and box[2] <= outer[2] and box[3] <= outer[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract under check")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout of the same level")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the routing layers and vias")
    arguments = parser.parse_args()

    order, widths, tech_vias = read_tech(arguments.tech_lef)
    if not order:
        print(f"FAIL check_lef_view: no routing layer in {arguments.tech_lef}")
        return 1
    failures = []

    # Units come from the DEF; a first pass over its head is enough
    with open(arguments.def_file) as file:
        units = next((int(line.split()[3]) for line in file if line.startswith("UNITS")), None)
    if units is None:
        print(f"FAIL check_lef_view: no UNITS in {arguments.def_file}")
        return 1
    macro, size, lef_pins, obstructions = read_lef(arguments.lef, units)
    if macro is None or size is None:
        print(f"FAIL check_lef_view: no macro with a SIZE in {arguments.lef}")
        return 1

    # Layers that the abstract does not close over the whole die keep their shapes for a closer look
    whole = (0, 0, size[0], size[1])
    closed = {layer for layer, boxes in obstructions.items() if any(inside(whole, box) for box in boxes)}
    open_layers = set(order) - closed
    design, _, die, def_pins, extents, shapes = read_def(arguments.def_file, set(order), widths, tech_vias, open_layers)

    def rank(layer):
        return order.index(layer) if layer in order else len(order)

    def microns(box):
        return "(" + " ".join(f"{value / units:g}" for value in box) + ")"

    # Name and size
    if macro != design:
        failures.append(f"macro {macro} in the LEF, design {design} in the layout")
    if die is None:
        failures.append("the layout has no DIEAREA")
    elif (die[2] - die[0], die[3] - die[1]) != size or die[:2] != (0, 0):
        failures.append(f"size {size[0] / units:g} x {size[1] / units:g} um in the LEF, die {microns(die)} in the layout")

    # Pins
    for name in sorted(set(def_pins) - set(lef_pins)):
        failures.append(f"pin {name} of the layout is missing from the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        failures.append(f"pin {name} of the LEF is not a pin of the layout")
    for name in sorted(set(def_pins) & set(lef_pins)):
        lef, layout = lef_pins[name], def_pins[name]
        if lef["direction"] != layout["direction"]:
            failures.append(f"pin {name} is {lef['direction']} in the LEF, {layout['direction']} in the layout")
        if lef["use"] and layout["use"] and lef["use"] != layout["use"]:
            failures.append(f"pin {name} is used as {lef['use']} in the LEF, {layout['use']} in the layout")
        for layer, box in sorted(lef["shapes"] - layout["shapes"]):
            failures.append(f"pin {name} has {layer} {microns(box)} in the LEF, which the layout's pin lacks")
        for layer, box in sorted(layout["shapes"] - lef["shapes"]):
            failures.append(f"pin {name} has {layer} {microns(box)} in the layout, which the LEF's pin lacks")
        if not layout["shapes"]:
            failures.append(f"pin {name} has no shape in the layout")

    # Layers
    pin_layers = {layer for pin in lef_pins.values() for layer, _ in pin["shapes"]}
    lef_layers = (pin_layers | set(obstructions)) & set(order)
    used = set(extents)
    for layer in sorted(lef_layers - used, key=rank):
        failures.append(f"layer {layer} is in the LEF, but the layout has nothing on it")

    # Obstructions: every routed shape lies under an obstruction or within a pin of its layer
    for layer in sorted(used, key=rank):
        if layer in closed:
            covering = [box for box in obstructions[layer] if inside(whole, box)]
            if not inside(extents[layer], covering[0]):
                failures.append(f"{layer} reaches {microns(extents[layer])}, outside the LEF's obstruction {microns(covering[0])}")
            continue
        boxes = obstructions.get(layer, []) + [box for pin in lef_pins.values() for shape_layer, box in pin["shapes"] if shape_layer == layer]
        outside = [(box, owner) for box, owner in shapes[layer] if not any(inside(box, cover) for cover in boxes)]
        if outside:
            box, owner = outside[0]
            failures.append(f"{layer} has {len(outside)} routed shapes under no obstruction or pin of the LEF, "
                            f"the first {microns(box)} of {owner}")

    print(f"check_lef_view: {arguments.lef} against {arguments.def_file}: macro {macro}, "
          f"{size[0] / units:g} x {size[1] / units:g} um, {len(lef_pins)} pins in the LEF, {len(def_pins)} in the layout")
    print(f"check_lef_view: layers of the layout {' '.join(sorted(used, key=rank))}; "
          f"closed over the die in the LEF {' '.join(sorted(closed, key=rank))}; "
          f"pins of the LEF on {' '.join(sorted(pin_layers, key=rank))}")
    for failure in failures:
        print(f"FAIL check_lef_view: {failure}")
    if failures:
        print(f"FAIL check_lef_view: {arguments.lef}, {len(failures)} mismatches")
        return 1
    print(f"PASS check_lef_view: {arguments.lef} matches the layout in size, pins, layers and obstructions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
