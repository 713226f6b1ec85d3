#!/usr/bin/env python3

import argparse
import re
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def routed_lengths(def_path):
    lengths = {}
    units = None
    in_nets = False
    name = None
    text = []
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                text = [stripped]
            else:
                text.append(stripped)
            if stripped.endswith(";") and name is not None:
                lengths[name] = net_lengths(" ".join(text), units)
                name = None
    if units is None or not lengths:
        sys.exit(f"{def_path}: no units or no nets")
    return lengths


def net_lengths(text, units):
    per_layer = dict.fromkeys(LAYERS, 0.0)
    start = text.find("ROUTED")
    if start < 0:
        return per_layer
    tokens = text[start:].replace("(", " ( ").replace(")", " ) ").split()
    layer = None
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW"):
            layer = tokens[index + 1]
            last = None
            index += 2
        elif token in ("RECT", "VIRTUAL"):
            index = tokens.index(")", index) + 1
        elif token == "+":
            layer = None
            last = None
            index += 1
        elif token == "(" and layer is not None:
            x, y = tokens[index + 1], tokens[index + 2]
            if last is None:
                point = (float(x), float(y))
            else:
                point = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
                if layer in per_layer:
                    per_layer[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / units
            last = point
            index = tokens.index(")", index) + 1
        else:
            index += 1
    return per_layer


def net_capacitances(spef_path):
    names = {}
    capacitances = {}
    unit = None
    in_map = False
    with open(spef_path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1e3, "FF": 1.0}[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and re.match(r"^\*\d+ ", line):
                key, value = line.split(None, 1)
                names[key] = value.strip()
            elif line.startswith("*D_NET"):
                in_map = False
                _, key, total = line.split()
                capacitances[names.get(key, key)] = float(total)
    if unit is None or not capacitances:
        sys.exit(f"{spef_path}: no C_UNIT or no nets")
    return {name: value * unit for name, value in capacitances.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True, help="extraction at the typical corner, capacitance unscaled")
    parser.add_argument("--minimum-length", type=float, default=50.0)
    args = parser.parse_args()

    lengths = routed_lengths(args.def_path)
    capacitances = net_capacitances(args.spef)
    rows = []
    totals = []
    for name, per_layer in lengths.items():
        if name not in capacitances:
            continue
        row = [per_layer[layer] for layer in LAYERS]
        if sum(row) < args.minimum_length:
            continue
        rows.append(row)
        totals.append(capacitances[name])
    if len(rows) < 100:
        sys.exit(f"only {len(rows)} nets of {args.minimum_length} um and more are in both files")

    lengths_matrix = numpy.array(rows)
    measured = numpy.array(totals)
    fitted, _, _, _ = numpy.linalg.lstsq(lengths_matrix, measured, rcond=None)
    ratio = measured / (lengths_matrix @ fitted)
    print(f"{len(rows)} nets, extracted over fitted: median {numpy.median(ratio):.3f}")
    for layer, value in zip(LAYERS, fitted):
        print(f"{layer:10s} {value:.4f} fF/um  set_layer_rc -capacitance {value * 1e-3:.4E}")


if __name__ == "__main__":
    main()
