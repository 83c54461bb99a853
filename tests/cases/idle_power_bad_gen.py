#!/usr/bin/env python3
"""Writes the parasitics and dumps of the idle power cases from idle_power_bad.v, next to it."""

import re
from pathlib import Path

HERE = Path(__file__).resolve().parent
CYCLES = 20
CORE_LOW, CORE_HIGH = 425, 426
FABRIC_HALF = 1250
START = 1000
OUTPUTS = {"Y", "QN", "GCLK", "L", "H", "rd_out"}

# Netlist
text = (HERE / "idle_power_bad.v").read_text()
ports = {}
for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:0\])?\s*([^;]+);", text, re.M):
    for name in names.split(","):
        ports[name.strip()] = (direction, int(width[1:].split(":")[0]) + 1 if width else 1)
wires = {}
for width, name in re.findall(r"^\s*wire\s*(\[\d+:0\])?\s*(\S+);", text, re.M):
    wires[name] = int(width[1:].split(":")[0]) + 1 if width else 1
instances = []
for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
    if master in ("module", "input", "output", "wire"):
        continue
    pins = re.findall(r"\.(\w+)\((.*?)\)(?=\s*,\s*\.|\s*$)", body.strip(), re.S)
    instances.append((master, name.lstrip("\\"), [(pin, connection.strip()) for pin, connection in pins]))


def bits(connection):
    """Net bits of a connection, most significant first."""
    if connection.startswith("{"):
        return [part.strip() for part in connection[1:-1].split(",")]
    width = ports.get(connection, (None, wires.get(connection, 1)))[1]
    if width > 1:
        return [f"{connection}[{index}]" for index in range(width - 1, -1, -1)]
    return [connection]


nets = {}
for name, (direction, width) in ports.items():
    for bit in bits(name):
        nets.setdefault(bit, []).append(("P", bit, "I" if direction == "input" else "O"))
for master, name, pins in instances:
    for pin, connection in pins:
        net_bits = bits(connection)
        for index, bit in enumerate(net_bits):
            pin_name = pin if len(net_bits) == 1 else f"{pin}[{len(net_bits) - 1 - index}]"
            nets.setdefault(bit, []).append(("I", f"{name}:{pin_name}", "O" if pin in OUTPUTS else "I"))


def escaped(name):
    instance, _, pin = name.partition(":")
    return re.sub(r"([.\[\]$])", r"\\\1", instance) + ":" + pin


def spef(design, net_list):
    lines = [
        '*SPEF "ieee 1481-1999"', f'*DESIGN "{design}"', '*DATE ""', '*VENDOR ""', '*PROGRAM "idle_power_bad_gen.py"', '*VERSION ""',
        '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []",
        "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*PORTS",
    ]
    lines += [f"{bit} {kind}" for bit, connections in net_list for side, bit_name, kind in connections
              if side == "P" and bit_name == bit]
    for net, connections in net_list:
        node = f"{net}:1"
        lines += ["", f"*D_NET {net} 0.0005", "*CONN"]
        for side, name, kind in connections:
            lines.append(f"*{side} {name if side == 'P' else escaped(name)} {kind}")
        lines += ["*CAP", f"1 {node} 0.0005", "*RES"]
        for index, (side, name, kind) in enumerate(connections, 1):
            lines.append(f"{index} {name if side == 'P' else escaped(name)} {node} 10")
        lines.append("*END")
    return "\n".join(lines) + "\n"


def driven_and_loaded(connections):
    drives = any((side == "P" and kind == "I") or (side == "I" and kind == "O") for side, _, kind in connections)
    return drives and len(connections) > 1


# Parasitics of the unit, and of a counter for the parasitics case
own = [(net, connections) for net, connections in sorted(nets.items()) if driven_and_loaded(connections)]
(HERE / "idle_power_bad.spef").write_text(spef("seu", own))
counter = [
    ("clk", [("P", "clk", "I"), ("I", "count_reg_0_:CLK", "I"), ("I", "count_reg_1_:CLK", "I")]),
    ("count[0]", [("I", "count_reg_0_:QN", "O"), ("P", "count[0]", "O"), ("I", "count_reg_1_:D", "I")]),
    ("count[1]", [("I", "count_reg_1_:QN", "O"), ("P", "count[1]", "O"), ("I", "count_reg_0_:D", "I")]),
]
(HERE / "idle_power_bad_other.spef").write_text(spef("counter", counter))


