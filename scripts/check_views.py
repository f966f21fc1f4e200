#!/usr/bin/env python3
"""Check the hand-off views against the pin orders and a timing run of the routed design."""

import argparse
import bisect
import os
import re
import sys

SIGNAL_LAYERS = {"M4", "M5", "M6", "M7"}
EDGE_TOLERANCE_UM = 0.0005


class Failures:
    def __init__(self):
        self.count = 0

    def check(self, ok, text, names=()):
        if ok:
            return
        self.count += 1
        shown = f": {', '.join(list(names)[:5])}" if names else ""
        more = f" and {len(names) - 5} more" if len(names) > 5 else ""
        print(f"FAIL {text}{shown}{more}")


def read_text(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(path)
    with open(path) as handle:
        return handle.read()


# LEF

def parse_lef(path):
    text = read_text(path)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        pins[name] = {
            "direction": direction.group(1).lower() if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    if not pins:
        raise ValueError(f"{path}: no PIN")
    return float(size.group(1)), float(size.group(2)), pins


def lef_place(shape, width, height):
    layer, x0, y0, x1, y1 = shape
    if x0 <= EDGE_TOLERANCE_UM:
        return layer, "west", (y0 + y1) / 2, y1 - y0
    if x1 >= width - EDGE_TOLERANCE_UM:
        return layer, "east", (y0 + y1) / 2, y1 - y0
    if y0 <= EDGE_TOLERANCE_UM:
        return layer, "south", (x0 + x1) / 2, x1 - x0
    if y1 >= height - EDGE_TOLERANCE_UM:
        return layer, "north", (x0 + x1) / 2, x1 - x0
    return layer, None, None, None


# PIN ORDERS

def parse_positions(path):
    die = None
    rows = []
    for line in read_text(path).splitlines():
        match = re.match(r"# die ([\d.]+) x ([\d.]+) um", line)
        if match:
            die = (float(match.group(1)), float(match.group(2)))
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 6:
            raise ValueError(f"{path}: unparsed line '{line}'")
        edge, slot, layer, centre, width, name = words
        rows.append((edge, int(slot), layer, float(centre), float(width), name))
    if die is None or not rows:
        raise ValueError(f"{path}: no die line or no pins")
    return die, rows


def parse_slots(path):
    rows = []
    for line in read_text(path).splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4:
            raise ValueError(f"{path}: unparsed line '{line}'")
        rows.append((words[0], int(words[1]), words[2], words[3]))
    return rows


# LIBERTY

def table_values(body):
    rows = re.findall(r'"([^"]*)"', body)
    return [[float(value) for value in row.split(",")] for row in rows]


def parse_liberty(path):
    text = read_text(path)
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\) \{(.*?)\n  \}", text, re.S):
        indices = [[float(value) for value in index.split(",")]
                   for index in re.findall(r'index_\d\("([^"]*)"\)', match.group(2))]
        templates[match.group(1)] = indices
    pins = {}
    for chunk in re.split(r'\n    pin\("', text)[1:]:
        name = chunk[:chunk.index('"')]
        direction = re.search(r"direction : (\w+);", chunk)
        capacitance = re.search(r"\n      capacitance : ([\d.]+);", chunk)
        arcs = []
        for group in re.split(r"\n      timing\(\) \{", chunk)[1:]:
            related = re.search(r'related_pin : "([^"]+)"', group)
            kind = re.search(r"timing_type : (\w+);", group)
            tables = {}
            for table in re.finditer(r"(\w+)\((\w+)\) \{\s*values\((.*?)\);", group, re.S):
                tables[table.group(1)] = (table.group(2), table_values(table.group(3)))
            arcs.append({
                "related": related.group(1) if related else None,
                "type": kind.group(1) if kind else None,
                "early": "sdf_cond" in group,
                "tables": tables,
            })
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "capacitance": float(capacitance.group(1)) if capacitance else 0.0,
            "arcs": arcs,
        }
    if not pins:
        raise ValueError(f"{path}: no pin")
    return templates, pins


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    at = min(max(bisect.bisect_right(index, point) - 1, 0), len(index) - 2)
    share = (point - index[at]) / (index[at + 1] - index[at])
    return values[at] + share * (values[at + 1] - values[at])


