#!/usr/bin/env python3
"""Picture of a placed level, cells coloured by the unit they belong to.

With --changed-from, the picture shows instead which cells differ from
another DEF of the same level (an ECO against its base): cells added, or
with another master or place, in red over the unchanged ones in grey."""

import argparse
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_floorplan  # noqa: E402

# instance name patterns and colours, first match wins
GROUPS = {
    "mie_slice": [
        (r"^u_ring\.unit\[0\]", 0xE6194B), (r"^u_ring\.unit\[1\]", 0xF58231),
        (r"^u_ring\.unit\[2\]", 0xFFE119), (r"^u_ring\.unit\[3\]", 0x3CB44B),
        (r"^u_ring\.unit\[4\]", 0x42D4F4), (r"^u_ring\.unit\[5\]", 0x4363D8),
        (r"^u_ring\.", 0x911EB4), (r"^u_finish\.", 0xF032E6),
        (r"^u_table\.", 0xA9A9A9), (r"^u_store\.", 0x9A6324),
    ],
    "mie_version": [
        (r"^u_replacement\.", 0xE6194B), (r"^u_walker\.", 0x3CB44B),
        (r"^u_spill_queue\.", 0x4363D8), (r"^u_store\.", 0xF58231),
        (r"^u_miss", 0xFFE119),
    ],
    "mie_top": [
        (r"^u_intake\.", 0xE6194B), (r"^u_dealer\.", 0xF58231), (r"^u_merge\.", 0xFFE119),
        (r"^u_regs\.", 0x3CB44B), (r"^u_control\.", 0x42D4F4), (r"^u_table_port\.", 0x4363D8),
        (r"^u_xbar_stage1\.", 0x911EB4), (r"^u_xbar_stage2\.", 0xF032E6),
        (r"^u_clocks\.", 0x9A6324),
    ],
}
OTHER_COLOUR = 0x505050
MACRO_COLOUR = 0xC8C8C8


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(GROUPS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--changed-from", dest="base_def",
                        help="DEF to compare with; its unchanged cells are drawn grey")
    parser.add_argument("output")
    arguments = parser.parse_args()

    platform_lefs = [os.path.join(check_floorplan.PLATFORM, "lef", name)
                     for name in os.listdir(os.path.join(check_floorplan.PLATFORM, "lef"))
                     if name.endswith(".lef") and "tech" not in name]
    sizes = check_floorplan.read_lef_sizes(platform_lefs + arguments.lef)
    design = check_floorplan.read_def(arguments.def_file)
    dbu = design["dbu"]

    layout = kdb.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell(arguments.level)
    groups = GROUPS[arguments.level]
    base = None
    if arguments.base_def:
        base = check_floorplan.read_def(arguments.base_def)["components"]
        groups = [(None, 0xE6194B)]
    layers = [layout.layer(index + 1, 0) for index in range(len(groups))]
    other_layer = layout.layer(100, 0)
    macro_layer = layout.layer(101, 0)
    die_layer = layout.layer(102, 0)
    top.shapes(die_layer).insert(kdb.Box(*design["die"]))

    changed = 0
    for name, (master, status, x, y, orient) in design["components"].items():
        if master not in sizes or status == "UNPLACED":
            continue
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = kdb.Box(x, y, x + round(width * dbu), y + round(height * dbu))
        if master.startswith("fakeram") or master.startswith("mie_"):
            top.shapes(macro_layer).insert(box)
            top.shapes(macro_layer).insert(kdb.Text(name, kdb.Trans(box.center())))
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        layer = other_layer
        if base is not None:
            if base.get(name) is None or base[name][0] != master or base[name][2:4] != (x, y):
                layer = layers[0]
                changed += 1
        else:
            for index, (pattern, colour) in enumerate(groups):
                if re.search(pattern, name):
                    layer = layers[index]
                    break
        top.shapes(layer).insert(box)

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "true")
    view.show_layout(layout, False)
    view.clear_layers()

    def add(layer_index, colour, frame, stipple):
        properties = klay.LayerPropertiesNode()
        info = layout.get_info(layer_index)
        properties.source = "%d/%d" % (info.layer, info.datatype)
        properties.fill_color = colour
        properties.frame_color = frame
        properties.dither_pattern = stipple
        view.insert_layer(view.end_layers(), properties)

    add(die_layer, 0xFFFFFF, 0x000000, 1)
    add(other_layer, 0xD0D0D0 if base is not None else OTHER_COLOUR,
        0xD0D0D0 if base is not None else OTHER_COLOUR, 0)
    for layer_index, (pattern, colour) in zip(layers, groups):
        add(layer_index, colour, colour, 0)
    add(macro_layer, MACRO_COLOUR, 0x000000, 0)
    view.max_hier()
    view.zoom_fit()
    die = design["die"]
    height = int(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(arguments.output, arguments.width, height)
    if base is not None:
        if changed == 0:
            print("FAIL: no cell differs from %s" % arguments.base_def)
            return 1
        print("%d cells differ from %s" % (changed, arguments.base_def))
    print("wrote %s (%d x %d)" % (arguments.output, arguments.width, height))
    return 0


if __name__ == "__main__":
    sys.exit(main())
