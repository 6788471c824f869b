#!/usr/bin/env python3
"""Copy a DEF with its first filler cell moved one site to the right."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
match = re.search(r"-\s+FILLER\S*\s+\S+[^;]*?\+\s+PLACED\s+\(\s*(\d+)\s+\d+\s*\)", text)
if match is None:
    raise SystemExit("no filler cell in " + source)
moved = text[:match.start(1)] + str(int(match.group(1)) + 480) + text[match.end(1):]
open(target, "w").write(moved)
