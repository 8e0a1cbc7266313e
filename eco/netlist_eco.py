#!/usr/bin/env python3

import argparse
import glob
import gzip
import random
import re
import sys
from collections import defaultdict

FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
SIZE = re.compile(r"(x\d+(p\d+)?f?|xp\d+)$")
STORAGE = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|ASYNC)")
CLOCK_PINS = {"CLK", "rclk", "wclk"}


def function_of(master):
    base = FLAVOUR.sub("", master)
    return SIZE.sub("", base)


class Netlist:
    def __init__(self, path):
        self.insts = {}
        self.location = {}
        self.pins = defaultdict(dict)
        self.directions = defaultdict(dict)
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    continue
                kind = fields[0]
                if kind == "inst" and len(fields) == 5:
                    self.insts[fields[1]] = fields[2]
                    self.location[fields[1]] = (int(fields[3]), int(fields[4]))
                elif kind == "pin" and len(fields) == 5:
                    _, inst, pin, direction, net = fields
                    self.pins[inst][pin] = net
                    self.directions[inst][pin] = direction
                    if net == "-":
                        continue
                    if direction == "OUTPUT":
                        if net in self.driver:
                            sys.exit(f"error: {path}:{number}: net {net} has two drivers")
                        self.driver[net] = (inst, pin)
                    else:
                        self.loads[net].append((inst, pin))
                elif kind == "port" and len(fields) == 4:
                    _, name, direction, net = fields
                    self.ports[name] = (direction, net)
                    if net == "-":
                        continue
                    if direction == "INPUT":
                        self.driver[net] = ("<port>", name)
                    else:
                        self.loads[net].append(("<port>", name))
                else:
                    sys.exit(f"error: {path}:{number}: line not understood: {line.strip()}")

    def rename(self, names):
        """Instances under new names; nets keep theirs."""
        self.insts = {names.get(i, i): m for i, m in self.insts.items()}
        self.location = {names.get(i, i): v for i, v in self.location.items()}
        self.pins = defaultdict(dict, {names.get(i, i): v for i, v in self.pins.items()})
        self.directions = defaultdict(dict, {names.get(i, i): v for i, v in self.directions.items()})
        self.driver = {n: (names.get(i, i), p) for n, (i, p) in self.driver.items()}
        self.loads = defaultdict(list, {n: [(names.get(i, i), p) for i, p in v] for n, v in self.loads.items()})

    def kind(self, inst):
        master = self.insts[inst]
        function = function_of(master)
        if master.startswith("fakeregfile") or STORAGE.match(function):
            return "leaf"
        if function.startswith("TIEHI"):
            return "one"
        if function.startswith("TIELO"):
            return "zero"
        if function.startswith("BUF") or function.startswith("HB"):
            return "buffer"
        if function.startswith("INV"):
            return "inverter"
        return "gate"

    def endpoints(self):
        found = []
        for inst, master in self.insts.items():
            if self.kind(inst) != "leaf":
                continue
            for pin, direction in self.directions[inst].items():
                if direction == "INPUT" and pin not in CLOCK_PINS and pin not in ("SE", "SI") \
                        or (pin == "SE" and function_of(master).startswith("ICG")):
                    found.append((inst, pin))
        for name, (direction, net) in self.ports.items():
            if direction == "OUTPUT":
                found.append(("<port>", name))
        return found


class Functions:
    """Output functions of the kit's cells, from Liberty."""

    CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)')
    PIN = re.compile(r'^\s*pin\s*\(\s*"?([\w]+)"?\s*\)')
    FUNCTION = re.compile(r'^\s*function\s*:\s*"([^"]*)"')

    def __init__(self, paths):
        self.table = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            cell = pin = None
            with opener(path, "rt") as handle:
                for line in handle:
                    match = self.CELL.match(line)
                    if match:
                        cell, pin = function_of(match.group(1)), None
                        continue
                    match = self.PIN.match(line)
                    if match:
                        pin = match.group(1)
                        continue
                    match = self.FUNCTION.match(line)
                    if match and cell and pin:
                        text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                        self.table[(cell, pin)] = compile(text, f"{cell}/{pin}", "eval")

    def get(self, master, pin):
        key = (function_of(master), pin)
        if key not in self.table:
            sys.exit(f"error: no Liberty function for {master}/{pin}")
        return self.table[key]


