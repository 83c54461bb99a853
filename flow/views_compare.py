#!/usr/bin/env python3
"""Port timing of the SEU's timing views against the flat timing of the final layout."""

import argparse
import re
import sys
from pathlib import Path

KINDS = [
    ("setup", "Setup, worst input"),
    ("hold", "Hold, worst input"),
    ("out_max", "Clock to output, latest"),
    ("out_min", "Clock to output, earliest"),
]
GROUP_NAMES = {"west": "West (ls_*)", "east": "East (iss_*, res_*, bist_*, scan chains 0 to 30, test and reset)",
               "pass": "Pass-through (l2r_in, l2r_out)", "ahb": "AHB (ahb_*, scan chain 31)"}
CORNERS = {"slow": "SS", "fast": "FF"}


def fail(message):
    print(f"views_compare: {message}", file=sys.stderr)
    sys.exit(1)


# Liberty model

def numbers(text):
    return [float(value) for value in text.split(",")]


def rows(text):
    return [numbers(row) for row in re.findall(r'"([^"]*)"', text)]


def read_model(path):
    templates = {}
    arcs = []
    capacitances = {}
    pin = None
    depth = 0
    template = arc = table = None
    values = None
    for line in path.read_text().splitlines():
        stripped = line.strip()
        if values is not None:
            values += stripped
            if stripped.endswith(");"):
                table["values"] = rows(values)
                values = None
            continue
        if match := re.match(r'lu_table_template\((\w+)\)', stripped):
            template = templates.setdefault(match[1], {"depth": depth})
        elif match := re.match(r'(pin|bus)\("([^"]+)"\)', stripped):
            pin = match[2] if match[1] == "pin" else None
        elif pin and not arc and (match := re.match(r'capacitance : ([-0-9.e]+);', stripped)):
            capacitances[pin] = float(match[1])
        elif stripped.startswith("timing()"):
            arc = {"pin": pin, "related": None, "type": None, "sdf_cond": False, "tables": {}, "depth": depth}
            arcs.append(arc)
        elif arc and (match := re.match(r'(\w+)\((\w+)\)\s*\{', stripped)):
            table = arc["tables"][match[1]] = {"template": match[2]}
        elif arc and (match := re.match(r'related_pin : "([^"]+)"', stripped)):
            arc["related"] = match[1]
        elif arc and (match := re.match(r'timing_type : (\w+)', stripped)):
            arc["type"] = match[1]
        elif arc and stripped.startswith("sdf_cond"):
            arc["sdf_cond"] = True
        elif match := re.match(r'(variable_\d) : (\w+)', stripped):
            template[match[1]] = match[2]
        elif match := re.match(r'(index_\d)\("([^"]*)"\)', stripped):
            (table if arc and table else template)[match[1]] = numbers(match[2])
        elif stripped.startswith("values("):
            values = stripped
            if stripped.endswith(");"):
                table["values"] = rows(values)
                values = None
        depth += line.count("{") - line.count("}")
        if arc and depth <= arc["depth"]:
            arc = table = None
        if template and depth <= template["depth"]:
            template = None
    return templates, arcs, capacitances


def interpolate(axis, row, value):
    if len(axis) == 1:
        return row[0]
    for index in range(len(axis) - 1):
        if value <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            share = (value - low) / (high - low)
            return row[index] + share * (row[index + 1] - row[index])


def lookup(templates, table, point):
    template = templates.get(table["template"])
    if template is None:
        if len(table["values"]) == 1 and len(table["values"][0]) == 1:
            return table["values"][0][0]
        fail(f"no template {table['template']}")
    names = [template[key] for key in ("variable_1", "variable_2") if key in template]
    axes = [table.get(f"index_{n + 1}", template.get(f"index_{n + 1}")) for n in range(len(names))]
    if any(name not in point for name in names):
        fail(f"a table indexed by {names}, where {sorted(point)} was expected")
    grid = table["values"]
    if len(names) == 1:
        return interpolate(axes[0], grid[0], point[names[0]])
    column = [interpolate(axes[1], row, point[names[1]]) for row in grid]
    return interpolate(axes[0], column, point[names[0]])


def model_figures(path, members, load):
    templates, arcs, capacitances = read_model(path)
    check_point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
    figures = {}
    crossings = set()
    for arc in arcs:
        member = members.get(arc["pin"])
        if member is None or arc["related"] is None:
            continue
        group, clock = member
        if arc["related"] != clock:
            crossings.add((arc["pin"], arc["type"], arc["related"]))
            continue
        if arc["type"] in ("setup_rising", "hold_rising"):
            kind = arc["type"].split("_")[0]
            values = [lookup(templates, arc["tables"][name], check_point)
                      for name in ("rise_constraint", "fall_constraint") if name in arc["tables"]]
            pick = max
        elif arc["type"] == "rising_edge":
            kind = "out_min" if arc["sdf_cond"] else "out_max"
            # The load axis counts the port's own wire, which the model gives as the pin's capacitance.
            output_point = {"input_net_transition": 0.0,
                            "total_output_net_capacitance": capacitances[arc["pin"]] + load}
            values = [lookup(templates, arc["tables"][name], output_point)
                      for name in ("cell_rise", "cell_fall") if name in arc["tables"]]
            pick = min if arc["sdf_cond"] else max
        else:
            fail(f"an arc of type {arc['type']} at {arc['pin']}")
        if not values:
            fail(f"an arc without tables at {arc['pin']}")
        key = (group, kind)
        figures[key] = pick(values + ([figures[key]] if key in figures else []))
    return figures, crossings


