#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


def read_nets(lines):
    """Index of NETS: name -> (first line, last line) of its entry, and the section's bounds."""
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END NETS"))
    entries = {}
    name = None
    for index in range(start + 1, end):
        if lines[index].lstrip().startswith("- "):
            name = lines[index].split()[1]
            entries[name] = [index, index]
        if name is not None:
            entries[name][1] = index
    return start, end, entries


def main():
    parser = argparse.ArgumentParser(description="routed DEF whose untouched clock nets keep the base's wiring")
    parser.add_argument("base", help="routed DEF of the base")
    parser.add_argument("eco", help="routed DEF of the change")
    parser.add_argument("changes", help="record of the change: its 'net NAME' lines name the nets it routed")
    parser.add_argument("--keep", help="file of further nets that keep the change's wiring, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = Path(args.base).read_text().splitlines(keepends=True)
    eco = Path(args.eco).read_text().splitlines(keepends=True)
    changed = {line.split()[1] for line in Path(args.changes).read_text().splitlines() if line.startswith("net ")}
    if not changed:
        print("FAIL splice: the record names no changed net")
        return 1
    kept = set(Path(args.keep).read_text().split()) if args.keep else set()
    _, _, base_entries = read_nets(base)
    start, end, eco_entries = read_nets(eco)

    out = eco[:start + 1]
    restored = 0
    for name, (first, last) in eco_entries.items():
        entry = eco[first:last + 1]
        if name not in changed and name not in kept:
            if name not in base_entries:
                print(f"FAIL splice: net {name} is neither in the base nor changed")
                return 1
            old = base[base_entries[name][0]:base_entries[name][1] + 1]
            if not any("USE CLOCK" in line for line in old):
                old = entry
            if old != entry:
                restored += 1
            entry = old
        out.extend(entry)
    out.extend(eco[end:])
    missing = changed - set(eco_entries)
    Path(args.out).write_text("".join(out))
    print(f"splice: {len(eco_entries)} nets, {len(changed & set(eco_entries))} routed by the change, {len(kept)} moved to make way for it, "
          f"{restored} moved by the router and given back the base's wiring, {len(missing)} changed nets removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
