#!/usr/bin/env python3
"""Resolved SDC of the hand-off: standard commands only, read with no warning, and sign-off's slack."""
import argparse
import json
import re
import sys
from pathlib import Path

STANDARD = {
    "create_clock", "create_generated_clock", "group_path", "set_clock_gating_check", "set_clock_groups",
    "set_clock_latency", "set_clock_sense", "set_sense", "set_clock_transition", "set_clock_uncertainty",
    "set_data_check", "set_disable_timing", "set_false_path", "set_ideal_latency", "set_ideal_network",
    "set_ideal_transition", "set_input_delay", "set_max_delay", "set_max_time_borrow", "set_min_delay",
    "set_min_pulse_width", "set_multicycle_path", "set_output_delay", "set_propagated_clock",
    "set_case_analysis", "set_drive", "set_driving_cell", "set_fanout_load", "set_input_transition",
    "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_area", "set_max_capacitance",
    "set_max_fanout", "set_max_transition", "set_min_capacitance", "set_operating_conditions",
    "set_port_fanout_number", "set_resistance", "set_timing_derate", "set_voltage", "set_wire_load_mode",
    "set_wire_load_model", "set_wire_load_min_block_size", "set_wire_load_selection_group", "set_units",
    "set_hierarchy_separator", "set_sdc_version", "current_design", "current_instance",
}
OBJECTS = {
    "get_cells", "get_clocks", "get_lib_cells", "get_lib_pins", "get_libs", "get_nets", "get_pins",
    "get_ports", "all_clocks", "all_inputs", "all_outputs", "all_registers", "current_design", "list",
}
READ_FAULT = re.compile(r"^(\[(WARNING|ERROR)\b|Warning|Error)")
WORST = re.compile(r"^worst slack (max|min) (-?[0-9.]+|INF|-INF)\s*$")


def statements(text):
    """Commands of the file, with continued lines joined and comments dropped."""
    joined = re.sub(r"\\\n", " ", text)
    for number, line in enumerate(joined.split("\n"), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            yield number, line


def words_outside_braces(line):
    """The text of a command with braced words blanked, so that names such as
    'stage1_q$_DFF_PN0_' are not taken for variables; and the command after each '['."""
    plain = []
    nested = []
    depth = 0
    for index, char in enumerate(line):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            plain.append(char)
            if char == "[":
                nested.append(re.match(r"\s*(\S+)", line[index + 1:])[1].rstrip("]"))
    return "".join(plain), nested, depth


def standard_faults(path):
    faults = []
    count = 0
    for number, line in statements(path.read_text()):
        count += 1
        command = line.split()[0]
        plain, nested, depth = words_outside_braces(line)
        if depth:
            faults.append(f"{path.name}:{number}: unbalanced braces")
        if command not in STANDARD:
            faults.append(f"{path.name}:{number}: {command} is no standard SDC command")
        for inner in nested:
            if inner not in OBJECTS:
                faults.append(f"{path.name}:{number}: [{inner} ...] is no standard object query")
        if "$" in plain:
            faults.append(f"{path.name}:{number}: a variable is left unresolved")
    if not count:
        faults.append(f"{path.name}: no commands")
    return faults, count


def session_results(log):
    """Faults while reading the SDC, and the worst slacks that the session printed."""
    faults = []
    worst = {}
    inside = False
    ended = False
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("SDC read begin"):
            inside = True
            continue
        if line.startswith("SDC read end"):
            inside = False
            ended = True
            continue
        if (inside and READ_FAULT.match(line)) or line.startswith("Error"):
            faults.append(line.strip())
        match = WORST.match(line)
        if match:
            worst[match[1]] = match[2]
    if not ended:
        faults.append("the session never finished reading the SDC")
    return faults, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc-dir", required=True, type=Path)
    parser.add_argument("--logs", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--top", default="isonzo")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--standard-only", action="store_true", help="judge the files alone, without sessions")
    args = parser.parse_args()

    figures = {}
    if not args.standard_only:
        try:
            figures = json.loads(args.report.read_text())["figures"]
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL sdc: no figures in sign-off report {args.report}: {error}")
            return 1

    failed = 0
    rows = []
    for mode in args.modes:
        for corner in args.corners:
            name = f"{args.top}_{mode}_{corner}.sdc"
            path = args.sdc_dir / name
            if not path.is_file():
                print(f"FAIL sdc {name}: missing")
                failed += 1
                continue
            faults, count = standard_faults(path)
            if args.standard_only:
                for fault in faults[:10]:
                    print(f"FAIL sdc {fault}")
                if not faults:
                    print(f"PASS sdc {name}: {count} standard SDC commands, every value resolved")
                failed += bool(faults)
                continue

            log = args.logs / f"readback_sdc_{mode}_{corner}.log"
            if not log.is_file():
                faults.append(f"no read-back log {log}")
                worst = {}
            else:
                read_faults, worst = session_results(log)
                faults += read_faults
            row = [mode, corner]
            for side, word in (("max", "setup"), ("min", "hold")):
                key = f"{word}_slack_{mode}_{corner}_ns"
                signoff = figures.get(key)
                resolved = worst.get(side)
                if signoff is None:
                    faults.append(f"sign-off report has no figure {key}")
                if resolved is None or resolved.endswith("INF"):
                    faults.append(f"the session printed no finite worst {word} slack")
                if signoff is None or resolved is None or resolved.endswith("INF"):
                    row += [str(signoff), str(resolved), "-"]
                    continue
                difference = float(resolved) - float(signoff)
                if abs(difference) > args.tolerance + 1e-9:
                    faults.append(f"worst {word} slack {resolved} ns against sign-off's {signoff} ns")
                row += [f"{float(signoff):.6f}", f"{float(resolved):.6f}", f"{1000 * difference:+.3f}"]
            row.append("FAIL" if faults else "PASS")
            rows.append(row)
            for fault in faults[:10]:
                print(f"FAIL sdc {name}: {fault}")
            if not faults:
                print(f"PASS sdc {name}: {count} standard commands, read with no warning, slack equal to sign-off's")
            failed += bool(faults)

    if rows:
        print()
        print(f"Worst slack (ns) under the resolved SDC against sign-off ({args.report}), tolerance {args.tolerance} ns")
        header = ["mode", "corner", "setup sign-off", "setup SDC", "diff ps", "hold sign-off", "hold SDC", "diff ps", "result"]
        widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
        for row in [header] + rows:
            print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
