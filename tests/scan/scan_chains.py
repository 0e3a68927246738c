#!/usr/bin/env python3
"""Trace the scan chains of a gate netlist and write the shift simulation's inputs."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
RESET_PORTS = {"rst_n", "hresetn", "clk_rst_n"}
TESTBENCH_PORTS = {"scan_clk", "test_mode", "scan_en", "scan_in", "scan_out"}


class ChainFault(Exception):
    pass


# NETLIST READER
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}            # name: (msb, lsb)
        self.instances = {}         # name: (cell, {pin: [bit nets]})
        self.assigns = {}           # bit net: bit net

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def read_expression(tokens, position, module):
    """Bit nets of one connection, most significant first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            more, position = read_expression(tokens, position, module)
            bits += more
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if token == ")":
        return [], position
    if re.match(r"\d+'", token):
        width, value = token.split("'")
        digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
        return [f"1'b{bit}" for bit in digits.zfill(int(width))[-int(width):]], position + 1
    if tokens[position + 1] == "[":
        msb = int(tokens[position + 2])
        if tokens[position + 3] == ":":
            lsb = int(tokens[position + 4])
            step = -1 if msb >= lsb else 1
            return [f"{token}[{index}]" for index in range(msb, lsb + step, step)], position + 6
        return [f"{token}[{msb}]"], position + 4
    return module.bits(token), position + 1


def read_netlist(path, modules):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    tokens = TOKEN.findall(text)
    position = 0
    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            end = tokens.index(";", position)
            module.ports = [word for word in tokens[position + 2:end] if word not in "(),"]
            position = end + 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            words = tokens[position + 1:end]
            width = None
            if words and words[0] == "[":
                width = (int(words[1]), int(words[3]))
                words = words[5:]
            for name in (word for word in words if word != ","):
                if width:
                    module.widths[name] = width
                if token != "wire":
                    module.directions[name] = token
            position = end + 1
        elif token == "assign":
            target, position = read_expression(tokens, position + 1, module)
            source, position = read_expression(tokens, position + 1, module)
            module.assigns.update(zip(target, source))
            position += 1
        elif module is not None:
            cell, name = token, tokens[position + 1]
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = tokens[position + 1]
                bits, position = read_expression(tokens, position + 3, module)
                pins[pin] = bits
                position += 1
            module.instances[name] = (cell, pins)
            position += 2
        else:
            position += 1


def read_cell_outputs(paths):
    """Output pins of every cell model, by cell name without its Vt flavour."""
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
        tokens = TOKEN.findall(text)
        name = None
        for position, token in enumerate(tokens):
            if token == "module":
                name = FLAVOUR.sub("", tokens[position + 1])
                outputs.setdefault(name, set())
            elif token == "output" and name:
                for word in tokens[position + 1:]:
                    if word in ("input", "output", "inout", ";", ")"):
                        break
                    if re.match(r"[A-Za-z_]\w*$", word) and word not in ("reg", "logic", "wire"):
                        outputs[name].add(word)
    return outputs


# CHAIN TRACING
def connection(name, pins, pin, index=0):
    bits = pins.get(pin, [])
    if len(bits) <= index:
        raise ChainFault(f"pin {pin} of {name} is open")
    return bits[index]


