#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile
import tomllib

import klayout.db

CORNERS = ("slow", "typical", "fast")
DIEAREA = (235, 0)
MACROS = re.compile(r"^(fakeram|fakeregfile)_\w+$")

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--pair-gds", required=True)
parser.add_argument("--config", required=True)
arguments = parser.parse_args()

faults = []


def report(name, problems, figure=""):
    if problems:
        faults.append(name)
        print(f"FAIL handoff {name}: " + "; ".join(problems[:5]) + (f" and {len(problems) - 5} more" if len(problems) > 5 else ""))
    else:
        print(f"PASS handoff {name}" + (f": {figure}" if figure else ""))


# VIEWS PRESENT
top_files = {
    "gds": "fathom_smb.gds", "lef": "fathom_smb.lef", "netlist": "fathom_smb.v",
    "func sdc": "fathom_smb_func.sdc", "shift sdc": "fathom_smb_shift.sdc",
    **{f"{corner} lib": f"fathom_smb_{corner}.lib" for corner in CORNERS},
    **{f"{corner} shift lib": f"fathom_smb_shift_{corner}.lib" for corner in CORNERS},
    **{f"{corner} spef": f"fathom_smb_{corner}.spef" for corner in CORNERS},
}
pair_files = {
    "lef": "smb_lane_pair.lef", "netlist": "smb_lane_pair.v",
    "func sdc": "smb_lane_pair_func.sdc", "shift sdc": "smb_lane_pair_shift.sdc",
    **{f"{corner} lib": f"smb_lane_pair_{corner}.lib" for corner in CORNERS},
    **{f"{corner} spef": f"smb_lane_pair_{corner}.spef" for corner in CORNERS},
}
top_paths = {key: os.path.join(arguments.folder, name) for key, name in top_files.items()}
pair_paths = {key: os.path.join(arguments.folder, name) for key, name in pair_files.items()}
PLL_CORNERS = {"slow": "ss", "typical": "tt", "fast": "ff"}
pll_paths = {"lef": os.path.join(arguments.folder, "smb_pll.lef"),
             **{f"{corner} lib": os.path.join(arguments.folder, f"smb_pll_{tag}.lib") for corner, tag in PLL_CORNERS.items()}}
views = [*top_paths.values(), *pair_paths.values(), *pll_paths.values()]
missing = [path for path in [*views, arguments.pair_gds, arguments.config] if not os.path.isfile(path) or not os.path.getsize(path)]
report("views present", [f"no {path}" for path in missing], f"{len(views)} views")
if missing:
    sys.exit(1)


# READERS
# Each gives {port bit: direction} and, where the view has them, more facts.
def netlist_ports(path, module):
    ports = {}
    instances = {}
    inside = False
    with open(path) as lines:
        for line in lines:
            if not inside:
                inside = re.match(rf"\s*module\s+{module}\b", line) is not None
                continue
            if line.startswith("endmodule"):
                break
            found = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*;", line)
            if found:
                direction, high, low, name = found.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
                continue
            found = re.match(r"\s*(\w+)\s+\S+\s*\(", line)
            if found:
                instances[found.group(1)] = instances.get(found.group(1), 0) + 1
    return ports, instances


def lef_ports(path):
    ports = {}
    supplies = {}
    size = None
    pin = None
    layers = set()
    use = direction = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, use, direction, layers = words[1], "SIGNAL", None, set()
            elif pin and words[0] == "DIRECTION":
                direction = words[1].lower()
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "LAYER":
                layers.add(words[1])
            elif pin and words[:2] == ["END", pin]:
                if use in ("POWER", "GROUND"):
                    supplies[pin] = (use, layers)
                else:
                    ports[pin] = direction
                pin = None
    return ports, supplies, size


