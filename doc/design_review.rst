Pakse-FLE design review
=======================

The plan was reviewed before design work by working concrete cases through it,
recomputing its budgets and keeping only faults that could be shown with a failing case.
The plan was then fixed, and the specification and the interface state the result. Each
fault below has its failing case, its severity, the fix or the reason for none, and the
test or run that covers it, with its state. Testbench runs are named by their ``test``
plusarg. Those marked as passing pass in sign-off's bench check at both levels at commit
b9431b0, as does the faulty-macro run outside the bench. Placement figures name their
run.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A burst of writes overflows slice 7's command queue behind the broadcast pipeline
     - serious
     - Two credits for each slice's queue, returned by ``cfg_applied``, and a two-entry
       decoder buffer
     - ``test=r1_burst``, passing
   * - R2
     - A BIST start meets lookups and commands in flight on a single-port macro
     - serious
     - The scheduler starts the controllers only when every slice's cascade is empty
     - ``test=r2_bist_traffic`` and ``test=bist_slices``, passing
   * - R3
     - Port widths do not follow ``STAGES``, which S1 set to 5
     - serious
     - Result vector of max(64, 16 x ``STAGES``) = 80 bits, 2 x ``STAGES`` = 10 fail bits
       a slice, FIFO depth from the credit loop
     - read-back of every row type at five stages in ``test=config``, the faulty-macro
       run (tests/run_faulty_macro.py) and ``test=bist_fault``, passing
   * - R4
     - A core reset makes a failing die read as passing, and a held start bit restarts
       an aborted run
     - serious
     - The fail map is kept across a core reset, and the start detector is armed only
       after it sees the start bit low
     - ``test=r4_reset`` and ``test=bist_fault``, passing
   * - R5
     - Far chains miss the ``scan_out`` budget through the slice's output latch
     - serious
     - Each chain leaves through top flops beside its slice
     - the shift simulation through every chain of the final netlists at 100 MHz, without
       delays (runs G2 and G3, ``make gatesim``) and with sign-off's delays at SS and FF in
       the timed scan bench (run G8, ``make timed-shift``), passing, and shift-mode timing
       at SS in sign-off, +294.2 ps in the slice (R4) and +389.1 ps at the top (T3)
   * - R6
     - The checkerboard bumps break the top's share of the IR drop
     - serious
     - Shares of 0.4% in the slice and 2.0% in the top, M8 and M9 straps sized from the
       first power figure
     - sign-off ir in the slice, 0.30% against its 0.4% share, passing (R4); at the top
       with the bump feed points, 1.16% on VDD and 1.08% on VSS against its 2.0% share,
       passing (T3), after T1's 8.42% led to wider M8 and M9 straps
   * - R7
     - The north band cannot hold the output FIFO
     - minor
     - The FIFO of 19 credits stands in the channel of stage 4, the last stage, and the
       result register alone in the north band
     - the placed density map of the slice, carried out in P5, with the FIFO in stage
       4's channel at 59.3% of its fence's rows
   * - R8
     - West-column flops break the 2% chain balance
     - minor
     - Top flops are dealt to the chains in west-to-east placement order
     - the chain definitions written after the top's clock tree and traced in the final
       netlists, 72 chains of 961 to 963 flops, passing (runs T1, G2, T2 and G3)

**R1.** Slices 1 to 7 run at full rate, so each gets an idle slot only when its waiting
command forces one. Software sends five writes back to back. With one broadcast register
for each slice, the first two commands fill slice 7's two-entry queue in cycles 8 and 9,
while the next three left the decoder in cycles 2 to 4, before any queue was full. They
are lost in slice 7, whose table then differs from slice 0's, and since reads run on
slice 0 alone, software never sees it. The test sends a write burst while slices 1 to 7
run at full rate, then lookups on every slice that hit the new rows, checked against the
model.

**R2.** A slice runs at full rate when the BIST start reaches it. Beats admitted up to two
cycles later reach stage 3's macros about 13 cycles on, while March C- writes every macro
from its first cycle. A stage then sees a lookup read and a BIST write in one cycle.
Either the lookup returns a BIST word marked valid, or a skipped write makes a good macro
fail. A command in flight collides in the same way. The test starts BIST with
``key_valid`` high on every slice and checks every result delivered before the run, and
the pass.

