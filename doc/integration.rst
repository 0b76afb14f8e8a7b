Integration
===========

Mandola-UOC is integrated as one hardened block, ``uoc_top``, which holds four copies of the
bank partition ``uoc_bank`` and one training partition ``uoc_train``. Every level has one clock
port ``clk``, the synchronous active-low reset ``rst_n``, the scan enable ``scan_en``, four scan
chains and the supply nets ``VDD`` and ``VSS``. The port protocols are given in the interface
specification (Interface, all sections) and are not repeated here.

Outlines, pins, clock latencies and scan chains are read from the routed A0 layouts of the
whole ``make signoff`` of commit 58723ad at every level, with their LEF and timing views. The
bank's RTL is that of release 1.0 (commit 12c19f4); its layout, training's and the top's were
made again for the repaired training RTL and the flow of that commit. Power and IR-drop figures
are from the sign-off runs of that ``make signoff``. Coordinates are in um in the level's own
frame, with the origin at the lower-left corner of its die.

Outlines
--------

.. list-table::
   :header-rows: 1

   * - level
     - die
     - core
   * - ``uoc_bank``
     - 140.4 x 140.4
     - the whole die, with rows cut around the six memories
   * - ``uoc_train``
     - 128.52 x 64.26
     - (0, 0) to (128.52, 63.72), two rows short of the north pin edge
   * - ``uoc_top``
     - 399.6 x 399.6
     - (0, 0.27) to (399.6, 399.33), one row inside the north and south edges

The partitions obstruct M1 to M6 over their whole outline, so a parent can route over them on M7
and above. The top obstructs M1 to M9 over its whole outline and is reached only at its edge
pins and its supply straps.

The top places its partitions as below. The origin is the lower-left corner of the placed
outline. The spine between the bank columns is 11.988 um wide, the middle channel between the
bank rows 11.976 um, and the gap between the south banks and ``u_train`` 11.988 um.

.. list-table::
   :header-rows: 1

   * - instance
     - origin
     - orientation
   * - ``u_bank0``
     - (20.304, 238.656)
     - R0
   * - ``u_bank1``
     - (172.692, 238.656)
     - MY
   * - ``u_bank2``
     - (20.304, 86.280)
     - MX
   * - ``u_bank3``
     - (172.692, 86.280)
     - R180
   * - ``u_train``
     - (26.352, 10.032)
     - R0

Pins
----

Signal pins are 0.4 um deep from the die edge. On the east and west edges they are on M4 and M6,
which alternate within a bus, and on the north and south edges on M5 or M7. Positions are pin
centres along the edge, and the buses are listed in their order along it.

Bank
~~~~

Every signal pin of ``uoc_bank`` is on its east edge (x = 140.4), inputs on the southern half
and outputs on the northern half. In the top the banks are mirrored so that this half faces the
hub in every copy.

.. list-table::
   :header-rows: 1

   * - pins
     - dir
     - bits
     - layers
     - y
   * - ``rst_n``
     - in
     - 1
     - M4
     - 1.068
   * - ``scan_en``
     - in
     - 1
     - M6
     - 1.168
   * - ``scan_in``
     - in
     - 4
     - M4, M6
     - 1.308 to 1.680
   * - ``upd_valid``, ``upd_set``, ``upd_way``, ``upd_delta``
     - in
     - 81
     - M4, M6
     - 1.788 to 11.292
   * - ``lookup_valid``, ``lookup_set``, ``lookup_tag``
     - in
     - 47
     - M4, M6
     - 11.408 to 16.912
   * - ``cfg_flush``
     - in
     - 1
     - M4
     - 17.004
   * - ``clk``
     - in
     - 1
     - M6
     - 17.104
   * - ``fill_valid``, ``fill_set``, ``fill_tag``, ``fill_count``, ``fill_index``
     - in
     - 57
     - M4, M6
     - 17.244 to 23.916
   * - ``fill_data``
     - in
     - 384
     - M4, M6
     - 24.016 to 69.660
   * - ``upd_credit``
     - out
     - 1
     - M4
     - 70.764
   * - ``resp_hit``, ``resp_way``, ``resp_count``
     - out
     - 6
     - M4, M6
     - 70.928 to 71.628
   * - ``resp_data``
     - out
     - 480
     - M4, M6
     - 71.760 to 138.780
   * - ``scan_out``
     - out
     - 4
     - M4, M6
     - 138.896 to 139.308

