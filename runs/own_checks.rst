Own checks
==========

The project's own checks (``make checks CHECK_STAGE=final``) were run on the routed layouts of
every level at commit 1233e67. The partitions' layouts are those that their sign-off runs
judged again in this round (records Bank sign-off and Training sign-off). Parasitics were extracted from the routed layouts. Every check
passes. The figures of the earlier run at 1e65cda, where the top's hold-buffer share failed,
stand in the history of this file.

.. list-table::
   :header-rows: 1

   * - check
     - bank
     - training
     - top
   * - SLVT share (at most 35%)
     - 0 of 28,724 cells
     - 0 of 35,763 cells
     - 0 of 39,744 cells
   * - hold-buffer share of cell area
     - 265 buffers, 0.55% (under 10%)
     - 203 buffers, 0.38% (under 8%)
     - 1,611 buffers, 122.3 of 5,417.5 um2, 2.26% (under 8%)
   * - utilization
     - 54.3% (53% target)
     - 57.1% (56% target)
     - no target
   * - scan shift, routed netlists
     - 893, 893, 893, 892 flops
     - 730, 730, 730, 727 flops
     - 5,945, 5,945, 5,945, 5,938 flops, through the partitions' chains
   * - clock-gate proof
     - every register holds while the gate is closed
     - every register holds while the gate is closed
     - the top's gates use exactly the RTL's enables
   * - four-state reset
     - through the top
     - through the top
     - no control output unknown in 24 cycles after 8 reset cycles
   * - idle standard-cell power
     - 4.4 to 4.8% (each bank)
     - 5.5%
     - 12.8%

Hold buffers
------------

On the top's layout of ef4594c, 5,103 of its 7,925 hold buffers fed scan inputs of the ops
queue's ring, and on a route of b534e1f's working tree 5,272 of 7,086. The top's chains were
stitched along the sides by place alone, so in the east column a chain passed from one entry's
gated clock to another's at nearly every flop, and every such link needed hold padding against
the skew between the entries' trees. Since 48d0ec6 the clock-tree stage stitches the ops
queue's flops again once the tree is built, leaf by leaf of it, and the hold repair uses the
kit's delay cells. A stitch of the flops behind each gate (1e65cda's working tree) and one of
every flop by leaf (48d0ec6's) left the global route short at the spine and the hub, and were
not kept (record Top routing).

Idle power
----------

Each level's netlist ran the workload test, and the timer summed its standard cells, clock
tree included, at the typical corner over the loaded (274 to 4,722 ns) and idle (4,730 to
6,064 ns) windows.

.. list-table::
   :header-rows: 1

   * - instance
     - loaded
     - idle
     - share
   * - each bank
     - 7.83 to 7.99 mW
     - 0.35 to 0.38 mW
     - 4.4 to 4.8%
   * - training
     - 6.93 mW
     - 0.38 mW
     - 5.5%
   * - top, own cells
     - 20.70 mW
     - 2.64 mW
     - 12.8%
   * - whole cache
     - 59.38 mW
     - 4.45 mW
     - 7.5% (limit 15%)

On the top's routed layout of ef4594c the check refused to measure, because a leaf clock net of
the ops queue reached 88.3 ps of slew, which it takes for a layout without its tree. Commit
1e65cda keeps clock buffers with their sinks, and the worst clock-pin slew at TT is 28.9 ps.

Flat timing
-----------

The top's routed netlist and the partitions' netlists were timed as one netlist with each
level's extracted parasitics and propagated clocks. Every mode and corner passes:

.. code-block:: text

   PASS flat_timing func SS: setup 36.0 ps, hold 30.7 ps over 190432 cells, propagated clocks
   PASS flat_timing func FF: setup 258.8 ps, hold 10.5 ps over 190432 cells, propagated clocks
   PASS flat_timing shift SS: setup 5365.0 ps, hold 30.7 ps over 190432 cells, propagated clocks
   PASS flat_timing shift FF: setup 5646.3 ps, hold 10.5 ps over 190432 cells, propagated clocks

On the layout of 48d0ec6 the same check failed: func SS setup -0.7 ps and FF hold -3.7 ps, the
latter on the ops outputs, whose budget counts from the mean arrival of all registers. That
layout's clock-tree stage had moved 476 clock buffers to their sinks' centres after the regions
were balanced, which left the partitions' registers 11 to 23 ps after the top's at FF. Commit
1233e67 makes those moves before the balance (record Top routing).

On the layout of ef4594c the mean flop clock arrival at SS was 558.5 ps for the top's registers
and 557.7 to 565.7 ps for every partition copy's. On the top's clock-tree layout of edfc57f the
same check missed setup by 64.6 ps at SS, with the banks' registers 91 to 102 ps behind the
top's. Two faults caused it. The partitions' timing views had been written without their
wires, so the views' clock tree arcs put a bank's registers 168 ps behind its pin, where the
routed bank has 262 ps. The top's tree also aimed at the midpoint of the arcs' earliest and
latest sink. The views are now timed on their extracted wires, and the views step writes each
partition's mean flop latency beside its Liberty file (bank 261.8 ps and training 193.4 ps at
SS), at which the top's tree aims.

Simulation has zero delay, so glitch power is missing from both power windows, and unknown
values count no toggles.
