#!/usr/bin/env python3
# ============================================================================
# power_split.py    Workload power of a sign-off run by group
# ============================================================================

import collections
import json
import pathlib
import re
import sys

CLOCK_PERIOD_NS = {"clk_half": 1.7778, "clk_qtr": 3.5556}

SRAM_GROUPS = [
    ("capture", r"u_cap_(obs|ref)_\d+\.u_macro", "clk_half", 8),
    ("live correlation", r"u_corr_live_\d+\.u_macro", "clk_qtr", 4),
    ("frozen correlation", r"u_corr_frozen_\d+\.u_macro", "clk_qtr", 4),
    ("response table", r"u_resp_table\.u_macro", "clk_qtr", 1),
    ("basis table", r"u_basis_table\.u_macro", "clk_qtr", 1),
]

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
OUTPUT_PINS = {"Y", "H", "L", "Q", "QN", "GCLK", "rd_out"}
CLOCK_PINS = {"CLK", "clk"}

CLOCK_NAME = re.compile(r"clkbuf_|clkload|delaybuf_|sram_clkbuf_|u_clkgen\.|(clk|sram)_\w+_buffer$")
PHYSICAL_NAME = re.compile(r"FILLER|TAP_|PHY_EDGE|spare_")
HOLD_NAME = re.compile(r"hold\d+$")
REGISTER_CELL = re.compile(r"DFF|SDF|ASYNC_DFF|DHL|DLL")


def fail(message):
    sys.exit(f"power_split: FAIL {message}")


def read(path):
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text()


def unit_of(name):
    return re.sub(r"_\d+$", "_*", name.split(".")[0]) if "." in name else "top"


# Sign-off figures
folder = pathlib.Path(sys.argv[1]) if len(sys.argv) == 2 else fail("usage: power_split.py SIGNOFF_FOLDER")
try:
    figures = json.loads(read(folder / "report.json"))["checks"]["power"]["figures"]
    power_mw = figures["power_mw"]["value"]
    macro_mw = figures["macro_power_mw"]["value"]
    workload_ns = figures["workload_ns"]["value"]
except (KeyError, TypeError, ValueError) as error:
    fail(f"report.json has no power figure {error}")

# Instance power
lines = read(folder / "power/instances.tsv").splitlines()
if not lines or lines[0].split("\t") != COLUMNS:
    fail(f"instances.tsv header is not {' '.join(COLUMNS)}")
instances = {}
for number, line in enumerate(lines[1:], 2):
    fields = line.split("\t")
    try:
        if len(fields) != len(COLUMNS):
            raise ValueError(f"{len(fields)} fields")
        instances[fields[0]] = (fields[1], *[float(value) * 1e3 for value in fields[2:]])
    except ValueError as error:
        fail(f"instances.tsv line {number} unparsed ({error})")

# Instance count of the layout
path = folder / "layout/final.def"
if not path.is_file():
    fail(f"missing {path}")
with open(path) as layout:
    count = next((int(line.split()[1]) for line in layout if line.startswith("COMPONENTS ")), None)
if count != len(instances):
    fail(f"instances.tsv has {len(instances)} instances, final.def {count}")

# Clock pin energy of each macro, in pF x V^2 = pJ per edge
clock_energy_pj = {}
for library in sorted((folder / "power").glob("macro*.lib")):
    text = read(library)
    cell = re.search(r"\bcell\s*\(\s*(\w+)\s*\)", text)
    pin = re.search(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)\n\s*(pin|bus)\s*\(", text, re.S)
    units = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text) and re.search(r'voltage_unit\s*:\s*"1V"', text)
    tables = re.findall(r"(rise|fall)_power\s*\(\w*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]*)\"", pin.group(1)) if pin else []
    values = {float(value) for _, row in tables for value in row.split(",")}
    if not cell or not units or len(tables) != 2 or len(values) != 1 or "when" in pin.group(1):
        fail(f"{library.name}: clk energy is not one unconditioned value in pF x V^2")
    clock_energy_pj[cell.group(1)] = values.pop()