def liberty_ports(path):
    ports = {}
    arcs = {}
    clocks = set()
    name = None
    related = kind = None
    with open(path) as lines:
        for line in lines:
            found = re.match(r'\s*(pin|bus)\("([^"]+)"\)', line)
            if found:
                name = found.group(2) if found.group(1) == "pin" else None
                related = kind = None
                continue
            if name is None:
                continue
            found = re.match(r"\s*direction : (\w+);", line)
            if found and related is None and kind is None:
                ports.setdefault(name, found.group(1))
            if re.match(r"\s*clock : true;", line) and related is None and kind is None:
                clocks.add(name)
            found = re.match(r'\s*related_pin : "([^"]+)"', line)
            if found:
                related = found.group(1)
            found = re.match(r"\s*timing_type : (\w+);", line)
            if found:
                kind = found.group(1)
            if re.match(r"\s*timing\(\)", line):
                related = kind = None
            if related and kind:
                arcs.setdefault(name, set()).add((related, kind))
                related = kind = None
    return ports, arcs, clocks


def liberty_header(path):
    library = None
    cells = []
    nominal = {}
    with open(path) as lines:
        for line in lines:
            found = re.match(r"\s*library\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found and library is None:
                library = found.group(1)
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cells.append(found.group(1))
            found = re.match(r"\s*nom_(process|temperature|voltage)\s*:\s*([-0-9.]+)\s*;", line)
            if found and not cells:
                nominal[found.group(1)] = float(found.group(2))
    return library, cells, nominal


# SDC PORTS
# The SDC runs in tclsh against stand-ins for the timing commands, so that its loops and lists give the port
# patterns that it names, the clocks made on ports and the clock of each port delay. A bus index in brackets
# comes back as text, as the timing tools read it.
STAND_INS = r"""
set patterns {}
set facts {}
proc get_ports {args} {
    global patterns
    set skip 0
    set found {}
    foreach arg $args {
        if {$skip} { set skip 0; continue }
        if {$arg in {-filter -of_objects}} { set skip 1; continue }
        if {[string match -* $arg]} continue
        foreach pattern $arg { lappend found $pattern }
    }
    lappend patterns {*}$found
    return $found
}
rename source source_file
proc source {file} {}
proc at_mean_arrival {clock} { list -clock $clock }
proc get_full_name {object} { return $object }
proc option {arguments name} {
    set index [lsearch -exact [lrange $arguments 0 end-1] $name]
    if {$index < 0} { return "" }
    lindex $arguments $index+1
}
proc clock_on_ports {arguments} {
    foreach port [lindex $arguments end] { lappend ::facts [list clock $port [option $arguments -name] [option $arguments -source]] }
}
proc create_clock {args} { clock_on_ports $args }
proc create_generated_clock {args} { clock_on_ports $args }
proc set_input_delay {args} {
    foreach port [lindex $args end] { lappend ::facts [list input $port [option $args -clock]] }
}
proc set_output_delay {args} {
    foreach port [lindex $args end] { lappend ::facts [list output $port [option $args -clock]] }
}
proc unknown {name args} {
    if {[regexp {^(\*|[0-9]+(:[0-9]+)?)$} $name]} { return "\[$name\]" }
    return ""
}
source_file [lindex $argv 0]
foreach pattern $patterns { puts "port\t$pattern" }
foreach fact $facts { puts [join $fact \t] }
"""


# The port patterns, {clock port: (clock, source port)} and [(direction, port pattern, clock)] of an SDC
def sdc_facts(path):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
        script.write(STAND_INS)
        script.flush()
        result = subprocess.run(["tclsh", script.name, path], capture_output=True, text=True, timeout=60)
    if result.returncode:
        raise RuntimeError(f"tclsh stopped on {path}: {result.stderr.strip().splitlines()[-1:]}")
    patterns, clocks, delays = [], {}, []
    for line in result.stdout.splitlines():
        kind, *words = line.split("\t")
        if kind == "port":
            patterns.append(words[0])
        elif kind == "clock":
            clocks[words[0]] = (words[1], words[2])
        elif kind in ("input", "output"):
            delays.append((kind, words[0], words[1]))
    return patterns, clocks, delays


def matches(pattern, names):
    expression = re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern))
    return any(expression.fullmatch(name) for name in names)


def compare(reference, other, label):
    problems = []
    for name in sorted(set(reference) - set(other)):
        problems.append(f"{name} missing from {label}")
    for name in sorted(set(other) - set(reference)):
        problems.append(f"{name} only in {label}")
    for name in sorted(set(reference) & set(other)):
        if reference[name] != other[name]:
            problems.append(f"{name} is {reference[name]} in the netlist, {other[name]} in {label}")
    return problems


