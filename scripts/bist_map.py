#!/usr/bin/env python3
"""Writes the macro table of the BIST memory map from the final DEF, between the document's table markers."""

import os
import re
import sys

if len(sys.argv) != 3:
    sys.exit("FAIL bist_map: usage: bist_map.py FINAL_DEF BIST_MAP_RST")
def_path, doc_path = sys.argv[1], sys.argv[2]
text = open(def_path).read()

# Each block's table stands between markers that carry the DEF's design name.
design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
if not design:
    sys.exit(f"FAIL bist_map: {def_path} names no design")
BEGIN = f".. generated table {design.group(1)}: begin"
END = f".. generated table {design.group(1)}: end"

# Markers
# The hand-written text around the table is kept, so the markers must be there exactly once each and in order.
doc = open(doc_path).read().split("\n")
begins = [number for number, line in enumerate(doc) if line.rstrip() == BEGIN]
ends = [number for number, line in enumerate(doc) if line.rstrip() == END]
if len(begins) != 1 or len(ends) != 1 or begins[0] > ends[0]:
    sys.exit(f"FAIL bist_map: {doc_path} must hold the lines '{BEGIN}' and '{END}' once each, in that order "
             f"(found {len(begins)} and {len(ends)})")

# Macro places
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
places = {}
for name, master, x, y, orient in re.findall(
        r"^\s*-\s+(\S+)\s+(fakeram7_256x32|fakeregfile_32x46)\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text, re.M):
    places[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
# One lane macro a lane, and for each operand one staging macro for every four lanes. A top that holds the
# SEU one level down gives every name its instance path as a prefix.
lanes = sum(1 for master, *_ in places.values() if master == "fakeram7_256x32")
staging = len(places) - lanes
prefixes = {re.sub(r"g_lane\[\d+\]\..*$", "", name) for name, (master, *_) in places.items() if master == "fakeram7_256x32"}
if lanes == 0 or staging != 2 * lanes // 4 or lanes % 4 or len(prefixes) != 1:
    sys.exit(f"FAIL bist_map: {def_path} holds {lanes} lane and {staging} staging macros under {len(prefixes)} prefixes, "
             f"wanted two staging macros for every four lanes under one")
prefix = prefixes.pop()

rows = []
for lane in range(lanes):
    name = f"{prefix}g_lane[{lane}].u_lane.u_collar.u_sram.u_macro"
    rows.append((lane, name, f"translate table of lane {lane}", "256 x 32", f"FAIL_LANE bit {lane}"))
for macro in range(staging):
    operand, first = 1 + macro // (staging // 2), 4 * (macro % (staging // 2))
    name = f"{prefix}u_stage.g_macro[{macro}].u_collar.u_sram.u_macro"
    rows.append((lanes + macro, name, f"staging ring, operand {operand} bytes {first} to {first + 3}", "32 x 46",
                 f"FAIL_STAGE bit {macro}"))

# Table
table = [
    "   Written by scripts/bist_map.py from the final DEF (make bist-map), up to the end marker. Do not edit.",
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - Index",
    "     - Instance",
    "     - Contents",
    "     - Words x bits",
    "     - Place (x, y), orientation",
    "     - Fail map",
]
for index, name, contents, size, bit in rows:
    if name not in places:
        sys.exit(f"FAIL bist_map: {name} is not in {def_path}")
    master, x, y, orient = places[name]
    table += [f"   * - {index}", f"     - ``{name}``", f"     - {contents}", f"     - {size}",
              f"     - ({x:.3f}, {y:.3f}), {orient}", f"     - {bit}"]
table.append("")

doc = doc[:begins[0] + 1] + table + doc[ends[0]:]
temporary = doc_path + ".tmp"
with open(temporary, "w") as out:
    out.write("\n".join(doc))
os.replace(temporary, doc_path)
print(f"bist_map: {len(rows)} macros written to {doc_path}")
