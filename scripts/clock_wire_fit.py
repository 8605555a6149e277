#!/usr/bin/env python3
"""Compares estimated clock arrivals with extracted ones (make clock-wire-fit).

Each arrival file comes from scripts/clock_arrivals.tcl on one routed database: one from its
extracted SPEF, the others from placement estimates with a candidate clock wire figure. For
each candidate this prints, over the flops, the error of the estimate (extracted minus
estimated: mean, standard deviation, least and most), and for each group clocked ahead on
purpose its mean error against the free flops' mean error, which is how far routing moves its
lead. A missing file, an unparsed line or a flop without an arrival fails the run.
"""
import argparse
import statistics
import sys

FLOP_PREFIXES = ("SDF", "DFF")


def load(path):
    arrivals = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"clock_wire_fit: cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"clock_wire_fit: {path}:{number}: unparsed line: {line}")
        pin, cell, arrival, driver = fields
        if arrival == "-":
            if cell.startswith(FLOP_PREFIXES):
                sys.exit(f"clock_wire_fit: {path}:{number}: flop clock pin {pin} has no arrival")
            continue
        try:
            value = float(arrival)
        except ValueError:
            sys.exit(f"clock_wire_fit: {path}:{number}: arrival is not a number: {line}")
        arrivals[pin.rsplit("/", 1)[0]] = (cell, value, driver)
    if not arrivals:
        sys.exit(f"clock_wire_fit: {path} holds no arrival")
    return arrivals


def gate_of(arrivals, instance):
    """The nearest clock gate above an instance, or 'free'."""
    seen = set()
    driver = arrivals[instance][2]
    while driver in arrivals and driver not in seen:
        seen.add(driver)
        if arrivals[driver][0].startswith("ICG"):
            return driver
        driver = arrivals[driver][2]
    return "free"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--estimate", action="append", required=True, metavar="LABEL=FILE")
    parser.add_argument("--groups", nargs="*", default=[], help="gates clocked ahead on purpose")
    args = parser.parse_args()

    extracted = load(args.extracted)
    flops = [name for name, (cell, _, _) in extracted.items() if cell.startswith(FLOP_PREFIXES)]
    gates = {name: gate_of(extracted, name) for name in flops}
    for group in args.groups:
        if group not in gates.values():
            sys.exit(f"clock_wire_fit: no flop lies below {group}")

    header = f"{'clock wires (kohm/um fF/um)':30s} {'flops':>5s} {'mean':>6s} {'sd':>5s} {'least':>6s} {'most':>6s}"
    header += "".join(f" {group.split('.')[-2]:>16s}" for group in args.groups)
    print("clock_wire_fit: error = extracted - estimated arrival at SS, ps; groups against the free flops")
    print(header)
    for entry in args.estimate:
        label, _, path = entry.partition("=")
        estimate = load(path)
        missing = [name for name in flops if name not in estimate]
        if missing:
            sys.exit(f"clock_wire_fit: {path} lacks {len(missing)} flops, such as {missing[0]}")
        errors = {name: extracted[name][1] - estimate[name][1] for name in flops}
        values = list(errors.values())
        free = statistics.mean(errors[name] for name in flops if gates[name] == "free")
        line = f"{label:30s} {len(values):5d} {statistics.mean(values):6.1f} {statistics.pstdev(values):5.2f}"
        line += f" {min(values):6.1f} {max(values):6.1f}"
        for group in args.groups:
            line += f" {statistics.mean(errors[n] for n in flops if gates[n] == group) - free:16.1f}"
        print(line)


if __name__ == "__main__":
    main()