# Pin activity
activity = {}
for number, line in enumerate(read(folder / "activity/activity.tcl").splitlines(), 1):
    if line.startswith('set "::so::activity('):
        match = re.fullmatch(r'set "::so::activity\((\S+)\)" \{(\S+) (\S+)\}', line)
        if not match:
            fail(f"activity.tcl line {number} unparsed")
        activity[match.group(1)] = (float(match.group(2)), float(match.group(3)))

# Netlist
netlist = read(folder / "layout/final.v")
statement = re.compile(r"([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*)\)", re.S)
connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s)]+)?\s*\)")
driver = {}
inputs = collections.defaultdict(list)
outputs = collections.defaultdict(list)
loads = collections.defaultdict(list)
for text in netlist[netlist.index(");") + 2:].split(";"):
    text = text.strip()
    if not text or text.split()[0] in ("wire", "input", "output", "assign", "endmodule"):
        continue
    match = statement.fullmatch(text)
    if not match:
        fail(f"final.v statement unparsed: {text[:60]}")
    name = match.group(2).lstrip("\\")
    for pin, nets in connection.findall(match.group(3)):
        for net in filter(None, (net.strip().lstrip("\\") for net in nets.strip("{}").split(","))):
            if pin in OUTPUT_PINS:
                driver[net] = name
                outputs[name].append(net)
            else:
                inputs[name].append((pin, net))
                loads[net].append((name, pin))

absent = sorted(name for name in outputs.keys() | inputs.keys() if name not in instances)
if absent:
    fail(f"{len(absent)} netlist instances missing from instances.tsv, first {absent[:5]}")

# Fixed groups
group = {}
macros = {}
for name, (cell, *_) in instances.items():
    if cell.startswith("fakeram"):
        macros[name] = cell
    elif PHYSICAL_NAME.match(name):
        group[name] = "fill, tap and spare cells"
    elif CLOCK_NAME.match(name) or cell.startswith("ICG"):
        group[name] = "clock network"
    elif REGISTER_CELL.match(cell):
        group[name] = "registers"
    elif HOLD_NAME.match(name):
        group[name] = "hold buffers"

# Buffers and inverters from each clock pin back to its root
queue = collections.deque(net for net, sinks in loads.items() if any(pin in CLOCK_PINS for _, pin in sinks))
seen = set()
while queue:
    name = driver.get(queue.popleft())
    if name is None or name in seen:
        continue
    seen.add(name)
    if group.get(name) != "clock network" and not instances[name][0].startswith(("BUF", "INV", "CKINV")):
        fail(f"{name} ({instances[name][0]}) drives a clock pin and is no clock buffer, inverter or gate")
    group[name] = "clock network"
    queue.extend(net for pin, net in inputs[name] if pin in ("A", "CLK"))

# The netlist is flat, so each other cell goes to the unit of the nearest
# register, gate or macro in its fan-out, else in its fan-in.
unit = {name: unit_of(name) for name in sorted(instances)
        if name in macros or name.startswith("u_") and group.get(name) in ("registers", "clock network")}
open_names = {name for name in instances if name not in macros and group.get(name, "hold buffers") == "hold buffers"}
for neighbours in (lambda name: [driver.get(net) for _, net in inputs[name]],
                   lambda name: [sink for net in outputs[name] for sink, _ in loads[net]]):
    queue = collections.deque(unit)
    while queue:
        name = queue.popleft()
        for other in neighbours(name):
            if other in open_names and other not in unit:
                unit[other] = unit[name]
                queue.append(other)
missing = sorted(name for name in open_names if name not in unit)
if missing:
    fail(f"{len(missing)} instances fit no group, first {missing[:5]}")
macro_units = {unit_of(name) for name in macros}
for name in open_names:
    group.setdefault(name, f"logic {unit[name]}" + (" macro inputs" if unit[name] in macro_units else ""))

