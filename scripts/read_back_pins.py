# Hand-off pins read back from the abstract, the pin order and the GDS

import re
import sys

import klayout.db as db

lef_file, order_file, gds_file, design = sys.argv[1:5]
failures = []


def report(text):
    print(f"read_back_pins: {text}")


# Read the pin order by edge
order = {}
edge = None
with open(order_file) as channel:
    for line in channel:
        line = line.strip()
        heading = re.fullmatch(r"#([NSWE])", line)
        if heading:
            edge = heading.group(1)
        elif line and not line.startswith("#"):
            order[line] = edge
report(f"{len(order)} pins in {order_file}")

# Read the abstract's size and signal pins, each with the edge its first shape touches
text = open(lef_file).read()
macro = re.search(rf"MACRO {re.escape(design)}\b(.*?)END {re.escape(design)}\b", text, re.S)
if not macro:
    sys.exit(f"read_back_pins: FAIL no macro {design} in {lef_file}")
width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1)).groups())
lef_pins = {}
for name, body in re.findall(r"PIN (\S+)(.*?)END \1\s", macro.group(1), re.S):
    if re.search(r"USE (POWER|GROUND)", body):
        continue
    rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)
    x0, y0, x1, y1 = map(float, rect.groups())
    sides = {"N": abs(y1 - height) < 1e-3, "S": abs(y0) < 1e-3, "W": abs(x0) < 1e-3, "E": abs(x1 - width) < 1e-3}
    lef_pins[name] = [side for side, touches in sides.items() if touches]
report(f"{len(lef_pins)} signal pins in {lef_file}, die {width} x {height} um")

# Compare the abstract with the pin order
for name in sorted(set(order) - set(lef_pins)):
    failures.append(f"{name} is in the pin order and not in the abstract")
for name in sorted(set(lef_pins) - set(order)):
    failures.append(f"{name} is in the abstract and not in the pin order")
for name in sorted(set(order) & set(lef_pins)):
    if order[name] not in lef_pins[name]:
        failures.append(f"{name} is on edge {order[name]} in the pin order and on {lef_pins[name]} in the abstract")

# Read the GDS's labels in the top cell
layout = db.Layout()
layout.read(gds_file)
top = layout.cell(design)
if top is None:
    sys.exit(f"read_back_pins: FAIL no cell {design} in {gds_file}")
labels = {}
for layer in layout.layer_indexes():
    for shape in top.shapes(layer).each(db.Shapes.STexts):
        labels.setdefault(shape.text.string, shape.text.trans.disp * layout.dbu)
report(f"{len(labels)} labels in the top cell of {gds_file}")
for name in sorted(set(lef_pins) - set(labels)):
    failures.append(f"{name} has no label in the GDS")
for name in sorted(set(lef_pins) & set(labels)):
    point = labels[name]
    sides = {"N": abs(point.y - height) < 0.5, "S": abs(point.y) < 0.5, "W": abs(point.x) < 0.5, "E": abs(point.x - width) < 0.5}
    if not any(sides[side] for side in lef_pins[name]):
        failures.append(f"{name}'s GDS label at {point} is not on its edge {lef_pins[name]}")

# Give the verdict
for failure in failures[:20]:
    report(f"FAIL {failure}")
if failures:
    print(f"READ BACK PINS FAIL ({len(failures)} items)")
    sys.exit(1)
report(f"every pin of the pin order is in the abstract and labelled in the GDS, on its edge")
print("READ BACK PINS PASS")
