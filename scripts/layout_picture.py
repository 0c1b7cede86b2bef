#!/usr/bin/env python3
# Layout picture coloured by unit

import argparse
import collections
import os
import re
import sys
import time

import pya

# Units in legend order, with their instance prefixes, root clock gates and colours
UNITS = (
    ("mac_a", "Ring port A MAC", ("u_mac_a",), ("mac_rx_a", "mac_tx_a"), 0x1f5fbf),
    ("mac_b", "Ring port B MAC", ("u_mac_b",), ("mac_rx_b", "mac_tx_b"), 0xc8102e),
    ("bridges", "Port bridges", ("u_port_a", "u_port_b", "u_port_h"),
     ("port_rx_a", "port_tx_a", "port_rx_b", "port_tx_b", "port_rx_h", "port_tx_h"), 0x22b8cf),
    ("mac_h", "Host MAC", ("u_mac_h",), ("mac_rx_h", "mac_tx_h"), 0x8c510a),
    ("fwd", "Forward engine", ("u_fwd",), ("fwd",), 0xff8c00),
    ("fdb", "Filtering database", ("u_fdb",), ("fdb",), 0x2e9e3a),
    ("fbuf", "Frame buffer", ("u_fbuf",), ("fbuf",), 0x7b4fc9),
    ("queues", "Egress queues", ("u_queue_a", "u_queue_b", "u_queue_h"), ("queue_a", "queue_b", "queue_h"), 0xa6b400),
    ("ring", "Ring manager", ("u_ring",), ("ring_builder",), 0xe055b5),
    ("stats", "Statistics", ("u_stats",), ("stats",), 0xf0c419),
    ("apb", "APB bridge, registers", ("u_apb", "u_regs"), ("apb", "regs"), 0x14295e),
    ("clocks", "Clocks, clock tree", ("u_clocks", "u_resets"), (), 0x000000),
    ("other", "Other", (), (), 0xc8c8c8),
)
SRAM_COLOR = 0x9a9a9a
REGISTER = re.compile(r"sg13g2_(s?df|dl[hl])")
GATED_CLOCK = re.compile(r"(?:u_gate_(\w+)\.gclk|gclk_([a-z_]+?))(?:_\d+)?$")
FILLER = re.compile(r"sg13g2_(fill|decap|antenna)")

started = time.time()


def say(text):
    print(f"layout_picture: {text} ({time.time() - started:.0f} s)", flush=True)


def fail(text):
    print(f"layout_picture: FAIL {text}", flush=True)
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


# Library

def read_lef(paths):
    sizes = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        if not os.path.exists(path):
            fail(f"no LEF {path}")
        macro = pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, outputs


# Design

