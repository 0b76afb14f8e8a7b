B0 ECO
======

The B0 stepping takes hold uncertainty to 10 ps and data transition to 90 ps. Its ECO stage
(``make LEVEL=... eco_b0``) starts from each level's A0 final database, applies the patched
constraints, and repairs by class on extracted wires: data slew first, then hold with the kit's
delay cells, then setup, each judged before the next, with every clock net and clock cell kept.
The counts below are from the stage's reports on the A0 layouts of c9dd7dc (the bank's and the
training partition's B0 databases were built from them; the move check compares final DEFs).

.. list-table::
   :header-rows: 1

   * - level
     - data pins over 90 ps at SS, A0
     - by class
     - FF hold, A0 layout on B0 limits
     - after the ECO
     - added, resized, moved
   * - ``uoc_bank``
     - 49 (worst 106.7 ps)
     - scan enable 26, logic 23
     - +9.0 ps
     - 0 data pins over, setup +104.2 ps, hold +9.0 ps at FF
     - 27, 33, 0 of 31,975 (0.00%)
   * - ``uoc_train``
     - 93 (worst 113.8 ps)
     - scan enable 63, merge 10, line table 8, logic 8, reset copy 4
     - +3.9 ps
     - setup +29.9 ps at SS, hold +3.9 ps at FF
     - 20, 10, 2 of 36,830 (0.01%)
   * - ``uoc_top``
     - 2,063 (worst 117.2 ps)
     - scan enable 2,026, logic 35, fill bus 2
     - +6.6 ps
     - not finished
     - 829, 440, 399 of 52,459 (0.76%) after the first round

The partitions' B0 sign-off runs (``signoff/uoc_bank_b0.toml`` and ``signoff/uoc_train_b0.toml``,
on the working tree that became d69c014) passed every check but ``record``, which fails until the run has
rows in ``runs/signoff.csv``. Repeated with ``--record`` at 2d9a642, they pass::

   SIGNOFF PASS uoc_bank_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS uoc_train_b0: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

Their earlier runs with ``--only sdc,electrical,slack`` showed sign-off holding B0 to its own
limits: bank hold +8.2 ps and training +5.0 ps at FF with the 10 ps uncertainty, setup +119.2 ps
and +40.3 ps at SS, and no pin over 90 ps.

The top's ECO is not finished. Its scan enable tree holds nearly all of its pins over 90 ps. An
earlier version of the stage left 145, 69 and then 114 routing markers at the hub in its second
slew round. With each new cell joining the region that holds most of its loads, the rounds took
the pins over 90 ps from 94 to 9, 4, 5, 5, 4, 3 and 4, and the stage ends with 4 scan enable
buffer inputs at up to 100.1 ps and fails (its database is kept as ``8_eco_failed.odb``). It had
then added 1,089 cells, resized 483 and moved 426 of 52,459 (0.81%), with hold +4.6 ps at FF and
setup +55.9 ps at SS. The
top's B0 database, its views, its sign-off run, the flat timing of B0 and the proof of each B0
netlist against its A0 netlist were therefore not made. Release 1.0, whose bar is SIGNOFF PASS at
every level of both revisions from one clean run, was not run.

Sign-off reads the B0 limits from the patched constraints alone. A B0 configuration cannot set
``max_slew_ns`` against the included locked file, and a tighter clock uncertainty there validates
but does not bind (the A0 constraints with 5 ps still passed ``sdc``). This stands in
``signoff/pending`` as a fault of the command, and ``make check-b0-limits`` holds each patched
constraint file to 10 ps and 90 ps; ``make check-cases`` shows it failing on an unpatched copy.
