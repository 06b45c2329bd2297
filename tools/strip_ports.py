#!/usr/bin/env python3
import argparse
import re
from pathlib import Path


# the chains are stitched in the netlist alone, so the check compares the design
# without its scan outputs, which become plain wires here
def strip(text, top, ports):
    header = re.compile(r"(module\s+" + re.escape(top) + r"\s*\()(.*?)(\);)", re.S)
    match = header.search(text)
    if match is None:
        raise SystemExit(f"strip_ports: no module {top}")
    names = [name.strip() for name in match.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"strip_ports: {top} has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:match.start(2)] + kept + text[match.end(2):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            raise SystemExit(f"strip_ports: no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description="output ports of a netlist's top made into wires")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()
    Path(args.out).write_text(strip(Path(args.netlist).read_text(), args.top, args.port))


if __name__ == "__main__":
    main()
