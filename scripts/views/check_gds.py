import re
import sys

import klayout.db as db

design = "plumbline"
lef_text = open(lef).read()
size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef_text)
pins = set(re.findall(r"^  PIN (\S+)$", lef_text, re.M))

layout = db.Layout()
layout.read(gds)
faults = []

tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    faults.append(f"top cells {tops}, not {design}")
top = layout.cell(design)
box = top.dbbox()
print(f"{design}: {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells")
if abs(box.width() - float(size.group(1))) > 0.001 or abs(box.height() - float(size.group(2))) > 0.001:
    faults.append(f"outline {box} against the abstract's {size.group(1)} x {size.group(2)}")

# port labels
labels = set()
for index in layout.layer_indexes():
    for shape in top.shapes(index).each(db.Shapes.STexts):
        labels.add(shape.text_string)
missing = sorted(pins - labels)
print(f"port labels: {len(pins & labels)} of {len(pins)}")
if missing:
    faults.append(f"no label for {', '.join(missing[:10])}")

# The kit's memories have an abstract and no drawn layout.
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
unexpected = [name for name in empty if not name.startswith("fakeram")]
print(f"empty cells: {', '.join(empty) or 'none'}")
if unexpected:
    faults.append(f"empty cells {', '.join(unexpected)}")

for fault in faults:
    print(f"fault: {fault}")
print("GDS FAIL" if faults else "GDS PASS")
sys.exit(1 if faults else 0)