class Tracer:
    def __init__(self, modules, cell_outputs):
        self.modules = modules
        self.cell_outputs = cell_outputs
        self.drivers = {}
        self.traced = {}

    def pin_is_output(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].directions.get(pin) == "output"
        family = FLAVOUR.sub("", cell)
        if family not in self.cell_outputs:
            raise ChainFault(f"no model for cell {cell}")
        return pin in self.cell_outputs[family]

    def driver_map(self, module):
        if module.name not in self.drivers:
            drivers = {}
            for name, (cell, pins) in module.instances.items():
                for pin, bits in pins.items():
                    if bits and self.pin_is_output(cell, pin):
                        for index, bit in enumerate(bits):
                            drivers[bit] = (name, pin, index)
            self.drivers[module.name] = drivers
        return self.drivers[module.name]

    def trace(self, module, net):
        """Walk back from a net to an input port, listing every element met."""
        drivers = self.driver_map(module)
        elements = []
        seen = set()
        while True:
            while net in module.assigns:
                net = module.assigns[net]
            if net.startswith("1'b"):
                raise ChainFault(f"tied to {net} after {len(elements)} elements")
            port = net.split("[")[0]
            if module.directions.get(port) == "input" and net in module.bits(port):
                return net, elements
            if net not in drivers:
                raise ChainFault(f"net {net} has no driver, after {len(elements)} elements")
            name, pin, index = drivers[net]
            if name in seen:
                raise ChainFault(f"loop at {name}")
            seen.add(name)
            cell, pins = module.instances[name]
            family = FLAVOUR.sub("", cell)
            if cell in self.modules:
                inner_port = self.modules[cell].bits(pin)[index]
                start, inner = self.chain(self.modules[cell], inner_port)
                elements.append(("block", name, inner_port, start, inner))
                port = start.split("[")[0]
                net = connection(name, pins, port, self.modules[cell].bits(port).index(start))
            elif SCAN_FLOP.match(family) and pin == "QN":
                elements.append(("flop", name))
                net = connection(name, pins, "SI")
            elif BUFFER.match(family):
                elements.append(("buffer", name))
                net = connection(name, pins, "A")
            elif INVERTER.match(family):
                elements.append(("inverter", name))
                net = connection(name, pins, "A")
            else:
                raise ChainFault(f"reaches {name} ({cell} pin {pin}) after {len(elements)} elements")

    def chain(self, module, output_bit):
        key = (module.name, output_bit)
        if key not in self.traced:
            self.traced[key] = self.trace(module, output_bit)
        return self.traced[key]


def count(elements):
    """Flops and inversions of a traced chain, blocks included."""
    flops = inversions = 0
    for element in elements:
        if element[0] == "block":
            inner_flops, inner_inversions = count(element[4])
            flops += inner_flops
            inversions += inner_inversions
        elif element[0] == "flop":
            flops += 1
            inversions += 1
        elif element[0] == "inverter":
            inversions += 1
    return flops, inversions


