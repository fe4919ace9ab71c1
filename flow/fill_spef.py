import argparse
import json
import re
import sys

parser = argparse.ArgumentParser(description="Copies of sign-off's SPEF with the density fill's estimated capacitance")
parser.add_argument("--measure", required=True, help="fill_measure.py's output")
parser.add_argument("--rules", required=True, help="the OpenRCX pattern rules")
parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF")
parser.add_argument("--spef", nargs=2, action="append", required=True, metavar=("IN", "OUT"))
parser.add_argument("--table", required=True, help="per-layer figures, written as JSON")
args = parser.parse_args()


def fail(message):
    sys.exit(f"fill_spef: {message}")


# PATTERN RULES
# A rules table gives a minimum-width wire's capacitance per um against the distance to its neighbour:
# coupling plus the rest, in pF per um.
rules = open(args.rules).read()


def table(title):
    match = re.search(r"^" + re.escape(title) + r"\nDIST count \d+ width \S+\n(.*?)END DIST", rules, re.M | re.S)
    if not match:
        fail(f"no table '{title}' in {args.rules}")
    rows = [list(map(float, line.split())) for line in match.group(1).strip().splitlines()]
    return {round(row[0], 3): (row[1] + row[2]) * 1e3 for row in rows}


def at(points, distance):
    keys = sorted(points)
    if distance <= keys[0]:
        return points[keys[0]]
    for low, high in zip(keys, keys[1:]):
        if low <= distance <= high:
            return points[low] + (points[high] - points[low]) * (distance - low) / (high - low)
    return points[keys[-1]]


# ADDED CAPACITANCE PER UM OF WIRE
# A neighbour at 2.52 um counts as none. Fill beside a wire raises its capacitance as a neighbour moving
# in to 0.42, 0.735 or 1.47 um on one side would, and fill above or below as a full plane there would. Each
# is weighted by its measured share, and the fill counts as grounded, which overstates floating fill.
measure = json.load(open(args.measure))
added = {}
figures = {}
for number in [2, 3, 4, 5]:
    name = f"Metal{number}"
    if name not in measure or "edge_within_0.5" not in measure[name]:
        fail(f"{args.measure} has no wire figures for {name}")
    share = measure[name]
    alone = table(f"Metal {number} OVER {number - 1}")
    far = at(alone, 2.52)

    def side(distance):
        return (at(alone, distance) - far) / 2

    near, middle, wide = share["edge_within_0.5"], share["edge_within_1.0"], share["edge_within_2.0"]
    lateral = 2 * (near * side(0.42) + (middle - near) * side(0.735) + (wide - middle) * side(1.47))
    above = at(table(f"Metal {number} OVER {number - 1} UNDER {number + 1}"), 2.52) - far
    below = far - at(table(f"Metal {number} OVER 0"), 2.52)
    vertical = share["fill_above"] * above + share["fill_below"] * below
    added[name] = lateral + vertical
    figures[name] = {"wire_fF_um": round(far, 4), "lateral_fF_um": round(lateral, 4),
                     "vertical_fF_um": round(vertical, 4), "added_fF_um": round(lateral + vertical, 4)}
    print(f"{name}: {lateral + vertical:.4f} fF/um added ({lateral:.4f} beside, {vertical:.4f} above and below)")
with open(args.table, "w") as handle:
    json.dump(figures, handle, indent=1)

# ROUTED LENGTH OF EACH NET ON EACH LAYER
text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
start = text.index("\nNETS ")
body = text[start:text.index("\nEND NETS", start)]
lengths = {}
for block in body.split(";\n"):
    match = re.match(r"\s*- (\S+)", block)
    routed = re.split(r"\+ ROUTED|\+ FIXED|\+ NOSHIELD", block, maxsplit=1)
    if not match or len(routed) < 2:
        continue
    per_layer = {}
    for segment in re.split(r"\bNEW\b", routed[1]):
        words = segment.split(None, 1)
        if len(words) < 2:
            continue
        layer, rest = words
        point = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest.split("RECT")[0].split("+")[0]):
            new_x = point[0] if x == "*" else int(x)
            new_y = point[1] if y == "*" else int(y)
            if point is not None:
                per_layer[layer] = per_layer.get(layer, 0) + (abs(new_x - point[0]) + abs(new_y - point[1])) / units
            point = (new_x, new_y)
    if per_layer:
        lengths[match.group(1).replace("\\", "")] = per_layer
if not lengths:
    fail(f"no routed net in {args.def_file}")

# SPEF COPIES
# Each net's added capacitance is spread over its ground capacitances in proportion. Sign-off writes
# nominal values and carries its corner factor (1.12 slow, 0.88 fast) in C_UNIT, so the nominal added
# figure is written as it is and takes the same factor.
for spef_in, spef_out in args.spef:
    text = open(spef_in).read()
    unit_match = re.search(r"\*C_UNIT (\S+) PF", text)
    if not unit_match or "*NAME_MAP" not in text:
        fail(f"{spef_in} has no C_UNIT in PF or no name map")
    unit = float(unit_match.group(1))
    names = dict(re.findall(r"^\*(\d+) (\S+)$", text[text.index("*NAME_MAP"):text.index("*D_NET")], re.M))
    parts = re.split(r"(?m)^(?=\*D_NET )", text)
    output = [parts[0]]
    total_added = 0.0
    nets = 0
    for part in parts[1:]:
        head, rest = part.split("\n", 1)
        _, reference, total = head.split()
        name = names.get(reference[1:], reference).replace("\\", "")
        extra_pf = sum(length * added.get(layer, 0.0) for layer, length in lengths.get(name, {}).items()) / 1000
        if extra_pf <= 0:
            output.append(part)
            continue
        extra = extra_pf
        cap_start = rest.index("*CAP\n") + 5
        cap_end = rest.index("*RES")
        lines = rest[cap_start:cap_end].splitlines()
        ground = [index for index, line in enumerate(lines) if len(line.split()) == 3]
        if not ground:
            fail(f"net {name} in {spef_in} has no ground capacitance")
        weight = sum(float(lines[index].split()[2]) for index in ground)
        for index in ground:
            words = lines[index].split()
            value = float(words[2])
            share = value / weight if weight > 0 else (1.0 if index == ground[0] else 0.0)
            words[2] = f"{value + extra * share:.6g}"
            lines[index] = " ".join(words)
        output.append(f"*D_NET {reference} {float(total) + extra:.6g}\n" + rest[:cap_start] + "\n".join(lines) + "\n"
                      + rest[cap_end:])
        total_added += extra_pf * unit
        nets += 1
    with open(spef_out, "w") as handle:
        handle.write("".join(output))
    print(f"{spef_out}: {nets} nets, {total_added:.3f} pF added")
