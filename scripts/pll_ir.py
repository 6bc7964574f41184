#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path


def plain(name):
    # The report escapes brackets and dots in instance names, and a hierarchy may be written with '/'.
    return name.replace("\\", "").replace("/", ".")


def pin_voltages(path, instance, terminal):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"Instance", "Terminal", "Layer", "Voltage"}
        if not needed <= set(reader.fieldnames or []):
            raise ValueError(f"{path} has no columns {', '.join(sorted(needed))}")
        for row in reader:
            if plain(row["Instance"]) == instance and row["Terminal"] == terminal:
                rows.append((float(row["Voltage"]), row["Layer"]))
    return rows


def main():
    parser = argparse.ArgumentParser(description="static IR drop at the PLL's supply pins")
    parser.add_argument("run", type=Path, help="sign-off output folder that holds ir/")
    parser.add_argument("--instance", default="u_pll.u_pll")
    parser.add_argument("--supply", type=float, default=0.7, help="volts")
    parser.add_argument("--limit", type=float, default=2.0, help="percent of the supply")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    args = parser.parse_args()

    instance = plain(args.instance)
    results = []
    faults = []
    for net, is_ground in ((args.power, False), (args.ground, True)):
        path = args.run / "ir" / f"{net}.voltage.csv"
        if not path.is_file():
            faults.append(f"missing {path}")
            continue
        try:
            rows = pin_voltages(path, instance, net)
        except ValueError as error:
            faults.append(str(error))
            continue
        if not rows:
            faults.append(f"no {net} pin of {instance} in {path}")
            continue

        # Ground rises and supply falls, both measured against the ideal rail.
        if is_ground:
            worst = max(voltage for voltage, _ in rows)
            drop = worst
        else:
            worst = min(voltage for voltage, _ in rows)
            drop = args.supply - worst
        percent = 100.0 * drop / args.supply
        layers = ",".join(sorted({layer for _, layer in rows}))
        results.append(f"{net} {percent:.3f}% ({1000 * drop:.2f} mV, {len(rows)} nodes on {layers})")
        if percent > args.limit:
            faults.append(f"{net} drop {percent:.3f}% over {args.limit}%")

    summary = f"pll ir {instance} in {args.run}: " + ", ".join(results) if results else f"pll ir {instance} in {args.run}"
    if faults:
        print(f"FAIL {summary}; {'; '.join(faults)}")
        return 1
    print(f"PASS {summary}, limit {args.limit}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
