#!/usr/bin/env python3
"""Shift a pseudo-random pattern through every scan chain of a netlist and check it comes out intact"""
import argparse
import os
import re
import shlex
import subprocess
import sys

import spare_list

TOKEN = re.compile(r"\\\S+|\d+'[bB][01xXzZ]|[A-Za-z_][\w$]*|\d+|[()\[\]{},.;:=#]")


def parse(paths):
    """Modules of a structural netlist: ports, bus ranges and instances with their pins"""
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
        for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S):
            statements = body.split(";")
            module = {"ports": {}, "ranges": {}, "instances": []}
            modules[statements[0].split("(")[0].strip()] = module
            for statement in statements[1:]:
                tokens = [token.lstrip("\\") for token in TOKEN.findall(statement)]
                if tokens and tokens[0] in ("input", "output", "inout", "wire"):
                    span, names = None, tokens[1:]
                    if names[0] == "[":
                        span, names = (int(names[1]), int(names[3])), names[5:]
                    for name in names[::2]:
                        module["ranges"][name] = span
                        if tokens[0] != "wire":
                            module["ports"][name] = tokens[0]
                elif len(tokens) > 3 and tokens[2] == "(":
                    connections = statement[statement.index(tokens[1]) + len(tokens[1]):]
                    pins = {pin: [token.lstrip("\\") for token in TOKEN.findall(expression)]
                            for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections)}
                    module["instances"].append((tokens[0], tokens[1], pins))
    return modules


def bits(module, tokens):
    """Bit nets of an expression, most significant first"""
    result, index = [], 0
    while index < len(tokens):
        token, index = tokens[index], index + 1
        if token in "{},":
            continue
        span = module["ranges"].get(token)
        if index < len(tokens) and tokens[index] == "[":
            ranged = tokens[index + 2] == ":"
            span = (int(tokens[index + 1]), int(tokens[index + 3 if ranged else index + 1]))
            index += 5 if ranged else 3
        if span is None:
            result.append(token)
        else:
            step = 1 if span[0] >= span[1] else -1
            result += [f"{token}[{i}]" for i in range(span[0], span[1] - step, -step)]
    return result


def scan_cells(paths):
    """Cell models with a scan input and a scan enable, whatever a netlist leaves unconnected"""
    cells = set()
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
        for name, ports in re.findall(r"\bmodule\s+(\w+)\s*\(([^;]*)\)\s*;", text):
            if {"SCD", "SCE"} <= set(re.findall(r"\w+", ports)):
                cells.add(name)
    return cells


def flatten(modules, name, prefix, cells, alias, scopes):
    module = modules[name]
    scopes.append((name, prefix))
    local = lambda net: net if "'" in net else prefix + net
    for cell, instance, pins in module["instances"]:
        if cell in modules:
            for pin, expression in pins.items():
                inner = [f"{prefix}{instance}|{net}" for net in bits(modules[cell], [pin])]
                alias += zip([local(net) for net in bits(module, expression)], inner)
            flatten(modules, cell, f"{prefix}{instance}|", cells, alias, scopes)
        else:
            cells.append((cell, prefix + instance, {pin: [local(n) for n in bits(module, e)] for pin, e in pins.items()}))


