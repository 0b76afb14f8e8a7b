Clock leads on the line-table layout
====================================

The whole ``make signoff`` of 94aa0f9 (record Layout of the line-table repair) passed sign-off
at every level of A0 and B0, but two own checks failed at both, and the C0 top had no layout:

.. list-table::
   :header-rows: 1

   * - item
     - whole ``make signoff`` of 94aa0f9
   * - own check flat timing, functional mode at SS
     - setup -10.7 ps (A0) and -9.2 ps (B0), from ``retire_record`` into training's ``record_q``
   * - own check memory clock lead, bank
     - ``u_data1`` 9.1 ps ahead of the registers' mean at FF, against 10 ps or more (33.0 ps at
       SS)
   * - worst transition on a clock net (read on sign-off's extraction, not checked)
     - top trunk buffers up to 66.9 ps, a partition clock buffer's input 75.7 ps, against 60 ps
   * - C0 top
     - no layout: detailed routing leaves 59 markers in the spine south of the hub

This record finds the cause of the first three, what the mends gave, and what was tried on the
fourth.

Memory clock lead
-----------------

The bank's tree stage takes the memories' clock pins off the tree, hangs each on a net of the
tree over a chain of BUFx16f every 100 um, and puts delay buffers in front of each chain until
its pin leads the registers' mean by 50 ps at SS. A pin that its chain leaves late gets no delay
buffer, and nothing made it earlier. Timed on the bank's tree-stage database of 94aa0f9 (wires
estimated as the stage estimates them), at SS, the clock reaches the partition gate's output at
125.8 ps; from there ``u_data1``'s chain, two BUFx16f over 139.4 um, takes 66.9 and 67.8 ps,
and a register's branch, three buffers of the tree, 44 to 53 ps a buffer. The chain across the
bank took as long as the registers' own tree, and the only net of the tree early enough to hang
it on is the gate's own. The stage put ``u_data1`` 33.6 ps ahead of the registers' mean at SS
(276.4 ps) and 7.9 ps at FF; sign-off's extraction reads 33.0 and 9.1 ps.

The mend (6d87cd0), in the tree stage:

* delay buffers go in front of the first level of the registers' tree, beside the gate, until
  every memory leads by 50 ps at SS and by 15 ps at FF on the stage's estimate (the plan asks
  10 ps at FF); the memories' own delays are then fitted again, and none is taken that would
  leave a pin under 15 ps at FF;
* a memory's chain starts at the gate where its first wire would be longer than 20 um: the
  gate's net carried 55 and 83 um of wire to the hint macros' buffers and 39 and 59 um to the
  data macros' chains, and its pins read up to 61.6 ps on the extracted layout (found by the new
  clock-transition check below, on a first build of this mend).

The stage then put one buffer in front of the registers' tree (registers at 300.0 ps at SS,
against 276.4 ps before), and on the routed bank, read on the SPEF that the flow extracts as
sign-off does:

.. list-table::
   :header-rows: 1

   * - memory
     - lead at SS
     - lead at FF
   * - ``u_data0``
     - 56.2 ps
     - 21.9 ps
   * - ``u_data1``
     - 57.1 ps
     - 22.2 ps
   * - ``u_data2``
     - 59.6 ps
     - 27.5 ps
   * - ``u_hint_hi``
     - 53.4 ps
     - 28.6 ps
   * - ``u_hint_lo``
     - 49.1 ps
     - 24.9 ps
   * - ``u_tag``
     - 37.4 ps
     - 23.4 ps

The registers' mean stands at 294.2 ps at SS and 162.7 ps at FF; the bank's routing stage reads
+68.3 ps of setup at SS and +13.0 ps of hold at FF. The B0 bank keeps this tree.

Clock-net transition
--------------------

