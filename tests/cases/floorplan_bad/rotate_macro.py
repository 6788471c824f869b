#!/usr/bin/env python3
"""Write a copy of a placed DEF with one macro turned to R90 (DEF "E")."""

import re
import sys

source, target, macro = sys.argv[1:4]
pattern = re.compile(r"^(\s*- " + re.escape(macro) + r" \S+ .*\(\s*-?\d+\s+-?\d+\s*\)\s+)(\w+)(.*)$")
turned = 0
with open(source) as infile, open(target, "w") as outfile:
    for line in infile:
        match = pattern.match(line)
        if match:
            line = match.group(1) + "E" + match.group(3) + "\n"
            turned += 1
        outfile.write(line)
if turned != 1:
    sys.exit(f"{macro}: found {turned} times in {source}")
