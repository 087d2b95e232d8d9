#!/usr/bin/env python3
"""Build the model of one survivor for the model checker.

Each design is read and flattened on its own. The clock gates then become enables on the one
clock of the scope, the two copies are tied to one arbitrary power-up state, and a wrapper holds
the reset for the first cycles and compares every output in every cycle after it. A stuck-at
mutant whose net can be watched takes a smaller model instead: the original alone, with the check
that the net is never needed at a value other than the stuck one after the reset.
"""

import json
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
CLOCK_GATE = "ICGx1_ASAP7_75t_L"
SRAM = "fakeram_256x64"
FLOP_TYPES = ("$ff", "$dff", "$sdff", "$adff", "$aldff", "$dlatch", "$adlatch", "$sr", "$mem", "$fsm")

# survivor: scope, parameters, clock, reset, inputs held, outputs compared only with their valid
SCOPES = {
    "6h": ("nfp_hub", {"HUB": 3}, "clk", "reset_n_in", {"scan_en": 0}, {}),
    "6": ("nfp_cand_fifo", {}, "clk", "reset_n", {"scan_en": 0},
           {"head_slot": "not_empty", "head_entry": "not_empty"}),
    "8": ("nfp_ingress", {}, "clk", "reset_n", {"scan_en": 0},
          {name: "bus_valid" for name in ("bus_kind", "bus_comp", "bus_tile", "bus_slot", "bus_data")}),
    "21": ("nfp_tile", {}, "clk_core", "rst_core_n", {"scan_en": 0}, {}),
    "5": ("nfp_drain", {}, "clk", "reset_n", {"scan_en": 0}, {}),
    "96": ("nfp_cand_fifo", {}, "clk", "reset_n", {"scan_en": 0}, {}),
}

# Survivor 21 holds bit 1 of the tile's force slot at 0. The accumulator reads the slot only with
# force_add, so the mutant acts exactly as the original while force_add and that bit are never 1
# together.
WATCHES = {"21": ("u_accumulator.force_add", 0, "force_slot", 1)}

# The list manager pops a FIFO only while it is not empty (nfp_list_manager, lane_take and
# lane_pick), so the FIFO alone is checked under that rule.
ASSUMPTIONS = {"6": "!pop || gold_not_empty"}

# the specification's minimum of the core reset, in cycles
RESET_CYCLES = 24


def rtl_files(folder):
    packages = ["nfp_pkg.sv", "nfp_kernel_pkg.sv"]
    rest = sorted(p.name for p in Path(folder).glob("*.sv") if p.name not in packages)
    return [str(Path(folder) / name) for name in packages + rest]


def yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script],
                            env={"TMPDIR": "/tmp", "PATH": "/usr/local/bin:/usr/bin:/bin"})
    if result.returncode != 0:
        sys.exit(f"FAIL miter: yosys failed, see {log}")


def read_design(folder, scope, parameters, name, work):
    """One design, flattened, with clock gates and SRAMs as boxes."""
    boxes = HERE / "boxes.v"
    overrides = " ".join(f"-G {key}={value}" for key, value in parameters.items())
    script = (f"read_verilog -lib {boxes}; "
              f"read_slang --ignore-assertions --top {scope} {overrides} {' '.join(rtl_files(folder))}; "
              f"hierarchy -top {scope}; proc -norom; flatten; memory_collect; memory_map; "
              f"rename {scope} {name}; opt_clean; write_json {work / (name + '.json')}")
    yosys(script, work / f"{name}.log")
    design = json.loads((work / f"{name}.json").read_text())
    module = design["modules"][name]
    design["modules"] = {name: module}
    (work / f"{name}.json").write_text(json.dumps(design))
    memories = [cell for cell in module["cells"].values() if cell["type"].startswith("$mem")]
    if memories:
        sys.exit(f"FAIL miter: {name} holds memories, which the miter does not model")
    return module