# Flat timing, from the layout tool's path reports

LINE = re.compile(r"^\s*((?:-?\d+\.\d+\s+)+)(\S.*)$")


def read_paths(path):
    text = path.read_text()
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        group = re.search(r"Path Group: (\S+)", block)
        entry = {"group": group[1] if group else None, "lines": []}
        for line in block.splitlines():
            if match := LINE.match(line):
                entry["lines"].append(([float(value) for value in match[1].split()], match[2].strip()))
        paths.append(entry)
    return paths


def flat_figure(path, kind):
    arrival = port = None
    edge = latency = pessimism = library = uncertainty = required = None
    launch_edge = None
    for numbers_, description in path["lines"]:
        time = numbers_[-1]
        delay = numbers_[-2] if len(numbers_) > 1 else None
        if arrival is None:
            if description.startswith("clock ") and description.endswith("edge)") and launch_edge is None:
                launch_edge = time
            elif description.endswith("(in)"):
                port = time
            elif description == "data arrival time":
                arrival = time
        elif required is None:
            if description.startswith("clock ") and description.endswith("edge)"):
                edge = time
            elif description.startswith("clock network delay"):
                latency = delay
            elif description == "clock reconvergence pessimism":
                pessimism = delay
            elif description.startswith("clock uncertainty"):
                uncertainty = delay
            elif description.startswith("library setup time") or description.startswith("library hold time"):
                library = delay
            elif description == "data required time":
                required = time
    if arrival is None or required is None:
        fail("a path without arrival or required time")
    if kind in ("out_max", "out_min"):
        if port is not None:
            return None
        if launch_edge is None:
            fail("a path without its launching clock edge")
        return arrival - launch_edge
    if port is None or None in (edge, latency, library):
        return None
    offset = latency + (pessimism or 0.0) + library
    if abs(edge + offset + (uncertainty or 0.0) - required) > 0.01:
        fail(f"required time {required} is not the sum of its parts")
    data = arrival - port
    return data - offset if kind == "setup" else offset - data


def flat_figures(folder, corner, groups):
    figures = {}
    skipped = {}
    for group, clock in groups.items():
        for kind, _ in KINDS:
            report = folder / f"{corner}_{group}_{kind}.rpt"
            if not report.exists():
                fail(f"no report {report}")
            values = []
            for path in read_paths(report):
                value = flat_figure(path, kind) if path["group"] == clock else None
                if value is None:
                    skipped[(group, kind)] = skipped.get((group, kind), 0) + 1
                else:
                    values.append(value)
            if values:
                figures[(group, kind)] = (min if kind == "out_min" else max)(values)
    return figures, skipped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", type=Path, help="folder of the timing views TOP_slow.lib and TOP_fast.lib")
    parser.add_argument("reports", type=Path, help="folder of the flat path reports and port groups")
    parser.add_argument("--load", type=float, default=5.0, help="output load of the constraints (fF)")
    parser.add_argument("--rst", action="store_true", help="print the tables for a run record")
    parser.add_argument("--top", required=True, help="the block whose views these are")
    arguments = parser.parse_args()

    largest = (0.0, None)
    for corner, label in CORNERS.items():
        members = {}
        groups = {}
        listing = arguments.reports / f"groups_{corner}.txt"
        if not listing.exists():
            fail(f"no port groups in {listing}")
        for line in listing.read_text().splitlines():
            group, clock, _, port = line.split(maxsplit=3)
            members[port] = (group, clock)
            groups[group] = clock
        model, crossings = model_figures(arguments.views / f"{arguments.top}_{corner}.lib", members, arguments.load)
        flat, skipped = flat_figures(arguments.reports, corner, groups)

        for group, clock in groups.items():
            rows = []
            for kind, title in KINDS:
                key = (group, kind)
                if key not in model and key not in flat:
                    continue
                if key not in model or key not in flat:
                    fail(f"{label} {group} {kind}: model {model.get(key)}, flat {flat.get(key)}")
                difference = round(model[key] - flat[key], 1) + 0.0
                if abs(difference) > abs(largest[0]):
                    largest = (difference, f"{label}, {GROUP_NAMES[group]}, {title}")
                ratio = flat[key] / model[key] if model[key] else float("nan")
                rows.append((title, f"{model[key]:.1f}", f"{flat[key]:.1f}", f"{difference:+.1f}", f"{ratio:.3f}"))
            heading = f"{GROUP_NAMES[group]} at {label}, against {clock} (ps)"
            if arguments.rst:
                print(f".. csv-table:: {heading}\n   :header: Figure, Model, Flat, Model - flat, Flat / model\n")
                for row in rows:
                    print(f'   "{row[0]}", {", ".join(row[1:])}')
                print()
            else:
                print(heading)
                for row in rows:
                    print(f"  {row[0]:32} model {row[1]:>8}  flat {row[2]:>8}  difference {row[3]:>7}  ratio {row[4]}")
        for (group, kind), count in sorted(skipped.items()):
            print(f"{label} {group} {kind}: {count} flat paths left out (another path group, or starting at a port)")
        for pin, kind, related in sorted(crossings):
            print(f"{label} model arc of {pin} against {related} ({kind}), a crossing, left out")
    if largest[1] is None:
        fail("nothing was compared")
    print(f"largest difference {largest[0]:+.1f} ps: {largest[1]}")


if __name__ == "__main__":
    main()
