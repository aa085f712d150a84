#!/usr/bin/env python3
# usage: unit_sizes.py --lef "LEF ..." --netlist SYNTH.v --def FINAL.def

import argparse
import collections
import re
import sys

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
HOLD = re.compile(r"^hold\d+$")
CLOCK = re.compile(r"^(clkbuf|clkload)|^\w+_delay[_\d]*$|^copy_clock_root$")
PORT = re.compile(r"^(input|output)\d+$|_buffer$")
SCAN_PINS = re.compile(r"^(SE|SI|scan_en|scan_in.*)$")


class Cell:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.area = 0.0
        self.inputs = set()
        self.outputs = set()
        self.clocks = set()


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def read_lefs(paths):
    cells = {}
    for path in paths:
        lines = read_text(path).splitlines()
        cell = pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = cells.setdefault(words[1], Cell(words[1]))
            elif cell is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                cell.cls = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                cell.area = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                (cell.outputs if words[1] == "OUTPUT" else cell.inputs).add(pin)
            elif words[0] == "USE" and pin and words[1].rstrip(";") == "CLOCK":
                cell.clocks.add(pin)
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    pin = None
                elif words[1] == cell.name:
                    cell = pin = None
    if not cells:
        fail("no cell in the LEF files")
    return cells


def base(pin):
    return pin.split("[")[0]


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(f"cannot read {path} ({error})")


