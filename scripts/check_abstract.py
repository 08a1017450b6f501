#!/usr/bin/env python3
# Abstract against its routed layout
# Usage: scripts/check_abstract.py LEF DEF [--supply-layers M8,M9] [--blocked M1,M2,...]
import argparse
import re
import sys
from collections import Counter, defaultdict

SUPPLY_USES = ("POWER", "GROUND")

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("def_file")
parser.add_argument("--supply-layers", default="",
                    help="compare the supply pins with the special wires on these layers, not with the DEF's pins")
parser.add_argument("--blocked", default="", help="layers that must be blocked over the whole die")
args = parser.parse_args()
supply_layers = [layer for layer in args.supply_layers.split(",") if layer]
blocked_layers = [layer for layer in args.blocked.split(",") if layer]

failures = []


def fail(message):
    failures.append(message)
    print(f"check_abstract: FAIL: {message}")


# Read the macro's size, pins and obstructions
def read_lef(path):
    text = open(path).read()
    scale = 1000
    units = re.search(r"DATABASE MICRONS (\d+)", text)
    if units:
        scale = int(units.group(1))
    macro = {"pins": {}, "uses": {}, "obs": defaultdict(list)}
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    macro["size"] = (round(float(size.group(1)) * scale), round(float(size.group(2)) * scale))
    pin = None
    in_obs = False
    layer = None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
            macro["pins"][pin] = []
            layer = None
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            in_obs = True
            layer = None
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif words[0] == "USE" and pin:
            macro["uses"][pin] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(round(float(value) * scale) for value in words[1:5])
            if pin:
                macro["pins"][pin].append((layer, box))
            elif in_obs:
                macro["obs"][layer].append(box)
    return macro


# Turn a pin shape by its placement
def place(box, origin, orient):
    x1, y1, x2, y2 = box
    turned = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orient]
    corners = [turned(x1, y1), turned(x2, y2)]
    xs = sorted(x + origin[0] for x, _ in corners)
    ys = sorted(y + origin[1] for _, y in corners)
    return (xs[0], ys[0], xs[1], ys[1])


