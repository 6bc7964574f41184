#!/usr/bin/env python3
import argparse
import json
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)", re.S)
LOG_CHAIN = re.compile(r"^\s*chain (\d+): (\d+) flops")


def fail(message, name=""):
    print(f"FAIL scan shift{' ' + name if name else ''}: {message}")
    sys.exit(1)


def base_cell(name):
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", name)


# NETLIST
def read_module(path, module):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        fail(f"no module {module} in {path}")
    end = text.find("endmodule", start.end())
    return text[start.start():end]


def split_bus(value):
    value = value.strip()
    if value.startswith("{"):
        return [part.strip() for part in value[1:-1].split(",")]
    return [value]


def instances(body):
    for statement in body.split(";"):
        match = STATEMENT.match(statement)
        if not match:
            continue
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        yield cell, name.strip(), {pin: split_bus(net) for pin, net in PIN.findall(pins + " ")}


class Netlist:
    def __init__(self, path, module):
        self.loads = {}
        self.cells = {}
        self.outputs = {}
        for cell, name, pins in instances(read_module(path, module)):
            self.cells[name] = cell
            for pin, nets in pins.items():
                for index, net in enumerate(reversed(nets)):
                    key = pin if len(nets) == 1 else f"{pin}[{index}]"
                    net = net.strip()
                    if self.is_input(cell, pin):
                        self.loads.setdefault(net, []).append((name, key))
                    else:
                        self.outputs[(name, key)] = net

    @staticmethod
    def is_input(cell, pin):
        if cell.startswith("smb_lane_pair"):
            return not pin.startswith(("scan_out", "chain_out_", "cnt_out_", "crd_", "sts_", "chain_in_ready", "cnt_in_ready"))
        return pin not in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN")

    # Scan inputs, scan outputs and partition scan inputs that a net reaches
    # through buffers and inverters, each with its inversion. Repair on the
    # routed top strings up to 11 buffers between two scan flops, so the
    # walk goes 32 cells deep.
    def next_links(self, net, depth=0):
        found = []
        if re.fullmatch(r"\\?scan_out\[\d+\]", net):
            found.append(("port", net.lstrip("\\"), 0))
        for name, pin in self.loads.get(net, []):
            cell = base_cell(self.cells[name])
            if FLOP.match(cell) and pin == "SI":
                found.append(("flop", name, 0))
            elif cell == "smb_lane_pair" and pin.startswith("scan_in"):
                found.append(("pair", (name, pin), 0))
            elif depth < 32 and (BUFFER.match(cell) or INVERTER.match(cell)):
                invert = 1 if INVERTER.match(cell) else 0
                for kind, target, parity in self.next_links(self.outputs.get((name, "Y"), ""), depth + 1):
                    found.append((kind, target, parity ^ invert))
        return found


class Broken(Exception):
    pass


def trace(netlist, chains, pair_chains=None):
    result = []
    for chain in range(chains):
        try:
            result.append(trace_chain(netlist, chain, pair_chains))
        except Broken as error:
            result.append({"chain": chain, "broken": str(error), "partitions": []})
    return result


def trace_chain(netlist, chain, pair_chains):
    net = f"scan_in[{chain}]"
    length = 0
    own = 0
    parity = 0
    partitions = []
    while True:
        links = netlist.next_links(net)
        if len(links) != 1:
            raise Broken(f"chain {chain} after {length} flops: net {net} reaches {len(links)} scan links")
        kind, target, invert = links[0]
        parity ^= invert
        if kind == "port":
            if target != f"scan_out[{chain}]":
                raise Broken(f"chain {chain} ends on {target}")
            break
        if kind == "flop":
            length += 1
            own += 1
            parity ^= 1
            net = netlist.outputs.get((target, "QN"), "")
        else:
            instance, pin = target
            inner = int(re.search(r"\d+", pin).group())
            if pair_chains is None:
                raise Broken(f"chain {chain} enters {instance} but no partition netlist is given")
            if "broken" in pair_chains[inner]:
                raise Broken(f"chain {chain} enters {instance}: {pair_chains[inner]['broken']}")
            length += pair_chains[inner]["length"]
            parity ^= pair_chains[inner]["inverted"]
            partitions.append({"instance": instance, "chain": inner, "length": pair_chains[inner]["length"]})
            net = netlist.outputs.get((instance, f"scan_out[{inner}]"), "")
        if length > 100000:
            raise Broken(f"chain {chain} loops")
    return {"chain": chain, "length": length, "own": own, "inverted": parity, "partitions": partitions}


