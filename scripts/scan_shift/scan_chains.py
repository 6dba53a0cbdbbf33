#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys
from collections import defaultdict

BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINV)")
CLOCK_GATES = re.compile(r"^ICG")
SCAN_FLOPS = re.compile(r"^SDF")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L"}
CLOCK_PORTS = ("core_clk", "ring_clk")


def net_name(token):
    token = token.strip()
    return token[1:].strip() if token.startswith("\\") else token


def fail(message):
    sys.exit(f"scan chains: {message}")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.declared = {}
        self.instances = []
        self.loads = defaultdict(list)
        self.drivers = {}

    def bits(self, name):
        low, high = self.declared[name][1:] if name in self.declared else (None, None)
        if low is None:
            return [name]
        return [f"{name}[{index}]" for index in range(high, low - 1, -1)]


def split_statements(body):
    statements = []
    current = []
    escaped = False
    for char in body:
        if escaped:
            current.append(char)
            escaped = not char.isspace()
            continue
        if char == "\\":
            escaped = True
            current.append(char)
        elif char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
    return [statement for statement in statements if statement]


def connections(text):
    pins = {}
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            return pins
        match = re.match(r"\.(\w+)\s*\(", text[start:])
        if not match:
            position = start + 1
            continue
        index = start + match.end()
        depth = 1
        content = []
        escaped = False
        while depth > 0:
            char = text[index]
            if escaped:
                escaped = not char.isspace()
            elif char == "\\":
                escaped = True
            elif char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            if depth > 0:
                content.append(char)
            index += 1
        pins[match.group(1)] = "".join(content).strip()
        position = index


def expand(module, value):
    value = value.strip()
    if not value:
        return []
    if value.startswith("{"):
        bits = []
        for part in re.split(r",(?![^\[]*\])", value.strip("{} ")):
            bits.extend(expand(module, part))
        return bits
    name = net_name(value)
    if re.fullmatch(r"\d*'[bh][0-9a-fA-F_xz]+", name):
        return ["<constant>"]
    if name in module.declared and module.declared[name][1] is not None:
        return module.bits(name)
    return [name]


