#!/usr/bin/env python3
"""Static drop of trial runs against sign-off, with each pin corrected by the trial model's error on the unchanged layout."""

import argparse
import csv
import statistics
import sys
from pathlib import Path

NETS = ("VDD", "VSS")


def read_drops(path, net, supply):
    drops = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            try:
                voltage = float(row["Voltage"])
                place = (float(row["X location"]), float(row["Y location"]))
            except (KeyError, TypeError, ValueError):
                sys.exit(f"unparsed line in {path}: {row}")
            drop = supply - voltage if net == "VDD" else voltage
            name = row["Instance"].replace("\\", "")
            if name not in drops or drop > drops[name][0]:
                drops[name] = (drop, place)
    if not drops:
        sys.exit(f"no pins in {path}")
    return drops


def worst(drops):
    name = max(drops, key=lambda key: drops[key][0])
    return name, drops[name]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off run's ir folder")
    parser.add_argument("--base", required=True, type=Path, help="trial of the unchanged layout")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("trials", nargs="+", type=Path)
    args = parser.parse_args()

    for net in NETS:
        signoff = read_drops(args.signoff / f"{net}.voltage.csv", net, args.supply)
        base = read_drops(args.base / f"{net}.voltage.csv", net, args.supply)
        if signoff.keys() != base.keys():
            sys.exit(f"{net}: the base trial and sign-off differ in their instances")
        error = {name: signoff[name][0] - base[name][0] for name in signoff}
        values = [1000 * value for value in error.values()]
        print(f"{net} sign-off less model, mV: mean {statistics.mean(values):+.2f}, "
              f"deviation {statistics.pstdev(values):.2f}, from {min(values):+.2f} to {max(values):+.2f}")
        name, (drop, place) = worst(signoff)
        print(f"{net} sign-off worst {100 * drop / args.supply:.4f}% at {name} {place}, "
              f"model error there {1000 * error[name]:+.2f} mV")
        for trial in args.trials:
            model = read_drops(trial / f"{net}.voltage.csv", net, args.supply)
            if model.keys() != base.keys():
                sys.exit(f"{net}: {trial} and the base trial differ in their instances")
            corrected = {name: (model[name][0] + error[name], model[name][1]) for name in model}
            name, (drop, place) = worst(model)
            fixed_name, (fixed, fixed_place) = worst(corrected)
            print(f"{net} {trial.name}: model {100 * drop / args.supply:.4f}% at {name} {place}, "
                  f"corrected {100 * fixed / args.supply:.4f}% at {fixed_name} {fixed_place}")


if __name__ == "__main__":
    main()
