#!/usr/bin/env python3
"""Wrapper and port budgets for timing the block by its abstract and timing model alone."""
import argparse
import re
import sys
from pathlib import Path

REFERENCE = re.compile(r"\s+-reference_pin\s+\[get_pins\s+\{[^}]*\}\]")
INNER = re.compile(r"\[(get_pins|get_cells|get_nets|get_lib_cells|get_lib_pins|all_registers)\b")


def lef_macro(path, macro):
    """The macro's size in um, or None, and the text of each of its pins."""
    body = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}\b", path.read_text(), re.S | re.M)
    if not body:
        raise SystemExit(f"FAIL lef {path.name}: no MACRO {macro}")
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", body[1], re.M)
    pins = re.findall(r"^\s*PIN\s+(\S+)\n(.*?)^\s*END\s+\1\s*$", body[1], re.S | re.M)
    return (size[1], size[2]) if size else None, pins


def lef_pins(path, macro):
    """Signal pins of the macro with their direction, and its size."""
    size, blocks = lef_macro(path, macro)
    pins = {}
    for name, block in blocks:
        use = re.search(r"^\s*USE\s+(\w+)", block, re.M)
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", block, re.M)
        if use and use[1] in ("POWER", "GROUND"):
            continue
        if not direction:
            raise SystemExit(f"FAIL lef {path.name}: pin {name} has no direction")
        pins[name] = direction[1].lower()
    if not size or not pins:
        raise SystemExit(f"FAIL lef {path.name}: no size or no signal pins")
    return pins, size


def wrapper(pins, macro, name):
    """A module with the block's ports, each wired straight to the block."""
    buses = {}
    for pin, direction in pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        base, bit = (match[1], int(match[2])) if match else (pin, None)
        entry = buses.setdefault(base, {"direction": direction, "bits": []})
        if entry["direction"] != direction:
            raise SystemExit(f"FAIL lef: bus {base} mixes directions")
        if bit is not None:
            entry["bits"].append(bit)
    declarations = []
    for base, entry in sorted(buses.items()):
        kind = {"input": "input", "output": "output", "inout": "inout"}[entry["direction"]]
        bits = entry["bits"]
        declarations.append(f"  {kind} [{max(bits)}:{min(bits)}] {base}" if bits else f"  {kind} {base}")
    connections = ",\n".join(f"    .{base}({base})" for base in sorted(buses))
    return (f"module {name} (\n" + ",\n".join(declarations) + "\n);\n"
            f"  {macro} u_block (\n{connections}\n  );\nendmodule\n")


def boundary_constraints(path):
    """The statements of a resolved SDC that name only ports and clocks, with the budgets
    counted from the clock port, since the reference registers are inside the block."""
    text = re.sub(r"\\\n", " ", path.read_text())
    kept = []
    dropped = 0
    for line in text.split("\n"):
        line = REFERENCE.sub("", line.strip())
        if not line or line.startswith("#"):
            continue
        if line.startswith("current_design") or INNER.search(line):
            dropped += 1
            continue
        kept.append(line)
    if not any(line.startswith(("set_input_delay", "set_output_delay")) for line in kept):
        raise SystemExit(f"FAIL sdc {path.name}: no port budgets")
    return "\n".join(kept) + "\n", dropped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--sdc", required=True, type=Path, help="resolved SDC of one corner")
    parser.add_argument("--wrapper", required=True, type=Path)
    parser.add_argument("--boundary-sdc", required=True, type=Path)
    args = parser.parse_args()

    pins, size = lef_pins(args.lef, args.macro)
    args.wrapper.write_text(wrapper(pins, args.macro, f"{args.macro}_boundary"))
    text, dropped = boundary_constraints(args.sdc)
    args.boundary_sdc.write_text(text)
    (args.wrapper.parent / "lef_pins.txt").write_text("\n".join(sorted(pins)) + "\n")
    print(f"{args.lef.name}: {len(pins)} signal pins, size {size[0]} by {size[1]} um; "
          f"{args.sdc.name}: {len(text.splitlines())} statements at the boundary, {dropped} on inner objects left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
