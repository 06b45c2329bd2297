# Pakse-FLE

Pakse-FLE is the filter lookup engine of a 32-port 400GbE packet broker, in ASAP7 at a
1.0 GHz core clock. The block `fle` holds eight identical slices `fle_slice`, one for each
port, in one row, with a thin top of key and result retiming, a configuration decoder, an
IEEE 1149.1 TAP and a memory BIST scheduler. Each slice takes one 256-bit header a cycle
and looks it up through five cascade stages, each with an exact-match table and a range
table in two SRAM macros. The slice is the hardened partition, placed eight times.

![Block plan of run T8: eight slices with their macros, the top's cells in the strips and the west column](doc/images/fle_floorplan.png)

The block is 1,349.1 x 192.5 um (7.01:1), each slice 162.9 x 173.6 um with its ten macros
in mirrored pairs of columns, and at both levels the rows start 0.54 um inside the south
and north die edges, so that nothing is drawn past the edges where the parser and the
action stage abut (run P7). Release 1.1 is the slice of run R7 and the block of run T8 on
it, built from an empty build folder at commit 485e9b6 and equal byte for byte to the
layouts of runs H5 and H9. It halves release 1.0's hold cells: 37,539 in the block against
82,972 (8 x 3,001 in the slices and 13,531 in the top), with 272,953 cells in the final
layout against 316,611 and 392.5 mW at TT against 402.6 (estimates). Both levels' whole
sign-off runs end in SIGNOFF PASS (R7 28 checks, T8 29 checks), and so do their release
runs (slice 29 checks, block 30), every recorded figure equal to runs/signoff.csv. The
gate-level BIST runs pass on the final netlists; the gate-level scan runs shift every
chain, but the locked scan bench's capture reads unknown bits from the macros' read-data
registers (run G6), a listed miss; see What is open. The project's own layout checks pass
every item (run L6), the flat clock skew over the block among them: 83.8 ps at SS against
the 100 ps target, where release 1.0.1 read 102.6. Release 1.1 is described in
[doc/release_1.1.rst](doc/release_1.1.rst), release 1.0.1 in
[doc/release_1.0.1.rst](doc/release_1.0.1.rst), release 1.0 in
[doc/release_1.0.rst](doc/release_1.0.rst). The RTL is frozen at commit ecf7741; no RTL
changed since.

## Targets and measured results

Figures name their run (records in [runs/](runs/index.rst)) and the commit whose flow
built it. Figures are sign-off's unless marked as the flow's or the project's own
checks' (L6). Power and IR figures rest on the macros' abstract views and on the power
taken for each macro (3 mW for the 256x128, the Liberty view's 2.85 mW for the 256x64),
so they are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 1,000 lookups per 1,000 cycles a slice | 1,000 | sign-off bench of R7 and T8 |
| Latency | 21 cycles at most | 20 | sign-off bench of R7 and T8 |
| BIST through the TAP | under 50,000 cycles, passing on every macro | 7,090 cycles to done on the final netlists, all 80 macros pass; a planted fault sets its own fail bit only | G6 on T8's and R7's final netlists |
| Cells | about 213,000 | 193,604 synthesized at five stages; 272,953 in the final layout (42,329 in the top, 28,828 in each slice) with tree, hold and repair cells | S1; T8 and R7 |
| Hold cells (release 1.1) | at most 42,000 in the block, half of release 1.0's 82,972 | 37,539 (13,531 in the top, 3,001 in each slice) | own check L6 on T8 and R7 |
| Core clock, slice | 1.0 GHz in func, capture and mbist | setup +67.4 ps at SS | R7, 485e9b6 |
| Core clock, top | 1.0 GHz in func, capture, mbist and tap | setup +50.6 ps at SS in every mode | T8, 485e9b6 |
| Scan shift | 100 MHz | slice +354.5 ps, top +427.3 ps at SS | R7; T8 |
| Hold | met at every corner | slice +12.3 ps, top +12.6 ps at FF | R7; T8 |
| Skew in the core domain | 100 ps, measured flat | 83.8 ps flat over the block at SS, 63.1 at TT, 53.5 at FF (release 1.0.1: 102.6 at SS, over the target); slice alone 57.1 ps at SS | L6 on T8 and R7 |
| Macro clock lead | at most 60 ps | 40.8 ps at SS, 30.2 at TT, 25.0 at FF, flat (slice alone the same) | L6 on R7 and T8 |
| Power | not above release 1.0's (402.6 mW; a goal in sign-off's configurations) | 392.5 mW at TT over the workload's window, each slice 46.56 mW (estimates) | T8; R7 |
| Clock insertion delay | handed over | top 808.9 ps at SS, 623.6 at TT, 519.1 at FF (mean at the port registers); slice 254.9 ps at SS | hand-off of T8 and R7 |
| Slice utilization | 53% at the floorplan | 52.8% of the core in rows at the floorplan | P7; L6 on R7 |
| Outline | about 7:1 | 7.01:1 (1,349.136 x 192.510 um); die areas 28,274.8 and 259,722.2 um2 against goals of 28,400 and 261,000; rows 0.54 um inside the south and north edges | P7, T8 |
| Top channels | 12 um at most | 11.66 (west), 10.8 (south), 8.1 (north), 4.32 (between slices) | P7, L6 |
| SLVT share | 35% at most | slice 0.8%, top 4.3%, block 1.2% of cell area | L6 |
| Scan chains | none over 1,000 flops, within 2% of the mean | 72 chains of 961 to 963 flops, shifted at 100 MHz through the final netlists | L6; G6 |
| Static IR drop | 3% at 1.25 times the workload's power (slice share 0.4%) | slice 0.29%; top 0.92% on VDD and 0.85% on VSS at the bump points (estimates) | R7; T8 |
| Routing | slice M2 to M6, top to M7, power on M8 and M9, no router violation | both levels routed with zero router violations; drc passes at both levels (the top's on the 540 of its windows that sign-off draws) | R7; T8 |

## What is open

signoff/pending lists the open items of the project's own checks and runs, each keyed
`own:` so that sign-off reads none of them.

- The gate-level scan capture: on release 1.1's chain order the locked scan bench reads
  192 captured bits as unknown in the slice's run and 1,408 in the block's (run G6), first
  in the macros' read-data registers, whose read data the macro model leaves unknown until
  a written word is read; no scan pattern writes the macros. A probe beside the bench
  (`make gatesim-probe-fill`), which loads ones instead of zeros before the capture,
  reads none on release 1.1's slice and 320 on release 1.0.1's, so the unknown capture is
  in both releases and follows the loaded bits. The chains and the bench stay as they are;
  `make gatesim`, and so `make signoff`, fail on it.
- Release 1.1's hold-cell work, item 3 (registers joined by a direct path sharing a leaf):
  run H11 (flow/fle_slice/leaf_share.tcl, off) kept 2,873 hold cells a slice at global
  routing against 3,001, and was not routed or carried into the release; of its 210
  candidates 160 hang below another clock gate.
- Item 4 (the top's key inputs): analysed in run H8, not changed. With the port budgets
  as they are, a far slice's key skid registers take the clock up to 76 ps after the
  budgets' reference at FF, and the delay cells already give each such bit its delay.
- The flow's timer and sign-off disagree on the top's port paths by several picoseconds
  either way (release 1.0.1's T5 and T7), so the top's ECO keeps 10 ps of setup in hand by
  its own timer; at T8 the flow reads -4.7 ps on an output path where sign-off's worst is
  +50.6 ps.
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