def read_module(path, top):
    text = re.sub(r"/\*.*?\*/", "", pathlib.Path(path).read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S)
    if not match:
        fail(f"no module {top} in {path}")
    module = Module(top)
    module.ports = [net_name(port) for port in match.group(1).split(",")]
    for statement in split_statements(match.group(2)):
        words = statement.split(None, 1)
        kind = words[0]
        if kind in ("input", "output", "wire", "inout"):
            declaration = re.match(r"(\w+)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)", statement, re.S)
            high = int(declaration.group(2)) if declaration.group(2) else None
            low = int(declaration.group(3)) if declaration.group(3) else None
            for name in declaration.group(4).split(","):
                name = net_name(name)
                previous = module.declared.get(name)
                direction = kind if kind != "wire" or previous is None else previous[0]
                module.declared[name] = (direction, low, high)
        elif kind == "assign":
            target, source = statement[len("assign"):].split("=", 1)
            for target_bit, source_bit in zip(expand(module, target), expand(module, source)):
                module.loads[source_bit].append((None, "assign", target_bit))
                module.drivers[target_bit] = (None, "assign", source_bit)
        else:
            instance = re.match(r"(\w+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
            if not instance:
                continue
            cell, name, body = instance.group(1), net_name(instance.group(2)), instance.group(3)
            pins = {}
            for pin, value in connections(body).items():
                bits = expand(module, value)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
            module.instances.append((cell, name, pins))
            for pin, bit in pins.items():
                if pin in OUTPUT_PINS or pin.startswith("scan_out"):
                    module.drivers[bit] = (name, cell, pin)
                else:
                    module.loads[bit].append((name, cell, pin))
    module.pins_of = {name: pins for _, name, pins in module.instances}
    return module


def next_links(module, net, partitions):
    """what a net reaches through buffers and inverters: (kind, place, inversions)"""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if re.sub(r"\[\d+\]$", "", current) == "scan_out" and module.declared["scan_out"][0] == "output":
            found.append(("port", current, inversions))
        for name, cell, pin in module.loads.get(current, []):
            if name is None:
                pending.append((pin, inversions))
            elif SCAN_FLOPS.match(cell) and pin == "SI":
                found.append(("flop", name, inversions))
            elif cell in partitions and pin.startswith("scan_in"):
                found.append(("partition", (name, cell, pin), inversions))
            elif BUFFERS.match(cell) and pin == "A":
                pending.append((module.pins_of[name]["Y"], inversions))
            elif INVERTERS.match(cell) and pin == "A":
                pending.append((module.pins_of[name]["Y"], inversions + 1))
    return found


def clock_port(module, net):
    for _ in range(64):
        if net in CLOCK_PORTS:
            return net
        driver = module.drivers.get(net)
        if driver is None:
            break
        name, cell, pin = driver
        if name is None:
            net = pin
        elif CLOCK_GATES.match(cell):
            net = module.pins_of[name]["CLK"]
        elif BUFFERS.match(cell) or INVERTERS.match(cell):
            net = module.pins_of[name]["A"]
        else:
            break
    fail(f"clock net {net} does not lead back to a clock port")


def trace(module, partitions):
    chains = []
    scan_inputs = list(reversed(module.bits("scan_in"))) if "scan_in" in module.declared else []
    if not scan_inputs:
        fail(f"{module.name} has no scan_in")
    for scan_in in scan_inputs:
        net = scan_in
        flops = []
        length = 0
        inversions = 0
        clock = None
        visited = set()
        own = 0
        while True:
            links = next_links(module, net, partitions)
            if len(links) != 1:
                places = ", ".join(str(link[1]) for link in links) or "nothing"
                fail(f"chain from {scan_in}: after {length} flops, net {net} reaches {places}")
            kind, place, path_inversions = links[0]
            inversions += path_inversions
            if kind == "port":
                chains.append({"scan_in": scan_in, "scan_out": place, "length": length,
                               "inversions": inversions, "clock": clock, "flops": flops, "own": own})
                break
            if kind == "flop":
                if place in visited:
                    fail(f"chain from {scan_in} comes back to {place}")
                visited.add(place)
                own += 1
                pins = module.pins_of[place]
                if clock is None:
                    clock = clock_port(module, pins["CLK"])
                flops.append(place)
                length += 1
                inversions += 1
                net = pins.get("QN") or pins.get("Q")
                if net is None:
                    fail(f"scan flop {place} drives nothing")
            else:
                name, cell, pin = place
                segment = partitions[cell][pin]
                if clock is None:
                    clock = clock_port(module, module.pins_of[name]["core_clk"])
                flops.extend(f"{name}.{flop}" for flop in segment["flops"])
                length += segment["length"]
                inversions += segment["inversions"]
                net = module.pins_of[name][segment["scan_out"]]
    return chains


def read_report(path):
    chains = {}
    current = None
    for line in pathlib.Path(path).read_text().splitlines():
        header = re.match(r"chain (\d+) (\S+) (\S+) clock (\S+) length (\d+) (?:groups \d+ )?inversions (\d+)", line)
        if header:
            current = {"scan_in": header.group(2), "scan_out": header.group(3), "clock": header.group(4),
                       "length": int(header.group(5)), "inversions": int(header.group(6)), "flops": []}
            chains[current["scan_in"]] = current
        elif current is not None and line.strip():
            # a flop's name, then the clock net that grouped it
            current["flops"].append(line.split()[0].replace("\\", ""))
    return chains


def compare(chains, report):
    problems = []
    for chain in chains:
        listed = report.get(chain["scan_in"])
        if listed is None and chain["own"] == 0:
            # a chain of the top that only passes through one partition's chain
            continue
        if listed is None:
            problems.append(f"{chain['scan_in']} is not in the stitch report")
            continue
        for key in ("scan_out", "length", "clock"):
            if listed[key] != chain[key]:
                problems.append(f"{chain['scan_in']}: {key} {chain[key]} in the netlist, {listed[key]} in the report")
        if listed["inversions"] % 2 != chain["inversions"] % 2:
            problems.append(f"{chain['scan_in']}: {chain['inversions']} inversions in the netlist, "
                            f"{listed['inversions']} in the report")
        if [flop.replace("\\", "") for flop in chain["flops"]] != listed["flops"]:
            problems.append(f"{chain['scan_in']}: flop order differs from the report")
    for scan_in in report:
        if scan_in not in {chain["scan_in"] for chain in chains}:
            problems.append(f"{scan_in} of the report has no chain in the netlist")
    return problems


def bench_include(module, chains):
    lines = []
    for port in module.ports:
        direction, low, high = module.declared[port]
        width = f"[{high}:{low}] " if low is not None else ""
        if port in CLOCK_PORTS:
            continue
        if port == "scan_en":
            lines.append("logic scan_en = 1'b1;")
        elif port == "scan_in":
            lines.append(f"wire {width}scan_in;")
        elif direction == "input":
            lines.append(f"logic {width}{port} = '0;")
        else:
            lines.append(f"wire {width}{port};")
    lines += ["", f"{module.name} dut (.*);", "", f"localparam int CHAINS = {len(chains)};",
              "wire [CHAINS-1:0] chain_done;", "int chain_errors [CHAINS];", ""]
    for index, chain in enumerate(chains):
        lines.append(f"scan_chain_check #(.NAME(\"{chain['scan_in']} to {chain['scan_out']}\"), "
                     f".LENGTH({chain['length']}), .INVERTED({chain['inversions'] % 2})) chain{index} (")
        lines.append(f"  .clk({chain['clock']}), .scan_in({chain['scan_in']}), .scan_out({chain['scan_out']}),")
        lines.append(f"  .done(chain_done[{index}]), .errors(chain_errors[{index}]));")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a stitched netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", action="append", default=[], metavar="MODULE=NETLIST",
                        help="a partition whose own chains the top's chains pass through")
    parser.add_argument("--report", help="the stitch report to hold the traced chains against")
    parser.add_argument("--chains-from-report", action="store_true",
                        help="take the chains as the report lists them, without tracing the netlist")
    parser.add_argument("--out", required=True, help="folder for scan_shift_dut.svh and chains.txt")
    args = parser.parse_args()

    partitions = {}
    for entry in args.partition:
        name, path = entry.split("=", 1)
        segments = {}
        for chain in trace(read_module(path, name), {}):
            segments[chain["scan_in"]] = chain
        partitions[name] = segments

    module = read_module(args.netlist, args.top)
    if args.chains_from_report:
        if not args.report:
            fail("--chains-from-report needs --report")
        chains = sorted(read_report(args.report).values(), key=lambda chain: chain["scan_in"])
    else:
        chains = trace(module, partitions)

    if args.report and not args.chains_from_report:
        problems = compare(chains, read_report(args.report))
        if problems:
            fail("the netlist and the stitch report disagree:\n  " + "\n  ".join(problems[:20]))

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "scan_shift_dut.svh").write_text(bench_include(module, chains))
    summary = [f"{chain['scan_in']} {chain['scan_out']} clock {chain['clock']} length {chain['length']} "
               f"inversions {chain['inversions']}" for chain in chains]
    (out / "chains.txt").write_text("\n".join(summary) + "\n")
    for line in summary:
        print(f"scan chains: {line}")


if __name__ == "__main__":
    main()