Training
~~~~~~~~

Every signal pin of ``uoc_train`` is on its north edge (y = 64.26) on M5.

.. list-table::
   :header-rows: 1

   * - pins
     - dir
     - bits
     - x
   * - ``upd_record_valid``
     - in
     - 8
     - 1.164 to 3.708
   * - ``upd_record``
     - in
     - 128
     - 4.092 to 50.268
   * - ``cfg_train_enable``
     - in
     - 1
     - 50.604
   * - ``rst_n``
     - in
     - 1
     - 50.988
   * - ``clk``
     - in
     - 1
     - 51.372
   * - ``scan_en``
     - in
     - 1
     - 51.708
   * - ``scan_in``
     - in
     - 4
     - 52.092 to 53.148
   * - ``upd_credit``
     - in
     - 4
     - 53.532 to 54.636
   * - ``upd_valid``
     - out
     - 4
     - 54.972 to 56.076
   * - ``upd_set``
     - out
     - 12
     - 56.460 to 60.444
   * - ``upd_way``
     - out
     - 4
     - 60.828 to 61.884
   * - ``upd_delta``
     - out
     - 144
     - 62.268 to 114.252
   * - ``perf_drop_count``
     - out
     - 32
     - 114.636 to 125.868
   * - ``scan_out``
     - out
     - 4
     - 126.252 to 127.356

Top
~~~

The lookup port is on the north edge, the fill port on the west edge, the ops port on the east
edge, and retirement, the drop count and scan on the south edge.

.. list-table::
   :header-rows: 1

   * - pins
     - dir
     - bits
     - edge
     - layers
     - position
   * - ``lookup_valid``
     - in
     - 1
     - north
     - M5
     - x 147.084
   * - ``lookup_ready``
     - out
     - 1
     - north
     - M7
     - x 147.856
   * - ``rst_n``
     - in
     - 1
     - north
     - M5
     - x 148.620
   * - ``lookup_addr``
     - in
     - 48
     - north
     - M5, M7
     - x 149.392 to 185.532
   * - ``clk``
     - in
     - 1
     - north
     - M7
     - x 186.320
   * - ``fill_type``, ``fill_addr``, ``fill_count``
     - in
     - 53
     - west
     - M4, M6
     - y 172.812 to 187.020
   * - ``fill_data``
     - in
     - 384
     - west
     - M4, M6
     - y 187.304 to 291.996
   * - ``fill_ready``
     - out
     - 1
     - west
     - M6
     - y 292.240
   * - ``fill_valid``
     - in
     - 1
     - west
     - M4
     - y 292.524
   * - ``ops_hit``, ``ops_set``, ``ops_way``, ``ops_count``
     - out
     - 14
     - east
     - M4, M6
     - y 182.748 to 185.384
   * - ``ops_data[232:0]``
     - out
     - 233
     - east
     - M4, M6
     - y 185.580 to 232.380
   * - ``ops_valid``
     - out
     - 1
     - east
     - M6
     - y 232.552
   * - ``ops_ready``
     - in
     - 1
     - east
     - M4
     - y 232.764
   * - ``ops_data[479:233]``
     - out
     - 247
     - east
     - M4, M6
     - y 232.976 to 282.576
   * - ``retire_valid``
     - in
     - 8
     - south
     - M7
     - x 27.536 to 30.032
   * - ``retire_record``
     - in
     - 128
     - south
     - M7
     - x 30.416 to 76.624
   * - ``perf_drop_count``
     - out
     - 32
     - south
     - M7
     - x 141.008 to 152.208
   * - ``scan_en``
     - in
     - 1
     - south
     - M5
     - x 157.116
   * - ``scan_in[0]`` to ``scan_in[3]``
     - in
     - 4
     - south
     - M7
     - x 161.552, 170.448, 179.344, 188.176
   * - ``scan_out[0]`` to ``scan_out[3]``
     - out
     - 4
     - south
     - M5
     - x 165.996, 174.876, 183.756, 192.636

