#!/usr/bin/env python3
"""Write a copy of a placed DEF in which one revision bit's gate pin moves
to the tie pair of another bit, as a careless metal edit could leave it."""

import re
import sys

source, target, moved_bit, kept_bit = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])


def tie(bit):
    return r"u_registers\.g_revision\\\[%d\\\]\.u_bit\.u_(?:high|low) L_(?:HI|LO)" % bit


with open(source) as infile:
    text = infile.read()
nets_start = text.index("\nNETS ")
head, nets = text[:nets_start], text[nets_start:]
statements = nets.split(";")


def find(bit):
    found = [index for index, statement in enumerate(statements)
             if re.search(r"\( " + tie(bit) + r" \)", statement)]
    if len(found) != 1:
        sys.exit(f"revision bit {bit}: found {len(found)} nets in {source}")
    return found


def used_net(bit):
    for index, statement in enumerate(statements):
        if re.search(r"\( " + tie(bit) + r" \)", statement) and re.search(r"\( (?!u_registers\.g_revision)\S+ \w+ \)", statement):
            return index
    sys.exit(f"revision bit {bit}: no net with a load in {source}")


moved = used_net(moved_bit)
kept = used_net(kept_bit)
load = re.search(r"\( (?!u_registers\.g_revision)\S+ \w+ \)", statements[moved]).group(0)
statements[moved] = statements[moved].replace(load, "", 1)
statements[kept] = re.sub(r"(\( " + tie(kept_bit) + r" \))", r"\1 " + load.replace("\\", "\\\\"), statements[kept], count=1)
with open(target, "w") as outfile:
    outfile.write(head + ";".join(statements))
print(f"moved {load} from revision bit {moved_bit} to bit {kept_bit}")
