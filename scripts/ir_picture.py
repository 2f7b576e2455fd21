import argparse
import csv
import re
import struct
import zlib

parser = argparse.ArgumentParser(description="static IR drop map of a level, VDD left and VSS right")
parser.add_argument("def_file")
parser.add_argument("ir_dir")
parser.add_argument("png")
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
parser.add_argument("--top", type=float, default=0.0, help="drop in mV at the red end; default the worst")
arguments = parser.parse_args()

text = open(arguments.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
components = text.split("COMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
blocks = {}
for name, master, x, y in re.findall(r"- (\S+) (sce_partition|fakeram\S*) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
    blocks[name.replace("\\", "")] = (master, float(x) / units, float(y) / units)
sizes = {"sce_partition": (123.714, 89.64), "fakeram_256x128": (16.72, 84.0), "fakeram7_256x32": (8.36, 42.0),
         "fakeram7_64x256": (33.25, 46.8)}

scale = arguments.scale
width = int((die[2] - die[0]) * scale)
height = int((die[3] - die[1]) * scale)
gap = 8
maps = []
worst = 0.0
for net, reference in (("VDD", arguments.supply), ("VSS", 0.0)):
    grid = [[None] * width for _ in range(height)]
    fills = []
    for row in csv.DictReader(open(f"{arguments.ir_dir}/{net}.voltage.csv")):
        drop = abs(reference - float(row["Voltage"])) * 1e3
        worst = max(worst, drop)
        name = row["Instance"].replace("\\", "")
        if name in blocks:
            fills.append((name, drop))
            continue
        column = min(width - 1, int(float(row["X location"]) * scale))
        line = min(height - 1, int(float(row["Y location"]) * scale))
        if grid[line][column] is None or drop > grid[line][column]:
            grid[line][column] = drop
    for name, drop in fills:
        master, x, y = blocks[name]
        w, h = sizes[master]
        for line in range(int(y * scale), min(height, int((y + h) * scale))):
            for column in range(int(x * scale), min(width, int((x + w) * scale))):
                grid[line][column] = drop
    maps.append(grid)
top = arguments.top or worst


def colour(drop):
    if drop is None:
        return (255, 255, 255)
    t = max(0.0, min(1.0, drop / top))
    stops = [(0.0, (40, 40, 200)), (0.33, (40, 180, 80)), (0.66, (230, 210, 40)), (1.0, (200, 30, 30))]
    for (a, first), (b, second) in zip(stops, stops[1:]):
        if t <= b:
            f = (t - a) / (b - a)
            return tuple(int(first[i] + (second[i] - first[i]) * f) for i in range(3))


image = []
for line in range(height - 1, -1, -1):
    pixels = []
    for index, grid in enumerate(maps):
        pixels += [colour(value) for value in grid[line]]
        if index == 0:
            pixels += [(255, 255, 255)] * gap
    image.append(pixels)

# outlines of partitions and SRAMs
total = 2 * width + gap
for offset in (0, width + gap):
    for master, x, y in blocks.values():
        w, h = sizes[master]
        left, right = offset + int(x * scale), offset + min(width - 1, int((x + w) * scale))
        bottom, upper = int(y * scale), min(height - 1, int((y + h) * scale))
        for column in range(left, right + 1):
            image[height - 1 - bottom][column] = image[height - 1 - upper][column] = (0, 0, 0)
        for line in range(bottom, upper + 1):
            image[height - 1 - line][left] = image[height - 1 - line][right] = (0, 0, 0)

# colour bar under the maps, 0 to the top of the scale
bar = 10
for line in range(bar):
    image.append([(255, 255, 255)] * total)
for line in range(bar):
    image.append([colour(top * column / (total - 1)) for column in range(total)])

raw = b"".join(b"\x00" + bytes(v for pixel in line for v in pixel) for line in image)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(arguments.png, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", total, len(image), 8, 2, 0, 0, 0)))
    file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    file.write(chunk(b"IEND", b""))
print(f"{arguments.png}: scale 0 to {top:.2f} mV, worst {worst:.2f} mV")
