#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sram_scale.py
# Cell delay ratios of the slow and fast corners
# ----------------------------------------------------------------------------
"""Measures how much slower or faster the kit's cells are at ss and ff than
at tt, as an estimate for the SRAM macros, whose view is typical only:

    python3 scripts/sram_scale.py [--lib-dir DIR] [--factors TSV]

Every point (input slew, load) of a typical cell_rise or cell_fall table is
looked up in the same table of the other corner, by bilinear interpolation,
because the corners' tables have different indices. The late factor of a
corner is its largest ratio over all arcs and points, the early factor its
least.
"""

import argparse
import os
import re
import statistics
import sys

KIT_LIB = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/lib")
PREFIX  = "sky130_fd_sc_hd__"

TYPICAL = "tt_025C_1v80"
CORNERS = {"ss": "ss_100C_1v60", "ff": "ff_n40C_1v95"}

# cell, output pin, related pin, timing type
ARCS = [
    ("dfxtp_1",   "Q", "CLK", "rising_edge"),
    ("buf_4",     "X", "A",   "combinational"),
    ("clkbuf_16", "X", "A",   "combinational"),
]
TABLES = ("cell_rise", "cell_fall")
TEMPLATE_VARIABLES = ("input_net_transition", "total_output_net_capacitance")

# Largest input slew (ns) and load (pF) of the SRAM view's tables
SRAM_SLEW = 0.04
SRAM_LOAD = 0.02756


class LibertyError(Exception):
    pass


