import argparse
import re
import sys

module_pattern = re.compile(r"^module\s+(\w+)\s*\(", re.M)
scan_port_pattern = re.compile(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", re.M)
instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|[^(){}]*)\)")
range_pattern = re.compile(r"^(\S+)\[(\d+):(\d+)\]$")
assign_pattern = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
keywords = ("module", "input", "output", "inout", "wire", "assign")
output_pins = ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN")


class Netlist:
    def __init__(self, path, blocks):
        text = open(path).read()
        modules = module_pattern.findall(text)
        if len(modules) != 1:
            raise ValueError(f"{path}: expected one module, found {len(modules)}")
        self.path = path
        self.text = text
        self.module = modules[0]
        port = scan_port_pattern.search(text)
        if not port:
            raise ValueError(f"{path}: no scan_in bus")
        self.chains = int(port.group(1)) + 1
        self.loads = {}
        self.scan_flops = 0
        self.block_instances = {}
        for master, name, body in instance_pattern.findall(text):
            if master in keywords:
                continue
            pins = {}
            for pin, connection in pin_pattern.findall(body):
                for bit, net in expand(pin, connection.strip()):
                    pins[bit] = net
            if master in blocks:
                self.block_instances[name] = master
            elif master.startswith("SDF"):
                self.scan_flops += 1
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((master, name, pins, pin))
        self.drivers = {}
        for net, users in self.loads.items():
            for master, name, pins, pin in users:
                if pin in output_pins or (master in blocks and pin.startswith("scan_out[")):
                    self.drivers.setdefault(net, []).append(f"{master} {name} pin {pin}")
        for target, source in assign_pattern.findall(text):
            self.loads.setdefault(source, []).append(("assign", target, {"Y": target}, "A"))
            self.drivers.setdefault(target, []).append(f"assign from {source}")


# bus pins of a block come as a concatenation, most significant bit first
def expand(pin, connection):
    if connection.startswith("{"):
        nets = [net.strip() for net in connection[1:-1].split(",")]
        return [(f"{pin}[{len(nets) - 1 - k}]", net) for k, net in enumerate(nets)]
    whole = range_pattern.match(connection)
    if whole:
        base, high, low = whole.group(1), int(whole.group(2)), int(whole.group(3))
        if high < low:
            raise ValueError(f"ascending range in .{pin}({connection})")
        return [(f"{pin}[{bit - low}]", f"{base}[{bit}]") for bit in range(high, low - 1, -1)]
    return [(pin, connection)]


def is_repeater(master):
    # HB cells are the delay buffers that hold repair puts on scan links
    return master.startswith(("BUF", "HB", "INV", "assign"))


def next_link(netlist, blocks, net, depth=0):
    if depth > 0 and re.fullmatch(r"scan_out\[\d+\]", net):
        return []
    for master, name, pins, pin in netlist.loads.get(net, []):
        if master.startswith("SDF") and pin == "SI":
            return [(master, name, pins, None)]
        if master in blocks:
            chain = re.fullmatch(r"scan_in\[(\d+)\]", pin)
            if chain:
                return [(master, name, pins, int(chain.group(1)))]
    # timing repair can string long runs of buffers on a scan link (30 from
    # u_ingress.seq_written[0]_reg in run r18)
    if depth > 64:
        return None
    for master, name, pins, pin in netlist.loads.get(net, []):
        if is_repeater(master) and pin == "A":
            rest = next_link(netlist, blocks, pins["Y"], depth + 1)
            if rest is not None:
                return [(master, name, pins, None)] + rest
    return None


class Chain:
    def __init__(self):
        self.flops = []
        self.own_flops = []
        self.edges = ""
        self.inversions = 0
        self.through = []

    def latency(self):
        # edges counted in half periods from the first rising edge after scan_in
        # is driven: rising edges even, falling edges odd
        position = 0
        last = -1
        for edge in self.edges:
            last = position + ((position % 2) != (edge == "L"))
            position = last + 1
        return (last + 2) // 2


