"""Streams a level's final DEF to GDS, with the cells' own layouts merged in.

Run by klayout in batch mode: klayout -zz -r flow/gds.py -rd def=... -rd out=...
-rd top=... -rd lefs="..." -rd gds="..." -rd tech=...lyt -rd empty=REGEX
"""

import os
import re
import sys

import pya

technology = pya.Technology()
technology.load(globals()["tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = globals()["lefs"].split()
options.lefdef_config.read_lef_with_def = False


# A routed wire may end in a stub shorter than the wire's half width, with no
# extension, after a point with the default one: "( 80940 * ) ( 80937 * 0 )".
# The database draws each segment with its own ends, so the segment before the
# stub reaches half a width past the point; klayout draws the path with the
# stub's end only, and the GDS lost 6 nm of M2 on 8 wires of the top (run r14,
# sign-off gds/wires). Such a stub starts a path of its own.
def routing_widths(lef_paths):
    widths = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*LAYER (\S+)\s*$(.*?)^\s*END \1", text, re.S | re.M):
            name, body = match.groups()
            width = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
            if re.search(r"TYPE ROUTING", body) and width:
                widths[name] = float(width.group(1))
    return widths


def split_stubs(text, widths, units):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    token = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+([-\d]+))?\s*\)"
                       r"|\+\s*ROUTED\s+(\S+)|\bNEW\s+(\S+)|(RECT\s*\((?:\s*-?\d+){4}\s*\))|;|[^\s()]+")
    out = [text[:start]]
    last = start
    layer = None
    path = []  # resolved points of the path on layer, with their extensions
    x = y = None
    count = 0
    for match in token.finditer(text, start, end):
        px, py, extension, routed, new, patch = match.groups()
        word = match.group(0)
        if patch:
            # a patch beside the last point, drawn as it stands
            path = []
        elif routed or new:
            layer = routed or new
            path = []
        elif word == ";":
            layer = None
            path = []
        elif layer is None or word == "TAPER":
            continue
        elif px is not None:
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            # a point repeated in place, as after a via, sets its extension
            if path and path[-1][:2] == (x, y):
                path[-1] = (x, y, extension)
                continue
            if extension is not None and len(path) >= 2 and path[-1][2] is None:
                previous_x, previous_y = path[-1][:2]
                if abs(x - previous_x) + abs(y - previous_y) < widths[layer] * units / 2:
                    out.append(text[last:match.start()])
                    out.append(f"NEW {layer} ( {previous_x} {previous_y} ) ")
                    last = match.start()
                    count += 1
            path.append((x, y, extension))
        elif re.fullmatch(r"VIA(\d)(\d)\w*", word):
            lower, upper = re.match(r"VIA(\d)(\d)", word).groups()
            layer = f"M{upper}" if layer == f"M{lower}" else f"M{lower}"
            path = [(x, y, None)]
        else:
            print(f"ERROR: {word} in a routed wire is not read")
            sys.exit(1)
    out.append(text[last:])
    return "".join(out), count


def_text = open(globals()["def"]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
def_text, stubs = split_stubs(def_text, routing_widths(options.lefdef_config.lef_files), units)
print(f"{stubs} wire stubs drawn as paths of their own")
stream_def = os.path.join(os.path.dirname(globals()["out"]), "stream.def")
with open(stream_def, "w") as handle:
    handle.write(def_text)

layout = pya.Layout()
layout.read(stream_def, options)
os.remove(stream_def)
top_name = globals()["top"]
top_index = layout.cell(top_name).cell_index()

# the DEF gives each cell its LEF abstract, which the cell's own layout replaces
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()
        cell.ghost_cell = True

# a cell that is already filled, such as a standard cell that the partition's
# stream repeats, keeps its first layout
merge_options = pya.LoadLayoutOptions()
merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for stream in globals()["gds"].split():
    layout.read(stream, merge_options)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(layout.cell(top_name))

# a cell left empty has no layout, which only the kit's fake SRAMs may lack
allowed = re.compile(globals()["empty"])
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not allowed.fullmatch(cell.name):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"ERROR: cell {cell.name} is not placed under {top_name}")
        errors += 1
if errors:
    sys.exit(1)

# no time stamps, so that the same layout gives the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
merged.write(globals()["out"], options)
print(f"wrote {globals()['out']}: {sum(1 for _ in merged.each_cell())} cells")
