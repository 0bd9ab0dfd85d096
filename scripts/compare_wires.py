#!/usr/bin/env python3
"""Nets whose wiring differs between two routed DEFs of one level, and the layers that change"""
import argparse
import re
import sys

NET_START = re.compile(r"^\s*- (\S+)")
PATH_START = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW) ")


def read_section(path, section):
    """Each net's pins and its set of wire paths, from one section of a DEF"""
    nets, name, text = {}, None, []
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"^{section} \d+ ;", line) is not None
                continue
            if line.startswith(f"END {section}"):
                break
            match = NET_START.match(line)
            if match:
                name, text = match.group(1), [line]
                continue
            text.append(line)
            if line.rstrip().endswith(";") and name is not None:
                nets[name] = parse_net(" ".join(text))
                name = None
    if not inside:
        raise ValueError(f"{path} has no {section} section")
    return nets


def parse_net(text):
    body = text.split("+", 1)
    pins = frozenset(re.findall(r"\( (\S+ \S+) \)", body[0]))
    paths = set()
    if len(body) > 1:
        pieces = PATH_START.split("+" + body[1])
        for piece in pieces[1:]:
            piece = re.sub(r"\s*\+ (USE|SOURCE|WEIGHT|NONDEFAULTRULE|SHAPE) \S+", "", piece)
            paths.add(" ".join(piece.replace(";", " ").split()))
    return pins, paths


def cut_layer(via):
    """Cut layer of a via by its name: the technology's own (Via2_YX, TopVia1EWNS) or a generated
    array (via1_2_..., via5_6_... for TopVia1)"""
    array = re.match(r"via(\d)_\d_", via)
    if array:
        lower = int(array.group(1))
        return f"Via{lower}" if lower < 5 else f"TopVia{lower - 4}"
    named = re.match(r"(?i)(top)?via(\d)", via)
    if named:
        return ("TopVia" if named.group(1) else "Via") + named.group(2)
    return None


def layers_of(path):
    """Routing layer and cut layers that one path of wire draws"""
    words = path.split()
    found = {words[0]} if words else set()
    for word in words[1:]:
        if word[0].isalpha() and word not in ("RECT", "MASK", "VIRTUAL"):
            layer = cut_layer(word)
            if layer:
                found.add(layer)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--changed", help="nets that the change may route again, first on each line: any other net's wires must be unchanged")
    parser.add_argument("--out", help="a line a rerouted net: name, pins changed, paths removed, paths added, layers")
    arguments = parser.parse_args()

    try:
        before = read_section(arguments.before, "NETS")
        after = read_section(arguments.after, "NETS")
        supplies_before = read_section(arguments.before, "SPECIALNETS")
        supplies_after = read_section(arguments.after, "SPECIALNETS")
        expected = set()
        if arguments.changed:
            expected = {line.split("\t")[0].strip() for line in open(arguments.changed)
                        if line.strip() and not line.startswith("#")}
    except (OSError, ValueError) as error:
        print(f"FAIL compare_wires: {error}")
        return 1

    rows, layers, unexpected = [], {}, []
    for name in sorted(set(before) | set(after)):
        pins_before, paths_before = before.get(name, (frozenset(), set()))
        pins_after, paths_after = after.get(name, (frozenset(), set()))
        if paths_before == paths_after and pins_before == pins_after:
            continue
        removed, added = paths_before - paths_after, paths_after - paths_before
        touched = set()
        for path in removed | added:
            touched |= layers_of(path)
        for layer in touched:
            layers[layer] = layers.get(layer, 0) + 1
        rows.append((name, pins_before != pins_after, len(removed), len(added), " ".join(sorted(touched))))
        if arguments.changed and name not in expected:
            unexpected.append(name)

    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write("# net\tpins changed\tpaths removed\tpaths added\tlayers\n")
            for row in rows:
                handle.write("\t".join(str(value) for value in row) + "\n")

    supply_changes = sorted(name for name in set(supplies_before) | set(supplies_after)
                            if supplies_before.get(name) != supplies_after.get(name))
    new_nets = sorted(set(after) - set(before))
    print(f"compare_wires: {len(rows)} nets rerouted of {len(after)}, {len(new_nets)} of them new, "
          f"{sum(1 for row in rows if row[1])} with changed pins")
    for layer in sorted(layers):
        print(f"  {layer}: {layers[layer]} nets")
    failed = False
    if supply_changes:
        print(f"FAIL compare_wires: supply wiring differs on {', '.join(supply_changes)}")
        failed = True
    if unexpected:
        print(f"FAIL compare_wires: {len(unexpected)} nets that the change was not to route again have other wires, "
              f"{', '.join(unexpected[:10])}")
        failed = True
    if not failed:
        print(f"PASS compare_wires: supply wiring unchanged"
              + (f", and only nets of {arguments.changed} have other wires" if arguments.changed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
