"""Draws a spacing case for scripts/metal_space.drc as a GDS.

klayout -b -r scripts/metal_space_case.py -rd case=tests/cases/metal_space/NAME.txt -rd out=NAME.gds
A case holds one rectangle a line, "LAYER x1 y1 x2 y2" in nm, with '#' comments.
"""

import pya

LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0)}

layout = pya.Layout()
layout.dbu = 0.00025
top = layout.create_cell("metal_space_case")
count = 0
for number, line in enumerate(open(globals()["case"]), 1):
    line = line.split("#")[0].strip()
    if not line:
        continue
    words = line.split()
    if len(words) != 5 or words[0] not in LAYERS:
        raise RuntimeError(f"{globals()['case']}:{number}: not a rectangle: {line}")
    x1, y1, x2, y2 = (float(word) * 1e-3 for word in words[1:])
    layer = layout.layer(*LAYERS[words[0]])
    top.shapes(layer).insert(pya.DBox(x1, y1, x2, y2))
    count += 1
if count == 0:
    raise RuntimeError(f"{globals()['case']}: no rectangles")
layout.write(globals()["out"])
print(f"wrote {globals()['out']}: {count} rectangles")
