#!/usr/bin/env python3
"""Bad inputs of the merge of clock gate copies, from a final netlist: gate.v has one
copy's GATE moved to another gate's enable, clock.v one copy's CLK moved to the packet
clock's port, and inverted.v one copy's GATE behind a single added inverter of its
own enable."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    netlist = Netlist(args.netlist)
    gates = {name: inst for name, inst in netlist.instances.items() if re.match(r"sky130_fd_sc_hd__sdlclkp_\d+$", inst.master)}
    copies = sorted(name for name in gates if re.match(r"^(.+)_\d+$", name) and re.sub(r"_\d+$", "", name) in gates)
    if not copies:
        sys.exit("no copy of a clock gate in the netlist")
    copy = gates[copies[0]]
    other = next((inst for inst in gates.values() if inst.pins["GATE"] != copy.pins["GATE"]), None)
    if other is None:
        sys.exit("every gate shares one enable")
    start, end = copy.span
    text = netlist.text[start:end]
    inverter = (" wire merge_bad_inverted;\n"
                f" sky130_fd_sc_hd__inv_2 merge_bad_inverter (.A({copy.pins['GATE']}),\n    .Y(merge_bad_inverted));\n")
    cases = {
        "gate": re.sub(r"\.GATE\([^)]*\)", f".GATE({other.pins['GATE']})", text),
        "clock": re.sub(r"\.CLK\([^)]*\)", ".CLK(pkt_clk)", text),
        "inverted": inverter + re.sub(r"\.GATE\([^)]*\)", ".GATE(merge_bad_inverted)", text),
    }
    for case, changed in cases.items():
        if changed == text:
            sys.exit(f"case {case}: the copy {copy.name} was not changed")
        Path(args.out, f"{case}.v").write_text(netlist.text[:start] + changed + netlist.text[end:])
        print(f"case {case}: copy {copy.name} changed")


if __name__ == "__main__":
    main()
