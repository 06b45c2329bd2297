# Pakse-FLE

Pakse-FLE is the filter lookup engine of a 32-port 400GbE packet broker, in ASAP7 at a
1.0 GHz core clock. The block `fle` holds eight identical slices `fle_slice`, one for each
port, in one row, with a thin top of key and result retiming, a configuration decoder, an
IEEE 1149.1 TAP and a memory BIST scheduler. Each slice takes one 256-bit header a cycle
and looks it up through five cascade stages, each with an exact-match table and a range
table in two SRAM macros. The slice is the hardened partition, placed eight times.

![Routed top, run T3](doc/images/fle_routed.png)

The slice is signed off: its whole sign-off run on the routed layout of run R4 ends in
SIGNOFF PASS. The top is routed to GDS with the eight slices in it (run T3). Its whole
sign-off run passed 28 checks, drc, lvs, ir and every timing item among them, and failed
only on a stale row of the pending list, so the top is not yet signed off (below). What
the project's own checks leave open is listed below and in `signoff/pending`. The RTL is
frozen at commit ecf7741 (see below); no RTL changed since.

## Targets and measured results

Figures name their run (records in [runs/](runs/index.rst)) and the commit it ran from.
Figures are sign-off's unless marked as the flow's or the project's own checks' (L2).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 1,000 lookups per 1,000 cycles a slice | 1,000 | sign-off bench of R4, 2ef3214 |
| Latency | 21 cycles at most | 20 | sign-off bench of R4, 2ef3214 |
| BIST through the TAP | under 50,000 cycles, passing on every macro | RTL 5,177 cycles; final netlists 7,090 cycles to done, 80 macros pass | R4, 2ef3214; G3 on T2's and R4's final netlists |
| Cells | about 213,000 | 193,604 synthesized at five stages; 324,953 in the final layout with tree, hold and repair cells | S1, f72df50; L2 |
| Core clock, slice | 1.0 GHz in func, capture and mbist | setup +64.4 ps at SS | R4, 2ef3214 |
| Core clock, top | 1.0 GHz in func, capture, mbist and tap | setup +12.6 ps at SS in every mode | T3, 15e99e5 |
| Scan shift | 100 MHz | slice +294.2 ps, top +389.1 ps at SS | R4; T3 |
| Hold | met at every corner | slice +12.6 ps, top +13.3 ps at FF | R4; T3 |
| Skew in the core domain | 100 ps, measured flat | slice 45.9 ps alone; 204.4 ps flat over the block at SS (miss, see below) | R4; L2 on T2 |
| Power | none given | 397.7 mW at TT over the workload's window, the slices 46.8 mW each | T3 |
| Macro clock lead | at most 60 ps | 61.9 ps at SS (miss, see below) | R4, L2 |
| Clock insertion delay | handed over | slice 303 ps at SS; top to the core registers about 815 ps at SS and 520 ps at FF (flow) | R4; T3 |
| Slice utilization | 53% | 53.8% placed, 56.6% routed (miss, see below) | P5; R4, L2 |
| Top channels | 12 um at most | 11.66 (west), 10.8 (south), 8.1 (north), 4.32 (between slices) | P5, L2 |
| Outline | about 7:1 | 8.61:1 (1,497.7 x 173.9 um) | P5, 9e92162 |
| SLVT share | 35% at most | slice 1.1%, top 9.0%, block 2.1% of cell area | R4, L2 |
| Scan chains | none over 1,000 flops, within 2% of the mean | 72 chains of 961 to 963 flops, shifted at 100 MHz through the final netlists | L2; G3 |
| Static IR drop | 3% at 1.25 times the workload's power (slice share 0.4%) | slice 0.30%; top 1.16% on VDD and 1.08% on VSS at the bump points | R4; T3 |
| Routing | slice M2 to M6, top to M7, power on M8 and M9, no router violation | both levels routed with zero router violations; drc passes at both levels (the top's on 540 of its 2,700 windows) | R4; T3 |

## What is open

- The top is not signed off. The whole sign-off run on T3 (2 hours 13 minutes) passed
  28 checks and failed only on `slack`, whose every item passed: the pending row of T1's
  setup miss was still in the list, and sign-off fails a pending row under which nothing
  fails. The row is removed.
- Flat skew over the block is 204.4 ps at SS against 100 ps on T3's clock tree (run L2).
  The top balanced its registers to a slice latency that left the slice's wires out
  (187.4 against 276.1 ps), so they came about 100 ps ahead of the slices' registers. The
  script is mended (commit 63c6b43). The top built with it, run T4, reads 106.0 ps at SS
  (73.1 at TT and 62.8 at FF pass; run L3), from a scan lockup latch in the north strip,
  whose taps came 23.5 to 46.2 ps ahead of the slices' registers once routed; its timing
  passes in sign-off (setup +4.7 ps, hold +12.1 ps). T4's whole sign-off run passed 22
  checks (slack, ir at 1.15%, lvs, routing, gatesim and mutants among them) and was
  stopped in its drc (293 of 540 windows), with clocks, sdc, constrained and exceptions
  still running, when this pass ended; it is no sign-off, and T3 stays the top's layout
  of record.
- A slice macro is clocked 61.9 ps ahead of a register that feeds it at SS, against 60 ps
  (run R4, in every slice); the macro clock buffers aim at 0 to 50 ps on estimated wires.
- The final slice utilization is 56.6% against 53% (run R4); hold buffers, the tree and
  the ECO's 555 hold buffers add about three points to the 53.8% of placement.
- The outline is 8.61:1 against about 7:1. The plan's rule chose five stages from the
  first synthesis (run S1), which widens every slice while the height stays fixed by the
  neighbours. Five stages also make the result vector 80 bits and the macro count 80,
  against the 64 bits and 64 macros of the specification's estimate.
- The configuration decoder is placed beside slice 0 in the south strip, not in the west
  column that the plan gives it: with its registers in the column, 1,037 nets had to cross
  the edge of the column's lowest 49 um against 918 tracks (run T2). The TAP, the BIST
  scheduler, the west reset synchronizer and the scan port buffers are in the column.
- Two slice mutants that turn a macro enable on with no read needed survive; no port
  shows them (run record V2). A third, at the reset synchronizer's test-mode inverter, is
  equivalent.
- The place-and-route timer launches an input port's late path at the reference
  register's early clock arrival, sign-off at its late one. The top's ECO stage grows its
  late input budgets by the reference register's whole early-to-late gap (commit 15e99e5),
  which over-reaches where sign-off credits the clock path that the two share: T4's flow
  read -56.3 ps in those terms and sign-off +4.7 ps. The earlier repairs do not correct.

## RTL freeze

The RTL is frozen at commit ecf7741. From here on an RTL change needs a reason from a
report, a review finding or a failing test, named in its commit (runs/index.rst).

## Using the repository

`make test` runs what CI runs: the reference model's self-test, sign-off's design,
bench, coverage and mutant checks at both levels, the slice flow through placement with its stage
checks and the equivalence of its netlist to the RTL, `signoff run --early` at both
levels, and the floorplan and scan target check. `make slice-place`, `make top-place` and
the other stage targets are in `flow/flow.mk`; each stage keeps its database under
`build/` and reruns only when the content of its inputs changes. `make signoff` builds
both levels to GDS with the slice's views, runs sign-off on the slice and then on the top,
then the project's own layout checks (`flow/checks.mk`) and the gate-level scan and BIST
runs on the final netlists (`make gatesim`); `SIGNOFF_FLAGS=--record` records the figures.

The project needs the installed sign-off command `signoff`, whose SIGNOFF PASS alone
signs a level off, OpenROAD-flow-scripts with the ASAP7 platform, Verilator and Python 3.
The synthesis, place-and-route, simulation and equivalence tools, and the steps each one
runs, are described in [tools/README.rst](tools/README.rst).

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/`, `model/`, `tests/` | testbench, reference model, generated cases, faulty-macro run |
| `constraints/` | SDC of each level, by mode |
| `flow/`, `tools/` | floorplan generator, layout scripts, tool layer |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