# PORTS OF EACH LEVEL
# The netlist is the reference: the LEF and every Liberty view have exactly its ports and directions, and every
# port pattern of each mode's SDC matches one of them.
def check_level(level, module, paths):
    ports, instances = netlist_ports(paths["netlist"], module)
    problems = [] if ports else [f"no module {module} in {paths['netlist']}"]
    lef, supplies, size = lef_ports(paths["lef"])
    problems += compare(ports, lef, "the LEF")
    libraries = [key for key in paths if key.endswith(" lib")]
    for key in libraries:
        liberty, _, _ = liberty_ports(paths[key])
        problems += compare(ports, liberty, f"the {key[:-4]} Liberty")
    if sorted(supplies) != ["VDD", "VSS"] or supplies["VDD"][0] != "POWER" or supplies["VSS"][0] != "GROUND":
        problems.append(f"supply pins of the LEF are {sorted(supplies)}, not VDD (power) and VSS (ground)")
    report(f"{level} ports", problems, f"{len(ports)} port bits alike in netlist, LEF and {len(libraries)} Liberty views")

    names = set(ports) | {name.split("[")[0] for name in ports}
    problems = []
    count = 0
    for mode in ("func", "shift"):
        try:
            patterns, _, _ = sdc_facts(paths[f"{mode} sdc"])
        except (RuntimeError, subprocess.TimeoutExpired) as error:
            problems.append(str(error))
            continue
        if not patterns:
            problems.append(f"the {mode} SDC names no port")
        count += len(patterns)
        problems += [f"{pattern} of the {mode} SDC matches no port" for pattern in patterns if not matches(pattern, names)]
    report(f"{level} sdc", problems, f"{count} port patterns in both modes, each matching a port")
    return ports, instances, size, supplies


top_ports, top_instances, top_size, top_supplies = check_level("top", "fathom_smb", top_paths)
pair_ports, pair_instances, pair_size, _ = check_level("partition", "smb_lane_pair", pair_paths)

problems = [f"{name} is on {sorted(layers)}, not on the M9 straps alone"
            for name, (use, layers) in top_supplies.items() if layers != {"M9"}]
report("top supply pins", problems, "VDD and VSS on M9")

# STREAM PORTS
# The streams are timed against core_clk_out and AXI4-Lite against axi_clk. Outputs held constant and inputs
# never read, as the sign-off configuration lists them, have no arc.
with open(arguments.config, "rb") as config:
    allowed = tomllib.load(config).get("allow", [])
constant = {name for entry in allowed if entry["what"] == "constant_output" for name in entry["names"]}
unread = {name for entry in allowed if entry["what"] == "unread_input" for name in entry["names"]}
groups = (("core_clk_out", re.compile(r"^(s_axis_|m_axis_)")), ("axi_clk", re.compile(r"^s_axil_")))
problems = []
for corner in CORNERS:
    _, arcs, _ = liberty_ports(top_paths[f"{corner} lib"])
    for name, direction in top_ports.items():
        for clock, pattern in groups:
            if not pattern.match(name):
                continue
            have = {kind for related, kind in arcs.get(name, ()) if related == clock}
            if direction == "input" and name not in unread and name.split("[")[0] not in unread:
                need = {"setup_rising", "hold_rising"}
            elif direction == "output" and name not in constant:
                need = {"rising_edge"}
            else:
                continue
            if not need <= have:
                problems.append(f"{name} has no {' or '.join(sorted(need - have))} arc to {clock} at {corner}")
report("port timing", problems, "every switching stream port timed against core_clk_out, AXI4-Lite against axi_clk")

# LIBRARIES AND CORNERS
# Each Liberty view holds its level's cell alone under a library name of no other view, so that the function
# and shift models can be loaded side by side. The views of one corner have the nominal process, voltage and
# temperature of the PLL's view of that corner, and no two corners are alike.
liberty_views = {
    **{path: "fathom_smb" for key, path in top_paths.items() if key.endswith(" lib")},
    **{path: "smb_lane_pair" for key, path in pair_paths.items() if key.endswith(" lib")},
    **{path: "smb_pll" for key, path in pll_paths.items() if key.endswith(" lib")},
}
headers = {path: liberty_header(path) for path in liberty_views}
problems = []
owners = {}
for path, cell in liberty_views.items():
    library, cells, _ = headers[path]
    if cells != [cell]:
        problems.append(f"{os.path.basename(path)} holds the cells {cells}, not {cell} alone")
    owners.setdefault(library, []).append(os.path.basename(path))
