#!/usr/bin/env python3
"""Copy of a flat netlist with some output ports turned into inner wires."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port", action="append", required=True, help="output port to take off")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    text = open(args.netlist).read()
    for port in args.port:
        header = re.compile(r"(module\s+\w+\s*\()(.*?)(\);)", re.S)
        match = header.search(text)
        if not match:
            sys.exit(f"{args.netlist}: no module header")
        names = [name.strip() for name in match.group(2).split(",")]
        kept = [name for name in names if name != port]
        if len(kept) == len(names):
            sys.exit(f"{args.netlist}: no port {port} in the module header")
        text = text[:match.start(2)] + ",\n    ".join(kept) + text[match.end(2):]
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2{port};", text)
        if count != 1:
            sys.exit(f"{args.netlist}: {count} declarations of output {port}")
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
