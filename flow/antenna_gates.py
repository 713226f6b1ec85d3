import re
import sys
import xml.etree.ElementTree as ElementTree

import pya

# klayout -b -r flow/antenna_gates.py -rd report=LYRDB -rd gds=GDS -rd output=GATES
# SG13G2 layout rules, section 7.1, rule Ant.b
RATIO_LIMIT = 200.0

CUMULATIVE = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}


def fail(message):
    print("error: " + message)
    sys.exit(1)


# gates over the limit in the strict check's report
try:
    root = ElementTree.parse(report).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail("cannot read %s: %s" % (report, error))
items = root.find("items")
if items is None:
    fail("the report has no items section")
gates = {}
for item in items:
    category = (item.findtext("category") or "").strip("'")
    values = {}
    shape = None
    for value in item.iter("value"):
        text = value.text or ""
        match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
        if match:
            values[match.group(1)] = float(match.group(2))
        elif text.startswith("polygon: "):
            shape = text[len("polygon: "):]
        else:
            fail("unparsed value in %s: %s" % (category, text))
    match = re.fullmatch(r"Ant\.b_(\w+)", category)
    if not match:
        fail("no repair for items under %s" % category)
    layer = match.group(1)
    if layer not in CUMULATIVE or CUMULATIVE[layer] not in values or shape is None:
        fail("item %s without its gate or cumulative ratio" % category)
    ratio = values[CUMULATIVE[layer]]
    if ratio >= RATIO_LIMIT and ratio > gates.get(shape, (0.0, ""))[0]:
        gates[shape] = (ratio, layer)

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
gate_poly = layout.layer(5, 0)
active = layout.layer(1, 0)
contact = layout.layer(6, 0)
metal1 = layout.layer(8, 0)
metal1_text = layout.layer(8, 25)


# the input pin of a standard cell that drives the gate at POINT, in the cell's own frame
def cell_pin(cell, point):
    poly = pya.Region(cell.begin_shapes_rec(gate_poly)).merged()
    piece = pya.Region([polygon for polygon in poly.each() if polygon.inside(point)])
    contacts = pya.Region(cell.begin_shapes_rec(contact)).interacting(piece) - pya.Region(cell.begin_shapes_rec(active))
    wires = pya.Region(cell.begin_shapes_rec(metal1)).merged().interacting(contacts)
    names = set()
    for shape in cell.each_shape(metal1_text):
        if shape.is_text() and any(polygon.inside(shape.text.trans.disp.to_p()) for polygon in wires.each()):
            names.add(shape.text.string)
    return names


lines = []
for shape, (ratio, layer) in sorted(gates.items()):
    box = pya.DPolygon.from_s(shape).bbox()
    center = box.center()
    found = {}
    shapes = top.begin_shapes_rec_touching(gate_poly, box.to_itype(layout.dbu))
    while not shapes.at_end():
        cell = layout.cell(shapes.cell_index())
        if cell.cell_index() != top.cell_index() and shapes.shape().polygon.transformed(shapes.trans()).inside(
                center.to_itype(layout.dbu)):
            inside = shapes.trans().inverted() * center.to_itype(layout.dbu)
            found[(cell.name, str(shapes.trans()))] = cell_pin(cell, inside)
        shapes.next()
    # a gate's poly can be drawn as overlapping shapes, so hits are counted by placed cell
    if len(found) != 1 or len(list(found.values())[0]) != 1:
        fail("gate at %s does not lead to exactly one cell pin: %s" % (shape, found))
    (master, _), pins = found.popitem()
    lines.append("%s %s %.3f %.3f %.1f %s" % (master, pins.pop(), center.x, center.y, ratio, layer))

with open(output, "w") as channel:
    channel.write("".join(line + "\n" for line in lines))
print("%d gates at a cumulative ratio of %.0f or more" % (len(lines), RATIO_LIMIT))
for line in lines:
    print(line)
