#!/usr/bin/env python3
"""Write a copy of a placed DEF with one signal pin moved along x by 0.48 um."""

import re
import sys

source, target, pin = sys.argv[1:4]
start = re.compile(r"^\s*- " + re.escape(pin) + r" \+ NET ")
placed = re.compile(r"^(.*\+ (?:PLACED|FIXED) \(\s*)(-?\d+)(\s+-?\d+\s*\).*)$")
inside = False
moved = 0
with open(source) as infile, open(target, "w") as outfile:
    for line in infile:
        if start.match(line):
            inside = True
        elif inside and line.lstrip().startswith("- "):
            inside = False
        if inside:
            match = placed.match(line)
            if match:
                line = match.group(1) + str(int(match.group(2)) + 480) + match.group(3) + "\n"
                moved += 1
                inside = False
        outfile.write(line)
if moved != 1:
    sys.exit(f"{pin}: moved {moved} times in {source}")
