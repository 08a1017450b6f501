#!/usr/bin/env python3
# Same site for two grades
# Usage: scripts/site_check.py REFERENCE_LEF LEF
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: site_check.py REFERENCE_LEF LEF")


# Read a macro's name, size and pins, each pin as its direction, use and shapes
def read_lef(path):
    try:
        text = open(path).read()
    except OSError as error:
        print(f"site_check: FAIL: cannot read {path}: {error}")
        sys.exit(1)
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not macro or not size:
        print(f"site_check: FAIL: no macro or size in {path}")
        sys.exit(1)
    pins = {}
    pin = None
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": []}
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            pins[pin]["shapes"].append((layer, tuple(round(float(value) * 1000) for value in words[1:5])))
    for entry in pins.values():
        entry["shapes"].sort()
    return macro.group(1), (size.group(1), size.group(2)), pins


reference_name, reference_size, reference_pins = read_lef(sys.argv[1])
name, size, pins = read_lef(sys.argv[2])
print(f"site_check: {name} in {sys.argv[2]} against {sys.argv[1]}")
failures = []
if name != reference_name:
    failures.append(f"macro {name}, not {reference_name}")
if [float(value) for value in size] != [float(value) for value in reference_size]:
    failures.append(f"size {size[0]} x {size[1]} um, not {reference_size[0]} x {reference_size[1]} um")
missing = sorted(set(reference_pins) - set(pins))
extra = sorted(set(pins) - set(reference_pins))
if missing:
    failures.append(f"{len(missing)} pins missing, first {missing[0]}")
if extra:
    failures.append(f"{len(extra)} pins added, first {extra[0]}")
moved = [pin for pin in sorted(set(pins) & set(reference_pins)) if pins[pin] != reference_pins[pin]]
if moved:
    failures.append(f"{len(moved)} pins differ in direction, use, layer or shape, first {moved[0]}")
shapes = sum(len(entry["shapes"]) for entry in pins.values())
print(f"site_check: {len(pins)} pins with {shapes} shapes, size {size[0]} x {size[1]} um")
for failure in failures:
    print(f"site_check: FAIL: {failure}")
if failures:
    sys.exit(1)
print(f"site_check: {name} passed, the same size and pins as the reference")
