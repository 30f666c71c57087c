#!/usr/bin/env python3
"""Run-time copies of the SRAM views that the flow reads in place of the kit's."""
import argparse
import re
from pathlib import Path

MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
GATE_AREA = "0.06"


def liberty_copy(text, limit):
    # The kit asks 0.04 ns on address and mask pins, the last point of every input
    # transition index, which no cell of the library meets at the slow corner. The copy
    # holds every input but the clocks to a limit that channel drivers can meet, so that
    # repair buffers the long nets into the macros instead of leaving them unchecked.
    text, count = re.subn(r"^(\s*)max_transition\s*:\s*0\.04\s*;", rf"\g<1>max_transition : {limit};", text, flags=re.M)
    if count == 0:
        raise SystemExit("no 0.04 ns max_transition found: the kit's Liberty has changed")
    out = []
    group = None
    added = 0
    for line in text.splitlines(keepends=True):
        start = re.match(r"\s*(?:pin|bus)\((\w+)", line)
        if start:
            group = start.group(1)
        out.append(line)
        if group and not group.startswith("clk") and re.match(r"\s*direction\s*:\s*input\s*;", line):
            indent = re.match(r"(\s*)", line).group(1)
            out.append(f"{indent}max_transition : {limit};\n")
            added += 1
    if added == 0:
        raise SystemExit("no input pin found in the macro Liberty")
    # One limit a pin: the lines that the kit already had follow the new ones and are dropped.
    merged = re.sub(rf"(max_transition : {re.escape(limit)};\n)(\s*capacitance[^\n]*\n)\s*max_transition : {re.escape(limit)};\n",
                    r"\1\2", "".join(out))
    return merged


def lef_copy(text):
    # The macro LEF has no antenna figures, so nets into the macro would look safe to the router's
    # antenna check. Each input pin gets a gate area so that repair sees the long nets.
    out = []
    pin = None
    added = 0
    for line in text.splitlines(keepends=True):
        start = re.match(r"\s*PIN\s+(\S+)", line)
        if start:
            pin = start.group(1)
        out.append(line)
        if pin and re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"(\s*)", line).group(1)
            out.append(f"{indent}ANTENNAGATEAREA {GATE_AREA} ;\n")
            added += 1
        if pin and re.match(rf"\s*END\s+{re.escape(pin)}\s*$", line):
            pin = None
    if added == 0:
        raise SystemExit("no input pin found in the macro LEF")
    return "".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="sky130_sram_macros folder of the PDK")
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("--transition", required=True, help="max transition of the SRAM inputs in ns")
    args = parser.parse_args()
    kit = Path(args.kit)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for macro in MACROS:
        lib = kit / "lib" / f"{macro}_TT_1p8V_25C.lib"
        (out / lib.name).write_text(liberty_copy(lib.read_text(), args.transition))
        lef = kit / "lef" / f"{macro}.lef"
        (out / lef.name).write_text(lef_copy(lef.read_text()))


if __name__ == "__main__":
    main()
