#!/usr/bin/env python3
"""Abstract with a moved pin and bare M9 straps."""

import sys

source, target = sys.argv[1:3]
lines = open(source).read().split("\n")
damaged = []
pin = layer = None
moved = dropped = 0
for line in lines:
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    elif words[:1] == ["OBS"]:
        pin = "OBS"
    elif words[:1] == ["LAYER"]:
        layer = words[1]
    elif words[:1] == ["RECT"] and pin == "s_axis_tdata[0]" and not moved:
        x0, y0, x1, y1 = (float(word) for word in words[1:5])
        line = line.replace(" ".join(words[1:5]), f"{x0:g} {y0 + 0.5:g} {x1:g} {y1 + 0.5:g}")
        moved += 1
    elif words[:1] == ["RECT"] and pin == "OBS" and layer == "M9":
        dropped += 1
        continue
    damaged.append(line)
open(target, "w").write("\n".join(damaged))
print(f"lef_holes: moved {moved} shape of s_axis_tdata[0] by 0.5 um and dropped {dropped} M9 obstructions")
