#!/usr/bin/env python3
"""Rising edges of chosen clock pins in a VCD window.

usage: idle_edges.py DUMP SCOPE PATHS
"""

import sys

UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def fail(message):
    print(f"idle_edges: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def tokens_until_end(stream, first):
    words = first
    while "$end" not in words:
        line = stream.readline()
        if not line:
            fail("the dump ends inside its header")
        words += line.split()
    return words[: words.index("$end")]


if len(sys.argv) != 4:
    fail("usage: idle_edges.py DUMP SCOPE PATHS")
dump_path, scope, paths_path = sys.argv[1:]
scope_parts = [part for part in scope.split("/") if part]
with open(paths_path) as paths_file:
    wanted = [line.strip().replace("\\", "") for line in paths_file if line.strip()]
wanted_set = set(wanted)

# Header
# PATHS holds one path a line below SCOPE, such as core_clk or u_ctrl.busy$_DFF_P_/CLK.
unit = None
stack = []
path_ids = {}
with open(dump_path) as stream:
    while True:
        line = stream.readline()
        if not line:
            fail("the dump has no $enddefinitions")
        words = line.split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "$enddefinitions":
            break
        if keyword == "$timescale":
            text = "".join(tokens_until_end(stream, words[1:]))
            number = text.rstrip("munpfs")
            suffix = text[len(number):]
            if suffix not in UNITS or not number.isdigit():
                fail(f"unknown time scale {text}")
            unit = int(number) * UNITS[suffix]
        elif keyword == "$scope":
            stack.append(plain(tokens_until_end(stream, words[1:])[1]))
        elif keyword == "$upscope":
            tokens_until_end(stream, words[1:])
            stack.pop()
        elif keyword == "$var":
            fields = tokens_until_end(stream, words[1:])
            if len(fields) < 4:
                fail(f"cannot read the variable {' '.join(fields)}")
            width, code, name = fields[1], fields[2], plain(fields[3])
            if width != "1" or stack[: len(scope_parts)] != scope_parts:
                continue
            path = "/".join(stack[len(scope_parts):] + [name])
            if path in wanted_set:
                path_ids[path] = code
        elif keyword.startswith("$"):
            tokens_until_end(stream, words[1:])
    if unit is None:
        fail("the dump has no $timescale")

    # Value changes of the chosen codes only
    # The value at the first time stamp is the start value, not an edge.
    state = {code: [None, 0, 0] for code in set(path_ids.values())}
    first = last = None
    for line in stream:
        head = line[:1]
        if head == "#":
            last = int(line[1:])
            if first is None:
                first = last
        elif head in "01xXzZ" and head:
            entry = state.get(line[1:].strip())
            if entry is None:
                continue
            value = head.lower()
            if entry[0] is not None and value != entry[0]:
                entry[2] += 1
                if entry[0] == "0" and value == "1":
                    entry[1] += 1
            entry[0] = value

if first is None or last is None:
    fail("the dump has no time stamp")
print(f"window {first} {last} {unit:g}")
for path in wanted:
    if path in path_ids:
        _, rising, transitions = state[path_ids[path]]
        print(f"edges {path} {rising} {transitions}")
    else:
        print(f"missing {path}")
