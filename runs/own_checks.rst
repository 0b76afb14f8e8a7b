Own checks
==========

The project's own checks (``make checks``) were run on the routed partitions of commit 92f20a1
and, where a routed top is needed, on the top's clock-tree layout of commit edfc57f with wires
estimated from placement. The partitions' parasitics were extracted from their routed layouts.

.. list-table::
   :header-rows: 1

   * - check
     - bank
     - training
     - top
   * - SLVT share (at most 35%)
     - 0 of 28,724 cells
     - 0 of 35,763 cells
     - not run, no routed top
   * - hold-buffer share of cell area
     - 265 buffers, 0.55% (under 10%)
     - 203 buffers, 0.38% (under 8%)
     - not run, no routed top
   * - utilization
     - 54.3% (53% target)
     - 57.1% (56% target)
     - no target
   * - scan shift
     - 893, 893, 893, 892 flops
     - 730, 730, 730, 727 flops
     - 5,945, 5,945, 5,945, 5,938 flops, clock-tree netlist
   * - clock-gate proof
     - every register holds while the gate is closed
     - every register holds while the gate is closed
     - the ops queue's gates use exactly the RTL's enables
   * - four-state reset
     - through the top
     - through the top
     - no control output unknown after reset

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
     - 24.87 mW
     - 3.95 mW
     - 15.9%
   * - whole cache
     - 63.55 mW
     - 5.76 mW
     - 9.1% (limit 15%)

Before the ops queue's entries were gated (commit b99cc27), the top idled at 10.0 mW of
27.1 mW (36.9%) and the cache at about 18%, over the limit. The top's share is still the
highest, because its clock tree and the registers outside the queue stay on the free clock.

Flat timing
-----------

The top's clock-tree netlist (wires estimated from placement) and the routed partitions'
netlists and extracted parasitics were timed as one netlist, with propagated clocks, at commit
edfc57f's layouts. An earlier version of the check timed the placed layouts with ideal clocks,
which showed nothing of the trees. The slow corner misses setup:

.. code-block:: text

   FAIL flat_timing func SS: setup -64.6 ps, hold 29.7 ps over 196840 cells, propagated clocks
   PASS flat_timing func FF: setup 172.9 ps, hold 1.9 ps over 196840 cells, propagated clocks
   PASS flat_timing shift SS: setup 5264.4 ps, hold 29.7 ps over 196840 cells, propagated clocks
   PASS flat_timing shift FF: setup 5561.9 ps, hold 1.9 ps over 196840 cells, propagated clocks

The worst paths run from ``fill_count[1]`` to the fill stage's ``bank_tag`` registers. Their
input budget counts from the mean clock arrival over every register of the flat netlist,
635.7 ps, while the fill stage's registers are clocked at 486.7 ps, and the path carries three
hold buffers (123 ps) from the clock-tree stage's repair against the top's own mean. The top's
tree is balanced against the partitions' latency as their views give it, which sits well below
the arrival that the flat netlist shows for their registers. The flat netlist's clock latency at
SS runs from 394.9 ps (``u_lookup.fill_ready``) to 700.0 ps (``u_bank3/fill_ops[347]``), a skew
of 305 ps across the levels. The top hung the banks' clock pins by an insertion delay of 168 ps,
read from the clock-tree arcs of the bank's timing model, while the bank's own sign-off puts the
mean arrival of its port registers at 263 ps at SS. The check is to be repeated on the routed
top.

Not yet run: the top's SLVT, hold-buffer and final scan and power figures, which need the
routed top. Simulation has zero delay, so glitch power is
missing from both windows, and unknown values (3 to 13% of net time in the banks) count no
toggles.
