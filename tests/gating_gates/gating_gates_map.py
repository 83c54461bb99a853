#!/usr/bin/env python3
"""Clock gate groups of a routed netlist, traced from its clock tree and beside the RTL's registers.

The netlist's one module names the RTL top (seu, or seu16, which holds seu as u_seu with its own lane count).

usage: gating_gates_map.py NETLIST RTL_DIR CELL_MODELS... OUT_DIR
"""

import os
import re
import sys

ROUTED_TOP = "seu_routed"
FREE_CLOCKS = ("core_clk", "ahb_hclk")


class MapError(Exception):
    pass


# Netlist

NETLIST_TOKEN = re.compile(
    r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{},;.:=])|(\S))")


def netlist_tokens(text):
    position = 0
    line = 1
    end = len(text)
    while position < end:
        match = NETLIST_TOKEN.match(text, position)
        if not match:
            break
        line += text.count("\n", position, match.start(match.lastindex))
        if match.group(6):
            raise MapError(f"netlist line {line}: unexpected character {match.group(6)!r}")
        yield match.group(match.lastindex), line
        position = match.end()


def net_key(tokens):
    """One net of a pin or assign: a name, an escaped name or a bit of a bus, else None."""
    if len(tokens) == 1 and not tokens[0][0].isdigit():
        return tokens[0]
    if len(tokens) == 4 and tokens[1] == "[" and tokens[2].isdigit() and tokens[3] == "]":
        return f"{tokens[0]}[{tokens[2]}]"
    return None


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    statements = []
    current = []
    for token, line in netlist_tokens(re.sub(r"//[^\n]*", "", text)):
        current.append((token, line))
        if token == ";" or token == "endmodule":
            statements.append(current)
            current = []
    if any(token for token, _ in current):
        raise MapError(f"netlist ends inside a statement at line {current[0][1]}")

    modules = []
    ports = {}
    instances = []
    aliases = {}
    for statement in statements:
        words = [token for token, _ in statement]
        line = statement[0][1]
        head = words[0]
        if head == "module":
            modules.append(words[1])
        elif head == "endmodule":
            continue
        elif head in ("input", "output", "inout"):
            names = [word for word in words[1:-1] if word not in "[]:," and not word.isdigit()]
            for name in names:
                ports[name] = head
        elif head == "wire":
            continue
        elif head == "assign":
            if "=" not in words:
                raise MapError(f"netlist line {line}: cannot read the assign")
            split = words.index("=")
            target = net_key(words[1:split])
            source = net_key(words[split + 1:-1])
            if target is None:
                raise MapError(f"netlist line {line}: cannot read the assign")
            aliases[target] = source
        elif len(words) >= 4 and words[2] == "(" and words[-2] == ")":
            pins = {}
            body = words[3:-2]
            index = 0
            while index < len(body):
                if body[index] == ",":
                    index += 1
                    continue
                if body[index] != "." or body[index + 2] != "(":
                    raise MapError(f"netlist line {line}: cannot read the pins of {words[1]}")
                depth = 0
                stop = index + 2
                while True:
                    if body[stop] == "(":
                        depth += 1
                    elif body[stop] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    stop += 1
                pins[body[index + 1]] = body[index + 3:stop]
                index = stop + 1
            instances.append((head, words[1], pins, line))
        else:
            raise MapError(f"netlist line {line}: cannot read the statement starting {' '.join(words[:4])}")
    if len(modules) != 1:
        raise MapError(f"the netlist holds the modules {modules}, want one flat top")
    return modules[0], text, ports, instances, aliases


def read_cell_outputs(paths):
    outputs = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.replace(",", " ").replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "module":
                    name = words[1].split("(")[0]
                    outputs[name] = set()
                elif words[0] == "output" and name is not None:
                    outputs[name].update(word for word in words[1:] if not word.startswith("["))
                elif words[0] == "endmodule":
                    name = None
    return outputs


def plain(name):
    return name[1:] if name.startswith("\\") else name