# ----------------------------------------------------------------- Parsing ---
TOKEN = re.compile(r'''
      (?P<space>[ \t\r]+|\\\n)
    | (?P<newline>\n)
    | (?P<comment>/\*.*?\*/)
    | (?P<string>"[^"\n]*")
    | (?P<word>[A-Za-z0-9_.+\-!&|*^'\[\]]+)
    | (?P<punct>[(){}:;,])
    ''', re.VERBOSE | re.DOTALL)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(text, path, first_line):
    tokens = []
    line = first_line
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"{path}:{line}: cannot parse the line at '{text[position:position + 30].splitlines()[0]}'")
        kind = match.lastgroup
        value = match.group(kind)
        if kind in ("word", "string", "punct"):
            tokens.append((kind, value.strip('"') if kind == "string" else value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


def parse_group(tokens, path):
    """One group from its head to its closing brace, with every statement in it."""
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(tokens):
            raise LibertyError(f"{path}: the file ends where '{value}' is due")
        kind, text, line = tokens[index]
        if text != value or kind == "string":
            raise LibertyError(f"{path}:{line}: cannot parse the line at '{text}', '{value}' is due")
        index += 1

    def arguments():
        nonlocal index
        expect("(")
        values = []
        while index < len(tokens) and tokens[index][1] != ")":
            kind, text, line = tokens[index]
            if kind == "punct" and text != ",":
                raise LibertyError(f"{path}:{line}: cannot parse the line at '{text}'")
            if text != ",":
                values.append(text)
            index += 1
        expect(")")
        return values

    def statement(group):
        nonlocal index
        kind, name, line = tokens[index]
        if kind != "word":
            raise LibertyError(f"{path}:{line}: cannot parse the line at '{name}'")
        index += 1
        if index >= len(tokens):
            raise LibertyError(f"{path}:{line}: the file ends after '{name}'")
        if tokens[index][1] == ":":
            index += 1
            words = []
            while index < len(tokens) and tokens[index][1] != ";":
                if tokens[index][0] == "punct":
                    raise LibertyError(f"{path}:{tokens[index][2]}: cannot parse the line at '{tokens[index][1]}'")
                words.append(tokens[index][1])
                index += 1
            expect(";")
            if not words:
                raise LibertyError(f"{path}:{line}: attribute {name} has no value")
            group.attributes[name] = " ".join(words)
            return
        values = arguments()
        if index < len(tokens) and tokens[index][1] == "{":
            index += 1
            child = Group(name, values, line)
            while index < len(tokens) and tokens[index][1] != "}":
                statement(child)
            expect("}")
            group.groups.append(child)
        else:
            expect(";")
            group.complex.setdefault(name, []).append((values, line))

    top = Group("top", [], tokens[0][2] if tokens else 0)
    statement(top)
    if len(top.groups) != 1:
        raise LibertyError(f"{path}: no group where one is due")
    return top.groups[0], index


def read_group(text, path, kind, name):
    """The group KIND ("NAME") of a Liberty file, parsed to its end."""
    head = re.search(r'^[ \t]*%s[ \t]*\([ \t]*"?%s"?[ \t]*\)[ \t]*\{' % (kind, re.escape(name)), text, re.MULTILINE)
    if not head:
        raise LibertyError(f"{path}: no {kind} {name}")
    start = head.start()
    first_line = text.count("\n", 0, start) + 1
    depth = 0
    end = None
    for match in re.finditer(r'[{}]|/\*.*?\*/|"[^"\n]*"', text[start:], re.DOTALL):
        if match.group() == "{":
            depth += 1
        elif match.group() == "}":
            depth -= 1
            if depth == 0:
                end = start + match.end()
                break
    if end is None:
        raise LibertyError(f"{path}:{first_line}: {kind} {name} is never closed")
    group, _ = parse_group(tokenize(text[start:end], path, first_line), path)
    return group


# ------------------------------------------------------------------ Tables ---
def numbers(values, path, line, what):
    try:
        return [float(item) for value in values for item in value.split(",") if item.strip()]
    except ValueError:
        raise LibertyError(f"{path}:{line}: {what} holds a value that is not a number")


class Table:
    def __init__(self, group, templates, path):
        template = templates.get(group.args[0] if group.args else "")
        if template is None:
            raise LibertyError(f"{path}:{group.line}: {group.kind} names no known template")
        variables = tuple(template.attributes.get(f"variable_{n}", "") for n in (1, 2))
        if variables != TEMPLATE_VARIABLES:
            raise LibertyError(f"{path}:{group.line}: template {group.args[0]} has variables {variables}")
        indices = []
        for n in (1, 2):
            entries = group.complex.get(f"index_{n}")
            if not entries:
                raise LibertyError(f"{path}:{group.line}: {group.kind} has no index_{n}")
            values, line = entries[0]
            indices.append(numbers(values, path, line, f"index_{n}"))
        self.slews, self.loads = indices
        if "values" not in group.complex:
            raise LibertyError(f"{path}:{group.line}: {group.kind} has no values")
        values, line = group.complex["values"][0]
        rows = [numbers([row], path, line, "values") for row in values]
        if len(rows) != len(self.slews) or any(len(row) != len(self.loads) for row in rows):
            raise LibertyError(f"{path}:{group.line}: {group.kind} values are not "
                               f"{len(self.slews)} x {len(self.loads)}")
        for axis in (self.slews, self.loads):
            if any(b <= a for a, b in zip(axis, axis[1:])):
                raise LibertyError(f"{path}:{group.line}: {group.kind} index does not rise")
        self.rows = rows

    def covers(self, slew, load):
        return self.slews[0] <= slew <= self.slews[-1] and self.loads[0] <= load <= self.loads[-1]

    def lookup(self, slew, load):
        i = max(n for n in range(len(self.slews) - 1) if self.slews[n] <= slew or n == 0)
        j = max(n for n in range(len(self.loads) - 1) if self.loads[n] <= load or n == 0)
        s = (slew - self.slews[i]) / (self.slews[i + 1] - self.slews[i])
        c = (load - self.loads[j]) / (self.loads[j + 1] - self.loads[j])
        v = self.rows
        return ((1 - s) * (1 - c) * v[i][j] + s * (1 - c) * v[i + 1][j]
                + (1 - s) * c * v[i][j + 1] + s * c * v[i + 1][j + 1])


def read_arcs(path):
    """The delay tables of every arc of ARCS in one corner file."""
    if not os.path.isfile(path):
        raise LibertyError(f"no Liberty file {path}")
    with open(path) as handle:
        text = handle.read()
    templates = {}
    for name in sorted(set(re.findall(r'lu_table_template\s*\(\s*"?([\w.]+)"?\s*\)', text))):
        templates[name] = read_group(text, path, "lu_table_template", name)

    arcs = {}
    for cell_name, output, related, timing_type in ARCS:
        cell = read_group(text, path, "cell", PREFIX + cell_name)
        pins = [pin for pin in cell.children("pin") if pin.args == [output]]
        if len(pins) != 1:
            raise LibertyError(f"{path}:{cell.line}: cell {cell_name} has no pin {output}")
        timings = [timing for timing in pins[0].children("timing")
                   if timing.attributes.get("related_pin") == related
                   and timing.attributes.get("timing_type", "combinational") == timing_type]
        if len(timings) != 1:
            raise LibertyError(f"{path}:{pins[0].line}: cell {cell_name} has {len(timings)} "
                               f"{timing_type} arcs {related} to {output}, not 1")
        for kind in TABLES:
            tables = timings[0].children(kind)
            if len(tables) != 1:
                raise LibertyError(f"{path}:{timings[0].line}: cell {cell_name} arc {related} to {output} "
                                   f"has no {kind} table")
            arcs[cell_name, kind] = Table(tables[0], templates, path)
    return arcs


def ratios(typical, corner):
    """Ratio and point (slew, load) at every typical point that the corner's table covers."""
    values = [(corner.lookup(slew, load) / typical.rows[i][j], slew, load)
              for i, slew in enumerate(typical.slews)
              for j, load in enumerate(typical.loads)
              if corner.covers(slew, load)]
    if not values:
        raise LibertyError("no point of the typical table lies within the corner's table")
    return values


# -------------------------------------------------------------------- Main ---
def main():
    parser = argparse.ArgumentParser(description="Delay ratios of the kit's cells, ss and ff against tt")
    parser.add_argument("--lib-dir", default=KIT_LIB)
    parser.add_argument("--factors", help="TSV of the late and early factor of each corner")
    options = parser.parse_args()

    try:
        library = {name: read_arcs(os.path.join(options.lib_dir, f"{PREFIX}{corner}.lib"))
                   for name, corner in [("tt", TYPICAL)] + list(CORNERS.items())}
        measured = {(cell, kind, name): ratios(library["tt"][cell, kind], library[name][cell, kind])
                    for cell, *_ in ARCS for kind in TABLES for name in CORNERS}
    except (LibertyError, OSError) as error:
        print(f"SRAM SCALE FAIL: {error}")
        return 1

    print(f"Delay ratios against {TYPICAL}, over the points of each typical table")
    print()
    header = f"{'Cell':<10} {'Arc':<7} {'Table':<10}"
    for name in CORNERS:
        header += f" {name + '/tt mean':>11} {'least':>6} {'largest':>7} {'points':>6}"
    print(header)
    for cell, output, related, _ in ARCS:
        for kind in TABLES:
            row = f"{cell:<10} {related + '-' + output:<7} {kind:<10}"
            for name in CORNERS:
                values = [ratio for ratio, *_ in measured[cell, kind, name]]
                row += f" {statistics.mean(values):11.3f} {min(values):6.3f} {max(values):7.3f} {len(values):6d}"
            print(row)

    factors = {}
    print()
    print("Factors, largest and least ratio over all arcs")
    print()
    print(f"{'Corner':<7} {'Points':<36} {'late':>6} {'early':>6}")
    for name in CORNERS:
        points = [point for (cell, kind, corner), found in measured.items() if corner == name for point in found]
        every = [ratio for ratio, *_ in points]
        near = [ratio for ratio, slew, load in points if slew <= SRAM_SLEW and load <= SRAM_LOAD]
        factors[name] = (max(every), min(every))
        print(f"{name:<7} {'every point':<36} {max(every):6.3f} {min(every):6.3f}")
        print(f"{name:<7} {f'slew <= {SRAM_SLEW} ns, load <= {SRAM_LOAD} pF':<36} {max(near):6.3f} {min(near):6.3f}")

    if options.factors:
        with open(options.factors, "w") as handle:
            handle.write("# corner\tlate\tearly\n")
            for name, (late, early) in factors.items():
                handle.write(f"{name}\t{late:.3f}\t{early:.3f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
