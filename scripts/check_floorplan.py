#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import sys

# targets of the specification, by level
TARGETS = {
    "sce_partition": {
        "utilization": 0.53,
        "utilization_band": (0.50, 0.60),
        "outline": (123.714, 89.640),
        "aspect_ratio": (1.3, 1.5),
        "max_routing_layer": "M6",
        "supply_layers": {"M6"},
        "pin_sides": {"*": "south"},
        "pin_span": (0.5, 1.0),
        "sram_orientations": {"N", "FN"},
        "scan_chains": {"clk": [0, 1]},
    },
    "pekan_sce": {
        "outline": (260.388, 306.720),
        "utilization": 0.45,
        "utilization_band": (0.25, 0.56),
        "max_routing_layer": "M7",
        "supply_layers": {"M8", "M9"},
        "pin_sides": {
            "vox_in_*": "west", "clk": "west", "rst_n": "west",
            "res_out_*": "east", "tap_*": "south", "scan_*": "south",
        },
        "sram_orientations": {"N", "FN"},
        "partition_orientations": {
            "u_partition0": "N", "u_partition1": "FN", "u_partition2": "FS", "u_partition3": "S",
        },
        "max_channel_width": 12.0,
        "band_thirds": {"u_ingress": 0, "u_gather": 1, "u_result": 2},
        "scan_chains": {"clk": [8, 9, 10], "tap_tck": [11]},
        "partition_chains": 8,
    },
}

ORIENTATIONS = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PIN_CLEARANCE = 5.0
MAX_SLVT_PCT = 25.0


def read_settings(path):
    settings = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if not match:
                continue
            name, value = match.groups()
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            settings[name] = value.split()
    return settings


def read_lef_sizes(paths):
    sizes = {}
    pins = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            pins[name] = re.findall(r"PIN (\S+)", body)
    return sizes, pins


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    with open(path) as file:
        text = file.read()
    design["name"] = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    design["rows"] = [tuple(int(value) for value in row) for row in rows]

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in (section.group(1) if section else "").split(";"):
        match = re.search(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][unescape(name)] = (master, int(x), int(y), orient, status)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in (section.group(1) if section else "").split(";"):
        match = re.search(r"- (\S+) \+ NET (\S+)", entry)
        if not match:
            continue
        use = re.search(r"\+ USE (\w+)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"][unescape(match.group(1))] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "location": (int(place.group(1)), int(place.group(2))) if place else None,
        }

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d|Pad) ", section.group(1)))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in (section.group(1) if section else "").split(";\n"):
        match = re.search(r"- (\S+)", entry)
        if not match:
            continue
        terminals = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry)]
        design["nets"][unescape(match.group(1))] = terminals
    return design


def orientation_size(size, orient):
    width, height = size
    return (height, width) if orient in {"E", "W", "FE", "FW"} else (width, height)


