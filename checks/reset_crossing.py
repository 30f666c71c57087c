#!/usr/bin/env python3
"""Registers without reset that cross between the clocks and move on an asynchronous reset.

A register that the other clock domain reads must, if it has no reset of its own, take
its next value only from logic that no asynchronous reset changes within a cycle.
Otherwise a reset asserted close to a clock edge can leave it, or its clock gate, half
updated while the other side still reads it. The check reads the generic netlist that
synthesis elaborated (JSON) and prints every such register with one path to a register
that a reset clears at once.
"""

import argparse
import json
import re
import sys
from collections import deque

# clock pin, next-value pins and asynchronous pins of each register type
REGISTERS = {
    "$dff": ("CLK", ("D",), ()),
    "$dffe": ("CLK", ("D", "EN"), ()),
    "$sdff": ("CLK", ("D", "SRST"), ()),
    "$sdffe": ("CLK", ("D", "EN", "SRST"), ()),
    "$sdffce": ("CLK", ("D", "EN", "SRST"), ()),
    "$adff": ("CLK", ("D",), ("ARST",)),
    "$adffe": ("CLK", ("D", "EN"), ("ARST",)),
    "$aldff": ("CLK", ("D",), ("AD", "ALOAD")),
    "$aldffe": ("CLK", ("D", "EN"), ("AD", "ALOAD")),
    "$dffsr": ("CLK", ("D",), ("SET", "CLR")),
    "$dffsre": ("CLK", ("D", "EN"), ("SET", "CLR")),
}

# storage that the check cannot judge as a register or as logic
UNSUPPORTED = {"$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff", "$mem", "$mem_v2", "$fsm"}