Clock
-----

A parent balances the registers that exchange data with a level against the level's mean
register clock arrival behind its ``clk`` pin. The table gives that mean at each corner (SS
0.63 V and 100 C, TT 0.70 V and 25 C, FF 0.77 V and 0 C).

.. list-table::
   :header-rows: 1

   * - level
     - clock pin
     - SS
     - TT
     - FF
   * - ``uoc_bank``
     - east edge, M6, y 17.104
     - 293.1 ps
     - 211.8 ps
     - 165.2 ps
   * - ``uoc_train``
     - north edge, M5, x 51.372
     - 196.6 ps
     - 143.1 ps
     - 112.2 ps
   * - ``uoc_top``
     - north edge, M7, x 186.320
     - 539.1 ps
     - 384.6 ps
     - 296.9 ps

The partitions' figures are those that the flow writes beside each timing view. They are
measured on the view's own extraction at every eighth flop (447 of the bank's 3,571 and 417 of
training's 2,917), with a 20 ps edge at the clock pin. A count over every flop of the same
extraction differs from them by at most 0.3 ps. The top's figures are the mean over all 6,572 of
its own flops from ``make report-clock-gates CHECK_STAGE=final``, with the constraints' input
driver on ``clk``. The figure beside the top's view, sampled at 411 flops with a 20 ps edge,
reads 523.0, 377.2 and 292.9 ps.

Each view also carries clock-tree arcs from ``clk``. Those below are the rising values at a
20 ps input transition.

.. list-table::
   :header-rows: 1

   * - level
     - SS, min and max
     - TT, min and max
     - FF, min and max
   * - ``uoc_bank``
     - 227.8 and 307.3 ps
     - 169.4 and 223.3 ps
     - 133.4 and 175.4 ps
   * - ``uoc_train``
     - 186.6 and 208.7 ps
     - 135.5 and 152.5 ps
     - 105.4 and 120.0 ps
   * - ``uoc_top``
     - 481.0 and 618.0 ps
     - 348.4 and 443.5 ps
     - 269.4 and 341.5 ps

The arcs give the earliest and the latest clock sink (in the partitions' views, before the 5%
derate), and their midpoint is not a balance point. In the bank the earliest sinks are the clock
pins of the hint memories, because the tree clocks every memory ahead of the registers
(Implementation plan, section Memory clock lead). On the bank's extraction the six memories'
clock pins lie 37.4 to 59.6 ps ahead of the register mean at SS and 21.9 to 28.6 ps at FF (own
memory clock check), and the arcs' midpoint lies 25.5 ps before the mean written beside the view
at SS.

Inside the top, the 1,030 port registers lie between 25.0 ps before and 12.9 ps after the mean
at SS, 15.8 ps before and 7.9 ps after at TT, and 15.1 ps before and 5.1 ps after at FF, by
``make report-clock-gates`` on that layout. Sign-off's port skew check on it read 24.9 ps at SS
against its limit of 55.55 ps. Its flat timing (``make check-flat-timing``, a sample of up to
200 flops a level) places the bank copies' registers 15.1 to 20.9 ps after the top's own at SS
and 6.2 to 18.9 ps after them at FF, and training's 24.9 ps after them at SS and 30.6 ps at FF;
its worst setup is +14.7 ps at SS and its worst hold +12.0 ps at FF.