def trace_netlist(ports, instances, aliases, cell_outputs):
    drivers = {}
    for cell, name, pins, line in instances:
        outputs = cell_outputs.get(cell)
        if outputs is None:
            continue
        for pin in outputs & pins.keys():
            key = net_key(pins[pin])
            if key is not None:
                drivers.setdefault(key, []).append((cell, name, pins, pin))

    def source_of(net, what):
        """The ICG instance or free clock port that drives net through buffers, with the buffer count."""
        buffers = 0
        inverted = False
        for _ in range(256):
            if net in ports:
                if ports[net] != "input" or net not in FREE_CLOCKS:
                    raise MapError(f"{what}: its clock comes from the port {net}")
                if inverted:
                    raise MapError(f"{what}: its clock is inverted on the way from {net}")
                return ("port", net), buffers
            if net in aliases:
                if aliases[net] is None:
                    raise MapError(f"{what}: its clock net {net} is assigned from an expression")
                net = aliases[net]
                continue
            found = drivers.get(net, [])
            if len(found) != 1:
                raise MapError(f"{what}: its clock net {net} has {len(found)} drivers")
            cell, name, pins, pin = found[0]
            if re.match(r"ICGx", cell) and pin == "GCLK":
                if inverted:
                    raise MapError(f"{what}: its clock is inverted below {plain(name)}")
                return ("gate", plain(name)), buffers
            if re.match(r"(BUFx|HB\dx)", cell) and pin == "Y":
                net = net_key(pins.get("A", []))
            elif re.match(r"(INVx|CKINVDCx)", cell) and pin == "Y":
                net = net_key(pins.get("A", []))
                inverted = not inverted
            else:
                raise MapError(f"{what}: its clock net {net} is driven by {plain(name)} ({cell}), not a buffer "
                               "or clock gate")
            if net is None:
                raise MapError(f"{what}: the input of {plain(name)} is not one net")
            buffers += 1
        raise MapError(f"{what}: its clock does not reach a gate or port within 256 cells")

    gates = {}
    flops = []
    for cell, name, pins, line in instances:
        if re.match(r"ICGx", cell):
            clock = net_key(pins.get("CLK", []))
            if clock is None:
                raise MapError(f"netlist line {line}: the clock gate {plain(name)} has no CLK net")
            source, _ = source_of(clock, f"clock gate {plain(name)}")
            if source != ("port", "core_clk"):
                raise MapError(f"clock gate {plain(name)} is clocked from {source[1]}, not core_clk")
            gates[plain(name)] = name
        elif re.match(r"(DFFL|DHL|DLL)", cell):
            raise MapError(f"netlist line {line}: {plain(name)} is a {cell}, which the testbench does not watch")
        elif re.match(r"(DFF|SDF)", cell):
            clock = net_key(pins.get("CLK", []))
            if clock is None:
                raise MapError(f"netlist line {line}: the flop {plain(name)} has no CLK net")
            source, buffers = source_of(clock, f"flop {plain(name)}")
            flops.append((name, source, buffers))
    return gates, flops


# RTL

RTL_TOKEN = re.compile(
    r"\s*(?:([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|'[01xXzZ]|\d[\d_]*)"
    r"|(<=|>=|==|!=|===|!==|&&|\|\||<<|>>|\+:|-:|::|\+\+|--|\.\*|[-+*/%<>!~&|^?:;,.()\[\]{}#@=$'\"`])|(\S))")

def rtl_tokens(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r'"(?:[^"\\]|\\.)*"', '""', text)
    tokens = []
    position = 0
    while True:
        match = RTL_TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        if match.group(4):
            raise MapError(f"{path}: unexpected character {match.group(4)!r}")
        tokens.append(match.group(match.lastindex))
        position = match.end()
    if text[position:].strip():
        raise MapError(f"{path}: cannot read past {text[position:position + 40]!r}")
    return tokens


