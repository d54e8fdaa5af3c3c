#!/usr/bin/env python3
"""Worst supply currents per layer and per via level from a sign-off IR run's NET.current.csv."""

import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("csv", nargs="+", help="ir/NET.current.csv files")
    parser.add_argument("--width", action="append", default=[],
                        help="LAYER=UM, the strap or rail width, for the current density")
    args = parser.parse_args()
    widths = {}
    for spec in args.width:
        layer, value = spec.split("=")
        widths[layer] = float(value)

    for path in args.csv:
        worst = {}
        count = 0
        with open(path) as handle:
            reader = csv.reader(handle)
            header = next(reader)
            if len(header) != 7 or header[-1] != "Current":
                sys.exit(f"{path}: unexpected header {header}")
            for number, row in enumerate(reader, 2):
                try:
                    layer0, x0, y0, layer1, x1, y1, amps = row[0], float(row[1]), float(row[2]), row[3], \
                        float(row[4]), float(row[5]), abs(float(row[6]))
                except (IndexError, ValueError):
                    sys.exit(f"{path}:{number}: unreadable line")
                count += 1
                key = layer0 if layer0 == layer1 else f"{layer0}-{layer1}"
                if key not in worst or amps > worst[key][0]:
                    worst[key] = (amps, x0, y0, x1, y1)
        if count == 0:
            sys.exit(f"{path}: no segment")
        print(f"{path}: {count} segments")
        for key in sorted(worst, key=lambda k: (len(k), k)):
            amps, x0, y0, x1, y1 = worst[key]
            text = f"  {key:7s} {amps * 1e3:8.3f} mA at ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})"
            if key in widths:
                text += f", {amps * 1e3 / widths[key]:.2f} mA/um over {widths[key]:g} um"
            print(text)


if __name__ == "__main__":
    main()