def lookup(templates, table, first, second=None):
    template, values = table
    if template == "scalar":
        return values[0][0]
    indices = templates[template]
    if len(values) == 1:
        return interpolate(indices[0], values[0], first)
    column = [interpolate(indices[1], row, second) for row in values]
    return interpolate(indices[0], column, first)


# TIMING RUN AND CONSTRAINTS

def parse_ports(path):
    periods = {}
    ports = {}
    fields = None
    typical = None
    for line in read_text(path).splitlines():
        words = line.split()
        if line.startswith("# clock"):
            periods[words[2]] = float(words[3])
        elif line.startswith("# typical_only"):
            typical = set(words[2:])
        elif line.startswith("# port"):
            fields = words[3:]
        elif words and not line.startswith("#"):
            if fields is None or len(words) != len(fields) + 2:
                raise ValueError(f"{path}: unparsed line '{line}'")
            values = [None if word == "-" else float(word) for word in words[2:]]
            ports[words[0]] = dict(zip(fields, values), direction=words[1])
    if not periods or not ports or typical is None:
        raise ValueError(f"{path}: no clock, port or typical_only line")
    return periods, ports, typical


def parse_sdc(path):
    text = read_text(path).replace("\\\n", " ")
    uncertainty = {}
    for kind, value, clock in re.findall(r"^set_clock_uncertainty -(setup|hold) ([\d.]+) (\S+)", text, re.M):
        uncertainty[(kind, clock)] = float(value)
    port_clock = {}
    for command, clock, port in re.findall(
            r"^set_(input|output)_delay \S+ -clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$", text, re.M):
        port_clock[port] = (command, clock)
    loads = {port: float(value) for value, port in
             re.findall(r"^set_load -pin_load ([\d.]+) \[get_ports \{(\S+)\}\]", text, re.M)}
    derates = {kind: float(value) for kind, value in
               re.findall(r"^set_timing_derate(?: -cell_delay)? -(early|late) ([\d.]+)$", text, re.M)}
    if not uncertainty or not port_clock or set(derates) != {"early", "late"}:
        raise ValueError(f"{path}: no clock uncertainty, port delay or derate")
    return uncertainty, port_clock, loads, derates


# CHECKS

