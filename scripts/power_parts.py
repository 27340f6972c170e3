#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_parts.py
# Workload power by part from the instance power table
# ----------------------------------------------------------------------------
"""Sums the sign-off command's instance power (power/instances.tsv) by the
parts of the power table in runs/release_3_0.rst and prints one row a part:
registers, their power, and the power of every instance of the part."""

import re
import sys
from fnmatch import fnmatchcase

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# First match wins
PARTS = [
    ("bank gates", ["*.u_bank_cell"]),
    ("clock trunks, pads and leaf trees", ["clock_*", "clkbuf_*", "clkload*"]),
    ("SRAM macros", ["u_*_ram*.u_macro"]),
    ("receive channel ring", ["u_rx.u_ring.*"]),
    ("transmit channel ring", ["u_tx.u_channel.*"]),
    ("dump records", ["u_rx.u_store.*"]),
    ("reference and range phases", ["u_tx.u_reference.*phase_q*", "u_rx.u_range.phase_q*"]),
    ("SRAM read data", ["u_*_ram*.*rdata*_q*"]),
    ("loop filter", ["u_rx.u_loop.*"]),
    ("spare cells", ["spare_*"]),
]
OTHER = "everything else"
FLOP = re.compile(r"^sky130_fd_sc_hd__s?e?df[a-z]+_[0-9]+$")


def fail(message):
    print(f"POWER PARTS FAIL: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: power_parts.py INSTANCES_TSV")
    try:
        lines = open(sys.argv[1]).read().splitlines()
    except OSError as error:
        fail(f"cannot read {sys.argv[1]}: {error}")
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{sys.argv[1]} does not start with the header {' '.join(HEADER)}")

    names = [name for name, _ in PARTS] + [OTHER]
    registers = dict.fromkeys(names, 0)
    register_mw = dict.fromkeys(names, 0.0)
    total_mw = dict.fromkeys(names, 0.0)
    count = 0
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"line {number} has {len(fields)} fields: {line[:80]}")
        instance, cell = fields[0], fields[1]
        try:
            watts = float(fields[5])
        except ValueError:
            fail(f"line {number} has no power figure: {line[:80]}")
        part = OTHER
        for name, patterns in PARTS:
            if any(fnmatchcase(instance, pattern) for pattern in patterns):
                part = name
                break
        total_mw[part] += watts * 1e3
        if FLOP.match(cell):
            registers[part] += 1
            register_mw[part] += watts * 1e3
        count += 1
    if count == 0:
        fail(f"{sys.argv[1]} lists no instance")

    print(f"{'Part':36s} {'Registers':>9s} {'Registers mW':>12s} {'All mW':>8s}")
    for name in names:
        print(f"{name:36s} {registers[name]:9d} {register_mw[name]:12.2f} {total_mw[name]:8.2f}")
    macros = total_mw["SRAM macros"]
    whole = sum(total_mw.values())
    print(f"{'total':36s} {sum(registers.values()):9d} {sum(register_mw.values()):12.2f} {whole:8.2f}")
    print(f"design without the macros (Liberty): {whole - macros:.2f} mW over {count} instances")


main()