**R3.** If the first synthesis sets ``STAGES`` to 3, a 48-bit result vector cannot carry
a 64-bit read-back. At 5 the vector becomes 80 bits, against the specification's 64, and
a fixed 8-bit fail map leaves two of ten macros without a fail bit. Five stages are
chosen only with a stated interface change. This case now applies, because S1 set
``STAGES`` to 5. The result vector is 80 bits, each slice has 10 fail bits, and
``MBIST_STATUS`` holds 80 of them in 81 bits. ``test=config`` reads back every row type
at five stages. The faulty-macro run sticks one read-data bit of one macro and must find
that macro's fail bit set and no other, and ``test=bist_fault`` does the same with one
faulty macro in every slice.

**R4.** A run has ended with done high and a fail bit set. A core reset 10 ns before the
tck edge that captures ``MBIST_STATUS`` clears the fail map at once, while the
synchronized done still reads 1 for up to 40 ns, so a failing die reads as passing. A
start bit left high across a core reset looks like a new rising edge and restarts the
aborted run. The test applies a core reset in each tck phase around Capture-DR of
``MBIST_STATUS``, and a core reset in the middle of a run with the start bit held high.

**R5.** With each chain ending at the slice's output lockup latch, the latch opens at 5.0
ns of the 10 ns shift period, and ``scan_out`` must settle by 5.47 ns. From slice 7, about
1,060 um from the west edge in the plan's outline (about 1,310 um in P5's), repeated wire
at SS takes 0.36 to 0.66 ns, so slices 5 to 7 miss the port budget. A chain that leaves
from a rising-edge flop has most of the period in hand.

**R6.** VDD and VSS alternating on one 50 um grid give each rail one bump per 5,000 um2,
half the density of a lattice for each rail. That at least doubles the top's drop, from
about 1.3% to at least 2.6% at the expected power density, against the top's first share
of 1.9%. M8 and M9 carry only power, so their straps can be widened until the top holds
2.0%.

**R7.** About 20 entries of 81 bits, the depth first estimated, need about 680 um2 with
the read mux, while an 8 um band over stage 3 offers about 290 um2. At five stages the
credit loop gives 19 credits, 18 entries of 96 bits behind the result register (the
specification, section Output FIFO and credits), about 760 um2. That does not fit the
8.34 um north band over stage 4, 303 um2, but fits the 1,980 um2 of rows beside stage 4's
macros. P2 placed the FIFO under the result pins over stages 1 to 3. From P5 on, a fence
holds the FIFO in the west part of stage 4's channel and another the result register in
the north band's east end. P5 uses 59.3% of the FIFO fence's rows (the specification,
section Slice floorplan).

**R8.** With seven chains in each slice, putting W west-column flops on slice 0's chains
lifts them W/8 above the mean. The 2% of a mean of about 915 flops is 18, while the
decoder alone holds about 145 flops. At five stages the block has 72 chains, nine a
slice, with a mean of 962 flops and a 2% margin of 19. P5 stitched chains of 961 to 963
flops.

Checked and found sound: the latency (17 cycles at four stages, 20 at five), the
compare-to-key path (about 0.8 ns at SS with derates), the CRC-to-address path with the
macros clocked 60 ps early, macro hold at FF, the outline (7.0:1) and the slice
utilization (52.6%), tracks for the south pins and the buses, the BIST length
(5,120 cycles), the conversion from 3% to 2.4% IR drop, the TAP budgets, the bypass of the
reset synchronizers, and both resets together.

The outline and the utilization were checked for four stages. At five, the floorplan
plans a slice utilization of 52.9%, P5 places the slice at 53.8%, and the outline of P5 is
8.61:1, which misses the specification's "about 7:1". The specification, section Block
floorplan, gives the cause and lists it as open. The latency at five stages is 20 cycles,
as ``test=workload`` measures. The BIST length does not change, since every controller
tests its macros in parallel, and ``test=bist`` measures a run at 5,177 cycles.

Further cases
-------------

Four more faults were found by working cases through the plan after it was fixed. Each
changed the plan, and the interface and the specification state the result.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R9
     - A slice admits a lookup or a command after it reports idle, and it meets a BIST
       access
     - serious
     - An ``mbist_hold`` input stops admission, and idle is reported only while the hold
       is seen and the cascade is empty
     - ``test=r2_bist_traffic`` and ``test=bist_slices``, passing
   * - R10
     - A read-back starves under steady result back-pressure, and all configuration
       stops
     - serious
     - After 16 cycles at the head of the queue, a command stops lookup admission until
       it has its slot and, for a read, the next output credit
     - ``test=readback_starve``, passing
   * - R11
     - Port budgets leave out a clock insertion delay of about 500 ps, 590 ps in P5's
       outline
     - serious
     - Budgets count from the mean clock arrival at the port registers, and the
       insertion delay is a budget for each corner handed to the neighbours
     - budgets from the mean clock arrival in both levels' constraints
       (``at_mean_arrival``), and the insertion delay estimated for the outline. Its
       measurement after clock tree synthesis and the hand-off of the latency range are
       not yet done
   * - R12
     - A core reset during a broadcast leaves slices with different tables, and
       read-back hides it
     - serious
     - None in hardware. Rows named by a packet whose window had not ended when
       ``rst_n`` fell are undefined in every slice and must be rewritten
     - settled in the interface and the reference model, and ``test=reset_broadcast``
       passing

