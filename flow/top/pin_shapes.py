"""Give each pin of a block abstract the short wire pieces of its own net that the abstract lists as obstructions.

The abstract writer puts every wire inside the block into OBS, including the piece of the pin's own net that
overlaps the pin and ends a few nm past it. A design-rule check of the top then takes that piece as a foreign
shape at the pin's line end (an end-of-line keep-out fault), although it is the same metal as the pin. Metal
that overlaps a pin on its layer is part of the pin's net, so this script moves such a piece into the pin's port
when it touches no other obstruction on that layer; a piece joined to the closed interior stays where it is.

With --cuts FILE, the cut shapes listed in FILE (a line a cut: layer, then the rectangle in um, as
flow/top/pair_cuts.py writes them) are added to the obstructions, since the abstract writer gives no cuts.

Usage: pin_shapes.py IN.lef OUT.lef [--cuts FILE]
The LEF must be as the abstract writer gives it: PORT and OBS geometry as LAYER and RECT lines only. Any other
geometry statement, a RECT before a LAYER, or a piece that overlaps two pins stops the script with an error.
"""
import re
import sys

RECT = re.compile(r"^\s*RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")
GEOMETRY = re.compile(r"^\s*(POLYGON|PATH|VIA|WIDTH|EXCEPTPGNET|SPACING|DESIGNRULEWIDTH)\b")
UNITS = 1000  # rectangles are compared in nm


def rect_of(match):
    return tuple(round(float(v) * UNITS) for v in match.groups())


def overlaps(a, b):
    """Positive-area intersection."""
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def touches(a, b):
    """Intersection or a shared edge of positive length."""
    w = min(a[2], b[2]) - max(a[0], b[0])
    h = min(a[3], b[3]) - max(a[1], b[1])
    return w >= 0 and h >= 0 and (w > 0 or h > 0)


def parse(lines):
    pins = {}  # name -> {"end": index of the PORT's END line, "rects": [(layer, rect)]}
    obs = []  # (line index, layer, rect)
    obs_end = None
    pin = None
    in_port = in_obs = False
    layer = None
    for i, line in enumerate(lines):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if pin is None and not in_obs:
            if words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"end": None, "rects": [], "supply": False}
            elif words[0] == "OBS":
                in_obs, layer = True, None
            continue
        if in_obs:
            if words[0] == "END":
                in_obs = False
                obs_end = i
                continue
        elif not in_port:
            if words[0] == "PORT":
                in_port, layer = True, None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "USE" and len(words) > 1 and words[1] in ("POWER", "GROUND"):
                pins[pin]["supply"] = True
            continue
        elif words[0] == "END":
            in_port = False
            pins[pin]["end"] = i
            continue
        # geometry inside a PORT or OBS
        m = LAYER.match(line)
        if m:
            layer = m.group(1)
            continue
        m = RECT.match(line)
        if m:
            if layer is None:
                raise SystemExit(f"line {i + 1}: RECT before any LAYER")
            if in_obs:
                obs.append((i, layer, rect_of(m)))
            else:
                pins[pin]["rects"].append((layer, rect_of(m)))
            continue
        if GEOMETRY.match(line):
            raise SystemExit(f"line {i + 1}: geometry this script does not read: {line.strip()}")
        raise SystemExit(f"line {i + 1}: unexpected line: {line.strip()}")
    if pin is not None or in_obs or in_port:
        raise SystemExit("the LEF ends inside a PIN, PORT or OBS")
    return pins, obs, obs_end


def read_cuts(path):
    cuts = []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if len(fields) != 5 or not re.fullmatch(r"V\d", fields[0]):
                raise ValueError
            cuts.append((fields[0], tuple(round(float(v) * UNITS) for v in fields[1:])))
        except ValueError:
            raise SystemExit(f"{path} line {number}: not a cut: {line.strip()}")
    if not cuts:
        raise SystemExit(f"{path}: no cuts")
    return cuts


def main():
    args = sys.argv[1:]
    cuts = []
    if len(args) == 4 and args[2] == "--cuts":
        cuts = read_cuts(args[3])
        args = args[:2]
    if len(args) != 2:
        raise SystemExit(__doc__)
    src, dst = args
    lines = open(src).read().split("\n")
    pins, obs, obs_end = parse(lines)
    if not pins or not obs:
        raise SystemExit(f"{src}: no pins or no obstructions found")
    by_layer = {}
    for k, (_, layer, rect) in enumerate(obs):
        by_layer.setdefault(layer, []).append(k)
    pin_rects = {}
    for name, pin in pins.items():
        if pin["supply"]:
            continue  # supply straps run under the closed interior; only signal pins take wire pieces
        for layer, rect in pin["rects"]:
            pin_rects.setdefault(layer, []).append((name, rect))
    moved = {}  # obs index -> pin
    for k, (_, layer, rect) in enumerate(obs):
        owners = {name for name, p in pin_rects.get(layer, []) if overlaps(rect, p)}
        if not owners:
            continue
        if len(owners) > 1:
            raise SystemExit(f"an obstruction on {layer} at {rect} overlaps pins {sorted(owners)}")
        joined = any(j != k and touches(rect, obs[j][2])
                     and not any(overlaps(obs[j][2], p) for _, p in pin_rects[layer])
                     for j in by_layer[layer])
        if not joined:
            moved[k] = owners.pop()
    # rewrite: drop moved OBS rectangles, add them to the end of their pin's PORT
    drop = {obs[k][0] for k in moved}
    additions = {}
    for k, name in moved.items():
        _, layer, rect = obs[k]
        additions.setdefault(pins[name]["end"], []).append((layer, rect))
    if cuts:
        additions.setdefault(obs_end, []).extend(cuts)
    out = []
    for i, line in enumerate(lines):
        if i in additions:
            for layer, rect in additions[i]:
                out.append(f"      LAYER {layer} ;")
                out.append("        RECT  " + " ".join(f"{v / UNITS:g}" for v in rect) + " ;")
        if i not in drop:
            out.append(line)
    # an OBS LAYER statement left with no geometry is removed
    # (walked from the end, so that each line knows the next line with text)
    cleaned = []
    following = ""
    for line in reversed(out):
        if not (LAYER.match(line) and not RECT.match(following)):
            cleaned.append(line)
        if line.strip():
            following = line
    cleaned.reverse()
    with open(dst, "w") as f:
        f.write(f"# pin shapes joined by flow/top/pin_shapes.py: {len(moved)} obstruction rectangles moved into "
                f"{len(set(moved.values()))} pins, {len(cuts)} cuts added\n")
        f.write("\n".join(cleaned))
    print(f"pin_shapes: {len(moved)} of {len(obs)} obstruction rectangles moved into {len(set(moved.values()))} of "
          f"{len(pins)} pins; {len(cuts)} cuts added to the obstructions")


if __name__ == "__main__":
    main()