problems += [f"library {library} is named in {' and '.join(names)}" for library, names in owners.items() if len(names) > 1]
nominals = []
for corner in CORNERS:
    reference = headers[pll_paths[f"{corner} lib"]][2]
    if sorted(reference) != ["process", "temperature", "voltage"]:
        problems.append(f"the {corner} PLL view gives the nominal {sorted(reference)} only")
    for path in (top_paths[f"{corner} lib"], top_paths[f"{corner} shift lib"], pair_paths[f"{corner} lib"]):
        nominal = headers[path][2]
        for name, value in reference.items():
            if name not in nominal or abs(nominal[name] - value) > 1e-6:
                problems.append(f"{os.path.basename(path)} has nominal {name} {nominal.get(name)}, the {corner} corner {value}")
    nominals.append(f"{corner} {reference.get('voltage', 0):g} V {reference.get('temperature', 0):g} C")
    if nominals.count(nominals[-1]) > 1:
        problems.append(f"the {corner} corner repeats another")
report("libraries and corners", problems, f"{len(liberty_views)} Liberty views, one cell and library name each, "
       f"{', '.join(nominals)}")

# CLOCKS
# Every port that a mode's SDC makes a clock on is a clock pin of the views written in that mode.
sdc = {}
problems = []
for label, path in (("top func", top_paths["func sdc"]), ("top shift", top_paths["shift sdc"]),
                    ("partition func", pair_paths["func sdc"]), ("partition shift", pair_paths["shift sdc"])):
    try:
        sdc[label] = sdc_facts(path)
    except (RuntimeError, subprocess.TimeoutExpired) as error:
        problems.append(str(error))
        sdc[label] = ([], {}, [])
clock_views = [("top func", top_paths[f"{corner} lib"]) for corner in CORNERS] + \
    [("top shift", top_paths[f"{corner} shift lib"]) for corner in CORNERS] + \
    [("partition func", pair_paths[f"{corner} lib"]) for corner in CORNERS]
for label, path in clock_views:
    clocks = set(sdc[label][1])
    if not clocks:
        problems.append(f"the {label} SDC makes no clock on a port")
    _, _, pins = liberty_ports(path)
    problems += [f"{port} is no clock pin in {os.path.basename(path)}" for port in sorted(clocks - pins)]
report("clocks", problems, "; ".join(f"{label}: {' '.join(sorted(sdc[label][1]))}" for label in ("top func", "top shift", "partition func")))


# SHIFT TIMING
# Each scan port is timed against the clock port of its budget in the shift SDC: inputs by setup and hold, outputs
# by clock to output. At the top this holds in the shift models, and at the partition in the views that the
# shift models read. A clock generated on a port is passed to it from its source port.
def scan_timing(ports, facts, libraries):
    _, clocks, delays = facts
    ports_of = {name: port for port, (name, _) in clocks.items()}
    problems = []
    budgets = {}
    for name, direction in ports.items():
        if name.split("[")[0] not in ("scan_in", "scan_out"):
            continue
        found = {clock for kind, pattern, clock in delays if kind == direction and matches(pattern, {name, name.split("[")[0]})}
        if len(found) != 1 or not ports_of.get(next(iter(found))):
            problems.append(f"{name} has the budget clocks {sorted(found)} in the shift SDC, not one clock of a port")
            continue
        budgets[name] = ports_of[next(iter(found))]
    for path in libraries:
        _, arcs, _ = liberty_ports(path)
        for name, clock in budgets.items():
            have = {kind for related, kind in arcs.get(name, ()) if related == clock}
            need = {"setup_rising", "hold_rising"} if ports[name] == "input" else {"rising_edge"}
            if not need <= have:
                problems.append(f"{name} has no {' or '.join(sorted(need - have))} arc to {clock} in {os.path.basename(path)}")
        for port, (_, source) in clocks.items():
            if source and (source, "combinational") not in arcs.get(port, ()):
                problems.append(f"{port} is not passed from {source} in {os.path.basename(path)}")
    return problems, budgets


