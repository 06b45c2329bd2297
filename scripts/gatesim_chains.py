#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|\S")

BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
LATCHES = ("DLL", "DHL")
SCAN_FLOPS = ("SDFH", "SDFL")


def plain(name):
    name = name.replace("\\[", "[").replace("\\]", "]")
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.drivers = {}


def expand(declared_range, name):
    if declared_range is None:
        return [name]
    high, low = declared_range
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_statements(path):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"`[^\n]*", "", text)
    tokens = [plain(token) for token in TOKEN.findall(text)]
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token in ("endmodule", "endprimitive"):
            if statement:
                yield statement
            yield [token]
            statement = []
        else:
            statement.append(token)


def read_directions(paths):
    directions = {}
    module = None
    skip = False
    for path in paths:
        for statement in read_statements(path):
            if not statement:
                continue
            word = statement[0]
            if word == "module":
                module = statement[1]
                directions.setdefault(module, {})
            elif word == "primitive":
                skip = True
            elif word in ("endmodule", "endprimitive"):
                module = None
                skip = False
            elif module is not None and not skip and word in ("input", "output"):
                for name in statement[1:]:
                    if re.match(r"[A-Za-z_]", name) and name not in ("wire", "reg", "logic"):
                        directions[module][name] = word
    return directions


def read_netlist(path, directions):
    modules = {}
    module = None
    for statement in read_statements(path):
        if not statement:
            continue
        word = statement[0]
        if word == "module":
            module = Module(statement[1])
            modules[module.name] = module
        elif word == "endmodule":
            directions[module.name] = {**{port: "input" for port in module.inputs},
                                       **{port: "output" for port in module.outputs}}
            module = None
        elif module is None:
            continue
        elif word in ("input", "output", "wire"):
            declared_range = None
            names = statement[1:]
            if names and names[0] == "[":
                declared_range = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                bits = expand(declared_range, name)
                if word == "input":
                    module.inputs.update(bits)
                elif word == "output":
                    module.outputs.update(bits)
        elif word == "assign":
            target, source = net_list(statement[1:statement.index("=")]), net_list(statement[statement.index("=") + 1:])
            for net, value in zip(target, source):
                module.instances[f"assign {net}"] = ("assign", {"Y": [net], "A": [value]})
                module.drivers[net] = (f"assign {net}", "Y", 0)
        else:
            cell, name = statement[0], statement[1]
            pins = {}
            position = statement.index("(") + 1
            while position < len(statement):
                if statement[position] == ".":
                    pin = statement[position + 1]
                    depth = 0
                    start = position + 3
                    end = start
                    while end < len(statement):
                        if statement[end] == "(":
                            depth += 1
                        elif statement[end] == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        end += 1
                    pins[pin] = net_list(statement[start:end])
                    position = end + 1
                else:
                    position += 1
            module.instances[name] = (cell, pins)
            for pin, nets in pins.items():
                if pin_direction(directions, cell, pin) == "output":
                    for position, net in enumerate(nets):
                        if net is not None:
                            module.drivers[net] = (name, pin, len(nets) - 1 - position)
    return modules


def pin_direction(directions, cell, pin):
    ports = directions.get(cell, {})
    if pin in ports:
        return ports[pin]
    if any(port.startswith(pin + "[") and ports[port] == "output" for port in ports):
        return "output"
    return "input"


def net_list(tokens):
    tokens = [token for token in tokens if token not in ("{", "}")]
    nets = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == ",":
            position += 1
            continue
        if re.match(r"\d+'", token):
            nets.extend([None] * int(token.split("'")[0]))
            position += 1
            continue
        if position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
            nets.append(f"{token}[{tokens[position + 2]}]")
            position += 4
            continue
        nets.append(token)
        position += 1
    return nets


def pin_net(pins, pin, bit=0):
    nets = pins.get(pin)
    if not nets:
        return None
    return nets[-1 - bit] if len(nets) > 1 else nets[0]