def closing(tokens, start, opening, closing_word):
    depth = 0
    for index in range(start, len(tokens)):
        if tokens[index] == opening:
            depth += 1
        elif tokens[index] == closing_word:
            depth -= 1
            if depth == 0:
                return index
    raise MapError(f"no {closing_word} for {opening}")


def split_top(tokens, separator=","):
    parts = []
    current = []
    depth = 0
    for token in tokens:
        if token in "([{":
            depth += 1
        elif token in ")]}":
            depth -= 1
        if token == separator and depth == 0:
            parts.append(current)
            current = []
        else:
            current.append(token)
    if current:
        parts.append(current)
    return parts


class Scope:
    def __init__(self, name, kind, genvar=None, bounds=None):
        self.name = name
        self.kind = kind
        self.genvar = genvar
        self.bounds = bounds
        self.children = {}
        self.instances = {}
        self.assigns = {}
        self.registers = {}
        self.parameters = {}
        self.parameter_items = []
        self.bound_items = None


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.parameters = {}
        self.parameter_items = []
        self.body = Scope(name, "module")


def clog2(value):
    return (value - 1).bit_length()


def evaluate(tokens, names):
    words = []
    tokens = list(tokens)
    while "$" in tokens:
        at = tokens.index("$")
        if tokens[at + 1] != "clog2":
            raise MapError(f"cannot evaluate {' '.join(tokens)}")
        tokens[at:at + 2] = ["clog2"]
    for token in tokens:
        if token == "clog2":
            words.append("clog2")
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            if token not in names:
                raise MapError(f"unknown name {token} in {' '.join(tokens)}")
            words.append(str(names[token]))
        elif re.fullmatch(r"\d[\d_]*", token):
            words.append(token.replace("_", ""))
        elif token in ("+", "-", "*", "/", "%", "(", ")", "<<", ">>"):
            words.append("//" if token == "/" else token)
        else:
            raise MapError(f"cannot evaluate {' '.join(tokens)}")
    return int(eval(" ".join(words), {"__builtins__": {}, "clog2": clog2}))


def bind_parameters(items, names):
    """Names with the values of parameter items in order; an item that cannot be evaluated is left out."""
    names = dict(names)
    for name, tokens in items:
        if name in names:
            continue
        try:
            names[name] = evaluate(tokens, names)
        except MapError:
            pass
    return names


def instance_parameters(module, overrides, names):
    """Parameters of an instance of module, with its overrides evaluated where it is instantiated."""
    given = {}
    for name, tokens in (overrides or {}).items():
        try:
            given[name] = evaluate(tokens, names)
        except MapError:
            pass
    return bind_parameters(module.body.parameter_items, bind_parameters(module.parameter_items, given))


def loop_bounds(scope, names):
    if scope.bound_items is None:
        return scope.bounds
    first, operator, last = scope.bound_items
    try:
        return evaluate(first, names), evaluate(last, names) - (1 if operator == "<" else 0)
    except MapError:
        return None


def parse_module(tokens, start, path):
    module = Module(tokens[start + 1])
    index = start + 2
    while tokens[index] == "import":
        index = tokens.index(";", index) + 1
    if tokens[index] == "#":
        stop = closing(tokens, index + 1, "(", ")")
        for item in split_top(tokens[index + 2:stop]):
            if "=" in item:
                split = item.index("=")
                module.parameter_items.append((item[split - 1], item[split + 1:]))
                try:
                    module.parameters[item[split - 1]] = evaluate(item[split + 1:], module.parameters)
                except MapError:
                    pass
        index = stop + 1
    stop = closing(tokens, index, "(", ")")
    direction = None
    for item in split_top(tokens[index + 1:stop]):
        if item and item[0] in ("input", "output", "inout"):
            direction = item[0]
        names = [token for position, token in enumerate(item)
                 if re.fullmatch(r"[A-Za-z_]\w*", token) and item[:position].count("[") == item[:position].count("]")]
        if names and direction == "input":
            module.inputs.add(names[-1])
    index = tokens.index(";", stop) + 1
    end = parse_items(tokens, index, module.body, module, path)
    if tokens[end] != "endmodule":
        raise MapError(f"{path}: module {module.name} does not end where expected")
    return module, end + 1


