#!/usr/bin/env python3
"""Runs the testbench with a macro's read data bit stuck, and checks that MBIST_STATUS names that macro alone and
that the bench fails when it expects another map."""

import argparse
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SLICES = 8


def read_stages():
    text = (ROOT / "rtl" / "fle_pkg.sv").read_text()
    return int(re.search(r"localparam\s+int\s+STAGES\s*=\s*(\d+)\s*;", text).group(1))


def build(folder, cells, jobs):
    rtl = [ROOT / "rtl" / "fle_pkg.sv"] + sorted(p for p in (ROOT / "rtl").glob("*.sv") if p.name != "fle_pkg.sv")
    bench = sorted((ROOT / "tb" / "models").glob("*.sv")) + [ROOT / "tb" / "fle_ref_pkg.sv", ROOT / "tb" / "fle_tb.sv"]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "fle_tb", "-j", str(jobs), "--Mdir", str(folder), "-o", "fle_tb"]
    for library in cells:
        command += ["-v", library]
    command += [str(path) for path in rtl + bench]
    log = folder / "build.log"
    folder.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"build failed, see {log}")
        sys.exit(1)


def run(folder, name, plusargs):
    command = [str(folder / "fle_tb"), f"+test={name}"] + plusargs + ["+period_ns=1.0"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
    verdict = lines[-1] if lines else "no output"
    return verdict, lines


def check_macro_map(folder, stages):
    """Every macro model must tell its own slice and macro index, as +fault_macro names them."""
    _, lines = run(folder, "bist", ["+fault_list"])
    macros = {}
    for line in lines:
        match = re.match(r"macro slice (-?\d+) macro (-?\d+): (\S+)$", line)
        if match is None:
            continue
        key = (int(match.group(1)), int(match.group(2)))
        if key in macros:
            print(f"two macros at slice {key[0]} macro {key[1]}: {macros[key]} and {match.group(3)}")
            sys.exit(1)
        macros[key] = match.group(3)
    expected = {(slice_index, macro) for slice_index in range(SLICES) for macro in range(2 * stages)}
    if set(macros) != expected:
        print(f"macro models at {sorted(set(macros) ^ expected)} do not match {SLICES} slices of {2 * stages} macros")
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/faulty_macro", help="build folder, relative to the checkout")
    parser.add_argument("--cells", action="append", default=None,
                        help="kit cell models that the RTL instantiates (default: the kit's RVT models)")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--no-build", action="store_true", help="use the binary already built")
    arguments = parser.parse_args()

    if arguments.cells is None:
        kit = pathlib.Path(os.path.expandvars("$FLOW_HOME/platforms/asap7/verilog/stdcell"))
        arguments.cells = [str(path) for path in sorted(kit.glob("asap7sc7p5t_*_RVT_TT_*.v"))]
    folder = ROOT / arguments.build
    stages = read_stages()
    if not arguments.no_build:
        build(folder, arguments.cells, arguments.jobs)
    check_macro_map(folder, stages)

    # a fault in an exact-match macro and one in a range macro, on different slices and stages
    exact = (3, 2 * (stages - 1), 77, 1)
    ranged = (6, 1, 5, 0)
    cases = []
    for slice_index, macro, bit, value in (exact, ranged):
        fault = [f"+fault_macro={slice_index}:{macro}:{bit}:{value}"]
        label = f"slice {slice_index} macro {macro} bit {bit} stuck at {value}"
        cases.append((f"bist, {label}", "bist", fault, True))
        cases.append((f"r4_reset, {label}", "r4_reset", fault, True))
    slice_index, macro, _, _ = exact
    fail_bit = 2 * stages * slice_index + macro
    cases.append(("bist, no fault planted, fail bit expected", "bist", [f"+expect_fail={fail_bit}"], False))
    cases.append((f"bist, fault in slice {slice_index} macro {macro}, the neighbouring fail bit expected", "bist",
                  [f"+fault_macro={slice_index}:{macro}:3", f"+expect_fail={fail_bit + 1}"], False))
    cases.append(("bist_fault, no fault planted", "bist_fault", [], False))

    failures = 0
    for label, name, plusargs, should_pass in cases:
        verdict, lines = run(folder, name, plusargs)
        passed = verdict == "BENCH PASS"
        as_expected = passed == should_pass
        failures += 0 if as_expected else 1
        outcome = "as expected" if as_expected else "NOT AS EXPECTED"
        print(f"{label}: {verdict}, {outcome}")
        if not as_expected or not passed:
            for line in lines:
                if line.startswith("ERROR") or line.startswith("fault:"):
                    print(f"  {line}")
    print("faulty macro run: " + ("PASS" if failures == 0 else f"FAIL ({failures} cases)"))
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