def box(design, sizes, name):
    master, x, y, orient, _ = design["components"][name]
    width, height = orientation_size(sizes[master], orient)
    scale = design["dbu"]
    return (x / scale, y / scale, x / scale + width, y / scale + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check(arguments):
    failures = []
    settings = read_settings(arguments.settings)
    design = read_def(arguments.def_file)
    level = design["name"]
    if level not in TARGETS:
        return [f"no targets for design {level}"]
    target = TARGETS[level]
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    lefs = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [os.path.join(platform, "lef", f"{macro}.lef") for macro in settings.get("macros", [])]
    lefs += arguments.block
    sizes, lef_pins = read_lef_sizes(lefs)
    scale = design["dbu"]
    die = [value / scale for value in design["die"]]

    # settings against the targets
    if float(settings.get("utilization", ["0"])[0]) != target["utilization"]:
        failures.append(f"settings: utilization {settings.get('utilization')} is not the target {target['utilization']}")
    for name in ("max_routing_layer",):
        if settings.get(name, [None])[0] != target[name]:
            failures.append(f"settings: {name} {settings.get(name)} is not {target[name]}")
    outline = tuple(round(die[index + 2] - die[index], 3) for index in (0, 1))
    print(f"{level}: outline {outline[0]:.3f} x {outline[1]:.3f} um")
    if outline != target["outline"]:
        failures.append(f"outline {outline[0]:.3f} x {outline[1]:.3f} um is not the fixed {target['outline'][0]:.3f} x {target['outline'][1]:.3f} um")
    if tuple(float(value) for value in settings.get("die_size", [])) != target["outline"]:
        failures.append(f"settings: die_size {settings.get('die_size')} is not the fixed outline {target['outline']}")
    if "aspect_ratio" in target:
        ratio = outline[0] / outline[1]
        if not target["aspect_ratio"][0] <= ratio <= target["aspect_ratio"][1]:
            failures.append(f"aspect ratio {ratio:.2f} outside {target['aspect_ratio']}")
    if "max_channel_width" in target:
        width = float(settings.get("channel_width", ["1e9"])[0])
        if width > target["max_channel_width"]:
            failures.append(f"settings: channel width {width} um over {target['max_channel_width']} um")
    halo = float(settings.get("macro_halo", ["0"])[0])
    if halo <= 0:
        failures.append("settings: no macro halo")

    missing = {component[0] for component in design["components"].values()} - set(sizes)
    if missing:
        return failures + [f"no LEF size for {', '.join(sorted(missing))}"]

    # utilization of the core, with macros and taps but no fillers; at the
    # top the partitions are left out of both sides, so the figure is the band's
    margin = float(settings["core_margin"][0])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = {name: component for name, component in design["components"].items() if sizes[component[0]][1] > 0.27}
    used = 0.0
    for name, component in design["components"].items():
        width, height = sizes[component[0]]
        if component[0] == "sce_partition":
            core_area -= width * height
        elif not component[0].startswith("FILLER"):
            used += width * height
    utilization = used / core_area
    low, high = target["utilization_band"]
    print(f"{level}: utilization {utilization:.3f} (band {low} to {high})")
    if not low <= utilization <= high:
        failures.append(f"utilization {utilization:.3f} outside {low} to {high}")

    # SLVT share of the logic cells; fillers and taps are left out
    logic = [component[0] for component in design["components"].values()
             if component[0].endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL"))
             and not component[0].startswith(("FILLER", "TAPCELL"))]
    slvt = sum(1 for master in logic if master.endswith("_ASAP7_75t_SL"))
    share = 100.0 * slvt / len(logic) if logic else 0.0
    print(f"{level}: SLVT share {share:.1f}% of {len(logic)} cells (at most {MAX_SLVT_PCT}%)")
    if not logic:
        failures.append("no standard cells found")
    elif share > MAX_SLVT_PCT:
        failures.append(f"SLVT share {share:.1f}% over {MAX_SLVT_PCT}%")

    # keep-outs around every macro
    macro_boxes = {name: box(design, sizes, name) for name in macros}
    for name, component in design["components"].items():
        if name in macros or component[0].startswith("FILLER"):
            continue
        cell = box(design, sizes, name)
        for macro, outline in macro_boxes.items():
            grown = (outline[0] - halo + 0.001, outline[1] - halo + 0.001, outline[2] + halo - 0.001, outline[3] + halo - 0.001)
            if overlaps(cell, grown):
                failures.append(f"{name} lies within {halo} um of {macro}")
                break

    # SRAM orientation, with the pin edge facing open rows
    for name, component in macros.items():
        master, _, _, orient, status = component
        if status != "FIXED":
            failures.append(f"{name} is not fixed")
        if not master.startswith("fakeram"):
            continue
        if orient not in target["sram_orientations"]:
            failures.append(f"{name} is placed {orient}, its pins must face the logic (N or FN)")
            continue
        outline = macro_boxes[name]
        if orient == "N":
            front = (outline[0] - PIN_CLEARANCE, outline[1], outline[0], outline[3])
        else:
            front = (outline[2], outline[1], outline[2] + PIN_CLEARANCE, outline[3])
        if front[0] < core[0] - 0.001 or front[2] > core[2] + 0.001:
            failures.append(f"{name} has its pin edge on the core boundary")
        for other, outline_other in macro_boxes.items():
            if other != name and overlaps(front, outline_other):
                failures.append(f"{name} has its pin edge against {other}")

    # partitions and the channels between them
    for name, orient in target.get("partition_orientations", {}).items():
        if name not in design["components"]:
            failures.append(f"{name} is missing")
        elif design["components"][name][3] != orient:
            failures.append(f"{name} is placed {design['components'][name][3]}, not {orient}")
    if "max_channel_width" in target:
        outlines = [macro_boxes[name] for name in target["partition_orientations"] if name in macro_boxes]
        for first in outlines:
            for second in outlines:
                if first[2] <= second[0] and first[1] < second[3] and second[1] < first[3]:
                    gap = second[0] - first[2]
                    print(f"{level}: channel of {gap:.3f} um")
                    if gap > target["max_channel_width"]:
                        failures.append(f"channel of {gap:.3f} um is wider than {target['max_channel_width']} um")

    # band order along the data flow: ingress west, gather central, result east
    for unit, third in target.get("band_thirds", {}).items():
        xs = [component[1] / scale for name, component in design["components"].items() if name.startswith(unit + ".")]
        if not xs:
            failures.append(f"no cells of {unit}")
            continue
        centre = sum(xs) / len(xs)
        found = min(2, int(3 * (centre - die[0]) / (die[2] - die[0])))
        print(f"{level}: {unit} centred at x {centre:.1f} um")
        if found != third:
            failures.append(f"{unit} is centred at x {centre:.1f} um, not in the {('west', 'middle', 'east')[third]} third")

    # pin sides and layers
    pin_layers = {}
    if "pin_layer" in settings:
        pin_layers = {side: settings["pin_layer"][0] for side in ("south", "north", "east", "west")}
    if "side_layers" in settings:
        values = settings["side_layers"]
        pin_layers = dict(zip(values[0::2], values[1::2]))
    for name, pin in design["pins"].items():
        if pin["use"] != "SIGNAL" or pin["location"] is None:
            continue
        x, y = (value / scale for value in pin["location"])
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        wanted = next((want for pattern, want in target["pin_sides"].items() if fnmatch.fnmatchcase(name, pattern)), None)
        if wanted and side != wanted:
            failures.append(f"pin {name} is on the {side} edge, not {wanted}")
        if "pin_span" in target and side == "south":
            low, high = target["pin_span"]
            if not die[0] + low * (die[2] - die[0]) <= x <= die[0] + high * (die[2] - die[0]):
                failures.append(f"pin {name} at x {x:.3f} um is outside the east half of the edge")
        if pin_layers and pin["layer"] != pin_layers.get(side):
            failures.append(f"pin {name} is on {pin['layer']}, not {pin_layers.get(side)}")
        if LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(target["max_routing_layer"]):
            failures.append(f"pin {name} is on {pin['layer']}, above {target['max_routing_layer']}")

    # supply layers
    top_supply = max(design["special_layers"], key=LAYER_ORDER.index) if design["special_layers"] else None
    if level == "sce_partition":
        supply_pins = {pin["layer"] for pin in design["pins"].values() if pin["use"] in {"POWER", "GROUND"}}
        if supply_pins != target["supply_layers"]:
            failures.append(f"supply pins on {sorted(supply_pins)}, not {sorted(target['supply_layers'])}")
        if top_supply and LAYER_ORDER.index(top_supply) > LAYER_ORDER.index("M6"):
            failures.append(f"supply wires reach {top_supply}, above M6")
    elif not target["supply_layers"] <= design["special_layers"]:
        failures.append(f"no supply straps on {sorted(target['supply_layers'] - design['special_layers'])}")

    failures += check_scan(design, target, settings)
    return failures


def check_scan(design, target, settings):
    failures = []
    components = design["components"]
    net_of = {}
    for net, terminals in design["nets"].items():
        for terminal in terminals:
            net_of[terminal] = net

    def clock_root(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            port = next((pin for owner, pin in design["nets"][net] if owner == "PIN"), None)
            if port:
                return port
            driver = next(((owner, pin) for owner, pin in design["nets"][net]
                           if owner != "PIN" and pin in {"Y", "GCLK"}), None)
            if driver is None:
                return None
            master = components[driver[0]][0]
            net = net_of.get((driver[0], "CLK" if master.startswith("ICG") else "A"))
        return None

    def follow(net):
        """The scan flop or partition input that a net reaches, through buffer trees
        and the HB delay cells of hold repair."""
        queue = [net]
        for net in queue:
            hops = [(owner, pin) for owner, pin in design["nets"].get(net, []) if owner != "PIN"]
            for owner, pin in hops:
                master = components.get(owner, ("",))[0]
                if pin == "SI" or (master == "sce_partition" and pin.startswith("scan_in")):
                    return (owner, pin)
            for owner, pin in hops:
                if pin == "A" and components.get(owner, ("",))[0].startswith(("BUF", "HB")) and len(queue) < 64:
                    queue.append(net_of.get((owner, "Y")))
        return None

    def reaches_port(net):
        queue = [net]
        for net in queue:
            for owner, pin in design["nets"].get(net, []):
                if owner == "PIN" and pin.startswith("scan_out"):
                    return pin
            for owner, pin in design["nets"].get(net, []):
                if pin == "A" and components.get(owner, ("",))[0].startswith(("BUF", "HB")) and len(queue) < 64:
                    queue.append(net_of.get((owner, "Y")))
        return None

    flops = {name for name, component in components.items() if component[0].startswith("SDF")}
    plain = [name for name, component in components.items() if component[0].startswith("DFF")]
    if plain:
        failures.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    stitched = any(net_of.get((flop, "SI")) for flop in flops)
    if not stitched:
        print(f"{design['name']}: scan chains not stitched")
        return failures

    seen = set()
    for root, chains in target["scan_chains"].items():
        for chain in chains:
            port = f"scan_in[{chain}]"
            net = net_of.get(("PIN", port))
            link = follow(net) if net else None
            members = []
            while link and link[0] in flops and link[0] not in seen:
                seen.add(link[0])
                members.append(link[0])
                net = net_of.get((link[0], "QN"))
                end = reaches_port(net) if net else None
                if end:
                    if end != f"scan_out[{chain}]":
                        failures.append(f"chain {chain} ends at {end}")
                    break
                link = follow(net) if net else None
            else:
                failures.append(f"chain {chain} does not reach scan_out[{chain}]")
            roots = {clock_root(member) for member in members}
            print(f"{design['name']}: chain {chain}, {len(members)} flops, clocks {sorted(str(r) for r in roots)}")
            if roots != {root}:
                failures.append(f"chain {chain} mixes clocks {sorted(str(r) for r in roots)}, expected {root}")
            if members and re.search(r"_sync\.stage1_reg$", members[-1]):
                failures.append(f"chain {chain} ends on synchronizer stage {members[-1]}")
    left = flops - seen
    if left:
        failures.append(f"{len(left)} scan flops are on no chain, such as {sorted(left)[0]}")
    for index in range(target.get("partition_chains", 0)):
        partition = f"u_partition{index // 2}"
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        link = follow(net) if net else None
        if link != (partition, f"scan_in[{index % 2}]"):
            failures.append(f"scan_in[{index}] does not reach {partition}/scan_in[{index % 2}]")
        net = net_of.get((partition, f"scan_out[{index % 2}]"))
        if (reaches_port(net) if net else None) != f"scan_out[{index}]":
            failures.append(f"{partition}/scan_out[{index % 2}] does not reach scan_out[{index}]")
    return failures


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of a placed level")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--block", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("def_file")
    arguments = parser.parse_args()
    failures = check(arguments)
    for failure in failures:
        print(f"FAIL {failure}")
    print("floorplan check failed" if failures else "floorplan check passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
