#!/usr/bin/env python3
import argparse
import pathlib
import random
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent

WIDTHS = {"exact": 128, "range": 64}
MACRO_CELLS = {"exact": "fakeram_256x128", "range": "fakeram_256x64"}
REGISTER = re.compile(r"g_stage\[(\d+)\]\.u_stage\.(exact|range)_data\[(\d+)\]\$_DFF_P_$")
GATE = re.compile(r"g_stage\[(\d+)\]\.u_stage\.(exact|range)_read_q\$\S+$")
MACRO = re.compile(r"^\s*(fakeram_256x\d+)\s+\\g_stage\[(\d+)\]\.u_stage\.u_(exact|range)\.u_macro\s", re.M)

# Every flop holds the named value once the load is shifted in. Random loads open about half of the
# read data gates, so that shut gates are seen as well; the others open every gate.
RANDOM_LOADS = 8
PATTERNS = ("zeros", "ones") + tuple(f"random {index}{suffix}" for suffix in ("", ", read gates open")
                                     for index in range(1, RANDOM_LOADS + 1))


def read_stages():
    text = (ROOT / "rtl" / "fle_pkg.sv").read_text()
    return int(re.search(r"localparam\s+int\s+STAGES\s*=\s*(\d+)\s*;", text).group(1))


def read_traced(path):
    """Flops of each chain from scan_in on, with 1 where the flop holds the complement of the bit shifted in."""
    chains = []
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] == "end":
            continue
        if fields[0] == "chain":
            if int(fields[1]) != len(chains):
                raise ValueError(f"{path}: chain {fields[1]} out of order")
            chains.append([])
        elif len(fields) == 5 and fields[1] in ("flop", "lockup") and chains:
            if fields[1] == "flop":
                chains[-1].append((fields[2], int(fields[3])))
        else:
            raise ValueError(f"{path}: cannot read '{line}'")
    if not chains:
        raise ValueError(f"{path}: no chains")
    return chains


def flop_values(chains, pattern, seed):
    name = PATTERNS[pattern]
    draw = random.Random(f"{seed}:{name}")
    values = {}
    for flops in chains:
        for flop, _ in flops:
            if name == "zeros":
                values[flop] = 0
            elif name == "ones":
                values[flop] = 1
            else:
                values[flop] = draw.getrandbits(1)
            if name.endswith("read gates open") and GATE.match(flop):
                values[flop] = 1
    return values


def scan_stream(chains, values, steps):
    """scan_in words of each shift cycle; flop i of a chain takes the bit shifted in at cycle steps - 1 - i."""
    words = [0] * steps
    for chain, flops in enumerate(chains):
        for index, (name, inverted) in enumerate(flops):
            words[steps - 1 - index] |= (values[name] ^ inverted) << chain
    return words


def main():
    parser = argparse.ArgumentParser(description="Scan loads and register probes for the bypass capture check")
    parser.add_argument("--traced", required=True, help="chains traced in the netlist (gatesim_chains.py --write)")
    parser.add_argument("--netlist", required=True, help="the slice's netlist")
    parser.add_argument("--out", required=True, help="folder for the loads and the probes")
    parser.add_argument("--seed", default="1", help="seed of the random loads")
    arguments = parser.parse_args()

    stages = read_stages()
    try:
        chains = read_traced(arguments.traced)
        netlist = pathlib.Path(arguments.netlist).read_text()
    except (OSError, ValueError) as error:
        print(f"bypass: {error}")
        return 2

    # read data registers and their gates' enables, all on the chains
    registers = {}
    gates = {}
    for flops in chains:
        for name, _ in flops:
            match = REGISTER.match(name)
            if match:
                registers[(int(match.group(1)), match.group(2), int(match.group(3)))] = name
            match = GATE.match(name)
            if match:
                gates[(int(match.group(1)), match.group(2))] = name
    problems = []
    for stage in range(stages):
        for kind, width in WIDTHS.items():
            missing = [bit for bit in range(width) if (stage, kind, bit) not in registers]
            if missing:
                problems.append(f"stage {stage} {kind}_data: {len(missing)} of {width} flops not on a chain")
            if (stage, kind) not in gates:
                problems.append(f"stage {stage} {kind}_read_q not on a chain")
    macros = {(int(stage), kind): cell for cell, stage, kind in MACRO.findall(netlist)}
    for stage in range(stages):
        for kind, cell in MACRO_CELLS.items():
            if macros.get((stage, kind)) != cell:
                problems.append(f"no {cell} g_stage[{stage}].u_stage.u_{kind}.u_macro in {arguments.netlist}")
    for problem in problems:
        print(f"bypass: {problem}")
    if problems:
        return 1

    # loads, and what the read data registers and the gates' enables hold after each
    steps = max(len(flops) for flops in chains)
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    scan_lines = []
    held_lines = []
    gate_lines = []
    for pattern in range(len(PATTERNS)):
        values = flop_values(chains, pattern, arguments.seed)
        scan_lines += [f"{word:08x}" for word in scan_stream(chains, values, steps)]
        for stage in range(stages):
            for kind, width in WIDTHS.items():
                word = sum(values[registers[(stage, kind, bit)]] << bit for bit in range(width))
                held_lines.append(f"{word:032x}")
                gate_lines.append(f"{values[gates[(stage, kind)]]:x}")
    (out / "scan.hex").write_text("\n".join(scan_lines) + "\n")
    (out / "held.hex").write_text("\n".join(held_lines) + "\n")
    (out / "gates.hex").write_text("\n".join(gate_lines) + "\n")

    names = ", ".join(f'"{name}"' for name in PATTERNS)
    (out / "bypass_patterns.svh").write_text(
        f"localparam int PATTERNS = {len(PATTERNS)};\n"
        f"localparam int STEPS = {steps};\n"
        f"localparam int LOADED_CHAINS = {len(chains)};\n"
        f"localparam string PATTERN_NAMES [PATTERNS] = '{{{names}}};\n")

    # hierarchical probes of the registers' pins and the macros' inputs
    lines = []
    for (stage, kind, bit), name in sorted(registers.items()):
        if stage < stages and bit < WIDTHS[kind]:
            lines.append(f"assign {kind}_output[{stage}][{bit}] = dut.\\{name} .QN;")
            lines.append(f"assign {kind}_clock[{stage}][{bit}] = dut.\\{name} .CLK;")
    for stage in range(stages):
        for kind in WIDTHS:
            macro = f"dut.\\g_stage[{stage}].u_stage.u_{kind}.u_macro "
            lines.append(f"assign {kind}_enable[{stage}] = {macro}.ce_in;")
            lines.append(f"assign {kind}_write[{stage}] = {macro}.we_in;")
            lines.append(f"assign {kind}_address[{stage}] = {macro}.addr_in;")
            lines.append(f"assign {kind}_write_data[{stage}] = {macro}.wd_in;")
    (out / "bypass_probes.svh").write_text("\n".join(lines) + "\n")

    print(f"bypass: {len(PATTERNS)} loads of {steps} shift cycles into {len(chains)} chains, "
          f"{len(registers)} read data flops and {2 * stages} macros probed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
