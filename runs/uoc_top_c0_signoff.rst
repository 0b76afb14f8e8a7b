C0 top sign-off, excerpt
========================

Check lines and verdict of sign-off 1.6d on uoc_top_c0 with --record, working tree of
f2b73d9 (record C0 recovery); notes left out.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         [message shortened: the locked limits were not beside this working tree]
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    6 of 6 items passed, 54 s
   PASS  equiv        6 of 6 items passed, 73 s
   PASS  design       14 of 14 items passed, 77 s
   PASS  rtl          6 of 6 items passed, 87 s
   PASS  bench        13 of 13 items passed, 102 s
   N/A   antenna      the kit has no antenna rules
   PASS  gatesim      20 of 20 items passed, 207 s
   PASS  coverage     3 of 3 items passed, 314 s
   PASS  crossings    2 of 2 items passed, 328 s
   PASS  frozen       4 of 4 items passed, 331 s
   PASS  mutants      2 of 2 items passed, 438 s
   PASS  grid         7 of 7 items passed, 1445 s
   PASS  lvs          7 of 7 items passed, 1986 s
   PASS  electrical   13 of 13 items passed, 2213 s
   PASS  parasitics   3 of 3 items passed, 2216 s
   PASS  corners      11 of 11 items passed, 2217 s
   PASS  slack        36 of 36 items passed, 2217 s
   PASS  placement    4 of 4 items passed, 2232 s
   PASS  drc          3 of 3 items passed, 2721 s
   PASS  exceptions   3 of 3 items passed, 2880 s
   PASS  constrained  19 of 19 items passed, 2880 s
   PASS  clocks       10 of 10 items passed, 2880 s
   PASS  sdc          22 of 22 items passed, 2881 s
   ERROR power        0 of 1 items passed, 3072 s
           error run: macro.report: there is no file build/signoff/uoc_train_c0/report.json
   ERROR ir           0 of 1 items passed, 3072 s
           error run: macro.report: there is no file build/signoff/uoc_train_c0/report.json
   PASS  macros       11 of 11 items passed, 3143 s
   PASS  routing      6 of 6 items passed, 3385 s
   ERROR levels       0 of 1 items passed, 0 s
           error run: macro.report: there is no file build/signoff/uoc_train_c0/report.json
   FAIL  goals        4 of 5 items passed, 0 s
           fail placed_cells: 29032 (at most 27300)
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL uoc_top_c0 (not signed off): 25 passed; failed: power, ir, levels, goals; not applicable: lock, antenna, rebuilt, faults, record
