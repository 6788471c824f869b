#!/usr/bin/env python3
"""Chain lengths for the scan shift testbench, checked against the netlist."""

import argparse
import collections
import csv
import re
import sys

CHAINS = 17
ADC_CHAIN = 16

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")


# The placer resizes flops after the chain list is written, so only the cell type is compared.
def cell_type(cell):
    return re.sub(r"_[0-9]+$", "", cell)


def read_chains(path):
    chains = collections.defaultdict(list)
    clocks = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            chain = int(row["chain"])
            clocks.setdefault(chain, set()).add(row["clock"])
            if row["position"] == "-":
                continue
            name = row["instance"].replace("\\", "")
            chains[chain].append((int(row["position"]), name, row["cell"]))
    return chains, clocks


def read_instances(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match:
                cells[match.group(2).lstrip("\\")] = match.group(1)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--output", required=True, help="file with one +lengthN plusarg per chain")
    args = parser.parse_args()

    chains, clocks = read_chains(args.chains)
    cells = read_instances(args.netlist)
    problems = []

    if sorted(chains) != list(range(CHAINS)):
        problems.append(f"chain list has chains {sorted(chains)}, expected 0 to {CHAINS - 1}")

    for chain, flops in sorted(chains.items()):
        expected_clock = "adc_clk" if chain == ADC_CHAIN else "core_clk"
        if clocks[chain] != {expected_clock}:
            problems.append(f"chain {chain} is on {sorted(clocks[chain])}, expected {expected_clock}")
        positions = sorted(position for position, _, _ in flops)
        if positions != list(range(len(flops))):
            problems.append(f"chain {chain}: positions are not 0 to {len(flops) - 1}")
        for _, name, cell in flops:
            if name not in cells:
                problems.append(f"chain {chain}: {name} is not in the netlist")
            elif cell_type(cells[name]) != cell_type(cell):
                problems.append(f"chain {chain}: {name} is a {cells[name]}, the list says {cell}")

    for problem in problems[:20]:
        print(problem, file=sys.stderr)
    if problems:
        print(f"{len(problems)} problems in the chain list", file=sys.stderr)
        return 1

    with open(args.output, "w") as handle:
        for chain in range(CHAINS):
            handle.write(f"+length{chain}={len(chains[chain])}\n")
    total = sum(len(flops) for flops in chains.values())
    lengths = " ".join(str(len(chains[chain])) for chain in range(CHAINS))
    print(f"{CHAINS} chains, {total} flops, lengths {lengths}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
