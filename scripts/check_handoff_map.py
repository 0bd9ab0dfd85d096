#!/usr/bin/env python3
"""A product's hand-off views, under the inverse of the set's name map, against the signed-off build."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from audit_cells import VERILOG_TOKEN  # noqa: E402
from handoff_names import rename_lef, rename_liberty, rename_spef, rename_verilog  # noqa: E402

TEXT_KINDS = {
    ".tsv": (lambda text, mapping: (text, 0), set()),
    ".lef": (rename_lef, {"LEF macro"}),
    ".lib": (rename_liberty, {"Liberty library", "Liberty cell"}),
    ".spef": (rename_spef, {"SPEF design"}),
}
SHOWN = 10


def name_map(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["build name", "hand-off name", "kind"]:
            sys.exit(f"FAIL check_handoff_map: {path} has no header row")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"FAIL check_handoff_map: unparsed row in {path}: {line.strip()}")
            rows.append((fields[0], fields[1], set(fields[2].split(", "))))
    if not rows:
        sys.exit(f"FAIL check_handoff_map: {path} maps no name")
    return rows


def inverse(rows, kinds):
    return {new: old for old, new, kind in rows if kind & kinds}


# GDS
def compare_gds(handoff, build, mapping):
    import klayout.db as db

    layout = db.Layout()
    layout.read(handoff)
    renamed = 0
    for cell in list(layout.each_cell()):
        if cell.name in mapping:
            layout.rename_cell(cell.cell_index(), mapping[cell.name])
            renamed += 1
    reference = db.Layout()
    reference.read(build)

    differences = []
    current = [""]

    def note(text):
        if len(differences) < SHOWN:
            differences.append(f"{current[0]}: {text}")
        else:
            differences.append(None)

    def begin_cell(cell_a, cell_b):
        current[0] = cell_a.name if cell_a else cell_b.name

    def begin_layer(layer, index_a, index_b):
        current[0] = current[0].split(" ")[0] + f" {layer}"

    diff = db.LayoutDiff()
    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    diff.on_cell_in_a_only = lambda cell: note(f"structure {cell.name} only in the hand-off GDS")
    diff.on_cell_in_b_only = lambda cell: note(f"structure {cell.name} only in the signed-off GDS")
    diff.on_layer_in_a_only = lambda layer: note(f"layer {layer} only in the hand-off GDS")
    diff.on_layer_in_b_only = lambda layer: note(f"layer {layer} only in the signed-off GDS")
    diff.on_bbox_differs = lambda box_a, box_b: note(f"extent {box_a} against {box_b}")
    for shape in ("polygon", "box", "path", "edge", "text"):
        setattr(diff, f"on_{shape}_in_a_only", lambda item, prop, shape=shape: note(f"{shape} {item} only in the hand-off GDS"))
        setattr(diff, f"on_{shape}_in_b_only", lambda item, prop, shape=shape: note(f"{shape} {item} only in the signed-off GDS"))
    diff.on_instance_in_a_only = lambda item, prop: note(f"instance {item} only in the hand-off GDS")
    diff.on_instance_in_b_only = lambda item, prop: note(f"instance {item} only in the signed-off GDS")
    # LayoutDiff reports shapes and instances to these handlers only with Verbose
    equal = diff.compare(layout, reference, db.LayoutDiff.Verbose)
    shapes = sum(cell.shapes(layer).size() for cell in reference.each_cell() for layer in reference.layer_indexes())
    summary = (f"{Path(handoff).name} with {renamed} structures named back: {reference.cells()} structures, "
               f"{shapes} shapes of {Path(build)}")
    if equal and not differences:
        return [], summary
    if not differences:
        differences = ["LayoutDiff found a difference that it did not report"]
    return differences, summary


# Netlists
def parse_netlist(text):
    """Ports, instances and assignments of each module of a structural netlist."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = VERILOG_TOKEN.findall(text)
    modules = {}
    module = None
    statement = []
    for token in tokens:
        if token == "endmodule":
            module = None
            continue
        if token != ";":
            statement.append(token)
            continue
        words, statement = statement, []
        if not words:
            continue
        if words[0] == "module":
            module = {"header": [word for word in words[3:] if word not in (",", ")")], "ports": {},
                      "instances": {}, "assigns": []}
            modules[words[1]] = module
        elif module is None:
            raise ValueError(f"statement outside a module: {' '.join(words[:6])}")
        elif words[0] in ("input", "output", "inout"):
            rest = words[1:]
            width = ""
            if rest and rest[0] == "[":
                width = "".join(rest[:rest.index("]") + 1])
                rest = rest[rest.index("]") + 1:]
            for name in rest:
                if name != ",":
                    module["ports"][name] = (words[0], width)
        elif words[0] == "assign":
            module["assigns"].append(" ".join(words[1:]))
        elif words[0] in ("wire", "supply0", "supply1", "tri"):
            continue
        else:
            master, name = words[0], words[1]
            if name in module["instances"]:
                raise ValueError(f"instance {name} twice")
            module["instances"][name] = (master, connections(words[2:], name))
    return modules


