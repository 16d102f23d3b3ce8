#!/usr/bin/env python3
"""Scan chains of a flat gate-level netlist, traced from scan_in[k] to scan_out[k]."""

import argparse
import re
import sys

CHAINS = 8
LINK_CHAIN = 7
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    # Comments are blanked to their own length, so token positions stay valid in the original text.
    blank = lambda match: re.sub(r"[^\n]", " ", match.group(0))
    text = re.sub(r"/\*.*?\*/|//[^\n]*", blank, text, flags=re.S)
    for match in TOKEN.finditer(text):
        yield match.group(0), match.start(), match.end()


def net_name(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, directions):
        self.text = open(path).read()
        self.instances = {}
        self.spans = {}
        self.ports = {}
        self.assigns = []
        self.parse(directions)

    def parse(self, directions):
        stream = list(tokens(self.text))
        position = 0

        def take():
            nonlocal position
            token = stream[position]
            position += 1
            return token

        def net():
            name, start, end = take()
            if name == ")":
                return None, start, start
            if name == "{":
                bits = []
                while True:
                    bits.append(net()[0])
                    closing = take()
                    if closing[0] == "}":
                        return bits, start, closing[2]
            if stream[position][0] == "[":
                take()
                index = take()[0]
                end = take()[2]
                name = f"{name}[{index}]"
            return net_name(name), start, end

        while position < len(stream):
            word = take()[0]
            if word == "endmodule":
                continue
            if word in ("module", "wire"):
                while take()[0] != ";":
                    pass
                continue
            if word in ("input", "output", "inout"):
                width = 1
                low = 0
                if stream[position][0] == "[":
                    take()
                    high = int(take()[0])
                    take()
                    low = int(take()[0])
                    take()
                    width = high - low + 1
                while True:
                    name = net_name(take()[0])
                    for bit in range(width):
                        key = f"{name}[{low + bit}]" if width > 1 or low else name
                        self.ports[key] = word
                    if take()[0] == ";":
                        break
                continue
            if word == "assign":
                left = net()[0]
                take()
                right = net()[0]
                take()
                self.assigns.append((left, right))
                continue
            master = word
            if master not in directions:
                raise SystemExit(f"no model of cell {master} in the netlist")
            instance = net_name(take()[0])
            take()
            pins = {}
            spans = {}
            while True:
                token = take()[0]
                if token == ")":
                    break
                if token == ",":
                    continue
                pin = take()[0]
                take()
                name, start, end = net()
                if name is not None:
                    take()
                pins[pin] = name
                spans[pin] = (start, end)
            take()
            self.instances[instance] = (master, pins)
            self.spans[instance] = spans

    def connectivity(self, directions):
        self.driver = {}
        self.loads = {}
        for instance, (master, pins) in self.instances.items():
            for pin, connection in pins.items():
                for net in connection if isinstance(connection, list) else [connection]:
                    if net is None:
                        continue
                    if directions[master].get(pin) == "output":
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin))
        for left, right in self.assigns:
            self.loads.setdefault(right, []).append(("=", left))
            self.driver[left] = ("=", right)


def read_directions(paths):
    directions = {}
    for path in paths:
        text = open(path).read()
        for module in re.finditer(r"module\s+(\w+)\s*\((.*?)\);(.*?)endmodule", text, flags=re.S):
            ports = {}
            for direction, names in re.findall(r"\b(input|output)\b(?:\s+(?:wire|reg|logic))?\s*([^;]*);", module.group(3)):
                for name in re.sub(r"\[[^\]]*\]", " ", names).split(","):
                    ports[name.strip()] = direction
            header = module.group(2)
            for direction, name in re.findall(r"\b(input|output)\s+(?:wire\s+|reg\s+|logic\s+)?(\w+)", header):
                ports[name] = direction
            directions[module.group(1)] = ports
    return directions


BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")


def is_scan_flop(netlist, instance):
    return "SCD" in netlist.instances[instance][1]


def follow(netlist, net):
    """Scan data pins and ports reached from a net through buffers and inverters."""
    reached = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in netlist.loads.get(current, []):
            if instance == "=":
                pending.append((pin, inverted))
                continue
            master, pins = netlist.instances[instance]
            if pin == "SCD":
                reached.append(("flop", instance, inverted))
            elif BUFFER.match(master) and pin == "A":
                pending.append((pins["X"], inverted))
            elif INVERTER.match(master) and pin == "A":
                pending.append((pins["Y"], inverted ^ 1))
        if netlist.ports.get(current) == "output":
            reached.append(("port", current, inverted))
    return reached