class Signatures:
    """Values of every net under the same random patterns on both netlists.

    A quarter of the patterns each draw leaf bits with a probability of 1/2,
    1/8, 7/8 and 1/2, so that wide AND and OR terms are exercised too."""

    def __init__(self, functions, width):
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1

    def leaf_value(self, key):
        generator = random.Random(repr(key))
        quarter = self.width // 4

        def draw():
            return generator.getrandbits(quarter)

        parts = [draw(), draw() & draw() & draw(), draw() | draw() | draw(), draw()]
        value = 0
        for part in parts:
            value = (value << quarter) | part
        return value

    def compute(self, netlist):
        memo = {}

        def leaf_key(net):
            driver = netlist.driver.get(net)
            if driver is None:
                return 0
            inst, pin = driver
            if inst == "<port>":
                return self.leaf_value(("port", pin))
            kind = netlist.kind(inst)
            if kind == "leaf":
                return self.leaf_value(("leaf", inst, pin))
            if kind == "one":
                return self.mask
            if kind == "zero":
                return 0
            return None

        for start in list(netlist.driver) + [n for n in netlist.loads if n not in netlist.driver]:
            if start in memo:
                continue
            stack = [(start, False)]
            on_path = set()
            while stack:
                net, expanded = stack.pop()
                if net in memo:
                    continue
                value = leaf_key(net)
                if value is not None:
                    memo[net] = value
                    continue
                inst, out_pin = netlist.driver[net]
                inputs = [p for p, d in netlist.directions[inst].items() if d == "INPUT"]
                if not expanded:
                    stack.append((net, True))
                    on_path.add(net)
                    for p in inputs:
                        other = netlist.pins[inst][p]
                        if other in on_path:
                            sys.exit(f"error: combinational loop through {other}")
                        if other not in memo:
                            stack.append((other, False))
                    continue
                on_path.discard(net)
                values = {p: memo[netlist.pins[inst][p]] for p in inputs}
                function = self.functions.get(netlist.insts[inst], out_pin)
                memo[net] = eval(function, {"__builtins__": {}}, values) & self.mask
        return memo