def trace(netlist, blocks, chain_index):
    net = f"scan_in[{chain_index}]"
    target = f"scan_out[{chain_index}]"
    chain = Chain()
    seen = set()
    while net != target:
        links = next_link(netlist, blocks, net)
        if links is None:
            return None, f"chain {chain_index} ends at net {net} after {len(chain.flops)} flops"
        for master, name, pins, block_chain in links:
            key = (name, block_chain)
            if key in seen:
                return None, f"chain {chain_index} loops at {name}"
            seen.add(key)
            if block_chain is not None:
                inner = blocks[master][block_chain]
                chain.flops += [f"{name}/{flop}" for flop in inner.flops]
                chain.edges += inner.edges
                chain.inversions += inner.inversions
                chain.through.append(f"{name}/{block_chain}")
                net = pins.get(f"scan_out[{block_chain}]")
                if net is None:
                    return None, f"chain {chain_index}: {name} has no scan_out[{block_chain}] connection"
            elif master.startswith("SDF"):
                chain.flops.append(name)
                chain.own_flops.append(name)
                chain.edges += "L" if master.startswith("SDFL") else "H"
                chain.inversions += 1
                net = pins["QN"]
            else:
                chain.inversions += master.startswith("INV")
                net = pins["Y"]
    return chain, None


def trace_all(netlist, blocks):
    chains = {}
    errors = []

    # a scan output with a second driver reads as unknown in simulation
    for index in range(netlist.chains):
        drivers = netlist.drivers.get(f"scan_out[{index}]", [])
        if len(drivers) > 1:
            errors.append(f"scan_out[{index}] has {len(drivers)} drivers: " + ", ".join(drivers))
    for index in range(netlist.chains):
        chain, error = trace(netlist, blocks, index)
        if error:
            errors.append(error)
        else:
            chains[index] = chain
    if errors:
        return chains, errors

    # every scan flop sits on exactly one chain
    expected = netlist.scan_flops + sum(
        sum(len(chain.flops) for chain in blocks[master].values())
        for master in netlist.block_instances.values())
    found = [flop for chain in chains.values() for flop in chain.flops]
    if len(set(found)) != len(found):
        errors.append("a flop sits on two chains")
    if len(found) != expected:
        errors.append(f"{len(found)} flops on the chains, {expected} scan flops in the netlist")
    return chains, errors


def break_chain(netlist, output, flop):
    # tie the flop's scan input low, so the chain holds a constant from there on
    text = netlist.text
    start = text.index(f" {flop} ")
    end = text.index(");", start)
    body, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", text[start:end])
    if count != 1:
        raise ValueError(f"{flop} has no single SI pin")
    open(output, "w").write(text[:start] + body + text[end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--block", action="append", default=[], metavar="NETLIST",
                        help="netlist of a block instantiated in the netlist, with its own chains")
    parser.add_argument("--break-chain", type=int)
    parser.add_argument("--output")
    arguments = parser.parse_args()
    if (arguments.break_chain is None) != (arguments.output is None):
        parser.error("--break-chain and --output go together")

    blocks = {}
    try:
        for path in arguments.block:
            block = Netlist(path, {})
            chains, errors = trace_all(block, {})
            for error in errors:
                print(f"error: {block.module}: {error}", file=sys.stderr)
            if errors:
                return 1
            blocks[block.module] = chains
        netlist = Netlist(arguments.netlist, blocks)
    except (OSError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    chains, errors = trace_all(netlist, blocks)
    for error in errors:
        print(f"error: {error}", file=sys.stderr)
    if errors:
        return 1

    for index, chain in sorted(chains.items()):
        through = " through " + ",".join(chain.through) if chain.through else ""
        print(f"chain {index} length {len(chain.flops)} latency {chain.latency()} "
              f"polarity {chain.inversions % 2}{through}")

    if arguments.break_chain is not None:
        chain = chains.get(arguments.break_chain)
        if chain is None or not chain.own_flops:
            print(f"error: chain {arguments.break_chain} has no flop of {netlist.module} to break", file=sys.stderr)
            return 1
        victim = chain.own_flops[len(chain.own_flops) // 2]
        break_chain(netlist, arguments.output, victim)
        print(f"chain {arguments.break_chain} broken at {victim}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
