#!/usr/bin/env python3
"""Scan chains of a routed netlist, cell models and slice stand-ins for the shift simulation"""

import argparse
import json
import re
import sys
from pathlib import Path

FLAVOURS = ("L", "SL")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DLL|DHL)")
# A flop's output changes this long after its clock edge (ns). The clock
# network has no delay in the models, so this keeps every capture ahead of
# the data that the same edge launches.
CLOCK_TO_OUTPUT = "0.05"

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|\S")


class ChainError(Exception):
    pass


# Verilog reading
def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def read_reference(items, position):
    """One net reference: a name, a bit of a bus, a constant or a concatenation.
    Gives a list of bit names, most significant first, and the next position."""
    token = items[position]
    if token == "{":
        bits = []
        position += 1
        while items[position] != "}":
            if items[position] == ",":
                position += 1
                continue
            more, position = read_reference(items, position)
            bits.extend(more)
        return bits, position + 1
    if re.match(r"\d+'", token):
        width = int(token.split("'")[0])
        return [f"const:{token}"] * width, position + 1
    name = name_of(token)
    position += 1
    if position < len(items) and items[position] == "[":
        index = items[position + 1]
        if items[position + 2] == ":":
            high, low = int(index), int(items[position + 3])
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position + 5
        return [f"{name}[{index}]"], position + 3
    return [name], position


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # port: (direction, width or None)
        self.port_order = []
        self.instances = []    # (cell, name, {pin: [bits, msb first]})
        self.assigns = []      # (target bits, source bits)


def read_netlist(path):
    """Modules of a flat netlist as written by the layout tool."""
    items = tokens(Path(path).read_text())
    modules = {}
    position = 0
    while position < len(items):
        if items[position] != "module":
            position += 1
            continue
        module = Module(name_of(items[position + 1]))
        position += 2
        while items[position] != ";":
            if items[position] not in "(),":
                module.port_order.append(name_of(items[position]))
            position += 1
        position += 1
        while items[position] != "endmodule":
            keyword = items[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if items[position] == "[":
                    width = (int(items[position + 1]), int(items[position + 3]))
                    position += 5
                while items[position] != ";":
                    if items[position] != ",":
                        if keyword != "wire":
                            module.ports[name_of(items[position])] = (keyword, width)
                    position += 1
                position += 1
            elif keyword == "assign":
                target, position = read_reference(items, position + 1)
                source, position = read_reference(items, position + 1)
                module.assigns.append((target, source))
                position += 1
            else:
                cell = name_of(keyword)
                instance = name_of(items[position + 1])
                position += 3
                pins = {}
                while items[position] != ")":
                    if items[position] == ".":
                        pin = name_of(items[position + 1])
                        position += 3
                        if items[position] == ")":
                            pins[pin] = []
                        else:
                            pins[pin], position = read_reference(items, position)
                        position += 1
                    else:
                        position += 1
                position += 2
                module.instances.append((cell, instance, pins))
        modules[module.name] = module
        position += 1
    return modules


def read_directions(paths):
    """Output pins of each cell and model, from their Verilog."""
    outputs = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;)]*)", match.group(2)):
                words = re.sub(r"\[[^\]]*\]", " ", declaration.group(1))
                words = re.sub(r"\b(logic|wire|reg)\b", " ", words)
                for part in re.split(r"[,\s]+", words):
                    if re.match(r"^[A-Za-z_]\w*$", part):
                        names.add(part)
            outputs[match.group(1)] = names
    return outputs


# Chain tracing
def bus_bits(pins, pin):
    """The bits of a pin, least significant first, whether the netlist writes
    the pin as a bus or as escaped single bits."""
    if pin in pins:
        return list(reversed(pins[pin]))
    bits = []
    index = 0
    while f"{pin}[{index}]" in pins:
        bits.extend(pins[f"{pin}[{index}]"])
        index += 1
    return bits


