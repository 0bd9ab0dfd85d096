#!/usr/bin/env python3
"""Copy of a placed or routed netlist without its listed spare groups, for equivalence"""
import argparse
import re
import sys

import spare_list

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][\w]+|\d+|\S", re.S)
DECLARATIONS = ("input", "output", "inout", "wire")


def statements(text, start, end):
    """Statements of a module body as (start, end, tokens), comments left out"""
    found, first, tokens = [], None, []
    for match in TOKEN.finditer(text, start, end):
        token = match.group()
        if token.startswith(("//", "/*")):
            continue
        if first is None:
            first = match.start()
        if token == ";":
            found.append((first, match.end(), tokens))
            first, tokens = None, []
        else:
            tokens.append(token.lstrip("\\"))
    return found


def connections(tokens):
    """Pin and net tokens of an instance statement"""
    pins, index = {}, tokens.index("(") + 1
    while index < len(tokens):
        if tokens[index] == "." and index + 2 < len(tokens) and tokens[index + 2] == "(":
            depth, close = 1, index + 3
            while close < len(tokens) and depth:
                depth += {"(": 1, ")": -1}.get(tokens[close], 0)
                close += 1
            pins[tokens[index + 1]] = tokens[index + 3:close - 1]
            index = close
        else:
            index += 1
    return pins


def whole_lines(text, start, stop):
    """A statement's span with its indent and line end, to cut it without leaving a blank line"""
    line_start = text.rfind("\n", 0, start) + 1
    if text[line_start:start].strip() == "" and text[stop:stop + 1] == "\n":
        return line_start, stop + 1, ""
    return start, stop, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--spares", help="the placement stage's spare list; without it the netlist must hold no spare")
    parser.add_argument("--drop-outputs", nargs="+", default=[], help="output ports made wires")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        listed = spare_list.read(arguments.spares) if arguments.spares else {}
        text = open(arguments.netlist).read()
    except (OSError, ValueError) as error:
        print(f"FAIL remove_spares: {error}")
        return 1
    module = re.search(rf"^\s*module\s+{re.escape(arguments.top)}\b", text, re.M)
    end = text.find("endmodule", module.end()) if module else -1
    if end < 0:
        print(f"FAIL remove_spares: no module {arguments.top} in {arguments.netlist}")
        return 1

    body = statements(text, module.start(), end)
    header, body = body[0], body[1:]
    instances = {}
    net_users = {}
    wires = {}
    ports = set()
    faults = []
    for start, stop, tokens in body:
        if tokens and tokens[0] in DECLARATIONS:
            names = [name for name in tokens[1:] if not re.match(r"[\[\]:,\d]", name)]
            for name in names:
                if tokens[0] == "wire":
                    wires[name] = (start, stop, len(names))
                else:
                    ports.add(name)
        elif tokens and tokens[0] == "assign":
            for token in tokens[1:]:
                net_users.setdefault(token, set()).add("assign")
        elif len(tokens) > 2 and tokens[2] == "(":
            pins = connections(tokens)
            instances[tokens[1]] = (start, stop, tokens[0], pins)
            for pin, nets in pins.items():
                for net in nets:
                    net_users.setdefault(net, set()).add(tokens[1])

    # Spare groups serve no function until an ECO connects them, so they are taken out of the
    # copy, but only as listed, and only while each group is closed on its own two tie nets
    present = {name for name in instances if name.startswith("spare_")}
    faults += [f"{name} is not in the spare list" for name in sorted(present - set(listed))]
    faults += [f"listed {name} is not in the netlist" for name in listed if name not in instances]
    groups = sorted({spare_list.group(name) for name in listed})
    tie_nets = {f"spare_{group}_{kind}": group for group in groups for kind in spare_list.TIE_NETS}
    for name in sorted(set(listed) & set(instances)):
        start, stop, cell, pins = instances[name]
        if cell != listed[name]:
            faults.append(f"{name} is {cell} in the netlist and {listed[name]} in the list")
        for pin, nets in pins.items():
            for net in nets:
                if tie_nets.get(net) != spare_list.group(name):
                    faults.append(f"{name}/{pin} is on {net}, outside its group")
    for net, group in tie_nets.items():
        if net not in wires or net in ports or wires[net][2] != 1:
            faults.append(f"tie net {net} is not a wire of the netlist declared on its own")
        for user in sorted(net_users.get(net, set())):
            if user == "assign" or spare_list.group(user) != group or user not in listed:
                faults.append(f"tie net {net} reaches {user}, outside its group")

    missing = [port for port in arguments.drop_outputs if port not in ports]
    faults += [f"no output port {port} to drop" for port in missing]
    if faults:
        for fault in faults[:20]:
            print(f"FAIL remove_spares: {fault}")
        print(f"FAIL remove_spares: {len(faults)} faults in {arguments.netlist}, no copy written")
        return 1

    # Spans to cut, and the dropped outputs' declarations made wires
    edits = [whole_lines(text, *instances[name][:2]) for name in listed]
    edits += [whole_lines(text, *wires[net][:2]) for net in tie_nets]
    for start, stop, tokens in body:
        if tokens[0] == "output" and set(tokens) & set(arguments.drop_outputs):
            edits.append((start, start + len("output"), "wire"))
    start, stop, tokens = header
    ports_kept = [token if re.match(r"[A-Za-z_][\w$]*$", token) else f"\\{token} "
                  for token in tokens[tokens.index("(") + 1:-1] if token != "," and token not in arguments.drop_outputs]
    edits.append((start, stop, f"module {arguments.top} ({', '.join(ports_kept)});"))

    result, position = [], 0
    for start, stop, replacement in sorted(edits):
        result += [text[position:start], replacement]
        position = stop
    result.append(text[position:])
    open(arguments.out, "w").write("".join(result))
    dropped = f", outputs {' '.join(arguments.drop_outputs)} made wires" if arguments.drop_outputs else ""
    print(f"remove_spares: {len(listed)} listed instances in {len(groups)} groups and their "
          f"{len(tie_nets)} tie nets taken out of {arguments.top}{dropped}, {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
