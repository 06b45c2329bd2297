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
action stage abut (run P7).

Release 1.2 is release 1.1 with one engineering change (ECO 1): each SRAM wrapper reads a
bypass word of its macro's own inputs in scan test, so that a scan capture reads no
unknown bit and the CRC, row and data logic in front of the 80 macros is observed. The
RTL stays frozen at commit ecf7741, and make still rebuilds release 1.1's layouts byte for
byte; the change is a patch in `eco/` that make applies to a copy, and a scripted stage
on release 1.1's routed slice (run R7) copies the changed fan-in cones into it with every
start cell held in place (run K5). The block is release 1.1's top layout (run T8) with the
changed slice in its eight places (run T9). Both ECO levels end in SIGNOFF PASS in their
whole runs (K5 29 checks, T9 30) and in their release runs (30 and 31 checks); the locked
scan bench now captures no unknown bit at either level (run G7), where release
1.1 read 192 and 1,408, and the project's own checks pass every item (run L7).

Release 1.2.1 changes no layout. `make signoff` schedules its runs by the machine's memory
and cores, and from a clean clone of commit 78fd166, alone on the machine, it passed in
full in 3 h 23 min (run M4): every level rebuilt byte for byte, SIGNOFF PASS at all four
levels, the own checks and the gate-level runs passing, with at most 30.0 GiB (64%) of the
machine's memory in use. The bench of the ECO levels checks
read-backs under the bypass, each paired with its own command (run V6). The flow's timer
was set beside sign-off on port paths, and `FLE_PORT_REFERENCE=signoff` gives new runs
sign-off's port reference (run X1). Run F1 names the sinks that bound the flat skew.

Release 1.2.2 changes no layout either. The scan shift is simulated through both levels'
final netlists with the delays of sign-off's parasitics at SS and FF, and `make signoff`
runs it (run G8). The configuration window of the interface now covers every packet, as
measured on the RTL and held against core resets (runs W1 and W2). From a clean clone of
commit f3b1429, `make signoff` rebuilt every level byte for byte, signed off all four
levels in release runs and passed both releases' own checks, the gate-level runs and the
timed shift runs, in 4 h 39 min beside other work (run M5).

Release 1.2.2 is described in [doc/release_1.2.2.rst](doc/release_1.2.2.rst), release
1.2.1 in [doc/release_1.2.1.rst](doc/release_1.2.1.rst), release 1.2
in [doc/release_1.2.rst](doc/release_1.2.rst), release 1.1 in
[doc/release_1.1.rst](doc/release_1.1.rst), release 1.0.1 in
[doc/release_1.0.1.rst](doc/release_1.0.1.rst), release 1.0 in
[doc/release_1.0.rst](doc/release_1.0.rst).

## Targets and measured results