def read_netlist(path):
    text = read_text(path)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\w+)\b.*?;(.*?)\bendmodule\b", text, re.S):
        cells = []
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or re.match(r"(input|output|inout|wire|assign)\b", statement):
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                fail(f"{path}: unparsed statement in {name}: {statement[:120]}")
            cell, instance, ports = match.groups()
            pins = [(pin, [net.strip().lstrip("\\") for net in nets.strip("{} ").split(",") if net.strip()])
                    for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", ports)]
            cells.append((cell, instance.lstrip("\\"), pins))
        modules[name] = cells
    if not modules:
        fail(f"{path}: no module")
    used = {cell for cells in modules.values() for cell, _, _ in cells}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        fail(f"{path}: no single top module ({', '.join(tops)})")

    # modules kept by synthesis are flattened as the layout names them
    instances, connections = {}, collections.defaultdict(list)

    def flatten(module, prefix, ports):
        for cell, instance, pins in modules[module]:
            name = prefix + instance
            if cell in modules:
                flatten(cell, name + "/", {pin: nets[0] for pin, nets in pins if nets})
                continue
            instances[name] = cell
            for pin, nets in pins:
                for net in nets:
                    connections[ports.get(net, prefix + net)].append((name, pin))

    flatten(tops[0], "", {})
    return instances, connections


def read_def(path):
    instances, sources, connections = {}, {}, collections.defaultdict(list)
    section = None
    statement = []
    declared, found = {}, collections.Counter()
    try:
        file = open(path)
    except OSError as error:
        fail(f"cannot read {path} ({error})")
    for line in file:
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS") and section is None:
            section = words[0]
            declared[section] = int(words[1])
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            continue
        if words[0] == "-":
            statement = words
        else:
            statement += words
        if statement and statement[-1] != ";":
            continue
        found[section] += 1
        if section == "COMPONENTS":
            name = statement[1].replace("\\", "")
            instances[name] = statement[2]
            if "SOURCE" in statement:
                sources[name] = statement[statement.index("SOURCE") + 1]
        else:
            net = statement[1].replace("\\", "")
            index = 2
            while index < len(statement) and statement[index] == "(":
                connections[net].append((statement[index + 1].replace("\\", ""), statement[index + 2]))
                index += 4
        statement = []
    file.close()
    for section in ("COMPONENTS", "NETS"):
        if section not in declared or found[section] != declared[section]:
            fail(f"{path}: {found[section]} {section} read, {declared.get(section)} declared")
    return instances, sources, connections


def unit_of(name, depth):
    parts = re.split(r"[./]", name)
    if len(parts) == 1:
        return None
    return ".".join(parts[:min(depth, len(parts) - 1)])


# Named cells go by their hierarchy, the rest with the nearest register or
# memory that they feed, and a cell that feeds none with the unit driving it.
def attribute(instances, connections, library, fixed, depth):
    driver, loads = {}, collections.defaultdict(list)
    pins_of = collections.defaultdict(list)
    for net, pins in connections.items():
        for name, pin in pins:
            if name == "PIN" or name not in instances:
                continue
            cell = library.get(instances[name])
            if cell is None:
                fail(f"no LEF for {instances[name]} ({name})")
            if base(pin) in cell.outputs:
                driver[net] = name
            else:
                loads[net].append(name)
                pins_of[name].append((pin, net))
    outputs = collections.defaultdict(list)
    for net, name in driver.items():
        outputs[name].append(net)

    label = {}
    queue = collections.deque()

    # The scan enable tree is traced first, through buffers and inverters
    # alone, because a clock multiplexer's select also takes scan_en.
    queue.extend(driver[net] for name in instances for pin, net in pins_of[name]
                 if base(pin) in ("SE", "scan_en") and net in driver)
    while queue:
        name = queue.popleft()
        if name in label or name in fixed or not re.match(r"(BUF|INV|HB)", instances[name]):
            continue
        label[name] = "scan enable tree"
        queue.extend(driver[net] for pin, net in pins_of[name] if net in driver)

    for name, cell in instances.items():
        unit = unit_of(name, depth)
        if name in label:
            continue
        if name in fixed:
            # hold buffers before an input's port buffer go with it
            if fixed[name] == "port buffers":
                label[name] = fixed[name]
                queue.append(name)
            continue
        if unit is None and (REGISTER.match(cell) or library[cell].cls.startswith("BLOCK")):
            unit = "own registers" if REGISTER.match(cell) else name
        if unit:
            label[name] = unit
            queue.append(name)

    def data_inputs(name):
        cell = library[instances[name]]
        return [net for pin, net in pins_of[name]
                if base(pin) not in cell.clocks | {"CLK", "clk"} and not SCAN_PINS.match(base(pin))]

    while queue:
        name = queue.popleft()
        for net in data_inputs(name):
            source = driver.get(net)
            if source and source not in label and source not in fixed \
                    and not library[instances[source]].cls.startswith("BLOCK"):
                label[source] = label[name]
                queue.append(source)

    label.update({name: kind for name, kind in fixed.items() if kind == "tie cells"})
    queue.extend(name for name in label if name not in fixed or fixed[name] == "tie cells")
    while queue:
        name = queue.popleft()
        for net in outputs[name]:
            for load in loads[net]:
                if load not in label and load not in fixed:
                    label[load] = label[name]
                    queue.append(load)

    # what is left drives only scan inputs
    queue.extend(driver[net] for name in instances for pin, net in pins_of[name]
                 if base(pin) == "SI" and net in driver)
    while queue:
        name = queue.popleft()
        if name in label or name in fixed:
            continue
        label[name] = "scan chains"
        queue.extend(driver[net] for pin, net in pins_of[name] if net in driver)
    return label


def category(name, cell, library, source):
    cls = library[cell].cls
    if cls.startswith("CORE SPACER") or name.startswith("FILLER"):
        return "fill"
    if cls.startswith("CORE WELLTAP") or name.startswith(("TAP_", "PHY_")):
        return "taps"
    if cls.startswith("BLOCK"):
        return "macro"
    if CLOCK.search(name):
        return "clock tree"
    if source != "TIMING":
        return None
    if HOLD.match(name):
        return "hold"
    if PORT.search(name):
        return "port buffers"
    if cell.startswith("TIE"):
        return "tie cells"
    return None


def hold_endpoints(instances, connections, library, kinds):
    output_net, net_driver, loads = {}, {}, collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    for net, pins in connections.items():
        for name, pin in pins:
            if name == "PIN" or name not in instances:
                continue
            if base(pin) in library[instances[name]].outputs:
                output_net[name] = net
                net_driver[net] = name
            else:
                loads[net].append((name, pin))
                inputs[name].append((pin, net))

    def gated(register):
        # up the clock tree through its buffers to a clock gate, if any
        net = dict(inputs[register]).get("CLK")
        for _ in range(32):
            source = net_driver.get(net)
            if source is None:
                return False
            if instances[source].startswith("ICG"):
                return True
            net = dict(inputs[source]).get("A")
        return False

    ends = collections.Counter()
    for name, kind in kinds.items():
        if kind != "hold":
            continue
        current = name
        while True:
            after = loads.get(output_net.get(current), [])
            if len(after) == 1 and kinds.get(after[0][0]) == "hold":
                current = after[0][0]
                continue
            break
        for load, pin in after[:1]:
            end = "scan input" if pin == "SI" else "data input"
            ends[end + (" behind a clock gate" if gated(load) else "")] += 1
    return ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--depth", type=int, default=1, help="levels of hierarchy in a unit's name")
    arguments = parser.parse_args()

    library = read_lefs(arguments.lef.split())
    rows = collections.defaultdict(lambda: collections.Counter())

    synth, synth_nets = read_netlist(arguments.netlist)
    for name, cell in synth.items():
        if cell not in library:
            fail(f"no LEF for {cell} ({name})")
    synth_label = attribute(synth, synth_nets, library, {}, arguments.depth)
    for name, cell in synth.items():
        unit = synth_label.get(name, "unattributed")
        if library[cell].cls.startswith("BLOCK"):
            rows[unit]["macros"] += 1
            continue
        rows[unit]["synth"] += 1
        rows[unit]["synth_area"] += library[cell].area
        rows[unit]["registers"] += bool(REGISTER.match(cell))

    placed, sources, placed_nets = read_def(arguments.layout)
    kinds = {}
    for name, cell in placed.items():
        if cell not in library:
            fail(f"no LEF for {cell} ({name})")
        kinds[name] = category(name, cell, library, sources.get(name))
    fixed = {name: kind for name, kind in kinds.items() if kind not in (None, "hold", "macro")}
    placed_label = attribute(placed, placed_nets, library, fixed, arguments.depth)
    for name, cell in placed.items():
        kind = kinds[name]
        if kind in ("fill", "macro"):
            continue
        unit = kind if name in fixed else placed_label.get(name, "unattributed")
        key = "hold" if kind == "hold" else "placed"
        rows[unit][key] += 1
        rows[unit][key + "_area"] += library[cell].area

    print(f"{'unit':<18} {'synth':>7} {'um2':>9} {'regs':>6} {'placed':>7} {'um2':>9} "
          f"{'hold':>6} {'um2':>7} {'macros':>6}")
    total = collections.Counter()
    for unit in sorted(rows, key=lambda unit: -(rows[unit]["placed"] + rows[unit]["hold"])):
        row = rows[unit]
        total.update(row)
        print(f"{unit:<18} {row['synth']:>7} {row['synth_area']:>9.1f} {row['registers']:>6} "
              f"{row['placed']:>7} {row['placed_area']:>9.1f} {row['hold']:>6} {row['hold_area']:>7.1f} "
              f"{row['macros']:>6}")
    print(f"{'total':<18} {total['synth']:>7} {total['synth_area']:>9.1f} {total['registers']:>6} "
          f"{total['placed']:>7} {total['placed_area']:>9.1f} {total['hold']:>6} {total['hold_area']:>7.1f} "
          f"{total['macros']:>6}")
    print(f"placed with hold buffers: {total['placed'] + total['hold']} cells, "
          f"{total['placed_area'] + total['hold_area']:.1f} um2 (taps included, fill and macros left out)")
    ends = hold_endpoints(placed, placed_nets, library, kinds)
    print("hold buffers by the pin they delay: " + ", ".join(f"{end} {count}" for end, count in sorted(ends.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