def parse_items(tokens, index, scope, module, path):
    """Module items up to the end of scope; returns the index of its closing word."""
    while index < len(tokens):
        word = tokens[index]
        if word in ("endmodule",) or (word == "end" and scope.kind != "module"):
            return index
        if word in ("generate", "endgenerate"):
            index += 1
        elif word == "for":
            stop = closing(tokens, index + 1, "(", ")")
            header = split_top(tokens[index + 2:stop], ";")
            if len(header) != 3 or header[0][0] != "genvar" or tokens[stop + 1] != "begin" or tokens[stop + 2] != ":":
                raise MapError(f"{path}: a generate loop of {module.name} is not 'for (genvar ...) begin : name'")
            genvar = header[0][1]
            names = dict(module.parameters, **scope.parameters)
            condition = header[1]
            if condition[0] != genvar or condition[1] not in ("<", "<="):
                raise MapError(f"{path}: cannot read the loop bound {' '.join(condition)}")
            # Bounds that hang on a parameter of the instance stay open; only the top's loops are counted.
            try:
                bounds = (evaluate(header[0][3:], names),
                          evaluate(condition[2:], names) - (1 if condition[1] == "<" else 0))
            except MapError:
                bounds = None
            child = Scope(tokens[stop + 3], "loop", genvar, bounds)
            child.bound_items = (header[0][3:], condition[1], condition[2:])
            child.parameters = dict(scope.parameters)
            scope.children[child.name] = child
            end = parse_items(tokens, stop + 4, child, module, path)
            index = end + 1
        elif word in ("if", "else"):
            if word == "else":
                index += 1
                if tokens[index] == "if":
                    continue
                stop = index - 1
            else:
                stop = closing(tokens, index + 1, "(", ")")
            if tokens[stop + 1] != "begin":
                raise MapError(f"{path}: a generate branch of {module.name} has no begin")
            if tokens[stop + 2] == ":":
                child = Scope(tokens[stop + 3], "branch")
                child.parameters = dict(scope.parameters)
                scope.children[child.name] = child
                body = stop + 4
            else:
                raise MapError(f"{path}: a generate branch of {module.name} has no name")
            end = parse_items(tokens, body, child, module, path)
            index = end + 1
        elif word in ("always_ff", "always", "always_comb", "always_latch", "initial", "final"):
            index = parse_process(tokens, index, scope, module, path)
        elif word in ("function", "task"):
            index = tokens.index("end" + word, index) + 1
        elif word == "assign":
            stop = tokens.index(";", index)
            statement = tokens[index + 1:stop]
            split = statement.index("=")
            target = statement[:split]
            if re.fullmatch(r"[A-Za-z_]\w*", target[0]):
                scope.assigns.setdefault(target[0], []).append((target[1:], statement[split + 1:]))
            index = stop + 1
        elif word in ("localparam", "parameter"):
            stop = tokens.index(";", index)
            statement = tokens[index:stop]
            if "=" in statement:
                split = statement.index("=")
                scope.parameter_items.append((statement[split - 1], statement[split + 1:]))
                try:
                    scope.parameters[statement[split - 1]] = evaluate(
                        statement[split + 1:], dict(module.parameters, **scope.parameters))
                except MapError:
                    pass
            index = stop + 1
        elif (re.fullmatch(r"[A-Za-z_]\w*", word) and index + 2 < len(tokens)
              and (tokens[index + 1] == "#" or (re.fullmatch(r"[A-Za-z_]\w*", tokens[index + 1])
                                                and tokens[index + 2] == "("))):
            position = index + 1
            overrides = {}
            if tokens[position] == "#":
                stop = closing(tokens, position + 1, "(", ")")
                for item in split_top(tokens[position + 2:stop]):
                    if len(item) >= 4 and item[0] == "." and item[2] == "(" and item[-1] == ")":
                        overrides[item[1]] = item[3:-1]
                position = stop + 1
            name = tokens[position]
            stop = closing(tokens, position + 1, "(", ")")
            connections = {}
            for item in split_top(tokens[position + 2:stop]):
                if len(item) >= 3 and item[0] == "." and item[2] == "(" and item[-1] == ")":
                    connections[item[1]] = item[3:-1]
                else:
                    connections = None
                    break
            scope.instances[name] = (word, connections, overrides)
            index = tokens.index(";", stop) + 1
        else:
            depth = 0
            while True:
                token = tokens[index]
                if token in "([{":
                    depth += 1
                elif token in ")]}":
                    depth -= 1
                elif token == ";" and depth == 0:
                    break
                index += 1
            index += 1
    raise MapError(f"{path}: {module.name} ends early")


