#!/usr/bin/env python3
"""Proves that the released top's decode nets, which the metal-only change of revision 1 reads,
compute the register decodes that it takes them for, over every value of the access fields"""
import argparse
import re
import sys

import remove_spares

SEQUENTIAL = ("sg13g2_sdfrbpq", "sg13g2_dfrbpq", "sg13g2_dllrq", "sg13g2_slgcp", "sg13g2_lgcp")

# The access fields of the register bridge, in the order of the truth table's columns
FIELDS = ["access_valid", "access_we"] + [f"access_addr[{bit}]" for bit in range(16)]

# Driver pin of each net, and the decode that it must carry (valid, write, address, register page)
DECODES = [
    ("write_status_n", "u_reg_file/_1068_", "Y", "~(valid & ~addr[15] & we & page & index(2))"),
    ("read_page", "u_reg_file/_0605_", "X", "valid & ~addr[15] & ~we & page"),
    ("status_index", "u_reg_file/_0781_", "X", "index(2)"),
    ("id_page_low", "u_reg_file/_0607_", "X", "valid & ~addr[15] & ~we & page & ~addr[0] & ~addr[1]"),
    ("address_2_n", "u_reg_file/_0550_", "Y", "~addr[2]"),
]


def liberty_functions(path):
    """Each cell's output functions from a Liberty file, as Python expressions on its pins"""
    text = open(path).read()
    functions = {}
    for cell in re.finditer(r'cell\s*\(\s*"?(\w+)"?\s*\)', text):
        following = text.find(" cell (", cell.end())
        body = text[cell.end():following if following > 0 else len(text)]
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', body):
            expression = pin.group(2).replace("*", " & ").replace("+", " | ").replace("!", " ~").replace("^", " ^ ")
            functions.setdefault(cell.group(1), {})[pin.group(1)] = re.sub(r"(\w)\s+(?=[\w(~])", r"\1 & ", expression)
    return functions


def column(index, rows):
    """Truth-table column of variable index over all rows, as an integer of bits"""
    pattern, period = ((1 << (1 << index)) - 1) << (1 << index), 1 << (index + 1)
    while period < rows:
        pattern |= pattern << period
        period *= 2
    return pattern & ((1 << rows) - 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the released top's flat netlist")
    parser.add_argument("--top", default="crinum_slc")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--driver", nargs="+", default=[], metavar="SIGNAL=INSTANCE/PIN",
                        help="another driver for a signal of the table, for a run on a bad input")
    arguments = parser.parse_args()

    decodes = []
    overrides = dict(item.split("=", 1) for item in arguments.driver if "=" in item)
    for signal, instance, pin, expression in DECODES:
        if signal in overrides:
            instance, pin = overrides.pop(signal).rsplit("/", 1)
        decodes.append((signal, instance, pin, expression))
    if overrides or any("=" not in item for item in arguments.driver):
        print(f"FAIL eco_signals: --driver names no signal of the table: {' '.join(arguments.driver)}")
        return 1

    try:
        text = open(arguments.netlist).read()
        functions = liberty_functions(arguments.liberty)
    except OSError as error:
        print(f"FAIL eco_signals: {error}")
        return 1
    module = re.search(rf"^\s*module\s+{re.escape(arguments.top)}\b", text, re.M)
    if not module:
        print(f"FAIL eco_signals: no module {arguments.top} in {arguments.netlist}")
        return 1
    instances, drivers = {}, {}
    for start, stop, tokens in remove_spares.statements(text, module.start(), text.find("endmodule", module.end()))[1:]:
        if tokens[0] in remove_spares.DECLARATIONS or tokens[0] == "assign":
            continue
        pins = {pin: "".join(net) for pin, net in remove_spares.connections(tokens).items()}
        instances[tokens[1]] = (tokens[0], pins)
        for pin, net in pins.items():
            if tokens[0] in functions and pin in functions[tokens[0]]:
                drivers[net] = (tokens[1], pin)

    # The bridge's access registers are the inputs. Every other net that no gate drives is free,
    # and each decode is evaluated under two fills of those nets.
    rows = 1 << len(FIELDS)
    mask = (1 << rows) - 1
    values, free = {}, [0]
    for index, field in enumerate(FIELDS):
        name = next((n for n in instances if n.split("$")[0] == f"u_reg_bridge/{field}"), None)
        if name is None:
            print(f"FAIL eco_signals: no register u_reg_bridge/{field}")
            return 1
        values[instances[name][1]["Q"]] = column(index, rows)
    inputs = dict(values)

    def evaluate(net, depth=0):
        if net in values:
            return values[net]
        driver = drivers.get(net)
        cell = instances[driver[0]][0] if driver else ""
        if driver is None or cell.startswith(SEQUENTIAL) or depth > 40:
            free[0] = (free[0] * 6364136223846793005 + 1442695040888963407) % (1 << 64)
            values[net] = int.from_bytes((free[0].to_bytes(8, "little")) * (rows // 64), "little") & mask
            return values[net]
        name, pin = driver
        cell, pins = instances[name]
        inputs = {p: evaluate(n, depth + 1) for p, n in pins.items() if p != pin and p in functions[cell][pin]}
        values[net] = eval(functions[cell][pin], {}, inputs) & mask
        return values[net]

    # The decodes as operations on whole truth-table columns
    fields = {field: column(index, rows) for index, field in enumerate(FIELDS)}
    addr = [fields[f"access_addr[{bit}]"] for bit in range(16)]
    page = mask
    for bit in range(3, 15):
        page &= ~addr[bit]

    def index(value):
        selected = mask
        for bit in range(3):
            selected &= addr[bit] if value >> bit & 1 else ~addr[bit]
        return selected

    scope = {"valid": fields["access_valid"], "we": fields["access_we"], "addr": addr, "page": page, "index": index}

    def expected(expression):
        return eval(expression, {}, scope) & mask

    failed = False
    for signal, instance, pin, expression in decodes:
        if instance not in instances or pin not in instances[instance][1]:
            print(f"FAIL eco_signals: {signal}: no pin {instance}/{pin}")
            failed = True
            continue
        net = instances[instance][1][pin]
        results = []
        for seed in (0x9E3779B97F4A7C15, 0x2545F4914F6CDD1D):
            values.clear()
            values.update(inputs)
            free[0] = seed
            results.append(evaluate(net))
        if all(result == expected(expression) for result in results):
            print(f"PASS {signal}: {instance}/{pin} (net {net}) is {expression}")
        else:
            print(f"FAIL eco_signals: {signal}: {instance}/{pin} (net {net}) is not {expression}")
            failed = True
    print(f"{'FAIL' if failed else 'PASS'} eco_signals: {len(decodes)} decodes over all {rows} values of the access fields")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
