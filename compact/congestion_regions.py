import re
import sys
from collections import defaultdict

# Overflow of a global-route congestion report by region: each macro column's channels and their mouths, the
# spine between the columns, the gap between the banks of a column, the band below the columns and the macros.
report, outline = sys.argv[1], sys.argv[2]
macros = []
core = None
for line in open(outline):
    name, *box = line.split()
    box = [float(value) for value in box]
    if name == "core":
        core = box
    else:
        macros.append(box)
if core is None or len(macros) != 8:
    sys.exit(f"FAIL {outline} gives no core or not eight macros")

left_edge = max(box[2] for box in macros if box[0] == core[0])
right_edge = min(box[0] for box in macros if box[0] != core[0])
column_bottom = min(box[1] for box in macros)
left_boxes = sorted((box for box in macros if box[0] == core[0]), key=lambda box: box[1])
gaps = [(lower[3], upper[1]) for lower, upper in zip(left_boxes, left_boxes[1:])]
channels = [gap for gap in gaps if gap[1] - gap[0] > 60]
if len(channels) != 2:
    sys.exit(f"FAIL {outline} gives {len(channels)} channels in the left column, expected 2")
back_gaps = [gap for gap in gaps if gap[1] - gap[0] <= 60]
mouth = 60.0
heights = ["lower", "upper"]


def region(x, y):
    if y < column_bottom:
        return "band"
    if left_edge <= x <= right_edge:
        for index, (bottom, top) in enumerate(channels):
            if bottom <= y <= top and (x < left_edge + mouth or x > right_edge - mouth):
                return f"{heights[index]}_mouths"
        return "spine"
    for box in macros:
        if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
            return "macro"
    for index, (bottom, top) in enumerate(channels):
        if bottom <= y <= top:
            return f"{heights[index]}_channels"
    for bottom, top in back_gaps:
        if bottom <= y <= top:
            return "back_gap"
    return "other"


totals = defaultdict(int)
count = 0
kind = None
for line in open(report):
    if line.startswith("violation type:"):
        kind = "H" if "Horizontal" in line else "V"
    match = re.search(r"overflow:(\d+)", line)
    if match:
        overflow = int(match.group(1))
    match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
    if match:
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        totals[(region((x0 + x1) / 2, (y0 + y1) / 2), kind)] += overflow
        count += 1
names = sorted({name for name, _ in totals})
print(f"congested_gcells {count}")
print(f"{'region':15} {'horizontal':>11} {'vertical':>9}")
for name in names:
    print(f"{name:15} {totals[(name, 'H')]:11d} {totals[(name, 'V')]:9d}")
print(f"{'total':15} {sum(v for (n, k), v in totals.items() if k == 'H'):11d} {sum(v for (n, k), v in totals.items() if k == 'V'):9d}")
