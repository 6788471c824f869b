#!/usr/bin/env python3
"""Digests of a layout's base layers or of all its layers, and the mask list of two revisions."""

import hashlib
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

USAGE = """usage:
  base_layers.py digest GDS DEF            components and base GDS layers of a layout
  base_layers.py check DIGEST GDS DEF      compare a layout with a committed digest
  base_layers.py digest-all GDS DEF        components and every GDS layer of a layout
  base_layers.py check-all DIGEST GDS DEF  compare a layout with a committed digest of every layer
  base_layers.py masks OLD NEW             changed and unchanged GDS layers of two revisions"""

# Metal and via layers of the kit, by GDS layer number. Every other layer is
# a base layer: wells, active, poly, implants, contacts and markers.
INTERCONNECT = {8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}


def layer_names():
    names = {}
    path = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
    if path.exists():
        for properties in ElementTree.parse(path).getroot().iter("properties"):
            name = properties.findtext("name")
            source = properties.findtext("source") or ""
            match = re.match(r"(\d+)/(\d+)", source)
            if name and match:
                names[(int(match.group(1)), int(match.group(2)))] = name.split()[0]
    return names


def layer_hashes(gds):
    """Hash of each layer, built cell by cell so that every placement counts once."""
    layout = db.Layout()
    layout.read(str(gds))
    layers = {index: layout.get_info(index) for index in layout.layer_indexes()}
    cell_hashes = {}
    for cell in layout.each_cell_bottom_up():
        cell = layout.cell(cell)
        instances = [(instance.cell_index,
                      f"{instance.cplx_trans} {instance.na} {instance.nb} {instance.a} {instance.b}")
                     for instance in cell.each_inst()]
        hashes = {}
        for index in layers:
            items = []
            for shape in cell.shapes(index).each():
                items.append("s " + str(shape.polygon if shape.is_box() or shape.is_polygon() or shape.is_path()
                                        else shape.text))
            for child, placement in instances:
                child_hash = cell_hashes[child].get(index)
                if child_hash is not None:
                    items.append(f"i {child_hash} {placement}")
            if items:
                hashes[index] = hashlib.sha256("\n".join(sorted(items)).encode()).hexdigest()
        cell_hashes[cell.cell_index()] = hashes
    top = cell_hashes[layout.top_cell().cell_index()]
    return {(info.layer, info.datatype): top.get(index, "empty") for index, info in layers.items()}


def component_hash(def_path):
    text = Path(def_path).read_text()
    start = text.index("\nCOMPONENTS")
    section = text[start:text.index("\nEND COMPONENTS", start)]
    lines = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section, re.S | re.M):
        fields = " ".join(match.group(3).split())
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", fields)
        if place is None:
            raise SystemExit(f"FAIL component {match.group(1)} has no place")
        lines.append(f"{match.group(1)} {match.group(2)} {place.group(1)} {place.group(2)} {place.group(3)}")
    return len(lines), hashlib.sha256("\n".join(sorted(lines)).encode()).hexdigest()


def digest_lines(gds, def_path, every_layer=False):
    names = layer_names()
    count, components = component_hash(def_path)
    lines = [f"components {count} {components}"]
    for (layer, datatype), value in sorted(layer_hashes(gds).items()):
        if every_layer or layer not in INTERCONNECT:
            name = names.get((layer, datatype), "unnamed")
            lines.append(f"layer {layer}/{datatype} {name} {value}")
    return lines


def main():
    if len(sys.argv) < 2:
        raise SystemExit(USAGE)
    command = sys.argv[1]
    every_layer = command.endswith("-all")
    label = "LAYOUT" if every_layer else "BASE LAYERS"
    kind = "layers" if every_layer else "base layers"
    if command in ("digest", "digest-all") and len(sys.argv) == 4:
        for line in digest_lines(sys.argv[2], sys.argv[3], every_layer):
            print(line)
    elif command in ("check", "check-all") and len(sys.argv) == 5:
        committed = [line for line in Path(sys.argv[2]).read_text().splitlines()
                     if line and not line.startswith("#")]
        built = digest_lines(sys.argv[3], sys.argv[4], every_layer)
        differ = sorted(set(committed) ^ set(built))
        for line in differ:
            print(("committed: " if line in committed else "built:     ") + line)
        if not committed or differ:
            print(f"{label} FAIL: the layout differs from the committed digest")
            sys.exit(1)
        print(f"{label} PASS: components and {len(built) - 1} {kind} as committed")
    elif command == "masks" and len(sys.argv) == 4:
        names = layer_names()
        old = layer_hashes(sys.argv[2])
        new = layer_hashes(sys.argv[3])
        failures = 0
        print("layer\tname\tkind\tmask")
        for key in sorted(set(old) | set(new)):
            layer, datatype = key
            kind = "metal or via" if layer in INTERCONNECT else "base"
            changed = old.get(key) != new.get(key)
            print(f"{layer}/{datatype}\t{names.get(key, 'unnamed')}\t{kind}\t{'changed' if changed else 'unchanged'}")
            if changed and layer not in INTERCONNECT:
                failures += 1
        if failures:
            print(f"MASKS FAIL: {failures} base layers changed")
            sys.exit(1)
        print("MASKS PASS: only metal and via layers changed")
    else:
        raise SystemExit(USAGE)


if __name__ == "__main__":
    main()