class Netlist:
    def __init__(self, module, clock_gate):
        self.module = module
        self.names = {}
        for name, net in module.get("netnames", {}).items():
            hidden = net.get("hide_name", 0)
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                rank = (hidden, label.count("$"), len(label))
                if bit not in self.names or rank < self.names[bit][0]:
                    self.names[bit] = (rank, label)

        self.driver = {}
        self.ports = {}
        for name, port in module.get("ports", {}).items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    if not isinstance(bit, str):
                        self.driver[bit] = ("port", name)
                        self.ports[bit] = name

        self.registers = {}
        self.gates = {}
        self.logic = {}
        self.blackboxes = []
        self.memories = {}
        self.errors = []
        for name, cell in module.get("cells", {}).items():
            kind = cell["type"]
            pins = cell["connections"]
            directions = cell.get("port_directions", {})
            if kind in REGISTERS:
                clock, next_pins, async_pins = REGISTERS[kind]
                live_async = [pin for pin in async_pins if any(not isinstance(b, str) for b in pins[pin])]
                self.registers[name] = {
                    "kind": kind,
                    "clocks": list(pins[clock]),
                    "next": [b for pin in next_pins for b in pins[pin]],
                    "async": bool(live_async),
                    "async_bits": [b for pin in async_pins for b in pins[pin]],
                    "q": pins["Q"],
                    "label": name[len("$driver$"):] if name.startswith("$driver$") else name,
                }
                for bit in pins["Q"]:
                    self._drive(bit, name)
            elif kind in ("$memwr_v2", "$memrd_v2"):
                memory = cell["parameters"]["MEMID"].lstrip("\\")
                entry = self.memories.setdefault(memory, {"writes": [], "reads": []})
                entry["writes" if kind == "$memwr_v2" else "reads"].append((name, cell))
            elif kind in UNSUPPORTED:
                self.errors.append(f"cell {name} of type {kind} cannot be judged")
            elif re.search(clock_gate, kind):
                self.gates[name] = cell
                for bit in pins["GCLK"]:
                    self._drive(bit, name)
            elif kind.startswith("$"):
                inputs = [b for pin, d in directions.items() if d == "input" for b in pins[pin]]
                outputs = [b for pin, d in directions.items() if d == "output" for b in pins[pin]]
                if not directions:
                    self.errors.append(f"cell {name} of type {kind} has no port directions")
                self.logic[name] = inputs
                for bit in outputs:
                    self._drive(bit, name)
            else:
                self.blackboxes.append(name)
                for pin, d in directions.items():
                    if d == "output":
                        for bit in pins[pin]:
                            self._drive(bit, ("blackbox", name))

        # A memory is one register: its write ports give its next value, and a read
        # without a clock is logic from the memory and the address.
        for memory, entry in self.memories.items():
            state = ("memory", memory)
            register = {"kind": "memory", "clocks": [], "next": [], "async": False,
                        "async_bits": [], "q": [state], "label": memory}
            for name, cell in entry["writes"]:
                pins = cell["connections"]
                register["clocks"] += pins["CLK"]
                register["next"] += pins["ADDR"] + pins["DATA"] + pins["EN"]
            self.registers[("memory", memory)] = register
            self.driver[state] = ("memory", memory)
            for name, cell in entry["reads"]:
                pins = cell["connections"]
                clocked = int(cell["parameters"]["CLK_ENABLE"], 2) != 0
                live_arst = any(not isinstance(b, str) for b in pins["ARST"])
                if clocked:
                    self.registers[name] = {
                        "kind": "memory read", "clocks": list(pins["CLK"]),
                        "next": pins["ADDR"] + pins["EN"] + pins["SRST"] + [state],
                        "async": live_arst, "async_bits": pins["ARST"], "q": pins["DATA"],
                        "label": f"{memory} read"}
                    for bit in pins["DATA"]:
                        self._drive(bit, name)
                else:
                    self.logic[name] = pins["ADDR"] + [state]
                    for bit in pins["DATA"]:
                        self._drive(bit, name)

    def _drive(self, bit, owner):
        if isinstance(bit, str):
            return
        if bit in self.driver and self.driver[bit] != owner:
            self.errors.append(f"net {self.name(bit)} has two drivers")
        self.driver[bit] = owner

    def name(self, bit):
        if isinstance(bit, tuple):
            return bit[1]
        if bit in self.names:
            return self.names[bit][1]
        return f"net {bit}"

    def clock_sources(self, bits):
        """Clock ports behind clock bits, and the clock gates on the way."""
        ports, gates, odd = set(), [], set()
        seen = set()
        work = deque(b for b in bits if not isinstance(b, str))
        while work:
            bit = work.popleft()
            if bit in seen:
                continue
            seen.add(bit)
            owner = self.driver.get(bit)
            if owner is None:
                odd.add(f"undriven {self.name(bit)}")
            elif isinstance(owner, tuple) and owner[0] == "port":
                ports.add(owner[1])
            elif owner in self.gates:
                gates.append(owner)
                work.extend(b for b in self.gates[owner]["connections"]["CLK"] if not isinstance(b, str))
            elif owner in self.logic:
                work.extend(b for b in self.logic[owner] if not isinstance(b, str))
            else:
                odd.add(f"{self.name(bit)} from a register or a macro")
        return ports, gates, odd

    def gate_enables(self, gates):
        bits = []
        for gate in gates:
            pins = self.gates[gate]["connections"]
            bits += pins["GATE"] + pins["SCE"]
        return bits


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="generic netlist, JSON")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", required=True, help="clock port, once for each domain")
    parser.add_argument("--clock-gate", default=r"^sky130_fd_sc_hd__sdlclkp_",
                        help="cell type of the clock gates (regular expression)")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
        module = design["modules"][args.top]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL reset crossing: cannot read module {args.top} of {args.netlist}: {error}")
        return 1

    netlist = Netlist(module, args.clock_gate)
    failures = list(netlist.errors)

    # clock domain of every register, with its clock gates
    domain = {}
    enables = {}
    for name, register in netlist.registers.items():
        ports, gates, odd = netlist.clock_sources(register["clocks"])
        if odd or len(ports) != 1 or not ports <= set(args.clock):
            failures.append(f"register {register['label']}: clock not traced to one of {', '.join(args.clock)} "
                            f"({', '.join(sorted(ports | odd)) or 'nothing'})")
            continue
        domain[name] = ports.pop()
        enables[name] = netlist.gate_enables(gates)

    # Mark every net with the domains of the registers that read it through logic.
    readers = {}
    for name, clock in domain.items():
        register = netlist.registers[name]
        work = deque(b for b in register["next"] + register["async_bits"] + enables[name]
                     if not isinstance(b, str))
        while work:
            bit = work.popleft()
            marks = readers.setdefault(bit, {})
            if clock in marks:
                continue
            marks[clock] = name
            owner = netlist.driver.get(bit)
            if owner in netlist.logic:
                work.extend(b for b in netlist.logic[owner] if not isinstance(b, str))

    crossing = []
    for name, clock in domain.items():
        register = netlist.registers[name]
        far = {}
        for bit in register["q"]:
            for other, reader in readers.get(bit, {}).items():
                if other != clock:
                    far[other] = reader
        if far:
            crossing.append((name, clock, far))

    # Cone of the next value of every crossing register without reset, back to registers.
    findings = []
    for name, clock, far in sorted(crossing, key=lambda item: netlist.registers[item[0]]["label"]):
        register = netlist.registers[name]
        reset = "reset" if register["async"] else "no reset"
        readers_text = ", ".join(f"{other} {netlist.registers[reader]['label']}" for other, reader in sorted(far.items()))
        print(f"crossing {register['label']} ({clock}, {len(register['q'])} bits, {reset}) read by {readers_text}")
        if register["async"]:
            continue
        parent = {}
        sources = {}
        work = deque()
        for bit in register["next"] + enables[name]:
            if not isinstance(bit, str) and bit not in parent:
                parent[bit] = None
                work.append(bit)
        while work:
            bit = work.popleft()
            owner = netlist.driver.get(bit)
            if owner in netlist.logic:
                for source in netlist.logic[owner]:
                    if not isinstance(source, str) and source not in parent:
                        parent[source] = bit
                        work.append(source)
            elif owner in netlist.registers and netlist.registers[owner]["async"]:
                sources.setdefault(owner, bit)
        if not sources:
            continue
        labels = sorted(netlist.registers[source]["label"] for source in sources)
        first = min(sources, key=lambda source: netlist.registers[source]["label"])
        path = []
        bit = sources[first]
        while bit is not None:
            label = netlist.name(bit)
            if not path or path[-1] != label:
                path.append(label)
            bit = parent[bit]
        path.append(register["label"])
        shown = ", ".join(labels[:6]) + (f" and {len(labels) - 6} more" if len(labels) > 6 else "")
        findings.append(register["label"])
        print(f"FINDING {register['label']} ({clock}, no reset) moves on registers that a reset "
              f"changes at once: {shown}")
        print(f"  path: {' -> '.join(path)}")

    without_reset = sum(1 for name, _, _ in crossing if not netlist.registers[name]["async"])
    print(f"reset crossing: {len(netlist.registers)} registers, {len(crossing)} crossing, "
          f"{without_reset} of them without reset, {len(findings)} findings, "
          f"{len(netlist.blackboxes)} macros taken as ends of logic")

    if not crossing:
        failures.append("no register is read by the other clock domain")
    for failure in failures[:20]:
        print(f"FAIL reset crossing: {failure}")
    if len(failures) > 20:
        print(f"FAIL reset crossing: {len(failures) - 20} more")
    if failures or findings:
        print(f"reset crossing: FAIL ({len(findings)} findings, {len(failures)} other faults)")
        return 1
    print("reset crossing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