# Read the die, the pins and the special wires
def read_def(path):
    layout = {"pins": {}, "uses": {}, "special": defaultdict(list)}
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            layout["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif words[0] in ("PINS", "SPECIALNETS"):
            section = words[0]
            statement = []
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section:
            statement.extend(words)
            if words[-1] == ";":
                if section == "PINS":
                    read_pin(statement, layout)
                else:
                    read_special(statement, layout)
                statement = []
    return layout


def read_pin(words, layout):
    name = words[1]
    shapes = []
    use = "SIGNAL"
    index = 0
    while index < len(words):
        if words[index] == "USE":
            use = words[index + 1]
        elif words[index] == "LAYER":
            numbers = [int(value) for value in words[index + 3:index + 9] if re.fullmatch(r"-?\d+", value)]
            shapes.append((words[index + 1], tuple(numbers[:4])))
        elif words[index] in ("FIXED", "PLACED", "COVER"):
            origin = (int(words[index + 2]), int(words[index + 3]))
            orient = words[index + 5]
            layout["pins"][name] = [(layer, place(box, origin, orient)) for layer, box in shapes]
            shapes = []
        index += 1
    layout["uses"][name] = use


def read_special(words, layout):
    name = words[1]
    text = " ".join(words)
    for piece in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        match = re.match(r"\s*(\S+) (\d+)(?: \+ SHAPE \S+)? \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", piece)
        if not match or int(match.group(2)) == 0:
            continue
        layer, width = match.group(1), int(match.group(2))
        x1, y1 = int(match.group(3)), int(match.group(4))
        x2 = x1 if match.group(5) == "*" else int(match.group(5))
        y2 = y1 if match.group(6) == "*" else int(match.group(6))
        half = width // 2
        if x1 == x2:
            box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
        else:
            box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
        layout["special"][name].append((layer, box))


def side(box, die):
    x1, y1, x2, y2 = box
    if x1 <= die[0]:
        return "west"
    if x2 >= die[2]:
        return "east"
    if y1 <= die[1]:
        return "south"
    if y2 >= die[3]:
        return "north"
    return "inside"


print(f"check_abstract: {args.lef} against {args.def_file}")
macro = read_lef(args.lef)
layout = read_def(args.def_file)
die = layout["die"]

# Compare the outline
if macro["size"] != (die[2] - die[0], die[3] - die[1]):
    fail(f"size {macro['size']} against the die {die}")
else:
    print(f"check_abstract: size {die[2] / 1000:g} x {die[3] / 1000:g} um as the die")

# Compare every signal pin with the routed pin
signals = [name for name, use in layout["uses"].items() if use not in SUPPLY_USES]
missing = [name for name in signals if name not in macro["pins"]]
extra = [name for name, use in macro["uses"].items() if use not in SUPPLY_USES and name not in layout["pins"]]
moved = [name for name in signals if name in macro["pins"] and sorted(macro["pins"][name]) != sorted(layout["pins"][name])]
for label, names in (("missing from the LEF", missing), ("not in the DEF", extra), ("with other shapes than in the DEF", moved)):
    if names:
        fail(f"{len(names)} signal pins {label}, such as {', '.join(names[:3])}")
print(f"check_abstract: {len(signals) - len(missing) - len(moved)} of {len(signals)} signal pins as in the DEF")

# Count the pins by side and layer
counts = Counter()
for name in signals:
    for layer, box in macro["pins"].get(name, []):
        counts[side(box, die), layer] += 1
for (edge, layer), count in sorted(counts.items()):
    print(f"check_abstract: {edge:6s} {layer:4s} {count:5d} pin shapes")
if any(edge == "inside" for edge, _ in counts):
    fail("pin shapes away from the die's edge")

# Show the order of each bus along its edge
buses = defaultdict(list)
for name in signals:
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match and name in macro["pins"]:
        layer, box = macro["pins"][name][0]
        buses[match.group(1)].append((int(match.group(2)), side(box, die), layer, box))
for bus, bits in sorted(buses.items()):
    bits.sort()
    edges = sorted({edge for _, edge, _, _ in bits})
    along = [(box[1] + box[3]) // 2 if edge in ("west", "east") else (box[0] + box[2]) // 2
             for _, edge, _, box in bits]
    steps = [later - earlier for earlier, later in zip(along, along[1:])]
    order = "ascending" if all(step > 0 for step in steps) else \
        "descending" if all(step < 0 for step in steps) else "mixed"
    layers = sorted({layer for _, _, layer, _ in bits})
    print(f"check_abstract: {bus}[{bits[0][0]}:{bits[-1][0]}] {'/'.join(edges)} {'/'.join(layers)}, "
          f"{order} from {along[0] / 1000:g} to {along[-1] / 1000:g} um")

# Compare the supply pins with the routed supply
for name, use in sorted(layout["uses"].items()):
    if use not in SUPPLY_USES:
        continue
    shapes = macro["pins"].get(name, [])
    if supply_layers:
        routed = [shape for shape in layout["special"].get(name, []) if shape[0] in supply_layers]
        source = "special wires on " + "/".join(supply_layers)
    else:
        routed = layout["pins"][name]
        source = "DEF pins"
    if sorted(set(shapes)) != sorted(set(routed)):
        fail(f"{name}: {len(set(shapes))} LEF shapes against {len(set(routed))} {source}")
    layers = Counter(layer for layer, _ in shapes)
    print(f"check_abstract: {name} {', '.join(f'{count} on {layer}' for layer, count in sorted(layers.items()))}, "
          f"as the {source}")

# Check the obstructions
whole = (die[0], die[1], die[2], die[3])
for layer in blocked_layers:
    if whole not in macro["obs"].get(layer, []):
        fail(f"{layer} is not blocked over the whole die")
for layer in supply_layers:
    if macro["obs"].get(layer):
        fail(f"{layer} carries obstructions over the supply pins")
print(f"check_abstract: blocked over the die: {' '.join(layer for layer, boxes in macro['obs'].items() if whole in boxes)}")

if failures:
    print(f"check_abstract: {len(failures)} failed")
    sys.exit(1)
print("check_abstract: passed")
