"""The placement stage's list of spare cells: instance, cell, x and y in um, orientation"""
import re

# Instance and tie net names of the placement stage's spare groups (spare_07_nand2_0, spare_07_low)
INSTANCE = re.compile(r"spare_(\d+)_\w+$")
TIE_NETS = ("high", "low")


def read(path):
    """Instances of a list by name, with their cell, in the list's order. A line that does not
    parse is an error, so that a list cut short never passes as a shorter one."""
    spares = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            try:
                name, cell, x, y, orientation = fields
                float(x), float(y)
            except ValueError:
                raise ValueError(f"{path}:{number}: not instance, cell, x, y and orientation: {line!r}")
            if not INSTANCE.match(name) or name in spares:
                raise ValueError(f"{path}:{number}: {name} is no spare name or is listed twice")
            spares[name] = cell
    return spares


def read_used(path):
    """Spares that a metal-only change wired in, by name, with their cell: instance, cell, and the
    RTL signal that each stands for"""
    used = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 3 or not INSTANCE.match(fields[0]) or fields[0] in used or not fields[2]:
                raise ValueError(f"{path}:{number}: not a spare's instance, cell and RTL signal: {line!r}")
            used[fields[0]] = fields[1]
    return used


def group(name):
    """Group number of a spare instance name, None for any other name"""
    match = INSTANCE.match(name)
    return match.group(1) if match else None