**R9.** In the plan the scheduler lowers ``key_ready`` at the top and waits for every
slice to report an empty cascade. The slice still absorbs the beat that was in flight
when ready fell, and still applies the command at the head of its queue in the next idle
slot. Either can enter the cascade in the cycle after the slice reported idle, just as
the start pulse arrives. With the hold, the slice itself stops admission before it
reports idle, and the held lookups and commands are admitted after the run.

**R10.** Under steady back-pressure slice 0's output FIFO stays full, and each output
credit that comes back is spent on a waiting lookup in the next cycle. A forced idle slot
gives a read its slot but not a credit, so the read never executes. Slice 0's queue stays
full, its credits never return to the decoder, and no command reaches any slice again.
Stopping admission until the read has both bounds its wait (the interface, section
Commands and ordering).

**R11.** The insertion delay from the ``clk`` port to the port registers is about 500 ps
at SS over a tree of about 1.1 mm in the plan's outline, and about 590 ps over about 1.4
mm in P5's. If the budgets counted from the ``clk`` port, result outputs would launch that
much late, more than the action stage's share of the cycle, and key inputs would need as
much hold at the parser. The derivation is in the specification, section Clocks, and the
budget table in the integration notes, section Clock insertion delay.

**R12.** A write has been applied in slices 0 to 3 when ``rst_n`` falls. The reset empties
the command bus and the queues, so slices 4 to 7 keep the old row, and a read-back, which
runs on slice 0 alone, shows the new one. Making the broadcast survive a reset would need
state kept across it in every slice. The interface, section Resets, instead makes such
rows undefined until software rewrites them. The reference model gives the rows and field
selects named by writes whose window (the interface, section Commands and ordering) had not
ended when ``rst_n`` fell undefined contents, as it does every row and field select after
a BIST run.

Review of the 7:1 floorplan
---------------------------

The floorplan that brings the block to 7:1 (run P6: slice 162.864 x 173.610 um with
mirrored pairs of macro columns sharing three channels, block 1,349.136 x 192.510 um)
changes the architecture, so it was reviewed the same way before it was laid out, from the
requirements and the floorplan alone. The cases below are the faults and risks that could
be shown. The runs that cover them are named; T5 is the block laid out on this floorplan,
with the slice of run R5.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The top's west column (11.664 um) and the 4.32 um channels between slices are row
       segments shorter than the 14 um beside a macro that the slice's rule gives for taps,
       yet the west column holds the TAP, the BIST scheduler and the reset synchronizers
     - moderate
     - None in the floorplan. The 14 um rule is the slice's channel rule. The top's rows
       are tapped by the flow's tap step on every segment, and the channels between slices
       hold only the clock risers to the north strip, no rows
     - sign-off's placement check on T5 (taps within reach of every cell)
   * - F2
     - The specification's counts (64-bit result, 64 macros, BIST on 64 macros) do not
       hold at five stages: the result vector is 80 bits, the block has 80 macros and 784
       result ports
     - moderate
     - Already settled by the plan's revision after the first synthesis (run S1): five
       stages, an 80-bit result vector and 80 macros, stated in the interface
     - the bench at both levels, the BIST run on all 80 macros (gate-level run G4), the
       pin orders of the hand-off (run H1)
   * - F3
     - The macro clocks aim up to 45 ps ahead of their feeding registers inside the 100 ps
       of flat skew; with the slice's own spread and the north strip's drift from SS to
       FF the sum reaches 98 to 108 ps at FF
     - moderate (risk)
     - The north strip's taps are balanced again on the routed, extracted wires at both
       corners in the top's ECO stage (offsets within 11 ps at SS and 13 ps at FF in T5).
       The macro lead is judged by the project's own check against the feeding registers
     - the project's flat skew check at SS, TT and FF on T5 (run L4)
   * - F4
     - Utilization and die area pass narrowly: 52.5% at the floorplan, 28,274.8 um2
       against 28,400 for the slice and 259,722 against 261,000 for the block
     - minor (risk)
     - Utilization is defined and judged at the floorplan (53 +/- 1 point); the final
       figure is reported beside it and the outline is not resized for it
     - the project's utilization check (run L4) and sign-off's die-area goals at both
       levels (runs R5 and T5)
   * - F5
     - The 8.1 um north strip may overflow at its west end if each slice's scan and BIST
       nets run point to point: about 258 nets against about 280 usable tracks
     - minor (risk)
     - None ahead of layout
     - global routing of T5: no edge short of tracks, zero router violations
   * - F6
     - The plan had east-west crossings of a macro pair on M5 and M6, but M5 is vertical
       and the macros block M1 to M4, so M6 alone carries them (about 1,300 usable tracks
       against about 250 nets)
     - minor
     - The specification now names M6 for the crossings
     - global routing of R5: no edge short of tracks, zero router violations
   * - F7
     - Found after release 1.0, not in this review: the rows ran to the south and north die
       edges, so the cells' gate cut (22 nm), the rails and their vias (8 to 17 nm) and the
       straps (M5 23 nm, the top's M9 9 nm) lay past both edges, inside the parser's and
       the action stage's outlines, where neither level's DRC looks
     - major
     - The rows start 0.54 um inside the south and north edges at both levels (the
       specification, section Die edges), the released pins are placed again where they
       were, and the GDS read-back fails on any layer past any edge
     - the GDS read-back on release 1.0 (fails) and on R6 and T7 (passes, run H3)

Checked and found sound: the south band's tracks (about 48% of the horizontal tracks at
the busiest cut), the macro pins into the shared channels (812 pins into each of the first
two channels on the M4 grid, 555 to 813 usable vertical tracks against about 170 through
nets), the slice's tap rules (narrowest channel rows 17.3 um, no rows in the 0.128 um
gaps), the stage-to-stage paths (80 to 122 um, about 65 ps unbuffered at SS) and the path
from the key selectors to the top of a column (171 um at worst), the block's tree (about
1,354 um and 15 trunk segments from the clk port to every slice pin), the drop estimate
(2.7 to 10.8 mV in the top against 17.5 mV, about 1.5 mV in the slice), the pins on each
edge, the output FIFO fence (27% full), the north band (16% full) and the chain lengths.

