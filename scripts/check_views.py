#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py
# Pins and timing arcs of the hand-off views
# ----------------------------------------------------------------------------
"""Holds the LEF abstract and the Liberty views of the block to the RTL ports,
to the routed port timing of each corner and to the pins of a release:

    python3 scripts/check_views.py --rtl RTL --lef LEF --liberty LIB ...
        --ports TSV ... --sdc SDC --clock-check TSV
        --pins-reference TXT --antenna-reference TXT --antenna-changes TSV

A Liberty file and a port report pair by the corner that ends their names
(prut_rcg_func_CORNER.lib, ports_CORNER.tsv). The references are written by
lef_pins.py. The SIZE and every pin's direction, use, layers and rectangles
must equal the release's, while the antenna figures that differ are only
listed. With --pins-only, the LEF is held to the release and nothing else.
Exit 0 only if every pin and arc agrees.
"""

import argparse
import collections
import math
import os
import re
import sys

import lef_pins

# Setup and hold arcs are the routed requirements themselves, and the
# clock-to-output and clock tree arcs are nominal times that agree once the
# constraints' derates are applied. What is left is interpolation between the
# model's table points, 12 ps at most at ss, on the inputs with the slowest
# edges.
ARC_TOLERANCE_NS = 0.020

# The clock check drives each clock port with the constraints' buf_4, which
# the views leave out, so its insertion is later by that cell's delay.
CLOCK_CHECK_TOLERANCE_NS = 0.100

CLOCK_CHECK_CORNERS = {"ss_100C_1v60": "ss", "ff_n40C_1v95": "ff"}
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
SUPPLY_PINS = {"VPWR": "POWER", "VGND": "GROUND"}


class ViewError(Exception):
    pass


