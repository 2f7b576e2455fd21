import argparse
import re
import sys

instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")
assign_pattern = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)


def read_netlist(path):
    text = open(path).read()
    instances = []
    loads = {}
    for master, name, body in instance_pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in pin_pattern.findall(body)}
        instances.append((master, name, pins))
        for pin, net in pins.items():
            loads.setdefault(net, []).append((master, name, pins, pin))
    for target, source in assign_pattern.findall(text):
        loads.setdefault(source, []).append(("assign", target, {"Y": target}, "A"))
    return loads


def is_scan_flop(master):
    return master.startswith("SDF")


def is_repeater(master):
    return master.startswith(("BUF", "INV", "assign"))


def next_link(loads, net, depth=0):
    if depth > 0 and re.fullmatch(r"scan_out\[\d+\]", net):
        return []
    for master, name, pins, pin in loads.get(net, []):
        if is_scan_flop(master) and pin == "SI":
            return [(master, name, pins)]
    if depth > 3:
        return None
    for master, name, pins, pin in loads.get(net, []):
        if is_repeater(master) and pin == "A":
            rest = next_link(loads, pins["Y"], depth + 1)
            if rest is not None:
                return [(master, name, pins)] + rest
    return None


def trace(loads, chain):
    net = f"scan_in[{chain}]"
    target = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    seen = set()
    while net != target:
        links = next_link(loads, net)
        if links is None:
            return None, f"chain {chain} ends at net {net} after {len(flops)} flops"
        for master, name, pins in links:
            if name in seen:
                return None, f"chain {chain} loops at {name}"
            seen.add(name)
            if is_scan_flop(master):
                flops.append(name)
                inversions += 1
                net = pins["QN"]
            elif master.startswith("INV"):
                inversions += 1
                net = pins["Y"]
            else:
                net = pins["Y"]
    return (flops, inversions % 2), None


def break_chain(path, output, flop):
    # tie the flop's scan input low, so the chain holds a constant from there on
    text = open(path).read()
    start = text.index(f" {flop} ")
    end = text.index(");", start)
    body = re.sub(r"\.SI\([^()]*\)", ".SI(1'b0)", text[start:end])
    open(output, "w").write(text[:start] + body + text[end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=2)
    parser.add_argument("--break-chain", type=int)
    parser.add_argument("--output")
    arguments = parser.parse_args()

    loads = read_netlist(arguments.netlist)
    failed = False
    for chain in range(arguments.chains):
        result, error = trace(loads, chain)
        if error:
            print(f"error: {error}", file=sys.stderr)
            failed = True
            continue
        flops, polarity = result
        print(f"chain {chain} length {len(flops)} polarity {polarity}")
        if chain == arguments.break_chain:
            victim = flops[len(flops) // 2]
            break_chain(arguments.netlist, arguments.output, victim)
            print(f"chain {chain} broken at {victim} (flop {len(flops) // 2 + 1})", file=sys.stderr)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
