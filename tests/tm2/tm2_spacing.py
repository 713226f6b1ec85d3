#!/usr/bin/env python3
import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

# SG13G2 layout rules, section 5.25 TopMetal2, rule TM2.bR
MIN_SPACE = 5.0
WIDE_LINE = 5.0
PARALLEL_RUN = 50.0

parser = argparse.ArgumentParser()
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--gds")
source.add_argument("--def", dest="def_file")
parser.add_argument("--tech-lef", help="required with --def")
parser.add_argument("--lef", nargs="*", default=[], help="macro LEFs for --def")
parser.add_argument("--top", required=True)
parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"))
arguments = parser.parse_args()


def fail(message):
    print("error: " + message)
    print("TM2 SPACING FAIL")
    sys.exit(2)


# layer numbers from the kit
if not arguments.pdk_root:
    fail("PDK_ROOT is not set")
kit = Path(arguments.pdk_root) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech"
try:
    properties = ElementTree.parse(kit / "sg13g2.lyp").getroot()
except (OSError, ElementTree.ParseError) as error:
    fail("cannot read the kit layer properties: %s" % error)
sources = {}
for entry in properties.iter("properties"):
    name = entry.findtext("name")
    text = entry.findtext("source")
    if name and text:
        try:
            layer, datatype = text.split("@")[0].split("/")
            sources[name] = (int(layer), int(datatype))
        except ValueError:
            continue
for name in ("TopMetal2.drawing", "IND.drawing"):
    if name not in sources:
        fail("no %s in the kit layer properties" % name)

# layout
if arguments.def_file and not arguments.tech_lef:
    fail("--def needs --tech-lef")
inputs = [arguments.gds] if arguments.gds else [arguments.def_file, arguments.tech_lef] + arguments.lef
for path in inputs:
    if not Path(path).is_file():
        fail("no such file: " + path)

layout = db.Layout()
try:
    if arguments.gds:
        layout.read(arguments.gds)
    else:
        options = db.LoadLayoutOptions()
        config = options.lefdef_config
        config.map_file = str(kit / "sg13g2.map")
        config.read_lef_with_def = False
        config.lef_files = [arguments.tech_lef] + arguments.lef
        options.lefdef_config = config
        layout.read(arguments.def_file, options)
except RuntimeError as error:
    fail("cannot read %s: %s" % (inputs[0], str(error).splitlines()[0]))

top = layout.cell(arguments.top)
if top is None:
    fail("no cell %s in %s" % (arguments.top, inputs[0]))


def flat(name):
    index = layout.find_layer(*sources[name])
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def to_dbu(microns):
    return int(round(microns / layout.dbu))


metal = flat("TopMetal2.drawing")
metal.merge()
if metal.is_empty():
    fail("no TopMetal2 shapes (%d/%d) under %s" % (sources["TopMetal2.drawing"] + (arguments.top,)))

# wide parts, outside inductors
half = to_dbu(WIDE_LINE / 2)
wide = (metal - flat("IND.drawing")).sized(-half).sized(half)
wide_shapes = metal.interacting(wide).count()
print("%s: %d TopMetal2 shapes, %d wider than %.1f um examined" % (arguments.top, metal.count(), wide_shapes, WIDE_LINE))

# Run unshielded, because every wide line is in both inputs and its drawn edge would shield its
# own wide edge. The shielded form, as in the kit deck, never measures two wide lines against each other.
pairs = metal.separation_check(wide, to_dbu(MIN_SPACE), False, db.Metrics.Euclidian, None,
                               to_dbu(PARALLEL_RUN) + 1, None, False)

# a space between two wide lines comes back once from each side
violations = {}
for pair in pairs.each():
    box = pair.bbox()
    violations.setdefault((box.left, box.bottom, box.right, box.top), pair)


def parallel_run(pair):
    first, second = pair.first, pair.second
    dx, dy = first.dx() / first.length(), first.dy() / first.length()
    along_first = sorted(point.x * dx + point.y * dy for point in (first.p1, first.p2))
    along_second = sorted(point.x * dx + point.y * dy for point in (second.p1, second.p2))
    return min(along_first[1], along_second[1]) - max(along_first[0], along_second[0])


for key in sorted(violations, key=lambda box: (box[1], box[0])):
    pair = violations[key]
    x0, y0, x1, y1 = (value * layout.dbu for value in key)
    print("  TM2.bR space %.3f um over %.3f um at (%.3f, %.3f) (%.3f, %.3f)"
          % (pair.distance() * layout.dbu, parallel_run(pair) * layout.dbu, x0, y0, x1, y1))

print("violations: %d" % len(violations))
if violations:
    print("TM2 SPACING FAIL")
    sys.exit(1)
print("TM2 SPACING PASS")
