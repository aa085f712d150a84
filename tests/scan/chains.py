#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist and write the flush bench's tables."""
import argparse
import json
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|\S")
PERIOD_NS = 5.0
COPY_PHASE_NS = {0: 0.0, 1: 1.25, 2: 2.5, 3: 3.75}


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = [token.replace(" ", "") if not token.startswith("\\") else token
                       for token in TOKEN.findall(text)]
        self.position = 0
        self.ports = {}
        self.instances = {}
        self.parse()
        self.index()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, value):
        token = self.next()
        if token != value:
            raise SystemExit(f"netlist: expected '{value}', found '{token}'")

    def parse(self):
        modules = 0
        while self.position < len(self.tokens):
            if self.next() == "module":
                modules += 1
                if modules > 1:
                    raise SystemExit("netlist: more than one module; a flat netlist is expected")
                self.name = self.next()
                self.parse_module()

    def parse_module(self):
        while self.next() != ";":
            pass
        while True:
            token = self.next()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                self.parse_declaration(token)
            elif token == "assign":
                raise SystemExit("netlist: assign statements are not handled")
            else:
                self.parse_instance(token)

    def parse_declaration(self, kind):
        width = 1
        if self.tokens[self.position] == "[":
            self.next()
            high = int(self.next())
            self.expect(":")
            low = int(self.next())
            self.expect("]")
            if low != 0:
                raise SystemExit("netlist: buses must end at bit 0")
            width = high + 1
        while True:
            name = self.next()
            if kind != "wire":
                self.ports[name] = (kind, width)
            if self.next() == ";":
                return

    def parse_instance(self, cell):
        name = self.next()
        if self.tokens[self.position] == "#":
            raise SystemExit(f"netlist: parameters on {name} are not handled")
        self.expect("(")
        pins = {}
        while True:
            token = self.next()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                raise SystemExit(f"netlist: named connections expected at {name}")
            pin = self.next()
            self.expect("(")
            nets = []
            token = self.next()
            if token == "{":
                while True:
                    token = self.next()
                    if token == "}":
                        break
                    if token != ",":
                        nets.append(token)
                self.expect(")")
            elif token != ")":
                nets.append(token)
                self.expect(")")
            pins[pin] = nets
        self.expect(";")
        self.instances[name] = (cell, pins)

    def index(self):
        self.sinks = {}
        self.drivers = {}
        for name, (cell, pins) in self.instances.items():
            outputs = output_pins(cell)
            for pin, nets in pins.items():
                width = len(nets)
                for position, net in enumerate(nets):
                    bit = f"{pin}[{width - 1 - position}]" if width > 1 or is_bus_pin(cell, pin) else pin
                    if (pin in outputs) if outputs is not None else bus_direction(self, cell, pin) == "output":
                        self.drivers[net] = (name, bit)
                    else:
                        self.sinks.setdefault(net, []).append((name, bit))