def parse_process(tokens, index, scope, module, path):
    word = tokens[index]
    position = index + 1
    clock = None
    if tokens[position] == "@":
        stop = closing(tokens, position + 1, "(", ")")
        events = tokens[position + 2:stop]
        position = stop + 1
        if word == "always_ff":
            if events[0] != "posedge" or "or" in events or "," in events:
                raise MapError(f"{path}: an always_ff of {module.name} has events {' '.join(events)}")
            clock = events[1:]
    if tokens[position] == "begin":
        stop = position
        depth = 0
        while True:
            if tokens[stop] in ("begin", "fork", "case", "casez", "casex"):
                depth += 1
            elif tokens[stop] in ("end", "join", "join_any", "join_none", "endcase"):
                depth -= 1
                if depth == 0:
                    break
            stop += 1
    else:
        stop = tokens.index(";", position)
    if clock is not None:
        block = tokens[position:stop + 1]
        depth = 0
        for place, token in enumerate(block):
            if token in "([{":
                depth += 1
            elif token in ")]}":
                depth -= 1
            elif token == "<=" and depth == 0:
                start = place - 1
                while block[start] == "]":
                    inner = 1
                    start -= 1
                    while inner:
                        if block[start] == "]":
                            inner += 1
                        elif block[start] == "[":
                            inner -= 1
                        start -= 1
                register = block[start]
                if not re.fullmatch(r"[A-Za-z_]\w*", register):
                    raise MapError(f"{path}: cannot read a register of {module.name} before {' '.join(block[place:place + 4])}")
                known = scope.registers.get(register)
                if known is not None and known != clock:
                    raise MapError(f"{path}: {module.name}.{register} is written on two clocks")
                scope.registers[register] = clock
    return stop + 1


def read_rtl(folder, top):
    modules = {}
    for file_name in sorted(os.listdir(folder)):
        if not file_name.endswith(".sv"):
            continue
        path = os.path.join(folder, file_name)
        with open(path) as stream:
            tokens = rtl_tokens(stream.read(), path)
        index = 0
        while index < len(tokens):
            if tokens[index] == "module":
                module, index = parse_module(tokens, index, path)
                modules[module.name] = module
            elif tokens[index] == "package":
                index = tokens.index("endpackage", index) + 1
            else:
                index += 1
    if top not in modules:
        raise MapError(f"no module {top} in {folder}")
    return modules


def split_reference(tokens, bindings):
    """A clock reference such as lane_clk[lane] as a name and its indices."""
    if not tokens or not re.fullmatch(r"[A-Za-z_]\w*", tokens[0]):
        raise MapError(f"cannot read the clock {' '.join(tokens)}")
    indices = []
    rest = tokens[1:]
    while rest:
        if rest[0] != "[":
            raise MapError(f"cannot read the clock {' '.join(tokens)}")
        stop = rest.index("]")
        inner = rest[1:stop]
        if ":" in inner or "+:" in inner or "-:" in inner:
            raise MapError(f"the clock {' '.join(tokens)} is a part-select")
        indices.append(evaluate(inner, bindings))
        rest = rest[stop + 1:]
    return tokens[0], tuple(indices)