def read_def(path):
    components = {}
    nets = []
    die = None
    units = 1000
    section = None
    net = None
    with open(path, errors="replace") as channel:
        for line in channel:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue

            # Placed instances
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    components[unescape(match.group(1))] = (match.group(2), int(match.group(3)),
                                                            int(match.group(4)), match.group(5))
                continue

            # Connections of each net, ahead of its routing
            if line.startswith("    - "):
                net = {"name": unescape(line.split()[1]), "pins": [], "use": "SIGNAL", "open": True}
                nets.append(net)
            if net is None:
                continue
            if net["open"]:
                head = line.split(" + ")[0].split(";")[0]
                net["pins"] += [(unescape(inst), unescape(pin))
                                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
                if " + " in line or ";" in line:
                    net["open"] = False
            if match := re.search(r"\+ USE (\w+)", line):
                net["use"] = match.group(1)
    if die is None or not components or not nets:
        fail(f"{path} has no die area, components or nets")
    return die, units, components, nets


# Units

def assign_units(components, nets, outputs):
    prefixes = {prefix: key for key, _, names, _, _ in UNITS for prefix in names}
    gates = {gate: key for key, _, _, names, _ in UNITS for gate in names}
    unit = {}
    how = collections.Counter()
    registers = {name for name, (master, *_) in components.items()
                 if REGISTER.match(master) or master.startswith("RM_IHPSG13")}

    # Drivers and loads of every signal net
    drives = collections.defaultdict(list)
    feeds = collections.defaultdict(list)
    for net in nets:
        if net["use"] in ("POWER", "GROUND"):
            continue
        drivers = [inst for inst, pin in net["pins"]
                   if inst != "PIN" and inst in components and pin in outputs[components[inst][0]]]
        loads = [(inst, pin) for inst, pin in net["pins"]
                 if inst != "PIN" and inst in components and pin not in outputs[components[inst][0]]]
        for driver in drivers:
            drives[driver].append((net, loads))
        for load, pin in loads:
            feeds[load].append((pin, drivers, net))

    # Name the units from the instance prefix, and the clock tree from its nets
    for name in components:
        prefix = name.split(".")[0]
        if prefix in prefixes:
            unit[name] = prefixes[prefix]
            how["cells by their instance name"] += 1
    for name in components:
        if name not in unit and any(net["use"] == "CLOCK" for net, _ in drives[name]):
            unit[name] = "clocks"
            how["clock tree cells by their clock nets"] += 1

    # Trace a register's clock up the tree to its root clock gate
    def clock_gate(name):
        clocks = [(net, drivers) for pin, drivers, net in feeds[name] if net["use"] == "CLOCK"]
        for _ in range(100):
            if not clocks:
                return None
            net, drivers = clocks[0]
            if match := GATED_CLOCK.search(net["name"]):
                return match.group(1) or match.group(2)
            clocks = [(net, drivers) for driver in drivers[:1] for pin, drivers, net in feeds[driver]
                      if net["use"] == "CLOCK"]
        return None

    # Give a register named by a top-level net the unit of its root clock gate
    agree = collections.Counter()
    for name in registers:
        gate = clock_gate(name)
        if gate is None:
            continue
        if gate not in gates:
            say(f"no unit for the clock gate {gate}")
        elif name in unit:
            agree[unit[name] == gates[gate]] += 1
        else:
            unit[name] = gates[gate]
            how["registers named by a top-level net, by their root clock gate"] += 1
    say(f"{agree[True]} of {agree[True] + agree[False]} gated registers with a unit prefix agree with "
        f"their root clock gate")

    # Find the registers and SRAMs in the fan-in of each register's D input
    def fan_in(name):
        found = set()
        frontier = [driver for pin, drivers, net in feeds[name] if pin == "D" for driver in drivers]
        seen = set(frontier)
        while frontier:
            cell = frontier.pop()
            if cell in registers:
                found.add(cell)
                continue
            for pin, drivers, net in feeds[cell]:
                if net["use"] != "CLOCK":
                    frontier += [driver for driver in drivers if driver not in seen]
                    seen.update(drivers)
        found.discard(name)
        return found

    # Give an ungated register named by a top-level net the unit of most registers in its fan-in
    # The transfer enables from u_clocks reach most crossing registers, so they vote only
    # where nothing else does.
    pending = {name: fan_in(name) for name in registers - set(unit)}
    waiting = True
    while pending:
        decided = {}
        for name, sources in pending.items():
            if waiting and any(source not in unit for source in sources):
                continue
            votes = collections.Counter(unit[source] for source in sources if source in unit)
            if len(votes) > 1:
                votes.pop("clocks", None)
            if votes:
                decided[name] = votes.most_common(1)[0][0]
        if not decided and not waiting:
            break
        waiting = bool(decided)
        for name, found in decided.items():
            unit[name] = found
            del pending[name]
            how["registers named by a top-level net, by their fan-in"] += 1

    # Give other cells the unit that most of their loads belong to, then that of their drivers
    for direction in ("loads", "drivers"):
        changed = True
        while changed:
            changed = False
            for name, (master, *_) in components.items():
                if name in unit or FILLER.match(master):
                    continue
                if direction == "loads":
                    found = collections.Counter(unit[load] for net, loads in drives[name]
                                                for load, _ in loads if load in unit)
                else:
                    found = collections.Counter(unit[driver] for _, drivers, net in feeds[name]
                                                for driver in drivers if driver in unit)
                if found:
                    unit[name] = found.most_common(1)[0][0]
                    how[f"cells by their {direction}"] += 1
                    changed = True
    return unit, how


# Drawing

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=700)
    parser.add_argument("--tile", type=int, default=2, help="tile size in pixels")
    args = parser.parse_args()

    kit = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref")
    if "$PDK_ROOT" in kit:
        fail("PDK_ROOT is not set")
    if not os.path.exists(args.def_file):
        fail(f"no {args.def_file}")

    # Read the design and the cell sizes
    say(f"reading {args.def_file}")
    die, units, components, nets = read_def(args.def_file)
    srams = sorted({master for master, *_ in components.values() if master.startswith("RM_IHPSG13")})
    lefs = [kit + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef"] + [kit + f"/sg13g2_sram/lef/{name}.lef" for name in srams]
    sizes, outputs = read_lef(lefs)
    missing = sorted({master for master, *_ in components.values() if master not in sizes})
    if missing:
        fail(f"no LEF size for {', '.join(missing)}")
    say(f"{len(components)} instances and {len(nets)} nets read")

    # Find the unit of every cell
    unit, how = assign_units(components, nets, outputs)
    cells = [name for name, (master, *_) in components.items()
             if not FILLER.match(master) and not master.startswith("RM_IHPSG13")]
    for source, count in how.items():
        say(f"unit of {count} {source}")
    counts = collections.Counter(unit.get(name, "other") for name in cells)
    say(f"{len(cells)} cells, {counts['other']} of them in no unit")

    # Colour each tile of the die by the unit with most cell area in it
    # A cell is about one pixel high, so cells drawn one by one would leave the rows between
    # them white. The clock tree is drawn cell by cell over the tiles instead, because its
    # buffers are spread thinly and would win no tile.
    picture = pya.Layout()
    picture.dbu = 1.0 / units
    canvas = picture.cell(picture.add_cell("picture"))
    layers = {key: picture.layer(index + 1, 0) for index, (key, *_) in enumerate(UNITS)}
    layers["die"] = picture.layer(100, 0)
    layers["sram"] = picture.layer(101, 0)
    layers["text"] = picture.layer(102, 0)
    canvas.shapes(layers["die"]).insert(pya.Box(*die))
    tile = max(1, (die[2] - die[0]) * args.tile // args.width)
    area = collections.defaultdict(collections.Counter)
    for name in cells:
        master, x, y, orient = components[name]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = pya.Box(x, y, x + round(width * units), y + round(height * units))
        if unit.get(name) == "clocks":
            canvas.shapes(layers["clocks"]).insert(box)
            continue
        for column in range((box.left - die[0]) // tile, (box.right - 1 - die[0]) // tile + 1):
            for row in range((box.bottom - die[1]) // tile, (box.top - 1 - die[1]) // tile + 1):
                cover = box & pya.Box(die[0] + column * tile, die[1] + row * tile,
                                      die[0] + (column + 1) * tile, die[1] + (row + 1) * tile)
                area[(column, row)][unit.get(name, "other")] += cover.area()
    for (column, row), found in area.items():
        left = die[0] + column * tile
        bottom = die[1] + row * tile
        canvas.shapes(layers[found.most_common(1)[0][0]]).insert(pya.Box(left, bottom, left + tile, bottom + tile))

    # Draw the SRAMs in grey with their names
    for name, (master, x, y, orient) in sorted(components.items()):
        if not master.startswith("RM_IHPSG13"):
            continue
        width, height = sizes[master]
        box = pya.Box(x, y, x + round(width * units), y + round(height * units))
        canvas.shapes(layers["sram"]).insert(box)
        label = pya.Text(name.removesuffix(".u_mem"), pya.Trans(box.center()))
        label.halign = pya.HAlign.HAlignCenter
        label.valign = pya.VAlign.VAlignCenter
        canvas.shapes(layers["text"]).insert(label)

    # Add the legend under the die, in two columns
    row = round(55 * units)
    swatch = round(34 * units)
    column_width = (die[2] - die[0]) * 45 // 100
    rows = (len(UNITS) + 2) // 2
    for index, (key, title, prefixes, _, _) in enumerate(UNITS + (("sram", "SRAM", (), (), 0),)):
        left = die[0] + (index // rows) * column_width
        bottom = die[1] - round(80 * units) - (index % rows) * row
        canvas.shapes(layers[key]).insert(pya.Box(left, bottom, left + swatch, bottom + swatch))
        if key == "sram":
            caption = f"SRAM ({sum(master.startswith('RM_IHPSG13') for master, *_ in components.values())})"
        else:
            names = prefixes if len(prefixes) < 3 else (os.path.commonprefix(prefixes) + "*",)
            caption = f"{title}{''.join(', ' + name for name in names)} ({counts[key]:,})"
        label = pya.Text(caption, pya.Trans(pya.Vector(left + swatch + round(25 * units), bottom + swatch // 2)))
        label.valign = pya.VAlign.VAlignCenter
        canvas.shapes(layers["text"]).insert(label)

    # Render
    styles = [(key, color, color) for key, *_, color in UNITS]
    styles += [("sram", SRAM_COLOR, 0x404040), ("die", 0xffffff, 0x404040), ("text", 0x000000, 0x000000)]
    order = ["die", "other"] + [key for key, *_ in UNITS if key not in ("other", "clocks")] + ["clocks", "sram", "text"]
    render(picture, canvas, layers, [next(style for style in styles if style[0] == key) for key in order],
           args.out, args.width)


def render(picture, canvas, layers, styles, out, width):
    """Write a picture of canvas, drawing layers[key] in each (key, fill, frame) of styles, in order."""
    view = pya.LayoutView()
    view.show_layout(picture, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    for key, fill, frame in styles:
        properties = pya.LayerPropertiesNode()
        properties.source = f"{picture.get_info(layers[key]).layer}/0"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    bounds = canvas.bbox()
    height = round(width * bounds.height() / bounds.width())
    say(f"writing {out}, {width} x {height} px")
    view.save_image_with_options(out, width, height, 1, 2, 0, pya.DBox(), False)
    say(f"wrote {os.path.getsize(out) // 1024} KB")


if __name__ == "__main__":
    main()