Port budgets
------------

Input and output delays are counted from the clock arrival at the register nearest the level's
mean, which the constraints take as their reference. A parent register clocked at the mean
arrival therefore sees each budget unchanged. The minimum delay is 0 on every port. Every input
is driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with 5 fF. The uncertainty is 33 ps
for setup and 5 ps for hold, and the transition limits are 120 ps on data and 60 ps on clock
paths. The partitions' budgets are derived in the plan (Implementation plan, section Timing
budgets).

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - maximum delay, ``func``
   * - ``uoc_bank``
     - ``lookup_*``, ``fill_*``, ``cfg_flush``, ``upd_valid``, ``upd_set``, ``upd_way``,
       ``upd_delta``, ``rst_n``, ``scan_in``
     - 450 ps input
   * - ``uoc_bank``
     - ``resp_*``, ``upd_credit``, ``scan_out``
     - 500 ps output
   * - ``uoc_train``
     - ``upd_record_valid``, ``upd_record``
     - 760 ps input
   * - ``uoc_train``
     - ``upd_credit``, ``cfg_train_enable``, ``rst_n``, ``scan_in``
     - 450 ps input
   * - ``uoc_train``
     - ``upd_valid``, ``upd_set``, ``upd_way``, ``upd_delta``, ``scan_out``
     - 500 ps output
   * - ``uoc_train``
     - ``perf_drop_count``
     - 650 ps output
   * - ``uoc_top``
     - ``lookup_valid``, ``lookup_addr``, ``rst_n``, ``scan_in``
     - 500 ps input
   * - ``uoc_top``
     - ``lookup_ready``, ``scan_out``
     - 500 ps output
   * - ``uoc_top``
     - ``fill_valid``, ``fill_type``, ``fill_addr``, ``fill_count``, ``fill_data``
     - 440 ps input
   * - ``uoc_top``
     - ``fill_ready``
     - 440 ps output
   * - ``uoc_top``
     - ``retire_valid``, ``retire_record``
     - 610 ps input
   * - ``uoc_top``
     - ``ops_ready``
     - 550 ps input
   * - ``uoc_top``
     - ``ops_valid``, ``ops_hit``, ``ops_set``, ``ops_way``, ``ops_count``, ``ops_data``,
       ``perf_drop_count``
     - 550 ps output

In the shift mode (``scan_clk``, 10 ns) every port has a maximum input or output delay of
4,000 ps. ``scan_en`` has no budget, since each mode holds it constant, low in ``func`` and high
in ``shift``.

Power
-----

Every level has the supply nets ``VDD`` and ``VSS``, with their pins as horizontal straps on M6
in the partitions and vertical straps on M9 in the top. The LEF views also list the short pieces
of rails and straps on lower layers where they meet the outline. The parent connects to the
straps below.

.. list-table::
   :header-rows: 1

   * - level
     - pin layer
     - straps of each net
     - width
     - pitch
     - first strap
   * - ``uoc_bank``
     - M6
     - 26, from the west edge to x 139.928 (the southmost to 140.4)
     - 0.288 um
     - 5.4 um
     - ``VSS`` at y 0.369, ``VDD`` at y 0.753 (lower edges)
   * - ``uoc_train``
     - M6
     - 12, across the whole width
     - 0.288 um
     - 5.4 um
     - ``VSS`` at y 0.369, ``VDD`` at y 0.753 (lower edges)
   * - ``uoc_top``
     - M9
     - 19, from y 0.261 to 399.339
     - 1.6 um
     - 21.6 um
     - ``VSS`` at x 4.0, ``VDD`` at x 6.6 (centres)

The static IR-drop limit of 3% per rail is shared between the levels, because their drops add,
with 2% for the top and 1% for each partition (Implementation plan, section Power). Power is on
the sustained workload at TT.