def tcl(value):
    return "{" + value + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="dump of the routed database")
    parser.add_argument("synthesis", help="dump of the synthesis of the patched RTL")
    parser.add_argument("--plan", required=True, help="change list for eco/eco.tcl")
    parser.add_argument("--prefix", default="eco11_")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files with the cells' functions")
    parser.add_argument("--patterns", type=int, default=32768)
    parser.add_argument("--force", help="registers to rebuild whatever the patterns say, one a line")
    parser.add_argument("--inserted", nargs="*", default=["scan_out["],
                        help="ports that scan insertion rewired, left as the layout has them")
    args = parser.parse_args()

    routed = Netlist(args.routed)
    synthesis = Netlist(args.synthesis)

    # Registers keep their RTL names, less the suffix that says how synthesis
    # mapped them, which a change of reset or enable logic alters. Those that
    # synthesis names by number (recoded state machines) are paired in order
    # within their clock and cell.
    def base(name):
        return re.sub(r"\$_[A-Z0-9_]+_$", "", name)

    routed_leaves = {i for i in routed.insts if routed.kind(i) == "leaf"}
    by_base = defaultdict(list)
    for inst in routed_leaves:
        by_base[base(inst)].append(inst)
    names = {}
    for inst in synthesis.insts:
        if synthesis.kind(inst) != "leaf":
            continue
        if inst in routed_leaves:
            names[inst] = inst
        elif not inst.startswith("_") and len(by_base.get(base(inst), ())) == 1:
            names[inst] = by_base[base(inst)][0]
    taken = set(names.values())

    def numbered(netlist, insts):
        groups = defaultdict(list)
        for inst in insts:
            clock = netlist.pins[inst].get("CLK", "-").split("clknet_")[-1]
            clock = re.sub(r"^leaf_\d+_", "", clock)
            groups[(function_of(netlist.insts[inst]).replace("SDF", "DFF").rstrip("QN"), clock)].append(inst)
        return {key: sorted(value, key=lambda n: int(re.sub(r"\D", "", n) or 0)) for key, value in groups.items()}

    synth_numbered = numbered(synthesis, [i for i in synthesis.insts if synthesis.kind(i) == "leaf"
                                          and i.startswith("_") and i not in names])
    routed_numbered = numbered(routed, [i for i in routed_leaves if i.startswith("_") and i not in taken])
    for key, insts in synth_numbered.items():
        if len(routed_numbered.get(key, ())) == len(insts):
            for inst, other in zip(insts, routed_numbered[key]):
                names[inst] = other
    if len(set(names.values())) != len(names):
        sys.exit("error: two registers of the synthesis match one of the layout")
    for inst in synthesis.insts:
        if inst not in names:
            names[inst] = "<synthesis>" + inst
    synthesis.rename(names)
    signatures = Signatures(Functions(args.liberty), args.patterns)
    routed_sig = signatures.compute(routed)
    synth_sig = signatures.compute(synthesis)

    # Nets whose routed logic reaches a flop that the patch removes go with
    # it, even where the flop's value never matters.
    routed_flops = {i for i in routed.insts if routed.kind(i) == "leaf"}
    synth_leaves = {i for i in synthesis.insts if synthesis.kind(i) == "leaf"}
    removed = sorted(i for i in routed_flops - synth_leaves if function_of(routed.insts[i]).startswith("SDF"))
    tainted = set()
    frontier = [routed.pins[i][p] for i in removed for p, d in routed.directions[i].items()
                if d == "OUTPUT" and routed.pins[i][p] != "-"]
    while frontier:
        net = frontier.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for inst, pin in routed.loads.get(net, ()):
            if inst == "<port>" or routed.kind(inst) == "leaf":
                continue
            for p, d in routed.directions[inst].items():
                if d == "OUTPUT" and routed.pins[inst][p] != "-":
                    frontier.append(routed.pins[inst][p])

    # a routed net for each value, driven by logic rather than a buffer where one is
    ranked = {}
    for net, value in routed_sig.items():
        driver = routed.driver.get(net)
        if driver is None or net in tainted:
            continue
        rank = 1 if driver[0] != "<port>" and routed.kind(driver[0]) == "buffer" else 0
        if value not in ranked or rank < ranked[value][0]:
            ranked[value] = (rank, net)
    by_signature = {value: net for value, (rank, net) in ranked.items()}

    def routed_endpoint_net(endpoint):
        inst, pin = endpoint
        if inst == "<port>":
            return routed.ports[pin][1]
        return routed.pins[inst].get(pin)

    def synth_endpoint_net(endpoint):
        inst, pin = endpoint
        if inst == "<port>":
            return synthesis.ports[pin][1]
        return synthesis.pins[inst].get(pin)

    new_leaves = sorted(synth_leaves - routed_flops)
    for inst in new_leaves:
        if not function_of(synthesis.insts[inst]).startswith("DFF"):
            sys.exit(f"error: new storage cell {inst} ({synthesis.insts[inst]}) is not a flop")

    changed = []
    for endpoint in synthesis.endpoints():
        inst = endpoint[0]
        if inst == "<port>" and any(endpoint[1].startswith(p) for p in args.inserted):
            continue
        net = synth_endpoint_net(endpoint)
        if net in (None, "-"):
            continue
        if inst != "<port>" and inst not in routed.insts:
            changed.append(endpoint)
            continue
        old = routed_endpoint_net(endpoint)
        if old in (None, "-") or old in tainted or routed_sig.get(old) != synth_sig.get(net):
            changed.append(endpoint)

    # Random patterns miss a change that needs many bits at once, such as the
    # carry into a counter's upper bits, so every bit of a register that has
    # one changed bit is rebuilt.
    def word(endpoint):
        return re.sub(r"\\\[\d+\\\]$", "", base(endpoint[0].replace("<synthesis>", ""))), endpoint[1]

    # Registers that the equivalence check found changed where the patterns
    # did not are listed in a file, and rebuilt with no reuse of routed logic.
    forced_words = set()
    if args.force:
        for line in open(args.force):
            line = line.split("#")[0].strip()
            if line:
                forced_words.add(re.sub(r"\[\d+\]$", "", line))
    def plain_word(endpoint):
        return word(endpoint)[0].replace("\\", "")
    forced_words = {word(e) for e in synthesis.endpoints() if e[0] != "<port>" and plain_word(e) in forced_words}
    for endpoint in synthesis.endpoints():
        if word(endpoint) in forced_words and endpoint not in changed and synth_endpoint_net(endpoint) not in (None, "-"):
            changed.append(endpoint)

    changed_words = {word(e) for e in changed if e[0] != "<port>"}
    for endpoint in synthesis.endpoints():
        if endpoint in changed or endpoint[0] == "<port>" or word(endpoint) not in changed_words:
            continue
        if synth_endpoint_net(endpoint) not in (None, "-"):
            changed.append(endpoint)

    def flop_name(inst):
        plain = inst.replace("<synthesis>", "")
        return plain if plain not in routed.insts else args.prefix + plain.strip("_")

    lines = []
    created = {}
    new_nets = []
    new_cells = []
    connections = []

    def leaf_net(inst, pin):
        if inst in routed.insts:
            net = routed.pins[inst].get(pin)
            if net in (None, "-"):
                sys.exit(f"error: routed {inst}/{pin} has no net")
            return net
        name = f"{args.prefix}{flop_name(inst).replace(args.prefix, '')}_{pin}"
        if name not in created:
            created[name] = name
            new_nets.append(name)
        return name

    created_strict = {}

    def build(net, strict=False):
        """Routed net that carries the synthesis net's function. A strict build
        reuses no routed logic, only registers, macros, ports and constants."""
        value = synth_sig[net]
        memo = created_strict if strict else created
        if not strict and value in by_signature:
            return by_signature[value]
        if net in memo:
            return memo[net]
        driver = synthesis.driver.get(net)
        if driver is None or driver[0] == "<port>":
            if value in by_signature:
                return by_signature[value]
            sys.exit(f"error: synthesis net {net} has no routed equal and no cell to build it")
        inst, pin = driver
        kind = synthesis.kind(inst)
        if kind == "leaf":
            return leaf_net(inst, pin)
        if kind in ("one", "zero") and value in by_signature:
            return by_signature[value]
        inputs = [p for p, d in synthesis.directions[inst].items() if d == "INPUT"]
        if kind == "buffer":
            result = build(synthesis.pins[inst][inputs[0]], strict)
            memo[net] = result
            return result
        name = f"{args.prefix}{inst.replace('<synthesis>', '').strip('_')}{'_strict' if strict else ''}"
        out_net = f"{args.prefix}net_{len(new_nets)}"
        memo[net] = out_net
        new_nets.append(out_net)
        pins = {pin: out_net}
        for p in inputs:
            pins[p] = build(synthesis.pins[inst][p], strict)
        new_cells.append((name, synthesis.insts[inst], pins))
        if not strict:
            by_signature[value] = out_net
        return out_net

    for endpoint in changed:
        inst, pin = endpoint
        target = build(synth_endpoint_net(endpoint), strict=word(endpoint) in forced_words)
        connections.append((inst, pin, target))

    for inst in new_leaves:
        master = synthesis.insts[inst]
        out_pins = [p for p, d in synthesis.directions[inst].items() if d == "OUTPUT"]
        clock = synthesis.pins[inst]["CLK"]
        peers = [i for i, _ in synthesis.loads[clock] if i in routed_flops and i != inst]
        prefix = inst.replace("<synthesis>", "").split(".")[0]
        near = [i for i in peers if i.split(".")[0] == prefix] or peers
        if not near:
            sys.exit(f"error: new flop {inst} has no existing flop on its clock {clock}")
        lines.append(f"flop {tcl(flop_name(inst))} {tcl(master)} {{{' '.join(tcl(i) for i in near[:400])}}}")
        for p in out_pins:
            leaf_net(inst, p)

    for name in new_nets:
        lines.append(f"net {tcl(name)}")
    for inst in removed:
        lines.append(f"remove {tcl(inst)}")
    for name, master, pins in new_cells:
        body = " ".join(f"{tcl(p)} {tcl(n)}" for p, n in sorted(pins.items()))
        lines.append(f"cell {tcl(name)} {tcl(master)} {{{body}}}")
    for inst in new_leaves:
        for p in [p for p, d in synthesis.directions[inst].items() if d == "OUTPUT"]:
            lines.append(f"connect {tcl(flop_name(inst))} {tcl(p)} {tcl(leaf_net(inst, p))}")
    for inst, pin, net in connections:
        target = flop_name(inst) if inst in new_leaves else inst
        lines.append(f"connect {tcl(target)} {tcl(pin)} {tcl(net)}")

    with open(args.plan, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    by_unit = defaultdict(int)
    for inst, pin in changed:
        by_unit[inst.split(".")[0] if inst != "<port>" else "ports"] += 1
    print(f"netlist_eco: {len(changed)} changed endpoints, {len(new_leaves)} new flops, {len(removed)} removed flops,"
          f" {len(new_cells)} new cells, {len(new_nets)} new nets")
    for unit, count in sorted(by_unit.items()):
        print(f"netlist_eco: changed endpoints in {unit}: {count}")
    for inst, pin in changed[:40]:
        print(f"netlist_eco: changed {inst}/{pin}")


if __name__ == "__main__":
    main()