Figures are release 1.2's, K5 for the slice and T9 for the block, with release 1.1's (R7,
T8) where they moved. Each names its run (records in [runs/](runs/index.rst)); the ECO
stage is that of commit d0cca75 on release 1.1's flow (commit 485e9b6). Figures are
sign-off's unless marked as the project's own checks' (L7). Power and IR figures rest on
the macros' abstract views and on the power taken for each macro (3 mW for the 256x128,
the Liberty view's 2.85 mW for the 256x64), so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1,000 lookups per 1,000 cycles a slice | 1,000 | sign-off bench of K5 and T9 |
| Latency | 21 cycles at most | 20 | sign-off bench of K5 and T9 |
| Scan capture | no unknown bit on the final netlists (release 1.2) | 0 unknown bits in the locked scan bench's capture, slice (7,683 flops) and block (69,255); release 1.1: 192 and 1,408 | G7 |
| Read-data bypass | captured read-data bits equal the bypass words | 11,840 bits in 18 loads, 0 differ, 0 unknown; on release 1.1 4,751 differ, 1,216 unknown | G7 |
| BIST through the TAP | under 50,000 cycles, passing on every macro | 7,090 cycles to done on the final netlists, all 80 macros pass; a planted fault sets its own fail bit only | G7 |
| Cells | about 213,000 | 193,604 synthesized at five stages; 289,201 in the final layout (42,329 in the top, 30,859 in each slice) with tree, hold, repair and ECO cells; release 1.1: 272,953 | S1; T9, K5 |
| ECO 1 cells | from the patch: 1,723 to 2,380 added a slice, none moved or removed | 2,031 added a slice (1,081 copied, 642 tap buffers, 239 hold cells, 69 repair buffers), 350 in SLVT in place, none moved or removed; the top's cells unchanged | K5, T9 |
| Hold cells | at most 42,000 in the block | 39,451 (13,531 in the top, 3,240 in each slice); release 1.1: 37,539 | L7 |
| Core clock, slice | 1.0 GHz in func, capture and mbist | setup +60.8 ps in func and mbist, +45.2 in capture at SS (release 1.1: +67.4) | K5 |
| Core clock, top | 1.0 GHz in func, capture, mbist and tap | setup +49.5 ps at SS (release 1.1: +50.6) | T9 |
| Scan shift | 100 MHz | slice +330.9 ps at SS (release 1.1: +354.5), top +426.9 ps (+427.3) | K5; T9 |
| Hold | met at every corner | slice +12.4 ps, top +12.6 ps at FF | K5; T9 |
| Skew in the core domain | 100 ps, measured flat | 88.9 ps flat over the block at SS, 65.1 at TT, 54.7 at FF (release 1.1: 83.8, 63.1, 53.5); slice alone 61.8 ps at SS; 11.1 ps left at SS, bounded by `clkbuf_leaf_103_clk` of slices 0 and 1 | L7; F1 |
| Macro clock lead | at most 60 ps | 42.3 ps at SS, 31.3 at TT, 25.5 at FF, flat (release 1.1: 40.8, 30.2, 25.0) | L7 |
| Power | reported with its change | 396.98 mW at TT over the workload's window (release 1.1: 392.46), each slice 47.13 mW (46.56) (estimates) | T9; K5 |
| Clock insertion delay | handed over | slice 256.8 ps at SS (254.9), top unchanged: 808.9 ps at SS, 623.6 at TT, 519.1 at FF (mean at the port registers) | hand-off of K5 and T9 |
| Slice utilization | 53% at the floorplan | 52.8% of the core in rows at the floorplan, 55.6% after the ECO | P7; L7 |
| Outline | about 7:1 | 7.01:1 (1,349.136 x 192.510 um); die areas 28,274.8 and 259,722.2 um2 against goals of 28,400 and 261,000; rows 0.54 um inside the south and north edges | P7, T9 |
| Top channels | 12 um at most | 11.66 (west), 10.8 (south), 8.1 (north), 4.32 (between slices) | P7, L7 |
| SLVT share | 35% at most | slice 2.0%, top 4.3%, block 2.3% of cell area (release 1.1: 0.8%, 4.3%, 1.2%) | L7 |
| Scan chains | none over 1,000 flops, within 2% of the mean | 72 chains of 961 to 963 flops | L7 |
| Scan shift simulation | a shift through every chain at 100 MHz on the final netlists | every chain of both levels shifted and captured once at 100 MHz with sign-off's delays at SS and FF, 0 bits wrong or unknown, no timing check violated, in the timed scan bench; the locked bench passes at FF and in the slice, and at SS reads 2,201 unknown bits in the block's capture (see What is open) | G8 |
| Static IR drop | 3% at 1.25 times the workload's power (slice share 0.4%) | slice 0.27%; top 0.93% on VDD and 0.86% on VSS at the bump points (release 1.1: 0.92% and 0.85%) (estimates) | K5; T9 |
| Routing | slice M2 to M6, top to M7, power on M8 and M9, no router violation | both levels routed with zero router violations; drc passes at both levels | K5; T9 |

## What is open

signoff/pending lists the open items of the project's own checks and runs, each keyed
`own:` so that sign-off reads none of them.

- The locked scan bench drives `scan_en` and `scan_in` and strobes `scan_out` at one
  time, 7.5 ns after each rising edge, 3 ns later than the shift mode's input budget. With
  sign-off's delays at SS, `scan_en` reaches slice 7's far flops about 3.27 ns after the
  port, inside their setup window at the capture edge, so the block's timed run of the
  locked bench reads 2,201 unknown captured bits, although every shifted bit is right
  (`make gatesim-timed-locked`, run G8, `own:gatesim_timed:locked_bench_inputs`). The
  locked bench stays as it is; the timed scan bench, which drives at 2 ns, passes at both
  levels and corners, and `make signoff` runs it.
- The gate-level BIST runs, the bypass check and the at-speed capture still run without
  delays, and the SDF files leave out the constraints' derates and clock uncertainty, so
  the shift's margins are those of static timing (run G8).