Review of release 1.2
---------------------

The read-data bypass of release 1.2 (the specification, section Read-data bypass) was
reviewed against the requirements, the plan's section on it and the released RTL,
constraints and benches, in the same way. E4 was found in the ECO's own layout runs, not in
this review.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A bypass selected by ``test_mode`` alone fails the released bench's lookups after a
       core reset in test mode (``test=resets``), which is pin for pin the capture state
     - serious
     - The select is ``test_mode`` and a shift flag, one non-scan register a slice, set by
       ``scan_en`` and cleared by the core reset
     - ``test=resets`` of the released bench on the patched RTL, and of the patched bench
       on the patched RTL and the ECO's final netlists (sign-off runs of both ECO levels);
       the locked scan bench captures no unknown bit on the ECO's netlists (run G7)
   * - E2
     - The bypass paths are timed for hold in shift and capture, where a repair in func
       mode does not look: ``pending_data_q`` to a macro's write-data pin, through the fold
       and the multiplexer into ``exact_data``
     - minor
     - The ECO's timing and hold repair runs with every mode's constraints loaded at SS
       and FF, and its hold cells count against release 1.1's limit of 42,000
     - hold at FF in every mode in the ECO's sign-off runs at both levels, and the
       project's hold-cell count (run L7)
   * - E3
     - A second bench would count for coverage and mutants but not at a release, and no
       bench can reach inside the design, so a mutant of the fold or a flag stuck at 0
       would survive the release run
     - minor
     - Each ECO level's design description names the patched copy's RTL and bench, so
       the patched bench is that level's own bench. It checks at the ports the results
       that the bypass words give after a shift, and adds checks only. A gate-level check
       compares the captured read-data bits with the expected bypass words
     - the release runs of both ECO levels, mutants included; the bypass capture check
       (run G7), seen to fail on release 1.1's netlist
   * - E4
     - The review judged the capture path from the key's CRC through the fold sound, at
       about 90 ps more than the path to the macro's row address. The tree clocks the
       read-data registers' leaves 68 ps ahead of the key registers, for the macro's read,
       and the CRC settles about 1,160 ps after the edge, so the fold into ``exact_data``
       bits 7:0 missed by 180 ps at SS
     - serious
     - The CRC cells on the fold's late paths take the SLVT flavour of the same cell, in
       place; a later clock leaf for the 40 registers also met it, but broke the core's
       skew target
     - runs K1 to K5, and setup in capture at SS in the ECO's sign-off runs
