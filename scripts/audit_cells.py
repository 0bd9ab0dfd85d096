#!/usr/bin/env python3
"""Hold a netlist or DEF to the approved cell list."""

import argparse
import gzip
import re
import sys
from pathlib import Path

MACROS = {
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
}

PARTITIONS = {"slc_partition"}

# Physical-only cells, which carry no logic
PHYSICAL = {
    "sg13g2_fill_1",
    "sg13g2_fill_2",
    "sg13g2_fill_4",
    "sg13g2_fill_8",
    "sg13g2_decap_4",
    "sg13g2_decap_8",
    "sg13g2_antennanp",
}

KEYWORDS = {
    "module", "macromodule", "endmodule", "input", "output", "inout", "wire", "reg", "logic",
    "tri", "tri0", "tri1", "wand", "wor", "supply0", "supply1", "assign", "parameter",
    "localparam", "genvar", "integer", "real", "time", "defparam", "specify", "endspecify",
    "function", "endfunction", "task", "endtask", "initial", "always", "generate",
    "endgenerate", "begin", "end", "signed", "unsigned",
}

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d[\w']*|'\w+|[#();,.\[\]:{}=]|\S")


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def verilog_instances(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    tokens = VERILOG_TOKEN.findall(text)

    modules = {}
    current = None
    statement = []
    for token in tokens:
        if token == "endmodule":
            current = None
            statement = []
            continue
        if current is None:
            statement.append(token)
            if token == ";" and statement and statement[0] in ("module", "macromodule"):
                current = statement[1]
                modules[current] = []
                statement = []
            elif token == ";":
                statement = []
            continue
        if token == ";":
            instance = parse_instance(statement)
            if instance:
                modules[current].append(instance)
            statement = []
        else:
            statement.append(token)
    return modules


def parse_instance(statement):
    if not statement or statement[0] in KEYWORDS:
        return None
    kind = statement[0]
    position = 1
    if position < len(statement) and statement[position] == "#":
        depth = 0
        position += 1
        while position < len(statement):
            if statement[position] == "(":
                depth += 1
            elif statement[position] == ")":
                depth -= 1
                if depth == 0:
                    position += 1
                    break
            position += 1
    if position + 1 >= len(statement):
        return None
    name = statement[position]
    following = statement[position + 1]
    if following not in ("(", "["):
        return None
    return kind.lstrip("\\"), name


def def_components(text):
    match = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not match:
        return None
    components = []
    for entry in match.group(1).split(";"):
        words = entry.split()
        if len(words) >= 3 and words[0] == "-":
            components.append((words[2], words[1]))
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="Verilog netlist or DEF, plain or gzipped")
    parser.add_argument("--approved", default="build/lib/approved_cells.txt")
    parser.add_argument("--top", help="top module of a netlist; by default the one that no other instantiates")
    arguments = parser.parse_args()

    approved_path = Path(arguments.approved)
    design = Path(arguments.design)
    if not approved_path.is_file():
        print(f"audit: cannot run, {approved_path} is missing (run scripts/approved_lib.py)", file=sys.stderr)
        return 2
    if not design.is_file():
        print(f"audit: cannot run, {design} is missing", file=sys.stderr)
        return 2

    approved = {
        line.strip() for line in approved_path.read_text().splitlines()
        if line.strip() and not line.startswith("#")
    }
    allowed = approved | MACROS | PARTITIONS | PHYSICAL

    text = read_text(design)
    offenders = []
    counted = 0
    if design.name.endswith((".def", ".def.gz")):
        components = def_components(text)
        if components is None:
            print(f"audit: cannot run, {design} has no COMPONENTS section", file=sys.stderr)
            return 2
        for kind, name in components:
            counted += 1
            if kind not in allowed:
                offenders.append((name, kind))
    else:
        modules = verilog_instances(text)
        if not modules:
            print(f"audit: cannot run, {design} holds no module", file=sys.stderr)
            return 2
        used = {kind for instances in modules.values() for kind, _ in instances}
        tops = [arguments.top] if arguments.top else [name for name in modules if name not in used]
        if len(tops) != 1 or tops[0] not in modules:
            print(f"audit: cannot run, top module unclear ({', '.join(tops) or 'none'}); give --top", file=sys.stderr)
            return 2

        def walk(module, path):
            nonlocal counted
            for kind, name in modules[module]:
                full = f"{path}{name}"
                if kind in modules and kind not in PARTITIONS:
                    walk(kind, f"{full}/")
                    continue
                counted += 1
                if kind not in allowed:
                    offenders.append((full, kind))

        walk(tops[0], "")

    if counted == 0:
        print(f"audit: cannot run, {design} has no cell instances", file=sys.stderr)
        return 2

    for name, kind in offenders:
        print(f"unapproved {kind} {name}")
    kinds = sorted({kind for _, kind in offenders})
    if offenders:
        print(f"audit FAIL: {design}: {len(offenders)} of {counted} instances unapproved ({', '.join(kinds)})")
        return 1
    print(f"audit PASS: {design}: {counted} instances, all approved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
