Training sign-off
=================

The training partition was taken through the clock tree, routing, fill, GDS and its views,
and the sign-off command ran every check in both modes at the SS, TT and FF corners.

First run
---------

The first whole run, on the layout of commit 4110940, failed on IR drop and one DRC marker:

.. code-block:: text

   FAIL  ir    drop/VDD: 7.4741 % (at most 1), 52.3 mV at perf_drop_count[31]$_SDFF_PP0_ (125.523, 63.99)
   FAIL  ir    drop/VSS: 1.3727 % (at most 1), 9.61 mV at input8519 (41.877, 64.26)
   FAIL  drc   rule/V0.M1.AUX.3: 1 ... at (80.11, 49.27) in uoc_train

The drop rose steadily along the two top rows (0.6986 V at the west end to 0.6477 V at the
east), while every other row stayed within 1.2 mV. The power grid leaves its M5 straps out of
the band of M5 pins on the north edge (they ended at y = 63.473 um), so the rails of the two
top rows were reached only at their ends. Running the straps to the core's edge alone did not
help (7.0% on VDD). The core now stops two rows short of the pin edge, so no cell sits on those
rails. The V0 marker had the same cause as the bank's, and signals are now routed from M2 up.

Result
------

The second run, on commit 92f20a1, ended ``SIGNOFF PASS uoc_train: 26 passed``.

.. list-table::
   :header-rows: 1

   * - figure
     - first run (4110940)
     - second run (92f20a1)
   * - IR drop, VDD
     - 7.47%
     - 0.17%
   * - IR drop, VSS
     - 1.37%
     - 0.73%
   * - setup slack, func SS
     - +50.9 ps
     - +39.8 ps
   * - hold slack, func FF
     - +10.6 ps
     - +10.1 ps
   * - core area
     - 8,258.7 um2
     - 8,189.3 um2, utilization 57.1%
   * - power, workload at TT
     - 5.05 mW
     - 5.13 mW

.. code-block:: text

   PASS  slack   setup/func/SS 0.039829 ns ... upd_record_valid[5] to record_q[95]$_DFFE_PP_/D
   PASS  slack   hold/func/FF 0.010084 ns ... upd_record[16] to record_q[16]$_DFFE_PP_/D
   PASS  clocks  port_skew/func/SS/core_clk 0.0055126 ns (at most 0.05555)
   PASS  ir      drop/VSS 0.72957 % (at most 1), 5.11 mV at u_table.entry_delta[600]$_DFFE_PP_ (98.793, 0)

The own checks on the routed layout: SLVT 0 of 35,763 cells, hold buffers 0.38% of cell area,
scan chains of 730, 730, 730 and 727 flops shifting bit for bit, idle power 4.7% of loaded.

Open
----

The worst VSS drop, 0.73%, sits on the south edge rail and leaves 0.27 points to the limit.
The DRC deck ran on 36 of the die's 91 windows. Training's control mutants stand at 16 of 20
(the bar is 70%); the four survivors in the line table and merge were not examined.

Repeated runs
-------------

The whole run was repeated at ac3a7db and 0a35e5f, and again on the working tree that became
9118ac5, whose GDS files carry no time stamps and whose layout is the same. Each repeat ended
in SIGNOFF PASS with the figures above; the last reads ``SIGNOFF PASS uoc_train: 27 passed``,
one passed check more than the run of 92f20a1 counted.