def clock_root(netlist, instance):
    net = netlist.instances[instance][1].get("CLK")
    for _ in range(64):
        if net is None:
            return "unconnected"
        if netlist.ports.get(net) == "input":
            return net
        if net not in netlist.driver:
            return "undriven"
        source, pin = netlist.driver[net]
        if source == "=":
            net = pin
            continue
        master, pins = netlist.instances[source]
        if BUFFER.match(master) or INVERTER.match(master):
            net = pins["A"]
        elif CLOCK_GATE.match(master):
            net = pins["CLK"]
        else:
            return f"{master} {source}"
    return "too deep"


def trace(netlist):
    chains = []
    for chain in range(CHAINS):
        flops = []
        inverted = 0
        problem = None
        output = []
        net = f"scan_in[{chain}]"
        taken = set()
        while True:
            reached = follow(netlist, net)
            ports = [item for item in reached if item[0] == "port"]
            nexts = [item for item in reached if item[0] == "flop"]
            output = ports
            if len(nexts) > 1:
                problem = f"fork after {len(flops)} flops into {', '.join(item[1] for item in nexts)}"
                break
            if not nexts:
                break
            flop = nexts[0][1]
            if flop in taken:
                problem = f"loop at {flop}"
                break
            taken.add(flop)
            flops.append(flop)
            inverted ^= nexts[0][2]
            pins = netlist.instances[flop][1]
            if pins.get("Q"):
                net = pins["Q"]
            elif pins.get("Q_N"):
                net = pins["Q_N"]
                inverted ^= 1
            else:
                problem = f"{flop} drives nothing"
                break
        if problem is None:
            if len(output) != 1 or output[0][1] != f"scan_out[{chain}]":
                names = ", ".join(item[1] for item in output) if output else "no port"
                last = flops[-1] if flops else "scan_in"
                problem = f"ends after {len(flops)} flops at {last}, reaching {names}"
            else:
                inverted ^= output[0][2]
        chains.append({"flops": flops, "inverted": inverted, "problem": problem})
    return chains


def check(netlist, chains):
    scan_flops = {name for name in netlist.instances if is_scan_flop(netlist, name)}
    on_chain = set()
    for chain, record in enumerate(chains):
        domains = {}
        for flop in record["flops"]:
            domains.setdefault(clock_root(netlist, flop), []).append(flop)
        want = "cmd_clk" if chain == LINK_CHAIN else "clk"
        record["domain"] = "+".join(sorted(domains)) or "none"
        if record["problem"] is None and set(domains) != {want}:
            strays = [flop for root, flops in domains.items() if root != want for flop in flops]
            record["problem"] = f"{len(strays)} flops not on {want} (first {strays[0]})"
        on_chain.update(record["flops"])
    missing = sorted(scan_flops - on_chain)
    plain = sorted(name for name, (master, pins) in netlist.instances.items()
                   if "CLK" in pins and "Q" in pins and name not in scan_flops and not CLOCK_GATE.match(master))
    return len(scan_flops), missing, plain


def write_broken(netlist, chains, chain, path):
    flops = chains[chain]["flops"]
    if chains[chain]["problem"] is not None or len(flops) < 3:
        raise SystemExit(f"chain {chain} cannot be broken for the self-test")
    victim = flops[len(flops) // 2]
    start, end = netlist.spans[victim]["SCD"]
    replacement = netlist.text[slice(*netlist.spans[victim]["D"])]
    text = netlist.text[:start] + replacement + " " + netlist.text[end:]
    with open(path, "w") as out:
        out.write(text)
    print(f"self-test: scan data pin of {victim} (chain {chain}, position {len(flops) // 2}) moved to its D net")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--lengths", help="plusargs file for the testbench")
    parser.add_argument("--break-chain", type=int)
    parser.add_argument("--broken", help="netlist copy with one chain broken")
    args = parser.parse_args()

    directions = read_directions(args.models)
    netlist = Netlist(args.netlist, directions)
    netlist.connectivity(directions)
    chains = trace(netlist)

    if args.broken:
        write_broken(netlist, chains, args.break_chain, args.broken)
        return 0

    scan_count, missing, plain = check(netlist, chains)
    failed = 0
    with open(args.lengths, "w") as out:
        for chain, record in enumerate(chains):
            length = len(record["flops"]) if record["problem"] is None else 0
            out.write(f"+length{chain}={length} +inverted{chain}={record['inverted']}\n")
            if record["problem"]:
                failed += 1
                print(f"trace {chain}: FAIL {record['problem']}")
            else:
                print(f"trace {chain}: {length} flops on {record['domain']}{', inverted' if record['inverted'] else ''}")
    covered = scan_count > 0 and not missing and not plain
    print(f"coverage: {'PASS' if covered else 'FAIL'} {scan_count} scan flops, {len(missing)} on no chain, "
          f"{len(plain)} flops without scan")
    for name in missing[:5] + plain[:5]:
        print(f"  {name}")
    if not covered:
        failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