# ------------------------------------------------------------------- RTL ---
def package_parameters(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*localparam\s+int\s+(\w+)\s*=\s*([^;]+);", line)
        if match:
            values[match.group(1)] = evaluate(match.group(2), values, path)
    return values


def evaluate(text, values, where):
    if not re.fullmatch(r"[\w\s+\-*/()]+", text):
        raise ViewError(f"{where}: cannot evaluate '{text.strip()}'")
    try:
        return int(eval(text, {"__builtins__": {}}, values))
    except (NameError, SyntaxError, TypeError) as error:
        raise ViewError(f"{where}: cannot evaluate '{text.strip()}' ({error})")


def rtl_ports(path):
    """Every port bit of the top module and its direction"""
    text = open(path).read()
    header = re.search(r"^module\s+prut_rcg\b(.*?)^\);", text, re.S | re.M)
    if not header:
        raise ViewError(f"{path}: no module prut_rcg header")
    parameters = {}
    for package in re.findall(r"import\s+(\w+)::\*", header.group(1)):
        parameters.update(package_parameters(os.path.join(os.path.dirname(path), package + ".sv")))

    ports = {}
    body = header.group(1).split("(", 1)[1]
    for number, line in enumerate(body.splitlines(), 1):
        line = re.sub(r"//.*|/\*.*?\*/", "", line).strip()
        if not line:
            continue
        match = re.fullmatch(r"(input|output|inout)\s+(?:logic|wire)?\s*(?:\[([^:\]]+):([^\]]+)\])?\s*(\w+),?", line)
        if not match:
            raise ViewError(f"{path}: unparsed port line '{line}'")
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
            continue
        high = evaluate(high, parameters, path)
        low = evaluate(low, parameters, path)
        for bit in range(min(high, low), max(high, low) + 1):
            ports[f"{name}[{bit}]"] = direction
    return ports


def compare_pins(view, pins, ports, failures):
    for name, direction in sorted(pins.items()):
        if name not in ports:
            failures.append(f"{view} pin {name} is not an RTL port")
        elif direction != ports[name]:
            failures.append(f"{view} pin {name} is {direction}, the RTL port is {ports[name]}")
    for name in sorted(set(ports) - set(pins)):
        failures.append(f"{view} has no pin {name}")


# ------------------------------------------------------------------- LEF ---
LEF_STATEMENT = re.compile(
    r"(#.*|VERSION \S+ ;|BUSBITCHARS \S+ ;|DIVIDERCHAR \S+ ;|UNITS|DATABASE MICRONS \d+ ;|"
    r"END( \S+)?|MACRO \S+|FOREIGN \S+ \S+ \S+ ;|CLASS BLOCK ;|SIZE \S+ BY \S+ ;|PIN \S+|"
    r"DIRECTION \w+ ;|USE \w+ ;|ANTENNA\w+ \S+( LAYER \S+)? ;|PORT|LAYER \S+ ;|"
    r"RECT +\S+ \S+ \S+ \S+ ;|OBS)")


def check_lef(path, ports, failures):
    pins = {}
    uses = {}
    pin_layers = {}
    obstruction_layers = []
    pin = None
    in_obs = False
    layer = None
    for number, raw in enumerate(open(path), 1):
        line = raw.strip()
        if not line:
            continue
        if not LEF_STATEMENT.fullmatch(line):
            raise ViewError(f"{path}:{number}: unparsed line '{line}'")
        words = line.split()
        if words[0] == "MACRO" and words[1] != "prut_rcg":
            failures.append(f"LEF macro is {words[1]}, not prut_rcg")
        if words[0] == "PIN":
            pin = words[1]
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif words[0] == "END" and pin is not None and words[1:] == [pin]:
            pin = None
        elif words[0] == "DIRECTION" and pin is not None:
            pins[pin] = words[1].lower()
        elif words[0] == "USE" and pin is not None:
            uses[pin] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
            if in_obs:
                obstruction_layers.append(layer)
            elif pin is not None:
                pin_layers.setdefault(pin, set()).add(layer)

    for name, use in SUPPLY_PINS.items():
        if name not in pins:
            failures.append(f"LEF has no supply pin {name}")
            continue
        if uses.get(name) != use or pins[name] != "inout":
            failures.append(f"LEF pin {name} is not an inout {use} pin")
        if pin_layers.get(name) != {"met5"}:
            failures.append(f"LEF pin {name} is on {sorted(pin_layers.get(name, []))}, not met5 alone")
        del pins[name]
    compare_pins("LEF", pins, ports, failures)
    if obstruction_layers != SIGNAL_LAYERS:
        failures.append(f"LEF obstructions are on {obstruction_layers}, not {SIGNAL_LAYERS}")
    return len(pins)


# ------------------------------------------------------------ Release pins ---
def reference_header(path, line):
    match = re.match(r"# release (\S+) ", line)
    if not match:
        raise ViewError(f"{path}: the first line names no release")
    return match.group(1)


def read_pin_reference(path):
    lines = open(path).read().splitlines()
    if not lines:
        raise ViewError(f"{path} is empty")
    release = reference_header(path, lines[0])
    size = None
    pins = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) == 4 and words[0] == "SIZE" and words[2] == "BY":
            size = (words[1], words[3])
        elif len(words) >= 6 and words[0] == "PIN" and words[2] == "DIRECTION" and words[-2] == "USE":
            pins[words[1]] = {"direction": " ".join(words[3:-2]), "use": words[-1], "shapes": []}
        elif len(words) == 7 and words[0] == "RECT" and words[1] in pins:
            pins[words[1]]["shapes"].append((words[2], tuple(words[3:])))
        else:
            raise ViewError(f"{path}:{number}: unparsed line '{line}'")
    if size is None:
        raise ViewError(f"{path}: no SIZE")
    return release, size, pins


def read_antenna_reference(path):
    lines = open(path).read().splitlines()
    if not lines:
        raise ViewError(f"{path} is empty")
    release = reference_header(path, lines[0])
    figures = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4:
            raise ViewError(f"{path}:{number}: unparsed line '{line}'")
        pin, field, layer, value = fields
        figures.setdefault(pin, {})[(field, layer)] = value
    return release, figures


