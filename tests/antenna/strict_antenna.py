#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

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

parser = argparse.ArgumentParser()
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--gds")
source.add_argument("--lyrdb", help="judge an existing report of the strict deck")
parser.add_argument("--top")
parser.add_argument("--work", default="build/antenna")
parser.add_argument("--timeout", type=int, default=7200)
parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"))
arguments = parser.parse_args()


def fail(message):
    print("error: " + message)
    print("STRICT ANTENNA FAIL")
    sys.exit(2)


# strict copy of the kit's deck
# The kit's deck calls a gate protected when any diode joins its net in the finished layout. Each layer's ratio is
# taken here on the connectivity up to that layer, and a diode counts only once it is joined there.
def strict_deck(work):
    if not arguments.pdk_root:
        fail("PDK_ROOT is not set")
    decks = Path(arguments.pdk_root) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "drc" / "rule_decks"
    try:
        text = (decks / "antenna.drc").read_text()
    except OSError as error:
        fail("cannot read the kit's antenna deck: %s" % error)
    edits = [
        (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
        (r"\{ var =>", '{ "d" => diode, var =>'),
        (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})"),
        (r"(?m)^ *script_dir = .*$", "script_dir = '%s'" % decks),
    ]
    for pattern, replacement in edits:
        text, count = re.subn(pattern, lambda match: replacement, text)
        if count != 1:
            fail("the kit's antenna deck has %d places for %s, where one was expected" % (count, pattern))
    deck = work / "antenna_strict.drc"
    deck.write_text(text)
    return deck


def run_deck():
    if not arguments.top:
        fail("--gds needs --top")
    if not Path(arguments.gds).is_file():
        fail("no such file: " + arguments.gds)
    # KLayout reads a relative report path from the layout's own folder, so both paths go in absolute.
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    deck = strict_deck(work)
    report = work / "antenna_strict.lyrdb"
    if report.exists():
        report.unlink()
    layout = Path(arguments.gds).resolve()
    command = ["klayout", "-b", "-r", str(deck), "-rd", "input=" + str(layout), "-rd", "topcell=" + arguments.top,
               "-rd", "report=" + str(report)]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=arguments.timeout)
    except FileNotFoundError:
        fail("klayout is not on PATH")
    except subprocess.TimeoutExpired:
        fail("the deck did not end within %d s" % arguments.timeout)
    (work / "antenna_strict.log").write_text(result.stdout)
    if result.returncode != 0:
        fail("klayout ended with status %d (log in %s)" % (result.returncode, work / "antenna_strict.log"))
    if not report.is_file():
        fail("the deck wrote no report")
    return report


report = Path(arguments.lyrdb) if arguments.lyrdb else run_deck()

# every item of the report
try:
    root = ElementTree.parse(report).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail("cannot read %s: %s" % (report, error))
items = root.find("items")
if items is None:
    fail("the report has no items section")
gates = {}
others = {}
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
            shape = text
        else:
            fail("unparsed value in %s: %s" % (category, text))
    match = re.fullmatch(r"Ant\.b_(\w+)", category)
    if match:
        layer = match.group(1)
        if layer not in CUMULATIVE or CUMULATIVE[layer] not in values or shape is None:
            fail("item %s without its gate or cumulative ratio" % category)
        gates[shape] = max(gates.get(shape, 0.0), values[CUMULATIVE[layer]])
    elif category.startswith("Ant."):
        others[category] = others.get(category, 0) + 1
    else:
        fail("unknown category %r" % category)

over = sorted((ratio for ratio in gates.values() if ratio >= RATIO_LIMIT), reverse=True)
print("%d gates at a cumulative ratio of %.0f or more%s" % (
    len(over), RATIO_LIMIT, ", worst %.1f" % over[0] if over else ""))
for category, count in sorted(others.items()):
    print("%d items under %s" % (count, category))
if over or others:
    print("STRICT ANTENNA FAIL")
    sys.exit(1)
print("STRICT ANTENNA PASS")
