B0 ECO
======

The B0 stepping takes hold uncertainty to 10 ps and data transition to 90 ps. Its ECO stage
(``make LEVEL=... eco_b0``) starts from each level's A0 final database, applies the patched
constraints, and repairs by class on extracted wires: data slew first, then hold with the kit's
delay cells, then setup, each judged before the next, with every clock net and clock cell kept.
Each round adds and resizes cells, legalizes only those, routes only their nets again and
extracts; the counts below are the stage's census before the first round and after the last
(``build/LEVEL_b0/reports/8_eco_summary.rpt``, one report a round beside it). Hold and setup
figures are slacks on the stage's own extraction, hold over the 10 ps uncertainty.

The layouts are those of a3f07fc for the top and of 49f3f69 for the partitions (the later
changes to the stage left the partitions' final DEFs byte for byte the same).

Data transition by class
------------------------

.. list-table::
   :header-rows: 1

   * - level
     - A0 layout on B0 limits, pins over at SS
     - by class
     - rounds
     - after the ECO
   * - ``uoc_bank``
     - 49 (worst 106.7 ps); 6 clock pins over 60 ps at SS
     - scan enable 26, logic 23
     - 1 (49 to 0)
     - 0 data pins over 90 ps at any corner; the 6 clock pins are left as A0 built them (the
       tree is frozen) and sign-off judges clock slew at TT
   * - ``uoc_train``
     - 93 (worst 113.8 ps)
     - scan enable 63, merge 10, logic 8, line table 8, reset copies 4
     - 1 (93 to 0)
     - 0 data pins over 90 ps at any corner
   * - ``uoc_top``
     - judged at 85.5 ps: 2,963 (worst 117.2 ps); at 90 ps: 2,061
     - at 85.5 ps: scan enable 2,883, logic 72, ops queue 3, bank pins 4, fill bus 1; at
       90 ps: scan enable 2,026, logic 35
     - 3 (2,963 to 80, 4 and 0)
     - 0 data pins over 85.5 ps at any corner

The top is judged 5% under the limit (``eco_b0_slew_aim_margin``). On its first B0 layout, which
the stage had left with no pin over 90 ps on its own extraction, sign-off's electrical check
read 4 scan enable pins at up to 93.3 ps at SS (sign-off times the slow corner with maximum RC).
The partitions' B0 sign-off runs read no pin over 90 ps without a margin, so theirs is 0.

Long one-load and few-load nets were the cause of the top's last misses. The repair buffers
on global routes, and after eight rounds four scan enable nets still read up to 100.1 ps, each
a buffer driving 90 to 100 um to one load; two repeaters put on them were then legalized 44 um
east of their places, outside the region that their nets cross. The stage now puts one repeater
halfway between the driver and the centre of the loads of each net still over the limit, of up
to four loads at the top and one in the partitions, in the region where the repeater stands,
before the round's repair.

Hold, setup and changes
-----------------------

.. list-table::
   :header-rows: 1

   * - level
     - FF hold, before / after
     - SS setup, before / after
     - hold buffers after
     - added, resized, moved, removed
   * - ``uoc_bank``
     - +9.0 / +9.0 ps
     - +104.3 / +104.2 ps
     - 484, 1.04% (under 10%)
     - 24, 19, 0, 0 of 31,975 (0.00% moved)
   * - ``uoc_train``
     - +3.9 / +3.9 ps
     - +29.9 / +29.9 ps
     - 203, 0.38% (under 8%)
     - 21, 9, 2, 0 of 36,830 (0.01% moved)
   * - ``uoc_top``
     - +6.6 / +8.4 ps
     - +56.8 / +58.7 ps
     - 1,040, 1.44% (under 8%)
     - 1,217, 383, 496, 0 of 52,459 (0.95% moved)

No level needed a hold or setup round: every corner kept hold above its 1 ps target over the
10 ps uncertainty on the A0 layout. The move counts are those of ``scripts/check_eco_changes.py``
on the final DEFs (an instance is every component but fill, which the stage takes out and puts
in again); its failing case is in ``make check-cases``.

The router moved one sound clock wire aside at the top, a segment of the south clock trunk by
two tracks, although the stage names no clock net to it and gives the clock nets to the router
as the nets that give way last. The stage compares every clock net's wiring with A0's after
each route and, where one differs, the late arrival at each of its load pins with A0's on
extracted wires: 0.21 ps at most here, against the stage's bound of 0.5 ps. The clock trees'
cells, sizes, places and sinks are unchanged, which sign-off's ``frozen`` check confirmed on the
top's first B0 layout (``--only`` run below).

Sign-off and proofs
-------------------

* ``signoff/uoc_bank_b0.toml`` and ``signoff/uoc_train_b0.toml``, whole runs with ``--record``
  on the working tree of a3f07fc (layouts of 49f3f69)::

     SIGNOFF PASS uoc_bank_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     SIGNOFF PASS uoc_train_b0: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

  bank setup +119.2 ps at SS and hold +8.2 ps at FF, training +40.3 ps and +5.0 ps, both on the
  10 ps hold uncertainty and with no data pin over 90 ps.
* The top's first B0 layout (49f3f69), ``--only sdc,electrical,slack,frozen,equiv``: all passed
  but electrical (4 pins at up to 93.3 ps, above), which led to the margin.
* Own checks on the B0 layouts (``make REVISION=b0 checks``, working tree of a3f07fc): 0 of 10
  failed. Flat timing with every level's B0 netlist and parasitics: func SS setup +45.5 ps and
  hold +25.7 ps, FF hold +6.3 ps, shift SS setup +5,378.5 ps; scan shifts every chain; idle power
  7.6% of full load; SLVT 0%; hold buffers 1.04%, 0.38% and 1.44%; memory clock lead in the
  window.
* Each B0 netlist is proved equal to its A0 netlist, register by register with the scan paths
  (the make target now named ``equivalence_b0``): all three levels pass; its failing case turns
  one AND of the bank into an OR.
* Cells without taps, fill and blocks (``make REVISION=b0 check-cell-count``): bank 29,379,
  training 35,784, top 40,788 (A0: 29,355, 35,763 and 39,571).

Sign-off holds B0 to its limits through the patched constraints alone. A B0 configuration
cannot set ``max_slew_ns`` against the included locked file, and a tighter clock uncertainty
there validates but does not bind (the A0 constraints with 5 ps still passed ``sdc``); tried
again with sign-off 1.6d, with the same answer. This stands in ``signoff/pending`` as a fault of
the command, and ``make check-b0-limits`` holds each patched constraint file to 10 ps and 90 ps
(it fails on an unpatched copy in ``make check-cases``).
