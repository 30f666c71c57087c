#!/usr/bin/env python3
"""Holds a placed isonzo DEF and the flow's settings to the floorplan and scan targets."""
import argparse
import fnmatch
import re
import sys
from pathlib import Path

# Targets of the floorplan
MIN_EDGE_KEEPOUT = 15.0
MIN_CHANNEL = 60.0
MIN_FFT_SOUTH_CHANNEL = 35.0
MACRO_TOP_PITCH = 6.9
MACRO_TOP_OFFSET = 0.8
TARGET_UTILIZATION = 0.46
UTILIZATION_WINDOW = (-0.02, 0.10)
TOP_SIGNAL_LAYER = "met4"
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
SCAN_CHAINS = 8
PACKET_CHAIN = 7
CHAIN_BALANCE = 0.10

# Edge of every port, first match wins
PIN_SIDES = [
    ("fe_*", "south"),
    ("core_clk", "south"),
    ("core_rst_n", "south"),
    ("pkt_*", "west"),
    ("ts_strobe", "east"),
    ("test_mode", "north"),
    ("scan_*", "north"),
]

PIN_TABLE_HEADER = "pin,edge,layer,x,y,width,height"

PORT0_PINS = ("din0", "dout0", "addr0", "wmask0", "csb0", "web0", "clk0")
PORT1_PINS = ("dout1", "addr1", "csb1", "clk1")
SUPPLY_NETS = {"VPWR", "VGND"}


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, passed, name, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:12s} {detail}")
        if not passed:
            self.failures += 1


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(path, macros):
    """Size, pin directions and pin boxes of each macro in a LEF file."""
    text = Path(path).read_text()
    for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
        name, body = macro.group(1), macro.group(2)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        entry = {"size": (float(size.group(1)), float(size.group(2))), "pins": {}, "block": "CLASS BLOCK" in body}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
            direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
            rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
            entry["pins"][pin.group(1)] = {
                "direction": direction.group(1) if direction else "INOUT",
                "rect": tuple(float(value) for value in rect.groups()) if rect else None,
            }
        macros[name] = entry


