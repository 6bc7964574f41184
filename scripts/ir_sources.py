#!/usr/bin/env python3
"""Write the supply sources of a sign-off configuration as source files for the static IR analysis.

Each [power] sources.NET entry of the configuration is a list of [layer, x, y] points in microns. The analysis
reads one line a source: x, y, size in microns and volts. Every point becomes a square of SIZE um at the net's
voltage (the supply for the power net, 0 for the ground net).
"""
import argparse
import sys
import tomllib
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("config", type=Path)
    parser.add_argument("out", type=Path, help="folder for NET.vsrc")
    parser.add_argument("--supply", type=float, required=True, help="volts")
    parser.add_argument("--size", type=float, required=True, help="um")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    args = parser.parse_args()
    sources = tomllib.load(args.config.open("rb")).get("power", {}).get("sources", {})
    for net, volts in ((args.power, args.supply), (args.ground, 0.0)):
        points = sources.get(net)
        if not points:
            print(f"FAIL ir sources: {args.config} gives no sources for {net}")
            return 1
        lines = []
        for point in points:
            if len(point) != 3 or not all(isinstance(v, (int, float)) for v in point[1:]):
                print(f"FAIL ir sources: {net} source {point!r} is not [layer, x, y]")
                return 1
            lines.append(f"{point[1]}, {point[2]}, {args.size}, {volts}\n")
        args.out.mkdir(parents=True, exist_ok=True)
        (args.out / f"{net}.vsrc").write_text("".join(lines))
        print(f"ir sources: {len(lines)} for {net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
