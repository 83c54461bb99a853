#!/usr/bin/env python3
"""Draws the clock tree of a DEF, each buffer and inverter coloured by the clock gate that it hangs below."""

import argparse
import colorsys
import fnmatch
import math
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

UNGATED_COLOURS = [0x000000, 0xB8860B, 0x8B4513, 0x708090]
MACRO_FILL = 0xDCDCDC
MACRO_FRAME = 0xA0A0A0
TEXT_COLOUR = 0x000000
BUFFER_SIZE = 1.4
GATE_SIZE = 5.0


class Failure(Exception):
    def __init__(self, item, text):
        super().__init__(text)
        self.item = item


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_lefs(paths):
    """Size, class and pins of every macro in the LEF files."""
    masters = {}
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"class": "", "size": None, "pins": {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = words[1]
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "", "use": ""}
                master["pins"][words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] in master["pins"]:
                    pin = None
                elif words[1] in masters:
                    master = pin = None
    return masters


def read_def(path, tree_masters):
    """Die area, placed components, and the connections of every net to the cells of the clock tree's kinds."""
    units = None
    die = None
    components = {}
    nets = {}
    section = None
    statement = ""
    header = None
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = float(text.split()[3])
                elif text.startswith("DIEAREA"):
                    points = [float(value) for value in re.findall(r"-?\d+", text)]
                    xs, ys = points[0::2], points[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("NETS "):
                    section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue

            if section == "components":
                statement += " " + text
                if not text.endswith(";"):
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
                place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
                if match and place:
                    components[unescape(match.group(1))] = (match.group(2), float(place.group(1)),
                                                            float(place.group(2)), place.group(3))
                statement = ""
                continue

            # Nets: the connections stand before the first "+" or the closing ";", and the routing after them
            if text.startswith("- "):
                header = ""
            if header is None:
                continue
            end = re.search(r"(^|\s)[+;]", text)
            header += " " + (text[:end.start()] if end else text)
            if end is None:
                continue
            words = header.split()
            name = unescape(words[1])
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header):
                instance = unescape(instance)
                if instance == "PIN" or components.get(instance, ("",))[0] in tree_masters:
                    nets.setdefault(name, []).append((instance, unescape(pin)))
            header = None
    if units is None or die is None or not components:
        raise Failure("inputs", f"{path} has no units, die area or components")
    if not nets:
        raise Failure("inputs", f"{path} has no nets")
    return units, die, components, nets


def trace(clocks, components, nets, masters, buffer_patterns, gate_patterns):
    """Each tree cell with the clock and gate above it, "" standing for the ungated part."""
    output_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance != "PIN" and masters[components[instance][0]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                output_net[instance] = net

    def kind(master):
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in gate_patterns):
            return "gate"
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in buffer_patterns):
            return "buffer"
        return None

    owners = {}
    for clock in clocks:
        roots = [net for net, connections in nets.items() if ("PIN", clock) in connections]
        if len(roots) != 1:
            raise Failure("gate groups", f"the clock port {clock} is on {len(roots)} nets")
        pending = [(roots[0], "")]
        while pending:
            net, owner = pending.pop()
            for instance, pin in nets.get(net, []):
                if instance == "PIN":
                    continue
                master = components[instance][0]
                pin_view = masters[master]["pins"].get(pin, {})
                cell_kind = kind(master)
                if cell_kind is None or pin_view.get("direction") != "INPUT":
                    continue
                if cell_kind == "gate" and pin_view.get("use") != "CLOCK":
                    continue
                if instance in owners:
                    raise Failure("gate groups", f"{instance} is reached twice, below"
                                  f" {owners[instance][1] or clock} and {owner or clock}")
                owners[instance] = (clock, owner, cell_kind)
                if instance not in output_net:
                    raise Failure("gate groups", f"the output of {instance} ({master}) is on no net")
                pending.append((output_net[instance], instance if cell_kind == "gate" else owner))
    return owners


def label(gate):
    """Short name of a gate's group: its hierarchy without the gate cell and the gate wrapper."""
    parts = [part for part in gate.split(".")[:-1] if part != "u_gate"] or [gate]
    text = re.sub(r"^(u_gate_|g_|u_)", "", ".".join(parts))
    return re.sub(r"\[(\d+)\]", r" \1", text).replace("_", " ").replace(".", " ").upper()


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def palette(count, avoid):
    """Distinct colours, spread in hue by the golden angle over three levels of saturation and value."""
    levels = [(0.85, 0.90), (0.55, 1.00), (1.00, 0.62)]
    # Black has no hue to keep clear of.
    avoid_hues = [colorsys.rgb_to_hsv(*rgb(colour))[0] for colour in avoid if colour]
    colours = []
    step = 0
    while len(colours) < count:
        hue = (step * 0.381966) % 1.0
        saturation, value = levels[step % len(levels)]
        step += 1
        if any(min(abs(hue - other), 1 - abs(hue - other)) < 0.03 for other in avoid_hues):
            continue
        red, green, blue = colorsys.hsv_to_rgb(hue, saturation, value)
        colours.append((round(red * 255) << 16) | (round(green * 255) << 8) | round(blue * 255))
    return colours


