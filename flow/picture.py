# ==============================================================================
# picture.py    Layout picture of iqmc by unit and macro
# ==============================================================================

import argparse
import collections
import os
import re

import klayout.db as db
import klayout.lay as lay

IMAGE_HEIGHT = 900

# ------------------------------------------------------------------------------
# Units, macros and pin groups
# ------------------------------------------------------------------------------

UNITS = [
    ("filter", "Correction filter", 0xe6194b),
    ("tap_ctrl", "Tap control", 0xf58231),
    ("gearbox", "Capture gearbox", 0xbfa100),
    ("capture", "Capture", 0x3cb44b),
    ("channelizer", "Channelizer", 0x008080),
    ("correlator", "Correlation engine", 0x4363d8),
    ("merge", "Merge", 0x911eb4),
    ("sequencer", "Sequencer", 0xf032e6),
    ("regs", "Register map", 0x9a6324),
    ("ring_node", "Ring node", 0x800000),
    ("clock", "Clocks, resets, clock trees", 0x000000),
    ("spare", "Spare cells", 0x00e0ff),
    ("none", "Not reached", 0xa0a0a0),
]

UNIT_OF_PREFIX = {
    "u_filter": "filter",
    "u_tap_ctrl": "tap_ctrl",
    "u_gearbox": "gearbox",
    "u_capture": "capture",
    "u_channelizer": "channelizer",
    "u_correlator": "correlator",
    "u_merge": "merge",
    "u_sequencer": "sequencer",
    "u_regs": "regs",
    "u_ring_node": "ring_node",
    "u_clkgen": "clock",
    "u_rstgen": "clock",
    "u_cap_ref": "capture",
    "u_cap_obs": "capture",
    "u_corr_live": "correlator",
    "u_corr_frozen": "merge",
    "u_resp_table": "merge",
    "u_basis_table": "merge",
}

MACROS = [
    (r"u_cap_ref_(\d)", "ref {}", "Capture, reference", 0xb8e6b8),
    (r"u_cap_obs_(\d)", "obs {}", "Capture, observation", 0xd9f2c4),
    (r"u_corr_live_(\d)", "live {}", "Correlation, live", 0xb9c9f2),
    (r"u_corr_frozen_(\d)", "frozen {}", "Correlation, frozen", 0xdde4f7),
    (r"u_resp_table()", "response", "Response table", 0xf2d4f7),
    (r"u_basis_table()", "basis", "Basis table", 0xe6c4ed),
]

PIN_GROUPS = [
    (r"tx_in", "TX in", 0xe6194b),
    (r"tx_out", "TX out", 0xf58231),
    (r"obs_in", "Observation in", 0x3cb44b),
    (r"ring_|rst_|clk_", "Ring, clocks, resets", 0x800000),
    (r"scan_|test_mode", "Test", 0x4363d8),
]

CLOCK_TREE_CELL = re.compile(r"^(clkbuf_|clkload|delaybuf_|sram_clkbuf_)")
PHYSICAL_MASTER = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# Reset, scan enable and load enable trunks would join every unit
FANOUT_LIMIT = 64


