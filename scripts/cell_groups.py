# ==============================================================================
# cell_groups.py    Cell count per register group of a hierarchical netlist
# ==============================================================================
#
# python3 scripts/cell_groups.py NETLIST LIBERTY_DIR MODULE [MODULE ...]
#
# A flop counts to its register. A logic cell counts to the register group,
# output port or child instance whose input cone holds it; a cell in several
# cones counts once, to the set of them (printed with '+').

import collections
import glob
import gzip
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")


def fail(message):
    print(f"cell_groups: FAIL {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Liberty pin directions
# ------------------------------------------------------------------------------

def read_directions(folder):
    directions = {}
    paths = glob.glob(f"{folder}/*.lib") + glob.glob(f"{folder}/*.lib.gz")
    if not paths:
        fail(f"no Liberty file in {folder}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            cell = None
            pin = None
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    pin = None
    return directions


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [bit for part in split_top(text[1:-1]) for bit in split_bits(part)]
    return [text]


def split_top(text):
    parts = []
    depth = 0
    start = 0
    for index, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


def read_netlist(path):
    modules = {}
    with open(path) as file:
        text = file.read()
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        name, body = match.group(1).lstrip("\\"), match.group(3)
        ports = {}
        for declaration in re.finditer(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;", body, re.M):
            ports[declaration.group(3).lstrip("\\")] = declaration.group(1)
        cells = []
        for instance in re.finditer(r"^\s*(\S+)\s+(\S+)\s*\(\s*(\..*?)\);", body, re.S | re.M):
            kind, label, pins = instance.group(1).lstrip("\\"), instance.group(2), instance.group(3)
            if kind in ("input", "output", "inout", "wire", "assign"):
                continue
            connections = {}
            for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins):
                connections[pin.group(1)] = split_bits(pin.group(2))
            cells.append((kind, label.lstrip("\\"), connections))
        if re.search(r"^\s*assign\s", body, re.M):
            fail(f"module {name} holds an assign, which this count does not follow")
        modules[name] = (ports, cells)
    if not modules:
        fail(f"no module read from {path}")
    return modules


def register_of(label):
    label = label.split("$")[0]
    return re.sub(r"(\[\d+\])+$", "", label.strip())


def port_of(bit):
    return re.sub(r"\s*\[\d+\]$", "", bit.lstrip("\\").strip())


# ------------------------------------------------------------------------------
# Count
# ------------------------------------------------------------------------------

def count(modules, directions, name):
    if name not in modules:
        fail(f"module {name} is not in the netlist")
    ports, cells = modules[name]
    driver = {}
    sinks = collections.defaultdict(set)
    flops = collections.Counter()
    logic = []
    for index, (kind, label, connections) in enumerate(cells):
        if kind in modules:
            pin_directions = modules[kind][0]
        elif kind in directions:
            pin_directions = directions[kind]
        else:
            fail(f"cell type {kind} of {label} has neither Liberty nor a module")
        for pin, bits in connections.items():
            if pin not in pin_directions:
                fail(f"pin {pin} of {kind} ({label}) has no direction")
            for bit in bits:
                if pin_directions[pin] == "output":
                    driver[bit] = index
                elif kind in modules or SEQUENTIAL.match(kind):
                    group = f"sub:{label}" if kind in modules else register_of(label)
                    sinks[group].add(bit)
        if kind in modules:
            continue
        if SEQUENTIAL.match(kind):
            flops[register_of(label)] += 1
        else:
            logic.append(index)
    for bit in set(driver) | {bit for group in sinks.values() for bit in group}:
        if ports.get(port_of(bit)) == "output":
            sinks[f"out:{port_of(bit)}"].add(bit)

    # Backward cone of each sink group through logic cells
    owners = collections.defaultdict(set)
    for group, bits in sinks.items():
        stack = [driver[bit] for bit in bits if bit in driver]
        seen = set()
        while stack:
            index = stack.pop()
            kind, label, connections = cells[index]
            if index in seen or kind in modules or SEQUENTIAL.match(kind):
                continue
            seen.add(index)
            owners[index].add(group)
            for pin, bits_in in connections.items():
                if directions[kind][pin] != "output":
                    stack.extend(driver[bit] for bit in bits_in if bit in driver)

    table = collections.Counter()
    for index in logic:
        groups = owners.get(index)
        key = "+".join(sorted(groups)) if groups else "(no load)"
        table[key] += 1
    return flops, table, len(logic) + sum(flops.values())


def main():
    if len(sys.argv) < 4:
        fail("usage: cell_groups.py NETLIST LIBERTY_DIR MODULE [MODULE ...]")
    modules = read_netlist(sys.argv[1])
    directions = read_directions(sys.argv[2])
    for name in sys.argv[3:]:
        flops, table, total = count(modules, directions, name)
        groups = sorted(set(flops) | set(table), key=lambda group: -(flops[group] + table[group]))
        print(f"=== {name}  {total} cells")
        print(f"{'group':60s} {'flops':>6s} {'logic':>6s} {'total':>6s}")
        for group in groups:
            print(f"{group[:60]:60s} {flops[group]:6d} {table[group]:6d} {flops[group] + table[group]:6d}")
        if sum(flops.values()) + sum(table.values()) != total:
            fail(f"groups of {name} do not add up to {total}")


if __name__ == "__main__":
    main()
