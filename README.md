# Pakse-FLE

Pakse-FLE is the filter lookup engine of a 32-port 400GbE packet broker, in ASAP7 at a
1.0 GHz core clock. The block `fle` holds eight identical slices `fle_slice`, one for each
port, in one row, with a thin top of key and result retiming, a configuration decoder, an
IEEE 1149.1 TAP and a memory BIST scheduler. Each slice takes one 256-bit header a cycle
and looks it up through five cascade stages, each with an exact-match table and a range
table in two SRAM macros. The slice is the hardened partition, placed eight times.

![Routed top, run T1](doc/images/fle_routed.png)

The slice is signed off: its whole sign-off run on the routed layout of run R3 ends in
SIGNOFF PASS. The top is routed to GDS with the eight slices in it (run T1), and its first
whole sign-off run lists what is still open in `signoff/pending`. The RTL is frozen at
commit ecf7741 (see below).

## Targets and measured results

Figures name their run (records in [runs/](runs/index.rst)) and the commit it ran from.
Slice figures are sign-off's unless marked as the flow's.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 1,000 lookups per 1,000 cycles a slice | 1,000 | bench `test=workload`, V2, b8778d9 |
| Latency | 21 cycles at most | 20 | bench `test=workload`, V2, b8778d9 |
| BIST through the TAP | under 50,000 cycles, passing on every macro | RTL 5,177 cycles; final netlists 7,090 cycles to done, 80 macros pass | V2, b8778d9; G2, 75f1339 |
| Cells | about 213,000 | 193,604 synthesized at five stages | S1, f72df50 |
| Core clock, slice | 1.0 GHz in func, capture and mbist | setup +88.6 ps at SS | R3, 937a713 |
| Core clock, top | 1.0 GHz in func, capture, mbist and tap | setup -83.7 ps at SS into the key skid clock gates (miss, see below) | T1, 75f1339 |
| Scan shift | 100 MHz | slice +474.1 ps; top +477.2 ps (flow) | R3, 937a713; T1, 75f1339 |
| Hold at FF | closed | slice +12.0 ps func, +5.3 ps shift; top passes in sign-off at every corner, +11.4 ps (flow) | R3, 937a713; T1, 75f1339 |
| Skew in the core domain | 100 ps, measured flat | slice 64.0 ps (registers), 80.9 ps with the macros; flat over the block not yet run on T1 | R3, L1 |
| Macro clock lead | at most 60 ps | slice 58.4 ps at SS | R3, L1 |
| Clock insertion delay | handed over | slice 306 ps at SS; top to the slice pins 578 to 603 ps and to the registers about 790 ps at SS (flow) | R3; T1, 75f1339 |
| Slice utilization | 53% | 53.8% placed, 56.7% routed (miss, see below) | P5; R3, L1 |
| Top channels | 12 um at most | 11.66 (west), 10.8 (south), 8.1 (north), 4.32 (between slices) | P5, 9e92162 |
| Outline | about 7:1 | 8.61:1 (1,497.7 x 173.9 um) | P5, 9e92162 |
| SLVT share | 35% at most | slice 1.7% of cell area; top 3.8% of cells (flow) | R3, L1; T1 |
| Scan chains | none over 1,000 flops, within 2% of the mean | 72 chains of 961 to 963, shifted at 100 MHz through the final netlists | T1, G2 |
| Static IR drop | 3% at 1.25 times the workload's power (slice share 0.4%) | slice 0.30% at the workload's power; top 8.42% on VDD and 2.79% on VSS at the bump points (miss) | R3; T1 |
| Routing | slice M2 to M6, top to M7, power on M8 and M9, no router violation | both levels routed, zero router violations; slice drc clean in sign-off | R3; T1 |

## What is open

The top's first whole sign-off run (T1) fails on the items below, each in
`signoff/pending` with its figure and cause. Nothing of the slice is open.

- Setup at SS misses by 83.7 ps on 259 endpoints, all from a slice's `key_ready` into the
  enable of the key skid clock gates beside it, whose clock pins sit about 170 ps ahead of
  the registers that they gate. The fix needs the gate's enable from a register of the top
  or the gate lower in the tree; an RTL change for it needs this report as its reason.
- Static IR drop at the top is 8.42% on VDD against 2.0%. The top's strips still have the
  slice's first grid (single M1 rails, M5 straps at 5.4 um), which R2 showed too weak
  under clock buffers.
- The lockup step after the top's clock tree puts a lockup latch behind the first stage of
  the BIST start synchronizer (`crossings`), and `scan_in[7]` and `scan_in[8]` reach
  slice 0 without a port buffer (`electrical`).
- The top's drc did not finish in this pass: its deck runs on 540 windows, about two
  hours at ten cores, and the run was stopped after 46. The top therefore has no complete
  sign-off report yet.
- The project's flat checks (timing across the hierarchy, flat skew, clock slew, channels,
  SLVT over the block) are not yet run on T1; a flat session of the top takes about
  11 minutes and the top's fifteen about 50. On a development layout of the same flow,
  built outside the project's build folder, flat skew over all registers of the block was
  206.6 ps at SS against 100 ps, between the top's skid registers and the slices'
  registers, and flat setup missed by 43.2 ps (run L1).
- The final slice utilization is 56.7% against 53% (run L1); hold buffers and the tree
  add about three points to the 53.8% of placement.
- The outline is 8.61:1 against about 7:1. The plan's rule chose five stages from the
  first synthesis (run S1), which widens every slice while the height stays fixed by the
  neighbours. Five stages also make the result vector 80 bits and the macro count 80,
  against the 64 bits and 64 macros of the specification's estimate.
- Two slice mutants that turn a macro enable on with no read needed survive; no port
  shows them (run record V2). A third, at the reset synchronizer's test-mode inverter, is
  equivalent.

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
