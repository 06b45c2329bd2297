# Pakse-FLE

Pakse-FLE is the filter lookup engine of a 32-port 400GbE packet broker, in ASAP7 at a
1.0 GHz core clock. The block `fle` holds eight identical slices `fle_slice`, one for each
port, in one row, with a thin top of key and result retiming, a configuration decoder, an
IEEE 1149.1 TAP and a memory BIST scheduler. Each slice takes one 256-bit header a cycle
and looks it up through five cascade stages, each with an exact-match table and a range
table in two SRAM macros. The slice is the hardened partition, placed eight times.

![Block plan of run T5: eight slices with their macros, the top's cells in the strips and the west column](doc/images/fle_floorplan.png)

The block is 1,349.1 x 192.5 um (7.01:1), each slice 162.9 x 173.6 um with its ten
macros in mirrored pairs of columns (run P6). Both levels are signed off on it: the slice's whole sign-off run on the routed
layout of run R5 and its release run end in SIGNOFF PASS (28 and 29 checks), and so does
the block's release run on run T5 (30 checks, 85 minutes, begun at commit 19c2b77). The project's own layout checks (run L4) and the gate-level
scan and BIST runs on the final netlists (run G4) pass. Release 1.0 is described in
[doc/release_1.0.rst](doc/release_1.0.rst). The RTL is frozen at commit ecf7741; no RTL
changed since.

## Targets and measured results

Figures name their run (records in [runs/](runs/index.rst)) and the commit whose flow
built it. Figures are sign-off's unless marked as the flow's or the project's own
checks' (L4). Power and IR figures rest on the macros' abstract views and on the power
taken for each macro (3 mW for the 256x128, the Liberty view's 2.85 mW for the 256x64),
so they are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 1,000 lookups per 1,000 cycles a slice | 1,000 | sign-off bench of R5 and T5 |
| Latency | 21 cycles at most | 20 | sign-off bench of R5 and T5 |
| BIST through the TAP | under 50,000 cycles, passing on every macro | 7,090 cycles to done on the final netlists, all 80 macros pass; a planted fault sets its own fail bit only | G4 on T5's and R5's final netlists |
| Cells | about 213,000 | 193,604 synthesized at five stages; 316,611 in the final layout with tree, hold and repair cells | S1; T5 and R5 |
| Core clock, slice | 1.0 GHz in func, capture and mbist | setup +88.0 ps at SS | R5, 0ff05d3 |
| Core clock, top | 1.0 GHz in func, capture, mbist and tap | setup +22.1 ps at SS in every mode | T5, 29966de; its release run |
| Scan shift | 100 MHz | slice +309.6 ps, top +437.3 ps at SS | R5; T5 |
| Hold | met at every corner | slice +14.0 ps, top +10.1 ps at FF | R5; T5 |
| Skew in the core domain | 100 ps, measured flat | 77.1 ps flat over the block at SS, 59.1 at TT, 56.4 at FF; slice alone 56.3 ps with its macros | L4 on T5 and R5 |
| Macro clock lead | at most 60 ps | 34.7 ps at SS, 30.3 at TT, 27.5 at FF, flat (slice alone 34.7 ps at SS) | L4 on R5 and T5 |
| Power | none given | 402.6 mW at TT over the workload's window, each slice 47.75 mW (estimates) | T5b; R5 |
| Clock insertion delay | handed over | top 835.1 ps at SS, 641.8 at TT, 532.4 at FF (mean at the port registers); slice 271.1 ps at SS | H2 on T5 and R5 |
| Slice utilization | 53% at the floorplan | 52.5% at the floorplan; 56.1% routed (+0.3 points of tree, +2.4 of hold cells, +0.9 of other repair, +0.1 of the ECO's cells) | P6; L4 on R5 |
| Outline | about 7:1 | 7.01:1 (1,349.136 x 192.510 um); die areas 28,274.8 and 259,722.2 um2 against goals of 28,400 and 261,000 | P6, T5 |
| Top channels | 12 um at most | 11.66 (west), 10.8 (south), 8.1 (north), 4.32 (between slices) | P6, L4 |
| SLVT share | 35% at most | slice 0.8%, top 3.8%, block 1.2% of cell area | L4 |
| Scan chains | none over 1,000 flops, within 2% of the mean | 72 chains of 961 to 963 flops, shifted at 100 MHz through the final netlists | L4; G4 |
| Static IR drop | 3% at 1.25 times the workload's power (slice share 0.4%) | slice 0.35%; top 0.95% on VDD and 0.85% on VSS at the bump points (estimates) | R5; T5b |
| Routing | slice M2 to M6, top to M7, power on M8 and M9, no router violation | both levels routed with zero router violations; drc passes at both levels (the top's on the 540 of its 2,700 windows that sign-off draws) | R5; T5 |

## What is open

- The block's first whole sign-off run on T5 passed 28 checks and failed `levels`: the
  slice's own run was not finished when the top's began, so the top found no slice run
  to take its verdict and power from, and counted the slices at no power. The top's
  configuration now names the slice's run (commit 19c2b77); power, IR and levels then
  pass (run T5b), and the release run, which repeats every check, ends in SIGNOFF PASS.
- Release 1.0 was not rebuilt from a clean checkout: its layouts are those that the
  committed flow built in the build folder, and `make signoff` from a clean checkout
  (three and a half to five hours, judged from this release's runs) was not run within
  this pass.
- The top keeps 14,548 hold cells of its own, mostly on the key inputs, down from 19,164
  in T4 with the shorter 7:1 tree. Longer trunk segments (run T6) brought the slice pins
  17 to 30 ps earlier but added 3,559 hold cells. The padding follows the clock path below
  the root that one budget reference for the whole block does not share with a far
  slice's capture registers.
- The flow still reads the top's input paths about 21 ps worse than sign-off (+1.4
  against +22.1 ps in T5): the ECO grows their late budgets by the reference register's
  unshared clock path, which the place-and-route timer cannot credit itself
  (tools/README.rst).
- One slice mutant survives, at the reset synchronizer's test-mode inverter; it is
  equivalent (run V2). The two mutants that enabled a macro with no access needed are
  caught by the bench's access count (run V3).
- Five stages make the result vector 80 bits and the macro count 80, against the
  specification's estimate of 64 bits and 64 macros (run S1); the interface and the
  pin orders give 80.
- The GDS shapes of both levels reach 23 nm past the south and north die edges, and the
  LEF abstracts carry no antenna values (ASAP7 has no antenna rules); both are noted in
  the hand-off record (runs H1 and H2).

## Hand-off

`make handoff` writes, for the slice and the top, into `build/handoff/LEVEL/`: the GDS,
the LEF abstract opened at its pins, Liberty and SPEF at SS, TT and FF on extracted wires,
the final netlist with and without physical cells, the SDC of each mode, the clock
insertion delay, the 72 scan chain definitions and, for the top, the pin orders of the
south, north and west edges. Each view is read back once by the tool that consumes it
(`make handoff-negative` shows each read-back failing on a damaged view). The integration
notes (doc/integration.rst) give the pins, budgets, insertion delay and the test
procedures; the interface (doc/interface.rst) gives the ports and the TAP and BIST
register map.

## RTL freeze

The RTL is frozen at commit ecf7741. From here on an RTL change needs a reason from a
report, a review finding or a failing test, named in its commit (runs/index.rst). No RTL
changed since.

## Using the repository

`make test` runs what CI runs: the reference model's self-test, sign-off's design,
bench, coverage and mutant checks at both levels, the slice flow through placement with
its stage checks and the equivalence of its netlist to the RTL, `signoff run --early` at
both levels, and the floorplan and scan target check. `make slice-place`, `make
top-place` and the other stage targets are in `flow/flow.mk`; each stage keeps its
database under `build/` and reruns only when the content of its inputs changes. `make
signoff` builds both levels to GDS, writes the hand-off views, runs sign-off on the slice
and then on the top, then the project's own layout checks (`flow/checks.mk`) and the
gate-level scan and BIST runs on the final netlists (`make gatesim`);
`SIGNOFF_FLAGS=--record` records the figures. `make pictures` draws the layout pictures.

The project needs the installed sign-off command `signoff`, whose SIGNOFF PASS alone
signs a level off, OpenROAD-flow-scripts with the ASAP7 platform, Verilator, ImageMagick
for the pictures and Python 3. The synthesis, place-and-route, simulation and equivalence
tools, and the steps each one runs, are described in [tools/README.rst](tools/README.rst).

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/`, `model/`, `tests/` | testbench, reference model, generated cases, faulty-macro run |
| `constraints/` | SDC of each level, by mode |
| `flow/`, `tools/` | floorplan generator, layout and hand-off scripts, tool layer |
| `scripts/` | the project's own checks (targets, layout, chains, pin orders) |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, release notes |
| `runs/` | run table and records |
