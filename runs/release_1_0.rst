Release 1.0
===========

Release 1.0 is commit 12c19f4. It was cloned into an empty folder, with an empty build folder
and an empty HOME, and built and signed off there with::

   make signoff SIGNOFF_ARGS=--record

That one run rebuilt A0 at every level from the RTL to GDS, ran the B0 ECO stage on each
level's A0 database, ran sign-off on the six configurations, the own checks on both steppings,
the proof of each B0 netlist against A0, and the hand-off. Its six layouts are byte for byte
those of the working builds that the records B0 ECO and Closure of revision A0 describe (final
DEFs compared by checksum). ``signoff run --release`` then ran on each configuration in the same
folder, on the same build, against the record that the first runs had written.

The clone lies outside the project's parent folder, so sign-off's ``lock`` check, which compares
the locked limits with the originals there, had nothing to read and reports N/A in every run of
this record; ``signoff lock`` passes in the working tree of bd637fc (``LOCK PASS``, 0 of 3 locked files missing or changed).

Sign-off with ``--record``
--------------------------

The partitions' four runs passed. The two top runs went side by side, and the out-of-memory
killer stopped both: a top run peaks at about 22 GB here (the A0 run was at 21.7 GB when it was
killed). ``make signoff`` therefore ended with ``signoff: 2 steps failed``, and the top's B0 run
was started again alone on the same build::

   SIGNOFF PASS uoc_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS uoc_train: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS uoc_bank_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS uoc_train_b0: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
   uoc_top: Killed
   uoc_top_b0: Killed
   SIGNOFF PASS uoc_top_b0: 29 passed; not applicable: lock, antenna, rebuilt, faults, record   (run again)

The top's A0 record run was not repeated: its layout is the one whose figures the record already
holds (clean run of c9dd7dc, same final DEF), and its release run below compares against them.
The record file with the top's B0 rows was committed after the release commit (bd637fc); the
partitions' figures came out as recorded before.

Top B0 figures: setup +56.6 ps at SS, hold +7.5 ps at FF on 10 ps of uncertainty, no data pin
over 90 ps (worst at SS 52.3 of 56.8 ps of the pin's own limit), port skew 25.6 ps at SS against
55.55 ps, clock slew 29.5 ps at TT, IR drop 1.11% (VDD) against 2%, power 153.88 mW with the
B0 partitions.

Release runs
------------

``signoff run signoff/NAME.toml --release --out build/signoff_release/NAME`` on each
configuration, one top run at a time, the partitions' runs beside the first::

   SIGNOFF PASS uoc_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS uoc_train: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS uoc_bank_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS uoc_train_b0: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS uoc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The top's A0 release run read setup +59.7 ps at SS, hold +12.8 ps at FF, port skew 26.2 ps at
SS, clock slew 29.3 ps at TT, IR drop 1.11% and 153.92 mW, the figures of the record, and its
``record`` check passed. The top's B0 release run, started after it alone, passed every check,
``levels`` and ``record`` included::

   SIGNOFF PASS uoc_top_b0: 30 passed; not applicable: lock, antenna, rebuilt, faults

So every level of both revisions passed sign-off and its release run: release 1.0 is signed
off at 12c19f4.

Own checks, proofs and hand-off
-------------------------------

From the same ``make signoff``:

* ``make checks`` (A0): ``checks: 0 of 10 failed``. SLVT 0%; hold buffers 1.04%, 0.38%, 1.47%;
  utilization 54.4% and 57.1%; clock-gate proofs and four-state reset; flat timing func SS
  setup +45.0 ps and hold +30.7 ps, FF hold +11.3 ps, shift passes; every scan chain shifts;
  idle power 7.6% of full load; memory clock lead in its window.
* ``make REVISION=b0 checks``: ``checks: 0 of 10 failed``. Hold buffers 1.04%, 0.38%, 1.44%;
  utilization 54.4% and 57.2%; flat timing with every level's B0 netlist and parasitics func SS
  setup +45.5 ps and hold +25.7 ps, FF hold +6.3 ps on 10 ps; scan, idle power (7.6%), SLVT and
  memory lead pass.
* B0 against A0, register by register with the scan paths::

     PASS equivalence uoc_bank: build/uoc_bank_b0/final.v is equal to build/uoc_bank/final.v, register by register
     PASS equivalence uoc_train: build/uoc_train_b0/final.v is equal to build/uoc_train/final.v, register by register
     PASS equivalence uoc_top: build/uoc_top_b0/final.v is equal to build/uoc_top/final.v, register by register

* ``make handoff`` wrote ``build/handoff/a0`` and ``build/handoff/b0`` for the three levels
  and ``b0/eco``.

ECO by level
------------

.. list-table::
   :header-rows: 1

   * - level
     - before: data pins over at SS (judged at)
     - after
     - FF hold before / after
     - added, resized, moved, removed
   * - ``uoc_bank``
     - 49 (90 ps)
     - 0
     - +9.0 / +9.0 ps
     - 24, 19, 0 (0.00%), 0
   * - ``uoc_train``
     - 93 (90 ps)
     - 0
     - +3.9 / +3.9 ps
     - 21, 9, 2 (0.01%), 0
   * - ``uoc_top``
     - 2,963 (85.5 ps; 2,061 at 90 ps)
     - 0
     - +6.6 / +8.4 ps
     - 1,217, 383, 496 (0.95%), 0

Hold is the ECO stage's own figure over the 10 ps uncertainty; classes and rounds are in the
record B0 ECO.

Not run
-------

* The top's A0 run with ``--record`` (killed, above).
* ``make check-cases`` was not part of the release run. It ran in the working tree of bd637fc,
  where each of its 18 bad inputs failed its check as it must.
