#!/usr/bin/env python3
"""Copy of a flat netlist with every copy of a clock gate merged into its original,
for the equivalence check.

The clock tree stage copies a clock gate to stand beside each group of its leaves
(specification, section Clock distribution): instance NAME_N beside NAME, on the same
GATE and SCE. A copy is merged only where this holds exactly: its GATE, SCE and CLK
nets reach the original's through non-inverting buffers and pairs of inverters alone
(the repair's rebuffering may give either), so that the copy's GCLK
equals the original's at every clock edge. Its GCLK net is then renamed to the
original's and the copy goes. A copy that breaks these rules stops the script with an
error, and nothing is written.
"""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, NetlistError, drivers, read_outputs  # noqa: E402

GATE = re.compile(r"^sky130_fd_sc_hd__sdlclkp_\d+$")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(clkbuf|buf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(clk)?inv_\d+$")
COPY = re.compile(r"^(?P<original>.+)_(?P<index>\d+)$")


def root(net, driven, seen=None):
    """The net that a net repeats through non-inverting buffers and pairs of inverters alone."""
    seen = seen or set()
    while net in driven:
        instance, _ = driven[net]
        if INVERTER.match(instance.master):
            inner = instance.pins.get("A")
            if inner not in driven or not INVERTER.match(driven[inner][0].master):
                break
            instance = driven[inner][0]
        elif not BUFFER.match(instance.master):
            break
        if net in seen:
            raise NetlistError(f"buffer loop at {net}")
        seen.add(net)
        net = instance.pins.get("A")
        if net is None or isinstance(net, tuple):
            raise NetlistError(f"buffer {instance.name} has no input net")
    return net


def loads(netlist, outputs):
    """Net to the number of input pins (and output ports) that read it."""
    read = {}
    for instance in netlist.instances.values():
        outs = outputs.get(instance.master, set())
        for pin, net in instance.pins.items():
            if pin in outs or net is None:
                continue
            for one in (net if isinstance(net, tuple) else (net,)):
                read[one] = read.get(one, 0) + 1
    for port, kind in netlist.ports.items():
        if kind in ("output", "inout"):
            read[port] = read.get(port, 0) + 1
    return read


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--cell-models", required=True, nargs="+", help="Verilog models that give the cells' outputs")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    try:
        netlist = Netlist(args.netlist)
        outputs = read_outputs(args.cell_models)
        driven = drivers(netlist, outputs)
    except NetlistError as error:
        sys.exit(f"merge: {error}")

    gates = {name: inst for name, inst in netlist.instances.items() if GATE.match(inst.master)}
    renamed = {}
    removed = set()
    failures = []
    for name, inst in sorted(gates.items()):
        match = COPY.match(name)
        if not match or match.group("original") not in gates:
            continue
        original = gates[match.group("original")]
        try:
            for pin in ("CLK", "GATE", "SCE"):
                ours, theirs = inst.pins.get(pin), original.pins.get(pin)
                if ours is None or theirs is None or isinstance(ours, tuple) or isinstance(theirs, tuple):
                    raise NetlistError(f"pin {pin} is not one net on both")
                if root(ours, driven) != root(theirs, driven):
                    raise NetlistError(f"{pin} reaches {root(ours, driven)}, the original's {root(theirs, driven)}")
        except NetlistError as error:
            failures.append(f"copy {name} of {original.name}: {error}")
            continue
        copy_out, original_out = inst.pins.get("GCLK"), original.pins.get("GCLK")
        if copy_out is None or original_out is None or copy_out in netlist.ports:
            failures.append(f"copy {name} of {original.name}: GCLK is not an inner net on both")
            continue
        renamed[copy_out] = original_out
        removed.add(name)
    if failures:
        for line in failures:
            print(f"merge: {line}")
        sys.exit(f"merge: {len(failures)} gate copies break the rules; nothing written")

    read = loads(netlist, outputs)

    # Rewrite: drop the copies and their clock nets' declarations, and rename those nets
    # in every connection to the original's.
    dropped_nets = set(renamed)
    spans = sorted(netlist.instances[name].span for name in removed)
    text = netlist.text
    pieces = []
    position = 0
    for start, end in spans:
        pieces.append(text[position:start])
        position = end
    pieces.append(text[position:])
    text = "".join(pieces)
    lines = []
    for line in text.split("\n"):
        declared = re.match(r"^\s*wire\s+(\S+)\s*;\s*$", line)
        if declared and declared.group(1) in dropped_nets:
            continue
        lines.append(line)
    text = "\n".join(lines)
    if renamed:
        pattern = re.compile(r"\.(\w+)\((" + "|".join(re.escape(net) for net in sorted(renamed, key=len, reverse=True)) + r")\)")
        text, count = pattern.subn(lambda m: f".{m.group(1)}({renamed[m.group(2)]})", text)
        expected = sum(read.get(net, 0) for net in renamed)
        if count != expected:
            sys.exit(f"merge: renamed {count} connections of the copies' clock nets, expected {expected}; nothing written")
    Path(args.output).write_text(text)
    print(f"merge: {len(renamed)} gate copies merged into {len(set(renamed.values()))} originals, "
          f"{len(gates) - len(renamed)} gates stay")


if __name__ == "__main__":
    main()