def kind(cell):
    for prefixes, name in ((SCAN_FLOPS, "flop"), (LATCHES, "lockup"), (INVERTERS, "inverter"),
                           (BUFFERS, "buffer")):
        if cell.startswith(prefixes):
            return name
    return cell


SEEN = {"buffer": 0, "inverter": 0}


def trace(module, output_port, netlists, marks=None):
    """Walks from an output port back to an input port; returns the path from the input and the port reached.

    With a list in marks, each element of the path gets the inversions from its stored value to the output port,
    and a slice gets those from its own scan output with the marks of its inner path."""
    path = []
    inversions = 0
    net = output_port
    steps = 0
    while True:
        steps += 1
        if steps > 100000:
            raise ValueError(f"{module.name} {output_port}: the scan path loops")
        if net in module.inputs:
            if marks is not None:
                marks.reverse()
            return list(reversed(path)), inversions, net
        if net not in module.drivers:
            raise ValueError(f"{module.name} {output_port}: nothing drives {net}")
        name, pin, bit = module.drivers[net]
        cell, pins = module.instances[name]
        role = kind(cell)
        if cell == "assign":
            net = pins["A"][0]
        elif role in ("buffer", "inverter"):
            SEEN[role] += 1
            inversions += role == "inverter"
            net = pin_net(pins, "A")
        elif role == "lockup":
            path.append(("lockup", name))
            if marks is not None:
                marks.append(inversions)
            net = pin_net(pins, "D")
        elif role == "flop":
            if pin != "QN":
                raise ValueError(f"{module.name} {output_port}: scan path leaves {name} at {pin}")
            inversions += 1
            path.append(("flop", name))
            if marks is not None:
                marks.append(inversions)
            net = pin_net(pins, "SI")
        elif cell in netlists:
            inner = netlists[cell]
            port = f"{pin}[{bit}]" if len(pins[pin]) > 1 or f"{pin}[0]" in inner.outputs else pin
            inner_marks = [] if marks is not None else None
            inner_path, inner_inversions, reached = trace(inner, port, netlists, inner_marks)
            path.append(("slice", name, port, reached, inner_path))
            if marks is not None:
                marks.append((inversions, inner_marks))
            inversions += inner_inversions
            match = re.match(r"(\w+)\[(\d+)\]$", reached)
            net = pin_net(pins, match.group(1), int(match.group(2))) if match else pin_net(pins, reached)
        else:
            raise ValueError(f"{module.name} {output_port}: scan path runs through {name} ({cell})")
        if net is None:
            raise ValueError(f"{module.name} {output_port}: the scan path ends on a constant")


