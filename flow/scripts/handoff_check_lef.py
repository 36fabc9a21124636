#!/usr/bin/env python3
"""Markeb-TXF abstract against its layout."""

import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db

METALS = {f"M{index}": number for index, number in enumerate([19, 20, 30, 40, 50, 60, 70, 80, 90], start=1)}
PIN_DATATYPE = 251
LABEL_DATATYPE = 2
DIE_LAYER = (235, 0)
# Least spacing of each metal in um. A pin's own stub may lie bare within two of them.
SPACINGS = {"M1": 0.018, "M2": 0.018, "M3": 0.018, "M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032, "M8": 0.04, "M9": 0.04}


def read_lef(path):
    macro = {"size": None, "pins": {}, "obstructions": defaultdict(list)}
    pin = layer = None
    in_obstructions = False
    for number, line in enumerate(open(path), start=1):
        words = line.replace(";", " ").split()
        if not words or words[0] == "#":
            continue
        keyword = words[0]
        if keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
            raise ValueError(f"line {number}: ORIGIN {words[1]} {words[2]} is not at the layout's origin")
        elif keyword == "PIN":
            pin = words[1]
            macro["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": defaultdict(list)}
        elif keyword == "DIRECTION" and pin:
            macro["pins"][pin]["direction"] = words[1]
        elif keyword == "USE" and pin:
            macro["pins"][pin]["use"] = words[1]
        elif keyword == "OBS":
            in_obstructions = True
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            box = tuple(float(word) for word in words[-4:])
            if in_obstructions:
                macro["obstructions"][layer].append(box)
            elif pin:
                macro["pins"][pin]["shapes"][layer].append(box)
        elif keyword in ("POLYGON", "PATH"):
            raise ValueError(f"line {number}: {keyword} is not read by this check")
        elif keyword == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif keyword == "END" and in_obstructions and len(words) == 1:
            in_obstructions = False
    if macro["size"] is None:
        raise ValueError("no SIZE")
    return macro


def read_liberty(paths):
    directions = {}
    for path in paths:
        text = open(path).read()
        directions[path] = dict(re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+);', text))
    return directions


def region(boxes, dbu):
    found = db.Region()
    for box in boxes:
        found.insert(db.DBox(*box).to_itype(dbu))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lib", nargs="*", default=[])
    parser.add_argument("--cell", default="markeb_txf")
    arguments = parser.parse_args()
    failures = []

    def judge(item, faults, passed):
        if faults:
            failures.append(item)
            print(f"lef_abstract: FAIL {item}: {'; '.join(faults[:5])}{' and more' if len(faults) > 5 else ''}")
        else:
            print(f"lef_abstract: PASS {item}: {passed}")

    # Read the three views
    print(f"lef_abstract: reading {arguments.lef} and {arguments.gds}")
    try:
        macro = read_lef(arguments.lef)
    except (OSError, ValueError, IndexError) as error:
        print(f"lef_abstract: FAIL read: {arguments.lef}: {error}")
        return 1
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.cell)
    if top is None:
        print(f"lef_abstract: FAIL read: {arguments.gds} has no cell {arguments.cell}")
        return 1
    dbu = layout.dbu

    def index(number, datatype):
        return layout.find_layer(number, datatype)

    # Check the outline
    die_layer = index(*DIE_LAYER)
    die = db.Region(top.begin_shapes_rec(die_layer)).bbox() if die_layer is not None else top.bbox()
    width, height = macro["size"]
    outline = db.DBox(0, 0, width, height).to_itype(dbu)
    judge("size", [] if outline == die else [f"SIZE {width:g} BY {height:g} is not the die {die.to_dtype(dbu)}"],
          f"{width:g} by {height:g} um")

    # Check the pins against the layout's labelled pin shapes
    drawn_pins = defaultdict(lambda: defaultdict(list))
    for name, number in METALS.items():
        pin_layer, label_layer = index(number, PIN_DATATYPE), index(number, LABEL_DATATYPE)
        if pin_layer is None or label_layer is None:
            continue
        shapes = [shape.box for shape in top.shapes(pin_layer).each() if shape.is_box()]
        labels = [(label.text_string, db.Point(label.text.x, label.text.y))
                  for label in top.shapes(label_layer).each() if label.is_text()]
        claimed = set()
        for text, point in labels:
            found = [box for box in shapes if box.contains(point)]
            drawn_pins[text][name] += found
            claimed.update(found)

        # A pin of several shapes, such as a bump pad of fingers, is labelled on one of them only,
        # so each unlabelled shape joins the pin whose label is nearest
        for box in shapes:
            if box in claimed or not labels:
                continue
            text, _ = min(labels, key=lambda entry: entry[1].distance(box.center()))
            drawn_pins[text][name].append(box)
    faults = []
    for name, pin in sorted(macro["pins"].items()):
        if name not in drawn_pins:
            faults.append(f"PIN {name} has no labelled pin in the layout")
            continue
        for layer in sorted(set(pin["shapes"]) | set(drawn_pins[name])):
            ours = sorted(db.DBox(*box).to_itype(dbu) for box in pin["shapes"].get(layer, []))
            theirs = sorted(set(drawn_pins[name].get(layer, [])))
            if ours != theirs:
                extra = next((f" at {box.to_dtype(dbu)}" for box in ours if box not in theirs), "")
                faults.append(f"PIN {name} on {layer} is not the layout's pin ({len(ours)} shapes{extra}, the layout has {len(theirs)})")
    faults += [f"the layout's pin {name} has no PIN" for name in sorted(drawn_pins) if name not in macro["pins"]]
    supplies = sum(len(boxes) for pin in macro["pins"].values() if pin["use"] in ("POWER", "GROUND") for boxes in pin["shapes"].values())
    judge("pins", faults, f"{len(macro['pins'])} pins, {supplies} supply shapes, each equal to the layout's labelled pin")

    # Note the pins with no wire behind them
    # The layout draws a port on its pin layer only, and an unread input has no wire.
    unwired = []
    for name, pin in sorted(macro["pins"].items()):
        for layer, boxes in pin["shapes"].items():
            metal_layer = index(METALS[layer], 0) if layer in METALS else None
            metal = db.Region(top.begin_shapes_rec(metal_layer)) if metal_layer is not None else db.Region()
            shapes = region(boxes, dbu)
            if shapes.interacting(metal).count() < shapes.count():
                unwired.append(name)
    print(f"lef_abstract: note: {len(unwired)} pins touch no wire: {', '.join(unwired)}")

    # Check every piece of metal lies under a PIN or an OBS
    # The clearance left around a pin exposes only the stub of its own wire there.
    faults = []
    for layer, number in METALS.items():
        metal_layer = index(number, 0)
        if metal_layer is None:
            continue
        obstructions = region(macro["obstructions"].get(layer, []), dbu)
        # A layer whose obstructions cover all its metal's extent needs no flat compare
        extent = top.bbox_per_layer(metal_layer)
        if (db.Region(extent) - obstructions).is_empty():
            print(f"lef_abstract: {layer} lies inside its obstructions, {extent.to_dtype(dbu)}")
            continue
        metal = db.Region(top.begin_shapes_rec(metal_layer))
        pins = region([box for pin in macro["pins"].values() for box in pin["shapes"].get(layer, [])], dbu)
        bare = (metal - obstructions - pins).merged()
        loose = bare - pins.sized(round(2 * SPACINGS[layer] / dbu))
        if not loose.is_empty():
            first = next(loose.each()).bbox().to_dtype(dbu)
            faults.append(f"{loose.count()} pieces of {layer} are under no PIN or OBS, the first at {first}")
        print(f"lef_abstract: {layer} {metal.count()} shapes, {bare.count()} bare pieces, {loose.count()} of them away from the pins")
    judge("cover", faults, "all metal lies under a PIN or an OBS")

    # Check the models have the abstract's signal pins and directions
    faults = []
    signals = {name: pin["direction"] for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for path, pins in read_liberty(arguments.lib).items():
        faults += [f"{path}: {name} is {pins.get(name, 'missing')}, PIN says {direction}"
                   for name, direction in sorted(signals.items()) if pins.get(name, "").upper() != direction]
        faults += [f"{path}: {name} has no PIN" for name in sorted(pins) if name not in signals]
    judge("models", faults, f"{len(arguments.lib)} Liberty files with the {len(signals)} signal pins and their directions")

    print(f"lef_abstract: {'FAIL' if failures else 'PASS'} {arguments.lef}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
