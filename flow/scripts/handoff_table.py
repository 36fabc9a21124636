#!/usr/bin/env python3
"""Markeb-TXF timing models against the block."""

import csv
import fnmatch
import sys
from pathlib import Path

INTERFACES = [
    ("stream in", "s_axis_*"),
    ("stream out", "m_axis_*"),
    ("descriptor", "desc_*"),
    ("resync", "resync_*"),
    ("register port", "reg_*"),
]
CHECKS = {
    ("input", "max"): "setup",
    ("input", "min"): "hold",
    ("output", "max"): "clock-to-output, latest",
    ("output", "min"): "clock-to-output, earliest",
}


def read(path):
    with open(path) as source:
        return {(port, check): (direction, float(value)) for port, direction, clock, check, value in csv.reader(source, delimiter="\t")}


def worst(values, direction, check):
    return min(values) if (direction, check) == ("output", "min") else max(values)


def table(folder, corner):
    block = read(folder / f"block_{corner}.tsv")
    model = read(folder / f"model_{corner}.tsv")
    derated = read(folder / f"derated_{corner}.tsv")
    lines = [
        f"Corner {corner}, mode func, ps from the clock's edge at its port",
        "",
        "| Interface | Ports | Check | Block | Model | Model - block | Largest port difference | Block with derates |",
        "|---|---|---|---:|---:|---:|---:|---:|",
    ]
    missing = sorted(key for key in block if key not in model)
    for interface, pattern in INTERFACES:
        for (direction, check), label in CHECKS.items():
            keys = [key for key, (kind, _) in block.items() if kind == direction and key[1] == check and fnmatch.fnmatch(key[0], pattern)]
            if not keys:
                continue
            both = [key for key in keys if key in model]
            block_worst = worst([block[key][1] for key in keys], direction, check)
            derated_worst = worst([derated[key][1] for key in keys if key in derated], direction, check)
            if both:
                model_worst = worst([model[key][1] for key in both], direction, check)
                largest = max((model[key][1] - block[key][1] for key in both), key=abs)
                figures = f"{model_worst:.1f} | {model_worst - block_worst:+.1f} | {largest:+.1f}"
            else:
                figures = "none | | "
            lines.append(f"| {interface} | {len(keys)} {direction}s ({len(keys) - len(both)} without an arc) | {label} | "
                         f"{block_worst:.1f} | {figures} | {derated_worst:.1f} |")
    lines.append("")
    lines.append(f"{len(block)} port checks in the block, {len(model)} in the model, {len(missing)} of the block's without an arc in the model")
    return lines, missing


def main():
    folder = Path(sys.argv[1])
    corners = sys.argv[2:] or ["SS", "FF"]
    failed = False
    for corner in corners:
        try:
            lines, missing = table(folder, corner)
        except (OSError, ValueError) as error:
            print(f"handoff: FAIL cannot compare corner {corner}: {error}")
            failed = True
            continue
        print("\n".join(lines))
        for port, check in missing[:10]:
            print(f"  no model arc: {port} {check}")
        print()
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