def compare_shapes(name, release, reference, built, failures):
    reference_layers = sorted({layer for layer, corners in reference})
    built_layers = sorted({layer for layer, corners in built})
    if reference_layers != built_layers:
        failures.append(f"LEF pin {name} layer is {' '.join(built_layers) or 'none'}, "
                        f"release {release} has {' '.join(reference_layers)}")
    for layer in sorted(set(reference_layers) & set(built_layers)):
        old = collections.Counter(corners for shape, corners in reference if shape == layer)
        new = collections.Counter(corners for shape, corners in built if shape == layer)
        missing = [corners for corners in old if corners not in new]
        added = [corners for corners in new if corners not in old]
        if len(missing) == 1 and len(added) == 1:
            failures.append(f"LEF pin {name} rectangle on {layer} is at {' '.join(added[0])}, "
                            f"release {release} has {' '.join(missing[0])}")
            missing = added = []
        for corners in missing:
            failures.append(f"LEF pin {name} has no rectangle {' '.join(corners)} on {layer} of release {release}")
        for corners in added:
            failures.append(f"LEF pin {name} rectangle {' '.join(corners)} on {layer} is not in release {release}")
        for corners in sorted(set(old) & set(new)):
            if old[corners] != new[corners]:
                failures.append(f"LEF pin {name} has the rectangle {' '.join(corners)} on {layer} "
                                f"{new[corners]} times, release {release} {old[corners]} times")


def compare_release(lef, pins_reference, antenna_reference, changes_path, failures):
    """Size and pin shapes against a release, and the antenna figures that
    moved since it, as a table"""
    release, size, reference = read_pin_reference(pins_reference)
    antenna_release, reference_antenna = read_antenna_reference(antenna_reference)
    if antenna_release != release:
        raise ViewError(f"{antenna_reference} is of release {antenna_release}, {pins_reference} of {release}")
    try:
        built_size, built = lef_pins.read_abstract(lef)
    except lef_pins.LefError as error:
        raise ViewError(str(error))

    if built_size != size:
        failures.append(f"LEF SIZE is {built_size[0]} BY {built_size[1]}, release {release} has {size[0]} BY {size[1]}")
    for name in sorted(set(reference) - set(built), key=lef_pins.natural):
        failures.append(f"LEF has no pin {name} of release {release}")
    for name in sorted(set(built) - set(reference), key=lef_pins.natural):
        failures.append(f"LEF pin {name} is not in release {release}")
    common = sorted(set(reference) & set(built), key=lef_pins.natural)
    for name in common:
        for field in ("direction", "use"):
            if built[name][field] != reference[name][field]:
                failures.append(f"LEF pin {name} {field} is {built[name][field]}, "
                                f"release {release} has {reference[name][field]}")
        compare_shapes(name, release, reference[name]["shapes"], built[name]["shapes"], failures)

    changes = []
    for name in common:
        old = reference_antenna.get(name, {})
        new = built[name]["antenna"]
        for field, layer in sorted(set(old) | set(new)):
            before = old.get((field, layer), "-")
            after = new.get((field, layer), "-")
            if before != after:
                changes.append((name, field, layer, before, after))
    with open(changes_path, "w") as output:
        output.write("\t".join(["pin", "field", "layer", f"{release} value", "new value"]) + "\n")
        for row in changes:
            output.write("\t".join(row) + "\n")

    print(f"LEF: {len(common)} pins and the SIZE against release {release}")
    print(f"LEF: {len(changes)} antenna figures on {len({row[0] for row in changes})} pins differ "
          f"from release {release}, listed in {changes_path}")
    return release


# --------------------------------------------------------------- Liberty ---
class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+))', re.S)


def liberty_tokens(path):
    text = open(path).read().replace("\\\n", " ")
    position = 0
    line = 1
    tokens = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            raise ViewError(f"{path}:{line}: unparsed text '{text[position:position + 40].strip()}'")
        line += text.count("\n", position, match.end())
        position = match.end()
        if match.group(1):
            continue
        token = match.group(2) or match.group(3) or match.group(4)
        if token:
            tokens.append((token, line))
    return tokens


