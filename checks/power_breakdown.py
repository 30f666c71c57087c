#!/usr/bin/env python3
"""Power of a sign-off run by part and by unit, from its power/instances.tsv.

Parts: the SRAM macros' own views, the clock tree's buffers (the designed
core_clk tree's ctree_* instances and the tree builder's clkbuf_* ones), the clock gates, the flops, the spare cells and the other
cells. The 6 mW a macro that the limits add for the supply check is not in the
instance table, so the total here is the design's own share.

Units are the first level of an instance's hierarchical name. Flat synthesis
keeps that name on flops, clock gates and macros only, so combinational cells
and the tree count under '(flat)'.

With --groups FILE, each line 'name pattern [pattern...]' (shell patterns on
instance names) gives a register group, and its flops' and gates' power is
printed too. With --netlist and --activity (the final netlist and sign-off's
activity/activity.tcl), each clock gate's enable is printed with the share of
the run in which it is high, the load rate of the registers behind it. The script fails on a missing or unreadable table, on a row it
cannot parse, and on a group pattern that matches nothing.
"""
import argparse
import csv
import fnmatch
import json
import re
import sys

PARTS = ["macros", "tree", "clock gates", "flops", "spares", "other"]


def part_of(instance, cell):
    if "sram" in cell:
        return "macros"
    if instance.startswith("spare_"):
        return "spares"
    if re.search(r"__s?dlclkp_", cell):
        return "clock gates"
    if instance.startswith(("clkbuf_", "ctree_")):
        return "tree"
    if re.search(r"__(s?e?df|dfxtp|dfrtp|dfstp|dfbbp|dlxtp|dlxtn|dlrtp)", cell):
        return "flops"
    return "other"