def rgb(colour):
    return ((colour >> 16) & 0xFF) / 255, ((colour >> 8) & 0xFF) / 255, (colour & 0xFF) / 255


def assign_colours(gates, centres, colours):
    """Gives neighbouring gates colours far apart, so that groups side by side can be told apart."""
    chosen = {}
    free = list(colours)
    for gate in gates:
        def score(colour):
            nearest = math.inf
            for other, other_colour in chosen.items():
                distance = math.dist(centres[gate], centres[other])
                difference = math.dist(rgb(colour), rgb(other_colour))
                nearest = min(nearest, difference * (1 + distance / 30.0))
            return nearest
        best = max(free, key=score) if chosen else free[0]
        chosen[gate] = best
        free.remove(best)
    return chosen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("picture", type=Path)
    parser.add_argument("--lefs", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports, the first drawn in black")
    parser.add_argument("--buffers", nargs="+", default=["BUF*", "INV*"], help="cells of the tree")
    parser.add_argument("--gates", nargs="+", default=["ICG*"], help="clock gate cells")
    parser.add_argument("--width", type=int, default=1300)
    arguments = parser.parse_args()

    try:
        for path in [arguments.def_file, *map(Path, arguments.lefs)]:
            if not path.is_file():
                raise Failure("inputs", f"no file {path}")
        masters = read_lefs(arguments.lefs)
        tree_masters = {name for name in masters
                        if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.buffers + arguments.gates)}
        units, die, components, nets = read_def(arguments.def_file, tree_masters)
        unknown = sorted({master for master, *_ in components.values() if master not in masters})
        if unknown:
            raise Failure("inputs", f"masters without a LEF view: {', '.join(unknown[:5])}")

        gates = sorted((name for name, (master, *_) in components.items()
                        if any(fnmatch.fnmatchcase(master, pattern) for pattern in arguments.gates)), key=natural)
        if not gates:
            raise Failure("clock gates", f"{arguments.def_file} has no clock gate ({' '.join(arguments.gates)})")
        owners = trace(arguments.clocks, components, nets, masters, arguments.buffers, arguments.gates)
        untraced = [gate for gate in gates if gate not in owners]
        if untraced:
            raise Failure("gate groups", f"{len(untraced)} of {len(gates)} gates are on no tree of"
                          f" {' '.join(arguments.clocks)}: {', '.join(untraced[:5])}")
        print(f"PASS gate groups: {len(gates)} gates traced from {' '.join(arguments.clocks)}")

        # Cell centres in microns
        def centre(instance):
            master, x, y, orientation = components[instance]
            width, height = masters[master]["size"]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            return (x / units + width / 2, y / units + height / 2)

        centres = {instance: centre(instance) for instance in owners}
        macros = [(name, master, x, y, orientation) for name, (master, x, y, orientation) in components.items()
                  if masters[master]["class"] == "BLOCK"]

        # Groups: the ungated part of each clock, then the gates
        groups = {}
        for index, clock in enumerate(arguments.clocks):
            groups[(clock, "")] = {"colour": UNGATED_COLOURS[index % len(UNGATED_COLOURS)], "buffers": [],
                                   "label": f"{clock} ungated".upper()}
        gate_colours = assign_colours(gates, centres,
                                      palette(len(gates), UNGATED_COLOURS[:len(arguments.clocks)]))
        for gate in gates:
            groups[(owners[gate][0], gate)] = {"colour": gate_colours[gate], "buffers": [], "label": label(gate)}
        for instance, (clock, owner, kind) in owners.items():
            if kind == "buffer":
                groups[(clock, owner)]["buffers"].append(instance)
        buffers = sum(len(group["buffers"]) for group in groups.values())
        if buffers == 0:
            raise Failure("gate groups", "no buffer or inverter on the clock trees")

        # Shapes, in microns on a layout of 1 nm units
        # The view draws its first layer on top, so the text and the gates are made first and the macros last.
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("clock_tree")
        layer_number = iter(range(1, 10000))
        layers = []

        def new_layer(fill, frame, width=1, hollow=False):
            index = layout.layer(next(layer_number), 0)
            layers.append((index, fill, frame, width, hollow))
            return top.shapes(index)

        def box(centre_x, centre_y, size):
            return db.DBox(centre_x - size / 2, centre_y - size / 2, centre_x + size / 2, centre_y + size / 2)

        left, bottom, right, top_edge = (value / units for value in die)
        texts = new_layer(TEXT_COLOUR, TEXT_COLOUR)
        new_layer(0, 0x000000, 2, hollow=True).insert(db.DBox(left, bottom, right, top_edge))
        gate_shapes = {}
        for key, group in groups.items():
            if key[1]:
                gate_shapes[key] = new_layer(group["colour"], 0x000000, 2)
        buffer_shapes = {key: new_layer(group["colour"], group["colour"]) for key, group in groups.items()}
        macro_shapes = new_layer(MACRO_FILL, MACRO_FRAME)

        for name, master, x, y, orientation in macros:
            width, height = masters[master]["size"]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            macro_shapes.insert(db.DBox(x / units, y / units, x / units + width, y / units + height))
        for key, group in groups.items():
            for instance in group["buffers"]:
                buffer_shapes[key].insert(box(*centres[instance], BUFFER_SIZE))
            if key[1]:
                gate_shapes[key].insert(box(*centres[key[1]], GATE_SIZE))

        # Legend beside the die, two columns
        generator = db.TextGenerator.default_generator()
        text_height = 3.2
        magnification = text_height / 0.7

        def write(text, x, y):
            region = generator.text(text, layout.dbu, magnification)
            texts.insert(region.moved(round(x / layout.dbu), round(y / layout.dbu)))
            return region.bbox().width() * layout.dbu

        height = top_edge - bottom
        entries = sorted(groups, key=lambda key: (key[1] != "", arguments.clocks.index(key[0]) if not key[1] else 0,
                                                  natural(groups[key]["label"])))
        rows = math.ceil(len(entries) / 2)
        pitch = min(8.0, (height - 18) / rows)
        legend_left = right + 10
        titles = ["CLOCK TREE BY GATE GROUP", f"{buffers} BUFFERS, {len(gates)} GATES",
                  "BUFFERS OF EACH GROUP AFTER ITS NAME"]
        for line, title in enumerate(titles):
            write(title, legend_left, top_edge - text_height * (1 + 1.5 * line))
        column_width = 0.0
        for index, key in enumerate(entries):
            group = groups[key]
            column, row = divmod(index, rows)
            x = legend_left + column * (column_width + 6)
            y = top_edge - 18 - (row + 0.5) * pitch
            shapes = gate_shapes[key] if key[1] else buffer_shapes[key]
            shapes.insert(box(x + GATE_SIZE / 2, y + text_height / 2, GATE_SIZE if key[1] else text_height))
            width = write(f"{group['label']}  {len(group['buffers'])}", x + GATE_SIZE + 2, y)
            if column == 0:
                column_width = max(column_width, GATE_SIZE + 2 + width)
        extent = top.dbbox().enlarged(4, 4)

        # Drawing
        view = lay.LayoutView()
        view.show_layout(layout, False)
        view.clear_layers()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        for index, fill, frame, width, hollow in layers:
            properties = lay.LayerPropertiesNode()
            properties.source_layer_index = index
            properties.source_cellview = 0
            properties.fill_color = fill
            properties.frame_color = frame
            properties.width = width
            properties.dither_pattern = 1 if hollow else 0
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        picture_height = round(arguments.width * extent.height() / extent.width())
        arguments.picture.parent.mkdir(parents=True, exist_ok=True)
        drawn = arguments.picture.with_name(arguments.picture.stem + ".new.png")
        drawn.unlink(missing_ok=True)
        view.save_image_with_options(str(drawn), arguments.width, picture_height, 0, 2, 0, extent, False)
        if not drawn.is_file() or drawn.stat().st_size == 0:
            raise Failure("picture", f"no picture written to {drawn}")
        drawn.replace(arguments.picture)
    except Failure as error:
        print(f"FAIL {error.item}: {error}")
        print("FAIL clock_picture: nothing drawn")
        return 1
    except (OSError, KeyError, ValueError, IndexError, TypeError) as error:
        print(f"FAIL clock_picture: could not run: {error!r}")
        return 1

    counts = ", ".join(f"{len(groups[(clock, '')]['buffers'])} ungated on {clock}" for clock in arguments.clocks)
    print(f"PASS clock_picture: {buffers} buffers and inverters ({counts}) below {len(gates)} gates, {len(macros)}"
          f" macros, {arguments.width}x{picture_height} pixels in {arguments.picture}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