def parse_liberty(path):
    tokens = liberty_tokens(path)
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise ViewError(f"{path}: ends inside a group")
        token, line = tokens[index]
        if expected and token != expected:
            raise ViewError(f"{path}:{line}: expected '{expected}', found '{token}'")
        index += 1
        return token, line

    def arguments():
        values = []
        take("(")
        while tokens[index][0] != ")":
            token, _ = take()
            if token != ",":
                values.append(token.strip('"'))
        take(")")
        return values

    def group_body(group):
        while tokens[index][0] != "}":
            name, line = take()
            if tokens[index][0] == ":":
                take(":")
                value, _ = take()
                take(";")
                group.attributes[name] = value.strip('"')
            elif tokens[index][0] == "(":
                values = arguments()
                if tokens[index][0] == "{":
                    take("{")
                    child = Group(name, values, line)
                    group_body(child)
                    take("}")
                    group.groups.append(child)
                else:
                    take(";")
                    group.complex.setdefault(name, []).append(values)
            else:
                raise ViewError(f"{path}:{line}: unparsed statement at '{name}'")

    name, line = take()
    if name != "library":
        raise ViewError(f"{path}:{line}: does not begin with a library group")
    library = Group(name, arguments(), line)
    take("{")
    group_body(library)
    take("}")
    if index != len(tokens):
        raise ViewError(f"{path}:{tokens[index][1]}: text after the library group")
    return library


def numbers(values, where):
    try:
        return [float(item) for value in values for item in value.split(",") if item.strip()]
    except ValueError:
        raise ViewError(f"{where}: a table holds something other than numbers")


def interpolate(axis, table, point):
    """Linear in one axis, extrapolated past the ends as timers do"""
    if len(axis) == 1:
        return table[0]
    upper = 1
    while upper < len(axis) - 1 and axis[upper] < point:
        upper += 1
    lower = upper - 1
    share = (point - axis[lower]) / (axis[upper] - axis[lower])
    return table[lower] + share * (table[upper] - table[lower])


class Table:
    def __init__(self, group, templates, where):
        self.where = f"{where} line {group.line}"
        name = group.args[0] if group.args else "scalar"
        self.variables = []
        self.axes = []
        template = templates.get(name)
        if name != "scalar" and template is None:
            raise ViewError(f"{self.where}: no table template {name}")
        for number in (1, 2):
            variable = template.attributes.get(f"variable_{number}") if template else None
            if variable is None:
                continue
            index = group.complex.get(f"index_{number}", template.complex.get(f"index_{number}"))
            if index is None:
                raise ViewError(f"{self.where}: no index_{number}")
            self.variables.append(variable)
            self.axes.append(numbers(index[0], self.where))
        if "values" not in group.complex:
            raise ViewError(f"{self.where}: no values")
        self.values = numbers(group.complex["values"][0], self.where)
        size = math.prod(len(axis) for axis in self.axes)
        if len(self.values) != size:
            raise ViewError(f"{self.where}: {len(self.values)} values for a table of {size}")

    def lookup(self, point):
        for variable in self.variables:
            if variable not in point:
                raise ViewError(f"{self.where}: no value for the axis {variable}")
        if not self.axes:
            return self.values[0]
        if len(self.axes) == 1:
            return interpolate(self.axes[0], self.values, point[self.variables[0]])
        width = len(self.axes[1])
        rows = [interpolate(self.axes[1], self.values[row * width:(row + 1) * width], point[self.variables[1]])
                for row in range(len(self.axes[0]))]
        return interpolate(self.axes[0], rows, point[self.variables[0]])


CHECK_ARCS = {"setup_rising": "setup", "hold_rising": "hold"}
CLOCK_TREE_ARCS = {"max_clock_tree_path": "latency_late", "min_clock_tree_path": "latency_early"}
UNCOMPARED_ARCS = {"min_pulse_width", "minimum_period"}


