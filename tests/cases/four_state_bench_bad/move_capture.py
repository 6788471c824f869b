#!/usr/bin/env python3
"""Write a copy of the phase unit that captures the reference word one edge early."""

import sys

source, target = sys.argv[1:3]
original = "capture_valid <= read_launched;"
early = "capture_valid <= store_reading;"

text = open(source).read()
if text.count(original) != 1:
    sys.exit(f"{source}: expected one '{original}', found {text.count(original)}")

open(target, "w").write(text.replace(original, early))
print(f"{source}: capture moved from the second edge after the read to the first")
