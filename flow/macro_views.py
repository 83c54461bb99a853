#!/usr/bin/env python3
"""Writes a run-time copy of an SRAM's Liberty view with its internal power groups left out.

The kit's fake SRAM views carry placeholder switching energies (1.3 pJ a clock edge alone), several times the
macro power that the specification assumes. Sign-off adds the specification's figure to each macro instead,
so the copy keeps every pin, timing arc and limit and drops only the power groups.
"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
kept, position, dropped = [], 0, 0
for match in re.finditer(r"\binternal_power\s*\(\s*\)\s*\{", text):
    if match.start() < position:
        continue
    depth, end = 1, match.end()
    while depth:
        brace = re.compile(r"[{}]").search(text, end)
        if brace is None:
            sys.exit(f"macro_views: unbalanced braces after line {text.count(chr(10), 0, match.start()) + 1} of {source}")
        depth += 1 if brace.group() == "{" else -1
        end = brace.end()
    kept.append(text[position:match.start()])
    position = end
    dropped += 1
kept.append(text[position:])
if dropped == 0:
    sys.exit(f"macro_views: {source} has no internal_power group")
header = f"/* Run-time copy of {source} without its {dropped} internal_power groups, by flow/macro_views.py */\n"
open(target, "w").write(header + "".join(kept))
print(f"macro_views: {target}: {dropped} internal_power groups left out")