def liberty_arcs(path, corner, failures):
    """Pins with their directions, and every arc as a group and its tables"""
    library = parse_liberty(path)
    where = corner
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if [cell.args for cell in cells] != [["prut_rcg"]]:
        raise ViewError(f"{path}: holds cells {[cell.args for cell in cells]}, not prut_rcg alone")
    cell = cells[0]

    supplies = {group.args[0]: group.attributes.get("pg_type") for group in cell.find("pg_pin")}
    if supplies != {"VPWR": "primary_power", "VGND": "primary_ground"}:
        failures.append(f"{where}: Liberty supply pins are {supplies}")

    # Conditions as the corner's name gives them, such as 100C and 1v60
    match = re.fullmatch(r"[a-z]+_(n?)(\d+)C_(\d+)v(\d+)", corner)
    if not match:
        raise ViewError(f"{path}: corner {corner} names no temperature and voltage")
    temperature = float(match.group(2)) * (-1 if match.group(1) else 1)
    voltage = float(f"{match.group(3)}.{match.group(4)}")
    voltages = {values[0]: values[1] for values in library.complex.get("voltage_map", [])}
    stated = (library.attributes.get("nom_temperature"), library.attributes.get("nom_voltage"), voltages.get("VPWR"))
    try:
        if [float(value) for value in stated] != [temperature, voltage, voltage]:
            failures.append(f"{where}: Liberty states {stated[0]} C and {stated[1]} V (VPWR {stated[2]} V), "
                            f"not the corner's {temperature:g} C and {voltage:g} V")
    except (TypeError, ValueError):
        failures.append(f"{where}: Liberty states no nominal temperature and voltage")

    pins = {}
    arcs = []
    for pin in cell.find("pin") + [bit for bus in cell.find("bus") for bit in bus.find("pin")]:
        name = pin.args[0]
        pins[name] = pin.attributes.get("direction")
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin")
            tables = {group.kind: Table(group, templates, f"{path} pin {name}") for group in timing.groups}
            if kind in CHECK_ARCS:
                for table_kind, edge in (("rise_constraint", "rise"), ("fall_constraint", "fall")):
                    if table_kind in tables:
                        arcs.append((name, related, CHECK_ARCS[kind], edge, tables[table_kind]))
            elif kind == "rising_edge":
                # The model puts the early times in the group with an sdf_cond
                check = "output_early" if "sdf_cond" in timing.attributes else "output_late"
                for table_kind, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    if table_kind in tables:
                        arcs.append((name, related, check, edge, tables[table_kind]))
            elif kind in CLOCK_TREE_ARCS:
                for table_kind, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    if table_kind in tables:
                        arcs.append((name, name, CLOCK_TREE_ARCS[kind], edge, tables[table_kind]))
            elif kind not in UNCOMPARED_ARCS:
                failures.append(f"{where}: pin {name} has a {kind} arc, which the check does not know")
    return pins, arcs


# ----------------------------------------------------------- Port timing ---
WORSE = {"setup": max, "hold": max, "output_late": max, "latency_late": max,
         "output_early": min, "latency_early": min}


def port_timing(path):
    """Routed figures keyed like the Liberty arcs, by pin, clock port, check
    and edge. A requirement under set_max_delay -ignore_clock_latency leaves
    out the capture latency, from which every Liberty check arc counts, so it
    becomes a setup figure less that latency."""
    rows = []
    clock_ports = {}
    bounds = []
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 9 or (fields[2] not in WORSE and fields[2] != "bound"):
            raise ViewError(f"{path}:{number}: unparsed line '{line.strip()}'")
        port, clock, check, edge, value, data_slew, clock_slew, load, left_out = fields
        try:
            row = {"value": float(value), "clock_slew": float(clock_slew),
                   "data_slew": None if data_slew == "-" else float(data_slew),
                   "load": None if load == "-" else float(load)}
            if check == "bound":
                bounds.append((port, clock, edge, row["value"], float(left_out)))
                row["value"] -= float(left_out)
                check = "setup"
        except ValueError:
            raise ViewError(f"{path}:{number}: unparsed line '{line.strip()}'")
        if check.startswith("latency_"):
            clock_ports[clock] = port
        rows.append(((port, clock, check, edge), row))

    keyed = {}
    for (port, clock, check, edge), row in rows:
        if clock not in clock_ports:
            raise ViewError(f"{path}: clock {clock} has no latency rows, so its port is unknown")
        key = (port, clock_ports[clock], check, edge)
        if key in keyed:
            row["value"] = WORSE[check](row["value"], keyed[key]["value"])
        keyed[key] = row
    return keyed, bounds


