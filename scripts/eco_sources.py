#!/usr/bin/env python3
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="patched copy of the design's sources for an ECO")
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--out", type=Path, required=True, help="folder for the patched copy")
    parser.add_argument("patches", type=Path, nargs="+", help="applied in order with patch -p1")
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    bench = design["bench"]
    sources = set(design["files"]) | set(bench["files"]) | {design["model"]}

    # COPY
    if args.out.exists():
        shutil.rmtree(args.out)
    for name in sorted(sources):
        target = args.out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(name, target)
    shutil.copyfile(args.design, args.out / "design.json")

    # PATCHES
    # A patch that does not apply exactly, with no fuzz and no offset guess, stops the copy.
    for patch in args.patches:
        if not patch.is_file() or "+++ " not in patch.read_text():
            print(f"FAIL eco sources: {patch} is missing or changes nothing", file=sys.stderr)
            return 1
        result = subprocess.run(
            ["patch", "-p1", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(args.out), "-i", str(patch.resolve())],
            capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            print(f"FAIL eco sources: {patch} does not apply", file=sys.stderr)
            return 1
        if "offset" in result.stdout or "fuzz" in result.stdout:
            print(f"FAIL eco sources: {patch} applies only with an offset", file=sys.stderr)
            return 1

    # DESIGN FILE
    # Paths in the patched design file name the copy, from the project's root.
    patched = json.loads((args.out / "design.json").read_text())
    prefix = args.out.as_posix().rstrip("/") + "/"
    patched["files"] = [prefix + name for name in patched["files"]]
    patched["bench"]["files"] = [prefix + name for name in patched["bench"]["files"]]
    patched["model"] = prefix + patched["model"]
    for name in patched["files"] + patched["bench"]["files"] + [patched["model"]]:
        if not Path(name).is_file():
            print(f"FAIL eco sources: {name} is missing from the copy", file=sys.stderr)
            return 1
    (args.out / "design.json").write_text(json.dumps(patched, indent=2) + "\n")
    print(f"eco sources: {len(sources)} files in {args.out}, {len(args.patches)} patches applied")
    return 0


if __name__ == "__main__":
    sys.exit(main())