def trace_chains(modules, top, chains, scan_models, spare_lists):
    """Length of each chain from scan_in to scan_out, whether it inverts, and whether it is whole,
    then the scan flops in no chain and the listed spares of each module's instances"""
    cells, alias, root, loads, scopes = [], [], {}, {}, []
    flatten(modules, top, "", cells, alias, scopes)

    def find(net):
        while root.get(net, net) != net:
            net = root[net]
        return net

    for a, b in alias:
        root[find(a)] = find(b)
    for cell in cells:
        for pin in {"A", "SCD"} & set(cell[2]):
            loads.setdefault(find(cell[2][pin][0]), []).append((cell, pin))

    def step(net, end):
        """Scan inputs and chain ends that a net reaches through buffers and inverters"""
        hits, stack, seen = [], [(net, False)], set()
        while stack:
            net, inverted = stack.pop()
            if net not in seen:
                seen.add(net)
                hits += [(None, inverted)] if net == end else []
                for cell, pin in loads.get(net, []):
                    inverter = "_inv_" in cell[0]
                    if pin == "SCD":
                        hits.append((cell, inverted))
                    elif re.search(r"_(buf|inv)_\d+$", cell[0]):
                        stack.append((find(cell[2]["Y" if inverter else "X"][0]), inverted ^ inverter))
        return hits

    found, chained, orders = [], set(), []
    for index in range(chains):
        end, length, inverted = find(f"scan_out[{index}]"), 0, False
        hits = step(find(f"scan_in[{index}]"), end)
        orders.append([])
        while len(hits) == 1 and hits[0][0] and length <= len(cells):
            inverted ^= hits[0][1]
            length += 1
            chained.add(hits[0][0][1])
            orders[-1].append(hits[0][0][1])
            hits = step(find(hits[0][0][2]["Q"][0]), end)
        complete = len(hits) == 1 and hits[0][0] is None
        found.append((length, inverted ^ (complete and hits[0][1]), complete))

    # A scan flop counts by its cell, so that one with its output open is still seen
    names = {cell[1] for cell in cells}
    scan_flops = {cell[1] for cell in cells if cell[0] in scan_models or {"SCD", "SCE"} <= set(cell[2])}
    listed = {prefix + name for module, names in spare_lists for scope, prefix in scopes if scope == module
              for name in names}
    unlisted_scopes = {module for module, _ in spare_lists} - {scope for scope, _ in scopes}
    return found, {
        "scan flops": scan_flops,
        "stray": sorted(scan_flops - chained - listed),
        "spares": scan_flops & listed - chained,
        "missing": sorted(listed - names),
        "chained": sorted(listed & chained),
        "no instance": sorted(unlisted_scopes),
        "order": orders,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", default=[])
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk"])
    parser.add_argument("--high", nargs="+", default=["scan_en", "test_mode", "rst_n"])
    parser.add_argument("--spares", nargs="+", default=[], metavar="MODULE=LIST",
                        help="the placement stage's spare list of every instance of a module")
    parser.add_argument("--work", required=True)
    parser.add_argument("--chains", help="chain file that the netlist's chains must follow: chain, position, flop")
    parser.add_argument("--write-chains", help="chain file of the netlist as traced")
    parser.add_argument("--trace-only", action="store_true", help="trace the chains and write them, without the simulation")
    arguments = parser.parse_args()

    # Spare flops are scan flops in no chain: they serve no function until an ECO connects them.
    # Only the instances that the placement stage listed are let off, by name.
    pairs = [tuple(item.split("=", 1)) for item in arguments.spares]
    if any(len(pair) != 2 for pair in pairs):
        print(f"FAIL scan_shift_sim: --spares takes MODULE=LIST, not {' '.join(arguments.spares)}")
        return 1
    try:
        spare_lists = [(module, spare_list.read(path)) for module, path in pairs]
    except (OSError, ValueError) as error:
        print(f"FAIL scan_shift_sim: spare list: {error}")
        return 1

    modules = parse(arguments.netlist)
    top = modules[arguments.top]
    width = top["ranges"]["scan_in"][0] + 1
    chains, flops = trace_chains(modules, arguments.top, width, scan_cells(arguments.models), spare_lists)
    if arguments.write_chains:
        with open(arguments.write_chains, "w") as file:
            file.write(f"# Scan chains of {arguments.top} as traced from scan_in to scan_out by scan_shift_sim.py: chain, position, flop\n")
            for index, order in enumerate(flops["order"]):
                for position, name in enumerate(order):
                    file.write(f"{index}\t{position}\t{name}\n")
    order_faults = []
    if arguments.chains:
        try:
            listed = {}
            for line in open(arguments.chains):
                if line.strip() and not line.startswith("#"):
                    index, position, name = line.rstrip("\n").split("\t")
                    listed.setdefault(int(index), []).append((int(position), name))
        except (OSError, ValueError) as error:
            print(f"FAIL scan_shift_sim: chain file: {error}")
            return 1
        for index, order in enumerate(flops["order"]):
            expected = [name for _, name in sorted(listed.get(index, []))]
            if expected != order:
                first = next((p for p, (a, b) in enumerate(zip(expected, order)) if a != b), min(len(expected), len(order)))
                order_faults.append(f"chain {index}: {len(order)} flops against {len(expected)} in the chain file, "
                                    f"first differing at position {first}")
        if set(listed) - set(range(len(flops["order"]))):
            order_faults.append("the chain file lists chains the netlist lacks")
    if arguments.trace_only:
        for fault in order_faults:
            print(f"FAIL scan_shift_sim: order of {fault}")
        verdict = "FAIL" if order_faults else "PASS"
        print(f"{verdict} scan_shift_sim: {width} chains traced, {sum(length for length, _, _ in chains)} flops, "
              f"not simulated{', in the order of ' + arguments.chains if arguments.chains and not order_faults else ''}")
        return 1 if order_faults else 0

    # New scan inputs go in after each rising edge, and both sides are sampled before the next one
    cycles = max(length for length, _, _ in chains) + 256
    connections = [f".{port}(clock)" if port in arguments.clocks else f".{port}({port})" if port in ("scan_in", "scan_out")
                   else f".{port}({int(port in arguments.high)})"
                   for port, direction in top["ports"].items() if direction == "input" or port == "scan_out"]
    os.makedirs(arguments.work, exist_ok=True)
    bench = os.path.join(arguments.work, "scan_shift_bench.sv")
    with open(bench, "w") as file:
        file.write(f"""`timescale 1ns/1ps
module scan_shift_bench;
  logic clock = 1'b0;
  logic [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  always #20 clock = ~clock;
  {arguments.top} dut ({", ".join(connections)});
  initial begin
    for (int c = 0; c < {cycles}; c++) begin
      scan_in = {width}'({{$urandom, $urandom}});
      #10 $display("shift %b %b", scan_in, scan_out);
      #30;
    end
    $finish;
  end
endmodule
""")

    files = " ".join(shlex.quote(os.path.abspath(f)) for f in arguments.models + arguments.netlist + [bench])
    command = os.environ["SCAN_SIM_COMMAND"].format(top="scan_shift_bench", files=files)
    run = subprocess.run(command, shell=True, capture_output=True, text=True, cwd=arguments.work)
    open(os.path.join(arguments.work, "simulation.log"), "w").write(run.stdout + run.stderr)
    lines = [line.split() for line in run.stdout.splitlines() if line.startswith("shift ")]
    stimulus, samples = [line[1][::-1] for line in lines], [line[2][::-1] for line in lines]
    if run.returncode != 0 or len(samples) != cycles:
        print(f"FAIL scan_shift_sim: the simulator ended with {run.returncode} after {len(samples)} of {cycles} cycles")
        return 1

    # Each chain's output is its input delayed by its length
    failed = 0
    for index, (length, inverted, complete) in enumerate(chains):
        wrong = [c for c in range(length, cycles) if samples[c][index] != str(int(stimulus[c - length][index]) ^ inverted)]
        failed += bool(wrong) or not complete
        first = f", first at cycle {wrong[0]} ({samples[wrong[0]][index]})" if wrong else ""
        print(f"{'FAIL' if wrong or not complete else 'PASS'} chain {index}: {length} flops"
              f"{'' if complete else ', broken in the netlist'}{', inverting' if inverted else ''},"
              f" {len(wrong)} of {cycles - length} bits out differ from those shifted in{first}")
    faults = [(flops["stray"], "scan flops in no chain and not listed as spares"),
              (flops["missing"], "listed spares missing from the netlist"),
              (flops["chained"], "listed spares in a chain"),
              (flops["no instance"], "modules with a spare list and no instance")]
    for names, text in faults:
        if names:
            print(f"FAIL scan_shift_sim: {len(names)} {text}: {' '.join(names[:8])}{' ...' if len(names) > 8 else ''}")
    for fault in order_faults:
        print(f"FAIL scan_shift_sim: order of {fault}")
    if arguments.chains and not order_faults:
        print(f"PASS scan_shift_sim: every chain follows {arguments.chains}")
    total = sum(length for length, _, _ in chains)
    spares = f", {len(flops['spares'])} listed spare flops in no chain" if spare_lists else ""
    verdict = "FAIL" if failed or order_faults or any(names for names, _ in faults) else "PASS"
    print(f"{verdict} scan_shift_sim: {width - failed} of {width} chains shift intact, {total} flops"
          f"{spares}, {len(flops['scan flops'])} scan flops in all")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