def read_table(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        need = {"instance", "cell", "total_w"}
        if reader.fieldnames is None or not need <= set(reader.fieldnames):
            sys.exit(f"power_breakdown: {path} has no columns {sorted(need)}")
        for number, row in enumerate(reader, start=2):
            try:
                watts = float(row["total_w"])
            except (TypeError, ValueError):
                sys.exit(f"power_breakdown: {path}:{number}: unparsed power {row.get('total_w')!r}")
            rows.append((row["instance"], row["cell"], watts))
    if not rows:
        sys.exit(f"power_breakdown: {path} has no instances")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--groups", help="register groups: name and instance patterns a line")
    parser.add_argument("--netlist", help="final netlist, for the clock gates' enable nets")
    parser.add_argument("--activity", help="sign-off's activity/activity.tcl of the same run")
    parser.add_argument("--json", help="write the figures here too")
    parser.add_argument("--label", default="", help="the sign-off run that --duties names in its head")
    parser.add_argument("--duties", help="with --netlist and --activity: write each original clock gate's enable "
                        "high share here, the clock tree's duty table; a copy named NAME_N must have its original's share")
    args = parser.parse_args()

    rows = read_table(args.table)
    parts = {name: [0, 0.0] for name in PARTS}
    units = {}
    for instance, cell, watts in rows:
        part = part_of(instance, cell)
        parts[part][0] += 1
        parts[part][1] += watts
        unit = instance.split(".")[0] if "." in instance else "(flat)"
        entry = units.setdefault(unit, {name: 0.0 for name in PARTS})
        entry[part] += watts

    total = sum(value[1] for value in parts.values())
    print(f"design's own power {total * 1e3:.3f} mW over {len(rows)} instances")
    print(f"{'part':14s} {'cells':>7s} {'mW':>8s}")
    for name in PARTS:
        count, watts = parts[name]
        print(f"{name:14s} {count:7d} {watts * 1e3:8.3f}")
    print()
    print(f"{'unit':16s} " + " ".join(f"{name:>11s}" for name in PARTS) + f" {'all':>8s}")
    for unit in sorted(units, key=lambda u: -sum(units[u].values())):
        entry = units[unit]
        print(f"{unit:16s} " + " ".join(f"{entry[name] * 1e3:11.3f}" for name in PARTS)
              + f" {sum(entry.values()) * 1e3:8.3f}")

    groups = {}
    if args.groups:
        with open(args.groups) as handle:
            for number, line in enumerate(handle, start=1):
                line = line.split("#", 1)[0].strip()
                if not line:
                    continue
                words = line.split()
                if len(words) < 2:
                    sys.exit(f"power_breakdown: {args.groups}:{number}: a group needs a name and a pattern")
                groups[words[0]] = words[1:]
        print()
        print(f"{'group':28s} {'flops':>6s} {'gates':>6s} {'mW':>8s}")
        for name, patterns in groups.items():
            flops = gates = 0
            watts = 0.0
            for instance, cell, power in rows:
                if any(fnmatch.fnmatchcase(instance, pattern) for pattern in patterns):
                    part = part_of(instance, cell)
                    if part == "flops":
                        flops += 1
                    elif part == "clock gates":
                        gates += 1
                    else:
                        continue
                    watts += power
            if flops + gates == 0:
                sys.exit(f"power_breakdown: group {name} matches no flop or gate")
            groups[name] = {"patterns": patterns, "flops": flops, "gates": gates, "mw": watts * 1e3}
            print(f"{name:28s} {flops:6d} {gates:6d} {watts * 1e3:8.3f}")

    gates = {}
    if args.netlist or args.activity:
        if not (args.netlist and args.activity):
            sys.exit("power_breakdown: --netlist and --activity go together")
        activity = {}
        # Pin and port activity, one line each, then the script that applies it
        with open(args.activity) as handle:
            for number, line in enumerate(handle, start=1):
                if not line.startswith("set "):
                    break
                match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', line.strip())
                if not match:
                    sys.exit(f"power_breakdown: {args.activity}:{number}: unparsed line")
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        text = open(args.netlist).read()
        for match in re.finditer(r"sky130_fd_sc_hd__s?dlclkp_\d+\s+\\?(\S+)\s*\((.*?)\);", text, re.S):
            name, body = match.groups()
            enable = re.search(r"\.GATE\(\\?([^\s)]+)\s*\)", body)
            if not enable:
                sys.exit(f"power_breakdown: clock gate {name} has no GATE net in {args.netlist}")
            net = enable.group(1)
            pin = f"{name}.GATE"
            if pin not in activity:
                sys.exit(f"power_breakdown: no activity for {pin}, the enable of {name}")
            gates[name] = {"enable": net, "toggles_per_s": activity[pin][0], "high": activity[pin][1]}
        if not gates:
            sys.exit(f"power_breakdown: no clock gate in {args.netlist}")
        print()
        print(f"{'clock gate':60s} {'enable high':>12s}")
        for name in sorted(gates):
            print(f"{name:60s} {100 * gates[name]['high']:11.4f}%")
        if args.duties:
            originals = {}
            for name in sorted(gates):
                original = re.sub(r"_\d+$", "", name) if re.sub(r"_\d+$", "", name) in gates else name
                entry = gates[name]
                if original in originals and abs(originals[original]["high"] - entry["high"]) > 1e-9:
                    sys.exit(f"power_breakdown: clock gate {name} has another enable share than {original}")
                originals.setdefault(original, entry)
            with open(args.duties, "w") as handle:
                handle.write("# Share of cycles in which each clock gate's enable is high on the workload run.\n"
                             "# Generated by checks/power_breakdown.py --duties from the activity and final netlist\n"
                             f"# of a sign-off run{': ' + args.label if args.label else ''}.\n")
                for name in sorted(originals):
                    handle.write(f"{name}\t{originals[name]['high']:.6g}\n")
    elif args.duties:
        sys.exit("power_breakdown: --duties needs --netlist and --activity")

    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"total_mw": total * 1e3,
                       "parts": {name: {"cells": parts[name][0], "mw": parts[name][1] * 1e3} for name in PARTS},
                       "units": {unit: {name: value * 1e3 for name, value in entry.items()}
                                 for unit, entry in units.items()},
                       "groups": groups, "gates": gates}, handle, indent=1)


if __name__ == "__main__":
    main()
