#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_latency.py
# Transmit latency figures of a workload run
# ----------------------------------------------------------------------------
"""Reads the log of the workload run and holds its transmit latency figures
to the specification's limits:

    python3 scripts/check_latency.py LOG

The run must end with BENCH PASS and print each figure exactly once, for
invert 0 (tx_latency_*), for invert 1 (tx_latency_inverted_*) and for cw 1
(tx_latency_cw_*). In each set the largest latency over channels must be 11
cycles or less and the spread over channels 0, and the sets must give the
same latency. Exit 0 only then.
"""

import re
import sys

LATENCY_LIMIT = 11.0
SPREAD_LIMIT  = 0.0

# Figure prefix and the words that name its set in a message
SETS = (("tx_latency", "latency"), ("tx_latency_inverted", "inverted latency"),
        ("tx_latency_cw", "cw latency"))

FIGURE = re.compile(r"^FIGURE (tx_latency(?:_inverted|_cw)?_(?:spread_)?cycles) (\S+)$")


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

    results = {}
    for prefix, words in SETS:
        latency = figures.get(f"{prefix}_cycles")
        spread  = figures.get(f"{prefix}_spread_cycles")
        for name, value in ((f"{prefix}_cycles", latency), (f"{prefix}_spread_cycles", spread)):
            if value is None:
                failures.append(f"no {name} figure")
        if latency is not None and latency > LATENCY_LIMIT:
            failures.append(f"{words} {latency:g} cycles over {LATENCY_LIMIT:g}")
        if spread is not None and spread > SPREAD_LIMIT:
            failures.append(f"{words} spread {spread:g} cycles, not {SPREAD_LIMIT:g}")
        results[prefix] = (latency, spread)

    plain = results["tx_latency"][0]
    for prefix, words in SETS[1:]:
        other = results[prefix][0]
        if plain is not None and other is not None and plain != other:
            failures.append(f"{words} {other:g} cycles, plain {plain:g}")

    for failure in failures:
        print(f"LATENCY FAIL: {failure}")
    if failures:
        return 1

    print("LATENCY PASS: {:g} cycles, spread {:g}; inverted {:g} cycles, spread {:g}; cw {:g} cycles, spread {:g}".format(
        *results["tx_latency"], *results["tx_latency_inverted"], *results["tx_latency_cw"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
