#!/usr/bin/env python3
# Port timing of the SS and FF Liberty views against the port budgets

import argparse
import bisect
import fnmatch
import hashlib
import pathlib
import re
import sys
import tomllib

# (interface, port base names, ports held by case analysis in the functional mode)
INTERFACES = [
    ("spike-map write", ["smap_valid", "smap_addr", "smap_data", "smap_ready"], []),
    ("weight load", ["wload_valid", "wload_addr", "wload_data", "wload_ready"], []),
    ("spike out", ["spk_valid", "spk_addr", "spk_data", "spk_ready"], []),
    ("handshake", ["seq_start", "seq_clear", "seq_done"], []),
    ("ring", ["ring_in", "ring_shift", "ring_update", "ring_out"], []),
    ("scan", ["scan_in", "scan_out"], ["scan_en"]),
]
CLOCKS = ["clk", "ring_clk"]
OTHER_PORTS = ["rst_n", "ring_rst_n", "VDD", "VSS"]
MODE = "func"


class LibertyError(Exception):
    pass


# Liberty reader

TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+)', re.S)


def tokens(text, path):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise LibertyError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        position = match.end()
        if match.group(1) is not None:
            yield match.group(1)[1:-1]
        elif match.group(2) is not None or match.group(3) is not None:
            yield match.group(2) or match.group(3)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    stream = list(tokens(path.read_text(), path))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise LibertyError(f"{path}: ends inside a group")
        token = stream[index]
        if expected and token != expected:
            raise LibertyError(f"{path}: expected {expected!r}, found {token!r} (token {index})")
        index += 1
        return token

    def peek():
        return stream[index] if index < len(stream) else None

    def body(group):
        while peek() != "}":
            name = take()
            if peek() == ":":
                take(":")
                group.attributes[name] = take()
                if peek() == ";":
                    take()
            elif peek() == "(":
                take("(")
                args = []
                while peek() != ")":
                    args.append(take())
                    if peek() == ",":
                        take()
                take(")")
                if peek() == "{":
                    take("{")
                    child = Group(name, args)
                    body(child)
                    take("}")
                    group.groups.append(child)
                else:
                    group.attributes.setdefault(name, args)
                    if peek() == ";":
                        take()
            else:
                raise LibertyError(f"{path}: unexpected {peek()!r} after {name!r}")

    # The file is read as the body of one outer group, closed by a brace of our own.
    outer = Group("file", [])
    stream.append("}")
    body(outer)
    take("}")
    libraries = outer.children("library")
    if len(libraries) != 1:
        raise LibertyError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace("\\", "").split(",") if value.strip()]


def table_at(library, table, load, where):
    values = table.attributes.get("values")
    if values is None:
        raise LibertyError(f"{where}: table {table.kind} has no values")
    if len(values) != 1:
        raise LibertyError(f"{where}: table {table.kind} has {len(values)} rows, only one-dimensional tables are read")
    values = numbers(values[0])
    template = table.args[0] if table.args else "scalar"
    if template == "scalar":
        if len(values) != 1:
            raise LibertyError(f"{where}: scalar table {table.kind} has {len(values)} values")
        return values[0]
    templates = [group for group in library.children("lu_table_template") if group.args == [template]]
    if not templates:
        raise LibertyError(f"{where}: template {template} not found")
    if "variable_2" in templates[0].attributes or "index_2" in table.attributes:
        raise LibertyError(f"{where}: table {table.kind} is two-dimensional")
    if templates[0].attributes.get("variable_1") != "total_output_net_capacitance":
        raise LibertyError(f"{where}: table {table.kind} is not indexed by load")
    index = table.attributes.get("index_1") or templates[0].attributes.get("index_1")
    if index is None:
        raise LibertyError(f"{where}: table {table.kind} has no index")
    loads = numbers(index[0])
    if len(loads) != len(values) or len(loads) < 2:
        raise LibertyError(f"{where}: table {table.kind} has {len(loads)} loads and {len(values)} values")
    upper = min(max(bisect.bisect_left(loads, load), 1), len(loads) - 1)
    fraction = (load - loads[upper - 1]) / (loads[upper] - loads[upper - 1])
    return values[upper - 1] + fraction * (values[upper] - values[upper - 1])