class Context:
    """An instance or generate scope on the way down the RTL hierarchy, with its parameter and genvar values."""

    def __init__(self, module, scopes, bindings, parent, connections, path=""):
        self.module = module
        self.scopes = scopes
        self.bindings = bindings
        self.parent = parent
        self.connections = connections
        self.path = path


def gate_module_name(modules):
    found = []
    for module in modules.values():
        for kind, _, _ in module.body.instances.values():
            if kind.startswith("ICGx"):
                found.append(module.name)
    if len(found) != 1:
        raise MapError(f"want one module that holds the kit's clock gate, found {found}")
    return found[0]


def holds(scope, kinds):
    """Whether the scope or a generate scope below it instantiates one of kinds."""
    return (any(kind in kinds for kind, _, _ in scope.instances.values())
            or any(holds(child, kinds) for child in scope.children.values()))


def rtl_gates(modules, top):
    """Every clock gate instance under the top, with the instance path and the net that it drives."""
    gate_module = gate_module_name(modules)
    cell_names = [name for name, (kind, _, _) in modules[gate_module].body.instances.items()
                  if kind.startswith("ICGx")]
    output = None
    for name, (kind, connections, _) in modules[gate_module].body.instances.items():
        if kind.startswith("ICGx"):
            output = connections["GCLK"][0]

    # Modules that hold a gate at any depth, so that a top holding the SEU one level down is walked into
    holders = {gate_module}
    while True:
        more = {module.name for module in modules.values() if module.name not in holders and holds(module.body, holders)}
        if not more:
            break
        holders |= more

    gates = {}

    def walk(scope, path, prefix, bindings):
        for name, (kind, connections, overrides) in scope.instances.items():
            if kind == gate_module:
                if connections is None or output not in connections:
                    raise MapError(f"gate {prefix}{name} has no named connection of {output}")
                net, indices = split_reference(connections[output], bindings)
                gates[(path, net, indices)] = f"{prefix}{name}"
            elif kind in holders and kind in modules:
                inner = modules[kind]
                walk(inner.body, f"{prefix}{name}.", f"{prefix}{name}.",
                     instance_parameters(inner, overrides, bindings))
        for child in scope.children.values():
            if not holds(child, holders):
                continue
            if child.kind == "loop":
                bounds = loop_bounds(child, bindings)
                if bounds is None:
                    raise MapError(f"the bounds of the generate loop {child.name} are not numbers")
                for value in range(bounds[0], bounds[1] + 1):
                    names = bind_parameters(child.parameter_items, dict(bindings, **{child.genvar: value}))
                    walk(child, path, f"{prefix}{child.name}[{value}].", names)
            else:
                raise MapError(f"a clock gate under the branch {child.name} is not supported")

    walk(modules[top].body, "", "", instance_parameters(modules[top], {}, {}))
    return gates, cell_names[0]


def resolve_clock(context, reference, gates):
    name, indices = reference
    for _ in range(64):
        for scope in reversed(context.scopes):
            if name in scope.assigns:
                targets = scope.assigns[name]
                if len(targets) != 1 or targets[0][0]:
                    raise MapError(f"the clock {name} of {context.module.name} is assigned in parts")
                inner, extra = split_reference(targets[0][1], context.bindings)
                name, indices = inner, extra + indices
                break
        else:
            if (context.path, name, indices) in gates:
                return ("gate", gates[(context.path, name, indices)])
            if context.parent is None:
                if name in context.module.inputs:
                    if name not in FREE_CLOCKS or indices:
                        raise MapError(f"a register is clocked from the top port {name}")
                    return ("port", name)
                raise MapError(f"the top net {name}{list(indices) or ''} is neither a gate output nor a clock port")
            if name not in context.module.inputs:
                raise MapError(f"the clock {name} of {context.module.name} is not an input or a simple assign")
            if context.connections is None or name not in context.connections:
                raise MapError(f"the instance of {context.module.name} has no named connection of {name}")
            inner, extra = split_reference(context.connections[name], context.parent.bindings)
            name, indices = inner, extra + indices
            context = context.parent
    raise MapError(f"the clock {name} does not resolve within 64 steps")


