#!/usr/bin/env python3
"""Write a copy of an abstract with pin hit_valid's shape 0.42 um north."""
import re
import sys

source, copy = sys.argv[1], sys.argv[2]
text = open(source).read()
block = re.search(r"(  PIN hit_valid\n.*?\n  END hit_valid\n)", text, re.S)
if not block:
    sys.exit("lef_pin_moved: no pin hit_valid")


def move(found):
    x1, y1, x2, y2 = (float(value) for value in found.groups())
    return f"RECT  {x1:g} {y1 + 0.42:g} {x2:g} {y2 + 0.42:g} ;"


moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", move, block.group(1))
if moved == block.group(1):
    sys.exit("lef_pin_moved: pin hit_valid has no shape")
open(copy, "w").write(text.replace(block.group(1), moved))
print("lef_pin_moved: moved hit_valid")