The constraints hold clock paths to 60 ps of transition, and sign-off's electrical check does
not count clock-net pins against that limit. A new own check (``clock_transition``, f019db9)
times each level on its routed layout with the parasitics that sign-off extracts (the top with
its partitions' routed views of the same stepping) and fails on any pin of a clock net over
60 ps. Its bad case, a 10 ps limit on the bank, fails as it must. On the working tree's builds:

.. list-table::
   :header-rows: 1

   * - level
     - worst clock-net pin at SS
   * - ``uoc_bank`` before the first-wire buffers
     - 61.6 ps at ``memory_clock10983/A``, on the gate's net (fails)
   * - ``uoc_bank``
     - 50.8 ps at a data macro chain's first buffer
   * - ``uoc_train``
     - 44.8 ps at a register's clock pin
   * - ``uoc_top``
     - 58.8 ps at ``clock_trunk_gates_south35720/A``, a trunk buffer
   * - ``uoc_bank_c0``, ``uoc_train_c0``
     - 49.7 ps and 48.1 ps

The figures of the whole run are in section Whole make signoff.

Flat timing
-----------

The records enter the top at ``retire_record`` and reach training's ``record_q`` with no
register of the top between, so training's clock must meet the top's. The top's tree stage hangs
each partition's clock pin on a net of the tree with one buffer, chosen on the estimate of the
unbuffered wire, and then delays the pins that came early; the wire repair after it buffers the
long wires, which makes them later. On the layout of 94aa0f9 it aimed training's pin at 213.0 ps
and hung it at 360.6 ps, training's registers came 79.9 ps after the top's in flat timing, and
the hold repair's delay on the records' paths left their setup short.

On the bank of 6d87cd0 the same stage aims training's pin at 226.2 ps and hangs it at 354.7 ps,
still 128.5 ps after its aim; but once the partitions were hung and the wire repair had run, the
west and south regions came later too (480.1 to 544.8 ps and 496.2 to 558.9 ps), and the balance
of the regions brought the top's registers to 555.5 ps. Training's registers end 4.2 ps before the
top's at SS after the stage (551.3 ps), and -12.4 and +7.3 ps from them at SS and FF on the
stage's final estimate. So flat timing now passes on this layout (func SS setup +14.7 ps,
hold +19.5 ps; FF hold +12.0 ps, on the working tree's builds), but by the regions' delay, not
by the hang.

The stage now takes each partition's register arrival into the time that the regions are
balanced to after the partitions (58723ad): a partition later than every region makes the top's
registers later, and the partitions' own delays bring the early ones up. On this layout training
stood at 554.3 ps against a latest region of 558.9 ps at that point, so the stage's database is
byte for byte the one without the change. The hang itself is unchanged: a pin is still chosen on
the unbuffered wire's estimate (section Weakness found).

A trial, not kept, mended the hang itself: each partition's pin got its own buffer 2 um in front
of it, fed over a chain of trunk buffers from a trunk net, with the chain built for every
candidate net before the choice, no wire of the chain or of the trunk longer than the wire
repair's limit, and the trunk's step cut to 90 um. On the A0 top the stage then put every
partition's registers within 5 ps of the top's (training at 342.2 ps, registers 538.8 ps against
539.9 ps), with no wire repair after the partitions. But detailed routing left 32 markers at
x = 160 to 172 um, y = 223 to 227 um, in the spine just south of the hub, where trunk and chain
buffers of 16 drives now stood (y = 221 to 230 um); the ECO stage's reroutes left 679. With a
keep-out for those buffers from 25 um south of the hub through it, 28 markers were left at the
same place. The stage's database of the flow above, on the same placement, routed with no
marker. On the C0 top a first form of the trial left 71 to 197 violations in detailed routing's
later passes and 2,292 markers after the ECO stage's reroutes, at x = 160 to 173 um, y = 211 to
219 um.

C0 top
------

Unchanged: its tree, routing and ECO scripts are those of 94aa0f9, and its partitions' final
layouts, rebuilt from unchanged scripts (the C0 bank's stages read the A0 bank's settings file,
which gained two settings that its own tree stage does not read), came out as in the working
tree. In the whole run below its tree stage ended at +0.4 ps at SS, global routing left 12 gcell
edges one track short at block edges, the routing stage's repair reached -45.6 ps on global
routes, detailed routing left 59 markers in the spine south of the hub, and the ECO stage's
three tries left 569, 2,001 and 2,433 markers and failed, as in the run of 94aa0f9. The C0 top
has no layout.

Whole make signoff
------------------

One whole ``make signoff SIGNOFF_ARGS=--record`` of 58723ad ran in a clone beside the project
(``../main-clean-58723ad``) with an empty build folder and an empty HOME, lock checked, from
16:07 UTC to 20:13. Every final DEF of the A0, B0 and C0 partitions and of the A0 and B0 tops
came out byte for byte as in the working tree's builds. Sign-off:

.. code-block:: text

   SIGNOFF PASS uoc_bank: 28 passed
   SIGNOFF PASS uoc_train: 27 passed
   SIGNOFF PASS uoc_top: 29 passed
   SIGNOFF PASS uoc_bank_b0: 29 passed
   SIGNOFF PASS uoc_train_b0: 28 passed
   SIGNOFF PASS uoc_top_b0: 30 passed
   SIGNOFF OPEN uoc_bank_c0 (not signed off): 28 passed; open: goals
   SIGNOFF PASS uoc_train_c0: 28 passed
   SIGNOFF FAIL uoc_top_c0 (not signed off): 6 passed; failed: gatesim, equiv, rtl, ... goals
   signoff: 4 steps failed

The four failed steps are the C0 top's build, its sign-off run, the C0 own checks and the
hand-off. The pending row ``uoc_top_c0:*`` did not turn the C0 top's run OPEN; its levels and
goals checks ended in errors for want of a layout.

Own checks: A0 ``checks: 0 of 11 failed`` and B0 ``checks: 0 of 12 failed``; flat timing func
SS setup +14.7 ps (B0 +14.8 ps), hold +19.5 ps (B0 +15.0 ps), FF hold +12.0 ps (B0 +7.0 ps on
10 ps); the bank's memory leads as in section Memory clock lead; clock-net pins at most 50.8,
44.8 and 58.8 ps in bank, training and top. C0 ``checks: 8 of 11 failed``: training's
utilization (59.2%), every check that reads the C0 top, and the clock-net transition check,
whose rule built the C0 level's name as ``$level_c0``, an unset shell variable, so that it ran
on no C0 level; mended in 0d32662, it reads the C0 bank at 49.7 ps and the C0 training at
48.1 ps on the working tree's C0 layouts, which equal the run's by checksum, and fails on the
C0 top. Each level's B0 netlist is proved equal to its A0 netlist. The hand-off holds A0, B0
and the C0 partitions and fails on the C0 top, which it leaves out.

Weakness found
--------------

* The top's tree still chooses the net and place of a partition's clock pin on the unbuffered
  wire's estimate. On this layout training's pin stands 128.5 ps after its aim, and the top's
  registers came to it only because the regions were made later too; the balance added in
  58723ad brings the regions to a late partition, but a partition hung late puts the whole top
  later.
* In flat timing the partitions' registers come after the top's: the banks' 15.1 to 20.9 ps and
  training's 24.9 ps at SS, 6.2 to 18.9 ps and 30.6 ps at FF. The tree stage balanced them
  within 8.4 ps on its estimate; the top's own registers come earlier on the extracted layout
  (529.4 ps in flat timing's sample against 555.5 ps on the stage's estimate).
* The top's worst clock-net pin, a trunk buffer's input, reads 58.8 ps against 60 ps.
* The spine just south of the hub routes clean or not by small changes to the clock buffers
  that stand there (section Flat timing): the A0 top's detailed routing found no marker on the
  flow of 58723ad and 28 to 32 with the trial's buffers.