def rtl_group(modules, top, gates, flop_name):
    """Gate or free clock of the RTL register that a netlist flop holds, from the flop's name."""
    path = plain(flop_name).split("$")[0]
    segments = re.split(r"[./]", path)
    module = modules[top]
    context = Context(module, [module.body], instance_parameters(module, {}, {}), None, None)
    prefix = ""
    for segment in segments[:-1]:
        match = re.fullmatch(r"([A-Za-z_]\w*)((?:\[\d+\])*)", segment)
        if not match:
            raise MapError(f"flop {path}: cannot read the name part {segment}")
        name = match.group(1)
        indices = [int(value) for value in re.findall(r"\d+", match.group(2))]
        scope = context.scopes[-1]
        if name in scope.children:
            child = scope.children[name]
            bindings = dict(context.bindings)
            if child.kind == "loop":
                bounds = loop_bounds(child, context.bindings)
                if len(indices) != 1 or (bounds and not bounds[0] <= indices[0] <= bounds[1]):
                    raise MapError(f"flop {path}: {segment} is outside its generate loop")
                bindings[child.genvar] = indices[0]
            bindings = bind_parameters(child.parameter_items, bindings)
            context = Context(context.module, context.scopes + [child], bindings, context.parent,
                              context.connections, context.path)
        elif name in scope.instances and not indices:
            kind, connections, overrides = scope.instances[name]
            if kind not in modules:
                raise MapError(f"flop {path}: {name} is an instance of {kind}, which the RTL does not define")
            inner = modules[kind]
            context = Context(inner, [inner.body], instance_parameters(inner, overrides, context.bindings), context,
                              connections, f"{prefix}{name}.")
        else:
            raise MapError(f"flop {path}: no scope or instance {segment} in {context.module.name}")
        prefix = f"{prefix}{segment}."
    register = re.sub(r"\[\d+\]", "", segments[-1])
    clock = context.scopes[-1].registers.get(register)
    if clock is None:
        raise MapError(f"flop {path}: {context.module.name} has no register {register} in an always_ff")
    return resolve_clock(context, split_reference(clock, context.bindings), gates)


# Output

def sv_name(name):
    return name if name.startswith("\\") else "\\" + name


