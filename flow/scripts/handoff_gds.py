import re
import sys
import xml.etree.ElementTree as tree

import klayout.db as db

gds, level, width, height, metals, layer_file = sys.argv[1:]
width = float(width)
height = float(height)
failures = 0


def result(ok, item, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {level}.gds {item}: {detail}")
    if not ok:
        failures += 1


# layer names of the kit, "M1 drawing" for 19/0
names = {}
for properties in tree.parse(layer_file).getroot().iter("properties"):
    source = properties.findtext("source") or ""
    name = properties.findtext("name") or ""
    number = re.match(r"(\d+)/(\d+)@", source)
    label = re.match(r"\s*\d+\s*/\s*\d+\s+(.*)", name)
    if number and label:
        names[(int(number.group(1)), int(number.group(2)))] = label.group(1).strip()

layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
result(tops == [level], "top cell", ", ".join(tops) or "none")
if tops != [level]:
    sys.exit(1)
top = layout.top_cell()

# outline against the abstract, to the GDS grid
box = top.dbbox()
tolerance = layout.dbu / 2
corners = [box.left, box.bottom, box.right, box.top]
fits = all(abs(got - want) <= tolerance for got, want in zip(corners, [0.0, 0.0, width, height]))
result(fits, "outline",
       f"({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um, "
       f"LEF size {width:.3f} x {height:.3f} um")

# layers with shapes anywhere below the top cell
drawn = []
for index in layout.layer_indexes():
    if not top.dbbox_per_layer(index).empty():
        info = layout.get_info(index)
        drawn.append(names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}"))
first, last = [int(text) for text in metals.split("-")]
wanted = [f"M{number} drawing" for number in range(first, last + 1)]
missing = [name for name in wanted if name not in drawn]
result(drawn and not missing, "layers",
       f"{len(drawn)} with shapes, M{first} to M{last} drawn"
       + (f" except {', '.join(missing)}" if missing else ""))

# The SRAM models have no layout, so their cells stay empty. Any other empty
# cell is a view that the stream-out missed.
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
unexpected = [name for name in empty if not re.fullmatch(r"fake(ram|regfile)_\w+", name)]
result(not unexpected, "empty cells",
       (", ".join(empty) or "none") + (f", unexpected: {', '.join(unexpected)}" if unexpected else ""))

print(f"gds {level}: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
