#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--currents", required=True, help="folder with NET.current.csv from the sign-off ir check")
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
arguments = parser.parse_args()

# dc limits: mA per um of width on metal, mA per cut on vias
limits = {}
kinds = {}
layer = None
for line in Path(arguments.tech_lef).read_text().splitlines():
    words = line.split()
    if len(words) >= 2 and words[0] == "LAYER":
        layer = words[1]
    elif len(words) >= 2 and words[0] == "TYPE" and layer:
        kinds[layer] = words[1].rstrip(";")
    elif len(words) >= 3 and words[0] == "DCCURRENTDENSITY" and layer:
        limits[layer] = float(words[2])
if not limits:
    sys.exit("no DCCURRENTDENSITY in the technology LEF")

# via layer between two metals, in stack order
metals = [name for name in kinds if kinds[name] == "ROUTING"]
cuts = [name for name in kinds if kinds[name] == "CUT"]
via_between = {}
for index in range(len(metals) - 1):
    below, above = metals[index], metals[index + 1]
    between = [name for name in cuts if list(kinds).index(below) < list(kinds).index(name) < list(kinds).index(above)]
    if between:
        via_between[(below, above)] = between[-1]

# narrowest strap or rail of each net on each layer
text = Path(arguments.def_file).read_text()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
narrowest = collections.defaultdict(dict)
for block in special.split(";"):
    match = re.match(r"\s*-\s+(\S+)", block)
    if not match:
        continue
    net = match.group(1)
    for layer_name, width in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)", block):
        width_um = int(width) / units
        if width_um > 0:
            narrowest[net][layer_name] = min(width_um, narrowest[net].get(layer_name, width_um))

failures = 0
checked = 0
pin_segments = collections.Counter()
pin_worst = collections.defaultdict(float)
for net in arguments.nets:
    path = Path(arguments.currents) / f"{net}.current.csv"
    if not path.exists():
        sys.exit(f"missing {path}")
    worst = {}
    for row in csv.DictReader(path.open()):
        first, second = row["Node0 Layer"], row["Node1 Layer"]
        current_ma = abs(float(row["Current"])) * 1e3
        if first == second:
            if first not in narrowest[net]:
                # metal of a macro's own supply pins, which its layout owner holds to the rules
                pin_segments[(net, first)] += 1
                pin_worst[(net, first)] = max(pin_worst[(net, first)], current_ma)
                continue
            # the narrowest wire of the layer stands for every segment, which is conservative
            limit_ma = limits[first] * narrowest[net][first]
            name = first
        else:
            pair = tuple(sorted((first, second), key=metals.index))
            if pair not in via_between:
                sys.exit(f"{net}: no via layer between {first} and {second}")
            name = via_between[pair]
            # one cut per via stack, which is conservative
            limit_ma = limits[name]
        checked += 1
        ratio = current_ma / limit_ma
        if ratio > worst.get(name, (-1.0,))[0]:
            worst[name] = (ratio, current_ma, limit_ma)
        if current_ma > limit_ma:
            failures += 1
    for name, (ratio, current_ma, limit_ma) in sorted(worst.items(), key=lambda item: metals.index(item[0]) if item[0] in metals else 99):
        print(f"{net} {name}: worst {current_ma:.4f} mA against {limit_ma:.4f} mA ({100 * ratio:.1f}%)")

for (net, name), count in sorted(pin_segments.items()):
    print(f"{net} {name}: {count} segments in macro pins, worst {pin_worst[(net, name)]:.4f} mA, not held to a limit")

if checked == 0:
    sys.exit("no current segment was read")
print(f"{checked - failures} passed, {failures} failed")
sys.exit(1 if failures else 0)
