#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

CONTROL_WORDS = {"valid", "ready", "ack", "error", "sop", "eop", "start"}
CLOCKS = {"core_clk": "core_clk", "ring_clk": "ring_clk"}
RESET_DRIVERS = {"core": "core_reset_n", "ring": "ring_reset_n"}

PORT = re.compile(r"^\s*(input|output)\s+(?:logic|wire)?\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*(//.*)?$")


def read_ports(source, top):
    text = pathlib.Path(source).read_text()
    start = re.search(r"\bmodule\s+" + top + r"\b", text)
    if not start:
        sys.exit(f"reset check: no module {top} in {source}")
    header = text[start.end():]
    header = header[:header.index(");") + 1]
    ports = []
    for line in header.splitlines():
        match = PORT.match(line)
        if match:
            direction, width, name = match.group(1), match.group(2) or "", match.group(3)
            ports.append((direction, width, name))
    if not ports:
        sys.exit(f"reset check: no ports found in {source}")
    return ports


def is_control(name):
    # scan_out carries test data, not control
    if name.startswith("scan_"):
        return False
    return name.split("_")[-1] in CONTROL_WORDS


def main():
    parser = argparse.ArgumentParser(description="write the four-state reset bench's view of one level")
    parser.add_argument("--source", required=True, help="RTL file that holds the level's port list")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reset", action="append", required=True, metavar="PORT:DOMAIN:CYCLES",
                        help="a reset input, its clock domain (core or ring) and its minimum length")
    parser.add_argument("--out", required=True, help="folder for reset_check_dut.svh")
    args = parser.parse_args()

    ports = read_ports(args.source, args.top)
    names = {name for _, _, name in ports}

    resets = {}
    cycles = {"core": 0, "ring": 0}
    for entry in args.reset:
        port, domain, count = entry.split(":")
        if port not in names:
            sys.exit(f"reset check: {args.top} has no reset input {port}")
        if domain not in RESET_DRIVERS:
            sys.exit(f"reset check: unknown reset domain {domain}")
        resets[port] = RESET_DRIVERS[domain]
        cycles[domain] = int(count)
    if cycles["core"] == 0:
        sys.exit("reset check: every level needs a core reset")

    lines = [
        f"localparam int CORE_RESET_CYCLES = {cycles['core']};",
        f"localparam int RING_RESET_CYCLES = {cycles['ring']};",
        "",
    ]

    controls = []
    for direction, width, name in ports:
        if name in CLOCKS:
            continue
        if name in resets:
            lines.append(f"wire {name} = {resets[name]};")
        elif direction == "input":
            lines.append(f"logic {width} {name} = '0;".replace("  ", " "))
        else:
            lines.append(f"wire {width} {name};".replace("  ", " "))
            if is_control(name):
                controls.append(name)
    if not controls:
        sys.exit(f"reset check: {args.top} has no control outputs")

    lines += ["", f"{args.top} dut (.*);", ""]
    lines.append(f"localparam int CONTROLS = {len(controls)};")
    lines.append("wire [CONTROLS-1:0] control_value;")
    for index, name in enumerate(controls):
        lines.append(f"assign control_value[{index}] = ^{name};")
    quoted = ", ".join(f'"{name}"' for name in controls)
    lines.append(f"string control_name [CONTROLS] = '{{{quoted}}};")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "reset_check_dut.svh").write_text("\n".join(lines) + "\n")
    print(f"reset check: {args.top} has {len(controls)} control outputs: {' '.join(controls)}")


if __name__ == "__main__":
    main()
