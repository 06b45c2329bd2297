#!/usr/bin/env python3
"""Functional patch of a routed design from a resynthesized netlist.

Registers are matched by name. A register whose fan-in cone reaches other registers,
ports or macro outputs in the new netlist than in the routed one has changed, and so has
a register that only the new netlist holds. The cones of the changed registers are copied
from the new netlist, back to nets that the routed design already has: register and macro
outputs, nets on macro inputs, ports, and the outputs of named kit cells that the RTL
instantiates. The result is an OpenROAD Tcl script of database edits.
"""

import argparse
import collections
import fnmatch
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-F_xz]+|\d+|[(){},.;\[\]:]|\S")
AUTO_NAME = re.compile(r"(^|\.)_\d+_$")


def read_lef_pins(paths):
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return pins


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, lef_pins):
        self.instances = {}
        self.ports = {}
        self.lef_pins = lef_pins
        modules = self.parse(path)
        top = [name for name in modules if not any(name == master for module in modules.values()
                                                   for master, _, _ in module["instances"])]
        if len(top) != 1:
            raise SystemExit(f"{path}: no single top module ({top})")
        self.ports = dict(modules[top[0]]["ports"])
        self.flatten(modules, top[0], "", {})
        self.index()

    def parse(self, path):
        text = re.sub(r"//[^\n]*", "", open(path).read())
        text = re.sub(r"\(\*.*?\*\)", "", text)
        tokens = TOKEN.findall(text)
        modules = {}
        module = None
        position = 0
        while position < len(tokens):
            word = tokens[position]
            if word == "module":
                module = {"ports": {}, "widths": {}, "instances": []}
                modules[tokens[position + 1]] = module
                while tokens[position] != ";":
                    position += 1
            elif word == "endmodule":
                module = None
            elif word in ("input", "output", "inout"):
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = plain(tokens[position])
                        module["widths"][name] = width
                        if width:
                            for bit in range(min(width), max(width) + 1):
                                module["ports"][f"{name}[{bit}]"] = word
                        else:
                            module["ports"][name] = word
                    position += 1
            elif word in ("wire", "reg"):
                while tokens[position] != ";":
                    position += 1
            elif word == "assign":
                raise SystemExit(f"{path}: assign statements are not handled")
            elif module is not None and word != ";" and position + 2 < len(tokens) and tokens[position + 2] == "(":
                master = word
                instance = plain(tokens[position + 1])
                position += 3
                connections = {}
                while tokens[position] != ")":
                    if tokens[position] == ".":
                        pin = tokens[position + 1]
                        position += 3
                        items = []
                        depth = 0
                        while not (tokens[position] == ")" and depth == 0):
                            token = tokens[position]
                            if token == "{":
                                depth += 1
                            elif token == "}":
                                depth -= 1
                            elif token != ",":
                                net, skip = self.net_name(tokens, position)
                                items.append(net)
                                position += skip
                            position += 1
                        position += 1
                        connections[pin] = items
                    else:
                        position += 1
                module["instances"].append((master, instance, connections))
            position += 1
        return modules

    def flatten(self, modules, name, prefix, outer):
        module = modules[name]

        def resolve(net):
            if net in outer:
                return outer[net]
            if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                return net
            return prefix + net

        for master, instance, connections in module["instances"]:
            if master in modules:
                inner = {}
                sub = modules[master]
                for pin, items in connections.items():
                    width = sub["widths"].get(pin)
                    if width is None:
                        inner[pin] = resolve(items[0])
                        continue
                    bits = list(range(max(width), min(width) - 1, -1))
                    if len(bits) != len(items):
                        raise SystemExit(f"{master}.{pin}: {len(items)} nets for {len(bits)} bits")
                    for bit, net in zip(bits, items):
                        inner[f"{pin}[{bit}]"] = resolve(net)
                self.flatten(modules, master, prefix + instance + ".", inner)
            else:
                resolved = {pin: [resolve(net) for net in items] for pin, items in connections.items()}
                self.instances[prefix + instance] = (master, self.expand(master, resolved))

    @staticmethod
    def net_name(tokens, position):
        token = tokens[position]
        if token.startswith("\\"):
            name = token[1:]
            if position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
                return name + f"[{tokens[position + 2]}]", 3
            return name, 0
        return token, 0

    def expand(self, master, connections):
        pins = {}
        cell_pins = self.lef_pins.get(master, {})
        for pin, items in connections.items():
            if len(items) == 1 and pin in cell_pins:
                pins[pin] = items[0]
                continue
            bits = sorted((int(p[len(pin) + 1:-1]) for p in cell_pins if p.startswith(pin + "[")), reverse=True)
            if len(bits) != len(items):
                raise SystemExit(f"{master}.{pin}: {len(items)} nets for {len(bits)} bits")
            for bit, net in zip(bits, items):
                pins[f"{pin}[{bit}]"] = net
        return pins

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            directions = self.lef_pins.get(master)
            if directions is None:
                raise SystemExit(f"no LEF for {master} ({name})")
            for pin, net in pins.items():
                direction = directions.get(pin)
                if direction is None:
                    raise SystemExit(f"{master} has no pin {pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def master(self, name):
        return self.instances[name][0]

    def is_macro(self, name):
        return self.master(name).startswith("fakeram")

    def is_register(self, name):
        master = self.master(name)
        return master.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC"))

    def is_clock_gate(self, name):
        return self.master(name).startswith("ICG")


def support(netlist, start_net, memo):
    """Registers, ports and macro outputs behind a net, through combinational cells."""
    if start_net in memo:
        return memo[start_net]
    result = set()
    stack = [start_net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in memo:
            result |= memo[net]
            continue
        if netlist.ports.get(net) == "input":
            result.add(("port", net))
            continue
        if re.fullmatch(r"\d+'[bh][01]+", net) or net in ("1'b0", "1'b1"):
            continue
        source = netlist.driver.get(net)
        if source is None:
            result.add(("open", net))
            continue
        instance, pin = source
        if netlist.is_register(instance):
            result.add(("register", instance, pin))
        elif netlist.is_macro(instance):
            result.add(("macro", instance, pin))
        elif netlist.is_clock_gate(instance):
            result.add(("gate", instance, pin))
        else:
            master, pins = netlist.instances[instance]
            for input_pin, input_net in pins.items():
                if netlist.lef_pins[master].get(input_pin) != "OUTPUT":
                    stack.append(input_net)
    memo[start_net] = frozenset(result)
    return memo[start_net]


def data_pin(netlist, name):
    master, pins = netlist.instances[name]
    return "D" if "D" in pins else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--routed", required=True, help="netlist of the routed design")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--clock-like", required=True,
                        help="routed register whose clock net a new register takes")
    parser.add_argument("--skip", action="append", default=[],
                        help="registers that the layout rewires, such as lockup latches (a pattern)")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--tap-cell", default="BUFx2_ASAP7_75t_R")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lef_pins = read_lef_pins(args.lef)
    new = Netlist(args.new, lef_pins)
    old = Netlist(args.routed, lef_pins)

    # registers whose cones changed
    new_memo = {}
    old_memo = {}
    changed = []
    added = []
    for name in sorted(new.instances):
        if not new.is_register(name) or data_pin(new, name) is None:
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.skip):
            continue
        new_support = support(new, new.instances[name][1]["D"], new_memo)
        if name not in old.instances:
            added.append(name)
            continue
        old_support = support(old, old.instances[name][1]["D"], old_memo)
        if new_support != old_support:
            changed.append(name)
    missing = [name for name in old.instances if old.is_register(name) and name not in new.instances
               and not name.startswith(("scan_lockup", "g_chain")) and old.master(name).startswith("SDF")]
    if missing:
        raise SystemExit(f"registers of the routed design missing from the new netlist: {missing[:5]}")

    # leaves: nets of the routed design that carry the same signal
    macro_input = {}
    for name, (master, pins) in new.instances.items():
        if new.is_macro(name):
            for pin, net in pins.items():
                if lef_pins[master][pin] != "OUTPUT":
                    macro_input.setdefault(net, (name, pin))
    buffers = ("BUF", "HB")

    def through_buffers(net):
        """a net that reaches a macro input through buffers only"""
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current in macro_input:
                return macro_input[current]
            if current in seen:
                continue
            seen.add(current)
            for load, pin in new.loads.get(current, []):
                if new.master(load).startswith(buffers):
                    frontier.append(new.instances[load][1]["Y"])
        return None

    def old_net(instance, pin):
        if instance not in old.instances:
            raise SystemExit(f"{instance} is not in the routed design")
        master, pins = old.instances[instance]
        if pin not in pins:
            raise SystemExit(f"{instance} has no pin {pin} in the routed design")
        return pins[pin]

    def ahead_of_buffers(net):
        """The same signal before the buffers in front of a macro pin. Those are mostly hold
        cells, too weak for the new loads, and the macro's own input timing stays as it was."""
        while True:
            source = old.driver.get(net)
            if source is None or not old.master(source[0]).startswith(buffers):
                return net
            net = old.instances[source[0]][1]["A"]

    def old_port_net(port):
        loads = old.loads.get(port, [])
        if len(loads) == 1 and old.master(loads[0][0]).startswith("BUF"):
            return old.instances[loads[0][0]][1]["Y"]
        return port

    def register_output(instance, pin):
        # the scan twin of a register has the same output pin
        return old_net(instance, pin)

    copied = {}
    leaf_nets = {}
    tie_nets = set()
    targets = changed + added
    order = []

    def leaf(net, target):
        if net in ("1'b0", "1'b1") or re.fullmatch(r"1'h[01]", net):
            tie_nets.add(net)
            return ("tie", net)
        if new.ports.get(net) == "input":
            return ("tap", old_port_net(net))
        macro_pin = through_buffers(net)
        if macro_pin:
            return ("tap", ahead_of_buffers(old_net(*macro_pin)))
        source = new.driver.get(net)
        if source is None:
            raise SystemExit(f"undriven net {net}")
        instance, pin = source
        if new.is_macro(instance):
            # the macro output reaches the target's old data pin, possibly through buffers
            return ("old", old_macro_output(instance, pin, target))
        if new.is_register(instance) or new.is_clock_gate(instance) or not AUTO_NAME.search(instance):
            if instance in old.instances:
                return ("old", old_net(instance, pin))
            if instance in added:
                return ("new", net)
            if not AUTO_NAME.search(instance):
                raise SystemExit(f"named cell {instance} is missing from the routed design")
        return None

    def old_macro_output(instance, pin, target):
        net = old_net(instance, pin)
        if target in old.instances:
            data = old.instances[target][1].get("D")
            current = data
            while current is not None:
                if current == net:
                    return data
                source = old.driver.get(current)
                if source is None or not old.master(source[0]).startswith(buffers):
                    break
                current = old.instances[source[0]][1]["A"]
        return net

    def copy(net, target):
        if net in leaf_nets:
            return
        result = leaf(net, target)
        if result is not None:
            leaf_nets[net] = result
            return
        instance, pin = new.driver[net]
        if instance in copied:
            copied[instance]["targets"].add(target)
            return
        master, pins = new.instances[instance]
        copied[instance] = {"master": master, "pins": pins, "targets": {target}}
        order.append(instance)
        for input_pin, input_net in pins.items():
            if lef_pins[master][input_pin] != "OUTPUT":
                copy(input_net, target)

    sys.setrecursionlimit(100000)
    for target in targets:
        master, pins = new.instances[target]
        for pin, net in pins.items():
            if target in old.instances and pin != "D":
                continue
            if target in added and pin == "CLK":
                continue
            if lef_pins[master][pin] != "OUTPUT":
                copy(net, target)

    # names of the new nets and cells
    new_net_names = {}

    def net_ref(net, direct=False):
        if net in leaf_nets:
            kind, value = leaf_nets[net]
            if kind == "tap" and direct:
                return "[net " + tcl_quote(value) + "]"
            if kind == "tie":
                return f"$tie_{'high' if value.endswith('1') else 'low'}"
            if kind == "new":
                new_net_names.setdefault(value, f"{args.prefix}net_{len(new_net_names)}")
                return "[net " + new_net_names[value] + "]"
            if kind == "tap":
                taps.setdefault(value, f"{args.prefix}tap_{len(taps)}")
                return "[net " + taps[value] + "_net]"
            return "[net " + tcl_quote(value) + "]"
        if net not in new_net_names:
            new_net_names[net] = f"{args.prefix}net_{len(new_net_names)}"
        return "[net " + new_net_names[net] + "]"

    def tcl_quote(name):
        return "{" + name + "}"

    # Each signal taken from in front of a macro gets a buffer beside its driver, so that the
    # driver, which also feeds the macro, sees one pin more and not the wire to the new cells.
    # The fold gates stand there themselves and need none. A port gets one beside its first
    # load, so that the top's driver sees about the slice pin it saw before.
    taps = {}

    lines = []
    lines.append("# generated by flow/eco1/cones.py from the resynthesized netlist; do not edit")
    lines.append("set block [ord::get_db_block]")
    lines.append("set db [ord::get_db]")
    lines.append("proc net {name} {")
    lines.append("  set block [ord::get_db_block]")
    lines.append("  set found [$block findNet $name]")
    lines.append("  if {$found eq {} || $found eq {NULL}} {")
    lines.append("    set found [odb::dbNet_create $block $name]")
    lines.append("  }")
    lines.append("  return $found")
    lines.append("}")
    lines.append("proc pin {instance name net} {")
    lines.append("  set term [$instance findITerm $name]")
    lines.append("  if {$term eq {} || $term eq {NULL}} {")
    lines.append("    error \"no pin $name on [$instance getName]\"")
    lines.append("  }")
    lines.append("  $term connect $net")
    lines.append("}")
    lines.append("proc near {instance names} {")
    lines.append("  set block [ord::get_db_block]")
    lines.append("  set sum_x 0")
    lines.append("  set sum_y 0")
    lines.append("  foreach name $names {")
    lines.append("    lassign [[$block findInst $name] getLocation] x y")
    lines.append("    incr sum_x $x")
    lines.append("    incr sum_y $y")
    lines.append("  }")
    lines.append("  $instance setLocation [expr {$sum_x / [llength $names]}] [expr {$sum_y / [llength $names]}]")
    lines.append("  $instance setPlacementStatus PLACED")
    lines.append("}")
    if tie_nets:
        lines.append("set tie_high [net {" + args.prefix + "tie_high_net}]")
        lines.append("set tie_low [net {" + args.prefix + "tie_low_net}]")
    lines.append("set fle_eco_cells 0")

    cell_names = {}
    for index, instance in enumerate(order):
        cell_names[instance] = f"{args.prefix}{index}"
    added_names = {name: f"{args.prefix}{re.sub(r'[^A-Za-z0-9_]', '_', name).strip('_')}" for name in added}

    # new registers first, so that the cones can reach their outputs
    for name in added:
        master, pins = new.instances[name]
        lines.append(f"set cell [odb::dbInst_create $block [$db findMaster {master}] {added_names[name]}]")
        for pin, net in pins.items():
            if pin == "CLK":
                clock = old.instances[args.clock_like][1]["CLK"]
                lines.append(f"pin $cell CLK [net {tcl_quote(clock)}]")
            elif lef_pins[master][pin] == "OUTPUT":
                new_net_names.setdefault(net, f"{args.prefix}net_{len(new_net_names)}")
                lines.append(f"pin $cell {pin} [net {new_net_names[net]}]")
            else:
                lines.append(f"pin $cell {pin} {net_ref(net)}")
        lines.append(f"near $cell {tcl_quote(args.clock_like)}")
        lines.append("incr fle_eco_cells")

    for instance in order:
        info = copied[instance]
        lines.append(f"set cell [odb::dbInst_create $block [$db findMaster {info['master']}] {cell_names[instance]}]")
        # a fold gate beside the driver takes the signal itself, one pin like a tap buffer's
        fold = info["master"].startswith(("XOR", "XNOR"))
        for pin, net in info["pins"].items():
            lines.append(f"pin $cell {pin} {net_ref(net, direct=fold)}")
        # a fold gate goes beside the logic that drives the macro pin, so that the late row
        # address reaches it over a short wire and the gate drives the long one
        tapped = [leaf_nets[net][1] for net in info["pins"].values()
                  if leaf_nets.get(net, ("", ""))[0] == "tap" and old.driver.get(leaf_nets[net][1])]
        near = [old.driver[tapped[0]][0]] if tapped and info["master"].startswith(("XOR", "XNOR")) else \
            sorted(t for t in info["targets"] if t in old.instances) or [args.clock_like]
        lines.append("near $cell {" + " ".join(tcl_quote(t) for t in near[:8]) + "}")
        lines.append("incr fle_eco_cells")

    for tapped, name in taps.items():
        lines.append(f"set cell [odb::dbInst_create $block [$db findMaster {args.tap_cell}] {name}]")
        lines.append(f"pin $cell A [net {tcl_quote(tapped)}]")
        lines.append(f"pin $cell Y [net {name}_net]")
        driver = old.driver.get(tapped)
        loads = old.loads.get(tapped)
        anchor = driver[0] if driver else loads[0][0] if loads else args.clock_like
        lines.append(f"near $cell {tcl_quote(anchor)}")
        lines.append("incr fle_eco_cells")

    if tie_nets:
        for level, master in (("high", "TIEHIx1_ASAP7_75t_R"), ("low", "TIELOx1_ASAP7_75t_R")):
            lines.append(f"set cell [odb::dbInst_create $block [$db findMaster {master}] {args.prefix}tie_{level}]")
            lines.append(f"pin $cell {'H' if level == 'high' else 'L'} $tie_{level}")
            lines.append(f"near $cell {tcl_quote(args.clock_like)}")
            lines.append("incr fle_eco_cells")

    # the changed registers take their new data
    for name in changed:
        net = new.instances[name][1]["D"]
        lines.append(f"set cell [$block findInst {tcl_quote(name)}]")
        lines.append("[$cell findITerm D] disconnect")
        lines.append(f"pin $cell D {net_ref(net)}")

    with open(args.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")

    masters = collections.Counter(copied[i]["master"] for i in order)
    masters.update(new.instances[name][0] for name in added)
    with open(args.report, "w") as report:
        report.write(f"changed registers {len(changed)}\n")
        report.write(f"new registers {len(added)}: {' '.join(added)}\n")
        report.write(f"copied cells {len(order) + len(added) + 2 * bool(tie_nets)}\n")
        report.write(f"tap buffers {len(taps)}\n")
        groups = collections.Counter(re.sub(r"\[\d+\]", "[*]", name) for name in changed)
        for group, count in sorted(groups.items()):
            report.write(f"changed {count} {group}\n")
        for master, count in sorted(masters.items()):
            report.write(f"cell {count} {master}\n")
        leaves = collections.Counter()
        for kind, value in leaf_nets.values():
            leaves[kind] += 1
        report.write(f"leaf nets {sum(leaves.values())}\n")


if __name__ == "__main__":
    main()
