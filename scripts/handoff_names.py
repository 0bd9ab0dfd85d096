#!/usr/bin/env python3
"""Views of a level under the product's hand-off names, and the name map of the set."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from audit_cells import verilog_instances  # noqa: E402
import spare_list  # noqa: E402

ALIAS = re.compile(r"\$\d+$")


def base_name(name):
    return ALIAS.sub("", name)


# Kit cells and SRAMs by the names in its LEF and Liberty
def kit_cells(kit):
    kit = Path(kit)
    names = set()
    for lef in sorted(kit.glob("sg13g2_stdcell/lef/*.lef")) + sorted(kit.glob("sg13g2_sram/lef/*.lef")):
        names.update(re.findall(r"^[ \t]*MACRO[ \t]+(\S+)", lef.read_text(), re.M))
    for lib in sorted(kit.glob("sg13g2_stdcell/lib/*typ_1p20V_25C.lib")) + sorted(kit.glob("sg13g2_sram/lib/*typ_1p20V_25C.lib")):
        names.update(re.findall(r'^[ \t]*cell[ \t]*\([ \t]*"?([^")\s]+)"?[ \t]*\)', lib.read_text(), re.M))
    if not names:
        sys.exit(f"FAIL handoff_names: no cell in the kit's LEF or Liberty under {kit}")
    return names


def kit_gds(kit, macro):
    kit = Path(kit)
    if macro.startswith("sg13g2_"):
        return kit / "sg13g2_stdcell/gds/sg13g2_stdcell.gds"
    return kit / f"sg13g2_sram/gds/{macro}.gds"


def kit_structures(layout, cells, kit):
    """Structures of a merged layout that are the kit's: each kit cell or SRAM, under its own name or
    under the alias that the merge gave a second copy ($1), and every structure below it. Each one's
    name without the alias must be a structure of the kit's GDS that holds its cell or SRAM, which is
    returned for each structure by its index."""
    import klayout.db as db

    sources = {}
    found = {}
    for cell in layout.each_cell():
        macro = base_name(cell.name)
        if macro not in cells:
            continue
        path = kit_gds(kit, macro)
        if path not in sources:
            if not path.is_file():
                sys.exit(f"FAIL handoff_names: no kit GDS {path} for {cell.name}")
            source = db.Layout()
            source.read(str(path))
            sources[path] = {each.name for each in source.each_cell()}
        for index in [cell.cell_index()] + list(cell.called_cells()):
            name = layout.cell(index).name
            if base_name(name) not in sources[path]:
                sys.exit(f"FAIL handoff_names: {name} below {cell.name} is not a structure of {path}")
            found.setdefault(index, set()).add(path)
    return found


# Renames where each view names a module, cell, library or structure. Each takes a map of old to new
# names and returns the new text and the number of names changed. Words are separated by [ \t], not
# \s, because \s also takes a newline and carries a match onto the next line (a LEF macro's END
# line went unrenamed that way).
def substitute(pattern, text, mapping, count=0):
    changed = 0

    def swap(match):
        nonlocal changed
        if match.group(2) not in mapping:
            return match.group(0)
        changed += 1
        return match.group(1) + mapping[match.group(2)] + match.group(3)

    return re.sub(pattern, swap, text, count=count, flags=re.M), changed


def rename_verilog(text, mapping):
    text, modules = substitute(r"^([ \t]*module[ \t]+)(\S+?)([ \t]*[(;])", text, mapping)
    text, masters = substitute(r"^([ \t]*)(\S+)([ \t]+\S+[ \t]*\()", text, mapping)
    return text, modules + masters


def rename_lef(text, mapping):
    return substitute(r"^([ \t]*(?:MACRO|FOREIGN|END)[ \t]+)(\S+)([ \t]|$)", text, mapping)


def rename_liberty(text, mapping):
    return substitute(r'^([ \t]*(?:library|cell)[ \t]*\([ \t]*"?)([^")\s]+)("?[ \t]*\))', text, mapping)


def rename_spef(text, mapping):
    return substitute(r'^(\*DESIGN[ \t]+")([^"]+)(")', text, mapping, count=1)


def rename_def(text, mapping):
    text, design = substitute(r"^(DESIGN[ \t]+)(\S+)([ \t]*;)", text, mapping, count=1)
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        return text, design
    middle, masters = substitute(r"^([ \t]*-[ \t]+\S+[ \t]+)(\S+)(\s)", text[start:end], mapping)
    return text[:start] + middle + text[end:], design + masters


# Whole words only, so that a path such as constraints/crinum_slc_func.sdc stays as it is
def rename_words(text, mapping):
    if not mapping:
        return text, 0
    pattern = re.compile(r"\b(" + "|".join(re.escape(name) for name in sorted(mapping, key=len, reverse=True)) + r")\b")
    return pattern.subn(lambda match: mapping[match.group(1)], text)


# Names that each view gives to objects that are not the kit's, with the kind of each
def verilog_names(text, cells):
    modules = verilog_instances(text)
    names = {name: "netlist module" for name in modules}
    for instances in modules.values():
        for kind, _ in instances:
            if kind not in cells:
                names.setdefault(kind, "netlist module")
    return names


def lef_names(text, cells):
    names = {}
    for name in re.findall(r"^[ \t]*MACRO[ \t]+(\S+)", text, re.M):
        if not re.search(rf"^[ \t]*END[ \t]+{re.escape(name)}[ \t]*$", text, re.M):
            sys.exit(f"FAIL handoff_names: LEF macro {name} does not end with END {name}")
        if name not in cells:
            names[name] = "LEF macro"
    return names


def liberty_names(text, cells):
    names = {name: "Liberty library" for name in re.findall(r'^[ \t]*library[ \t]*\([ \t]*"?([^")\s]+)', text, re.M)}
    for name in re.findall(r'^[ \t]*cell[ \t]*\([ \t]*"?([^")\s]+)', text, re.M):
        if name not in cells:
            names[name] = "Liberty cell"
    return names


def spef_names(text, cells):
    return {name: "SPEF design" for name in re.findall(r'^\*DESIGN[ \t]+"([^"]+)"', text, re.M)[:1]}


def def_names(text, cells):
    names = {name: "DEF design" for name in re.findall(r"^DESIGN[ \t]+(\S+)[ \t]*;", text, re.M)[:1]}
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    for master in re.findall(r"^[ \t]*-[ \t]+\S+[ \t]+(\S+)", text[start:end] if start >= 0 else "", re.M):
        if master not in cells:
            names[master] = "DEF component"
    return names


TEXT_VIEWS = {
    ".v": (verilog_names, rename_verilog),
    ".lef": (lef_names, rename_lef),
    ".lib": (liberty_names, rename_liberty),
    ".spef": (spef_names, rename_spef),
    ".def": (def_names, rename_def),
}


def rename_gds(source, target, suffix, cells, kit):
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    kit_indexes = kit_structures(layout, cells, kit)
    existing = {cell.name for cell in layout.each_cell()}
    rows = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() in kit_indexes:
            continue
        new = cell.name + suffix
        if new in existing:
            sys.exit(f"FAIL handoff_names: {source} already holds {new}")
        rows.append((cell.name, new, "GDS structure"))
        layout.rename_cell(cell.cell_index(), new)
    tops = layout.top_cells()
    if len(tops) != 1 or not rows:
        sys.exit(f"FAIL handoff_names: {source} has {len(tops)} top structures and {len(rows)} of its own")

    # The library name is the block's, so that a chip library can take both products' GDS
    library = layout.meta_info_value("libname") or "LIB"
    rows.append((library, tops[0].name, "GDS library"))
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_libname = tops[0].name
    options.gds2_write_timestamps = False
    layout.write(target, options)
    return rows


# Cells of a spare list, which must all be the kit's
def spare_list_cells(path):
    try:
        reader = spare_list.read_used if str(path).endswith("_spares_used.tsv") else spare_list.read
        cells = list(reader(path).values())
    except ValueError as error:
        sys.exit(f"FAIL handoff_names: {error}")
    if not cells:
        sys.exit(f"FAIL handoff_names: no spare in {path}")
    return cells


# A Liberty library takes the name of its file (crinum_slc_full_rate_slow), which is how a chip
# library finds it; every other name gets the suffix
def handoff_name(name, kind, suffix, target):
    if kind == "Liberty library":
        return Path(target).stem
    return name + suffix


def rename(arguments):
    source = Path(arguments.source)
    cells = kit_cells(arguments.kit)
    if source.suffix == ".gds":
        rows = rename_gds(str(source), arguments.target, arguments.suffix, cells, arguments.kit)
    elif source.suffix == ".sdc":
        text, _ = rename_words(source.read_text(), {name: name + arguments.suffix for name in arguments.blocks})
        Path(arguments.target).write_text(text)
        rows = []
    elif source.suffix == ".tsv":
        # A spare list names instances and kit cells only, so it is handed off as it is
        text = source.read_text()
        spares = spare_list_cells(source)
        strange = sorted(set(spares) - cells)
        if strange:
            sys.exit(f"FAIL handoff_names: {source} names cells outside the kit: {', '.join(strange)}")
        Path(arguments.target).write_text(text)
        rows = []
    elif source.suffix in TEXT_VIEWS:
        find, apply = TEXT_VIEWS[source.suffix]
        text = source.read_text()
        names = find(text, cells)
        if not names:
            sys.exit(f"FAIL handoff_names: no name to rename in {source}")
        mapping = {name: handoff_name(name, kind, arguments.suffix, arguments.target) for name, kind in names.items()}
        text, count = apply(text, mapping)
        left = [name for name in find(text, cells) if name not in mapping.values()]
        if left:
            sys.exit(f"FAIL handoff_names: {', '.join(left)} still under a build name in {arguments.target}")
        Path(arguments.target).write_text(text)
        rows = [(name, mapping[name], kind) for name, kind in names.items()]
    else:
        sys.exit(f"FAIL handoff_names: no rename for {source}")
    if arguments.rows:
        with open(arguments.rows, "w") as handle:
            for row in rows:
                handle.write("\t".join(row) + "\n")
    print(f"handoff_names: {arguments.target} from {source}, "
          + (", ".join(f"{old} as {new}" for old, new, _ in rows[:3]) or "names in comments only")
          + (f" and {len(rows) - 3} more" if len(rows) > 3 else ""))


def table(arguments):
    kinds = {}
    for path in arguments.rows:
        for line in Path(path).read_text().splitlines():
            fields = line.split("\t")
            if len(fields) != 3:
                sys.exit(f"FAIL handoff_names: unparsed row in {path}: {line}")
            kinds.setdefault(tuple(fields[:2]), set()).add(fields[2])
    # The map must read both ways within each kind of name
    sources = {}
    for (old, new), kind in kinds.items():
        for each in kind:
            sources.setdefault((each, new), set()).add(old)
    for (kind, new), olds in sources.items():
        if len(olds) > 1:
            sys.exit(f"FAIL handoff_names: {kind} {new} stands for {', '.join(sorted(olds))}")
    print("build name\thand-off name\tkind")
    for (old, new), kind in sorted(kinds.items(), key=lambda item: (item[0][0].startswith("VIA_"), item[0])):
        print(f"{old}\t{new}\t{', '.join(sorted(kind))}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("rename", help="one view, by its file type")
    one.add_argument("source")
    one.add_argument("target")
    one.add_argument("--suffix", required=True)
    one.add_argument("--kit", required=True, help="the kit's libs.ref folder")
    one.add_argument("--blocks", nargs="*", default=[], help="build names that an SDC file may mention")
    one.add_argument("--rows", help="write the renames here, one tab-separated row each")
    merged = commands.add_parser("table", help="name map of the set from the rows of its views")
    merged.add_argument("rows", nargs="+")
    arguments = parser.parse_args()
    if arguments.command == "rename":
        rename(arguments)
    else:
        table(arguments)


if __name__ == "__main__":
    main()
