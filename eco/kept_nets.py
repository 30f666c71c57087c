#!/usr/bin/env python3
"""Finds the nets of the routed base netlist that carry the halved bin value (kept_energy of bin_comb)."""
import argparse
import random
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))

from netlist import Netlist, NetlistError, drivers, read_outputs  # noqa: E402

WIDTH = 4096
MASK = (1 << WIDTH) - 1
BIN_MACROS = 5
ENERGY_BITS = 6


def read_functions(liberty):
    functions = {}
    cell = pin = None
    for line in Path(liberty).read_text().splitlines():
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            text = match.group(1).replace("!", "~").replace("+", "|").replace("*", "&")
            functions.setdefault(cell, {})[pin] = compile(text, f"{cell}/{pin}", "eval")
    return functions


class Cone:
    """Random words on every register output, and each gate evaluated from them."""

    def __init__(self, netlist, outputs, functions):
        self.netlist = netlist
        self.outputs = outputs
        self.functions = functions
        self.driven = drivers(netlist, outputs)
        self.values = {}
        self.loads = {}
        for instance in netlist.instances.values():
            for pin, net in instance.pins.items():
                if pin not in outputs.get(instance.master, ()) and isinstance(net, str):
                    self.loads.setdefault(net, []).append(instance)

    def source(self, instance):
        return "CLK" in instance.pins or "sram" in instance.master

    def inputs(self, instance):
        return {pin: net for pin, net in instance.pins.items()
                if pin not in self.outputs[instance.master] and isinstance(net, str)}

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            constant = re.fullmatch(r"1'b([01])", top)
            if constant:
                self.values[top] = MASK if constant.group(1) == "1" else 0
                stack.pop()
                continue
            if top not in self.driven or self.source(self.driven[top][0]):
                self.values[top] = random.getrandbits(WIDTH)
                stack.pop()
                continue
            instance, pin = self.driven[top]
            missing = [n for n in self.inputs(instance).values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            if instance.master not in self.functions or pin not in self.functions[instance.master]:
                raise NetlistError(f"no function for {instance.master}/{pin}")
            scope = {p: self.values[n] for p, n in self.inputs(instance).items()}
            self.values[top] = eval(self.functions[instance.master][pin], {}, scope) & MASK
            stack.pop()
        return self.values[net]

    def fan_in(self, net):
        """Gate output nets behind a net, up to register outputs."""
        seen, stack = set(), [net]
        while stack:
            top = stack.pop()
            if top in seen or top not in self.driven or self.source(self.driven[top][0]):
                continue
            seen.add(top)
            stack.extend(self.inputs(self.driven[top][0]).values())
        return seen

    def sources(self, net):
        found, seen, stack = set(), set(), [net]
        while stack:
            top = stack.pop()
            if top in seen:
                continue
            seen.add(top)
            if top not in self.driven or self.source(self.driven[top][0]):
                found.add(top)
                continue
            stack.extend(self.inputs(self.driven[top][0]).values())
        return found


def bit(word, index):
    return (word >> index) & 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--cell-models", required=True, nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    random.seed(args.seed)

    try:
        netlist = Netlist(args.netlist)
        cone = Cone(netlist, read_outputs(args.cell_models), read_functions(args.liberty))
        writes = [f"u_bin_comb.bins_wdata[{k}]$_DFFE_PP_" for k in range(ENERGY_BITS)]
        missing = [name for name in writes if name not in netlist.instances]
        if missing:
            raise NetlistError(f"registers missing: {' '.join(missing)}")
        candidates = set()
        for name in writes:
            candidates |= cone.fan_in(netlist.instances[name].pins["D"])
        for net in candidates:
            cone.value(net)

        # kept_energy from the registers, as the RTL defines it
        def register(net):
            if net not in cone.values:
                raise NetlistError(f"net {net} is not in the cone of the bin write data")
            return cone.values[net]
        halve = register("\\u_bin_comb.halve")
        first = register("\\u_bin_comb.update_first")
        macro = [register(f"\\u_bin_comb.update_macro[{k}]") for k in range(3)]
        byte = [register(f"\\u_bin_comb.update_byte[{k}]") for k in range(2)]
        rdata = [[cone.values.get(f"\\u_bins{m}.rdata0[{b}]", 0) for b in range(32)] for m in range(BIN_MACROS)]
        kept = [0] * ENERGY_BITS
        for lane in range(WIDTH):
            selected = sum(bit(macro[k], lane) << k for k in range(3))
            offset = 8 * sum(bit(byte[k], lane) << k for k in range(2))
            word = sum(bit(rdata[selected][b], lane) << b for b in range(32)) if selected < BIN_MACROS else 0
            energy = 0 if bit(first, lane) else (word >> offset) & 0x3F
            energy >>= bit(halve, lane)
            for k in range(ENERGY_BITS):
                kept[k] |= bit(energy, k) << lane

        # Synthesis may fold a kept bit into the gates that read it, as the AND of two
        # nets that those gates read together (the stored bit and the complement of halve
        # for the top bit), or its complement as their OR (the stored bit's complement and
        # halve). Such a bit is given as the pairs, each with its form.
        def pairs_of(value):
            pairs = set()
            for instance in cone.netlist.instances.values():
                if cone.source(instance) or instance.master not in cone.outputs:
                    continue
                nets = sorted({n for n in cone.inputs(instance).values() if n in cone.values})
                for i, a in enumerate(nets):
                    for b in nets[i + 1:]:
                        if cone.values[a] & cone.values[b] == value:
                            pairs.add(("pair", a, b))
                        elif cone.values[a] | cone.values[b] == (~value) & MASK:
                            pairs.add(("orpair", a, b))
            return sorted(pairs)

        found = {}
        paired = {}
        for k in range(ENERGY_BITS):
            true = sorted(n for n in candidates if cone.values[n] == kept[k])
            false = sorted(n for n in candidates if cone.values[n] == (~kept[k]) & MASK)
            found[k] = (true, false)
            if not true and not false:
                paired[k] = pairs_of(kept[k])
                if not paired[k]:
                    raise NetlistError(f"no net carries kept_energy[{k}], nor a pair of nets")

        # Every gate that reads the kept value's cone from outside it must read one of
        # the found nets, or else carry no stored energy bit (the byte and macro selects).
        chosen = {net for true, false in found.values() for net in true + false}
        chosen |= {net for pairs in paired.values() for _, *pair in pairs for net in pair}
        upstream = set()
        for net in chosen:
            upstream |= cone.fan_in(net)
        reached, seen, stack = set(), set(), list(chosen)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance in cone.loads.get(net, []):
                if cone.source(instance):
                    reached.add(instance.name)
                else:
                    stack.extend(n for p, n in instance.pins.items() if p in cone.outputs[instance.master])
        behind = set()
        for name in reached:
            for pin in ("D", "DE"):
                net = netlist.instances[name].pins.get(pin)
                if isinstance(net, str):
                    behind |= cone.fan_in(net)
        energy_bits = {f"\\u_bins{m}.rdata0[{8 * byte_index + b}]" for m in range(BIN_MACROS)
                       for byte_index in range(4) for b in range(ENERGY_BITS)}
        for net in upstream - chosen:
            for instance in cone.loads.get(net, []):
                outputs = [n for p, n in instance.pins.items() if p in cone.outputs[instance.master]]
                if any(n in upstream for n in outputs) or cone.source(instance):
                    continue
                if not any(n in behind for n in outputs):
                    continue
                if cone.sources(net) & energy_bits:
                    raise NetlistError(f"{instance.name} reads {net}, which carries stored energy past the kept nets")

        # A net that a buffer or an inverter makes from another found net of the same bit
        # follows that net once it is rewired, so only the others are listed.
        def derived(net, bit_nets):
            instance = cone.driven[net][0]
            inputs = list(cone.inputs(instance).values())
            return len(inputs) == 1 and inputs[0] in bit_nets

        with open(args.out, "w") as report:
            for k in range(ENERGY_BITS):
                true, false = found[k]
                bit_nets = set(true + false)
                for polarity, nets in (("true", true), ("false", false)):
                    for net in nets:
                        if not derived(net, bit_nets):
                            print(f"kept {k} {polarity} {net}", file=report)
                for form, a, b in paired.get(k, []):
                    print(f"kept {k} {form} {a} {b}", file=report)
        for k in range(ENERGY_BITS):
            if k in paired:
                forms = [f"the AND of {a} and {b}" if form == "pair" else f"the NOR of {a} and {b}"
                         for form, a, b in paired[k]]
                print(f"kept_energy[{k}]: {', '.join(forms)}")
            else:
                print(f"kept_energy[{k}]: {' '.join(found[k][0]) or '-'} / inverted {' '.join(found[k][1]) or '-'}")
    except NetlistError as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