def base(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


def is_kit(cell):
    return re.search(r"_ASAP7_75t_(R|L|SL)$", cell) is not None


def is_scan_flop(cell):
    return is_kit(cell) and base(cell).startswith("SDF")


def is_flop(cell):
    return is_kit(cell) and base(cell).startswith(("SDF", "DFF", "ASYNC"))


def output_pins(cell):
    if not is_kit(cell):
        return None
    kind = base(cell)
    if kind.startswith(("SDF", "DFF")):
        return {"QN", "Q"}
    if kind.startswith(("DLL", "DHL")):
        return {"Q"}
    if kind.startswith("ICG"):
        return {"GCLK"}
    if kind.startswith(("FA", "HA")):
        return {"CON", "SN", "SUM", "CO"}
    return {"Y", "H", "L", "QN", "Q"}


MACRO_OUTPUTS = {"fakeram_256x128": {"rd_out"}}
BLACK_BOX_PORTS = {}


def is_bus_pin(cell, pin):
    return cell in BLACK_BOX_PORTS and BLACK_BOX_PORTS[cell].get(pin, ("input", 1))[1] > 1 \
        or cell in MACRO_OUTPUTS and pin in ("rd_out", "wd_in", "addr_in")


def bus_direction(netlist, cell, pin):
    if cell in MACRO_OUTPUTS:
        return "output" if pin in MACRO_OUTPUTS[cell] else "input"
    if cell in BLACK_BOX_PORTS:
        return BLACK_BOX_PORTS[cell][pin][0]
    raise SystemExit(f"netlist: cell {cell} has no known pin directions")


def follow(netlist, start, copies):
    """Walk from a net through buffers, inverters and latches to the one scan element it feeds."""
    found = []
    seen = set()
    work = [(start, 0, ())]
    while work:
        net, inversions, latches = work.pop()
        if net in seen:
            continue
        seen.add(net)
        port = re.match(r"scan_out\[(\d+)\]$", net)
        if port:
            found.append(("port", int(port.group(1)), inversions, latches))
        for name, pin in netlist.sinks.get(net, []):
            cell = netlist.instances[name][0]
            kind = base(cell)
            if is_scan_flop(cell) and pin == "SI":
                found.append(("flop", name, inversions, latches))
            elif not is_kit(cell):
                bit = re.match(r"scan_in\[(\d+)\]$", pin)
                if name in copies and bit:
                    found.append(("copy", (name, int(bit.group(1))), inversions, latches))
            elif kind.startswith(("BUF", "HB")) and pin == "A":
                work.append((netlist.instances[name][1]["Y"][0], inversions, latches))
            elif kind.startswith("INV") and pin == "A":
                work.append((netlist.instances[name][1]["Y"][0], inversions + 1, latches))
            elif kind.startswith(("DLL", "DHL")) and pin == "D":
                work.append((netlist.instances[name][1]["Q"][0], inversions, latches + (name,)))
    if len(found) != 1:
        targets = ", ".join(f"{kind} {where}" for kind, where, _, _ in found) or "nothing"
        raise SystemExit(f"chain: net {start} reaches {targets}; exactly one scan element was expected")
    return found[0]


def clock_source(netlist, name):
    """Primary clock input behind a flop, through buffers, inverters, clock gates and the copy muxes."""
    return clock_root(netlist, netlist.instances[name][1]["CLK"][0], name)


def clock_root(netlist, net, name):
    inversions = 0
    for _ in range(64):
        if net in netlist.ports:
            return net, inversions
        driver = netlist.drivers.get(net)
        if driver is None:
            raise SystemExit(f"clock: net {net} of {name} has no driver")
        cell, pins = netlist.instances[driver[0]]
        kind = base(cell)
        if kind.startswith(("BUF", "HB")):
            net = pins["A"][0]
        elif kind.startswith("INV"):
            net = pins["A"][0]
            inversions += 1
        elif kind.startswith("ICG"):
            net = pins["CLK"][0]
        else:
            return f"{driver[0]} ({kind})", inversions
    raise SystemExit(f"clock: no clock input found behind {name}")


def copy_clock(netlist, name):
    """Shift clock of a copy: its clk port, or the test input of the AO22 clock mux in front of it."""
    pins = netlist.instances[name][1]
    source, inversions = clock_root(netlist, pins["clk"][0], name)
    if source in netlist.ports:
        return source, inversions
    driver = source.rsplit(" (", 1)[0]
    cell, mux = netlist.instances[driver]
    if not base(cell).startswith("AO22"):
        return source, inversions
    select = netlist.drivers.get(mux["B2"][0])
    if select is None or not base(netlist.instances[select[0]][0]).startswith("INV") \
            or netlist.instances[select[0]][1]["A"][0] != mux["A2"][0]:
        return f"{driver} (AO22 without an inverted select)", inversions
    test, test_inversions = clock_root(netlist, mux["A1"][0], name)
    return test, inversions + test_inversions


def trace(netlist, copies, copy_chains):
    """Every chain from its scan_in bit to its scan_out bit, as a list of elements with a phase each."""
    width = netlist.ports["scan_in"][1]
    chains = []
    used = set()
    for bit in range(width):
        net = f"scan_in[{bit}]"
        elements = []
        inversions = 0
        latches = []
        clocks = {}
        while True:
            kind, where, flips, held = follow(netlist, net, copies)
            inversions += flips
            latches += held
            if kind == "port":
                tail = {"inverters": flips, "lockups": list(held)}
                break
            if kind == "flop":
                if where in used:
                    raise SystemExit(f"chain {bit}: flop {where} is on a chain twice")
                used.add(where)
                source, clock_inversions = clock_source(netlist, where)
                if clock_inversions % 2:
                    raise SystemExit(f"chain {bit}: flop {where} is clocked on the falling edge of {source}")
                if source not in ("clk", "axil_clk"):
                    raise SystemExit(f"chain {bit}: flop {where} is clocked from {source}, not from clk")
                clocks[source] = clocks.get(source, 0) + 1
                elements.append({"phase_ns": 0.0, "count": 1, "instance": where,
                                 "cell": netlist.instances[where][0], "clock": source,
                                 "inverters": flips, "lockups": list(held)})
                inversions += 1
                net = netlist.instances[where][1]["QN"][0]
            else:
                name, copy_bit = where
                copy = copies[name]
                inner = copy_chains[copy_bit]
                elements.append({"phase_ns": COPY_PHASE_NS[copy], "count": inner["flops"],
                                 "copy": copy, "copy_in": copy_bit, "instance": name,
                                 "cell": netlist.instances[name][0], "clock": copy_clock(netlist, name)[0],
                                 "inverters": flips, "lockups": list(held)})
                inversions += inner["parity"]
                pins = netlist.instances[name][1]["scan_out"]
                net = pins[len(pins) - 1 - inner["out"]]
        flops = sum(element["count"] for element in elements)
        chains.append({"in": bit, "out": where, "flops": flops, "parity": inversions % 2,
                       "latches": len(latches), "lockups": latches, "clocks": clocks, "elements": elements,
                       "tail": tail, "latency": latency(elements)})
    outs = sorted(chain["out"] for chain in chains)
    if outs != list(range(width)):
        raise SystemExit(f"chains end on scan_out bits {outs}, not on each bit once")
    scan_flops = {name for name, (cell, _) in netlist.instances.items() if is_flop(cell)}
    missing = sorted(scan_flops - used)
    return chains, missing


def latency(elements):
    """Shift cycles from a bit on scan_in to the same bit on scan_out, sampled late in each clk cycle."""
    time = 0.0
    first = True
    for element in elements:
        for _ in range(element["count"]):
            if first:
                time = element["phase_ns"]
                first = False
                continue
            period = int(time // PERIOD_NS)
            candidate = period * PERIOD_NS + element["phase_ns"]
            while candidate <= time:
                candidate += PERIOD_NS
            time = candidate
    return int(time // PERIOD_NS) + 1


def write_tables(folder, chains, width):
    depth = max(chain["latency"] for chain in chains)
    cycles = 2 * depth + 64
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int SCAN_WIDTH = {width};",
        f"localparam int CYCLES = {cycles};",
        "localparam int IN_BIT [CHAINS] = '{" + ", ".join(str(c["in"]) for c in chains) + "};",
        "localparam int OUT_BIT [CHAINS] = '{" + ", ".join(str(c["out"]) for c in chains) + "};",
        "localparam int FLOPS [CHAINS] = '{" + ", ".join(str(c["flops"]) for c in chains) + "};",
        "localparam int LATENCY [CHAINS] = '{" + ", ".join(str(c["latency"]) for c in chains) + "};",
        "localparam bit PARITY [CHAINS] = '{" + ", ".join(str(c["parity"]) for c in chains) + "};",
    ]
    with open(os.path.join(folder, "flush_chains.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_dut(folder, netlist):
    """Instance of the netlist with every functional input on a random stimulus bit."""
    declarations = []
    connections = []
    position = 0
    fixed = {"scan_en": "1'b1", "test_mode": "1'b1", "clk": "clk", "axil_clk": "clk",
             "scan_clk1": "scan_clk1", "scan_clk2": "scan_clk2", "scan_clk3": "scan_clk3",
             "scan_in": "scan_in", "scan_out": "scan_out"}
    for name, (kind, width) in netlist.ports.items():
        if name in fixed:
            connections.append(f"    .{name}({fixed[name]})")
        elif kind == "input":
            connections.append(f"    .{name}(stimulus[{position + width - 1}:{position}])")
            position += width
        else:
            declarations.append(f"  wire [{width - 1}:0] open_{name};")
            connections.append(f"    .{name}(open_{name})")
    text = [f"localparam int STIMULUS_WIDTH = {position};",
            "logic [STIMULUS_WIDTH - 1:0] stimulus;"]
    text += declarations
    text.append(f"{netlist.name} dut (")
    text.append(",\n".join(connections))
    text.append(");")
    with open(os.path.join(folder, "flush_dut.svh"), "w") as handle:
        handle.write("\n".join(text) + "\n")


def write_stub(folder, strip, copy_chains):
    """The copy as its seven scan paths: a shift register of each chain's length and inversion."""
    ports = list(strip.ports.items())
    lines = [f"module {strip.name} ({', '.join(name for name, _ in ports)});"]
    for name, (kind, width) in ports:
        lines.append(f"  {kind} [{width - 1}:0] {name};")
    for name, (kind, width) in ports:
        if kind == "output" and name != "scan_out":
            lines.append(f"  assign {name} = {width}'d0;")
    for index, chain in enumerate(copy_chains):
        flops = chain["flops"]
        lines.append(f"  reg [{flops - 1}:0] chain{index};")
        lines.append("  always @(posedge clk)")
        if flops == 1:
            lines.append(f"    chain{index} <= scan_in[{chain['in']}];")
        else:
            lines.append(f"    chain{index} <= {{chain{index}[{flops - 2}:0], scan_in[{chain['in']}]}};")
        inversion = "~" if chain["parity"] else ""
        lines.append(f"  assign scan_out[{chain['out']}] = {inversion}chain{index}[{flops - 1}];")
    lines.append("endmodule")
    with open(os.path.join(folder, "copy_stub.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def load(path, copy_path=None, copy_cell="ofe_strip"):
    """Trace a netlist, and first the partition's netlist behind its copies where one is given."""
    copies = {}
    strip = None
    copy_chains = None
    if copy_path:
        strip = Netlist(copy_path)
        copy_chains, missing = trace(strip, {}, None)
        if missing:
            raise SystemExit(f"{copy_path}: {len(missing)} flops on no chain, such as {missing[0]}")
        BLACK_BOX_PORTS[strip.name] = strip.ports

    netlist = Netlist(path)
    for name, (cell, pins) in netlist.instances.items():
        if cell == copy_cell:
            number = re.search(r"(\d+)$", name)
            if copy_chains is None or not number:
                raise SystemExit(f"{name}: a copy of {cell} needs --copy-netlist and a numbered name")
            copies[name] = int(number.group(1))

    chains, missing = trace(netlist, copies, copy_chains)
    if missing:
        for name in missing[:20]:
            print(f"flop on no chain: {name}", file=sys.stderr)
        raise SystemExit(f"{len(missing)} flops are on no chain")
    return netlist, chains, strip, copy_chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--copy-netlist", help="the partition's netlist, for the copies of a top netlist")
    parser.add_argument("--copy-cell", default="ofe_strip")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    netlist, chains, strip, copy_chains = load(arguments.netlist, arguments.copy_netlist, arguments.copy_cell)
    if strip is not None:
        write_stub(arguments.out, strip, copy_chains)
    write_tables(arguments.out, chains, netlist.ports["scan_in"][1])
    write_dut(arguments.out, netlist)
    with open(os.path.join(arguments.out, "chains.json"), "w") as handle:
        json.dump({"netlist": arguments.netlist, "chains": chains, "copy_chains": copy_chains}, handle, indent=1)
    for chain in chains:
        copies_on = [element for element in chain["elements"] if "copy" in element]
        through = "".join(f", through copy {e['copy']} chain {e['copy_in']} at {e['phase_ns']} ns"
                          for e in copies_on)
        clocks = ", ".join(f"{count} on {clock}" for clock, count in sorted(chain["clocks"].items()))
        print(f"chain {chain['in']:2d} to scan_out[{chain['out']}]: {chain['flops']} flops ({clocks}){through}, "
              f"parity {chain['parity']}, {chain['latches']} lockup latches, latency {chain['latency']} cycles")


if __name__ == "__main__":
    main()