def read_def(path):
    text = Path(path).read_text()
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        sys.exit(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = tuple(int(value) / scale for value in die.groups())

    rows = [(int(x) / scale, int(y) / scale, int(count), int(step) / scale)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    if not rows:
        sys.exit(f"{path}: no rows")
    design["rows"] = rows

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            sys.exit(f"{path}: no {name} section")
        return [item.strip() for item in match.group(1).split(";") if item.strip()]

    components = {}
    for item in section("COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        components[match.group(1)] = {
            "master": match.group(2),
            "location": (int(placed.group(2)) / scale, int(placed.group(3)) / scale) if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    design["components"] = components

    pins = {}
    for item in section("PINS"):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", item)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
        shapes = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        placed = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", item)
        # Shape in database units from the die's lower left corner, for the pin table
        box = None
        if placed and len(shapes) == 1 and placed.group(4) == "N":
            x = int(placed.group(2)) - int(die.group(1))
            y = int(placed.group(3)) - int(die.group(2))
            box = (shapes[0][0], x + int(shapes[0][1]), y + int(shapes[0][2]), x + int(shapes[0][3]), y + int(shapes[0][4]))
        pins[match.group(1)] = {
            "net": match.group(2),
            "direction": direction.group(1) if direction else "INOUT",
            "layer": layer.group(1) if layer else None,
            "location": (int(placed.group(2)) / scale, int(placed.group(3)) / scale) if placed else None,
            "special": "+ SPECIAL" in item,
            "box": box,
            "shapes": len(shapes),
        }
    design["pins"] = pins
    design["units"] = int(units.group(1))

    nets = {}
    for item in section("NETS"):
        match = re.match(r"-\s+(\S+)(.*)", item, re.S)
        nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
    design["nets"] = nets
    return design


def unescape(name):
    return name.replace("\\", "")


def read_pin_table(path, units):
    """Rows of the pin table as {pin: (edge, layer, x0, y0, x1, y1)}, in database units."""
    rows = {}
    lines = [line for line in Path(path).read_text().splitlines() if not line.startswith("#")]
    if not lines or lines[0] != PIN_TABLE_HEADER:
        sys.exit(f"{path}: the header is not {PIN_TABLE_HEADER}")
    for line in lines[1:]:
        fields = line.split(",")
        try:
            x, y, width, height = (round(float(value) * units) for value in fields[3:])
        except ValueError:
            sys.exit(f"{path}: unparsed row {line}")
        if len(fields) != 7 or fields[0] in rows:
            sys.exit(f"{path}: unparsed or repeated row {line}")
        rows[fields[0]] = (fields[1], fields[2], x, y, x + width, y + height)
    if not rows:
        sys.exit(f"{path}: no rows")
    return rows


def check_pin_table(design, table, path, report):
    """Every signal pin of the layout against its row: name, edge, layer, place and size."""
    die = design["die"]
    units = design["units"]
    width, height = round((die[2] - die[0]) * units), round((die[3] - die[1]) * units)
    signal = {unescape(port): pin for port, pin in design["pins"].items()
              if not pin["special"] and pin["net"] not in SUPPLY_NETS}
    failures = report.failures
    for name in sorted(set(signal) | set(table)):
        pin = signal.get(name)
        row = table.get(name)
        if pin is None:
            report.result(False, "pin table", f"{name} has a row in {path} and no pin in the layout")
            continue
        if row is None:
            report.result(False, "pin table", f"{name} has no row in {path}")
            continue
        box = pin["box"]
        if box is None:
            report.result(False, "pin table", f"{name} is not one placed shape in orientation N ({pin['shapes']} shapes)")
            continue
        touches = [edge for edge, touching in (("south", box[2] == 0), ("west", box[1] == 0),
                                                ("north", box[4] == height), ("east", box[3] == width)) if touching]
        if box != row[1:] or touches != [row[0]]:
            report.result(False, "pin table",
                          f"{name} on {box[0]} at ({box[1] / units:.3f}, {box[2] / units:.3f}) size "
                          f"{(box[3] - box[1]) / units:.3f} by {(box[4] - box[2]) / units:.3f} on the {'/'.join(touches) or 'no'} edge, "
                          f"table {row[1]} at ({row[2] / units:.3f}, {row[3] / units:.3f}) size "
                          f"{(row[4] - row[2]) / units:.3f} by {(row[5] - row[3]) / units:.3f} on the {row[0]} edge")
    report.result(report.failures == failures, "pin table",
                  f"{len(signal)} signal pins against the {len(table)} rows of {path}")


def macro_box(design, name, lefs):
    component = design["components"][name]
    width, height = lefs[component["master"]]["size"]
    x, y = component["location"]
    return (x, y, x + width, y + height)


def faces(lef, orient, names):
    """Faces of the placed macro that the named pins touch, after its orientation."""
    width, height = lef["size"]
    found = set()
    for pin, data in lef["pins"].items():
        if re.sub(r"\[\d+\]$", "", pin) not in names or not data["rect"]:
            continue
        x0, y0, x1, y1 = data["rect"]
        if y0 < 0.01:
            face = "south"
        elif y1 > height - 0.01:
            face = "north"
        elif x0 < 0.01:
            face = "west"
        elif x1 > width - 0.01:
            face = "east"
        else:
            continue
        flip_x = orient in ("S", "FN")
        flip_y = orient in ("S", "FS")
        if flip_x:
            face = {"west": "east", "east": "west"}.get(face, face)
        if flip_y:
            face = {"south": "north", "north": "south"}.get(face, face)
        found.add(face)
    if orient not in ("N", "S", "FN", "FS"):
        found.add("turned by 90 degrees")
    return found


def between(first, second, third):
    """Whether the third box stands in the channel between the first two."""
    low_x, high_x = max(first[0], second[0]), min(first[2], second[2])
    low_y, high_y = max(first[1], second[1]), min(first[3], second[3])
    if first[1] < second[3] and second[1] < first[3]:
        gap = (min(first[2], second[2]), max(first[0], second[0]))
        return third[0] >= gap[0] and third[2] <= gap[1] and third[1] < high_y and low_y < third[3]
    if first[0] < second[2] and second[0] < first[2]:
        gap = (min(first[3], second[3]), max(first[1], second[1]))
        return third[1] >= gap[0] and third[3] <= gap[1] and third[0] < high_x and low_x < third[2]
    return True


def neighbour_beyond(box, face, others):
    """Whether another macro lies beyond this face, across a channel."""
    x0, y0, x1, y1 = box
    for ox0, oy0, ox1, oy1 in others:
        overlap_x = ox0 < x1 and x0 < ox1
        overlap_y = oy0 < y1 and y0 < oy1
        if face == "south" and overlap_x and oy1 <= y0:
            return True
        if face == "north" and overlap_x and oy0 >= y1:
            return True
        if face == "west" and overlap_y and ox1 <= x0:
            return True
        if face == "east" and overlap_y and ox0 >= x1:
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--pin-table", required=True, help="committed table of the signal pins")
    parser.add_argument("--pins-only", action="store_true",
                        help="check only the pins, as on a routed layout, whose chains this check cannot trace")
    args = parser.parse_args()

    report = Report()
    settings = read_settings(args.settings)
    lefs = {}
    for lef in [args.cell_lef] + args.macro_lef:
        read_lef(lef, lefs)
    design = read_def(args.def_file)
    components = design["components"]

    # Core from the rows
    rows = design["rows"]
    core = (min(x for x, _, _, _ in rows), min(y for _, y, _, _ in rows),
            max(x + count * step for x, _, count, step in rows), max(y for _, y, _, _ in rows))
    row_height = lefs["sky130_fd_sc_hd__tapvpwrvgnd_1"]["size"][1]
    core = (core[0], core[1], core[2], core[3] + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Macros
    macros = {unescape(name): name for name, component in components.items()
              if lefs.get(component["master"], {}).get("block")}
    wrappers = {re.sub(r"[./]u_sram$", "", name): name for name in macros}
    expected = {"u_bins0", "u_bins1", "u_bins2", "u_bins3", "u_bins4", "u_cap0", "u_cap1", "u_comb", "u_fft"}
    report.result(set(wrappers) == expected, "macros", f"found {sorted(wrappers)}")
    if set(wrappers) != expected:
        sys.exit(1)
    boxes = {wrapper: macro_box(design, macros[name], lefs) for wrapper, name in wrappers.items()}
    macro_area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes.values())
    if not args.pins_only:
        check_macros(settings, lefs, design, core, core_area, boxes, macros, wrappers, macro_area, report)
    check_pins(design, boxes, report)
    check_pin_table(design, read_pin_table(args.pin_table, design["units"]), args.pin_table, report)

    if not args.pins_only:
        # Routing layers in the settings
        report.result(settings.get("max_signal_layer") == TOP_SIGNAL_LAYER, "layers",
                      f"max_signal_layer {settings.get('max_signal_layer')} (plan {TOP_SIGNAL_LAYER})")
        check_chains(design, lefs, report)

    print(f"{report.failures} failures")
    sys.exit(1 if report.failures else 0)


def check_macros(settings, lefs, design, core, core_area, boxes, macros, wrappers, macro_area, report):
    components = design["components"]

    # Utilization: standard cells with taps over the core less the macros
    cell_area = 0.0
    for component in components.values():
        lef = lefs.get(component["master"])
        if lef is None:
            report.result(False, "cells", f"no LEF for {component['master']}")
            continue
        if not lef["block"] and "fill" not in component["master"]:
            cell_area += lef["size"][0] * lef["size"][1]
    utilization = cell_area / (core_area - macro_area)
    target = float(settings.get("target_utilization", "nan"))
    low, high = TARGET_UTILIZATION + UTILIZATION_WINDOW[0], TARGET_UTILIZATION + UTILIZATION_WINDOW[1]
    report.result(target == TARGET_UTILIZATION, "settings", f"target_utilization {target} (plan {TARGET_UTILIZATION})")
    report.result(low <= utilization <= high, "utilization",
                  f"{100 * utilization:.1f}% of core less macros ({cell_area:.0f} um2 over {core_area - macro_area:.0f} um2), "
                  f"window {100 * low:.0f}% to {100 * high:.0f}%")

    # Keep-outs and channels
    for wrapper, (x0, y0, x1, y1) in sorted(boxes.items()):
        edge = min(x0 - core[0], y0 - core[1], core[2] - x1, core[3] - y1)
        report.result(edge >= MIN_EDGE_KEEPOUT - 1e-6, "keep-out", f"{wrapper} {edge:.2f} um from the core edge")
        top = y1
        remainder = (top - MACRO_TOP_OFFSET) / MACRO_TOP_PITCH
        report.result(abs(remainder - round(remainder)) * MACRO_TOP_PITCH < 0.006, "macro top",
                      f"{wrapper} top at {top:.3f} um")
    report.result(float(settings.get("macro_edge_keepout", 0)) >= MIN_EDGE_KEEPOUT, "settings",
                  f"macro_edge_keepout {settings.get('macro_edge_keepout')}")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            ax0, ay0, ax1, ay1 = boxes[first]
            bx0, by0, bx1, by1 = boxes[second]
            overlap_x = ax0 < bx1 and bx0 < ax1
            overlap_y = ay0 < by1 and by0 < ay1
            if any(between(boxes[first], boxes[second], boxes[third]) for third in names if third not in (first, second)):
                continue
            if overlap_x and overlap_y:
                report.result(False, "channel", f"{first} and {second} overlap")
            elif overlap_y:
                gap = max(bx0 - ax1, ax0 - bx1)
                report.result(gap >= MIN_CHANNEL - 1e-6, "channel", f"{first} to {second} {gap:.2f} um across")
            elif overlap_x:
                gap = max(by0 - ay1, ay0 - by1)
                report.result(gap >= MIN_CHANNEL - 1e-6, "channel", f"{first} to {second} {gap:.2f} um across")
    fft_south = boxes["u_fft"][1] - core[1]
    report.result(fft_south >= MIN_FFT_SOUTH_CHANNEL - 1e-6, "fft south", f"{fft_south:.2f} um below u_fft")

    # Orientation: port 0 faces inner channels, and u_fft's port 1 faces south
    for wrapper in names:
        component = components[macros[wrappers[wrapper]]]
        lef = lefs[component["master"]]
        port0 = faces(lef, component["orient"], PORT0_PINS)
        others = [box for other, box in boxes.items() if other != wrapper]
        outward = sorted(face for face in port0 if not neighbour_beyond(boxes[wrapper], face, others))
        report.result(not outward, "orientation",
                      f"{wrapper} {component['orient']}: port 0 on {', '.join(sorted(port0))}"
                      + (f", facing the core edge on {', '.join(outward)}" if outward else ""))
    fft = components[macros[wrappers["u_fft"]]]
    fft_port1 = faces(lefs[fft["master"]], fft["orient"], ("dout1",))
    report.result(fft_port1 == {"south"}, "orientation", f"u_fft read data of port 1 on {', '.join(sorted(fft_port1))}")


def check_pins(design, boxes, report):
    # Pin sides and layers
    die = design["die"]
    failures = report.failures
    for port, pin in sorted(design["pins"].items()):
        if pin["special"] or pin["net"] in SUPPLY_NETS:
            continue
        name = unescape(port)
        side = next((side for pattern, side in PIN_SIDES if fnmatch.fnmatchcase(name, pattern)), None)
        if pin["location"] is None:
            report.result(False, "pins", f"{name} is not placed")
            continue
        x, y = pin["location"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        actual = min(distances, key=distances.get)
        if side != actual or pin["layer"] not in SIGNAL_LAYERS:
            report.result(False, "pins", f"{name} on the {actual} edge on {pin['layer']}, planned {side}")
    pocket = (boxes["u_fft"][2], boxes["u_bins4"][0])
    for port, pin in design["pins"].items():
        name = unescape(port)
        if name.startswith("fe_") and pin["location"] and not pocket[0] <= pin["location"][0] <= pocket[1]:
            report.result(False, "pins", f"{name} at x {pin['location'][0]:.1f}, outside the pocket east of u_fft")
    report.result(report.failures == failures, "pins",
                  f"{len([p for p in design['pins'].values() if not p['special']])} pins on their planned edges and layers")


def check_chains(design, lefs, report):
    components = design["components"]
    nets = design["nets"]

    def direction(component, pin):
        if component == "PIN":
            return design["pins"][pin]["direction"]
        master = lefs.get(components[component]["master"], {})
        return master.get("pins", {}).get(pin, {}).get("direction", "INOUT")

    # Driver and loads of every net
    driver = {}
    loads = {}
    net_of = {}
    for net, terms in nets.items():
        for component, pin in terms:
            net_of[(component, pin)] = net
            if component == "PIN":
                if direction(component, pin) == "INPUT":
                    driver[net] = (component, pin)
                else:
                    loads.setdefault(net, []).append((component, pin))
            elif direction(component, pin) == "OUTPUT":
                driver[net] = (component, pin)
            else:
                loads.setdefault(net, []).append((component, pin))

    scan_flops = {name for name, component in components.items()
                  if "SCD" in lefs.get(component["master"], {}).get("pins", {})}

    def through_buffers(net, depth=0):
        """Scan data pins and ports reached from a net through buffers and inverters,
        which timing repair puts into the chains."""
        reached = []
        for component, pin in loads.get(net, []):
            if component == "PIN":
                reached.append(("PIN", pin))
            elif pin == "SCD":
                reached.append((component, pin))
            elif pin == "A" and depth < 16:
                master = components[component]["master"]
                output = None
                # bufinv is an inverter (output Y) despite its name
                if re.search(r"__(bufinv|inv|clkinv)_", master):
                    output = net_of.get((component, "Y"))
                elif re.search(r"__(buf|bufbuf|clkbuf|clkdlybuf\w*|dly\w*)_", master):
                    output = net_of.get((component, "X"))
                if output:
                    reached.extend(through_buffers(output, depth + 1))
        return reached

    def clock_port(flop):
        net = net_of.get((flop, "CLK"))
        for _ in range(64):
            if net is None or net not in driver:
                return None
            component, pin = driver[net]
            if component == "PIN":
                return unescape(pin)
            master = components[component]["master"]
            if re.search(r"__(s?dlclkp|clkbuf|buf|clkinv|inv)", master):
                source = "CLK" if "dlclkp" in master else "A"
                net = net_of.get((component, source))
            else:
                return None
        return None

    chains = []
    for index in range(SCAN_CHAINS):
        port = next((pin for pin in design["pins"] if unescape(pin) == f"scan_in[{index}]"), None)
        if port is None:
            report.result(False, "chains", f"no port scan_in[{index}]")
            chains.append([])
            continue
        chain = []
        net = design["pins"][port]["net"]
        ended = None
        for _ in range(len(scan_flops) + 1):
            reached = through_buffers(net)
            flops = [component for component, pin in reached if component != "PIN"]
            ports = [unescape(pin) for component, pin in reached if component == "PIN"]
            if ports:
                ended = ports
            if len(flops) != 1:
                break
            chain.append(flops[0])
            net = net_of.get((flops[0], "Q"))
            if net is None:
                break
        if ended != [f"scan_out[{index}]"]:
            report.result(False, "chains", f"chain {index} does not end on scan_out[{index}] (ends on {ended})")
        chains.append(chain)

    counts = [len(chain) for chain in chains]
    report.result(len(chains) == SCAN_CHAINS, "chains", f"{len(chains)} chains of {counts} flops")
    stitched = set(flop for chain in chains for flop in chain)
    report.result(stitched == scan_flops, "chains", f"{len(stitched)} of {len(scan_flops)} scan flops on a chain")
    core_counts = [count for index, count in enumerate(counts) if index != PACKET_CHAIN]
    balanced = core_counts and min(core_counts) > 0 and (max(core_counts) - min(core_counts)) <= CHAIN_BALANCE * max(core_counts)
    report.result(bool(balanced), "chains", f"core_clk chains of {min(core_counts, default=0)} to {max(core_counts, default=0)} flops")
    for index, chain in enumerate(chains):
        wanted = "pkt_clk" if index == PACKET_CHAIN else "core_clk"
        clocks = {clock_port(flop) for flop in chain}
        report.result(clocks == {wanted}, "chains", f"chain {index} clocked by {sorted(str(clock) for clock in clocks)}")
        if chain:
            last = unescape(chain[-1])
            report.result("stage1_q" not in last, "chains", f"chain {index} ends on {last}")


if __name__ == "__main__":
    main()
