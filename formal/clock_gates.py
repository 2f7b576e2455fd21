import json
import sys

CELL = "ICGx1_ASAP7_75t_R"

source, target = sys.argv[1], sys.argv[2]
design = json.load(open(source))
tops = [module for module in design["modules"].values() if module.get("attributes", {}).get("top")]
if len(tops) != 1:
    sys.exit("clock_gates: expected one top module, found %d" % len(tops))
top = tops[0]
cells = top["cells"]
next_bit = 1 + max(bit for net in top["netnames"].values() for bit in net["bits"] if isinstance(bit, int))

# the kit's gate latches its enable while the clock is low, so a flop behind it
# loads at a rising edge exactly when the enable was high in the cycle before.
# The solvers see one clock, so such a flop becomes an enable flop on it.
gates = {}
for name, cell in list(cells.items()):
    if cell["type"] != CELL:
        continue
    ports = cell["connections"]
    enable = ports["ENA"][0]
    if ports["SE"][0] != "0":
        enable = next_bit
        next_bit += 1
        cells[name + "$enable"] = {
            "hide_name": 1,
            "type": "$or",
            "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": ports["ENA"], "B": ports["SE"], "Y": [enable]},
        }
    gates[ports["GCLK"][0]] = (ports["CLK"][0], enable)
    del cells[name]

clocks = {clock for clock, _ in gates.values()}
if len(clocks) != 1 or clocks & set(gates):
    sys.exit("clock_gates: gates must share one ungated clock")

# every flop behind a gate takes the gate's enable instead
moved = 0
for name, cell in cells.items():
    ports = cell["connections"]
    if cell["type"] == "$dff" and ports["CLK"][0] in gates:
        clock, enable = gates[ports["CLK"][0]]
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["port_directions"]["EN"] = "input"
        ports["CLK"] = [clock]
        ports["EN"] = [enable]
        moved += 1
        continue
    for port, bits in ports.items():
        if cell["port_directions"].get(port) == "input" and set(bits) & set(gates):
            sys.exit("clock_gates: gated clock reaches %s port %s of %s" % (cell["type"], port, name))

if not moved:
    sys.exit("clock_gates: no gated flops")
flop_clocks = {cell["connections"]["CLK"][0] for cell in cells.values() if cell["type"] in ("$dff", "$dffe")}
if flop_clocks != clocks:
    sys.exit("clock_gates: flops on more than the one clock")
print("clock_gates: %d gates, %d flops moved to enables" % (len(gates), moved))
json.dump(design, open(target, "w"))
