#!/usr/bin/env python3
"""Masks that differ between two GDS files of one top, layer by layer over the flattened hierarchy."""
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db

METAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
                "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}
KIT_LAYERS = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
TILE_UM = 200.0
# Candidate areas are widened by a few database units, so that a box rounded by a rotated
# placement still holds its whole difference
MARGIN_DBU = 5
SHOWN = 10
# Removed and added placements of one cell are paired into moves up to this many pairs tried
PAIRED = 1000000


class Failure(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        print(f"FAIL mask_diff: {message}")
        sys.exit(1)


# Layer names
def kit_layers(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"no layer names from {path} ({error})")
    names = {}
    for properties in root.iter("properties"):
        match = re.match(r"^\s*(\d+)/(\d+)", properties.findtext("source") or "")
        name = (properties.findtext("name") or "").strip()
        if match and name:
            names.setdefault((int(match.group(1)), int(match.group(2))), name)
    if not names:
        raise Failure(f"{path} names no layer")
    return names


def layer_name(names, layer, datatype):
    if (layer, datatype) in names:
        return names[(layer, datatype)]
    bases = {name.split(".")[0] for (number, _), name in names.items() if number == layer}
    return f"{bases.pop()}.{datatype}" if len(bases) == 1 else "unnamed"


def read_top(path, top_name):
    if not Path(path).is_file():
        raise Failure(f"no GDS at {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Failure(f"{path} could not be read ({error})")
    if not layout.has_cell(top_name):
        raise Failure(f"no cell {top_name} in {path}")
    return layout, layout.cell(top_name)


# Hierarchy
class Placements:
    """Instances of one cell in both layouts, matched by cell name and transformation."""

    def __init__(self, cells):
        found = []
        for cell in cells:
            layout = cell.layout()
            names = {child: layout.cell(child).name for child in cell.each_child_cell()}
            by_key = defaultdict(list)
            # An instance's text begins with the cell index, which is replaced by the cell name
            for instance in cell.each_inst():
                index, placement = str(instance).split(" ", 1)
                by_key[(names[int(index.split("=")[1])], placement)].append(instance)
            found.append(by_key)
        self.counts = [sum(len(instances) for instances in side.values()) for side in found]
        self.only = [[(key[0], instance) for key, instances in ours.items() for instance in instances[len(theirs.get(key, [])):]]
                     for ours, theirs in ((found[0], found[1]), (found[1], found[0]))]
        self.common = defaultdict(list)
        for key in found[0].keys() & found[1].keys():
            self.common[key[0]].append(found[0][key][0].cell_inst)


class Candidates:
    """Where the flattened layers of the two tops can differ, by cell and layer.

    Outside these areas both tops place the same cells, by name and transformation, and hold the
    same shapes, so their XOR is empty there and the flat XOR is taken inside them only.
    """

    def __init__(self, before, after):
        self.layouts = (before, after)
        self.areas = {}
        self.placements = {}

    def layer_index(self, side, info):
        index = self.layouts[side].find_layer(info)
        return index if index is not None and index >= 0 else None

    def own_shapes(self, cells, indexes):
        regions = [db.Region(cell.shapes(index)) if index is not None else db.Region()
                   for cell, index in zip(cells, indexes)]
        area = regions[0] ^ regions[1]
        texts = [Counter((shape.text_string, str(shape.text_trans)) for shape in cell.shapes(index).each(db.Shapes.STexts))
                 if index is not None else Counter() for cell, index in zip(cells, indexes)]
        for cell, index, ours, theirs in zip(cells, indexes, texts, texts[::-1]):
            if ours - theirs:
                for shape in cell.shapes(index).each(db.Shapes.STexts):
                    if (shape.text_string, str(shape.text_trans)) in ours - theirs:
                        area.insert(shape.bbox.enlarged(MARGIN_DBU))
        return area

    def area(self, name, info):
        if (name, info) in self.areas:
            return self.areas[(name, info)]
        cells = [layout.cell(name) for layout in self.layouts]
        indexes = [self.layer_index(side, info) for side in (0, 1)]
        area = self.own_shapes(cells, indexes)

        if name not in self.placements:
            self.placements[name] = Placements(cells)
        placements = self.placements[name]
        for side in (0, 1):
            if indexes[side] is None:
                continue
            for _, instance in placements.only[side]:
                box = instance.bbox(indexes[side])
                if not box.empty():
                    area.insert(box.enlarged(MARGIN_DBU))
        for child_name, arrays in placements.common.items():
            child = self.area(child_name, info)
            if child.is_empty():
                continue
            for array in arrays:
                for transformation in array.each_cplx_trans():
                    area += child.transformed(transformation)

        area = area.sized(MARGIN_DBU).merged()
        self.areas[(name, info)] = area
        return area


def metal_only_cells(layout, metal_numbers):
    metal_only = set()
    for cell in map(layout.cell, layout.each_cell_bottom_up()):
        own = all(cell.shapes(index).is_empty() or layout.get_info(index).layer in metal_numbers
                  for index in layout.layer_indexes())
        if own and all(child in metal_only for child in cell.each_child_cell()):
            metal_only.add(cell.cell_index())
    return {layout.cell(index).name for index in metal_only}


# Flat XOR inside the candidate area
def xor_layer(layouts, tops, indexes, area, threads):
    processor = db.TilingProcessor()
    processor.dbu = layouts[0].dbu
    processor.threads = threads
    processor.tile_size(TILE_UM, TILE_UM)
    for name, layout, top, index in zip(("a", "b"), layouts, tops, indexes):
        if index is None:
            processor.input(name, db.Region())
        else:
            processor.input(name, db.RecursiveShapeIterator(layout, top, index, area, False))
    processor.input("r", area)
    result = db.Region()
    processor.output("x", result)
    # _tile is nil where the candidate area fits in a single tile
    processor.queue("var t = _tile ? r & _tile : r; t.is_empty ? nil : _output(x, (a & t) ^ (b & t))")
    processor.execute("mask_diff")
    result.merge()

    texts = []
    for layout, top, index in zip(layouts, tops, indexes):
        found = Counter()
        if index is not None:
            iterator = db.RecursiveShapeIterator(layout, top, index, area, False)
            iterator.shape_flags = db.Shapes.STexts
            for text in db.Texts(iterator).each():
                found[str(text)] += 1
        texts.append(found)
    text_count = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
    return result, text_count


# Placements in the top
def place(instance):
    transformation = instance.dcplx_trans
    return (f"({transformation.disp.x:.3f}, {transformation.disp.y:.3f}) "
            f"{'m' if transformation.is_mirror() else 'r'}{transformation.angle:g}")


def report_cells(candidates, top_name, metal_only):
    placements = candidates.placements.get(top_name) or Placements([layout.cell(top_name) for layout in candidates.layouts])
    only = []
    for side in (0, 1):
        found = defaultdict(list)
        for name, instance in placements.only[side]:
            found[name].append(instance)
        only.append(found)

    moved, removed, added = [], [], []
    metal_only_counts = [0, 0]
    for name in sorted(only[0].keys() | only[1].keys()):
        old, new = list(only[0].get(name, [])), list(only[1].get(name, []))
        if name in metal_only:
            metal_only_counts[0] += len(old)
            metal_only_counts[1] += len(new)
            continue
        pairing = len(old) * len(new) <= PAIRED
        for instance in old:
            if not new or not pairing:
                removed.append(f"removed {name} at {place(instance)}")
                continue
            centre = instance.bbox().center()
            nearest = min(new, key=lambda other: centre.distance(other.bbox().center()))
            new.remove(nearest)
            moved.append(f"moved {name} from {place(instance)} to {place(nearest)}")
        added.extend(f"added {name} at {place(instance)}" for instance in new)

    print(f"mask_diff: placements in {top_name}: {placements.counts[0]} before, {placements.counts[1]} after, {len(moved)} moved, "
          f"{len(removed)} removed, {len(added)} added; metal-only structures (vias) {metal_only_counts[0]} "
          f"placements only before, {metal_only_counts[1]} only after")
    lines = moved + removed + added
    for line in lines[:SHOWN]:
        print(f"mask_diff:   {line}")
    if len(lines) > SHOWN:
        print(f"mask_diff:   and {len(lines) - SHOWN} more")


def compare(arguments):
    started = time.time()
    lyp = arguments.lyp or (Path(os.environ["PDK_ROOT"]) / KIT_LAYERS if os.environ.get("PDK_ROOT") else None)
    if lyp is None:
        raise Failure("no layer properties file: PDK_ROOT is not set and --lyp is not given")
    names = kit_layers(lyp)
    metal_numbers = {layer for (layer, _), name in names.items() if name.split(".")[0] in METAL_LAYERS}

    (before, before_top), (after, after_top) = (read_top(path, arguments.top) for path in (arguments.before, arguments.after))
    if abs(before.dbu - after.dbu) > 1e-12:
        raise Failure(f"database units differ: {before.dbu} um against {after.dbu} um")
    read_seconds = time.time() - started
    dbu = before.dbu

    # Layers of either file, in the kit's order
    order = {pair: position for position, pair in enumerate(names)}
    infos = {}
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            infos[(info.layer, info.datatype)] = db.LayerInfo(info.layer, info.datatype)
    pairs = sorted(infos, key=lambda pair: (order.get(pair, len(order)), pair))

    candidates = Candidates(before, after)
    rows = []
    for pair in pairs:
        layer_started = time.time()
        name = layer_name(names, *pair)
        kind = "metal" if pair[0] in metal_numbers else "base"
        try:
            area = candidates.area(arguments.top, infos[pair])
            if arguments.full:
                area = db.Region(before_top.bbox() + after_top.bbox())
            indexes = [candidates.layer_index(side, infos[pair]) for side in (0, 1)]
            if area.is_empty():
                result, texts = db.Region(), 0
            else:
                result, texts = xor_layer((before, after), (before_top, after_top), indexes, area, arguments.threads)
        except RuntimeError as error:
            raise Failure(f"layer {name} {pair[0]}/{pair[1]} could not be compared ({error})")
        rows.append({"name": name, "pair": f"{pair[0]}/{pair[1]}", "kind": kind,
                     "differs": not result.is_empty() or texts > 0, "area": result.area() * dbu * dbu,
                     "shapes": result.count(), "texts": texts, "examined": area.area() * dbu * dbu,
                     "seconds": time.time() - layer_started})

    for row in rows:
        if row["differs"]:
            print(f"mask_diff: {row['name']} {row['pair']} ({row['kind']}) differs: {row['area']:.4f} um2 XOR, "
                  f"{row['shapes']} shapes, {row['texts']} texts")
    if arguments.out:
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        with open(arguments.out, "w") as handle:
            handle.write("layer\tgds\tkind\tresult\txor_um2\txor_shapes\ttexts\texamined_um2\tseconds\n")
            for row in rows:
                handle.write(f"{row['name']}\t{row['pair']}\t{row['kind']}\t{'differs' if row['differs'] else 'equal'}\t"
                             f"{row['area']:.4f}\t{row['shapes']}\t{row['texts']}\t{row['examined']:.2f}\t{row['seconds']:.1f}\n")
    if arguments.cells:
        report_cells(candidates, arguments.top, metal_only_cells(before, metal_numbers) | metal_only_cells(after, metal_numbers))

    print(f"mask_diff: {len(rows)} layers of {arguments.top} compared in {time.time() - started:.1f} s "
          f"({read_seconds:.1f} s reading, {'whole top' if arguments.full else 'where the hierarchy differs'}, "
          f"{arguments.threads} threads)")
    differing = [row for row in rows if row["differs"]]
    base = [row for row in differing if row["kind"] == "base"]
    if base:
        others = f" ({len(base)} base layers differ: {', '.join(row['name'] for row in base)})" if len(base) > 1 else ""
        print(f"FAIL mask_diff: base layer {base[0]['name']} {base[0]['pair']} differs{others}")
        return 1
    listed = ", ".join(f"{row['name']} {row['pair']}" for row in differing) or "none"
    print(f"PASS mask_diff: {len(differing)} layers differ, all metal or via: {listed}")
    return 0


def main():
    parser = Parser(description=__doc__)
    parser.add_argument("--before", required=True, help="GDS of the released layout")
    parser.add_argument("--after", required=True, help="GDS of the changed layout")
    parser.add_argument("--top", required=True, help="top cell of both")
    parser.add_argument("--out", help="TSV with a row for every layer")
    parser.add_argument("--lyp", help="layer properties file that names the layers (the kit's by default)")
    parser.add_argument("--cells", action="store_true", help="also list placements in the top that differ")
    parser.add_argument("--full", action="store_true", help="XOR the whole top on every layer, not only where the hierarchy differs")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    try:
        return compare(arguments)
    except Failure as failure:
        print(f"FAIL mask_diff: {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
