Run H1: hand-off views of T3
============================

H1 wrote the hand-off views of both levels from the final layouts in the build folder,
the top of run T3 with the slice in it, and read each view back (``make handoff``, then
``make handoff-negative``). It ran in a copy of the build folder, with make's ``-o`` on
both final GDS files so that no earlier stage could run, four jobs of one thread each.
The views will be written again from the final layouts.

.. list-table::
   :header-rows: 1

   * - Level
     - Final database
     - Final netlist
   * - slice
     - ``fle_slice.odb``, MD5 d0110ffa6533
     - ``fle_slice.v``, MD5 6ef7fa503ce1
   * - top (T3)
     - ``fle.odb``, MD5 9395538bbe2a
     - ``fle.v``, MD5 bcf35b87a423

MD5 sums are given by their first 12 digits. From an empty hand-off folder the whole
target took 2 minutes of wall time (6.5 minutes of CPU), and its negative cases 20 s. The
views take 1.1 GB, most of it the GDS and the SPEF files.

Read-back
---------

Every read-back passed. The Liberty views were timed in an empty die against the level's
own port budgets in func mode, each budget moved by the mean clock insertion of its clock
at that corner.

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Pins in LEF and Liberty
     - Setup slack (ps)
     - Hold slack (ps)
     - SPEF
   * - slice
     - SS
     - 570
     - 59.2
     - 37.3
     - 35,715 nets, every loaded driver with its wires
   * - slice
     - TT
     - 570
     - 202.2
     - 35.8
     - as SS
   * - slice
     - FF
     - 570
     - 240.1
     - 16.3
     - as SS
   * - top
     - SS
     - 3,129
     - 49.7
     - 65.8
     - 53,448 nets, every loaded driver with its wires
   * - top
     - TT
     - 3,129
     - 173.6
     - 39.5
     - as SS
   * - top
     - FF
     - 3,129
     - 245.3
     - 23.7
     - as SS

The top's worst setup path at SS reaches ``res_valid[3]`` 1,260.8 ps after the ``clk``
edge against a required 1,310.5 ps (450 ps before the next edge, moved by the mean
insertion of 790.5 ps). Each GDS has one top cell of the LEF's name, and its die area
matches the LEF's size. Its shapes reach past the south and north edges of the die by up
to 23 nm: M5 by 23 nm, M3 by 17 nm, M1, M2 and M9 by 9 nm in the top.

The SPEF leaves drivers without wires whose net has no load: 43 unused ``CON`` outputs of
full adders in the slice, and in the top 8 of them and 12 clock leaf buffers of T3 that
drive nothing (``clkbuf_leaf_*``). The read-back counts them apart.

Clock insertion delay
---------------------

Mean clock arrival at the registers from which the port budgets count, on T3's extracted
wires, from the ports without driving cells:

.. code-block:: text

   corner   clock   registers    mean ps     min ps     max ps
   slow     clk          7827      790.5      748.3      827.3
   slow     tck           172       68.8       68.0       69.4
   typical  clk          7827      617.1      586.2      646.0
   typical  tck           172       50.5       49.7       51.2
   fast     clk          7827      519.9      491.3      544.4
   fast     tck           172       40.1       39.3       41.0

The slice alone reads 276.1 ps at SS, 198.8 at TT and 155.4 at FF over its 7,695
registers. The integration notes take the block's figures from the final run.

Pin orders and scan chains
--------------------------

The pin orders of T3's DEF place every key and result bit on its edge within its slice:
2,192 south pins and 784 north pins on M5 at a pitch of 0.096 um, 274 and 98 a slice, and
153 west pins on M4. Every chain of the final netlists ran as the flow's definitions say,
72 chains of 961 to 963 flops with 213 lockup latches in all, and the slice's nine chains
of 853 and 854 flops.

Negative cases
--------------

.. list-table::
   :header-rows: 1

   * - Damaged input
     - Read-back
     - Message
   * - Liberty cut in half
     - Liberty
     - ``[ERROR STA-0164] ... line 90754, syntax error: a string has no end``
   * - LEF without ``key_valid[0]``
     - LEF and Liberty
     - ``1 pins in one view only: {Liberty port key_valid[0]}``
   * - SPEF cut in half
     - SPEF
     - ``[ERROR STA-1670] ... line 1543320, syntax error at the end of the file.``
   * - SPEF without its first net
     - SPEF
     - ``leaves drivers of .../fle.v without wires: {g_slice\[0\].u_result_skid.main_data\[0\]$_DFF_P_/QN}``
   * - GDS cut in half
     - GDS
     - ``Unexpected end-of-file (position=98829140, ...) in Layout.read``
   * - DEF with ``key_header[0]`` on the north edge
     - pin orders
     - ``MISS key_header[0] is on the north edge, not the south``

Each failed, as it must.

Not checked
-----------

The mode SDCs and the physical netlists were written but not read back. The Liberty
views were not compared with flat timing of the block, and the LEF carries no antenna
values. The chain file was not simulated; the gate-level scan runs take their lengths from
the flow's own definitions, which the chain file was checked against. The figures above
are those of T3 and change with the final layout.

Run H2: hand-off views of R5 and T5
-----------------------------------

H2 wrote the views again from the final layouts of the 7:1 floorplan, the slice of run R5
and the top of run T5, in the build folder itself (``make handoff FLE_CORES=2``, then
``make handoff-negative``), at commit 3a1c073. Nothing ahead of the views reran. The whole
target took 9 minutes 28 seconds of wall time, one session at a time, beside both levels'
sign-off runs.

.. list-table::
   :header-rows: 1

   * - Level
     - Final database
     - Final netlist
   * - slice (R5)
     - ``fle_slice.odb``, MD5 a73a3eea0eee
     - ``fle_slice.v``, MD5 859af3c27313
   * - top (T5)
     - ``fle.odb``, MD5 d63a024bd034
     - ``fle.v``, MD5 692ee1fdba29

Every read-back passed.

.. list-table::
   :header-rows: 1

   * - Level
     - Pins, LEF = Liberty
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - slice
     - 570
     - +59.8 / +168.7 / +214.2
     - +41.0 / +32.7 / +11.1
   * - top
     - 3,129
     - +39.0 / +186.5 / +268.6
     - +73.1 / +46.8 / +30.5

Each SPEF gave wires to every loaded driver of the final netlist (46,611 nets at the top,
35,618 in the slice), and each GDS's top cell and outline match its LEF (1,349.136 x
192.510 um and 162.864 x 173.610 um). The shapes of both GDS files reach 23 nm past the
south and north die edges, as in H1. The pin orders list 2,192 key pins on the south edge,
784 result pins on the north edge and 153 pins on the west edge. The clock insertion
delay of the top is 835.1 ps at SS, 641.8 ps at TT and 532.4 ps at FF (mean over 7,827
registers on ``clk``); the integration notes give the table. All six damaged views failed
their read-back, as in H1.
