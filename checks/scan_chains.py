#!/usr/bin/env python3
"""Traces every scan chain of a netlist and writes its length and inversion parity for the scan shift testbench."""
import argparse
import re
import sys
from pathlib import Path

from netlist import Netlist, NetlistError, drivers, read_outputs

CHAIN_COUNT = 8
BUFFERS = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$")
INVERTERS = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$")


def read_chain_file(path):
    chains = {}
    pattern = re.compile(r"^chain (\d+) clock (\S+) length (\d+) first (\S+) last (\S+)$")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = pattern.match(line)
        if not match:
            raise NetlistError(f"{path}:{number}: cannot read '{line}'")
        chain = int(match.group(1))
        chains[chain] = {
            "clock": match.group(2),
            "length": int(match.group(3)),
            "first": match.group(4).replace("\\", ""),
            "last": match.group(5).replace("\\", ""),
        }
    return chains


def trace(netlist, driven, chain):
    """Walks back from scan_out[chain] to scan_in[chain]. Returns the flops from
    scan_in onwards and the number of inversions on the way."""
    net = f"scan_out[{chain}]"
    start = f"scan_in[{chain}]"
    flops = []
    inversions = 0
    limit = len(netlist.instances) + 1
    for _ in range(limit):
        if net == start:
            return list(reversed(flops)), inversions
        if netlist.ports.get(net) == "input":
            raise NetlistError(f"chain {chain} starts at port {net}, not {start}")
        if net not in driven:
            raise NetlistError(f"chain {chain}: nothing drives net {net} (after {len(flops)} flops)")
        instance, pin = driven[net]
        master = instance.master
        if "SCD" in instance.pins:
            if pin == "Q_N":
                inversions += 1
            elif pin != "Q":
                raise NetlistError(f"chain {chain}: {instance.name} drives the chain from pin {pin}")
            flops.append(instance.name)
            net = instance.pins["SCD"]
        elif BUFFERS.match(master):
            net = instance.pins.get("A")
        elif INVERTERS.match(master):
            inversions += 1
            net = instance.pins.get("A")
        else:
            raise NetlistError(f"chain {chain}: {instance.name} ({master}) is neither a buffer, an inverter nor a scan flop")
        if net is None or isinstance(net, tuple):
            raise NetlistError(f"chain {chain}: {instance.name} has its chain input unconnected")
    raise NetlistError(f"chain {chain}: a loop without scan_in")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain file of the stitching stage")
    parser.add_argument("--cell-models", required=True, nargs="+", help="Verilog models that give the cells' outputs")
    parser.add_argument("--out", required=True, help="folder for chains.txt and scan_chains.svh")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        driven = drivers(netlist, read_outputs(args.cell_models))
        stitched = read_chain_file(args.chains)
    except (NetlistError, OSError) as error:
        print(f"scan chains: FAIL {error}")
        return 1

    failures = 0
    rows = []
    for chain in range(CHAIN_COUNT):
        try:
            flops, inversions = trace(netlist, driven, chain)
        except NetlistError as error:
            print(f"scan chains: FAIL {error}")
            failures += 1
            continue
        expected = stitched.get(chain)
        if expected is None:
            print(f"scan chains: FAIL chain {chain} is missing from {args.chains}")
            failures += 1
            continue

        # The netlist must hold the chain that stitching wrote.
        found = {"length": len(flops), "first": flops[0] if flops else "-", "last": flops[-1] if flops else "-"}
        for field in ("length", "first", "last"):
            if found[field] != expected[field]:
                print(f"scan chains: FAIL chain {chain} {field} is {found[field]} in the netlist, "
                      f"{expected[field]} in the chain file")
                failures += 1
        rows.append((chain, expected["clock"], len(flops), inversions % 2, inversions, found["first"], found["last"]))

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "chains.txt", "w") as table:
        table.write(f"# {args.netlist}\n")
        table.write("chain  clock     length  parity  inversions  first  last\n")
        for row in rows:
            table.write("{:<6} {:<9} {:<7} {:<7} {:<11} {}  {}\n".format(*row))
    print((out / "chains.txt").read_text(), end="")

    if failures or len(rows) != CHAIN_COUNT:
        print(f"scan chains: FAIL {failures} faults, {len(rows)} of {CHAIN_COUNT} chains traced")
        (out / "scan_chains.svh").unlink(missing_ok=True)
        return 1

    lengths = ", ".join(str(row[2]) for row in rows)
    parities = ", ".join(f"1'b{row[3]}" for row in rows)
    with open(out / "scan_chains.svh", "w") as include:
        include.write(f"// Written by checks/scan_chains.py from {args.netlist}\n")
        include.write(f"localparam int CHAIN_LENGTH [{CHAIN_COUNT}] = '{{{lengths}}};\n")
        include.write(f"localparam bit CHAIN_INVERTED [{CHAIN_COUNT}] = '{{{parities}}};\n")
    print(f"scan chains: PASS {CHAIN_COUNT} chains traced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
