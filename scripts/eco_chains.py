#!/usr/bin/env python3
"""Chain file of a changed top: the released chains as traced, with the flops that an ECO put
into chain links, in the order of its splice list"""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released", help="chain file of the released top: chain, position, flop")
    parser.add_argument("splices", help="the ECO's splice list: flop before, flops put in, flop after")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        chains = {}
        for line in open(arguments.released):
            if line.strip() and not line.startswith("#"):
                index, position, name = line.rstrip("\n").split("\t")
                chains.setdefault(int(index), []).append((int(position), name))
        splices = [line.rstrip("\n").split("\t") for line in open(arguments.splices)
                   if line.strip() and not line.startswith("#")]
    except (OSError, ValueError) as error:
        print(f"FAIL eco_chains: {error}")
        return 1
    orders = {index: [name for _, name in sorted(flops)] for index, flops in chains.items()}

    for splice in splices:
        before, inserted, after = splice[0], splice[1:-1], splice[-1]
        places = [(index, position) for index, order in orders.items() for position, name in enumerate(order[:-1])
                  if name == before and order[position + 1] == after]
        if len(places) != 1:
            print(f"FAIL eco_chains: {before} -> {after} is {len(places)} links of the released chains, not one")
            return 1
        index, position = places[0]
        orders[index][position + 1:position + 1] = inserted
        print(f"eco_chains: chain {index} takes {' '.join(inserted)} after position {position}, "
              f"{len(orders[index])} flops")

    with open(arguments.out, "w") as file:
        file.write(f"# Scan chains after the ECO, written by eco_chains.py from {arguments.released} and "
                   f"{arguments.splices}: chain, position, flop\n")
        for index in sorted(orders):
            for position, name in enumerate(orders[index]):
                file.write(f"{index}\t{position}\t{name}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