def derates(path):
    """Design-wide late and early derates, equal on cells and wires"""
    found = {}
    for line in open(path):
        match = re.fullmatch(r"set_timing_derate\s+-(early|late)\s+-(cell|net)_delay\s+([0-9.]+)", line.strip())
        if match:
            found[(match.group(1), match.group(2))] = float(match.group(3))
    for side in ("early", "late"):
        if (side, "cell") not in found or found.get((side, "cell")) != found.get((side, "net")):
            raise ViewError(f"{path}: no equal design-wide {side} derate on cells and wires")
    return found[("early", "cell")], found[("late", "cell")]


def clock_check_insertions(path):
    insertions = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 8:
            raise ViewError(f"{path}:{number}: unparsed line '{line.strip()}'")
        mode, corner, domain, clock, sinks, insertion, skew, verdict = fields
        if mode == "func":
            try:
                insertions[(corner, clock)] = float(insertion)
            except ValueError:
                raise ViewError(f"{path}:{number}: unparsed line '{line.strip()}'")
    return insertions


# ------------------------------------------------------------------ Arcs ---
def check_corner(corner, library_path, ports_path, ports, derate, insertions, failures):
    early, late = derate
    pins, arcs = liberty_arcs(library_path, corner, failures)
    compare_pins(f"{corner}: Liberty", pins, ports, failures)
    routed, bounds = port_timing(ports_path)

    figures = {}
    for pin, related, check, edge, table in arcs:
        key = (pin, related, check, edge)
        label = f"{corner}: {pin} {check.replace('_', ' ')} {edge} against {related}"
        if key not in routed:
            failures.append(f"{label} is in the Liberty but not in the routed timing")
            continue
        row = routed[key]
        point = {"related_pin_transition": row["clock_slew"], "input_net_transition": row["clock_slew"]}
        if row["data_slew"] is not None:
            point["constrained_pin_transition"] = row["data_slew"]
        if row["load"] is not None:
            point["total_output_net_capacitance"] = row["load"]
        value = table.lookup(point)
        if check in ("output_late", "latency_late"):
            value *= late
        elif check in ("output_early", "latency_early"):
            value *= early
        if key in figures:
            value = WORSE[check](value, figures[key][0])
        figures[key] = (value, label)

    largest = {}
    for key, (value, label) in sorted(figures.items()):
        routed_value = routed[key]["value"]
        difference = value - routed_value
        check = key[2]
        if abs(difference) > ARC_TOLERANCE_NS:
            failures.append(f"{label}: Liberty {value:.4f} ns, routed {routed_value:.4f} ns, "
                            f"off by {difference:+.4f} ns (tolerance {ARC_TOLERANCE_NS:.3f})")
        if check not in largest or abs(difference) > abs(largest[check][0]):
            largest[check] = (difference, key)
    for key in sorted(set(routed) - set(figures)):
        pin, related, check, edge = key
        failures.append(f"{corner}: {pin} {check.replace('_', ' ')} {edge} against {related} "
                        f"is in the routed timing but not in the Liberty")

    print(f"{corner}: {len(figures)} arcs against the routed timing, largest difference of each kind:")
    for check, (difference, key) in sorted(largest.items()):
        print(f"  {check:<14} {difference:+.4f} ns  {key[0]} {key[3]} against {key[1]}")
    for port, clock, edge, value, left_out in sorted(bounds):
        print(f"  {port} {edge} against {clock}: {value:.3f} ns under its bound, "
              f"less {left_out:.3f} ns of capture latency")

    # Clock tree delays against the clock check of the same corner
    if corner in CLOCK_CHECK_CORNERS:
        for (pin, related, check, edge), (value, label) in sorted(figures.items()):
            if check != "latency_late" or edge != "rise":
                continue
            insertion = insertions.get((CLOCK_CHECK_CORNERS[corner], pin))
            if insertion is None:
                failures.append(f"{corner}: clock {pin} has no func insertion in the clock check")
                continue
            difference = value - insertion
            verdict = "" if abs(difference) <= CLOCK_CHECK_TOLERANCE_NS else "  FAIL"
            print(f"  {pin} insertion: Liberty {value:.3f} ns, clock check {insertion:.3f} ns, "
                  f"{difference:+.3f}{verdict}")
            if verdict:
                failures.append(f"{corner}: {pin} clock tree delay {value:.3f} ns is off the clock check's "
                                f"{insertion:.3f} ns by {difference:+.3f} ns (tolerance {CLOCK_CHECK_TOLERANCE_NS:.3f})")


