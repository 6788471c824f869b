#!/usr/bin/env python3
"""Write a copy of a netlist in which two flops of one scan chain take each other's scan input."""

import csv
import re
import sys

source, target, chains, chain, first, second = sys.argv[1:7]

names = {}
with open(chains, newline="") as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        if row["chain"] == chain and row["position"] in (first, second):
            names[row["position"]] = row["instance"].replace("\\", "")
if len(names) != 2:
    sys.exit(f"chain {chain} has no flops at positions {first} and {second}")

text = open(source).read()
spans = []
for position in (first, second):
    head = re.search(r"\s\\?" + re.escape(names[position]) + r"\s*\(", text)
    if not head:
        sys.exit(f"{names[position]} is not in {source}")
    end = text.index(");", head.end())
    scan_input = re.compile(r"\.SCD\(([^()]*)\)").search(text, head.end(), end)
    spans.append(scan_input.span(1))

(first_start, first_end), (second_start, second_end) = sorted(spans)
first_net = text[first_start:first_end]
second_net = text[second_start:second_end]
text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
open(target, "w").write(text)
print(f"chain {chain}: {names[first]} now takes {second_net.strip()}, {names[second]} takes {first_net.strip()}")
