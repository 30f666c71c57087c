#!/usr/bin/env python3
"""Writes a copy of a netlist with one fault, as a bad input for the gate-level checks."""
import argparse
import re
import sys
from pathlib import Path

from netlist import Netlist, NetlistError, drivers, read_outputs
from scan_chains import BUFFERS, INVERTERS, trace

MUTANT_INVERTER = "sky130_fd_sc_hd__inv_1"


def chain_flop(netlist, driven, chain, position):
    flops, _ = trace(netlist, driven, chain)
    if not 0 <= position < len(flops):
        raise NetlistError(f"chain {chain} has {len(flops)} flops, no position {position}")
    return netlist.instances[flops[position]]


def port_flop(netlist, driven, port):
    """The flop that drives an output port through buffers."""
    net = port
    while net in driven:
        instance, _ = driven[net]
        if "CLK" in instance.pins:
            return instance
        if not BUFFERS.match(instance.master) and not INVERTERS.match(instance.master):
            raise NetlistError(f"{port} is driven through {instance.name} ({instance.master}), not a buffer")
        net = instance.pins.get("A")
    raise NetlistError(f"no flop drives {port}")


def set_pin(text, instance, pin, connection):
    """Instance text with one pin connection replaced."""
    start, end = instance.span
    statement = text[start:end]
    pattern = re.compile(r"\.%s\s*\(([^()]*)\)" % re.escape(pin))
    match = pattern.search(statement)
    if not match:
        raise NetlistError(f"{instance.name} has no pin {pin}")
    old = match.group(1).strip()
    statement = statement[:match.start()] + f".{pin}({connection})" + statement[match.end():]
    return text[:start] + statement + text[end:], old


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell-models", required=True, nargs="+")
    parser.add_argument("--out", required=True)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--cut-link", nargs=2, type=int, metavar=("CHAIN", "POSITION"),
                       help="leave the scan data input of a chain flop unconnected")
    fault.add_argument("--drop-scan-enable", nargs=2, type=int, metavar=("CHAIN", "POSITION"),
                       help="tie the scan enable of a chain flop low")
    fault.add_argument("--add-inverter", nargs=2, type=int, metavar=("CHAIN", "POSITION"),
                       help="put an inverter in front of the scan data input of a chain flop")
    fault.add_argument("--drop-reset-port", metavar="PORT",
                       help="tie off the reset of the flop that drives an output port")
    fault.add_argument("--drop-reset-flop", metavar="INSTANCE",
                       help="tie off the reset of a flop")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        driven = drivers(netlist, read_outputs(args.cell_models))
        text = netlist.text

        if args.cut_link:
            flop = chain_flop(netlist, driven, *args.cut_link)
            text, old = set_pin(text, flop, "SCD", "")
            change = f"scan data input of {flop.name} (chain {args.cut_link[0]}) cut from {old}"
        elif args.drop_scan_enable:
            flop = chain_flop(netlist, driven, *args.drop_scan_enable)
            text, old = set_pin(text, flop, "SCE", "1'b0")
            change = f"scan enable of {flop.name} (chain {args.drop_scan_enable[0]}) tied low instead of {old}"
        elif args.add_inverter:
            flop = chain_flop(netlist, driven, *args.add_inverter)
            text, old = set_pin(text, flop, "SCD", "mutant_inverted")
            end = text.rfind("endmodule")
            cell = f" wire mutant_inverted;\n {MUTANT_INVERTER} mutant_inverter (.A({old} ), .Y(mutant_inverted));\n"
            text = text[:end] + cell + text[end:]
            change = f"inverter put in front of the scan data input of {flop.name} (chain {args.add_inverter[0]})"
        else:
            if args.drop_reset_port:
                flop = port_flop(netlist, driven, args.drop_reset_port)
            else:
                flop = netlist.instances.get(args.drop_reset_flop)
                if flop is None:
                    raise NetlistError(f"no instance {args.drop_reset_flop}")
            if "RESET_B" in flop.pins:
                text, old = set_pin(text, flop, "RESET_B", "1'b1")
            elif "SET_B" in flop.pins:
                text, old = set_pin(text, flop, "SET_B", "1'b1")
            else:
                raise NetlistError(f"{flop.name} ({flop.master}) has no reset to remove")
            change = f"reset of {flop.name} tied off instead of {old}"
    except (NetlistError, OSError) as error:
        print(f"netlist mutant: {error}")
        return 1

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"netlist mutant {out}: {change}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
