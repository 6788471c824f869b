#!/usr/bin/env python3
"""Write a copy of an RTL file in which one register loses its reset value."""

import re
import sys

source, target, register = sys.argv[1:4]
assignment = re.compile(r"^\s*" + re.escape(register) + r"\s*<=")
reset_branch = re.compile(r"^\s*if\s*\(\s*!\s*\w*rst_n\s*\)")
branch_end = re.compile(r"^\s*end\b")

lines = open(source).readlines()
inside = False
dropped = None
for number, line in enumerate(lines):
    if reset_branch.match(line):
        inside = True
    elif inside and branch_end.match(line):
        inside = False
    elif inside and assignment.match(line):
        dropped = number
        break
if dropped is None:
    sys.exit(f"{register}: no reset assignment in {source}")

del lines[dropped]
open(target, "w").writelines(lines)
print(f"{source}:{dropped + 1}: reset of {register} dropped")
