#!/usr/bin/env python3
"""Copy a netlist with revision 2's copy flops named after their RTL registers."""

import re
import sys

record, source, target = sys.argv[1:4]
names = {}
for line in open(record):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "spare" and fields[5].startswith("copy of "):
        register = fields[5][len("copy of "):].split(",")[0]
        names[fields[1]] = "\\" + register + "$_DFFE_PP_ "
if len(names) != 32:
    raise SystemExit(f"the edit's record names {len(names)} copy flops, not 32")

text = open(source).read()
found = 0


def rename(match):
    global found
    found += 1
    return match.group(1) + names[match.group(2)] + match.group(3)


pattern = re.compile(r"^(\s*sg13g2_\w+\s+)(" + "|".join(map(re.escape, names)) + r")(\s*\()", re.M)
text = pattern.sub(rename, text)
if found != len(names):
    raise SystemExit(f"found {found} of the {len(names)} copy flops in {source}")
open(target, "w").write(text)