- The locked bench's read-back check pairs a read-back with its command by counting the
  lookups taken and delivered before it, and a core reset drops lookups in flight. After
  the core resets of `test=resets`, slice 0 stays 43 lookups short, so a read-back added
  late in that run fails although its word is right ("read-back 817a overtook 43 lookups
  taken before its packet", run V6). The locked bench stays as it is. Release 1.2's bench
  checks read-backs under the bypass by tag instead (45 in `test=resets`, run V6).
- Sign-off's frozen check takes no start equal to the final layout, and the block's final
  DEF in release 1.2 is T8's byte for byte, so the block's `[frozen]` starts from T8's
  final netlist (ports, netlist, clock tree, logic); the project's own check holds the DEF
  to T8's (L7).
- Release 1.1's own gate-level scan runs (`make gatesim`) still read unknown bits in the
  capture (192 and 1,408, run G6), since release 1.1 has no bypass; `make signoff` runs
  the gate-level checks on release 1.2's netlists.
- Release 1.1's hold-cell work, item 3 (registers joined by a direct path sharing a leaf):
  run H11 (flow/fle_slice/leaf_share.tcl, off) kept 2,873 hold cells a slice at global
  routing against 3,001, and was not routed or carried into a release; of its 210
  candidates 160 hang below another clock gate.
- Item 4 (the top's key inputs): analysed in run H8, not changed. With the port budgets
  as they are, a far slice's key skid registers take the clock up to 76 ps after the
  budgets' reference at FF, and the delay cells already give each such bit its delay.
- As the released stages run it, the flow's timer reads the port paths of release 1.2 up
  to 81.6 ps worse than sign-off at the top and 42.9 ps in the slice (setup at SS), and up
  to 6.2 ps better: it times an output against the early arrival of its reference
  register with a reconvergence credit, where sign-off takes the late arrival, and it
  picks one register for both corners (run X1, at `res_valid[3]` -4.7 against +92.2 ps).
  With `FLE_PORT_REFERENCE=signoff`, a setting for new runs, the flow's reports and ECO
  stages take sign-off's reference. On sign-off's wires the two then agree within 1.5 ps
  on every port path but those through a reset synchronizer's bypass gate, where their
  delay calculation differs by up to 10.5 ps (`own:port_timing:reset_bypass`). On the
  flow's own extraction, which the ECO stages use, port paths read from 10.2 ps worse to
  7.1 ps better in the slice and from 17.2 ps worse to 33.2 ps better at the top, the top's
  long `scan_out` paths (187 ps of slack and more) the most. The top's ECO keeps 10 ps of
  setup in hand, which covers its binding outputs (`res_valid`, up to 11 ps), and the
  slice's ECO 1 keeps 25 ps, set for its register paths in capture, which X1 does not
  measure. The top's ECO stage still grows its late input delays for a timer that
  launched inputs at the reference's early arrival (run T5); in X1's report sessions the
  timer launched them at the late one, and no ECO session measured what that costs.
- One slice mutant survives, at the reset synchronizer's test-mode inverter; it is
  equivalent (run V2). The two mutants that enabled a macro with no access needed are
  caught by the bench's access count (run V3).
- Five stages make the result vector 80 bits and the macro count 80, against the
  specification's estimate of 64 bits and 64 macros (run S1); the interface and the
  pin orders give 80.
- The LEF abstracts carry no antenna values, since ASAP7 has no antenna rules (runs H1 to
  H3).

## Hand-off

`make handoff` writes, for the slice and the top, into `build/handoff/LEVEL/`, and `make
handoff-eco1` writes release 1.2's into `build/handoff_eco1/LEVEL/`: the GDS,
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
report, a review finding or a failing test, named in its commit (runs/index.rst). No file
under `rtl/` changed since; release 1.2's change is the patch `eco/rtl.patch`, applied to a
copy by `make eco1-source`.

## Using the repository

`make test` runs what CI runs: the reference model's self-test, sign-off's design,
bench, coverage and mutant checks at release 1.1's levels, its lock, design and bench
checks at release 1.2's, the slice flow through placement with its stage checks and the
equivalence of its netlist to the RTL, `signoff run --early` at both levels, and the
floorplan and scan target check. `make slice-place`, `make top-place` and the other stage
targets are in `flow/flow.mk`, the ECO's in `flow/eco1/`; each stage keeps its database
under `build/` and reruns only when the content of its inputs changes. `make signoff`
builds every level to GDS, ECO 1 included, writes the hand-off views of both releases,
runs sign-off on the four levels, the project's own layout checks of both releases
(`flow/checks.mk`), the gate-level runs on release 1.2's final netlists (`make
gatesim-eco1`) and the timed shift runs with the delays of sign-off's parasitics (`make
timed-shift`, `flow/sdf.mk`); `SIGNOFF_FLAGS=--record` records the figures, and `SIGNOFF_FLAGS=--release`
makes each level's run a release run, which compares its figures with runs/signoff.csv.
It schedules the sign-off runs, own checks and gate-level runs itself (`flow/signoff.mk`):
each starts only when its measured peak fits within 85% of the machine's memory beside
the runs already started, and `build/memory/runs.jsonl` records each run's peak. A block's
sign-off run takes up to 24 GiB, so it needs a machine of at least 29 GiB, and on this
one (47 GiB, 15 cores) it takes 31 GiB of disk and 3 h 23 min (run M4: 16 minutes
to build, 22 for the two slices side by side, 65 to 66 for each block in turn, and 34 for
release 1.1's own checks after its block). `make port-timing` sets the flow's timer beside sign-off on port paths (run
X1), and `make skew-sinks` dumps the core clock's arrival at every sink of both releases
(run F1). `make pictures` draws the layout pictures.

The project needs the installed sign-off command `signoff`, whose SIGNOFF PASS alone
signs a level off, OpenROAD-flow-scripts with the ASAP7 platform, Verilator, ImageMagick
for the pictures and Python 3. The synthesis, place-and-route, simulation and equivalence
tools, and the steps each one runs, are described in [tools/README.rst](tools/README.rst).

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/`, `model/`, `tests/` | testbench, reference model, generated cases, faulty-macro run, gate-level bypass check |
| `eco/` | the patches of release 1.2's change (RTL and bench), applied to a copy |
| `constraints/` | SDC of each level, by mode |
| `flow/`, `tools/` | floorplan generator, layout and hand-off scripts, tool layer |
| `scripts/` | the project's own checks (targets, layout, chains, pin orders) |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, release notes |
| `runs/` | run table and records |