# COMMANDS
def prepare(arguments):
    try:
        source = open(arguments.netlist)
    except OSError as error:
        fail(f"cannot read {arguments.netlist}: {error.strerror}")
    with source, open(arguments.out, "w") as target:
        skip = False
        for line in source:
            match = re.match(r"^ (\w+) ", line)
            if match and PHYSICAL.match(match.group(1)):
                skip = True
            if not skip:
                # Every threshold flavour behaves as the regular one, whose
                # models the kit ships alone.
                target.write(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", line))
            if skip and line.rstrip().endswith(";"):
                skip = False


def trace_command(arguments):
    pair_chains = None
    if arguments.pair:
        pair_chains = trace(Netlist(arguments.pair, "smb_lane_pair"), 4)
    chains = trace(Netlist(arguments.netlist, arguments.module), arguments.chains, pair_chains)
    json.dump(chains, open(arguments.out, "w"), indent=1)
    for chain in chains:
        if "broken" in chain:
            print(f"chain {chain['chain']}: broken, {chain['broken']}")
        else:
            print(f"chain {chain['chain']}: {chain['length']} flops, {'inverted' if chain['inverted'] else 'true'}")


def shifts(arguments):
    chains = json.load(open(arguments.chains))
    longest = max(chain.get("length", 0) for chain in chains)
    # An unreadable log is reported by the check itself.
    for path in arguments.log:
        try:
            open(path).close()
        except OSError:
            continue
        longest = max([longest] + list(read_log(path).values()))
    print(2 * longest + arguments.margin)


def read_log(path):
    lengths = {}
    try:
        for line in open(path):
            match = LOG_CHAIN.match(line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    return lengths


def check(arguments):
    chains = json.load(open(arguments.chains))
    logged = read_log(arguments.log)
    pair_logged = read_log(arguments.pair_log) if arguments.pair_log else {}
    try:
        rows = [line.split() for line in open(arguments.record) if line.strip()]
    except OSError as error:
        fail(f"cannot read {arguments.record}: {error.strerror}")
    if not rows:
        fail(f"empty record {arguments.record}")
    count = len(chains)
    faults = []
    figures = []
    flip = {"0": "1", "1": "0"}
    for chain in chains:
        number = chain["chain"]

        # Expected length from the floorplan checks
        if "broken" in chain:
            faults.append(chain["broken"])
            if number not in logged:
                continue
            chain["length"] = logged[number]
            chain["inverted"] = logged[number] % 2
        if chain["partitions"]:
            inner = [pair_logged.get(part["chain"]) for part in chain["partitions"]]
            if None in inner:
                faults.append(f"chain {number} passes a partition chain that the partition's floorplan check does not list")
                continue
            expected = chain["own"] + sum(inner)
        elif number in logged:
            expected = logged[number]
        else:
            faults.append(f"chain {number} not in the floorplan check's log")
            continue
        if chain["length"] != expected:
            faults.append(f"chain {number} traces {chain['length']} flops, the floorplan check counts {expected}")
        if len(rows) < expected + arguments.margin:
            faults.append(f"chain {number}: record of {len(rows)} shifts is too short")
            continue

        # Pattern out after exactly that many shifts
        bit = count - 1 - number
        sent = [row[0][bit] for row in rows]
        seen = [row[1][bit] for row in rows]
        wanted = [flip[value] if chain["inverted"] else value for value in sent]
        compared = range(expected, len(rows))
        mismatches = sum(1 for cycle in compared if seen[cycle] != wanted[cycle - expected])
        unknown = sum(1 for cycle in compared if seen[cycle] not in "01")
        early = sum(1 for cycle in range(expected) if seen[cycle] in "01")
        if mismatches:
            faults.append(f"chain {number}: {mismatches} of {len(compared)} bits wrong after {expected} shifts ({unknown} unknown)")
        if early and arguments.from_unknown:
            faults.append(f"chain {number}: {early} known bits before {expected} shifts from an unknown start")
        figures.append(f"{number}:{expected}{'i' if chain['inverted'] else ''}")

    if faults:
        for fault in faults:
            print(f"  {fault}")
        fail(f"{len(faults)} faults on {count} chains", arguments.name)
    print(f"PASS scan shift {arguments.name}: {count} chains exact after {len(rows)} shifts, flops {' '.join(figures)} (i = inverted)")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("netlist")
    step.add_argument("out")
    step = commands.add_parser("trace")
    step.add_argument("netlist")
    step.add_argument("--module", required=True)
    step.add_argument("--chains", type=int, required=True)
    step.add_argument("--pair")
    step.add_argument("--out", required=True)
    step = commands.add_parser("shifts")
    step.add_argument("chains")
    step.add_argument("--log", action="append", default=[])
    step.add_argument("--margin", type=int, default=64)
    step = commands.add_parser("check")
    step.add_argument("--name", required=True)
    step.add_argument("--chains", required=True)
    step.add_argument("--log", required=True)
    step.add_argument("--pair-log")
    step.add_argument("--record", required=True)
    step.add_argument("--from-unknown", action="store_true")
    step.add_argument("--margin", type=int, default=64)
    arguments = parser.parse_args()
    {"prepare": prepare, "trace": trace_command, "shifts": shifts, "check": check}[arguments.command](arguments)


if __name__ == "__main__":
    main()