.. list-table::
   :header-rows: 1

   * - level
     - power, A0 / B0
     - IR drop, ``VDD``, A0 / B0
     - IR drop, ``VSS``, A0 / B0
     - share of the limit
   * - ``uoc_bank``
     - 33.31 / 33.31 mW
     - 0.445% / 0.445%
     - 0.45% / 0.45%
     - 1%
   * - ``uoc_train``
     - 5.18 / 5.18 mW
     - 0.16% / 0.16%
     - 0.53% / 0.53%
     - 1%
   * - ``uoc_top``
     - 153.99 / 154.00 mW for the whole cache
     - 1.11% / 1.11%
     - 1.10% / 1.10%
     - 2%

The figures are from the sign-off runs of the whole ``make signoff`` of 58723ad (record Clock
leads on the line-table layout). The top's analysis loads each partition's supply pins with that
partition's full power at the same stepping as its configuration states (four banks of 33.20 mW
and training's 5.19 mW), which leaves about 16 mW for the top's own cells. The worst drops of a
partition and the top add to 1.56% on ``VDD`` (bank) and 1.63% on ``VSS`` (training). Idle, with
the clock running and no transfers, the standard cells of the whole cache take 4.52 mW against
60.08 mW loaded in A0 (own check of the same run).

Scan
----

Every level has four chains, from ``scan_in[i]`` to ``scan_out[i]``. They shift on ``scan_clk``
at 10 ns with ``scan_en`` held high for the whole shift, and ``scan_en`` must be low in
functional operation. Each scan flop passes its inverted output to the next one, so a chain
gives the bit shifted in *n* cycles earlier either as it was or inverted, where *n* is its
length.

.. list-table::
   :header-rows: 1

   * - level
     - chain lengths (flops)
     - ``scan_out`` against ``scan_in``
   * - ``uoc_bank``
     - 893, 893, 893, 892
     - inverted on chains 0 to 2, true on chain 3
   * - ``uoc_train``
     - 730, 730, 730, 727
     - true on chains 0 to 2, inverted on chain 3
   * - ``uoc_top``
     - 5,945, 5,945, 5,945, 5,938
     - inverted on chains 0 to 2, true on chain 3

Top chain *i* runs through the top's own segment of 1,643 flops and then through chain *i* of
each partition, from north to south: ``u_bank0``, ``u_bank1``, ``u_bank2``, ``u_bank3`` and
``u_train``, whose ``scan_out[i]`` drives the top's ``scan_out[i]``. The partitions' scan inputs
are therefore driven only by the chain, and the partitions' ``scan_en`` pins by the top's. The
lengths and polarities were traced on the routed netlists of 58723ad, and every chain shifted
its pattern bit for bit in simulation of those netlists (``make check-scan``).

Reset
-----

``rst_n`` is one synchronous reset domain, active low, and acts at each edge at which it is
sampled low (Interface, section Reset). Because the reset is synchronous and the scan flops have
no asynchronous reset, it acts only with the clock running and ``scan_en`` low. The top clears
``lookup_ready`` and ``fill_ready`` straight from its ``rst_n`` port and resets the logic behind
them from a copy registered once. That copy drives every partition's ``rst_n`` pin, and the
partitions register it once more at their inputs, so the partition pins carry the 450 ps budget
of a top register output. If *R* is the first edge at which the top samples ``rst_n`` high
again, the first transfer can be taken at edge *R*\ +3. Retirement records sampled while
reset is asserted and at edges *R* and *R*\ +1 are ignored and not counted.

A reset invalidates every line and keeps the memory contents, which are then unreachable. From
an unknown state, the four-state reset check held ``rst_n`` low for 8 cycles and found no
control output unknown in the 24 cycles after (record Own checks, at 1233e67). Shorter resets
from an unknown state were not simulated.

Memory estimates
----------------

