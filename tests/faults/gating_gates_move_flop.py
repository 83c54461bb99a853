#!/usr/bin/env python3
"""Copy of a routed netlist with one flop of FLOP_GATE's group clocked from a leaf net of LEAF_GATE's tree.

usage: gating_gates_move_flop.py NETLIST LEAF_GATE FLOP_GATE OUT
"""

import os
import re
import sys

# No byte code is left in the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "gating_gates"))
import gating_gates_map as groups  # noqa: E402


def main():
    if len(sys.argv) != 5:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 1
    netlist, leaf_gate, flop_gate, out = sys.argv[1:]
    try:
        _, text, ports, instances, aliases = groups.read_netlist(netlist)

        # Output pins of the cells on a clock path, taken from the cell names
        outputs = {}
        for cell, _, _, _ in instances:
            if re.match(r"(BUFx|HB\dx|INVx|CKINVDCx)", cell):
                outputs[cell] = {"Y"}
            elif cell.startswith("ICGx"):
                outputs[cell] = {"GCLK"}
        _, flops = groups.trace_netlist(ports, instances, aliases, outputs)
        by_name = {name: pins for _, name, pins, _ in instances}

        def members(gate):
            found = sorted(groups.plain(name) for name, source, _ in flops
                           if source[0] == "gate" and source[1].rsplit(".", 1)[0] == gate)
            if not found:
                raise groups.MapError(f"no flop is clocked from {gate}")
            return found

        leaf_owner = members(leaf_gate)[0]
        moved = members(flop_gate)[0]
        leaf = groups.net_key(by_name["\\" + leaf_owner]["CLK"])
        old = groups.net_key(by_name["\\" + moved]["CLK"])
        if not any(groups.net_key(pins.get("Y", [])) == leaf for _, _, pins, _ in instances):
            raise groups.MapError(f"the clock net {leaf} of {leaf_owner} is not driven by a buffer")

        # One pin of one statement changes
        head = re.search(re.escape("\\" + moved) + r"\s*\(", text)
        if head is None:
            raise groups.MapError(f"cannot find the instance {moved}")
        end = text.index(";", head.end())
        statement = text[head.start():end]
        pin = re.compile(r"\.CLK\(\s*" + re.escape(old) + r"\s*\)")
        if len(pin.findall(statement)) != 1:
            raise groups.MapError(f"cannot find the CLK pin of {moved}")
        statement = pin.sub(f".CLK({leaf})", statement)
        with open(out, "w") as stream:
            stream.write(text[:head.start()] + statement + text[end:])
    except (groups.MapError, OSError, KeyError) as error:
        print(f"gating_gates_move_flop: {error}", file=sys.stderr)
        return 1
    print(f"fault: flop {moved} of {flop_gate} moved from {old} to {leaf}, a leaf of {leaf_gate} (beside {leaf_owner})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
