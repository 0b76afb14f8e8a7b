Top sign-off
============

The whole sign-off run of the top (``signoff run signoff/uoc_top.toml --record``) was made at
commit 63ba91f on the routed layout of 1e65cda, built with four threads. It took 84 minutes,
most of them in DRC (320 of the die's 1,600 windows) and LVS. The partitions enter it as their routed views (LEF, Liberty for SS, TT and FF, each
written in a session of its own from constraints without driving cells) and their GDS. A clean
clone of commit 9a85dd6 rebuilt both partitions to the same final DEF, byte for byte, and a clean
clone of 1e65cda rebuilt the top's.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL uoc_top (not signed off): 26 passed; failed: ir, electrical, levels;
     not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=5957.9 wire_length_um=8.4079e+05 power_mw=154.3
     setup_slack_ns=0.050083 hold_slack_ns=0.00707 timed_endpoints=32286

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, structure, design, bench, coverage
     - pass
   * - equiv, rtl
     - pass, with scan_en and the partitions' scan inputs held at 0
   * - gatesim, crossings
     - pass
   * - mutants
     - pass, 29 of 30 caught (96.7%) and 19 of 20 control (95%)
   * - placement, macros, grid
     - pass
   * - routing
     - pass, no marker
   * - drc
     - pass, no rule beyond those that stock blocks break
   * - lvs
     - pass
   * - parasitics, corners, slack
     - pass; setup +50.1 ps (SS), hold +7.1 ps (FF), both modes
   * - clocks, sdc, constrained, exceptions
     - pass
   * - power
     - pass, 154.3 mW with 4 x 33.22 mW of banks and 5.13 mW of training loaded
   * - ir
     - **fails**: VSS 3.97% against 2%, VDD 1.11%
   * - electrical
     - **fails**: slew over 120 ps on 877 pins at SS, 42 at TT, 4 at FF
   * - levels
     - **fails**: no run of the partitions' own judged their present GDS files
   * - record
     - 18 figures written to ``runs/signoff.csv``

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 4821 s
           fail drop/VSS: 3.9706 % (at most 2), 27.8 mV at input21581 (147.069, 399.6)
   FAIL  electrical   7 of 13 items passed, 3379 s
           fail slew/func/SS: 877 pins over; worst rebuffer29945/A 0.3436 ns (at most 0.12),
             wire35519/A 0.2483 ns (at most 0.12)
   PASS  drc          3 of 3 items passed, 3349 s
   PASS  lvs          7 of 7 items passed, 3038 s

Timing
------

Sign-off's setup slack is +50.1 ps at SS and its hold slack +7.1 ps at FF, in both modes. The
routing stage's own report on the same layout gave +32.7 ps and +9.1 ps. Flat timing of all
levels passes at SS and FF in both modes (record Own checks).

Open items
----------

Each stands in ``signoff/pending``.

- Slew. Most of the 877 pins are the scan-enable inputs of the ops queue's flops, up to 181 ps
  at SS. The clock-tree stage builds the scan-enable tree on estimated wires and then keeps it
  from every repair, so the routing stage's repair did not see it. A few long nets remain as
  well (rebuffer29945/A at 344 ps, and the east clock trunk's buffer input at 214 ps).
- IR drop. The grid generator removed the M2-to-M5 vias of the rails on the die's north and
  south edges (PDN-0195), because the core reaches the die's edge, so the cells of those rows
  hang on their rails alone. The worst VSS drop is at an input buffer on the north edge.
- Levels. The ECO stage, added after the partitions' sign-off runs, wrote their GDS files again
  with the same layouts, and the check asks for a run of each partition on the files that the
  top reads. Both partitions passed again on the present files at 0a35e5f, after this run.
