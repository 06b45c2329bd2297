# Pakse-FLE

Pakse-FLE is the filter lookup engine of a 32-port 400GbE packet broker, in ASAP7 at a
1.0 GHz core clock. The block `fle` holds eight identical slices `fle_slice`, one for each
port, in one row, with a thin top of key and result retiming, a configuration decoder, an
IEEE 1149.1 TAP and a memory BIST scheduler. Each slice takes one 256-bit header a cycle
and looks it up through five cascade stages, each with an exact-match table and a range
table in two SRAM macros. The slice is the hardened partition, placed eight times.

![Placed top, run P5](doc/images/fle_placed.png)

The design is not signed off. Both levels are placed within timing. The slice has also
been routed to GDS and through a first whole sign-off run (run R1), which failed on IR
drop, one DRC rule and port register skew; those stand in `signoff/pending`.

## Targets and measured results

Figures name their run (records in [runs/](runs/index.rst)) and the commit it ran from.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 1,000 lookups per 1,000 cycles a slice | 1,000 | bench `test=workload`, V1, e036358 |
| Latency | 21 cycles at most | 20 | bench `test=workload`, V1, e036358 |
| BIST through the TAP | under 50,000 cycles, passing on every macro | 5,177 cycles, 80 macros pass | bench `test=bist`, V1, e036358 |
| Cells | about 213,000 | 193,604 synthesized at five stages | S1, f72df50 |
| Core clock | 1.0 GHz in func, capture, mbist and tap | placed worst slack: slice +46.5 ps, top +63.9 ps | P5, 9e92162 |
| Scan shift | 100 MHz | placed: slice +413.2 ps, top +323.5 ps | P5, 9e92162 |
| Hold at FF | closed | slice routed: +6.9 ps func, +0.6 ps shift; top: no clock tree yet | R1, f6bb30a |
| Skew in the core domain | 100 ps | slice 93.5 ps; top and flat: not yet built | R1, f6bb30a |
| Slice utilization | 53% | 53.8% placed | P5, 9e92162 |
| Top channels | 12 um at most | 11.66 (west), 10.8 (south), 8.1 (north), 4.32 (between slices) | P5, 9e92162 |
| Outline | about 7:1 | 8.61:1 (1,497.7 x 173.9 um) | P5, 9e92162 |
| SLVT share | 35% at most | slice 1.5%, top 3.0% | P5, 9e92162 |
| Scan chains | none over 1,000 flops, within 2% of the mean | 72 chains of 961 to 963 | P5, 9e92162 |
| Static IR drop | 3% at 1.25 times the workload's power (slice share 0.4%) | slice 2.77% at the workload's power, over its share; top not yet run | R1, f6bb30a |
| Routing layers | slice M2 to M6, top to M7, power M8 and M9 | slice routed on M2 to M6, no router violation; top not yet routed | R1, f6bb30a |

## What is open

- Timing holds at placement with ideal clocks (run P5); hold is not yet repaired and the
  shift repair does not yet run after the clock tree and global routing.
- The outline is 8.61:1 against about 7:1. The plan's rule chose five stages from the
  first synthesis (run S1), which widens every slice while the height stays fixed by the
  neighbours. Five stages also make the result vector 80 bits and the macro count 80,
  against the 64 bits and 64 macros of the specification's estimate.
- The slice's first sign-off (run R1) fails ir (2.77% against 0.4%), drc (53 markers of
  V1.S.3) and clocks (port register skew 74.3 ps against 50 ps at SS). Its gate-level
  runs pass since the bench's fix (run G1).
- The top's clock tree, routing and sign-off, flat timing, the scan shift and BIST
  simulations on the final netlists, and the top's IR drop run are not yet done.
- Mutant survivors of the bench, with the reason each stays, are in run record V1.

## Using the repository

`make test` runs what CI runs: the reference model's self-test, sign-off's design,
bench and mutant checks at both levels, the slice flow through placement with its stage
checks and the equivalence of its netlist to the RTL, `signoff run --early` at both
levels, and the floorplan and scan target check. `make slice-place`, `make top-place` and
the other stage targets are in `flow/flow.mk`; each stage keeps its database under
`build/` and reruns only when the content of its inputs changes.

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
