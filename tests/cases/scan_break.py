#!/usr/bin/env python3
# Broken scan chain case

import re
import sys

# Break one mid-chain flop in a copy of the netlist
# With "input" its scan input moves to a functional net, which the tracer must catch. With
# "enable" its scan enable is tied low, so it captures functional data and only the shift shows it.
mode, source, target = sys.argv[1:4]
text = open(source).read()
flops = list(re.finditer(r"SDFHx\d_ASAP7_75t_\w+\s+(\S+)\s+\((.*?)\);", text, re.S))
victim = flops[len(flops) // 2]
if mode == "input":
    donor = flops[len(flops) // 2 + 1]
    functional = re.search(r"\.D\(([^)]*)\)", donor.group(2)).group(1).strip()
    broken = re.sub(r"\.SI\([^)]*\)", f".SI({functional})", victim.group(0), count=1)
    change = f"scan input reconnected to {functional}"
else:
    broken = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", victim.group(0), count=1)
    change = "scan enable tied low"
open(target, "w").write(text[:victim.start()] + broken + text[victim.end():])
print(f"case: {victim.group(1)} has its {change}")