The four memory types have a typical view only (0.70 V, 25 C). Every corner times them with that
view and a 10% derate, early and late, on the memories' own delays, in place of the 5% on-chip
variation. The following figures therefore rest on that view and are estimates:

* every path of the bank that starts or ends at a memory, at SS and FF, in the bank's timing
  views and in the top's views and flat timing, which include the banks
* the bank's power and IR drop, since the memories' power is known only from their typical
  views, and the top's 153.9 mW and its IR drop, which carry four banks

The clock latencies and arcs of the partitions and the top are register and clock-tree figures,
and the memories enter them only as the load of their clock pins. Training holds no memory.

Steppings A0 and B0
-------------------

Every figure above is of the A0 stepping. B0 is made by an ECO stage on each level's routed A0
layout and keeps its logic, ports, pin shapes and order, outline and clock trees, so the
outlines, pins, scan chains, reset behaviour and port budgets of this manual hold for both. B0
times every level against a hold uncertainty of 10 ps instead of 5 ps and a maximum data
transition of 90 ps instead of 120 ps, with the clock-path limit of 60 ps unchanged. It adds and
resizes cells to meet them and moves at most 3% of a level's instances. The clock trees are
frozen, so their nets, buffers and gates and the registers and memories that they clock are kept
from every repair.

B0 has timing views of its own, with their own latency figures and clock-tree arcs, and those
views are in the hand-off. A parent of B0 takes its clock and timing figures from them, not from
the tables of this manual. The mean register latencies written beside the B0 views (every
eighth flop, 20 ps edge at the clock pin) are as follows, on the layouts of the whole ``make
signoff`` of 58723ad.

.. list-table::
   :header-rows: 1

   * - level
     - SS, A0 / B0
     - TT, A0 / B0
     - FF, A0 / B0
   * - ``uoc_bank``
     - 293.1 / 293.1 ps
     - 211.8 / 211.8 ps
     - 165.2 / 165.2 ps
   * - ``uoc_train``
     - 196.6 / 196.6 ps
     - 143.1 / 143.1 ps
     - 112.2 / 112.2 ps
   * - ``uoc_top``
     - 523.0 / 523.5 ps
     - 377.2 / 377.7 ps
     - 292.9 / 293.4 ps

The clock trees are unchanged by B0.

Stepping C0
-----------

C0 is not released. Its partitions are built to GDS on the repaired RTL and judged: training
passes sign-off, the bank misses its placed-cell goal (record C0 recovery), and training misses
its utilization band in the own checks; the C0 top has no layout on this RTL, since its ECO stage
fails on routing markers in the spine (record Layout of the line-table repair), and is not
handed off. Against A0 and
B0 it keeps every level's outline, ports and the top's pins and their order, and the bank's pins
too (plan, Stepping C0), so the bank pin table above holds for C0 as well. C0 times every level
against 10 ps of hold uncertainty and 90 ps of data transition, as B0 does. The mean register
latencies written beside the C0 partitions' views (every eighth flop, 20 ps edge at the clock
pin) are 259.0, 187.2 and 145.8 ps at SS, TT and FF for the bank, and 196.6, 143.1 and 111.8 ps
for training. Sign-off power at TT on the workload is 34.02 mW for a C0 bank and 5.42 mW for C0
training.

Hand-off
--------

``make handoff`` writes the steppings under ``build/handoff``, in ``a0/LEVEL``, ``b0/LEVEL`` and
``c0/LEVEL`` for each level: the GDS, the LEF abstract, Liberty at SS, TT and FF, the Verilog
netlist, the parasitics (SPEF) of each corner, the constraints of each mode (``func`` and
``shift``; for B0 the patched ones) and the mean register latency of each corner.
``b0/eco`` holds the B0 ECO's stage script, its settings by level, the constraint patches and
each level's instances added, resized, moved and removed against A0. A level with no final layout, at present
the C0 top, is left out, and ``make handoff`` then fails.
