Bank sign-off
=============

The bank was taken through the clock tree, routing, fill, GDS and its views, and the sign-off
command ran every check in both modes (``func``, ``shift``) at the SS, TT and FF corners.

First run
---------

The first whole run, on the layout of commit 4110940, failed four checks:

.. code-block:: text

   FAIL  routing   rules/Metal_Spacing/M4: 2 ... _03572_ and inst:u_hint_lo.u_macro at 16.708 42.024 um,
                   _03892_ and inst:u_tag.u_macro at 70.183 46.824 um
   FAIL  drc       rule/V0.M1.AUX.3: 1 ... at (98.18, 77.08) in uoc_bank
   FAIL  mutants   83.333 % (at least 85), 25 of 30 caught
   ERROR record    runs/signoff.csv has no row for uoc_bank

The data macros stood flush on the hint and tag macros, and a data macro's lowest pin lies
48 nm above its edge, so the wire to it came within the M4 spacing of the macro below. The
stacked macros now stand 0.96 um apart, a whole number of M4 tracks so that the upper macro's
pins stay on them (a first gap of 1.08 um left 801 pins off track, DRT-0073). The V0 marker
sat under a router wire on M1 beside a cell pin, and signals are now routed from M2 up. The
bench gained runs for the surviving mutants (tags one bit apart in every set, one-edge resets
against each stage of a fill, merges into every buffer entry).

Result
------

The second run, on commit 92f20a1, ended ``SIGNOFF PASS uoc_bank: 27 passed`` and was recorded
in the run table of figures.

.. list-table::
   :header-rows: 1

   * - figure
     - first run (4110940)
     - second run (92f20a1)
   * - setup slack, func SS
     - +35.3 ps
     - +117.4 ps
   * - hold slack, func FF
     - +10.0 ps
     - +8.9 ps
   * - routing and DRC faults
     - 2 and 1
     - 0 and 0
   * - IR drop, VDD and VSS
     - passed, figure not kept
     - 0.36% and 0.44% (limit 1%)
   * - power, workload at TT
     - 33.25 mW
     - 33.22 mW
   * - mutants caught
     - 25 of 30
     - 28 of 30
   * - cells (taps, fill, macros out)
     - not read
     - 28,724, utilization 54.3%

.. code-block:: text

   PASS  slack   setup/func/SS 0.11945 ns ... in_update_set[2]$_DFFE_PP_/QN to u_write_buffer.credits_owed[4]
   PASS  slack   hold/func/FF 0.008882 ns ... fill_data[129] to fill_ops[129]$_DFFE_PP_/D
   PASS  clocks  port_skew/func/SS/core_clk 0.017927 ns (at most 0.05555) ... 0 of 1016 port registers over
   PASS  clocks  slew/func/TT 31.495 ps (at most 60)
   PASS  ir      drop/VDD 0.36214 % (at most 1), 2.53 mV at memory_clock10985 (42.444, 40.77)

The router's own timing after repair read setup +65.0 ps at SS and hold +12.1 ps at FF. The
own checks on the routed layout: SLVT 0 of 28,724 cells, hold buffers 0.55% of cell area, scan
chains of 893, 893, 893 and 892 flops shifting bit for bit, idle power 5.0 to 5.4% of loaded.

Open
----

The memory clock pins were aimed 50 ps ahead of the registers' mean arrival (270 ps at SS), but
landed between 22 ps behind (``u_data0``) and 90 ps ahead (``u_hint_lo``). Hold and setup pass
at every corner with that spread, but the lead is not the planned one. The DRC deck ran on 45
of the die's 225 windows, which sign-off draws at random. The macros have no layout and are
taken as their LEF pins in DRC and LVS.

Repeated runs
-------------

The whole run was repeated at ac3a7db and 0a35e5f, and again on the working tree that became
9118ac5, whose GDS files carry no time stamps and whose layout is the same. Each repeat ended
in SIGNOFF PASS with the figures above; the last reads ``SIGNOFF PASS uoc_bank: 28 passed``,
one passed check more than the run of 92f20a1 counted.