# ports of cell sce as {bit name: (base name, pin group)}
def cell_ports(library, path):
    cells = [group for group in library.children("cell") if group.args == ["sce"]]
    if len(cells) != 1:
        raise LibertyError(f"{path}: {len(cells)} cells named sce")
    ports = {}
    for pin in cells[0].children("pin"):
        ports[pin.args[0]] = (pin.args[0], pin)
    for bus in cells[0].children("bus"):
        bits = bus.children("pin")
        if not bits:
            raise LibertyError(f"{path}: bus {bus.args[0]} has no pins")
        for pin in bits:
            ports[pin.args[0]] = (bus.args[0], pin)
    if not ports:
        raise LibertyError(f"{path}: cell sce has no pins")
    return cells[0], ports


def direction_of(pin, where):
    direction = pin.attributes.get("direction")
    if direction not in ("input", "output"):
        raise LibertyError(f"{where}: direction {direction!r}")
    return direction


def arcs(pin, timing_type, where):
    found = [group for group in pin.children("timing") if group.attributes.get("timing_type") == timing_type]
    related = {group.attributes.get("related_pin") for group in found}
    if len(related) > 1:
        raise LibertyError(f"{where}: {timing_type} arcs to several clocks {sorted(related)}")
    return found


# worst figures of one interface at one corner, by direction and clock
def interface_figures(library, path, ports, names, loads):
    sides = {}
    for bit, (base, pin) in sorted(ports.items(), key=lambda item: bit_order(item[0])):
        if base not in names:
            continue
        where = f"{path.name} {bit}"
        direction = direction_of(pin, where)
        checks = [("setup", "setup_rising"), ("hold", "hold_rising")] if direction == "input" else [("delay", "rising_edge")]
        clocks = set()
        for key, timing_type in checks:
            found = arcs(pin, timing_type, where)
            if not found:
                raise LibertyError(f"{where}: no {timing_type} arc")
            for arc in found:
                clock = arc.attributes.get("related_pin")
                if clock not in CLOCKS:
                    raise LibertyError(f"{where}: {timing_type} arc related to {clock!r}")
                clocks.add(clock)
                side = sides.setdefault((direction, clock), {"bits": [], "setup": [], "hold": [], "max": [], "min": []})
                if direction == "input":
                    tables = [table for table in arc.groups if table.kind in ("rise_constraint", "fall_constraint")]
                    if not tables:
                        raise LibertyError(f"{where}: {timing_type} arc without constraint tables")
                    side[key] += [table_at(library, table, 0.0, where) for table in tables]
                else:
                    tables = [table for table in arc.groups if table.kind in ("cell_rise", "cell_fall")]
                    if not tables:
                        raise LibertyError(f"{where}: clock-to-output arc without delay tables")
                    delays = [table_at(library, table, loads[base], where) for table in tables]
                    side["max"] += delays
                    side["min"] += delays
        if len(clocks) > 1:
            raise LibertyError(f"{where}: timed to both {' and '.join(sorted(clocks))}")
        sides[(direction, clocks.pop())]["bits"].append((base, bit))
    return sides