# Dumps
def codes():
    index = 0
    while True:
        value, code = index, ""
        while True:
            code += chr(33 + value % 94)
            value //= 94
            if value == 0:
                break
        yield code
        index += 1


def waves(core_running):
    """Change times of the core and fabric clocks in the window, each a list of (time, value)."""
    end = START + CYCLES * (CORE_LOW + CORE_HIGH)
    core, fabric = [], []
    if core_running:
        time = START + CORE_LOW // 2 + 1
        while time < end:
            core.append((time, "1"))
            if time + CORE_HIGH < end:
                core.append((time + CORE_HIGH, "0"))
            time += CORE_LOW + CORE_HIGH
    time = START + 500
    while time < end:
        fabric.append((time, "1"))
        if time + FABRIC_HALF < end:
            fabric.append((time + FABRIC_HALF, "0"))
        time += 2 * FABRIC_HALF
    return core, fabric, end


def dump(scopes, changes, end):
    """A dump of the given scopes and variables, every value 0 at the start and then as the changes give."""
    lines = ["$date generated $end", "$version idle_power_bad_gen.py $end", "$timescale 1 ps $end"]
    depth = []
    for path, variables in scopes:
        common = 0
        while common < min(len(depth), len(path)) and depth[common] == path[common]:
            common += 1
        while len(depth) > common:
            lines.append("$upscope $end")
            depth.pop()
        for part in path[common:]:
            lines.append(f"$scope module {part} $end")
            depth.append(part)
        for name, width, code in variables:
            suffix = f" [{width - 1}:0]" if width > 1 else ""
            lines.append(f"$var wire {width} {code} {name}{suffix} $end")
    lines += ["$upscope $end"] * len(depth)
    lines += ["$enddefinitions $end", f"#{START}", "$dumpvars"]
    widths = {code: width for _, variables in scopes for _, width, code in variables}
    for code, width in widths.items():
        lines.append(f"b0 {code}" if width > 1 else f"0{code}")
    lines.append("$end")
    events = sorted((time, code, value) for code, wave in changes.items() for time, value in wave)
    current = None
    for time, code, value in events:
        if time != current:
            lines.append(f"#{time}")
            current = time
        lines.append(f"{value}{code}")
    if current != end:
        lines.append(f"#{end}")
    return "\n".join(lines) + "\n"


def unit_dump(core_running):
    make_code = codes()
    net_codes = {}
    top = []
    vectors = [(name, width) for name, (direction, width) in ports.items()] + list(wires.items())
    for name, width in vectors:
        code = next(make_code)
        top.append((name, width, code))
        net_codes[name] = code
    marker = next(make_code)
    scopes = [(["seu_idle_tb"], [("window_end", 1, marker)]), (["seu_idle_tb", "dut"], top)]
    for master, name, pins in instances:
        variables = []
        for pin, connection in pins:
            # A pin on a whole vector or a scalar net shares its code, as a simulator's dump does.
            width = len(bits(connection))
            code = net_codes[connection] if connection in net_codes else next(make_code)
            variables.append((pin, width, code))
        scopes.append((["seu_idle_tb", "dut", name], variables))
    core, fabric, end = waves(core_running)
    changes = {marker: [(end, "1")]}
    for net in ("core_clk", "clknet_0_core_clk", "clknet_leaf_0_core_clk", "clknet_leaf_1_core_clk"):
        changes[net_codes[net]] = core
    for net in ("ahb_hclk", "clknet_0_ahb_hclk"):
        changes[net_codes[net]] = fabric
    return dump(scopes, changes, end)


def foreign_dump():
    make_code = codes()
    clk, rst, count = next(make_code), next(make_code), next(make_code)
    register_outputs = [next(make_code) for _ in range(4)]
    scopes = [(["seu_idle_tb", "dut"], [("clk", 1, clk), ("rst", 1, rst), ("count", 4, count)])]
    for bit in range(4):
        variables = [("CLK", 1, clk), ("QN", 1, register_outputs[bit])]
        scopes.append((["seu_idle_tb", "dut", f"count_reg_{bit}_"], variables))
    core, fabric, end = waves(True)
    return dump(scopes, {clk: core, register_outputs[0]: fabric}, end)


# 20 idle cycles with the control clock gated off, the same with core_clk stopped, and a counter dumped from
# the same bench
(HERE / "idle_power_bad.vcd").write_text(unit_dump(True))
(HERE / "idle_power_bad_noclock.vcd").write_text(unit_dump(False))
(HERE / "idle_power_bad_foreign.vcd").write_text(foreign_dump())
