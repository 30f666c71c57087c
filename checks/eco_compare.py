#!/usr/bin/env python3
"""Compares the ECO's DEF with the base revision's: cells added, removed, resized and moved, macros and pins."""
import argparse
import re
import sys
from pathlib import Path

FILL = re.compile(r"^sky130_fd_sc_hd__(fill|decap)_[0-9]+$")
MACRO = re.compile(r"^sky130_sram_")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PIN_SHAPE = re.compile(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class DefError(Exception):
    pass


def statements(lines, start, end):
    """The statements of a DEF section, each from its '-' to its ';'."""
    inside = False
    current = []
    for line in lines:
        text = line.strip()
        if not inside:
            if text.startswith(start):
                inside = True
            continue
        if text.startswith(end):
            return
        if text.startswith("-"):
            current = [text]
        elif current:
            current.append(text)
        if current and text.endswith(";"):
            yield " ".join(current)
            current = []
    if inside:
        raise DefError(f"section {start} has no {end}")


def read_def(path):
    text = Path(path).read_text()
    lines = text.splitlines()
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.MULTILINE)
    if not die:
        raise DefError(f"{path}: no DIEAREA")
    if not any(line.startswith("COMPONENTS") for line in lines):
        raise DefError(f"{path}: no COMPONENTS section")
    components = {}
    for statement in statements(lines, "COMPONENTS", "END COMPONENTS"):
        match = COMPONENT.match(statement)
        if not match:
            raise DefError(f"{path}: cannot read component '{statement[:80]}'")
        name, master, rest = match.groups()
        place = PLACEMENT.search(rest)
        location = place.groups() if place else None
        components[name] = (master, location)
    pins = {}
    for statement in statements(lines, "PINS", "END PINS"):
        name = statement.split()[1]
        shape = PIN_SHAPE.search(statement)
        layers = re.findall(r"\+\s+LAYER\s+\S+.*?\)\s*\(.*?\)", statement)
        pins[name] = (shape.groups() if shape else None, tuple(layers))
    if not components:
        raise DefError(f"{path}: no components")
    return die.group(1).strip(), components, pins


def compare(base, eco):
    base_die, base_cells, base_pins = base
    eco_die, eco_cells, eco_pins = eco
    faults = []
    if base_die != eco_die:
        faults.append(f"die area {eco_die}, base {base_die}")

    logic = lambda cells: {name: value for name, value in cells.items() if not FILL.match(value[0])}
    base_logic, eco_logic = logic(base_cells), logic(eco_cells)
    added = sorted(set(eco_logic) - set(base_logic))
    removed = sorted(set(base_logic) - set(eco_logic))
    common = set(base_logic) & set(eco_logic)
    resized = sorted(name for name in common if base_logic[name][0] != eco_logic[name][0])
    moved = sorted(name for name in common if base_logic[name][1] != eco_logic[name][1])

    for name in sorted(common):
        if MACRO.match(base_logic[name][0]) and base_logic[name] != eco_logic[name]:
            faults.append(f"macro {name} changed from {base_logic[name]} to {eco_logic[name]}")
    for name in removed + added:
        cells = base_logic if name in base_logic else eco_logic
        if MACRO.match(cells[name][0]):
            faults.append(f"macro {name} {'removed' if name in base_logic else 'added'}")
    for name in sorted(set(base_pins) | set(eco_pins)):
        if base_pins.get(name) != eco_pins.get(name):
            faults.append(f"pin {name} changed")
    return dict(added=added, removed=removed, resized=resized, moved=moved), faults


def make_bad(eco_def, out):
    """Two bad copies of a DEF: a macro moved by 10 um, and 151 new cells."""
    text = Path(eco_def).read_text()
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    match = re.search(r"^(\s*-\s+\S+\s+sky130_sram_\S+.*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*)(-?\d+)", text,
                      re.MULTILINE | re.DOTALL)
    if not match:
        raise DefError(f"{eco_def}: no SRAM macro to move")
    moved = text[:match.start(2)] + str(int(match.group(2)) + 10000) + text[match.end(2):]
    (out / "moved_macro.def").write_text(moved)
    header = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.MULTILINE)
    if not header:
        raise DefError(f"{eco_def}: no COMPONENTS header")
    extra = "".join(f"    - bad_cell_{k} sky130_fd_sc_hd__buf_1 + PLACED ( 0 0 ) N ;\n" for k in range(151))
    many = (text[:header.start()] + f"COMPONENTS {int(header.group(1)) + 151} ;\n" + extra
            + text[header.end() + 1:])
    (out / "many_cells.def").write_text(many)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base")
    parser.add_argument("--eco")
    parser.add_argument("--max-added", type=int, default=150)
    parser.add_argument("--max-moved", type=int, default=400)
    parser.add_argument("--report", help="file for the lists of changed cells")
    parser.add_argument("--make-bad", metavar="DEF", help="write bad copies of DEF into --out and stop")
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        if args.make_bad:
            make_bad(args.make_bad, args.out)
            return 0
        if not args.base or not args.eco:
            raise DefError("--base and --eco are both needed")
        changes, faults = compare(read_def(args.base), read_def(args.eco))
    except (DefError, OSError) as error:
        print(f"FAIL {error}")
        return 1

    for kind in ("added", "removed", "resized", "moved"):
        print(f"cells {kind}: {len(changes[kind])}")
    if len(changes["added"]) > args.max_added:
        faults.append(f"{len(changes['added'])} cells added, at most {args.max_added}")
    if len(changes["moved"]) > args.max_moved:
        faults.append(f"{len(changes['moved'])} cells moved, at most {args.max_moved}")
    if args.report:
        with open(args.report, "w") as report:
            for kind in ("added", "removed", "resized", "moved"):
                for name in changes[kind]:
                    print(f"{kind} {name}", file=report)
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"eco comparison: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