# Sign-off adds power.macro_mw to each macro outside instances.tsv, so the
# allowance is its macro figure less the macros' own rows.
sram_total = sum(instances[name][4] for name in macros)
allowance = (macro_mw - sram_total) / len(macros) if macros else fail("no macro in instances.tsv")
totals = collections.Counter()
totals["SRAM allowance"] = allowance * len(macros)
clock_pin = {}
for name, cell in macros.items():
    if f"{name}.clk" not in activity or cell not in clock_energy_pj:
        fail(f"no clock activity or Liberty for {name}")
    clock_pin[name] = activity[f"{name}.clk"][0] * clock_energy_pj[cell] * 1e-9
    other_pins = instances[name][1] - clock_pin[name]
    if other_pins < -1e-6:
        fail(f"{name}: clock pin power {clock_pin[name]:.4f} mW above its internal power")
    totals["SRAM clock pin"] += clock_pin[name]
    totals["SRAM other pins and outputs"] += other_pins + instances[name][2]
    totals["SRAM leakage"] += instances[name][3]
for name, label in group.items():
    totals[label] += instances[name][4]

# Power split
fixed = ["SRAM allowance", "SRAM clock pin", "SRAM other pins and outputs", "SRAM leakage",
         "clock network", "registers", "hold buffers"]
logic = sorted((label for label in totals if label.startswith("logic")), key=lambda label: -totals[label])
print(f"power_split: {folder}, workload {workload_ns:,.0f} ns, {power_mw:.3f} mW, "
      f"allowance {allowance:.3f} mW on each of {len(macros)} SRAMs")
print(f"{'Group':40s} {'mW':>8s} {'%':>7s}")
shown = fixed + logic + ["fill, tap and spare cells"]
for label in shown:
    print(f"{label:40s} {totals[label]:8.3f} {100 * totals[label] / power_mw:7.2f}")
total = sum(totals[label] for label in shown)
print(f"{'sum of groups':40s} {total:8.3f} {100 * total / power_mw:7.2f}")
if abs(total - power_mw) > 0.01:
    fail(f"groups add up to {total:.3f} mW, sign-off gives {power_mw:.3f} mW")

# Enabled cycles per SRAM group, an estimate
# Gated is the clock pin power if each macro clock ran only in enabled cycles.
print()
print(f"{'SRAM group':20s} {'Macros':>6s} {'Clock':>8s} {'Duty':>8s} {'Cycles':>9s} {'Enabled':>9s} "
      f"{'Sign-off':>9s} {'Estimate':>9s} {'Clock pin':>9s} {'Gated':>9s}")
summary = collections.Counter()
for label, pattern, clock, count in SRAM_GROUPS:
    members = [name for name in macros if re.fullmatch(pattern, name)]
    if len(members) != count:
        fail(f"{label}: {len(members)} macros, {count} expected")
    cycles = workload_ns / CLOCK_PERIOD_NS[clock]
    row = collections.Counter(macros=count, cycles=cycles * count, signoff=allowance * count)
    for name in members:
        if f"{name}.ce_in" not in activity:
            fail(f"no activity for {name}.ce_in")
        if abs(activity[f"{name}.clk"][0] / 2 * CLOCK_PERIOD_NS[clock] * 1e-9 - 1) > 0.01:
            fail(f"{name} clock is not {clock}")
        duty = activity[f"{name}.ce_in"][1]
        row.update(duty=duty / count, enabled=duty * cycles, estimate=allowance * duty,
                   clock_pin=clock_pin[name], gated=clock_pin[name] * duty)
    summary.update(row)
    print(f"{label:20s} {count:6d} {clock:>8s} {row['duty']:8.5f} {row['cycles']:9,.0f} {row['enabled']:9,.0f} "
          f"{row['signoff']:9.3f} {row['estimate']:9.3f} {row['clock_pin']:9.3f} {row['gated']:9.3f}")
print(f"{'total':20s} {summary['macros']:6.0f} {'':8s} {'':8s} {summary['cycles']:9,.0f} {summary['enabled']:9,.0f} "
      f"{summary['signoff']:9.3f} {summary['estimate']:9.3f} {summary['clock_pin']:9.3f} {summary['gated']:9.3f}")
print(f"power_split: PASS {total:.3f} mW in {len(shown)} groups; estimate {summary['estimate']:.3f} mW at "
      f"{allowance:.3f} mW per enabled SRAM cycle, against {summary['signoff']:.3f} mW added by sign-off")
