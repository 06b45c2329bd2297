# Pakse-FLE

Pakse-FLE is the filter lookup engine of a 32-port 400GbE packet broker, in ASAP7 at a
1.0 GHz core clock. The block `fle` holds eight identical slices `fle_slice`, one for each
port, in one row, with a thin top of key and result retiming, a configuration decoder, an
IEEE 1149.1 TAP and a memory BIST scheduler. Each slice takes one 256-bit header a cycle
and looks it up through five cascade stages, each with an exact-match table and a range
table in two SRAM macros. The slice is the hardened partition, placed eight times.

![Block plan of run T7: eight slices with their macros, the top's cells in the strips and the west column](doc/images/fle_floorplan.png)

The block is 1,349.1 x 192.5 um (7.01:1), each slice 162.9 x 173.6 um with its ten
macros in mirrored pairs of columns, and at both levels the rows start 0.54 um inside the
south and north die edges, so that nothing is drawn past the edges where the parser and
the action stage abut (run P7). Release 1.0.1 is the slice of run R6 and the block of run
T7 on it. Both levels' whole sign-off runs end in SIGNOFF PASS (R6 28 checks, T7
29 checks), and `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit
8ee9bee rebuilt both final DEFs byte for byte and ended in SIGNOFF PASS at both levels'
release runs (slice 29 checks, block 30, every recorded figure equal to runs/signoff.csv),
3 hours 12 minutes after it began beside other runs. The gate-level scan and BIST runs pass
on the final netlists (run G5). The project's own layout checks fail one item: the flat
clock skew over the whole block is 102.6 ps at SS against the 100 ps target (run L5); see
What is open. Release 1.0.1 is
described in [doc/release_1.0.1.rst](doc/release_1.0.1.rst), release 1.0 in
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
| Throughput | 1,000 lookups per 1,000 cycles a slice | 1,000 | sign-off bench of R6 and T7 |
| Latency | 21 cycles at most | 20 | sign-off bench of R6 and T7 |
| BIST through the TAP | under 50,000 cycles, passing on every macro | 7,090 cycles to done on the final netlists, all 80 macros pass; a planted fault sets its own fail bit only | G5 on T7's and R6's final netlists |
| Cells | about 213,000 | 193,604 synthesized at five stages; 310,261 in the final layout (44,525 in the top, 33,217 in each slice) in the final layout with tree, hold and repair cells | S1; T7 and R6 |
| Core clock, slice | 1.0 GHz in func, capture and mbist | setup +45.4 ps at SS | R6, 8bb8252 |
| Core clock, top | 1.0 GHz in func, capture, mbist and tap | setup +3.5 ps at SS in every mode | T7, 54f591f |
| Scan shift | 100 MHz | slice +515.1 ps, top +363.8 ps at SS | R6; T7 |
| Hold | met at every corner | slice +10.7 ps, top +13.0 ps at FF | R6; T7 |
| Skew in the core domain | 100 ps, measured flat | 102.6 ps flat over the block at SS, over the target; 79.5 at TT, 68.5 at FF; slice alone 56.9 ps at SS | L5 on T7 and R6 |
| Macro clock lead | at most 60 ps | 39.9 ps at SS, 29.9 at TT, 24.7 at FF, flat (slice alone the same) | L5 on R6 and T7 |
| Power | none given | 400.0 mW at TT over the workload's window, each slice 47.42 mW (estimates) | T7; R6 |
| Clock insertion delay | handed over | top 814.5 ps at SS, 629.0 at TT, 524.1 at FF (mean at the port registers); slice 255.6 ps at SS | H3 on T7 and R6 |
| Slice utilization | 53% at the floorplan | 52.8% of the core in rows at the floorplan | P7; L5 on R6 |
| Outline | about 7:1 | 7.01:1 (1,349.136 x 192.510 um); die areas 28,274.8 and 259,722.2 um2 against goals of 28,400 and 261,000; rows 0.54 um inside the south and north edges, no layer past any edge | P7, T7, H3 |
| Top channels | 12 um at most | 11.66 (west), 10.8 (south), 8.1 (north), 4.32 (between slices) | P7, L5 |
| SLVT share | 35% at most | slice 0.5%, top 4.4%, block 0.9% of cell area | L5 |
| Scan chains | none over 1,000 flops, within 2% of the mean | 72 chains of 961 to 963 flops, shifted at 100 MHz through the final netlists | L5; G5 |
| Static IR drop | 3% at 1.25 times the workload's power (slice share 0.4%) | slice 0.29%; top 0.96% on VDD and 0.86% on VSS at the bump points (estimates) | R6; T7 |
| Routing | slice M2 to M6, top to M7, power on M8 and M9, no router violation | both levels routed with zero router violations; drc passes at both levels (the top's on the 540 of its windows that sign-off draws) | R6; T7 |

## What is open

- The flat clock skew over the whole block is 102.6 ps at SS, over the specification's
  100 ps (run L5 on R6 and T7; 77.1 ps in release 1.0's L4): slice 7's earliest register
  at 825.2 ps against slice 0's latest at 927.8 ps. TT (79.5 ps) and FF (68.5 ps) pass.
  Sign-off, which judges each level's own skew, passes. The cause was not traced in this
  pass; the branch offsets of the top's tree against R6's earlier insertion delay (255.6
  ps at SS against R5's 271.1) are the first place to look.
- The top meets setup by 3.5 ps at SS (T7), on key_valid[4] into slice 4's key skid
  register, where the hold repair put two HB4 delay cells. The flow's ECO and sign-off
  disagree on the top's key input paths by several picoseconds either way (T5: the flow
  read 21 ps less than sign-off; T7: +0.8 ps where sign-off read -5.0 ps), so the top's
  ECO keeps 10 ps of setup in hand by its own timer, and stopped at +2.1 ps there
  (runs/release_1_0_1.rst).
- Hold cells: 74,310 in the block of release 1.0.1 (8 x 7,353 in the slices, 15,486 in
  the top). Release 1.1 aims at 42,000 at most, and the own checks' ``hold_cells/block``
  item judges it, so at this commit ``make own-checks`` and ``make signoff`` fail it as
  well as the flat skew. Runs H1 to H9 (runs/hold_cells_h1_h9.rst) reach 37,539 with two
  slice changes, the chains stitched again along the clock tree's leaves and the kit's
  delay cells for hold, which the flow holds off in flow/fle_slice/hold.mk: with the leaf
  stitch the locked scan bench's capture reads unknown bits from the macros' read-data
  registers, and the candidate top's whole sign-off run has no verdict. Sink clustering
  and the top's key inputs were not attempted. Release 1.1 is not made.
- One slice mutant survives, at the reset synchronizer's test-mode inverter; it is
  equivalent (run V2). The two mutants that enabled a macro with no access needed are
  caught by the bench's access count (run V3).
- Five stages make the result vector 80 bits and the macro count 80, against the
  specification's estimate of 64 bits and 64 macros (run S1); the interface and the
  pin orders give 80.
- The LEF abstracts carry no antenna values, since ASAP7 has no antenna rules (runs H1 to
  H3).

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
`SIGNOFF_FLAGS=--record` records the figures, and `SIGNOFF_FLAGS=--release` makes each
level's run a release run, which compares its figures with runs/signoff.csv. `make pictures` draws the layout pictures.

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
