#!/usr/bin/env python3
"""Bench windows and pin activity for the idle power script."""

import argparse
import re
import sys

FIGURES = ("load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns")

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)$")
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)")


def windows(args):
    figures = {}
    passed = False
    with open(args.log) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "FIGURE" and fields[1] in FIGURES:
                figures[fields[1]] = int(fields[2])
            if line.strip() == "BENCH PASS":
                passed = True

    missing = [name for name in FIGURES if name not in figures]
    if not passed or missing:
        print(f"{args.log}: the workload run did not pass or lacks {' '.join(missing)}", file=sys.stderr)
        return 1
    load_ns = figures["load_end_ns"] - figures["load_start_ns"]
    idle_ns = figures["idle_end_ns"] - figures["idle_start_ns"]
    if load_ns < 1000 or idle_ns < 1000 or figures["idle_start_ns"] < figures["load_end_ns"]:
        print(f"{args.log}: windows {figures} are too short or out of order", file=sys.stderr)
        return 1

    with open(args.output, "w") as handle:
        for name in FIGURES:
            handle.write(f"{name.upper().replace('_NS', '_PS')}={figures[name] * 1000}\n")
        handle.write(f"LOAD_NS={load_ns}\nIDLE_NS={idle_ns}\n")
    print(f"load window {figures['load_start_ns']} to {figures['load_end_ns']} ns, "
          f"idle window {figures['idle_start_ns']} to {figures['idle_end_ns']} ns")
    return 0


def net_key(name):
    return name.strip().lstrip("\\")


# Instances are named in the SAIF as the power tool names them: the netlist's
# escaped name without its backslash, with only the brackets escaped.
def saif_instance(name):
    return re.sub(r"([\[\]])", r"\\\1", name.strip().lstrip("\\"))


def read_netlist(path, skip):
    pins = {}
    statement = None
    with open(path) as handle:
        for line in handle:
            if statement is None:
                match = INSTANCE.match(line)
                if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                    continue
                statement = [match.group(1), match.group(2), match.group(3)]
            else:
                statement[2] += line
            if ");" not in statement[2]:
                continue
            cell, name, text = statement
            statement = None
            if any(cell.startswith(prefix) for prefix in skip):
                continue
            for pin, net in CONNECTION.findall(text):
                if net and "'" not in net:
                    pins.setdefault(net_key(net), []).append((saif_instance(name), pin))
    return pins


# The power tool takes SAIF activity on cell pins only, so every pin of a net
# gets that net's activity.
def pins(args):
    netlist_pins = read_netlist(args.netlist, args.skip)
    header = []
    nets = []
    activity = {}
    with open(args.saif) as handle:
        for line in handle:
            match = SAIF_NET.match(line.strip())
            if match:
                activity[match.group(1).replace("\\", "")] = match.groups()[1:]
                nets.append(line)
            elif not activity and not line.startswith("(INSTANCE") and not line.startswith("(NET"):
                header.append(line)

    by_instance = {}
    annotated = 0
    total = 0
    for net, connections in netlist_pins.items():
        total += len(connections)
        if net not in activity:
            continue
        for instance, pin in connections:
            by_instance.setdefault(instance, []).append((pin, activity[net]))
            annotated += 1

    with open(args.output, "w") as handle:
        handle.writelines(header)
        handle.write(f"(INSTANCE {args.scope.split('/')[0]}\n(INSTANCE {args.scope.split('/')[1]}\n")

        # The scope's own nets carry the ports' activity.
        handle.write("(NET\n")
        handle.writelines(nets)
        handle.write(")\n")
        for instance, entries in by_instance.items():
            handle.write(f"(INSTANCE {instance}\n(NET\n")
            for pin, (low, high, unknown, toggles) in entries:
                handle.write(f"({pin} (T0 {low}) (T1 {high}) (TX {unknown}) (TC {toggles}))\n")
            handle.write(")\n)\n")
        handle.write(")\n)\n)\n")

    share = 100.0 * annotated / total if total else 0.0
    print(f"{args.saif}: {annotated} of {total} cell pins have activity ({share:.1f}%)")
    if share < args.minimum:
        print(f"fewer than {args.minimum}% of the cell pins have activity", file=sys.stderr)
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    window_parser = commands.add_parser("windows", help="load and idle windows from the workload log")
    window_parser.add_argument("log")
    window_parser.add_argument("output")

    pin_parser = commands.add_parser("pins", help="net activity to cell pin activity")
    pin_parser.add_argument("netlist")
    pin_parser.add_argument("saif")
    pin_parser.add_argument("output")
    pin_parser.add_argument("--scope", default="meander_tb/dut")
    pin_parser.add_argument("--skip", nargs="*", default=["RM_IHPSG13_"])
    pin_parser.add_argument("--minimum", type=float, default=95.0)

    args = parser.parse_args()
    return windows(args) if args.command == "windows" else pins(args)


if __name__ == "__main__":
    sys.exit(main())
