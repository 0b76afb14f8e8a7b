Runs
====

Each row is one run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C)
with ideal clocks, scan flops, the partition clock gates, 5% derates (10% on the macros) and the
33 ps setup uncertainty in, read from the placement stage's summary. Hold is read at the slow
corner only until the clock tree exists. Overflow and DRC counts come from global and detailed
routing, which no run below has reached. Cell counts are placed instances without the macros and
partitions, taps included.

.. list-table::
   :header-rows: 1

   * - level
     - commit
     - stage reached
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
     - record
   * - ``uoc_bank``
     - 833878a
     - placement
     - -2.1
     - -0.002
     - 22.3
     - not run
     - not run
     - 22,795
     - not read
     - Placement at 900 MHz
   * - ``uoc_train``
     - 833878a
     - placement
     - 25.8
     - 0
     - 15.0
     - not run
     - not run
     - 34,855
     - not read
     - Placement at 900 MHz
   * - ``uoc_top``
     - 6bb68ce
     - placement
     - -1,218.1
     - -428
     - 39.4
     - not run
     - not run
     - 59,206
     - not read
     - Top placement timing
   * - ``uoc_top``
     - cc79e32
     - placement
     - 84.5
     - 0
     - 34.0
     - not run
     - not run
     - 63,028
     - not read
     - Top placement timing
   * - ``uoc_bank``
     - dddebb7
     - placement
     - 70.4
     - 0
     - 36.7
     - not run
     - not run
     - 25,255
     - 3,018
     - Placement at 900 MHz
   * - ``uoc_train``
     - dddebb7
     - placement
     - 58.8
     - 0
     - 24.8
     - not run
     - not run
     - 35,686
     - 4,587
     - Placement at 900 MHz
