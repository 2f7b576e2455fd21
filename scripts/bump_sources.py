#!/usr/bin/env python3
"""Prints the [power] feed points of signoff/pekan_sce.toml: the M9 straps under each bump pad."""
import argparse
import re
import sys

# a point every 2 um along each strap under a pad, as in early_ir.tcl
POINT_STEP = 2.0


def read_settings(path):
    settings = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*set\s+(\w+)\s+([-\d.]+)\s*$", line)
            if match:
                settings[match.group(1)] = float(match.group(2))
    return settings


def read_straps(path, layer):
    """Centre x, bottom, top and width of each vertical strap of VDD and VSS on a layer."""
    with open(path) as file:
        text = file.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / scale for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        sys.exit(f"{path}: no SPECIALNETS")
    straps = {}
    for net in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        name = net.split()[0]
        wire = rf"(?:ROUTED|NEW) {layer} (\d+)(?: \+ SHAPE \w+)? \( (-?\d+) (-?\d+) (?:-?\d+ )?\) \( (\*|-?\d+) (\*|-?\d+) (?:-?\d+ )?\)"
        for width, x0, y0, x1, y1 in re.findall(wire, net):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 != x1:
                continue
            low, high = sorted((int(y0), int(y1)))
            straps.setdefault(name, []).append((int(x0) / scale, low / scale, high / scale, int(width) / scale))
    return die, straps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, help="settings.tcl with bump_pitch and pad_size")
    parser.add_argument("def_file", help="placed or routed DEF with the supply straps")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    pitch = settings["bump_pitch"]
    pad = settings["pad_size"]
    die, straps = read_straps(arguments.def_file, "M9")
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            sys.exit(f"{arguments.def_file}: no M9 straps on {net}")

    # 50 um checkerboard centred on the die, VDD where the indices sum even
    width = die[2] - die[0]
    height = die[3] - die[1]
    columns = int((width - pad) / pitch) + 1
    rows = int((height - pad) / pitch) + 1
    x0 = die[0] + (width - (columns - 1) * pitch) / 2
    y0 = die[1] + (height - (rows - 1) * pitch) / 2

    print(f"# from scripts/bump_sources.py --settings {arguments.settings} {arguments.def_file}")
    print(f"# {columns} x {rows} bumps at {pitch:g} um, points every {POINT_STEP:g} um on the M9 straps under each {pad:g} um pad")
    print("[power]")
    for net, parity in (("VDD", 0), ("VSS", 1)):
        points = []
        bumps = 0
        for i in range(columns):
            for j in range(rows):
                if (i + j) % 2 != parity:
                    continue
                x = x0 + i * pitch
                y = y0 + j * pitch
                found = 0
                for strap_x, bottom, top, strap_width in straps[net]:
                    if abs(strap_x - x) > pad / 2 - strap_width / 2:
                        continue
                    point_y = y - pad / 2 + POINT_STEP / 2
                    while point_y < y + pad / 2:
                        if bottom < point_y < top:
                            points.append((strap_x, point_y))
                            found += 1
                        point_y += POINT_STEP
                if not found:
                    sys.exit(f"{net} bump at ({x:.3f}, {y:.3f}) has no M9 strap of its net under its pad")
                bumps += 1
        print(f"# {net}: {bumps} bumps, {len(points)} points")
        print(f"sources.{net} = [")
        for x, y in points:
            print(f'  ["M9", {x:.3f}, {y:.3f}],')
        print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
