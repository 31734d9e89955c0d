#!/usr/bin/env python3
"""Static drop by band from the south edge, from the sign-off drop maps."""

import argparse
import csv
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_folder", help="the ir folder of a sign-off run")
    parser.add_argument("--volts", type=float, default=0.63, help="supply of the corner")
    parser.add_argument("--band", type=float, default=16.5, help="band height in um")
    parser.add_argument("--height", type=float, default=165.51, help="die height in um")
    arguments = parser.parse_args()

    bands = int(round(arguments.height / arguments.band))
    table = {}
    for net in ("VDD", "VSS"):
        path = pathlib.Path(arguments.ir_folder) / f"{net}.voltage.csv"
        if not path.exists():
            sys.exit(f"drop_bands: FAIL no drop map at {path}")
        worst = [None] * bands
        rows = 0
        with path.open() as handle:
            for row in csv.DictReader(handle):
                volts = float(row["Voltage"])
                drop = arguments.volts - volts if net == "VDD" else volts
                band = min(int(float(row["Y location"]) // arguments.band), bands - 1)
                worst[band] = drop if worst[band] is None else max(worst[band], drop)
                rows += 1
        if rows == 0 or None in worst:
            sys.exit(f"drop_bands: FAIL {path} leaves a band without a node")
        table[net] = worst
        print(f"drop_bands: {net} from {rows} nodes in {path}")

    # Print one row a band, south first
    print("band (um)      VDD (mV)  VDD (%)  VSS (mV)  VSS (%)")
    for band in range(bands):
        low = band * arguments.band
        high = arguments.height if band == bands - 1 else low + arguments.band
        vdd = table["VDD"][band] * 1000
        vss = table["VSS"][band] * 1000
        print(f"{low:5.1f} to {high:5.1f}  {vdd:8.1f}  {vdd / arguments.volts / 10:7.2f}  "
              f"{vss:8.1f}  {vss / arguments.volts / 10:7.2f}")


if __name__ == "__main__":
    main()