# TESTBENCH INPUTS
def instance_text(module, chains):
    lines = [f"localparam int CHAINS = {chains};", "logic [CHAINS-1:0] scan_in;", "wire [CHAINS-1:0] scan_out;", "",
             f"{module.name} dut ("]
    connections = []
    for port in module.ports:
        if port in TESTBENCH_PORTS:
            connections.append(f"  .{port}({port})")
        elif port in RESET_PORTS:
            connections.append(f"  .{port}(reset_n)")
        elif module.directions[port] == "input":
            connections.append(f"  .{port}('0)")
        else:
            connections.append(f"  .{port}()")
    lines.append(",\n".join(connections))
    lines.append(");")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then its blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="cell models, for pin directions")
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--listing", help="every chain element in order")
    args = parser.parse_args()

    modules = {}
    for path in args.netlist:
        read_netlist(path, modules)
    if args.top not in modules:
        print(f"FAIL no module {args.top} in {args.netlist[0]}")
        return 1
    top = modules[args.top]
    tracer = Tracer(modules, read_cell_outputs(args.cells))
    blocks = sorted(name for name, (cell, _) in top.instances.items() if cell in modules)

    chains = len(top.bits("scan_out")) if "scan_out" in top.directions else 0
    if chains == 0 or "scan_in" not in top.directions or len(top.bits("scan_in")) != chains:
        print(f"FAIL {args.top} has {chains} scan outputs and no matching scan inputs")
        return 1

    # EVERY CHAIN FROM ITS OUTPUT BACK
    faults = []
    lengths = {}
    owners = defaultdict(list)
    block_chains = defaultdict(set)
    listing = []
    for chain in range(chains):
        output = f"scan_out[{chain}]"
        try:
            start, elements = tracer.chain(top, output)
        except ChainFault as fault:
            faults.append(f"chain {chain} broken: {output} {fault}")
            continue
        if start != f"scan_in[{chain}]":
            faults.append(f"chain {chain} runs from {start} to {output}")
            continue
        flops, inversions = count(elements)
        lengths[chain] = (flops, inversions)
        parts = []
        for element in reversed(elements):
            if element[0] == "block":
                _, name, inner_port, inner_start, inner = element
                inner_index = int(inner_port.split("[")[1].rstrip("]"))
                block_chains[name].add(inner_index)
                parts.append(f"{name} chain {inner_index} ({count(inner)[0]} flops)")
                if inner_start != f"scan_in[{inner_index}]":
                    faults.append(f"chain {chain} enters {name} at {inner_start} and leaves at {inner_port}")
            elif element[0] == "flop":
                owners[element[1]].append(chain)
            listing.append(f"{chain} {element[0]} {element[1]}")
        own = sum(1 for element in elements if element[0] == "flop")
        route = ", ".join(parts + [f"{own} flops of {args.top}"])
        print(f"chain {chain}: {flops} flops, {inversions} inversions ({route})")

    # EVERY SCAN FLOP ON EXACTLY ONE CHAIN
    scan_flops = [name for name, (cell, _) in top.instances.items() if SCAN_FLOP.match(cell)]
    unchained = [name for name in scan_flops if name not in owners]
    shared = [name for name, members in owners.items() if len(members) > 1]
    if unchained:
        faults.append(f"{len(unchained)} scan flops of {args.top} on no chain, first {unchained[0]}")
    if shared:
        faults.append(f"{len(shared)} scan flops on more than one chain, first {shared[0]}")
    for name in blocks:
        cell = top.instances[name][0]
        expected = set(range(len(modules[cell].bits("scan_out"))))
        if block_chains[name] != expected:
            faults.append(f"{name} has chains {sorted(expected - block_chains[name])} on no chain of {args.top}")
        inner_flops = [item for item, (kind, _) in modules[cell].instances.items() if SCAN_FLOP.match(kind)]
        traced = sum(count(tracer.chain(modules[cell], f"scan_out[{index}]")[1])[0]
                     for index in expected if (cell, f"scan_out[{index}]") in tracer.traced)
        if traced != len(inner_flops):
            faults.append(f"{name}: {len(inner_flops) - traced} of its {len(inner_flops)} scan flops on no chain")

    # PARTITION ORDER
    # Chain k * per + c must run through chain c of block k.
    if blocks:
        per = len(modules[top.instances[blocks[0]][0]].bits("scan_out"))
        for chain, (flops, _) in lengths.items():
            expected = f"u_ch{chain // per} chain {chain % per}"
            _, elements = tracer.chain(top, f"scan_out[{chain}]")
            met = [f"{element[1]} chain {element[2].split('[')[1].rstrip(']')}" for element in elements if element[0] == "block"]
            if met != [expected]:
                faults.append(f"chain {chain} passes {met or 'no partition'}, not {expected}")

    non_scan = defaultdict(int)
    for name, (cell, _) in top.instances.items():
        family = FLAVOUR.sub("", cell)
        if re.match(r"^(DFF|DHL|DLL)", family):
            non_scan[family] += 1
    print(f"{args.top}: {len(scan_flops)} scan flops of its own, non-scan flops "
          f"{dict(sorted(non_scan.items())) or 'none'}")

    # OUTPUTS
    plusargs = [f"+scan_chains={chains}"]
    for chain in range(chains):
        flops, inversions = lengths.get(chain, (0, 0))
        plusargs += [f"+scan_length{chain}={flops}", f"+scan_inversions{chain}={inversions}"]
    Path(args.plusargs).write_text("\n".join(plusargs) + "\n")
    Path(args.instance).write_text(instance_text(top, chains))
    if args.listing:
        Path(args.listing).write_text("\n".join(listing) + "\n")

    for fault in faults:
        print(f"FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