def trace(netlist_path, model_paths, top, blocks):
    """Each chain of the top module, traced back from its output port."""
    modules = read_netlist(netlist_path)
    if top not in modules:
        raise ChainError(f"no module {top} in {netlist_path}")
    module = modules[top]
    outputs = read_directions(model_paths)
    for block in blocks.values():
        outputs[block["module"]] = block["outputs"]

    drivers = {}
    for cell, name, pins in module.instances:
        if cell not in outputs:
            raise ChainError(f"no model of cell {cell} ({name})")
        for pin, bits in pins.items():
            base = pin.split("[")[0]
            if base not in outputs[cell]:
                continue
            if pin != base or len(bits) == 1:
                drivers[bits[0]] = (cell, name, pins, pin)
                continue
            for index, bit in enumerate(reversed(bits)):
                drivers[bit] = (cell, name, pins, f"{pin}[{index}]")
    for target, source in module.assigns:
        for target_bit, source_bit in zip(target, source):
            drivers[target_bit] = ("assign", "assign", {"A": [source_bit]}, "Y")

    # A gate that holds a chain low outside shift passes it while scan_en is
    # high: an AND2 with one input on scan_en, directly or through buffers.
    def from_enable(bit):
        while bit != "scan_en":
            if bit not in drivers:
                return False
            cell, _, pins, _ = drivers[bit]
            if not (cell == "assign" or re.match(r"^(BUF|HB)", cell)):
                return False
            bit = pins["A"][0]
        return True

    def gated_by_enable(pins):
        return len(pins.get("A", [])) == 1 and len(pins.get("B", [])) == 1 and \
            (from_enable(pins["A"][0]) != from_enable(pins["B"][0]))

    scan_flops = {name for cell, name, pins in module.instances if cell.startswith("SDFH")}
    width = module.ports["scan_out"][1]
    count = abs(width[0] - width[1]) + 1
    chains = []
    on_chains = set()
    for chain in range(count):
        bit = f"scan_out[{chain}]"
        length = 0
        inversions = 0
        latches = 0
        flops = []
        seen = set()
        while bit != f"scan_in[{chain}]":
            if bit in seen:
                raise ChainError(f"chain {chain} loops at {bit}")
            seen.add(bit)
            if bit.startswith("scan_in["):
                raise ChainError(f"chain {chain} begins at {bit}")
            if bit not in drivers:
                raise ChainError(f"chain {chain} is cut: nothing drives {bit}")
            cell, name, pins, pin = drivers[bit]
            if cell == "assign" or re.match(r"^(BUF|HB)", cell):
                bit = pins["A"][0]
            elif re.match(r"^(INV|CKINV)", cell):
                inversions += 1
                bit = pins["A"][0]
            elif re.match(r"^AND2", cell) and gated_by_enable(pins):
                bit = pins["A"][0] if from_enable(pins["B"][0]) else pins["B"][0]
            elif cell.startswith("SDFH") and pin == "QN":
                length += 1
                inversions += 1
                flops.append(name)
                bit = pins["SI"][0] if pins.get("SI") else f"open:{name}"
            elif re.match(r"^(DLL|DHL)", cell) and pin == "Q":
                latches += 1
                bit = pins["D"][0] if pins.get("D") else f"open:{name}"
            elif cell in blocks and pin.startswith("scan_out["):
                inner = int(pin[len("scan_out["):-1])
                block_chain = blocks[cell]["chains"][inner]
                length += block_chain["length"]
                inversions += block_chain["inversions"]
                flops.append(f"{name}:{inner}")
                bit = bus_bits(pins, "scan_in")[inner]
            else:
                raise ChainError(f"chain {chain} passes through {name} ({cell} pin {pin})")
        on_chains.update(flops)
        chains.append({"chain": chain, "length": length, "inversions": inversions,
                       "latches": latches, "flops": list(reversed(flops))})

    missing = scan_flops - on_chains
    if missing:
        raise ChainError(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    return module, chains


# Cell models
def delayed_inputs(match):
    """The timing checks drive a cell's delayed inputs. Without them, each one
    follows its pin."""
    indent = match.group(1)
    names = [name.strip() for name in match.group(2).split(",")]
    lines = [f"{indent}wire {', '.join(names)};"]
    lines.extend(f"{indent}assign {name} = {name[len('delayed_'):]};" for name in names)
    return "\n".join(lines) + "\n"


def cell_models(folder, gate_model, output):
    """The kit's behavioural models for the L and SL cells, with timing checks
    taken out and a small clock-to-output delay on the sequential cells. Every
    clock gate of the kit, whatever its size, behaves as the project's own
    model of the gate."""
    gate = re.search(r"\bmodule\s+(\w+)", Path(gate_model).read_text())
    if not gate:
        raise ChainError(f"no module in {gate_model}")
    gate = gate.group(1)
    primitives = {}
    modules = []
    for path in sorted(Path(folder).glob("asap7sc7p5t_*.v")) + [Path(folder) / "empty.v"]:
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            modules.append((match.group(1), match.group(0)))

    lines = [f"// Generated by tests/scan/chains.py from the kit's models in {folder}",
             "`timescale 1ns/1ps"]
    lines.extend(primitives.values())
    for base, body in modules:
        if base.startswith("ICG"):
            for flavour in FLAVOURS:
                name = f"{base}_ASAP7_75t_{flavour}"
                if name != gate:
                    lines.append(f"module {name} (output GCLK, input ENA, input SE, input CLK);\n"
                                 f"  {gate} u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                                 "endmodule")
            continue
        body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body, flags=re.S)
        body = re.sub(r"^(\s*)wire\s+(delayed_[^;]*);\n", delayed_inputs, body, count=1, flags=re.M)
        if SEQUENTIAL.match(base):
            body = re.sub(r"^(\s*)buf \((QN?),", rf"\1buf #({CLOCK_TO_OUTPUT}) (\2,", body, flags=re.M)
        for flavour in FLAVOURS:
            lines.append(body.replace(f"{base}_ASAP7_75t_R", f"{base}_ASAP7_75t_{flavour}", 1))
    Path(output).write_text("\n".join(lines) + "\n")


# Slice stand-in
def stand_in(module, chains, pin_style, output):
    """A module of the slice's name and ports whose scan chains are shift
    registers of the slice's traced lengths and parities."""
    lines = [f"// Generated by tests/scan/chains.py: scan stand-in of {module.name}",
             "`timescale 1ns/1ps", f"module {module.name} ("]
    declarations = []
    for port in module.port_order:
        direction, width = module.ports[port]
        if width is None:
            declarations.append(f"  {direction} logic {port}")
        elif pin_style == "bits":
            high, low = max(width), min(width)
            for bit in range(high, low - 1, -1):
                declarations.append(f"  {direction} logic \\{port}[{bit}] ")
        else:
            declarations.append(f"  {direction} logic [{width[0]}:{width[1]}] {port}")
    lines.append(",\n".join(declarations))
    lines.append(");")

    def pin(port, bit):
        return f"\\{port}[{bit}] " if pin_style == "bits" else f"{port}[{bit}]"

    for port in module.port_order:
        direction, width = module.ports[port]
        if direction != "output" or port == "scan_out":
            continue
        if width is None:
            lines.append(f"  assign {port} = 1'b0;")
        elif pin_style == "bits":
            for bit in range(min(width), max(width) + 1):
                lines.append(f"  assign {pin(port, bit)} = 1'b0;")
        else:
            lines.append(f"  assign {port} = '0;")
    for chain in chains:
        length = chain["length"]
        stages = f"chain_{chain['chain']}"
        inversion = "~" if chain["inversions"] % 2 else ""
        lines.append(f"  logic [{length - 1}:0] {stages};")
        lines.append("  always @(posedge clk) begin")
        lines.append(f"    if (scan_en) {stages} <= #{CLOCK_TO_OUTPUT} "
                     f"{{{stages}[{max(length - 2, 0)}:0], {pin('scan_in', chain['chain'])}}};")
        lines.append("  end")
        lines.append(f"  assign {pin('scan_out', chain['chain'])} = {inversion}{stages}[{length - 1}];")
    lines.append("endmodule")
    Path(output).write_text("\n".join(lines) + "\n")


# Broken copies
def break_netlist(netlist, chains, mode, output):
    """A copy of the netlist with one chain cut, or with the scan inputs of two
    flops of different chains swapped."""
    text = Path(netlist).read_text()

    def si_span(instance):
        escaped = re.escape(instance)
        match = re.search(rf"(\\{escaped} |\b{escaped}\b)\s*\((.*?)\);", text, re.S)
        if not match:
            raise ChainError(f"no instance {instance} in {netlist}")
        si = re.search(r"\.SI\(([^()]*)\)", match.group(2))
        start = match.start(2) + si.start(1)
        return start, start + len(si.group(1))

    first = chains[1]["flops"][len(chains[1]["flops"]) // 2]
    if mode == "cut":
        start, end = si_span(first)
        text = text[:start] + text[end:]
        print(f"scan: cut the scan input of {first}")
    else:
        second = chains[2]["flops"][len(chains[2]["flops"]) // 2]
        spans = sorted([si_span(first), si_span(second)])
        (start_a, end_a), (start_b, end_b) = spans
        net_a, net_b = text[start_a:end_a], text[start_b:end_b]
        text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
        print(f"scan: swapped the scan inputs of {first} and {second}")
    Path(output).write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    models = commands.add_parser("models", help="write the kit's cell models")
    models.add_argument("folder")
    models.add_argument("--gate", required=True, help="the project's model of the clock gate")
    models.add_argument("--out", required=True)

    traced = commands.add_parser("trace", help="trace the chains of a netlist")
    traced.add_argument("netlist")
    traced.add_argument("--top", required=True)
    traced.add_argument("--models", nargs="+", required=True)
    traced.add_argument("--block", help="chains of the slice, for its instances at the top")
    traced.add_argument("--block-netlist", help="netlist of the slice, for its stand-in")
    traced.add_argument("--out", required=True, help="folder for chains.json, the chains package and the stand-in")

    broken = commands.add_parser("break", help="write a netlist with a broken chain")
    broken.add_argument("netlist")
    broken.add_argument("--chains", required=True)
    broken.add_argument("--mode", choices=("cut", "swap"), required=True)
    broken.add_argument("--out", required=True)

    args = parser.parse_args()
    try:
        if args.command == "models":
            cell_models(args.folder, args.gate, args.out)
        elif args.command == "trace":
            run_trace(args)
        else:
            chains = json.loads(Path(args.chains).read_text())["chains"]
            break_netlist(args.netlist, chains, args.mode, args.out)
    except (ChainError, OSError, KeyError) as error:
        print(f"scan: {error}", file=sys.stderr)
        return 1
    return 0


def run_trace(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    blocks = {}
    if args.block:
        block = json.loads(Path(args.block).read_text())
        slice_module = read_netlist(args.block_netlist)[block["top"]]
        blocks[block["top"]] = {
            "module": block["top"], "chains": block["chains"],
            "outputs": {port for port, (direction, _) in slice_module.ports.items() if direction == "output"}}

    module, chains = trace(args.netlist, args.models, args.top, blocks)

    if args.block:
        # The top connects the slice's pins as buses or as single bits.
        style = "bus"
        for cell, name, pins in module.instances:
            if cell == block["top"]:
                style = "bits" if "scan_in[0]" in pins else "bus"
                break
        stand_in(slice_module, block["chains"], style, out / "standin.sv")

    record = {"top": args.top, "netlist": args.netlist, "chains": chains}
    (out / "chains.json").write_text(json.dumps(record, indent=1) + "\n")
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverts = ", ".join(str(chain["inversions"] % 2) for chain in chains)
    (out / "scan_chains.sv").write_text(
        f"// Generated by tests/scan/chains.py from {args.netlist}\n"
        "package scan_chains;\n"
        f"  localparam int COUNT = {len(chains)};\n"
        f"  localparam int LONGEST = {max(chain['length'] for chain in chains)};\n"
        f"  localparam int LENGTH [COUNT] = '{{{lengths}}};\n"
        f"  localparam bit INVERT [COUNT] = '{{{inverts}}};\n"
        "endpackage\n")
    for chain in chains:
        print(f"scan: {args.top} chain {chain['chain']}: {chain['length']} flops, "
              f"{chain['inversions']} inversions, {chain['latches']} lockup latches")


if __name__ == "__main__":
    sys.exit(main())
