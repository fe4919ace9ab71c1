#!/usr/bin/env python3
import argparse
import sys


def read_abstract(path):
    units = None
    size = None
    pins = []
    layers = []
    section = None
    layer = None
    with open(path) as lines:
        text = lines.read().split("\n")
    for line in text:
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[:2] == ["DATABASE", "MICRONS"]:
            units = int(words[2])
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "LAYER":
            layer = words[1]
            if section == "obs":
                layers.append(layer)
        elif words[0] == "RECT" and section == "pin":
            pins.append((layer, tuple(float(word) for word in words[1:5])))
    if units is None or size is None:
        raise ValueError(f"{path} has no DATABASE MICRONS or no SIZE")
    if not layers:
        raise ValueError(f"{path} has no obstruction, so the occupied layers are not known")
    return text, units, size, pins, layers


def cover(width, height, holes):
    edges = sorted({0, height} | {y for hole in holes for y in (hole[1], hole[3]) if 0 < y < height})
    rectangles = []
    open_strips = {}
    for bottom, top in zip(edges, edges[1:]):
        blocked = sorted((hole[0], hole[2]) for hole in holes if hole[1] <= bottom and hole[3] >= top)
        free = []
        left = 0
        for start, end in blocked:
            if start > left:
                free.append((left, start))
            left = max(left, end)
        if left < width:
            free.append((left, width))
        strips = {}
        for interval in free:
            strips[interval] = open_strips.pop(interval, bottom)
        for (x1, x2), y1 in open_strips.items():
            rectangles.append((x1, y1, x2, bottom))
        open_strips = strips
    for (x1, x2), y1 in open_strips.items():
        rectangles.append((x1, y1, x2, height))
    return rectangles


def main():
    parser = argparse.ArgumentParser(
        description="Obstruct every occupied layer of a write_abstract_lef abstract over the whole die.")
    parser.add_argument("abstract")
    parser.add_argument("output")
    arguments = parser.parse_args()

    try:
        text, units, (width, height), pins, layers = read_abstract(arguments.abstract)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL cannot read the abstract: {error}")
        return 2

    # OBSTRUCTIONS
    # In database units, so that the strips meet the pins exactly. Each layer is covered once horizontally
    # and once vertically, and the cover with fewer rectangles is kept.
    def scaled(value):
        return round(value * units)

    def shown(value):
        return f"{value / units:.{len(str(units)) - 1}f}".rstrip("0").rstrip(".")

    die = (scaled(width), scaled(height))
    obstructions = ["  OBS"]
    counts = []
    for layer in layers:
        holes = [tuple(scaled(value) for value in box) for name, box in pins if name == layer]
        across = cover(*die, holes)
        down = [(y1, x1, y2, x2) for x1, y1, x2, y2 in
                cover(die[1], die[0], [(y1, x1, y2, x2) for x1, y1, x2, y2 in holes])]
        rectangles = sorted(min(across, down, key=len), key=lambda box: (box[1], box[0]))
        obstructions.append(f"    LAYER {layer} ;")
        obstructions += [f"     RECT  {' '.join(shown(value) for value in box)} ;" for box in rectangles]
        counts.append(f"{layer} {len(rectangles)}" + (f" around {len(holes)} pin shapes" if holes else ""))
    obstructions.append("  END")

    # REPLACE
    start = next((index for index, line in enumerate(text) if line == "  OBS"), None)
    end = next((index for index in range(start or 0, len(text)) if text[index] == "  END"), None)
    if start is None or end is None:
        print(f"FAIL {arguments.abstract}: no OBS section at the macro's indent")
        return 2
    with open(arguments.output, "w") as target:
        target.write("\n".join(text[:start] + obstructions + text[end + 1:]))
    print(f"{arguments.output}: obstructions over the die, {shown(die[0])} x {shown(die[1])} um, "
          f"rectangles by layer: {', '.join(counts)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
