#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

COMPLEMENTS = {"AND2": "NAND2x1", "NAND2": "AND2x2", "OR2": "NOR2x1", "NOR2": "OR2x2", "INV": "BUFx2",
               "BUF": "INVx1", "AND3": "NAND3x1", "NAND3": "AND3x1", "OR3": "NOR3x1", "NOR3": "OR3x1"}


def fail(message):
    sys.exit(f"mutate: {message}")


def instance_span(text, name):
    escaped = "\\" + name + " " if not re.fullmatch(r"\w+", name) else name
    start = text.find(" " + escaped + " (")
    if start < 0:
        start = text.find(" " + escaped + "(")
    if start < 0:
        fail(f"no instance {name}")
    line_start = text.rfind("\n", 0, start) + 1
    end = text.index(";", start) + 1
    return line_start, end


def replace_pin(statement, pin, net):
    pattern = re.compile(r"\." + pin + r"\s*\((\\\S+\s|[^()]*)\)")
    if not pattern.search(statement):
        fail(f"no pin {pin} in {statement.split('(')[0].strip()}")
    return pattern.sub(lambda match: f".{pin}({net})", statement, count=1)


def pin_net(statement, pin):
    match = re.search(r"\." + pin + r"\s*\((\\\S+\s|[^()]*)\)", statement)
    if not match:
        fail(f"no pin {pin}")
    return match.group(1).strip()


def add_before_end(text, lines):
    end = text.rindex("endmodule")
    return text[:end] + "\n".join(lines) + "\n" + text[end:]


def hold(text, instance):
    start, end = instance_span(text, instance)
    statement = text[start:end]
    output = pin_net(statement, "QN")
    text = text[:start] + replace_pin(statement, "D", "mutant_hold") + text[end:]
    return add_before_end(text, ["  wire mutant_hold;",
                                 f"  INVx1_ASAP7_75t_L mutant_hold_inverter (.A({output} ), .Y(mutant_hold));"])


def invert(text, output):
    match = re.search(r"^(\s*)(\w+?)(x\w+_ASAP7_75t_\w+)(\s+\S+\s*\((?:(?!;).)*?\.Y\(" + re.escape(output) + r"\))",
                      text, re.S | re.M)
    if not match:
        fail(f"no gate drives {output}")
    kind = match.group(2)
    if kind not in COMPLEMENTS:
        fail(f"no complement for {kind}")
    threshold = match.group(3).rsplit("_", 1)[1]
    cell = f"{COMPLEMENTS[kind]}_ASAP7_75t_{threshold}"
    print(f"mutate: the {kind} gate that drives {output} becomes {cell}")
    return text[:match.start(2)] + cell + text[match.end(3):]


def cut_scan(text, report, chain, position):
    flops = []
    current = None
    for line in pathlib.Path(report).read_text().splitlines():
        header = re.match(r"chain (\d+) ", line)
        if header:
            current = int(header.group(1))
        elif current == chain and line.strip():
            flops.append(line.split()[0].replace("\\", ""))
    if position >= len(flops):
        fail(f"chain {chain} has {len(flops)} flops")
    instance = flops[position]
    print(f"mutate: scan input of {instance}, flop {position} of chain {chain}, left open")
    start, end = instance_span(text, instance)
    return text[:start] + replace_pin(text[start:end], "SI", "") + text[end:]


def main():
    parser = argparse.ArgumentParser(description="a netlist copy with one fault, for the checks' own tests")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--hold", metavar="FLOP", help="the flop keeps its value and loses its reset")
    parser.add_argument("--invert", metavar="OUTPUT", help="the gate that drives the output computes the complement")
    parser.add_argument("--cut-scan", nargs=3, metavar=("REPORT", "CHAIN", "POSITION"),
                        help="the scan input of one flop of a stitched chain is left open")
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    if args.hold:
        text = hold(text, args.hold)
    elif args.invert:
        text = invert(text, args.invert)
    elif args.cut_scan:
        text = cut_scan(text, args.cut_scan[0], int(args.cut_scan[1]), int(args.cut_scan[2]))
    else:
        fail("no fault given")
    pathlib.Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
