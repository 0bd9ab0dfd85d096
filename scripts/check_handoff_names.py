#!/usr/bin/env python3
"""Suffix on every name of a product's hand-off set that is not the kit's, each Liberty library named as its file,
and no name shared with the other set."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from handoff_names import TEXT_VIEWS, base_name, kit_cells, kit_structures, spare_list_cells  # noqa: E402


def signature(layout, cell):
    shapes = sorted(f"{layout.get_info(layer)} {shape}" for layer in layout.layer_indexes()
                    for shape in cell.shapes(layer).each())
    placements = sorted(f"{base_name(instance.cell.name)} {instance.cplx_trans} {instance.a} {instance.b} "
                        f"{instance.na} {instance.nb}" for instance in cell.each_inst())
    return shapes, placements


def gds_names(path, cells, kit, verify):
    """Names of the structures that are not the kit's, and the library name; with verify, each kit
    structure is compared with the kit's structure of its name."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    kit_indexes = kit_structures(layout, cells, kit)
    names = {cell.name: "GDS structure" for cell in layout.each_cell() if cell.cell_index() not in kit_indexes}
    names[layout.meta_info_value("libname") or "LIB"] = "GDS library"
    if not verify:
        return names, ""

    sources = {}
    aliases = 0
    equal = 0
    for index, paths in kit_indexes.items():
        cell = layout.cell(index)
        ours = signature(layout, cell)
        matched = False
        for source_path in sorted(paths):
            if source_path not in sources:
                sources[source_path] = db.Layout()
                sources[source_path].read(str(source_path))
            source = sources[source_path]
            theirs = source.cell(base_name(cell.name))
            matched = matched or (theirs is not None and signature(source, theirs) == ours)
        if not matched:
            print(f"FAIL check_handoff_names: {path.name}: {cell.name} differs from the kit's {base_name(cell.name)}")
            names[cell.name] = "GDS structure"
            continue
        equal += 1
        aliases += cell.name != base_name(cell.name)
    return names, f", {equal} kit structures equal to the kit's ({aliases} of them under a name the merge gave them)"


def file_names(path, cells, kit, verify):
    if path.suffix == ".gds":
        return gds_names(path, cells, kit, verify)
    if path.suffix in TEXT_VIEWS:
        find, _ = TEXT_VIEWS[path.suffix]
        names = find(path.read_text(), cells)
        if path.suffix == ".lef":
            names.update({name: "LEF foreign" for name in re.findall(r"^[ \t]*FOREIGN[ \t]+(\S+)", path.read_text(), re.M)
                          if name not in cells})
        return names, ""
    return None, ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--suffix", required=True)
    parser.add_argument("--kit", required=True, help="the kit's libs.ref folder")
    parser.add_argument("--other", required=True, help="the other product's set, a folder of a folder for each level")
    parser.add_argument("files", nargs="+", help="the files of this product's set")
    arguments = parser.parse_args()

    cells = kit_cells(arguments.kit)
    other_files = sorted(path for path in Path(arguments.other).glob("*/*") if path.suffix in TEXT_VIEWS or path.suffix == ".gds")
    for path in arguments.files:
        if not Path(path).is_file():
            print(f"FAIL check_handoff_names: no file {path}")
            return 1

    # Names of the other set, by the file that holds each
    other = {}
    for path in other_files:
        names, _ = file_names(path, cells, arguments.kit, False)
        for name, kind in (names or {}).items():
            other.setdefault(name, f"{kind} in {path.name}")
    if not other:
        print(f"FAIL check_handoff_names: no name found in the other set under {arguments.other}")
        return 1

    failures = 0
    counted = 0
    libraries = 0
    sdc_files = [Path(path) for path in arguments.files if path.endswith(".sdc")]
    for path in map(Path, arguments.files):
        if path.suffix == ".sdc":
            continue
        # A spare list names instances, which keep their names, and cells, which must be the kit's
        if path.suffix == ".tsv":
            spares = spare_list_cells(path)
            strange = sorted(set(spares) - cells)
            for cell in strange:
                print(f"FAIL check_handoff_names: {path.name}: cell {cell} is not the kit's")
            failures += len(strange)
            print(f"check_handoff_names: {path.name}: {len(spares)} spares, all of kit cells" if not strange else
                  f"check_handoff_names: {path.name}: {len(spares)} spares")
            continue
        names, note = file_names(path, cells, arguments.kit, True)
        if names is None:
            print(f"FAIL check_handoff_names: no way to read names from {path}")
            return 1
        if not names:
            print(f"FAIL check_handoff_names: no name found in {path}")
            failures += 1
        for name, kind in sorted(names.items()):
            if kind == "Liberty library":
                libraries += 1
                if name != path.stem or arguments.suffix not in name:
                    print(f"FAIL check_handoff_names: {path.name}: {kind} {name} is not named as its file")
                    failures += 1
            elif not name.endswith(arguments.suffix):
                print(f"FAIL check_handoff_names: {path.name}: {kind} {name} does not end in {arguments.suffix}")
                failures += 1
            if name in other:
                print(f"FAIL check_handoff_names: {path.name}: {kind} {name} is also in the other set ({other[name]})")
                failures += 1
        counted += len(names)
        print(f"check_handoff_names: {path.name}: {len(names)} name{'' if len(names) == 1 else 's'}{note}")

    # An SDC file names no module, but its words must not name anything of the other set either
    for path in sdc_files:
        clashes = sorted(set(re.findall(r"[A-Za-z_][\w$]*", path.read_text())) & set(other))
        for name in clashes:
            print(f"FAIL check_handoff_names: {path.name}: mentions {name}, which is in the other set ({other[name]})")
        failures += len(clashes)
    print(f"check_handoff_names: {len(sdc_files)} SDC files read for names of the other set")

    if failures:
        print(f"FAIL check_handoff_names: {failures} names without {arguments.suffix}, not named as their file "
              "or shared with the other set")
        return 1
    print(f"PASS check_handoff_names: {counted} names of {len(arguments.files)} files end in {arguments.suffix} "
          f"or, for the {libraries} Liberty libraries, are their file's name, "
          f"none is among the {len(other)} names of the {len(other_files)} views in {arguments.other}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