def write_outputs(out_dir, netlist_path, top, text, gate_names, gate_cell, flops, rtl_groups):
    routed, count = re.subn(rf"^(\s*)module\s+{top}\b", rf"\1module {ROUTED_TOP}", text, count=1, flags=re.M)
    if count != 1:
        raise MapError("cannot rename the netlist's module")
    with open(os.path.join(out_dir, "routed.v"), "w") as stream:
        stream.write(routed)

    groups = list(gate_names) + list(FREE_CLOCKS)
    index_of = {("gate", name): number for number, name in enumerate(gate_names)}
    index_of.update({("port", name): len(gate_names) + number for number, name in enumerate(FREE_CLOCKS)})
    order = sorted(range(len(flops)), key=lambda f: (index_of[flops[f][1]], plain(flops[f][0])))

    lines = [f"// Clock gate groups of {netlist_path}, written by gating_gates_map.py", ""]
    lines.append(f"localparam int GATES = {len(gate_names)};")
    lines.append(f"localparam int FLOPS = {len(flops)};")
    lines.append("localparam int CORE_FREE = GATES;")
    lines.append("localparam int AHB_FREE = GATES + 1;")
    lines.append("localparam int GROUPS = GATES + 2;")
    lines.append("localparam string GROUP_NAME [GROUPS] = '{")
    lines.append(",\n".join(f'  "{name}"' for name in groups))
    lines.append("};")
    for label, values in (("FLOP_GROUP", [index_of[flops[f][1]] for f in order]),
                          ("FLOP_RTL_GROUP", [index_of[rtl_groups[f]] for f in order])):
        lines.append(f"localparam int {label} [FLOPS] = '{{")
        rows = [", ".join(str(value) for value in values[start:start + 32]) for start in range(0, len(values), 32)]
        lines.append(",\n".join("  " + row for row in rows))
        lines.append("};")
    lines.append("localparam string FLOP_NAME [FLOPS] = '{")
    lines.append(",\n".join(f'  "{plain(flops[f][0])}"' for f in order))
    lines.append("};")
    lines.append("")
    lines.append("// Gate enables of the RTL and of the netlist")
    lines.append("logic [GATES-1:0] rtl_enable;")
    lines.append("logic [GATES-1:0] routed_enable;")
    for number, name in enumerate(gate_names):
        lines.append(f"assign rtl_enable[{number}] = rtl.{name}.{gate_cell}.ENA;")
        lines.append(f"assign routed_enable[{number}] = dut.{sv_name(name + '.' + gate_cell)} .ENA;")
    lines.append("")
    lines.append("// Flop clock pins")
    for position, f in enumerate(order):
        lines.append(f"always @(posedge dut.{sv_name(flops[f][0])} .CLK) flop_edge({position});")
    with open(os.path.join(out_dir, "gating_gates_groups.svh"), "w") as stream:
        stream.write("\n".join(lines) + "\n")

    table = [f"{'group':<28} {'flops':>6} {'buffers':>12}  mismatches with the RTL"]
    for number, name in enumerate(groups):
        members = [f for f in range(len(flops)) if index_of[flops[f][1]] == number]
        depths = sorted({flops[f][2] for f in members})
        depth_text = f"{depths[0]}-{depths[-1]}" if depths else "-"
        wrong = sum(1 for f in members if rtl_groups[f] != flops[f][1])
        table.append(f"{name:<28} {len(members):>6} {depth_text:>12}  {wrong}")
    with open(os.path.join(out_dir, "groups.txt"), "w") as stream:
        stream.write("\n".join(table) + "\n")


def main():
    if len(sys.argv) < 5:
        print("usage: gating_gates_map.py NETLIST RTL_DIR CELL_MODELS... OUT_DIR", file=sys.stderr)
        return 1
    netlist_path, rtl_dir = sys.argv[1], sys.argv[2]
    cell_paths, out_dir = sys.argv[3:-1], sys.argv[-1]
    try:
        top, text, ports, instances, aliases = read_netlist(netlist_path)
        cell_outputs = read_cell_outputs(cell_paths)
        netlist_gates, flops = trace_netlist(ports, instances, aliases, cell_outputs)
        modules = read_rtl(rtl_dir, top)
        gates, gate_cell = rtl_gates(modules, top)

        # Netlist gates by name
        gate_names = sorted(gates.values(), key=lambda name: [int(part) if part.isdigit() else part
                                                              for part in re.split(r"(\d+)", name)])
        expected = {f"{name}.{gate_cell}" for name in gate_names}
        missing = sorted(expected - netlist_gates.keys())
        extra = sorted(netlist_gates.keys() - expected)
        if missing or extra:
            raise MapError(f"clock gates not matched by name: RTL only {missing[:5]}, netlist only {extra[:5]}")
        flops = [(name, ("gate", source[1][:-len(gate_cell) - 1]) if source[0] == "gate" else source, buffers)
                 for name, source, buffers in flops]
        rtl_groups = [rtl_group(modules, top, gates, name) for name, _, _ in flops]
        if not flops:
            raise MapError("the netlist has no flops")
        os.makedirs(out_dir, exist_ok=True)
        write_outputs(out_dir, netlist_path, top, text, gate_names, gate_cell, flops, rtl_groups)
    except (MapError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"gating_gates_map: {error}", file=sys.stderr)
        return 1
    wrong = sum(1 for f, flop in enumerate(flops) if rtl_groups[f] != flop[1])
    print(f"gating_gates_map: {len(gate_names)} clock gates, {len(flops)} flops traced, "
          f"{wrong} on another group than the RTL's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
