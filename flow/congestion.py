# Congestion picture

import re
import sys

import pya


def fail(message):
    print(f"congestion: {message}")
    sys.exit(1)


for name in ("def_file", "lef_files", "report_file", "png_file"):
    if name not in globals():
        fail(f"missing argument {name}")

# Read the block macros' sizes from the LEF files
sizes = {}
for path in lef_files.split():
    master = None
    block = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master, block = words[1], False
            elif words[:2] == ["CLASS", "BLOCK"]:
                block = True
            elif words[:1] == ["SIZE"] and master and block:
                sizes[master] = (float(words[1]), float(words[3]))

# Read the die and the placed macros from the DEF
with open(def_file) as design:
    text = design.read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
if not units or not die:
    fail(f"no units or die area in {def_file}")
scale = float(units.group(1))
die_width = int(die.group(3)) / scale
die_height = int(die.group(4)) / scale
macros = []
pattern = r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)"
for name, master, x, y, orientation in re.findall(pattern, text):
    if master in sizes:
        width, height = sizes[master]
        if orientation in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        macros.append((int(x) / scale, int(y) / scale, width, height))
if not macros:
    fail(f"no block macros placed in {def_file}")

# Read the crowded gcell edges
edges = []
with open(report_file) as report:
    usage = None
    for line in report:
        found = re.search(r"capacity:(\d+) usage:(\d+)", line)
        if found:
            usage = (int(found.group(1)), int(found.group(2)))
        box = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
        if box and usage:
            edges.append((*map(float, box.groups()), *usage))
            usage = None

# Draw the die, the macros and the edges, darker red the further over
width = 1600
height = int(width * die_height / die_width)
factor = width / die_width
picture = pya.PixelBuffer(width, height)
picture.fill(0xFF202020)


def draw(x0, y0, x1, y1, color):
    left = max(0, int(x0 * factor))
    right = min(width, max(left + 1, int(x1 * factor)))
    bottom = max(0, int(y0 * factor))
    top = min(height, max(bottom + 1, int(y1 * factor)))
    for row in range(bottom, top):
        for column in range(left, right):
            picture.set_pixel(column, height - 1 - row, color)


for x, y, macro_width, macro_height in macros:
    draw(x, y, x + macro_width, y + macro_height, 0xFF707070)
for x0, y0, x1, y1, capacity, usage in edges:
    excess = (usage - capacity) / max(capacity, 1)
    color = 0xFFFF0000 if excess > 0.25 else 0xFFFFA000
    draw(x0, y0, x1, y1, color)
picture.write_png(png_file)
print(f"congestion: {len(edges)} crowded gcell edges drawn in {png_file}")
