#!/usr/bin/env python3
# Bump feed points of the slice
# Usage: scripts/bump_sources.py DIE_WIDTH DIE_HEIGHT   (um; prints the [power] sources of the slice's sign-off file)
import sys

PAD = 16.0
ROW_PITCH = 24.0
COLUMN_PITCH = 43.2
STRAP_PITCH = 5.4

if len(sys.argv) != 3:
    sys.exit("usage: bump_sources.py DIE_WIDTH DIE_HEIGHT")
width, height = float(sys.argv[1]), float(sys.argv[2])
center = width / 2

# Place the pad columns about the centre line, VSS one half strap pitch west
columns = []
x = center
while x - PAD / 2 > 0:
    columns.append(x)
    x -= COLUMN_PITCH
x = center + COLUMN_PITCH
while x + PAD / 2 < width:
    columns.append(x)
    x += COLUMN_PITCH
columns.sort()

# Alternate the rails row by row from the south edge
pads = {"VDD": [], "VSS": []}
y = ROW_PITCH / 2
row = 0
while y + PAD / 2 <= height:
    net = "VDD" if row % 2 == 0 else "VSS"
    shift = 0.0 if net == "VDD" else -STRAP_PITCH / 2
    for column in columns:
        pads[net].append((column + shift, y))
    y += ROW_PITCH
    row += 1

# Feed each pad at three points on every M9 strap of its net under it
for net in ("VSS", "VDD"):
    points = []
    for px, py in pads[net]:
        for dx in (-STRAP_PITCH, 0.0, STRAP_PITCH):
            for dy in (-6.0, 0.0, 6.0):
                points.append('["M9", %.3f, %.3f]' % (px + dx, py + dy))
    print("sources.%s = [" % net)
    for start in range(0, len(points), 6):
        line = ", ".join(points[start:start + 6])
        comma = "," if start + 6 < len(points) else ""
        print("  " + line + comma)
    print("]")
    print("# %s: %d pads, %d points" % (net, len(pads[net]), len(points)), file=sys.stderr)