problems, top_budgets = scan_timing(top_ports, sdc["top shift"], [top_paths[f"{corner} shift lib"] for corner in CORNERS])
more, pair_budgets = scan_timing(pair_ports, sdc["partition shift"], [pair_paths[f"{corner} lib"] for corner in CORNERS])
problems += more
counts = {}
for clock in top_budgets.values():
    counts[clock] = counts.get(clock, 0) + 1
report("shift timing", problems, f"{len(top_budgets)} top scan port bits timed in the shift models against "
       f"{' and '.join(f'{clock} ({count})' for clock, count in sorted(counts.items()))}, "
       f"{len(pair_budgets)} partition scan port bits against {' and '.join(sorted(set(pair_budgets.values())))}")

# LAYOUT
# The top's outline is the die area that the GDS carries, the partition's layout is merged in every place
# that the netlist gives, and the memories and the PLL are empty cells of their LEF.
layout = klayout.db.Layout()
layout.read(top_paths["gds"])
pair_layout = klayout.db.Layout()
pair_layout.read(arguments.pair_gds)
problems = []
top = layout.top_cells()
if len(top) != 1 or top[0].name != "fathom_smb":
    problems.append(f"top cells are {[cell.name for cell in top]}, not fathom_smb alone")
else:
    top = top[0]
    die = layout.layer(*DIEAREA)
    outline = klayout.db.Region(top.shapes(die)).bbox().to_dtype(layout.dbu)
    if (round(outline.left, 3), round(outline.bottom, 3), round(outline.right, 3), round(outline.top, 3)) != (0, 0, *top_size):
        problems.append(f"GDS outline {outline} against LEF size {top_size[0]} by {top_size[1]}")
    pair = layout.cell("smb_lane_pair")
    if pair is None:
        problems.append("no smb_lane_pair cell in the GDS")
    else:
        placed = sum(1 for instance in top.each_inst() if instance.cell.name == "smb_lane_pair")
        if placed != top_instances.get("smb_lane_pair", 0):
            problems.append(f"{placed} partitions placed in the GDS, {top_instances.get('smb_lane_pair', 0)} in the netlist")
        box = pair.bbox().to_dtype(layout.dbu)
        if (round(box.width(), 3), round(box.height(), 3)) != pair_size:
            problems.append(f"partition cell {box.width()} by {box.height()} against its LEF {pair_size[0]} by {pair_size[1]}")

        # The merged cell holds the partition's own shapes layer by layer and the same cells beneath it.
        def contents(owner, cell):
            shapes = {}
            for index in owner.layer_indexes():
                count = cell.shapes(index).size()
                if count:
                    info = owner.get_info(index)
                    shapes[(info.layer, info.datatype)] = count
            children = sorted(owner.cell(index).name for index in cell.each_child_cell())
            return shapes, children
        source = pair_layout.cell("smb_lane_pair")
        if source is None or contents(layout, pair) != contents(pair_layout, source):
            problems.append("the partition cell differs from the partition's own GDS")
        macros = {}
        for instance in pair.each_inst():
            if MACROS.match(instance.cell.name):
                macros[instance.cell.name] = macros.get(instance.cell.name, 0) + 1
        expected = {name: count for name, count in pair_instances.items() if MACROS.match(name)}
        if macros != expected or not macros:
            problems.append(f"memories in the partition cell {macros}, in its netlist {expected}")
        for name in [*macros, "smb_pll"]:
            cell = layout.cell(name)
            if cell is None or not cell.is_empty():
                problems.append(f"{name} is {'missing' if cell is None else 'not an empty cell'}")
        if sum(1 for instance in top.each_inst() if instance.cell.name == "smb_pll") != 1:
            problems.append("the PLL is not placed once in the top cell")
report("layout", problems, f"outline {top_size[0]} by {top_size[1]} um in LEF and GDS, "
       f"{top_instances.get('smb_lane_pair', 0)} partitions merged, each with "
       f"{sum(count for name, count in pair_instances.items() if MACROS.match(name))} empty memories, PLL empty")

print("FAIL handoff" if faults else "PASS handoff")
sys.exit(1 if faults else 0)