def check_pins(args, failures):
    width, height, lef_pins = parse_lef(args.lef)
    checked = 0
    for order in args.orders:
        positions = os.path.join(args.pinorder, f"{order}_positions.txt")
        die, rows = parse_positions(positions)
        failures.check(abs(die[0] - width) < EDGE_TOLERANCE_UM and abs(die[1] - height) < EDGE_TOLERANCE_UM,
                       f"{positions} gives a die of {die[0]} x {die[1]} um, the LEF {width} x {height} um")
        slots = parse_slots(os.path.join(args.pinorder, f"{order}.txt"))
        failures.check([row[:3] + row[5:] for row in rows] == slots,
                       f"{positions} differs from {order}.txt in edge, slot, layer or name")
        wrong = []
        for edge, _, layer, centre, pin_width, name in rows:
            pin = lef_pins.get(name)
            if pin is None or len(pin["shapes"]) != 1:
                wrong.append(name)
                continue
            place = lef_place(pin["shapes"][0], width, height)
            if (place[0] != layer or place[1] != edge or abs(place[2] - centre) > EDGE_TOLERANCE_UM
                    or abs(place[3] - pin_width) > EDGE_TOLERANCE_UM):
                wrong.append(name)
        failures.check(not wrong, f"{len(wrong)} pins of {order}_positions.txt not so in the LEF", wrong)
        checked += len(rows)
        print(f"{order}: {len(rows)} pins, {len(rows) - len(wrong)} agree with the LEF")

    signals = {name: pin for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    off_layer = [name for name, pin in signals.items() if {shape[0] for shape in pin["shapes"]} - SIGNAL_LAYERS]
    off_edge = [name for name, pin in signals.items()
                if any(lef_place(shape, width, height)[1] is None for shape in pin["shapes"])]
    failures.check(not off_layer, "LEF signal pins off M4 to M7", off_layer)
    failures.check(not off_edge, "LEF signal pins off the die edge", off_edge)

    bits = 0
    uneven = []
    while f"ring_eastbound_in[{bits}]" in lef_pins:
        for west, east in ((f"ring_eastbound_in[{bits}]", f"ring_eastbound_out[{bits}]"),
                           (f"ring_westbound_out[{bits}]", f"ring_westbound_in[{bits}]")):
            if west not in lef_pins or east not in lef_pins:
                uneven.append(f"{west}/{east}")
                continue
            west_place = lef_place(lef_pins[west]["shapes"][0], width, height)
            east_place = lef_place(lef_pins[east]["shapes"][0], width, height)
            if (west_place[1], east_place[1]) != ("west", "east") or abs(west_place[2] - east_place[2]) > EDGE_TOLERANCE_UM:
                uneven.append(f"{west}/{east}")
        bits += 1
    failures.check(bits == args.ring_bits, f"{bits} ring bits in the LEF, {args.ring_bits} expected")
    failures.check(not uneven, f"{len(uneven)} ring pin pairs not at one height on the west and east edges", uneven)

    print(f"FIGURE lef_pins {len(signals)}")
    print(f"FIGURE lef_pins_in_pin_orders {checked}")
    print(f"FIGURE ring_bits_level {bits - len({name.split('/')[0].split('[')[1] for name in uneven})}")
    return signals


def check_corner(corner, lib_path, ports_path, sdc, signals, args, failures):
    templates, lib_pins = parse_liberty(lib_path)
    periods, run, typical = parse_ports(ports_path)
    uncertainty, port_clock, loads, derates = sdc

    missing = sorted(set(signals) - set(lib_pins))
    extra = sorted(set(lib_pins) - set(signals))
    failures.check(not missing and not extra, f"{corner}: Liberty and LEF pins differ", missing + extra)
    turned = [name for name in set(signals) & set(lib_pins)
              if signals[name]["direction"] != lib_pins[name]["direction"]]
    failures.check(not turned, f"{corner}: Liberty and LEF pin directions differ", turned)

    differences = []
    no_arc = []
    unread = []
    crossing = []
    worst = {}
    compared = 0
    largest = (0.0, "")
    for port, (command, clock) in sorted(port_clock.items()):
        pin = lib_pins.get(port)
        times = run.get(port)
        if pin is None or times is None:
            no_arc.append(port)
            continue
        arcs = [arc for arc in pin["arcs"] if arc["related"] == clock]
        if not pin["arcs"] and all(value is None for key, value in times.items() if key.startswith("slack")):
            unread.append(port)
            continue
        if pin["arcs"] and not arcs:
            crossing.append(port)
            continue
        interface = port.split("_")[0]
        period = periods[clock]
        if command == "input":
            setup = [arc for arc in arcs if arc["type"] == "setup_rising"]
            hold = [arc for arc in arcs if arc["type"] == "hold_rising"]
            if len(setup) != 1 or len(hold) != 1:
                no_arc.append(port)
                continue
            pairs = []
            for edge, table in (("rise", "rise_constraint"), ("fall", "fall_constraint")):
                slack = times[f"slack_max_{edge}"]
                if slack is not None:
                    ran = period - uncertainty[("setup", clock)] - times[f"arrival_max_{edge}"] - slack
                    model = lookup(templates, setup[0]["tables"][table], 0.0, 0.0)
                    pairs.append(("setup", edge, ran, model, slack, slack + ran - model))
                slack = times[f"slack_min_{edge}"]
                if slack is not None:
                    ran = times[f"arrival_min_{edge}"] - uncertainty[("hold", clock)] - slack
                    model = lookup(templates, hold[0]["tables"][table], 0.0, 0.0)
                    pairs.append(("hold", edge, ran, model, slack, slack + ran - model))
        else:
            late = [arc for arc in arcs if arc["type"] == "rising_edge" and not arc["early"]]
            early = [arc for arc in arcs if arc["type"] == "rising_edge" and arc["early"]]
            if len(late) != 1 or len(early) != 1:
                no_arc.append(port)
                continue
            # The model's delay arcs are nominal, and a top derates them as it does any cell. Its
            # setup and hold arcs already hold the block's derates, as timing checks get none.
            load = loads.get(port, 0.0) + pin["capacitance"]
            pairs = []
            for edge, table in (("rise", "cell_rise"), ("fall", "cell_fall")):
                if times[f"slack_max_{edge}"] is not None:
                    ran = times[f"arrival_max_{edge}"]
                    model = derates["late"] * lookup(templates, late[0]["tables"][table], 0.0, load)
                    slack = times[f"slack_max_{edge}"]
                    pairs.append(("setup", edge, ran, model, slack, slack + ran - model))
                if times[f"slack_min_{edge}"] is not None:
                    ran = times[f"arrival_min_{edge}"]
                    model = derates["early"] * lookup(templates, early[0]["tables"][table], 0.0, load)
                    slack = times[f"slack_min_{edge}"]
                    pairs.append(("hold", edge, ran, model, slack, slack + model - ran))
        if not pairs:
            no_arc.append(port)
            continue
        compared += 1
        for check, edge, ran, model, run_slack, model_slack in pairs:
            allowed = max(args.tolerance_ps, args.tolerance_pct / 100.0 * abs(ran))
            largest = max(largest, (abs(model - ran), f"{port} {check} {edge}"))
            if abs(model - ran) > allowed:
                differences.append((abs(model - ran), f"{port} {check} {edge} model {model:.1f} run {ran:.1f} ps"))
            key = (interface, command, check)
            if key not in worst or model_slack < worst[key][0]:
                worst[key] = (model_slack, run_slack, port)

    failures.check(not no_arc, f"{corner}: {len(no_arc)} constrained ports without their clock's arcs or run times", no_arc)
    differences.sort(reverse=True)
    failures.check(not differences, f"{corner}: {len(differences)} arcs differ from the timing run by more than "
                   f"{args.tolerance_ps} ps or {args.tolerance_pct}%", [text for _, text in differences])
    print(f"{corner}: {compared} ports compared, {len(differences)} arcs outside the tolerance")
    print(f"{corner}: not compared: {len(unread)} unread inputs without arcs, {len(crossing)} scan ends whose arcs "
          f"relate to another clock than their constraint")
    print(f"{corner}: ports with paths through the typical-only register files: {', '.join(sorted(typical)) or 'none'}")
    print(f"{corner}: worst port slack against the budgets, model / timing run (ps)")
    for (interface, command, check), (model_slack, run_slack, port) in sorted(worst.items()):
        note = "  estimate, typical-only register file" if port in typical else ""
        print(f"  {interface:5s} {command:6s} {check:5s} {model_slack:9.1f} {run_slack:9.1f}  {port}{note}")
        failures.check(model_slack >= 0.0, f"{corner}: the model misses the {interface} {command} {check} budget by {-model_slack:.1f} ps")
    print(f"FIGURE {corner}_ports_compared {compared}")
    print(f"FIGURE {corner}_arcs_outside_tolerance {len(differences)}")
    print(f"FIGURE {corner}_largest_arc_difference_ps {largest[0]:.2f} ({largest[1]})")
    print(f"FIGURE {corner}_worst_model_budget_slack_ps {min(value[0] for value in worst.values()):.1f}")
    print(f"FIGURE {corner}_typical_only_ports {len(typical)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", nargs=2, action="append", metavar=("CORNER", "LIBERTY"), required=True)
    parser.add_argument("--ports", nargs=2, action="append", metavar=("CORNER", "TIMES"), required=True)
    parser.add_argument("--sdc", required=True, help="functional constraints as the final database wrote them")
    parser.add_argument("--pinorder", required=True, help="folder of the pin orders and their positions")
    parser.add_argument("--orders", nargs="+", default=["phy", "mesh", "ring"])
    parser.add_argument("--ring-bits", type=int, default=288)
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    parser.add_argument("--tolerance-pct", type=float, default=1.0)
    args = parser.parse_args()

    failures = Failures()
    try:
        signals = check_pins(args, failures)
        sdc = parse_sdc(args.sdc)
        runs = dict(args.ports)
        for corner, lib_path in args.lib:
            if corner not in runs:
                raise ValueError(f"no timing run for corner {corner}")
            check_corner(corner, lib_path, runs[corner], sdc, signals, args, failures)
    except FileNotFoundError as error:
        print(f"FAIL missing input {error}")
        return 1
    except (ValueError, KeyError, IndexError) as error:
        print(f"FAIL unreadable input: {error}")
        return 1
    print(f"FIGURE view_check_failures {failures.count}")
    return 1 if failures.count else 0


if __name__ == "__main__":
    sys.exit(main())