def wrapper(ports, clock, reset, constants, qualified, assumption=None):
    """Miter wrapper: the reset held at first and released for good, outputs compared after it."""
    inputs = [(n, p) for n, p in ports.items() if p["direction"] == "input"]
    outputs = [(n, p) for n, p in ports.items() if p["direction"] == "output"]
    width = lambda p: f"[{len(p['bits']) - 1}:0] " if len(p["bits"]) > 1 else ""
    free = [(n, p) for n, p in inputs if n not in constants and n not in (clock, reset)]
    lines = ["module miter (", f"  input {clock},"]
    lines += [f"  input {width(p)}{n}," for n, p in free]
    lines += ["  output trigger", ");"]
    count_bits = RESET_CYCLES.bit_length()
    lines += [f"  reg [{count_bits - 1}:0] reset_count = 0;",
              f"  always @(posedge {clock}) if (reset_count != {RESET_CYCLES}) reset_count <= reset_count + 1;",
              f"  wire reset_held = reset_count != {RESET_CYCLES};"]
    for n, p in outputs:
        lines += [f"  wire {width(p)}gold_{n};", f"  wire {width(p)}gate_{n};"]
    for copy in ("gold", "gate"):
        connections = []
        for n, p in inputs:
            if n == clock:
                value = clock
            elif n in constants:
                value = f"{len(p['bits'])}'d{constants[n]}"
            elif n == reset:
                value = "!reset_held"
            else:
                value = n
            connections.append(f".{n}({value})")
        connections += [f".{n}({copy}_{n})" for n, p in outputs]
        lines.append(f"  {copy} u_{copy} ({', '.join(connections)});")
    differences = []
    for n, p in outputs:
        term = f"(gold_{n} != gate_{n})"
        if n in qualified:
            term = f"(gold_{qualified[n]} && {term})"
        differences.append(term)
    lines += [f"  assign trigger = !reset_held && ({' || '.join(differences)});",
              f"  always @* assert (!trigger);"]
    if assumption:
        lines.append(f"  always @* if (!reset_held) assume ({assumption});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


class Netlist:
    """The flat miter as Yosys writes it in JSON, with new bits as needed."""

    def __init__(self, module):
        self.module = module
        self.next_bit = 1 + max(b for net in module["netnames"].values() for b in net["bits"]
                                if isinstance(b, int))
        self.count = 0

    def bit(self):
        self.next_bit += 1
        return self.next_bit - 1

    def cell(self, kind, parameters, connections, directions):
        self.count += 1
        self.module["cells"][f"$miter${kind[1:]}${self.count}"] = {
            "hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
            "port_directions": directions, "connections": connections}

    def gate2(self, kind, a, b):
        y = self.bit()
        binary = lambda value: format(value, "032b")
        self.cell(kind, {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(1),
                         "B_WIDTH": binary(1), "Y_WIDTH": binary(1)},
                  {"A": [a], "B": [b], "Y": [y]}, {"A": "input", "B": "input", "Y": "output"})
        return y


def gates_to_enables(netlist, clock_bit):
    """Every flop behind clock gates takes the root clock and the gates' enables."""
    cells = netlist.module["cells"]
    gates = {name: cell for name, cell in cells.items() if cell["type"] == CLOCK_GATE}
    by_output = {cell["connections"]["GCLK"][0]: cell for cell in gates.values()}
    enables = {}

    def resolve(clock):
        if clock == clock_bit:
            return None
        if clock not in by_output:
            sys.exit(f"FAIL miter: a flop clock (bit {clock}) is neither the root clock nor a gate")
        if clock not in enables:
            gate = by_output[clock]
            own = netlist.gate2("$or", gate["connections"]["ENA"][0], gate["connections"]["SE"][0])
            parent = resolve(gate["connections"]["CLK"][0])
            enables[clock] = own if parent is None else netlist.gate2("$and", own, parent)
        return enables[clock]

    converted = 0
    for name, cell in list(cells.items()):
        if cell["type"] == CLOCK_GATE:
            continue
        if cell["type"] not in ("$dff", "$dffe"):
            if cell["type"].startswith(FLOP_TYPES):
                sys.exit(f"FAIL miter: cell {name} of type {cell['type']} is not modelled")
            continue
        clock = cell["connections"]["CLK"][0]
        enable = resolve(clock)
        if enable is None:
            continue
        if cell["type"] == "$dffe":
            if cell["parameters"]["EN_POLARITY"] != format(1, "032b"):
                sys.exit(f"FAIL miter: cell {name} has a low enable")
            enable = netlist.gate2("$and", enable, cell["connections"]["EN"][0])
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = format(1, "032b")
        cell["connections"]["CLK"] = [clock_bit]
        cell["connections"]["EN"] = [enable]
        cell["port_directions"]["EN"] = "input"
        converted += 1

    # nothing but flop clocks may read a gated clock
    gated = set(by_output)
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input" and port != "CLK" and gated & set(bits):
                sys.exit(f"FAIL miter: {name}.{port} reads a gated clock")
    for name in gates:
        del cells[name]
    return converted, len(gates)


def names_of(netlist, bit):
    if not hasattr(netlist, "bit_names"):
        netlist.bit_names = {}
        for name, net in netlist.module["netnames"].items():
            for b in net["bits"]:
                netlist.bit_names.setdefault(b, []).append(name)
    return netlist.bit_names.get(bit, [])


def couple_power_up(netlist):
    """Both copies power up in one arbitrary state: every gold flop equals its gate twin."""
    names = {}
    public_first = sorted(netlist.module["netnames"].items(), key=lambda item: item[1].get("hide_name", 0))
    for name, net in public_first:
        if name.startswith("u_gold."):
            for offset, bit in enumerate(net["bits"]):
                names.setdefault(bit, (name, offset))
    by_name = {}
    for name, net in netlist.module["netnames"].items():
        for offset, bit in enumerate(net["bits"]):
            by_name[(name, offset)] = bit
    gold_bits, gate_bits, unpaired = [], [], []
    for name, cell in netlist.module["cells"].items():
        if cell["type"] not in ("$dff", "$dffe"):
            continue
        for bit in cell["connections"]["Q"]:
            if bit not in names:
                continue
            net, offset = names[bit]
            twin = by_name.get(("u_gate." + net[len("u_gold."):], offset))
            if twin is None:
                unpaired.append(f"{net}[{offset}]")
                continue
            gold_bits.append(bit)
            gate_bits.append(twin)
    # A flop that one copy lacks (logic the mutation left unread) powers up free.
    gate_flops = sum(len(cell["connections"]["Q"]) for cell in netlist.module["cells"].values()
                     if cell["type"] in ("$dff", "$dffe")
                     and any(name.startswith("u_gate.") for name in names_of(netlist, cell["connections"]["Q"][0])))
    netlist.unpaired = len(unpaired) + gate_flops - len(gate_bits)
    width = len(gold_bits)
    binary = lambda value: format(value, "032b")
    same = netlist.bit()
    netlist.cell("$eq", {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(width),
                         "B_WIDTH": binary(width), "Y_WIDTH": binary(1)},
                 {"A": gold_bits, "B": gate_bits, "Y": [same]},
                 {"A": "input", "B": "input", "Y": "output"})
    first = netlist.bit()
    netlist.cell("$initstate", {}, {"Y": [first]}, {"Y": "output"})
    netlist.cell("$assume", {}, {"A": [same], "EN": [first]}, {"A": "input", "EN": "input"})
    return width


def share_sram(netlist):
    """An SRAM is a box: each pair sees one free read word, and their pins must agree."""
    cells = netlist.module["cells"]
    boxes = {name: cell for name, cell in cells.items() if cell["type"] == SRAM}
    replace = {}
    pins, twins = [], []
    pairs = 0
    for name, cell in boxes.items():
        if not name.startswith("u_gold."):
            continue
        twin = boxes.get("u_gate." + name[len("u_gold."):])
        if twin is None:
            sys.exit(f"FAIL miter: SRAM {name} has no twin")
        word = [netlist.bit() for _ in cell["connections"]["rd_out"]]
        netlist.module["ports"][f"sram_read_{pairs}"] = {"direction": "input", "bits": word}
        for box in (cell, twin):
            for old, new in zip(box["connections"]["rd_out"], word):
                replace[old] = new
        for port in ("addr_in", "we_in", "wd_in", "ce_in"):
            pins += cell["connections"][port]
            twins += twin["connections"][port]
        pairs += 1
    if len(boxes) != 2 * pairs:
        sys.exit("FAIL miter: unpaired SRAM boxes")
    if not pairs:
        return 0
    for name in boxes:
        del cells[name]
    for cell in cells.values():
        for port, bits in cell["connections"].items():
            cell["connections"][port] = [replace.get(b, b) for b in bits]
    for net in netlist.module["netnames"].values():
        net["bits"] = [replace.get(b, b) for b in net["bits"]]
    binary = lambda value: format(value, "032b")
    same = netlist.bit()
    netlist.cell("$eq", {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(len(pins)),
                         "B_WIDTH": binary(len(pins)), "Y_WIDTH": binary(1)},
                 {"A": pins, "B": twins, "Y": [same]}, {"A": "input", "B": "input", "Y": "output"})
    compared = netlist.bit()
    netlist.cell("$not", {"A_SIGNED": binary(0), "A_WIDTH": binary(1), "Y_WIDTH": binary(1)},
                 {"A": netlist.module["netnames"]["reset_held"]["bits"], "Y": [compared]},
                 {"A": "input", "Y": "output"})
    netlist.cell("$assert", {}, {"A": [same], "EN": [compared]}, {"A": "input", "EN": "input"})
    return pairs


def watch_model(gold, survivor, clock, reset, constants, work):
    """The original alone, checked never to have the watched nets both at 1 after the reset."""
    enable_net, enable_bit, value_net, value_bit = WATCHES[survivor]
    netlist = Netlist(gold)
    watch = netlist.gate2("$and", gold["netnames"][enable_net]["bits"][enable_bit],
                          gold["netnames"][value_net]["bits"][value_bit])
    ports = dict(gold["ports"])
    gold["ports"]["watch"] = {"direction": "output", "bits": [watch]}
    (work / "gold.json").write_text(json.dumps({"modules": {"gold": gold}}))

    text = wrapper(ports, clock, reset, constants, {})
    lines = [line for line in text.splitlines()
             if "gate" not in line and "trigger" not in line and line != "endmodule"]
    lines[lines.index(");") - 1] = lines[lines.index(");") - 1].rstrip(",")
    lines = [line.replace("gold u_gold (", "gold u_gold (.watch(watch), ") for line in lines]
    lines += ["  wire watch;", "  always @* if (!reset_held) assert (!watch);", "endmodule"]
    lines.insert(lines.index("  wire watch;"), lines.pop(lines.index("  wire watch;")))
    (work / "wrapper.v").write_text("\n".join(lines) + "\n")

    yosys(f"read_json {work / 'gold.json'}; read_verilog -lib {HERE / 'boxes.v'}; "
          f"read_verilog -formal {work / 'wrapper.v'}; hierarchy -top miter; proc; flatten; opt_clean; "
          f"write_json {work / 'flat.json'}", work / "flat.log")
    design = json.loads((work / "flat.json").read_text())
    module = design["modules"]["miter"]
    flops, gates = gates_to_enables(Netlist(module), module["ports"][clock]["bits"][0])
    design["modules"] = {"miter": module}
    (work / "miter.json").write_text(json.dumps(design))
    print(f"watch {enable_net} and {value_net}[{value_bit}] of the original: {gates} clock gates as enables "
          f"of {flops} flops in the cone, {reset} held for {RESET_CYCLES} cycles, held {constants}")


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in SCOPES:
        sys.exit("usage: miter.py SURVIVOR GOLD_RTL MUTANT_RTL WORK")
    survivor, gold_rtl, gate_rtl, work = sys.argv[1], sys.argv[2], sys.argv[3], Path(sys.argv[4])
    scope, parameters, clock, reset, constants, qualified = SCOPES[survivor]
    work.mkdir(parents=True, exist_ok=True)

    gold = read_design(gold_rtl, scope, parameters, "gold", work)
    if survivor in WATCHES:
        watch_model(gold, survivor, clock, reset, constants, work)
        return
    read_design(gate_rtl, scope, parameters, "gate", work)
    (work / "wrapper.v").write_text(wrapper(gold["ports"], clock, reset, constants, qualified,
                                               ASSUMPTIONS.get(survivor)))

    yosys(f"read_json {work / 'gold.json'} {work / 'gate.json'}; read_verilog -lib {HERE / 'boxes.v'}; "
          f"read_verilog -formal {work / 'wrapper.v'}; hierarchy -top miter; proc; flatten; opt_clean; "
          f"write_json {work / 'flat.json'}", work / "flat.log")
    design = json.loads((work / "flat.json").read_text())
    module = design["modules"]["miter"]
    netlist = Netlist(module)
    clock_bit = module["ports"][clock]["bits"][0]
    flops, gates = gates_to_enables(netlist, clock_bit)
    coupled = couple_power_up(netlist)
    sram = share_sram(netlist)
    design["modules"] = {"miter": module}
    (work / "miter.json").write_text(json.dumps(design))
    print(f"miter {scope}: {gates} clock gates as enables of {flops} flops, {coupled} flop bits coupled "
          f"at power-up and {netlist.unpaired} free, {sram} SRAM pairs share read data, {reset} held for {RESET_CYCLES} cycles, "
          f"held {constants}, compared with their valid {sorted(qualified)}")


if __name__ == "__main__":
    main()
