ECO 1 on the slice, runs K1 to K5
=================================

Release 1.2 adds the read-data bypass (the specification, section Read-data bypass) to
release 1.1's routed slice, run R7, as an ECO (``make slice-eco1``). Each run below is the
ECO stage from R7's final database with every start cell held in place and unsized. The
slacks are the flow's own, on extracted wires, at SS for setup and FF for hold, before and
after the ECO's repair; sign-off's figures for K5 are in runs/release_1_2.rst. Each run
took one to three minutes on eight threads. K1 to K4 ran while the stage was written; the
committed stage (commit d0cca75) is K5's, and the settings of the others are given here.

Change
------

The patched RTL, synthesized flat as the frozen RTL was, merged the fold into the CRC in
front of the exact-match macro: the cones of the 960 read-data registers held 3,102 cells,
most of them copies of the CRC and of the BIST data selection. With the SRAM wrappers kept
as a level of their own (``keep_hierarchy`` in the patch) the fold reads the macro's pin
nets, and the cones hold 1,081 cells: 960 multiplexers (``AO32x1``), 100 fold gates
(``XOR2x2``), the flag (``DFFHQNx1``), its next-state gate and the select's AND gate with
17 buffers and inverters from synthesis.

K1: the fold on the macro pins
------------------------------

The first stage copied each cone back to the macro's pin nets, which R7 drives through its
hold cells. Judged at global routing: 298 edges over their adjusted capacity by 318
tracks, all with free tracks, and func setup -140.5 ps, capture -959.1 ps, shift hold
-78.6 ps. The capture miss is the select, a single gate driving 960 multiplexers; the
func miss is the macro's own input paths::

    hold4828/Y (HB1xp67_ASAP7_75t_R)   fanout 2   24.7 fF   slew 567.5 ps   291.6 ps
    g_stage[3].u_stage.u_exact.u_macro/addr_in[7]                    slack -160.8 ps

The hold cells in front of the macro pins are too weak for the long wire to the new
cells. Not routed.

K2: taps ahead of the hold cells
--------------------------------

The cones were then joined to the signal in front of the hold cells, the same signal
earlier. Global routing: 163 edges over by 169 tracks, all with free tracks. Routed and
repaired: func -34.3 ps, capture -115.8 ps, hold +13.3 ps. The func misses moved to the
drivers that now fed both the macro and the new cells (``_24606_`` ``AO21x1`` at fanout 5,
160.5 ps into a write-data pin), and the capture misses were the row address fold.

K3: a buffer at each tap, the select buffered before routing
------------------------------------------------------------

Each tapped signal gets one buffer beside its driver (740 of them), so that the driver
sees one pin more. The first run of this kind ended at capture -569.5 ps: the select's
net was left unbuffered, and the repair's rounds that buffered it were taken back for
other losses. With ``repair_design`` on the new nets before routing, K3 ended at func
+49.0 ps, hold +13.4 ps, and capture -180.1 ps on the row address fold alone, 20 paths
into ``exact_data`` bits 7:0 of stages 0 to 4::

    _24341_/Y (AO331x1_ASAP7_75t_L)    1164.7    the CRC's last gate
    eco1_tap_348/Y (BUFx2_ASAP7_75t_R)   93.5    1258.3
    eco1_487/Y (XOR2x2_ASAP7_75t_R)      85.0    1343.2
    eco1_486/Y (AO32x1_ASAP7_75t_R)      50.4    1393.6
    clock network delay (capture) 255.6, (launch) 323.2, setup 21.7   slack -180.1

The tree clocks the read-data registers' gated leaves 68 ps ahead of the key registers,
for the macro's read, and the CRC settles about 1,160 ps after the edge, so no placement
of the fold meets. The paths from ``exact_data`` bits 9:0 reach only the empty-way check,
and had 357 to 420 ps of slack in func (one report a stage).

K4: the fold beside the CRC, a later leaf for its registers
-----------------------------------------------------------

The fold gates go beside the driver of the macro pin and take the signal without a buffer,
and the 40 registers of the row address fold took their leaf through a delay cell and a
buffer. With ``HB1xp67`` and ``BUFx4f`` the leaf came 67 ps later and capture ended at
+16.3 ps (with ``HB4xp67``, 100 ps later, at +22.8 ps, and sign-off read +38.4 ps in
capture and +59.9 ps in func on that layout). The delay broke the core's skew target. At
SS, in func, release 1.1's registers take the clock between 167.9 and 222.6 ps, the 40
registers between 187.7 and 205.2; with the delay they took it between 254.7 and 271.9
(``HB1xp67``), a spread of 104 ps over the slice alone, and between 309.5 and 326.3
(``HB4xp67``), 158 ps. Rejected.

K5: the CRC in the SLVT flavour
-------------------------------

The clock tree stays as released. On the routed wires, before the repair,
``flow/eco1/vt_swap.tcl`` gives every LVT or RVT cell on the fold's capture paths short of
30 ps the SLVT flavour of the same cell, with the same footprint and pins, in rounds::

    eco vt swap round 1: 363 cells, worst -161.1 ps before
    eco vt swap round 2: 53 cells, worst -26.6 ps before
    eco vt swap round 3: 7 cells, worst 24.0 ps before

After that the worst capture path is the select's, from the flag through its buffer tree,
which the repair takes to +26.0 ps with 25 ps of setup kept in hand (where the flow read R7
10 ps under sign-off). A port that the cones read (``test_mode``, ``scan_en``) gets a
buffer beside its first load: without it the select's gate took the slice's ``test_mode``
pin from 14.8 to 34.1 fF in the slice's Liberty view, and the top's driver broke the slew
limit at seven slice pins (0.287 ns against 0.218, sign-off's electrical check on the block
with the layout of K4). With the buffer the pin reads 15.4 fF. The final K5 copies 1,081
cells, adds 642 buffers and swaps 430 cells to SLVT (350 of R7's cells, which sign-off counts
as resized, and 80 of the new ones); the ECO's own repair adds the rest.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Func setup (ps)
     - Capture setup (ps)
     - Hold at FF (ps)
   * - R7 (start)
     - release 1.1
     - +56.9
     - +56.9
     - +13.0
   * - K1
     - cones on the macro pin nets, global routing only
     - -140.5
     - -959.1
     - -78.6 (shift)
   * - K2
     - taps ahead of the hold cells
     - -34.3
     - -115.8
     - +13.3
   * - K3
     - a buffer at each tap, the new nets buffered before routing
     - +49.0
     - -180.1
     - +13.4
   * - K4
     - fold beside the CRC, its registers on a later leaf (``HB1xp67``); skew 104 ps
     - +42.7
     - +16.3
     - +13.4
   * - K5
     - fold beside the CRC, 430 cells of its paths in SLVT, a buffer at each port read
     - +50.1
     - +26.0
     - +13.4
