#!/usr/bin/env python3
"""Write the design description of a patched copy of the sources."""

import json
import sys
from pathlib import Path

source, folder = Path(sys.argv[1]), sys.argv[2].rstrip("/")
defines = sys.argv[3:]
design = json.loads(source.read_text())


def moved(path):
    return f"{folder}/{path}"


# Sources, bench and its data live in the copy; constraints and the flow stay
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])

# Defines after the folder, such as the engine count, go to the RTL and the bench alike
if defines:
    design["defines"] = defines
    design["bench"]["defines"] = defines

json.dump(design, sys.stdout, indent=2)
print()