def corner_of(path, prefix):
    match = re.fullmatch(prefix + r"(\w+?)\.(lib|tsv)", os.path.basename(path))
    if not match:
        raise ViewError(f"{path}: the name does not end with a corner")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description="Pins and timing arcs of the hand-off views")
    parser.add_argument("--rtl")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--ports", action="append", default=[])
    parser.add_argument("--sdc")
    parser.add_argument("--clock-check")
    parser.add_argument("--pins-reference", required=True)
    parser.add_argument("--antenna-reference", required=True)
    parser.add_argument("--antenna-changes", required=True)
    parser.add_argument("--pins-only", action="store_true")
    arguments = parser.parse_args()

    if not arguments.pins_only:
        for option in ("rtl", "liberty", "ports", "sdc", "clock_check"):
            if not getattr(arguments, option):
                parser.error(f"--{option.replace('_', '-')} is required without --pins-only")

    failures = []
    release = None
    try:
        inputs = [arguments.lef, arguments.pins_reference, arguments.antenna_reference]
        if not arguments.pins_only:
            inputs += [arguments.rtl, arguments.sdc, arguments.clock_check] + arguments.liberty + arguments.ports
        for path in inputs:
            if not os.path.isfile(path):
                raise ViewError(f"{path} is missing")

        if not arguments.pins_only:
            ports = rtl_ports(arguments.rtl)
            count = check_lef(arguments.lef, ports, failures)
            print(f"LEF: {count} signal pins against {len(ports)} RTL port bits")

        release = compare_release(arguments.lef, arguments.pins_reference, arguments.antenna_reference,
                                  arguments.antenna_changes, failures)

        if not arguments.pins_only:
            derate = derates(arguments.sdc)
            insertions = clock_check_insertions(arguments.clock_check)
            reports = {corner_of(path, "ports_"): path for path in arguments.ports}
            for library in arguments.liberty:
                corner = corner_of(library, "prut_rcg_func_")
                if corner not in reports:
                    raise ViewError(f"{library}: no port timing of {corner}")
                check_corner(corner, library, reports.pop(corner), ports, derate, insertions, failures)
            for corner in reports:
                failures.append(f"no Liberty for the port timing of {corner}")
    except (OSError, ViewError) as error:
        failures.append(str(error))

    scope = ""
    if arguments.pins_only:
        scope = f" (release {release} pins only)" if release else " (release pins only)"
    if failures:
        print(f"VIEWS CHECK FAIL{scope}: {len(failures)} faults")
        for failure in failures[:100]:
            print(f"  {failure}")
        return 1
    print(f"VIEWS CHECK PASS{scope}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
