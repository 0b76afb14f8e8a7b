Placement at 900 MHz
====================

Every level was synthesized at full size and placed with ``make LEVEL=NAME place`` at four
threads. The top was placed on the partitions' placed views. Timing is at the slow corner with
ideal clocks, scan flops, clock gates, derates and uncertainty in.

Sizes
-----

The first synthesis counted the cells of each level against the plan's estimates. Counts are
mapped cells after synthesis, with the bank's six macros and the top's five partitions counted as
one cell each.

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - first synthesis
     - at fd281c3
     - ratio
   * - bank, depth 16
     - 22,000
     - 15,307
     - 15,727
     - 0.71
   * - bank, depth 24 (scratch run)
     - 22,000
     -
     - 19,747
     - 0.90
   * - training
     - 20,000
     - 29,728
     - 26,859
     - 1.34
   * - top, own cells
     - 15,000 with the ops queue
     - 20,169
     - 19,367
     - 1.29

Each write-buffer entry costs about 500 cells (15,727 at 16 entries, 19,747 at 24), so the depth
that comes nearest the bank's estimate within the accepted 8 to 24 is 24, and the plan's size for
the bank becomes about 19,700 cells. Training and the top come out about a third over their
estimates, and the plan's sizes are corrected to the measured ones rather than the logic cut.
About a third of the top's cells are inverters, because every flip-flop that the scan swap can use
has an inverted output and synthesis keeps register polarity for the equivalence proof.

Partitions
----------

The first bank placement missed by 2.1 ps on ``u_write_buffer.active`` to
``u_write_buffer.next_entry``, and stopped in detailed placement until the hold-buffer blockage
along the port edge was kept off the end-cap taps (DPL-0033). Training met with 25.8 ps, its worst
paths from ``u_table.select_q`` to the table's pointer, merge and key registers.

The placement stage then gained a setup repair after the electrical repair and a second
legalization, as the top needed. With it the bank meets by 70.4 ps and training by 58.8 ps. Both
placements pass the floorplan check, and the bank's placed netlist is proved equal to its RTL with
``scan_en`` held low.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - setup WNS (ps)
     - hold WNS (ps)
     - utilization
   * - ``uoc_bank``
     - 833878a
     - -2.1
     - 22.3
     - 53%
   * - ``uoc_bank``
     - dddebb7
     - 70.4
     - 36.7
     - 53.1%
   * - ``uoc_train``
     - 833878a
     - 25.8
     - 15.0
     - 56%
   * - ``uoc_train``
     - dddebb7
     - 58.8
     - 24.8
     - 55.5%

Not checked here: timing with a built clock tree, hold at the fast corner, and routing. The top's
placement is recorded in Top placement timing.
