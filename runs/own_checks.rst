Own checks
==========

The project's own checks (``make checks CHECK_STAGE=final``) were run on the routed layouts of
every level at commit 1e65cda. The partitions' layouts are those that their sign-off runs
judged. Parasitics were extracted from the routed layouts. One check fails: the top's
hold-buffer share.

.. list-table::
   :header-rows: 1

   * - check
     - bank
     - training
     - top
   * - SLVT share (at most 35%)
     - 0 of 28,724 cells
     - 0 of 35,763 cells
     - 0 of 45,131 cells
   * - hold-buffer share of cell area
     - 265 buffers, 0.55% (under 10%)
     - 203 buffers, 0.38% (under 8%)
     - **7,746 buffers, 10.56% (under 8%), fails**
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
     - 12.0%

Hold buffers
------------

On the top's layout of ef4594c, 5,103 of its 7,925 hold buffers fed scan inputs of the ops
queue's ring. The top's chains are stitched along the sides by place alone, so in the east
column a chain passes from one entry's gated clock to another's at nearly every flop, and every
such link needs hold padding against the skew between the entries' trees. A change of the
clock-tree stage that stitches the flops behind each gate together was tried. With it the top's
global route came out 4 gcell edges short in the south half of the spine, so the change was not
kept, and its hold-buffer count was not measured.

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
     - 21.29 mW
     - 2.56 mW
     - 12.0%
   * - whole cache
     - 59.97 mW
     - 4.37 mW
     - 7.3% (limit 15%)

On the top's routed layout of ef4594c the check refused to measure, because a leaf clock net of
the ops queue reached 88.3 ps of slew, which it takes for a layout without its tree. Commit
1e65cda keeps clock buffers with their sinks, and the worst clock-pin slew at TT is 28.9 ps.

Flat timing
-----------

The top's routed netlist and the partitions' netlists were timed as one netlist with each
level's extracted parasitics and propagated clocks. Every mode and corner passes:

.. code-block:: text

   PASS flat_timing func SS: setup 19.6 ps, hold 6.2 ps over 195819 cells, propagated clocks
   PASS flat_timing func FF: setup 268.5 ps, hold 9.1 ps over 195819 cells, propagated clocks
   PASS flat_timing shift SS: setup 5385.2 ps, hold 6.2 ps over 195819 cells, propagated clocks
   PASS flat_timing shift FF: setup 5664.6 ps, hold 9.1 ps over 195819 cells, propagated clocks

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
