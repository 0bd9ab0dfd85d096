#!/usr/bin/env python3
"""Write the yield-approved cell library from the PDK's standard-cell views."""

import argparse
import os
import re
import sys
from itertools import product
from pathlib import Path

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+|\s+', re.S)


class Group:
    def __init__(self, kind, args, start):
        self.kind = kind
        self.args = args
        self.start = start
        self.end = start
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def attr(self, name, default=None):
        return self.attrs.get(name, default)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        word = match.group()
        if word.isspace() or word.startswith("/*") or word == "\\":
            continue
        tokens.append((word, match.start(), match.end()))
    return tokens


def unquote(word):
    if len(word) >= 2 and word[0] == '"' and word[-1] == '"':
        return word[1:-1]
    return word


def parse_liberty(text):
    tokens = tokenize(text)
    position = 0

    def parse_body(group):
        nonlocal position
        while position < len(tokens):
            word, start, end = tokens[position]
            if word == "}":
                group.end = end
                position += 1
                return
            name = word
            position += 1
            following = tokens[position][0]
            if following == ":":
                position += 1
                value = []
                while tokens[position][0] not in (";", "}") and not (
                    value and tokens[position + 1][0] in (":", "(")
                ):
                    value.append(unquote(tokens[position][0]))
                    position += 1
                if tokens[position][0] == ";":
                    position += 1
                group.attrs[name] = " ".join(value)
            elif following == "(":
                position += 1
                args = []
                while tokens[position][0] != ")":
                    if tokens[position][0] != ",":
                        args.append(unquote(tokens[position][0]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position][0] == "{":
                    position += 1
                    child = Group(name, args, start)
                    parse_body(child)
                    group.groups.append(child)
                else:
                    if position < len(tokens) and tokens[position][0] == ";":
                        position += 1
                    group.attrs.setdefault(name, args)
            else:
                raise ValueError(f"unexpected Liberty text near offset {start}: {name} {following}")
        raise ValueError("Liberty text ends inside a group")

    while position < len(tokens) and tokens[position][0] != "library":
        position += 1
    if position + 2 >= len(tokens):
        raise ValueError("no library group")
    library = Group("library", [], tokens[position][1])
    position += 1
    while tokens[position][0] != "{":
        if tokens[position][0] not in ("(", ")"):
            library.args.append(unquote(tokens[position][0]))
        position += 1
    position += 1
    parse_body(library)
    return library


# Liberty boolean functions

def truth_table(function, inputs):
    expression = function.strip()
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!()*&+|^']", expression)
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return lambda values: any(term(values) for term in terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return lambda values: sum(term(values) for term in terms) % 2 == 1

    def parse_and():
        terms = [parse_unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_unary())
        return lambda values: all(term(values) for term in terms)

    def parse_unary():
        if peek() == "!":
            take()
            inner = parse_unary()
            return lambda values: not inner(values)
        word = take()
        if word == "(":
            inner = parse_or()
            take()
        elif word in ("0", "1"):
            constant = word == "1"
            inner = lambda values: constant
        else:
            name = word
            inner = lambda values: values[name]
        while peek() == "'":
            take()
            inner = (lambda base: lambda values: not base(values))(inner)
        return inner

    evaluate = parse_or()
    rows = []
    for bits in product((False, True), repeat=len(inputs)):
        rows.append(bool(evaluate(dict(zip(inputs, bits)))))
    return tuple(rows)


# Cell classification

def pins_of(cell):
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            for name in group.args:
                pins[name] = group
        elif group.kind == "bus":
            pins[group.args[0]] = group
    return pins


def first_delay(pin):
    delays = []
    for timing in pin.find("timing"):
        for table in timing.groups:
            if table.kind in ("cell_rise", "cell_fall") and "values" in table.attrs:
                first = table.attrs["values"][0].split(",")[0]
                delays.append(float(first))
    return max(delays) if delays else None


def describe(cell):
    pins = pins_of(cell)
    inputs = [name for name, pin in pins.items() if pin.attr("direction") == "input"]
    outputs = [name for name, pin in pins.items() if pin.attr("direction") == "output"]
    info = {
        "name": cell.args[0],
        "inputs": inputs,
        "outputs": outputs,
        "flop": bool(cell.find("ff") or cell.find("ff_bank")),
        "latch": bool(cell.find("latch") or cell.find("latch_bank")),
        "state_table": bool(cell.find("statetable")),
        "clock_gate": cell.attr("clock_gating_integrated_cell") is not None,
        "three_state": any("three_state" in pin.attrs for pin in pins.values()),
        "single": None,
        "delay": None,
        "drive": None,
    }
    if len(inputs) == 1 and len(outputs) == 1:
        output = pins[outputs[0]]
        function = output.attr("function")
        if function:
            table = truth_table(function, inputs)
            if table == (False, True):
                info["single"] = "buffer"
            elif table == (True, False):
                info["single"] = "inverter"
            info["delay"] = first_delay(output)
            info["drive"] = float(output.attr("max_capacitance", "0"))
    return info


def mux2_function(info, cell):
    if len(info["inputs"]) != 3 or len(info["outputs"]) != 1:
        return False
    function = pins_of(cell)[info["outputs"][0]].attr("function")
    if not function:
        return False
    table = truth_table(function, info["inputs"])
    for select in range(3):
        data = [index for index in range(3) if index != select]
        for low, high in (data, data[::-1]):
            expected = []
            for bits in product((False, True), repeat=3):
                expected.append(bits[high] if bits[select] else bits[low])
            if tuple(expected) == table:
                return True
    return False


def classify(library):
    cells = {group.args[0]: group for group in library.find("cell")}
    infos = {name: describe(cell) for name, cell in cells.items()}
    removed = {}

    for name, info in infos.items():
        logic_inputs = len(info["inputs"])
        if info["three_state"]:
            removed[name] = "three-state output"
        elif (info["latch"] or info["state_table"]) and not info["clock_gate"] and not info["flop"]:
            removed[name] = "latch"
        elif logic_inputs >= 4 and not info["flop"] and not mux2_function(info, cells[name]):
            removed[name] = f"{logic_inputs} logic inputs"

    # Delay cells are buffers far slower than the plain buffers
    buffers = [info for info in infos.values() if info["single"] == "buffer" and info["delay"]]
    if buffers:
        fastest = min(info["delay"] for info in buffers)
        for info in buffers:
            if info["delay"] > 2.0 * fastest:
                removed[info["name"]] = f"delay cell ({info['delay']:.3f} ns unloaded)"

    # Lowest drive of each inverter and buffer
    for kind in ("inverter", "buffer"):
        family = [info for info in infos.values() if info["single"] == kind and info["name"] not in removed]
        if family:
            weakest = min(family, key=lambda info: (info["drive"], info["name"]))
            removed[weakest["name"]] = f"lowest drive {kind} ({weakest['drive']:g} pF)"

    return list(cells), removed, cells


def strip_groups(text, groups):
    pieces = []
    cursor = 0
    for group in sorted(groups, key=lambda group: group.start):
        line_start = text.rfind("\n", 0, group.start) + 1
        start = line_start if text[line_start:group.start].isspace() or line_start == group.start else group.start
        end = group.end
        if text[end:end + 1] == "\n":
            end += 1
        pieces.append(text[cursor:start])
        cursor = end
    pieces.append(text[cursor:])
    return "".join(pieces)


def strip_lef(text, names):
    lines = text.splitlines(keepends=True)
    kept = []
    found = set()
    skipping = None
    for line in lines:
        if skipping is None:
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match and match.group(1) in names:
                skipping = match.group(1)
                found.add(skipping)
                continue
            kept.append(line)
        elif re.match(rf"\s*END\s+{re.escape(skipping)}\s*$", line):
            skipping = None
    if skipping is not None:
        raise ValueError(f"LEF macro {skipping} has no END")
    return "".join(kept), found


def lef_macros(text):
    return set(re.findall(r"^\s*MACRO\s+(\S+)", text, re.M))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--out", default="build/lib")
    arguments = parser.parse_args()

    kit = Path(arguments.pdk_root) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell"
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Classify every corner and insist that they agree
    decisions = {}
    texts = {}
    for corner in CORNERS:
        source = kit / "lib" / f"sg13g2_stdcell_{corner}.lib"
        text = source.read_text()
        library = parse_liberty(text)
        names, removed, cells = classify(library)
        decisions[corner] = (names, removed, cells)
        texts[corner] = (source, text)

    reference_names, reference_removed, _ = decisions[CORNERS[0]]
    for corner in CORNERS[1:]:
        names, removed, _ = decisions[corner]
        if set(names) != set(reference_names):
            sys.exit(f"error: {corner} holds other cells than {CORNERS[0]}")
        if set(removed) != set(reference_removed):
            sys.exit(f"error: {corner} removes {sorted(set(removed) ^ set(reference_removed))} unlike {CORNERS[0]}")

    # Liberty
    for corner in CORNERS:
        source, text = texts[corner]
        names, removed, cells = decisions[corner]
        approved = strip_groups(text, [cells[name] for name in removed])
        check = parse_liberty(approved)
        left = {group.args[0] for group in check.find("cell")}
        if left != set(names) - set(removed):
            sys.exit(f"error: writing {source.name} lost or kept the wrong cells")
        (out / source.name).write_text(approved)

    # Cell LEF; the technology LEF is used from the kit as it is
    lef_source = kit / "lef" / "sg13g2_stdcell.lef"
    lef_text = lef_source.read_text()
    approved_lef, stripped = strip_lef(lef_text, set(reference_removed))
    if stripped != set(reference_removed):
        sys.exit(f"error: LEF lacks {sorted(set(reference_removed) - stripped)}")
    missing = set(reference_names) - lef_macros(lef_text)
    if missing:
        sys.exit(f"error: LEF lacks cells of the Liberty: {sorted(missing)}")
    (out / lef_source.name).write_text(approved_lef)

    approved_names = sorted(set(reference_names) - set(reference_removed))
    header = "# Generated by scripts/approved_lib.py from the PDK's Liberty; one approved cell a line\n"
    (out / "approved_cells.txt").write_text(header + "".join(f"{name}\n" for name in approved_names))
    removed_header = "# Generated by scripts/approved_lib.py; removed cell and reason\n"
    (out / "removed_cells.txt").write_text(
        removed_header + "".join(f"{name}\t{reference_removed[name]}\n" for name in sorted(reference_removed))
    )

    print(f"approved library in {out}: {len(approved_names)} cells kept, {len(reference_removed)} removed")
    for name in sorted(reference_removed):
        print(f"removed {name:24} {reference_removed[name]}")


if __name__ == "__main__":
    main()