def read_definitions(path):
    chains = {}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if not (fields[0].isdigit() and fields[1].isdigit()):
            raise ValueError(f"{path}: cannot read '{line}'")
        chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2:]))
    if not chains:
        raise ValueError(f"{path}: no chains")
    if sorted(chains) != list(range(len(chains))):
        raise ValueError(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    result = []
    for chain in range(len(chains)):
        entries = sorted(chains[chain])
        if [position for position, _ in entries] != list(range(len(entries))):
            raise ValueError(f"{path}: chain {chain} has gaps or repeats in its positions")
        result.append([fields for _, fields in entries])
    return result


def slice_chain(entries):
    """Slice format: flops by position, the lockup latch that drives the scan output last."""
    if any(len(fields) != 1 for fields in entries):
        raise ValueError("a slice chain entry has more than an instance name")
    flops = [plain(fields[0]) for fields in entries[:-1]]
    return {"flops": len(flops), "path": [("flop", name) for name in flops] + [("lockup", plain(entries[-1][0]))]}


def top_chain(entries, chain):
    """Top format: the slice's chain with its flop count, then lockups and flops, then the port."""
    head = entries[0]
    if len(head) != 6 or head[0] != "slice" or head[2] != "chain" or head[4] != "flops":
        raise ValueError(f"chain {chain} does not start in a slice chain")
    path = [("slice", plain(head[1]), int(head[3]), int(head[5]))]
    for fields in entries[1:-1]:
        if fields[0] not in ("flop", "lockup") or len(fields) != 2:
            raise ValueError(f"chain {chain}: cannot read {' '.join(fields)}")
        path.append((fields[0], plain(fields[1])))
    if entries[-1][0] != "port" or plain(entries[-1][1]) != f"scan_out[{chain}]":
        raise ValueError(f"chain {chain} does not end at scan_out[{chain}]")
    flops = int(head[5]) + sum(1 for item in path if item[0] == "flop")
    return {"flops": flops, "path": path}


def describe(chains):
    definitions = []
    for chain, entries in enumerate(chains):
        top_format = entries[0][0] == "slice"
        definitions.append(top_chain(entries, chain) if top_format else slice_chain(entries))
    return definitions


def compare(definitions, top, netlists, slice_definitions):
    misses = []
    module = netlists[top]
    for chain, definition in enumerate(definitions):
        try:
            path, inversions, reached = trace(module, f"scan_out[{chain}]", netlists)
        except ValueError as error:
            misses.append(f"chain {chain}: {error}")
            continue
        if reached != f"scan_in[{chain}]":
            misses.append(f"chain {chain}: scan_out[{chain}] traces back to {reached}")
        flops = 0
        traced = []
        for item in path:
            if item[0] == "slice":
                _, name, port, inner_reached, inner_path = item
                inner_flops = sum(1 for element in inner_path if element[0] == "flop")
                flops += inner_flops
                slice_index = int(re.search(r"\[(\d+)\]$", port).group(1))
                traced.append(("slice", name, slice_index, inner_flops))
                if inner_reached != f"scan_in[{slice_index}]":
                    misses.append(f"chain {chain}: slice {name} scan_out[{slice_index}] traces back to {inner_reached}")
                if slice_definitions is not None:
                    expected = slice_definitions[slice_index]["path"]
                    if inner_path != expected:
                        misses.append(f"chain {chain}: slice chain {slice_index} in the netlist differs from the slice's "
                                      f"chain definitions ({first_difference(inner_path, expected)})")
            else:
                flops += item[0] == "flop"
                traced.append(item)
        if traced != definition["path"]:
            misses.append(f"chain {chain}: {first_difference(traced, definition['path'])}")
        if flops != definition["flops"]:
            misses.append(f"chain {chain}: {flops} flops in the netlist, {definition['flops']} in the definitions")
        if inversions % 2 != definition["flops"] % 2:
            misses.append(f"chain {chain}: {inversions} inversions on the scan path, so its polarity differs from "
                          f"one for each flop")
    return misses


def element(item):
    if item[0] == "slice":
        return f"slice {item[1]} chain {item[2]} ({item[3]} flops)"
    return f"{item[0]} {item[1]}"


def first_difference(traced, expected):
    for position, (seen, wanted) in enumerate(zip(traced, expected)):
        if seen != wanted:
            return f"element {position} is {element(seen)} in the netlist, {element(wanted)} in the definitions"
    return f"{len(traced)} elements in the netlist, {len(expected)} in the definitions"


def chain_cells(path, marks, prefix="", offset=0):
    """Flops and lockup latches of a traced path in shift order, with hierarchical names and the
    inversions from each one's stored value to the chain's scan output."""
    for item, mark in zip(path, marks):
        if item[0] == "slice":
            yield from chain_cells(item[4], mark[1], f"{prefix}{item[1]}/", offset + mark[0])
        else:
            yield item[0], prefix + item[1], offset + mark


def write_chains(path, count, module, netlists, sources):
    """One block a chain from the netlists: its ports, its length in flops, then its cells from scan_in
    to scan_out. Polarity in and out is 1 where the cell holds the complement of the bit shifted in at
    scan_in, and where scan_out shows the complement of what the cell holds."""
    lines = [f"# scan chains of {module.name}, traced in {' and '.join(sources)} by scripts/gatesim_chains.py",
             "# chain N scan_in PORT scan_out PORT length FLOPS lockups LATCHES inverted 0|1",
             "# position kind instance polarity_in polarity_out; lockup latches take no shift cycle"]
    for chain in range(count):
        marks = []
        traced, inversions, reached = trace(module, f"scan_out[{chain}]", netlists, marks)
        elements = list(chain_cells(traced, marks))
        flops = sum(1 for kind_name, _, _ in elements if kind_name == "flop")
        lockups = len(elements) - flops
        lines.append(f"chain {chain} scan_in {reached} scan_out scan_out[{chain}] length {flops} lockups {lockups} "
                     f"inverted {inversions % 2}")
        for position, (kind_name, name, out) in enumerate(elements):
            lines.append(f"{position} {kind_name} {name} {(inversions - out) % 2} {out % 2}")
        lines.append("end")
    pathlib.Path(path).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Chain lengths for the scan bench, and the chains traced in the netlist")
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the level")
    parser.add_argument("--out", help="lengths for the bench ($readmemh)")
    parser.add_argument("--netlist", action="append", default=[], help="netlists to trace the chains in (top first)")
    parser.add_argument("--slice-chains", help="the slice's scan_chains.txt, for the slice chains inside the top")
    parser.add_argument("--cells", action="append", default=[], help="cell models, for pin directions")
    parser.add_argument("--write", help="chain definitions for the tester, from the netlists (needs --netlist)")
    arguments = parser.parse_args()

    try:
        definitions = describe(read_definitions(arguments.chains))
        slice_definitions = None
        if arguments.slice_chains:
            slice_definitions = describe(read_definitions(arguments.slice_chains))
        for chain, definition in enumerate(definitions):
            head = definition["path"][0]
            if head[0] == "slice" and slice_definitions is not None and head[3] != slice_definitions[head[2]]["flops"]:
                raise ValueError(f"chain {chain}: slice chain {head[2]} has {head[3]} flops in {arguments.chains} and "
                                 f"{slice_definitions[head[2]]['flops']} in {arguments.slice_chains}")
    except (OSError, ValueError) as error:
        print(f"scan chains: {error}")
        return 2

    lengths = [definition["flops"] for definition in definitions]
    print(f"scan chains: {len(definitions)} chains of {min(lengths)} to {max(lengths)} flops in {arguments.chains}")
    if arguments.out:
        lines = [f"// scan chain lengths from {arguments.chains}, written by scripts/gatesim_chains.py",
                 "// chain count, then the flops and the polarity (1: inverted at scan_out) of each chain",
                 f"{len(definitions):08x}"]
        lines += [f"{definition['flops']:08x} {definition['flops'] % 2:08x}" for definition in definitions]
        pathlib.Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")

    if not arguments.netlist:
        if arguments.write:
            print("scan chains: --write needs the netlists")
            return 2
        return 0
    try:
        directions = read_directions(arguments.cells)
        netlists = {}
        for path in reversed(arguments.netlist):
            modules = read_netlist(path, directions)
            netlists.update(modules)
        top = next(iter(modules))
    except (OSError, ValueError, IndexError, StopIteration) as error:
        print(f"scan chains: cannot read the netlists: {error}")
        return 2
    misses = compare(definitions, top, netlists, slice_definitions)
    for miss in misses[:40]:
        print(f"MISS {miss}")
    if misses:
        print(f"scan chains: {len(misses)} differences between {' and '.join(arguments.netlist)} and {arguments.chains}")
        return 1
    print(f"scan chains: every chain of {' and '.join(arguments.netlist)} runs as {arguments.chains} says, "
          f"through {SEEN['buffer']} buffers and {SEEN['inverter']} inverters")
    if arguments.write:
        write_chains(arguments.write, len(definitions), netlists[top], netlists, arguments.netlist)
        print(f"scan chains: {len(definitions)} chains written to {arguments.write}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
