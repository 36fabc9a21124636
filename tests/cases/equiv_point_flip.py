#!/usr/bin/env python3
# A copy of a netlist with one XOR gate in a register's next-state cone turned into an XNOR
#
# The bad input of scripts/equiv_point.py: the copy's next state of the register differs from the
# original's, so the check must fail on it. Usage: equiv_point_flip.py NETLIST REGISTER OUT

import re
import sys
from collections import deque

FLIP = {"XOR2x2": "XNOR2x2", "XNOR2x2": "XOR2x2", "XOR2x1": "XNOR2x1", "XNOR2x1": "XOR2x1"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    source, register, target = sys.argv[1:4]
    text = open(source).read()
    instances = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = dict((pin, net.strip()) for pin, net in PIN.findall(body))
        instances[name] = (cell, pins, match.start(1))
        for pin in ("Y", "QN", "Q"):
            if pin in pins:
                driver[pins[pin]] = name
    flops = [name for name in instances if name.lstrip("\\").startswith(register + "$")]
    if len(flops) != 1:
        sys.exit(f"equiv_point_flip: {len(flops)} flops named {register}")
    queue, seen = deque([instances[flops[0]][1]["D"]]), set()
    while queue:
        net = queue.popleft()
        name = driver.get(net)
        if name is None or name in seen:
            continue
        seen.add(name)
        cell, pins, start = instances[name]
        if "QN" in pins or "Q" in pins:
            continue
        base, _, flavor = cell.partition("_ASAP7_75t_")
        if base in FLIP:
            flipped = f"{FLIP[base]}_ASAP7_75t_{flavor}"
            open(target, "w").write(text[:start] + flipped + text[start + len(cell):])
            print(f"equiv_point_flip: {name} {cell} -> {flipped}, {len(seen)} gates from {register}")
            return
        queue.extend(net for pin, net in pins.items() if pin != "Y")
    sys.exit(f"equiv_point_flip: no XOR gate in the cone of {register}")


if __name__ == "__main__":
    main()
