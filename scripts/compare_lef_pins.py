#!/usr/bin/env python3
"""Pin names, edges, order and shapes of two abstract LEFs"""

import argparse
import re
import sys


def read_pins(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise SystemExit(f"FAIL: {path} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        boxes = [tuple(float(v) for v in box) for box in
                 re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", body)]
        shapes = sorted((layer, box) for layer, box in
                        re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)+)", body))
        if not boxes:
            raise SystemExit(f"FAIL: {path}: pin {name} has no shape")
        x0 = min(b[0] for b in boxes)
        y0 = min(b[1] for b in boxes)
        x1 = max(b[2] for b in boxes)
        y1 = max(b[3] for b in boxes)
        if x0 <= 0.001:
            edge = "west"
        elif y0 <= 0.001:
            edge = "south"
        elif x1 >= width - 0.001:
            edge = "east"
        elif y1 >= height - 0.001:
            edge = "north"
        else:
            edge = "inside"
        use = re.search(r"USE\s+(\w+)", body)
        pins[name] = {"edge": edge, "x": (x0 + x1) / 2, "y": (y0 + y1) / 2,
                      "use": use.group(1) if use else "SIGNAL",
                      "shapes": [(layer, " ".join(box.split())) for layer, box in shapes]}
    return pins


def order(pins, edge):
    names = [name for name, pin in pins.items() if pin["edge"] == edge and pin["use"] == "SIGNAL"]
    if edge in ("west", "east"):
        return sorted(names, key=lambda name: -pins[name]["y"])
    return sorted(names, key=lambda name: pins[name]["x"])


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of two abstract LEFs by name, edge and order, and shape if asked.")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--shapes", action="store_true", help="also compare each pin's layers and rectangles")
    args = parser.parse_args()
    reference = read_pins(args.reference)
    candidate = read_pins(args.candidate)
    print(f"lef pins: {len(reference)} in {args.reference}, {len(candidate)} in {args.candidate}")
    failures = 0
    if set(reference) != set(candidate):
        print(f"FAIL names: {sorted(set(reference) ^ set(candidate))[:10]}")
        failures += 1
    moved = [name for name in reference if name in candidate and reference[name]["edge"] != candidate[name]["edge"]]
    if moved:
        print(f"FAIL edges: {len(moved)} pins on another edge, such as {moved[0]}")
        failures += 1
    if args.shapes:
        reshaped = [name for name in reference if name in candidate
                    and reference[name]["shapes"] != candidate[name]["shapes"]]
        if reshaped:
            print(f"FAIL shapes: {len(reshaped)} pins with other layers or rectangles, such as {reshaped[0]}")
            failures += 1
        else:
            print(f"ok   shapes: {len(reference)} pins with the same layers and rectangles")
    for edge in ("west", "south", "east", "north"):
        if order(reference, edge) != order(candidate, edge):
            print(f"FAIL order: the {edge} edge's signal pins are in another order")
            failures += 1
        else:
            print(f"ok   {edge} edge: {len(order(candidate, edge))} signal pins in the same order")
    print("lef pins: PASS" if not failures else f"lef pins: FAIL, {failures} misses")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
