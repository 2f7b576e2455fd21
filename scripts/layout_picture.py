import argparse
import glob
import os
import re
import struct
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--width", type=int, default=480)
arguments = parser.parse_args()

# cell sizes from the kit's LEFs and any block LEF
platform = os.path.expandvars("$FLOW_HOME/platforms/asap7/lef")
sizes = {}
classes = {}
for path in sorted(glob.glob(f"{platform}/*.lef")) + arguments.lef:
    text = open(path).read()
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        name, body = match.groups()
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        kind = re.search(r"CLASS (\w+)", body)
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            classes[name] = kind.group(1) if kind else "CORE"

text = open(arguments.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
width = arguments.width
scale = width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale)
image = [[(255, 255, 255)] * width for _ in range(height)]

colours = {"CORE": (150, 170, 200), "BLOCK": (60, 90, 150), "RING": (60, 90, 150), "PAD": (60, 90, 150)}
components = text.split("COMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
placed = re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", components)

# blocks first, so that cells on top of them stay visible
placed.sort(key=lambda row: classes.get(row[1], "CORE") == "CORE")
for name, master, x, y, orient in placed:
    if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    colour = (120, 170, 120) if master == "sce_partition" else colours.get(classes[master], colours["CORE"])
    left = int((float(x) / units - die[0]) * scale)
    right = max(left + 1, int((float(x) / units + w - die[0]) * scale))
    bottom = int((float(y) / units - die[1]) * scale)
    top = max(bottom + 1, int((float(y) / units + h - die[1]) * scale))
    for row in range(max(bottom, 0), min(top, height)):
        line = image[height - 1 - row]
        for column in range(max(left, 0), min(right, width)):
            line[column] = colour

# die outline
for column in range(width):
    image[0][column] = image[height - 1][column] = (0, 0, 0)
for row in range(height):
    image[row][0] = image[row][width - 1] = (0, 0, 0)

raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in image)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(arguments.png, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    file.write(chunk(b"IEND", b""))
