#!/usr/bin/env python3
"""Runs the testbench with one macro's read data bit stuck, and checks that MBIST_STATUS names that macro alone."""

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
    bench = sorted((ROOT / "tb" / "faulty").glob("*.sv")) + [ROOT / "tb" / "fle_ref_pkg.sv", ROOT / "tb" / "fle_tb.sv"]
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


def macro_map(folder, stages):
    """Instance path of every macro, keyed by (slice, macro), macro 2s exact match and 2s + 1 range."""
    _, lines = run(folder, "bist", ["+fault_list"])
    macros = {}
    for line in lines:
        match = re.match(r"macro fakeram_256x(128|64) (\S+)$", line)
        if match is None:
            continue
        path = match.group(2)
        inside = path.split(".dut.", 1)[-1]
        indices = [int(value) for value in re.findall(r"\[(\d+)\]", inside)]
        if len(indices) != 2:
            print(f"cannot tell slice and stage from {path}")
            sys.exit(1)
        slice_index, stage = indices
        macro = 2 * stage + (0 if match.group(1) == "128" else 1)
        if (slice_index, macro) in macros:
            print(f"two macros at slice {slice_index} macro {macro}: {macros[(slice_index, macro)]} and {path}")
            sys.exit(1)
        macros[(slice_index, macro)] = path
    if len(macros) != SLICES * 2 * stages:
        print(f"found {len(macros)} macros, expected {SLICES * 2 * stages}")
        sys.exit(1)
    return macros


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
    macros = macro_map(folder, stages)

    # a fault in an exact-match macro and one in a range macro, on different slices and stages
    exact = (3, 2 * (stages - 1))
    ranged = (6, 1)
    cases = []
    for (slice_index, macro), bit in ((exact, 77), (ranged, 5)):
        fault = [f"+fault_instance={macros[(slice_index, macro)]}", f"+fault_bit={bit}"]
        expect = [f"+expect_fail={2 * stages * slice_index + macro}"]
        label = f"slice {slice_index} macro {macro} bit {bit}"
        cases.append((f"bist, {label}", "bist", fault + expect, True))
        cases.append((f"r4_reset, {label}", "r4_reset", fault + expect, True))
    slice_index, macro = exact
    cases.append(("bist, no fault planted, fail bit expected", "bist", [f"+expect_fail={2 * stages * slice_index + macro}"], False))
    cases.append((f"bist, fault in slice {slice_index} macro {macro}, the neighbouring fail bit expected", "bist",
                  [f"+fault_instance={macros[exact]}", "+fault_bit=3", f"+expect_fail={2 * stages * slice_index + macro + 1}"],
                  False))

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
