#!/usr/bin/env python3
"""Metal-only patch from the base netlist and the revised synthesis.

derive_patch.py BASE.v REVISED.v CHANGED.txt BASE.def PATCH.tcl LIBERTY...

Every register's next state is simulated in both netlists over the same random states of the
registers, macro outputs and ports, and those that differ go to CHANGED.txt. Where they differ, the base must hold one value (the new value is
then the base's with a term cleared or set), and that term must be a net of the base, or the AND of
two of its nets. The patch takes the nearest free spares for the gates, and it is simulated again
against the revised netlist before it is written.
"""

import gzip
import random
import re
import sys
from collections import defaultdict

PATTERNS = 65536
MASK = (1 << PATTERNS) - 1
SEED = 1


def block_end(text, start):
    """Index just past the brace that closes the block opened before start."""
    depth = 1
    position = start
    while depth:
        brace = text.find("{", position)
        close = text.find("}", position)
        if brace != -1 and brace < close:
            depth += 1
            position = brace + 1
        else:
            depth -= 1
            position = close + 1
    return position


def read_liberty(paths):
    """Cell name to (inputs, outputs with their functions, sequential)."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            body = text[match.end():block_end(text, match.end())]
            sequential = re.search(r"\n\s*(ff|latch|clock_gating_integrated_cell|statetable)\b", body) is not None
            inputs, outputs = [], {}
            for pin in re.finditer(r"\n\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                head = body[pin.end():block_end(body, pin.end())]
                head = re.sub(r"\n\s*\w+\s*\([^)]*\)\s*\{.*", "", head, flags=re.S)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", head)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", head)
                if direction and direction.group(1) == "input":
                    inputs.append(pin.group(1))
                elif direction and direction.group(1) == "output":
                    outputs[pin.group(1)] = function.group(1) if function else None
            cells.setdefault(match.group(1), (inputs, outputs, sequential))
    return cells


def python_function(text):
    """A Liberty function as a Python expression over integers used as bit vectors."""
    tokens = re.findall(r"\w+|[!()*&+|^']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def advance():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = advance()
        if token == "!":
            return f"(MASK ^ {primary()})"
        if token == "(":
            inner = disjunction()
            if advance() != ")":
                raise ValueError(text)
            result = f"({inner})"
        elif token in ("0", "1"):
            result = "MASK" if token == "1" else "0"
        else:
            result = token
        while peek() == "'":
            advance()
            result = f"(MASK ^ {result})"
        return result

    def conjunction():
        terms = [primary()]
        while peek() is not None and peek() not in (")", "+", "|", "^"):
            if peek() in ("*", "&"):
                advance()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            advance()
            terms.append(conjunction())
        return " ^ ".join(f"({term})" for term in terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            advance()
            terms.append(exclusive())
        return " | ".join(f"({term})" for term in terms)

    expression = disjunction()
    if position != len(tokens):
        raise ValueError(f"unparsed Liberty function: {text}")
    return compile(expression, "liberty", "eval")


def split_connection(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",")]
    return [text]


def read_netlist(path):
    """Instances (name to master and pin to nets), aliases from assign, and the input ports."""
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text.split(";", 1)[1]
    inputs = []
    for match in re.finditer(r"\binput\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body):
        for name in match.group(3).split(","):
            name = name.strip()
            if match.group(1) is None:
                inputs.append(name)
            else:
                high, low = int(match.group(1)), int(match.group(2))
                inputs.extend(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
    aliases = {}
    for match in re.finditer(r"\bassign\s+(\\\S+|\S+)\s*=\s*(\\\S+|[^;\s]+)\s*;", body):
        aliases[match.group(1)] = match.group(2)
    instances = {}
    statement = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*", re.S)
    for text_of_statement in body.split(";"):
        match = statement.fullmatch(text_of_statement)
        if match is None:
            continue
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "assign", "module", "inout"):
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|(?:\\\S+)|[^()\s]*)\s*\)", pins):
            if pin.group(2):
                connections[pin.group(1)] = split_connection(pin.group(2))
        instances[name.lstrip("\\")] = (master, connections)
    return instances, aliases, inputs


class Netlist:
    def __init__(self, path, cells):
        self.instances, self.aliases, self.inputs = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.functions = {}
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, nets in pins.items():
                if pin in cell[1]:
                    for bit, net in enumerate(nets):
                        self.driver[self.net(net)] = (name, pin, bit)
        self.values = {}

    def net(self, name):
        name = name.strip()
        while name in self.aliases:
            name = self.aliases[name].strip()
        return name

    def free_value(self, key, bus, bit=0):
        """The same random bits for a register, macro pin or port in both netlists. An input bus
        is 0 in a quarter of the patterns and below 64 in another quarter, so that the decodes of
        low addresses are seen."""
        value = random.Random(f"{SEED}:{key}").getrandbits(PATTERNS)
        if bus is None:
            return value
        if bus not in BUS_MASKS:
            first = random.Random(f"{SEED}:bus:{bus}:0").getrandbits(PATTERNS)
            second = random.Random(f"{SEED}:bus:{bus}:1").getrandbits(PATTERNS)
            low = [random.Random(f"{SEED}:bus:{bus}:low{index}").getrandbits(PATTERNS) for index in range(6)]
            BUS_MASKS[bus] = (~first & ~second & MASK, first & ~second & MASK, low)
        zero, small, low = BUS_MASKS[bus]
        value &= ~(zero | small) & MASK
        if bit < len(low):
            value |= low[bit] & small
        return value

    def value(self, net):
        net = self.net(net)
        if net in self.values:
            return self.values[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                match = re.fullmatch(r"(\w+)\[(\d+)\]", current)
                bus, bit = (match.group(1), int(match.group(2))) if match else (None, 0)
                self.values[current] = self.free_value(f"port:{current}", bus, bit)
                stack.pop()
                continue
            name, pin, bit = source
            master, pins = self.instances[name]
            inputs, outputs, sequential = self.cells[master]
            if sequential or outputs[pin] is None:
                self.values[current] = self.free_value(f"state:{name}:{pin}:{bit}", None)
                stack.pop()
                continue
            missing = [self.net(pins[p][0]) for p in inputs if p in pins and self.net(pins[p][0]) not in self.values
                       and self.net(pins[p][0]) not in ("1'b0", "1'b1")]
            if missing:
                stack.extend(missing)
                continue
            scope = {"MASK": MASK}
            for p in inputs:
                scope[p] = self.value(pins[p][0]) if p in pins else 0
            function = FUNCTIONS.setdefault(outputs[pin], python_function(outputs[pin]))
            self.values[current] = eval(function, scope) & MASK
            stack.pop()
        return self.values[net]

    def loads(self, net):
        net = self.net(net)
        return [(name, pin) for name, (master, pins) in self.instances.items()
                for pin, nets in pins.items() if pin not in self.cells.get(master, ([], {}, False))[1]
                and any(self.net(item) == net for item in nets)]

    def logic_input(self, register):
        """The net ahead of the buffers and delay cells that feed a register's D pin alone, and the
        pin that the patch's output takes: the first of those buffers' input, or D itself."""
        sink = (register, "D")
        net = self.net(self.instances[register][1]["D"][0])
        while True:
            source = self.driver.get(net)
            if source is None:
                return net, sink
            master, pins = self.instances[source[0]]
            inputs, outputs, sequential = self.cells[master]
            if sequential or inputs != ["A"] or outputs.get(source[1]) != "A" or len(self.loads(net)) != 1:
                return net, sink
            sink = (source[0], "A")
            net = self.net(pins["A"][0])

    def cone(self, net, limit=20000):
        """Nets in the combinational fan-in of a net."""
        seen, stack = set(), [self.net(net)]
        while stack and len(seen) < limit:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = self.driver.get(current)
            if source is None:
                continue
            master, pins = self.instances[source[0]]
            inputs, outputs, sequential = self.cells[master]
            if sequential:
                continue
            stack.extend(self.net(pins[p][0]) for p in inputs if p in pins)
        return seen


BUS_MASKS = {}
FUNCTIONS = {}


def read_def_spares(path):
    """Spare instances with their places, and the register places."""
    with open(path) as stream:
        text = stream.read()
    components = text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
        places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return places


def read_def_top_layers(path):
    """Net name to the highest metal layer number of its routed wire."""
    with open(path) as stream:
        text = stream.read()
    section = text.split("\nNETS", 1)[1].split("\nEND NETS", 1)[0]
    layers = {}
    for block in section.split(";"):
        words = block.split()
        if len(words) < 2 or words[0] != "-":
            continue
        numbers = [int(layer) for layer in re.findall(r"(?:ROUTED|NEW)\s+M(\d+)", block)]
        layers[words[1]] = max(numbers, default=0)
    return layers


def main():
    base_path, revised_path, changed_path, def_path, patch_path, *liberty = sys.argv[1:]
    cells = read_liberty(liberty)
    base = Netlist(base_path, cells)
    revised = Netlist(revised_path, cells)
    places = read_def_spares(def_path)

    # registers of both netlists whose next state differs
    changed = []
    for name in sorted(base.instances):
        if name not in revised.instances:
            continue
        master = base.instances[name][0]
        if master not in cells or not cells[master][2] or "D" not in base.instances[name][1]:
            continue
        if "D" not in revised.instances[name][1]:
            sys.exit(f"FAIL register {name} has no D pin in the revised netlist")
        if base.value(base.instances[name][1]["D"][0]) != revised.value(revised.instances[name][1]["D"][0]):
            changed.append(name)
    if not changed:
        sys.exit("FAIL no register's next state differs between the netlists")
    with open(changed_path, "w") as stream:
        stream.write("# Generated by eco/derive_patch.py: registers whose next state differs\n")
        stream.writelines(f"{name}\n" for name in changed)

    spares = defaultdict(list)
    for name, (master, x, y) in places.items():
        match = re.fullmatch(r"spare_(\w+?)_(inv|buf|nand2|nor2|aoi21|oai21|aoi22|oai22|xor2|flop|tiehi)_(\d+)", name)
        if match:
            spares[match.group(2)].append((name, x, y))

    used = set()
    connections = []
    rewired = []
    notes = []

    def take(kind, x, y):
        free = [spare for spare in spares[kind] if spare[0] not in used]
        if not free:
            sys.exit(f"FAIL no free spare {kind} left")
        best = min(free, key=lambda spare: (abs(spare[1] - x) + abs(spare[2] - y), spare[0]))
        used.add(best[0])
        return best[0]

    # candidate nets: those that feed the registers of the changed registers' units
    units = {register.split(".")[0] for register in changed}
    cones = set()
    for name, (master, pins) in base.instances.items():
        if name.split(".")[0] in units and master in cells and cells[master][2] and "D" in pins:
            cones |= base.cone(pins["D"][0])

    # An existing net that the patch joins keeps its wire, and the router joins the new pin where
    # that wire runs, so nets on low layers are preferred.
    top_layer = read_def_top_layers(def_path)

    for register in changed:
        if register not in base.instances or register not in revised.instances:
            sys.exit(f"FAIL register {register} is not in both netlists")
        base_d, sink = base.logic_input(register)
        old = base.value(base_d)
        new = revised.value(revised.instances[register][1]["D"][0])
        delta = old ^ new
        if not delta:
            sys.exit(f"FAIL {register}: the next states agree over {PATTERNS} patterns")
        if delta & old == delta:
            shape = "clear"
        elif delta & ~old & MASK == delta:
            shape = "set"
        else:
            sys.exit(f"FAIL {register}: the new next state is neither the old one with a term cleared nor set")

        # the term: a net of the base, or the AND of two nets, in the cones of the changed registers
        candidates = sorted(net for net in cones if net != base_d)
        signatures = {net: base.value(net) for net in candidates}
        single = sorted((net for net in candidates if signatures[net] == delta),
                        key=lambda net: (top_layer.get(net, 0), net))
        pair = None
        if not single:
            covering = [net for net in candidates if signatures[net] & delta == delta and signatures[net] != MASK]
            pairs = [(first, second) for index, first in enumerate(covering) for second in covering[index + 1:]
                     if signatures[first] & signatures[second] == delta]
            if pairs:
                pair = min(pairs, key=lambda item: (max(top_layer.get(net, 0) for net in item),
                                                    sum(top_layer.get(net, 0) for net in item), item))
            else:
                sys.exit(f"FAIL {register}: no net or pair of nets of the base gives the changed term")

        x, y = places[register][1], places[register][2]
        label = re.sub(r"\W+", "_", register.split("$")[0]).strip("_")
        inverted, combined = f"eco_{label}_old_n", f"eco_{label}_next"
        if single:
            term = single[0]
            gate = take("nor2", x, y)
            inverter = take("inv", x, y)
            if shape == "clear":
                # D & !term = NOR2(!D, term)
                connections += [(inverter, "A", base_d), (inverter, "Y", inverted),
                                (gate, "A", inverted), (gate, "B", term), (gate, "Y", combined)]
            else:
                # D | term = !NOR2(D, term)
                connections += [(gate, "A", base_d), (gate, "B", term), (gate, "Y", inverted),
                                (inverter, "A", inverted), (inverter, "Y", combined)]
            formula = f"{term}"
        else:
            gate = take("aoi21", x, y)
            inverter = take("inv", x, y)
            if shape == "clear":
                # D & !(a & b) = AOI21(a, b, !D)
                connections += [(inverter, "A", base_d), (inverter, "Y", inverted),
                                (gate, "A1", pair[0]), (gate, "A2", pair[1]), (gate, "B", inverted),
                                (gate, "Y", combined)]
            else:
                # D | (a & b) = !AOI21(a, b, D)
                connections += [(gate, "A1", pair[0]), (gate, "A2", pair[1]), (gate, "B", base_d),
                                (gate, "Y", inverted), (inverter, "A", inverted), (inverter, "Y", combined)]
            formula = f"{pair[0]} & {pair[1]}"
        connections.append((sink[0], sink[1], combined))
        rewired.append(sink[0])

        # the patched next state against the revised netlist
        term_value = signatures[single[0]] if single else signatures[pair[0]] & signatures[pair[1]]
        patched = old & ~term_value & MASK if shape == "clear" else old | term_value
        if patched != new:
            sys.exit(f"FAIL {register}: the patch does not give the revised next state")
        notes.append(f"{register}: {shape} ({formula}), which differs in {bin(delta).count('1')} "
                     f"of {PATTERNS} patterns")

    with open(patch_path, "w") as stream:
        stream.write("# Generated by eco/derive_patch.py from the base netlist and the revised synthesis\n")
        for note in notes:
            stream.write(f"# {note}\n")
        stream.write("set eco_rewired {\n")
        for instance in rewired:
            stream.write(f"  {{{instance}}}\n")
        stream.write("}\n")
        stream.write("# highest metal layer of each existing net that the patch joins\n")
        stream.write("set eco_net_layers {\n")
        for net in sorted({net for _, _, net in connections if net in top_layer}):
            stream.write(f"  {{{net}}} {top_layer[net]}\n")
        stream.write("}\n")
        stream.write("set eco_connections {\n")
        for instance, pin, net in connections:
            stream.write(f"  {{{{{instance}}} {pin} {{{net}}}}}\n")
        stream.write("}\n")
    for note in notes:
        print(note)
    print(f"{len(connections)} connections on {len(used)} spares: {', '.join(sorted(used))}")


if __name__ == "__main__":
    main()
