import argparse
import re

parser = argparse.ArgumentParser(description="rising arcs of a timing view, a row an arc and a column a corner")
parser.add_argument("--load", type=float, default=11.52, help="output load in fF, one of the view's index points")
parser.add_argument("--arc", action="append", required=True,
                    help="PIN:RELATED:TYPE, TYPE one of max_clock_tree_path, rising_edge, falling_edge, setup_rising, hold_rising")
parser.add_argument("views", nargs="+", help="CORNER=FILE")
arguments = parser.parse_args()


def pin_blocks(text):
    for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text):
        depth = 1
        position = match.end()
        while depth:
            opening = text.find("{", position)
            closing = text.find("}", position)
            if opening != -1 and opening < closing:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = closing + 1
        yield match.group(1), text[match.end():position]


def rise_value(timing, load):
    table = re.search(r'(?:cell_rise|rise_constraint)\((\w+)\)\s*\{(.*?)\}', timing, re.S)
    if not table:
        return None
    values = [float(v) for v in re.search(r'values\("([^"]+)"\)', table.group(2)).group(1).split(",")]
    if table.group(1) == "scalar":
        return values[0]
    index = [float(v) for v in re.search(r'index_1\("([^"]+)"\)', table.group(2)).group(1).split(",")]
    for point, value in zip(index, values):
        if abs(point - load) < 1e-6:
            return value
    raise SystemExit(f"load {load} fF is not an index point ({index})")


columns = []
for view in arguments.views:
    corner, path = view.split("=", 1)
    pins = dict(pin_blocks(open(path).read()))
    if not pins:
        raise SystemExit(f"{path}: no pins")
    found = []
    for arc in arguments.arc:
        pin, related, kind = arc.split(":")
        if pin not in pins:
            raise SystemExit(f"{path}: no pin {pin}")
        value = None
        for timing in re.findall(r'timing\(\)\s*\{(.*?\n      \})', pins[pin], re.S):
            if re.search(rf'timing_type\s*:\s*{kind};', timing) and (
                    not related or re.search(rf'related_pin\s*:\s*"{re.escape(related)}"', timing)):
                value = rise_value(timing, arguments.load)
        if value is None:
            raise SystemExit(f"{path}: no {kind} arc at {pin} from {related or 'itself'}")
        found.append(value)
    columns.append((corner, found))

print("arc," + ",".join(corner for corner, _ in columns))
for row, arc in enumerate(arguments.arc):
    print(arc + "," + ",".join(f"{values[row]:.1f}" for _, values in columns))
