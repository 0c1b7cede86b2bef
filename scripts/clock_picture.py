#!/usr/bin/env python3
# Routed clock nets of the final layout

import argparse
import os
import re

import pya

from layout_picture import fail, read_def, read_lef, render, say

# Wire colours by layer, and the width drawn in microns
LAYER_COLORS = {"Metal2": 0x7fb3e6, "Metal3": 0x2e9e3a, "Metal4": 0xc8102e, "Metal5": 0x1f3fbf}
OTHER_COLOR = 0xa0a0a0
WIRE_WIDTH = 2.0
SRAM_COLOR = 0xd0d0d0


def clock_routes(path):
    """Segments of every net with USE CLOCK, as (layer, x1, y1, x2, y2) in database units."""
    segments = []
    section = None
    clock = False
    layer = None
    last = None
    pending = []
    with open(path, errors="replace") as channel:
        for line in channel:
            if line.startswith("NETS"):
                section = "nets"
                continue
            if section != "nets":
                continue
            if line.startswith("END NETS"):
                break

            # Start of a net, whose use comes after its connections
            if line.startswith("    - "):
                clock = False
                pending = []
            if "+ USE CLOCK" in line:
                clock = True
            match = re.search(r"(?:ROUTED|NEW) (\w+)", line)
            if match:
                layer = match.group(1)
                last = None
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", line):
                if layer is None:
                    continue
                point = (int(x) if x != "*" else last[0], int(y) if y != "*" else last[1])
                if last is not None and point != last:
                    pending.append((layer, *last, *point))
                last = point
            if line.rstrip().endswith(";"):
                if clock:
                    segments += pending
                pending = []
                layer = None
                last = None
    return segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=700)
    args = parser.parse_args()

    kit = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref")
    if "$PDK_ROOT" in kit:
        fail("PDK_ROOT is not set")
    if not os.path.exists(args.def_file):
        fail(f"no {args.def_file}")

    # Read the design and its clock routing
    say(f"reading {args.def_file}")
    die, units, components, _ = read_def(args.def_file)
    srams = sorted({master for master, *_ in components.values() if master.startswith("RM_IHPSG13")})
    sizes, _ = read_lef([kit + f"/sg13g2_sram/lef/{name}.lef" for name in srams])
    segments = clock_routes(args.def_file)
    if not segments:
        fail(f"{args.def_file} has no routed clock net")
    say(f"{len(segments)} clock wire segments read")

    # Draw the die, the SRAMs and the clock wires by layer
    picture = pya.Layout()
    picture.dbu = 1.0 / units
    canvas = picture.cell(picture.add_cell("clocks"))
    layers = {"die": picture.layer(100, 0), "sram": picture.layer(101, 0), "other": picture.layer(102, 0)}
    for index, name in enumerate(LAYER_COLORS):
        layers[name] = picture.layer(index + 1, 0)
    canvas.shapes(layers["die"]).insert(pya.Box(*die))
    for name, (master, x, y, _) in components.items():
        if master.startswith("RM_IHPSG13"):
            width, height = sizes[master]
            canvas.shapes(layers["sram"]).insert(pya.Box(x, y, x + round(width * units), y + round(height * units)))
    half = round(WIRE_WIDTH * units / 2)
    lengths = {}
    for layer, x1, y1, x2, y2 in segments:
        key = layer if layer in LAYER_COLORS else "other"
        box = pya.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
        canvas.shapes(layers[key]).insert(box)
        lengths[layer] = lengths.get(layer, 0) + abs(x2 - x1) + abs(y2 - y1)
    for layer in sorted(lengths):
        say(f"{layer}: {lengths[layer] / units:,.0f} um of clock wire")

    # Render
    styles = [("die", 0xffffff, 0x404040), ("sram", SRAM_COLOR, 0x808080), ("other", OTHER_COLOR, OTHER_COLOR)]
    styles += [(name, color, color) for name, color in LAYER_COLORS.items()]
    render(picture, canvas, layers, styles, args.out, args.width)


if __name__ == "__main__":
    main()
