#!/usr/bin/env python3
"""Copy a GDS with one more Activ box in its top cell, a change of a base layer."""

import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
layer = layout.layer(1, 0)
layout.top_cell().shapes(layer).insert(db.Box(20000, 20000, 21000, 21000))
layout.write(target)