def connections(words, name):
    if not words or words[0] != "(" or words[-1] != ")":
        raise ValueError(f"instance {name} without a connection list")
    pins = {}
    position = 1
    while position < len(words) - 1:
        if words[position] == ",":
            position += 1
            continue
        if words[position] != "." or words[position + 2] != "(":
            raise ValueError(f"instance {name}: unparsed connection at {' '.join(words[position:position + 4])}")
        pin = words[position + 1]
        depth = 0
        end = position + 2
        while True:
            depth += {"(": 1, ")": -1}.get(words[end], 0)
            if depth == 0:
                break
            end += 1
        pins[pin] = " ".join(words[position + 3:end])
        position = end + 1
    return pins


def compare_netlists(handoff, build, mapping):
    text, renamed = rename_verilog(Path(handoff).read_text(), mapping)
    try:
        ours = parse_netlist(text)
        theirs = parse_netlist(Path(build).read_text())
    except (ValueError, IndexError) as error:
        return [f"unparsed netlist: {error}"], ""
    differences = []
    if set(ours) != set(theirs):
        differences.append(f"modules {sorted(ours)} against {sorted(theirs)}")
    counts = [0, 0, 0]
    for name in sorted(set(ours) & set(theirs)):
        a, b = ours[name], theirs[name]
        counts[0] += len(b["ports"])
        counts[1] += len(b["instances"])
        counts[2] += sum(len(pins) for _, pins in b["instances"].values())
        if a["header"] != b["header"]:
            differences.append(f"{name}: port order differs")
        for port in sorted(set(a["ports"]) | set(b["ports"])):
            if a["ports"].get(port) != b["ports"].get(port):
                differences.append(f"{name}: port {port} is {a['ports'].get(port)} in the hand-off, {b['ports'].get(port)} in the build")
        for instance in sorted(set(a["instances"]) | set(b["instances"])):
            if instance not in b["instances"] or instance not in a["instances"]:
                where = "hand-off" if instance in a["instances"] else "build"
                differences.append(f"{name}: instance {instance} only in the {where} netlist")
                continue
            (master_a, pins_a), (master_b, pins_b) = a["instances"][instance], b["instances"][instance]
            if master_a != master_b:
                differences.append(f"{name}: instance {instance} is {master_a} in the hand-off, {master_b} in the build")
            for pin in sorted(set(pins_a) | set(pins_b)):
                if pins_a.get(pin) != pins_b.get(pin):
                    differences.append(f"{name}: {instance}/{pin} on {pins_a.get(pin)} in the hand-off, {pins_b.get(pin)} in the build")
        if sorted(a["assigns"]) != sorted(b["assigns"]):
            differences.append(f"{name}: assignments differ")
    summary = (f"{Path(handoff).name} with {renamed} names back: {counts[0]} ports, {counts[1]} instances, "
               f"{counts[2]} connections of {build}")
    return differences, summary


# LEF, Liberty, SPEF and spare lists
def compare_text(handoff, build, rows):
    rename, kinds = TEXT_KINDS[Path(handoff).suffix]
    text, renamed = rename(Path(handoff).read_text(), inverse(rows, kinds))
    reference = Path(build).read_text()
    summary = f"{Path(handoff).name} with {renamed} names back: {len(reference.splitlines())} lines of {build}"
    if text == reference:
        return [], summary
    for number, (ours, theirs) in enumerate(zip(text.splitlines(), reference.splitlines()), 1):
        if ours != theirs:
            return [f"line {number} reads '{ours.strip()}', the build's '{theirs.strip()}'"], summary
    return [f"{len(text.splitlines())} lines against {len(reference.splitlines())}"], summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--names", required=True, help="the set's name map")
    parser.add_argument("--gds", nargs=2, action="append", default=[], metavar=("HANDOFF", "BUILD"))
    parser.add_argument("--netlist", nargs=2, action="append", default=[], metavar=("HANDOFF", "BUILD"))
    parser.add_argument("--text", nargs=2, action="append", default=[], metavar=("HANDOFF", "BUILD"))
    arguments = parser.parse_args()

    rows = name_map(arguments.names)
    pairs = ([(compare_gds, pair, inverse(rows, {"GDS structure"})) for pair in arguments.gds]
             + [(compare_netlists, pair, inverse(rows, {"netlist module"})) for pair in arguments.netlist]
             + [(compare_text, pair, rows) for pair in arguments.text])
    if not pairs:
        sys.exit("FAIL check_handoff_map: no view to compare")
    failed = 0
    for compare, (handoff, build), mapping in pairs:
        for path in (handoff, build):
            if not Path(path).is_file():
                sys.exit(f"FAIL check_handoff_map: no file {path}")
        differences, summary = compare(handoff, build, mapping)
        if not differences:
            print(f"check_handoff_map: {summary}, equal")
            continue
        failed += 1
        shown = [line for line in differences if line is not None][:SHOWN]
        for line in shown:
            print(f"FAIL check_handoff_map: {Path(handoff).name}: {line}")
        if len(differences) > len(shown):
            print(f"FAIL check_handoff_map: {Path(handoff).name}: {len(differences)} differences in all")
    if failed:
        print(f"FAIL check_handoff_map: {failed} of {len(pairs)} views differ from the build after the inverse name map")
        return 1
    print(f"PASS check_handoff_map: all {len(pairs)} views equal the signed-off build after the inverse name map")
    return 0


if __name__ == "__main__":
    sys.exit(main())
