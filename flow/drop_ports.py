#!/usr/bin/env python3
"""Copy a netlist with some ports of its top module turned into plain wires."""

import argparse
import re


def drop_ports(text, top, ports):
    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.M | re.S)
    if header is None:
        raise SystemExit(f"no module {top}")
    end = text.find("endmodule", header.end())
    if end < 0:
        raise SystemExit(f"module {top} has no end")

    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"{top} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in ports]
    new_header = f"module {top}({', '.join(kept)});"

    body = text[header.end():end]
    for port in ports:
        declaration = re.compile(r"^(\s*)(input|output|inout)(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                                 re.M)
        body, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(3)}{port};", body)
        if count != 1:
            raise SystemExit(f"port {port} is declared {count} times")

    return text[:header.start()] + new_header + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(drop_ports(text, args.top, args.port))


if __name__ == "__main__":
    main()
