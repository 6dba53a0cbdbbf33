#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def remove_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove ports: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"remove ports: {top} has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # the port's net stays, so whatever drove it is kept as a dangling wire
    body_start = header.start(1) + len(kept)
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\1wire\2" + port + ";", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"remove ports: no output declaration of {port}")
    return text[:body_start] + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description="copy a netlist without some of its top's outputs")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()
    text = pathlib.Path(args.netlist).read_text()
    pathlib.Path(args.out).write_text(remove_ports(text, args.top, args.port))


if __name__ == "__main__":
    main()
