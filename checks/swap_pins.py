#!/usr/bin/env python3
"""Copy of a DEF with the places of two pins exchanged, a bad input of the pin order check."""
import argparse
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = Path(args.def_file).read_text()
    places = {}
    for name in (args.first, args.second):
        pattern = rf"(-\s+{re.escape(name)}\s+\+\s+NET.*?\+\s+(?:PLACED|FIXED)\s+)(\(\s*-?\d+\s+-?\d+\s*\))"
        match = re.search(pattern, text, re.S)
        if not match:
            raise SystemExit(f"pin {name} not found in {args.def_file}")
        places[name] = (pattern, match.group(2))
    for name, other in ((args.first, args.second), (args.second, args.first)):
        pattern = places[name][0]
        text = re.sub(pattern, lambda match: match.group(1) + places[other][1] + "\0", text, count=1, flags=re.S)
    Path(args.out).write_text(text.replace("\0", ""))


if __name__ == "__main__":
    main()