def bit_order(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


# port names for a table cell: a whole bus by its name, part of one as a range
def port_list(bits, ports):
    text = []
    for base in dict.fromkeys(base for base, _ in bits):
        taken = [bit_order(bit)[1] for name, bit in bits if name == base]
        every = sorted(bit_order(name)[1] for name, (other, _) in ports.items() if other == base)
        if taken == every:
            text.append(f"``{base}``")
        elif len(taken) == 1:
            text.append(f"``{base}[{taken[0]}]``")
        else:
            text.append(f"``{base}[{taken[0]}]`` to ``[{taken[-1]}]``")
    return ", ".join(text)


def clock_tree_latency(cell, clock, where):
    pins = [pin for pin in cell.children("pin") if pin.args == [clock]]
    if len(pins) != 1:
        raise LibertyError(f"{where}: clock pin {clock} not found")
    latency = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        found = arcs(pins[0], kind, where)
        rise = [table for arc in found for table in arc.groups if table.kind == "cell_rise"]
        if len(rise) != 1:
            raise LibertyError(f"{where}: {clock} has {len(rise)} rising {kind} tables")
        latency[kind] = table_at(None, rise[0], 0.0, where)
    return latency["min_clock_tree_path"], latency["max_clock_tree_path"]


# budgets and clocks from the limits

def port_entry(limits, name, key):
    entries = [entry for entry in limits["timing"]["port"] if MODE in entry.get("modes", [MODE]) and key in entry]
    matched = []
    for entry in entries:
        patterns = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            matched.append((patterns == ["*"], entry))
    named = [entry for general, entry in matched if not general]
    chosen = named or [entry for general, entry in matched]
    if not chosen:
        sys.exit(f"interface_timing: no {MODE} port entry with {key} for {name}")
    if len({repr(entry[key]) for entry in chosen}) > 1:
        sys.exit(f"interface_timing: several {MODE} port entries with {key} match {name}")
    return chosen[0]


def clock_entry(limits, name):
    for entry in limits["timing"]["clock"]:
        if MODE in entry.get("modes", [MODE]) and entry["name"] in (name, "*"):
            return entry["period_ns"] * 1000.0, entry["uncertainty_ns"][0] * 1000.0, entry["uncertainty_ns"][1] * 1000.0
    sys.exit(f"interface_timing: no {MODE} clock entry for {name}")


# mean clock arrivals {(corner, clock): ps} and flat slacks {(corner, delay, bit): ps}
def read_port_timing(path):
    if not path.is_file():
        sys.exit(f"interface_timing: {path} is missing")
    arrivals, slacks = {}, {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) == 4 and fields[0] == "arrival" and fields[1] in ("ss", "ff") and fields[2] in CLOCKS:
            arrivals[(fields[1].upper(), fields[2])] = float(fields[3])
        elif len(fields) == 5 and fields[0] == "slack" and fields[1] in ("ss", "ff") and fields[2] in ("max", "min"):
            slacks[(fields[1].upper(), fields[2], fields[3])] = float(fields[4])
        else:
            sys.exit(f"interface_timing: {path}:{number}: cannot read {line!r}")
    missing = [f"{corner} {clock}" for corner in ("SS", "FF") for clock in CLOCKS if (corner, clock) not in arrivals]
    if missing:
        sys.exit(f"interface_timing: {path} has no arrival for {', '.join(missing)}")
    if not slacks:
        sys.exit(f"interface_timing: {path} has no port slacks")
    return arrivals, slacks


def ps(value):
    return f"{value:.1f}"


# SS above FF for each group of ports, named once
def grouped(rows):
    labels = []
    for label, _, _ in rows:
        if label not in labels:
            labels.append(label)
    ordered = sorted(rows, key=lambda row: (labels.index(row[0]), row[1] != "SS"))
    table = []
    previous = None
    for label, corner, figures in ordered:
        table.append((label if label != previous else [""] * len(label)) + [corner] + figures)
        previous = label
    return table


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ss", type=pathlib.Path)
    parser.add_argument("ff", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--limits", type=pathlib.Path, default=pathlib.Path("signoff/sce.limits.toml"))
    parser.add_argument("--port-timing", type=pathlib.Path, required=True,
                        help="mean clock arrivals and flat port slacks from scripts/port_timing.tcl")
    parser.add_argument("--run", required=True, help="the run whose views these are")
    options = parser.parse_args()
    if not options.run.strip():
        sys.exit("interface_timing: name the run whose views these are (--run)")

    limits = tomllib.loads(options.limits.read_text())
    references, slacks = read_port_timing(options.port_timing)
    corners = {}
    try:
        for corner, path in (("SS", options.ss), ("FF", options.ff)):
            if not path.is_file() or path.stat().st_size == 0:
                raise LibertyError(f"{path} is missing or empty")
            library = parse_liberty(path)
            cell, ports = cell_ports(library, path)
            covered = {name for _, names, static in INTERFACES for name in names + static} | set(CLOCKS + OTHER_PORTS)
            for bit, (base, _) in ports.items():
                if base not in covered:
                    raise LibertyError(f"{path}: port {bit} belongs to no interface")
            bases = {base for base, _ in ports.values()}
            for _, names, static in INTERFACES:
                for name in names + static:
                    if name not in bases:
                        raise LibertyError(f"{path}: port {name} is missing")
            corners[corner] = (library, cell, ports, path)
    except LibertyError as error:
        sys.exit(f"interface_timing: {error}")

    # figures and margins
    input_rows, output_rows, clock_rows, margins = [], [], [], []
    for interface, names, static in INTERFACES:
        loads = {name: port_entry(limits, name, "load_ff")["load_ff"] for name in names}
        for corner, (library, cell, ports, path) in corners.items():
            try:
                sides = interface_figures(library, path, ports, names, loads)
            except LibertyError as error:
                sys.exit(f"interface_timing: {error}")
            for (direction, clock), side in sorted(sides.items()):
                reference = references[(corner, clock)]
                period, hold_uncertainty, setup_uncertainty = clock_entry(limits, clock)
                first_port = side["bits"][0][0]
                key = "input_ns" if direction == "input" else "output_ns"
                budgets = {repr(port_entry(limits, base, key)[key]) for base, _ in side["bits"]}
                if len(budgets) > 1:
                    sys.exit(f"interface_timing: the {direction}s of {interface} have different budgets")
                budget = port_entry(limits, first_port, key)[key]
                first, last = budget[0] * 1000.0, budget[1] * 1000.0
                label = [interface, port_list(side["bits"], ports), f"``{clock}``", f"{first:.0f} to {last:.0f}"]
                if direction == "input":
                    setup, hold = max(side["setup"]), max(side["hold"])
                    setup_margin = period - setup_uncertainty - setup - reference - last
                    hold_margin = reference + first - hold - hold_uncertainty
                    rows = input_rows
                    figures = [ps(setup), ps(hold)]
                else:
                    latest, earliest = max(side["max"]), min(side["min"])
                    setup_margin = reference + period - setup_uncertainty - last - latest
                    hold_margin = earliest - reference - hold_uncertainty + first
                    rows = output_rows
                    label.append(f"{loads[first_port]:g}")
                    figures = [ps(latest), ps(earliest)]
                rows.append((label, corner, figures + [ps(setup_margin), ps(hold_margin)]))
                margins += [(setup_margin, corner, interface, f"{direction} setup"),
                            (hold_margin, corner, interface, f"{direction} hold")]

    for clock in CLOCKS:
        for corner, (library, cell, ports, path) in corners.items():
            try:
                early, late = clock_tree_latency(cell, clock, path.name)
            except LibertyError as error:
                sys.exit(f"interface_timing: {error}")
            clock_rows.append([f"``{clock}``" if corner == "SS" else "", corner, ps(early), ps(late),
                               ps(references[(corner, clock)])])

    # the same ports timed flat, with on-chip variation
    flat_rows, flat = [], []
    for interface, names, static in INTERFACES:
        for corner, (library, cell, ports, path) in corners.items():
            row = [interface if corner == "SS" else "", corner]
            for direction in ("input", "output"):
                bits = [bit for bit, (base, pin) in ports.items()
                        if base in names and pin.attributes.get("direction") == direction]
                for delay, check in (("max", "setup"), ("min", "hold")):
                    values = [slacks[(corner, delay, bit)] for bit in bits if (corner, delay, bit) in slacks]
                    if bits and delay == "max" and not values:
                        sys.exit(f"interface_timing: no flat {check} slack for the {direction}s of {interface} at {corner}")
                    row.append(ps(min(values)) if values else "")
                    if values:
                        flat.append((min(values), corner, interface, f"{direction} {check}"))
            flat_rows.append(row)

    # RST include
    digests = ", ".join(f"``{path.name}`` {hashlib.sha256(path.read_bytes()).hexdigest()[:12]}"
                        for library, cell, ports, path in corners.values())
    lines = [
        f".. Generated by scripts/interface_timing.py from {options.ss}, {options.ff} and {options.port_timing};"
        " do not edit.",
        "",
        f"The tables come from the views of {options.run}: the Liberty models (SHA-256 {digests}),",
        "and for the mean arrivals and the flat slacks their netlist, SPEF and SDC.",
        "",
        "Inputs, from the models:",
        "",
    ]
    lines += list_table(["Interface", "Inputs", "Clock", "Budget (ps)", "Corner", "Setup (ps)", "Hold (ps)",
                         "Setup margin (ps)", "Hold margin (ps)"], grouped(input_rows))
    lines += ["Outputs, from the models:", ""]
    lines += list_table(["Interface", "Outputs", "Clock", "Budget (ps)", "Load (fF)", "Corner",
                         "Clock to output, latest (ps)", "Clock to output, earliest (ps)",
                         "Setup margin (ps)", "Hold margin (ps)"], grouped(output_rows))
    lines += ["Clock arrival at the registers, the earliest and latest from the models and the mean from the netlist:", ""]
    lines += list_table(["Clock", "Corner", "Earliest register (ps)", "Latest register (ps)", "Mean arrival (ps)"],
                        clock_rows)
    lines += ["Slack of the same ports timed flat, with the 5% derate and the budgets:", ""]
    lines += list_table(["Interface", "Corner", "Input setup (ps)", "Input hold (ps)", "Output setup (ps)",
                         "Output hold (ps)"], flat_rows)
    options.output.write_text("\n".join(lines).rstrip() + "\n")

    for corner in corners:
        for check in ("setup", "hold"):
            worst = min(margin for margin in margins if margin[1] == corner and check in margin[3])
            print(f"worst {check} margin at {corner}: {worst[0]:.1f} ps ({worst[2]}, {worst[3]})")
            worst = min(slack for slack in flat if slack[1] == corner and check in slack[3])
            print(f"worst flat {check} slack at {corner}: {worst[0]:.1f} ps ({worst[2]}, {worst[3]})")
    print(f"wrote {options.output}")


if __name__ == "__main__":
    main()
