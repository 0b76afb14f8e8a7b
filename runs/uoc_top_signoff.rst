Top sign-off
============

The whole sign-off run of the top (``signoff run signoff/uoc_top.toml --record``) was made at
commit 82a26df on the routed layout of 1233e67, built with four threads. It took 78 minutes,
most of them in DRC (320 of the die's 1,600 windows), LVS and the IR-drop analysis. The
partitions enter it as their routed views (LEF, Liberty for SS, TT and FF, each written in a
session of its own from constraints without driving cells) and their GDS, which their own runs
on the working tree of 9118ac5 judged. The layout of 1233e67 was built twice, once in a
scratch folder and once in the build folder, to the same final DEF byte for byte.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL uoc_top (not signed off): 28 passed; failed: clocks;
     not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=5417.5 wire_length_um=8.3173e+05 power_mw=153.9
     setup_slack_ns=0.051454 hold_slack_ns=0.010772 timed_endpoints=32286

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
     - pass, no marker, no open, no short
   * - drc
     - pass, no rule beyond those that stock blocks break
   * - lvs
     - pass
   * - parasitics, corners, slack
     - pass; setup +51.5 ps (SS), hold +10.8 ps (FF), both modes
   * - electrical
     - pass; worst data slew 112.2 ps at SS (``load_slew34374/A``), 86.6 ps at TT
   * - ir
     - pass; VDD 1.11%, VSS 1.10% (limit 2%)
   * - power
     - pass, 153.9 mW with 4 x 33.22 mW of banks and 5.13 mW of training loaded
   * - clocks
     - **fails** on port skew at SS: 61.0 ps against 55.55 ps; clock slew 31.5 ps at TT,
       port skew 42.9 ps at TT and 32.6 ps at FF pass
   * - sdc, constrained, exceptions, levels, goals
     - pass
   * - record
     - 18 figures written to ``runs/signoff.csv``

.. code-block:: text

   FAIL  clocks       9 of 10 items passed, 3661 s
           fail port_skew/func/SS/core_clk: 0.061044 ns (at most 0.05555),
             u_ops_queue.head[288]$_DFF_P_/CLK at 0.4622, mean 0.5233; 116 of 1030 port registers over
   PASS  ir           2 of 2 items passed, 4488 s
           drop/VDD 1.1111 % (at most 2), 7.78 mV at u_bank3 (195.401, 152.661)
           drop/VSS 1.0986 % (at most 2), 7.69 mV at u_bank1 (195.699, 312.814)
   PASS  electrical   13 of 13 items passed, 2676 s
   PASS  levels       2 of 2 items passed, 0 s

Timing
------

Sign-off's setup slack is +51.5 ps at SS (``fill_count[2]`` to ``u_fill.data_q[64]``) and its
hold slack +10.8 ps at FF, in both modes. The ECO stage's own report on the same layout gave
+56.6 ps and +11.4 ps. Flat timing of all levels passes at SS and FF in both modes (record Own
checks).

Earlier run
-----------

The run of 63ba91f on the layout of 1e65cda failed three checks, each now passing:

- ir: VSS 3.97% at an input buffer on the north edge. The core reached the die's edges, and the
  grid generator dropped the edge rails' M2-to-M5 vias (PDN-0195). The core now stands one row
  inside the north and south edges (b2abb92).
- electrical: data slew over 120 ps on 877 pins at SS, most of them scan-enable pins of the ops
  queue, and two clock trunk nets. The ECO stage now repairs slew on the extracted wires with
  scan_en free (b534e1f), and the trunk buffers stay on their trunks (48d0ec6).
- levels: the partitions' GDS files had been written again after their own runs. GDS files now
  carry no time stamps (9118ac5), so a rebuild of an unchanged partition gives the same file.

A run on the layout of 48d0ec6 was stopped once electrical had passed and failed only on its
stale pending row; the rows that the changes close were then dropped (82a26df).

Open item
---------

It stands in ``signoff/pending``.

- Port skew at SS. 116 of the 1,030 port registers lie more than 55.55 ps from the mean clock
  arrival of 523.3 ps, the worst the ops queue's head register ``u_ops_queue.head[288]``, behind
  one of the head's four quarter gates, at 462.2 ps. The top's tree balances the mean arrival
  of each tap's region; the gates of a region each drive a subtree of their own, which the tree
  builder does not balance against the others, and the ECO stage upsized one head gate (ICGx2 to
  ICGx4) for slew. The next step is a balance of each gate's subtree in the clock-tree stage,
  judged by this check before routing.