def parse_arguments():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_folder = os.path.join(flow_home, "platforms/asap7/lef")
    default_lefs = [os.path.join(lef_folder, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    default_lefs += [os.path.join(lef_folder, f"{macro}.lef")
                     for macro in ("fakeram7_256x32", "fakeram7_64x256", "fakeram_256x64")]
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/iqmc/6_final.def")
    parser.add_argument("--lef", action="append", default=None)
    parser.add_argument("--run", default="", help="run or commit for the caption")
    parser.add_argument("--stage", default="final", help="stage named in the caption")
    parser.add_argument("--out", default="build/iqmc/final.png")
    arguments = parser.parse_args()
    arguments.lef = arguments.lef or default_lefs
    return arguments


# ------------------------------------------------------------------------------
# LEF: sizes and output pins
# ------------------------------------------------------------------------------

def read_lef(paths):
    sizes = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "SIZE" and master:
                    sizes[master] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    outputs[master].add(pin)
    return sizes, outputs


# ------------------------------------------------------------------------------
# DEF: components, pins and net connections
# ------------------------------------------------------------------------------

def read_def(path):
    components = {}
    pins = []
    connections = []
    section = None
    scale = 1000.0
    pin_name = pin_layer = None
    net = None
    die = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                die = (int(words[6]) / scale, int(words[7]) / scale)
            elif words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None

            elif section == "COMPONENTS" and words[0] == "-":
                at = words.index("(")
                components[words[1]] = (words[2], int(words[at + 1]) / scale, int(words[at + 2]) / scale,
                                        words[at + 4])

            elif section == "PINS":
                if words[0] == "-":
                    pin_name = words[1]
                    pin_layer = None
                if "LAYER" in words:
                    pin_layer = words[words.index("LAYER") + 1]
                if ("PLACED" in words or "FIXED" in words) and pin_layer:
                    at = words.index("PLACED" if "PLACED" in words else "FIXED") + 2
                    pins.append((pin_name, pin_layer, int(words[at]) / scale, int(words[at + 1]) / scale))

            elif section == "NETS":
                if words[0] == "-":
                    net = []
                    connections.append(net)
                    words = words[2:] or [")"]
                if net is None or words[0] in ("+", "NEW"):
                    net = None
                    continue
                for index, word in enumerate(words):
                    if word in ("+", ";"):
                        net = None
                        break
                    if word == "(" and words[index + 1] != "PIN":
                        net.append((words[index + 1], words[index + 2]))
    if die is None:
        raise SystemExit(f"no DIEAREA in {path}")
    return components, pins, connections, die


# ------------------------------------------------------------------------------
# Unit of every cell
# ------------------------------------------------------------------------------

def named_unit(name):
    if name.startswith("spare_"):
        return "spare"
    prefix = re.match(r"^(u_[a-z_]+?)(_\d+)?\.", name)
    if prefix:
        return UNIT_OF_PREFIX.get(prefix.group(1))
    if CLOCK_TREE_CELL.match(name):
        return "clock"
    return None


def assign_units(components, connections, outputs):
    unit = {}
    for name, (master, _, _, _) in components.items():
        if PHYSICAL_MASTER.match(master):
            continue
        unit[name] = named_unit(name)

    drivers_of = collections.defaultdict(list)
    loads_of = collections.defaultdict(list)
    for net in connections:
        if len(net) > FANOUT_LIMIT:
            continue
        driver = [inst for inst, pin in net if pin in outputs[components[inst][0]]]
        if len(driver) != 1:
            continue
        driver = driver[0]
        for inst, pin in net:
            if inst != driver:
                drivers_of[inst].append(driver)
                loads_of[driver].append(inst)

    # Combinational cells take the unit of the nearest register they feed, then
    # of the nearest that feeds them. Clock tree cells pass nothing on.
    def spread(neighbours):
        frontier = [name for name, found in unit.items() if found not in (None, "clock", "spare")]
        while frontier:
            reached = []
            for name in frontier:
                for other in neighbours[name]:
                    if unit.get(other, "") is None:
                        unit[other] = unit[name]
                        reached.append(other)
            frontier = reached

    spread(drivers_of)
    spread(loads_of)
    return {name: found or "none" for name, found in unit.items()}


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

def box(x1, y1, x2, y2):
    return db.DBox(x1, y1, x2, y2)


def instance_box(x, y, orient, size):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return box(x, y, x + width, y + height)


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("iqmc_picture")
        self.styles = []
        self.texts = []

    def layer(self, colour, frame=None, pattern=0, width=1):
        index = len(self.styles) + 1
        self.styles.append((index, colour, frame, pattern, width))
        return self.layout.layer(index, 0)

    def add(self, layer, shape):
        self.top.shapes(layer).insert(shape)

    def text(self, string, x, y, size, centred=False, upright=False):
        rotation = db.DTrans.R90 if upright else db.DTrans.R0
        text = db.DText(string, db.DTrans(rotation, db.DVector(x, y)))
        text.size = size
        text.font = 2
        if centred:
            text.halign = db.DText.HAlignCenter
            text.valign = db.DText.VAlignCenter
        self.texts.append(text)

    def save(self, path, view_box):
        labels = self.layer(0x000000, width=0)
        for text in self.texts:
            self.add(labels, text)
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.max_hier()
        for index, colour, frame, pattern, width in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{index}/0@1"
            properties.fill_color = colour
            properties.frame_color = colour if frame is None else frame
            properties.dither_pattern = pattern
            properties.width = width
            view.insert_layer(view.end_layers(), properties)
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                           ("text-visible", "true"), ("apply-text-trans", "true"),
                           ("text-color", "#000000"), ("text-point-mode", "false"),
                           ("default-text-size", "3")):
            view.set_config(key, value)
        view.zoom_box(view_box)
        scale = IMAGE_HEIGHT / view_box.height()
        view.save_image(path, int(round(view_box.width() * scale)), IMAGE_HEIGHT)


def main():
    arguments = parse_arguments()
    sizes, outputs = read_lef(arguments.lef)
    components, pins, connections, (die_width, die_height) = read_def(arguments.def_file)
    notch = (0.6 * die_width, 0.5 * die_height, die_width, die_height)
    unit = assign_units(components, connections, outputs)
    picture = Picture()

    # Standard cells by unit
    unit_layers = {key: picture.layer(colour) for key, _, colour in UNITS}
    counts = collections.Counter()
    for name, key in unit.items():
        master, x, y, orient = components[name]
        if master.startswith("fakeram"):
            continue
        picture.add(unit_layers[key], instance_box(x, y, orient, sizes[master]))
        counts[key] += 1

    # Macros by function
    macro_layers = [picture.layer(colour, frame=0x303030, width=2) for _, _, _, colour in MACROS]
    for name, (master, x, y, orient) in components.items():
        if not master.startswith("fakeram"):
            continue
        for (pattern, label, _, _), layer in zip(MACROS, macro_layers):
            found = re.match(pattern, name)
            if found:
                outline = instance_box(x, y, orient, sizes[master])
                picture.add(layer, outline)
                picture.text(label.format(found.group(1)), outline.center().x, outline.center().y, 3.6,
                             centred=True, upright=outline.width() < 20.0)

    # Outline and notch
    notch_layer = picture.layer(0x8040a0, frame=0x8040a0, pattern=5, width=2)
    picture.add(notch_layer, box(*notch))
    middle = (notch[0] + notch[2]) / 2
    picture.text("Notch", middle, 0.78 * die_height, 6.0, centred=True)
    picture.text("feedback receiver", middle, 0.78 * die_height - 9.0, 4.5, centred=True)
    picture.text("decimator", middle, 0.78 * die_height - 15.0, 4.5, centred=True)
    outline_layer = picture.layer(0x202020)
    corners = [(0, 0), (die_width, 0), (die_width, notch[1]), (notch[0], notch[1]), (notch[0], die_height),
               (0, die_height), (0, 0)]
    picture.add(outline_layer, db.DPath([db.DPoint(x, y) for x, y in corners], 0.6))

    # Pins, drawn as marks outside their edge
    pin_layers = [picture.layer(colour) for _, _, colour in PIN_GROUPS]
    mark = 3.0
    for name, _, x, y in pins:
        for (pattern, _, _), layer in zip(PIN_GROUPS, pin_layers):
            if not re.match(pattern, name):
                continue
            if x < 1.0:
                shape = box(-mark, y - 0.35, 0, y + 0.35)
            elif x > die_width - 1.0:
                shape = box(die_width, y - 0.35, die_width + mark, y + 0.35)
            elif y < 1.0:
                shape = box(x - 0.35, -mark, x + 0.35, 0)
            elif abs(x - notch[0]) < 1.0:
                shape = box(notch[0], y - 0.35, notch[0] + mark, y + 0.35)
            else:
                shape = box(x - 0.35, notch[1], x + 0.35, notch[1] + mark)
            picture.add(layer, shape)
            break

    # Legend
    left = die_width + 14.0
    row = die_height - 6.0
    picture.text("Standard cells by unit", left, row, 4.5)
    for key, label, _ in UNITS:
        if not counts[key]:
            continue
        row -= 7.0
        picture.add(unit_layers[key], box(left, row, left + 5.0, row + 4.0))
        picture.text(f"{label} ({counts[key]:,})", left + 8.0, row + 0.3, 3.6)
    row -= 12.0
    picture.text("SRAM macros", left, row, 4.5)
    for (_, _, label, _), layer in zip(MACROS, macro_layers):
        row -= 7.0
        picture.add(layer, box(left, row, left + 5.0, row + 4.0))
        picture.text(label, left + 8.0, row + 0.3, 3.6)
    row -= 12.0
    picture.text("Pins", left, row, 4.5)
    for (_, label, _), layer in zip(PIN_GROUPS, pin_layers):
        row -= 7.0
        picture.add(layer, box(left, row + 1.5, left + 5.0, row + 2.5))
        picture.text(label, left + 8.0, row + 0.3, 3.6)
    row -= 7.0
    picture.add(notch_layer, box(left, row, left + 5.0, row + 4.0))
    picture.text("Notch, no cell, wire or strap", left + 8.0, row + 0.3, 3.6)

    # Registers keep their unit's name after flat synthesis, other cells do not
    row -= 14.0
    for line in ("Registers carry their unit's name. Every",
                 "other cell takes the unit of the nearest",
                 "register it feeds, else of the nearest that",
                 f"feeds it, over nets of up to {FANOUT_LIMIT} pins.",
                 "Fill and tap cells are not drawn."):
        picture.text(line, left, row, 3.2)
        row -= 5.0
    title = f"iqmc {arguments.stage} layout{', ' + arguments.run if arguments.run else ''}"
    picture.text(title, 0.0, -14.0, 5.0)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    picture.save(arguments.out, box(-8.0, -20.0, die_width + 142.0, die_height + 6.0))
    print(f"picture: {arguments.out}, {sum(counts.values())} cells, "
          + ", ".join(f"{key} {counts[key]}" for key, _, _ in UNITS))


if __name__ == "__main__":
    main()
