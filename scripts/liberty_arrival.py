#!/usr/bin/env python3
# ------------------------------------------------------------------
# liberty_arrival.py
# Port register clock arrival into a top Liberty view
# ------------------------------------------------------------------
"""Add the clock arrival at the port registers to a timing model.

The arrival comes from the port-arrival report of the same corner and
is given on the adc_data and ddc_data buses as user attributes in ps
from the clk_smp pin: the earliest, the mean and the latest register.
"""

import argparse
import re
import sys

BANKS = ("adc_data", "ddc_data")
ATTRIBUTES = ("min", "mean", "max")


def read_arrival(path, corner):
    arrival = {}
    seen_corner = False
    with open(path) as report:
        for line in report:
            if line.startswith("# Port register clock arrival,"):
                seen_corner = line.split(",")[1].strip().lower() == corner
            fields = line.split()
            if fields and fields[0] in BANKS:
                numbers = fields[-3:]
                try:
                    arrival[fields[0]] = [float(value) for value in numbers]
                except ValueError:
                    sys.exit(f"liberty_arrival: unparsed line in {path}: {line.rstrip()}")
    if not seen_corner:
        sys.exit(f"liberty_arrival: {path} is not the {corner.upper()} report")
    missing = [bank for bank in BANKS if bank not in arrival]
    if missing:
        sys.exit(f"liberty_arrival: no arrival of {', '.join(missing)} in {path}")
    return arrival


def annotate(text, arrival, corner):
    defines = "".join(
        f'  define (port_register_clock_arrival_{name}, bus, float);\n' for name in ATTRIBUTES)
    anchor = re.search(r"^  library_features\(report_delay_calculation\);\n", text, re.M)
    if not anchor:
        sys.exit("liberty_arrival: no library_features line to anchor the definitions")
    text = text[:anchor.end()] + defines + text[anchor.end():]

    for bank in BANKS:
        group = re.search(r'^(\s*)bus\("%s"\) \{\n\s*bus_type : %s;\n' % (bank, bank), text, re.M)
        if not group:
            sys.exit(f"liberty_arrival: no bus group of {bank}")
        indent = group.group(1) + "  "
        lines = "".join(
            f"{indent}port_register_clock_arrival_{name} : {value:.1f};\n"
            for name, value in zip(ATTRIBUTES, arrival[bank]))
        text = text[:group.end()] + lines + text[group.end():]

    comment = (f'  comment                        : "{corner.upper()} timing model; clock arrival '
               f'at the port registers in ps from clk_smp on the adc_data and ddc_data buses";\n')
    text, count = re.subn(r'^  comment\s*: "";\n', comment, text, count=1, flags=re.M)
    if count != 1:
        sys.exit("liberty_arrival: no empty comment line in the library group")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--arrival", required=True)
    parser.add_argument("--corner", required=True, choices=("ss", "tt", "ff"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    arrival = read_arrival(args.arrival, args.corner)
    with open(args.liberty) as liberty:
        text = liberty.read()
    text = annotate(text, arrival, args.corner)
    with open(args.out, "w") as out:
        out.write(text)
    for bank in BANKS:
        low, mean, high = arrival[bank]
        print(f"{args.corner.upper()} {bank}: {low:.1f} / {mean:.1f} / {high:.1f} ps")


if __name__ == "__main__":
    main()
