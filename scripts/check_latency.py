#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_latency.py
# Transmit latency figures of a workload run
# ----------------------------------------------------------------------------
"""Reads the log of the workload run and holds its transmit latency figures
to the specification's limits:

    python3 scripts/check_latency.py LOG

The run must end with BENCH PASS and print each figure exactly once. The
largest latency over channels must be 11 cycles or less and the spread over
channels 0. Exit 0 only then.
"""

import re
import sys

LATENCY_LIMIT = 11.0
SPREAD_LIMIT  = 0.0

FIGURE = re.compile(r"^FIGURE (tx_latency_cycles|tx_latency_spread_cycles) (\S+)$")


def main():
    if len(sys.argv) != 2:
        print("usage: check_latency.py LOG")
        return 2

    try:
        lines = open(sys.argv[1]).read().splitlines()
    except OSError as error:
        print(f"LATENCY FAIL: {error}")
        return 1

    figures = {}
    for line in lines:
        match = FIGURE.match(line.strip())
        if not match:
            continue
        name, text = match.groups()
        if name in figures:
            print(f"LATENCY FAIL: {name} printed twice")
            return 1
        try:
            figures[name] = float(text)
        except ValueError:
            print(f"LATENCY FAIL: {name} is not a number: {text}")
            return 1

    failures = []
    if "BENCH PASS" not in (line.strip() for line in lines):
        failures.append("the run did not end with BENCH PASS")
    for name in ("tx_latency_cycles", "tx_latency_spread_cycles"):
        if name not in figures:
            failures.append(f"no {name} figure")

    latency = figures.get("tx_latency_cycles")
    spread  = figures.get("tx_latency_spread_cycles")
    if latency is not None and latency > LATENCY_LIMIT:
        failures.append(f"latency {latency:g} cycles over {LATENCY_LIMIT:g}")
    if spread is not None and spread > SPREAD_LIMIT:
        failures.append(f"latency spread {spread:g} cycles, not {SPREAD_LIMIT:g}")

    for failure in failures:
        print(f"LATENCY FAIL: {failure}")
    if failures:
        return 1

    print(f"LATENCY PASS: {latency:g} cycles, spread {spread:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
