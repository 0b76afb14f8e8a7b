Layout of the line-table repair
===============================

The whole ``make signoff`` of 59f860c (record Line table: two lines in one cycle) fell short of
what the layout before the line-table repair had met:

.. list-table::
   :header-rows: 1

   * - item
     - layout before the repair (README of 5e2ddd7)
     - whole ``make signoff`` of 59f860c
   * - ``uoc_top_b0`` sign-off
     - PASS; worst data pin 89.8 ps at SS
     - FAIL on electrical: ``load_slew39491/A`` at 91.8 ps against 90 ps at SS
   * - training's routed utilization at A0 and B0 (own check)
     - 57.8%
     - 58.2%, over the band of 56 +- 2%
   * - C0 top
     - laid out: 29,861 placed cells
     - no layout: its ECO stage fails on routing markers at the hub
   * - C0 training
     - 33,846 placed cells, 59.9%
     - 38,555 placed cells, 61.2%

This record finds the cause of each, and what the mends gave.

Cells that the repairs add on paths that met
--------------------------------------------

The setup repair before detailed routing does not stop at the failing paths: the router's log
says that it sizes all cells together, for slack and area, whichever endpoints fail, and that
most of the cells that it changes lie on paths that met. Its tree and routing stages ran it on
every level. On the layouts of 59f860c:

.. list-table::
   :header-rows: 1

   * - level, stage
     - worst setup before the repair (SS)
     - what the repair did
   * - ``uoc_train``, routing (global routes)
     - +11.0 ps, no late endpoint
     - 419 buffers in, 64 out, 4,704 cells resized: utilization 57.4% after the tree stage,
       58.0% after routing, 58.2% after the ECO stage
   * - ``uoc_train_c0``, tree
     - -15.3 ps at one endpoint
     - 7,322 buffers in, 417 out, 14,181 cells resized (+3.4% of cell area): 38,555 placed
       cells at the end
   * - ``uoc_bank``, tree
     - no late endpoint
     - 1,361 buffers in, 5,145 cells resized

The C0 stages already ran the repair only where an endpoint was late, which spared the C0 bank
but not the C0 training, where one endpoint set off the whole pass. The mend (2262437, with the
option in ``tools/`` in e7fe37d): in the tree and routing stages of every level and stepping the
setup repair runs only where an endpoint is late, and then changes the cells of failing paths
alone. The placement stage keeps the full repair, where the design is first sized.

On the working tree's builds of this change (which the whole run below rebuilt byte for byte):

.. list-table::
   :header-rows: 1

   * - level
     - 59f860c
     - this change
   * - ``uoc_train`` routed utilization (own check)
     - 58.2%
     - 57.6% at A0 and at B0
   * - ``uoc_train`` cells (routed, taps and fill left out)
     - 36,599
     - 36,111; routing stage's setup +23.3 ps at SS on extracted wires
   * - ``uoc_train_c0`` placed cells, utilization
     - 38,555, 61.2%
     - 32,116, 59.2% (59.9% before the line-table repair)
   * - ``uoc_bank`` cells
     - 29,355
     - 28,948; routing stage's setup +61.1 ps at SS (was +104.3)
   * - ``uoc_bank_c0`` cells
     - 25,324
     - 25,315 (its repairs had already run only on late endpoints)

The B0 top's pin and the extraction
-----------------------------------

The B0 ECO stage held every data pin under its 85.5 ps aim on its own extraction, and sign-off
read ``load_slew39491/A`` at 91.8 ps. The pin lies on the scan enable tree: a BUFx6f drives 98 um
of wire along the north edge to a BUFx3. Timed by the router on the B0 top's final database of
59f860c, with the functional constraints and ``scan_en`` free, the pin read:

.. list-table::
   :header-rows: 1

   * - parasitics
     - slew at ``load_slew39491/A`` (SS)
   * - sign-off's SPEF (its own extraction)
     - 91.8 ps, as sign-off's timer read it
   * - the router's extraction in the ECO stage (``8_eco.spef``)
     - 81.0 ps
   * - the router's extraction of the final database (``final.spef``)
     - 74.6 ps

So timer and constraints agree, and the gap lies in the extraction: the net's resistances sum to
1,679 ohm in the router's final extraction and to 2,003 ohm in sign-off's, with the same rules
file and the same via values. With ``scan_en`` held by its case analysis the
router passes no slew down the tree (1.2 ps at the driver's input), which is why the ECO stage
lifts the case for its slew counts.

The mend (fe6ec8b): every stage that extracts (the routing stage's reports, the A0, B0 and C0
ECO stages, the partitions' views and the hand-off parasitics) writes its layout as DEF and
extracts it in the open place-and-route tool, as sign-off does (``flow/common/extract.tcl``):
the platform's wire and via values, the rules' first process corner. On the B0 top of 59f860c
it wrote a SPEF equal to sign-off's ``SS.spef`` line for line, in 26 s. The B0 ECO's slew aim
stays at 5% under the limit at the top.

On the working tree's B0 top of this change, the ECO stage started from 1,607 data pins over
85.5 ps at SS on the A0 layout (1,521 on the scan enable tree) and ended after three slew rounds
and one hold round with none over; ``signoff run signoff/uoc_top_b0.toml --only
electrical,parasitics`` then passed electrical, 13 of 13 items, no pin over at any corner in
either mode.

Own checks on this layout
-------------------------

Two own checks that had passed on the layout of 59f860c fail at A0 and at B0 on this one (whole
run below):

* Flat timing, functional mode at SS: setup -10.7 ps at A0 and -9.2 ps at B0, on the paths from
  ``retire_record`` through the top's delay cells into training's ``record_q``. The top's tree
  stage aimed training's clock pin at 213.0 ps and hung it at 360.6 ps, so training's registers
  came 45.6 ps after the top's after the stage (557.2 against 511.6 ps) and 79.9 ps after them
  in flat timing (568.1 against 488.2 ps). The records reach training with no top register
  between, so the hold repair put delay cells on those paths (1,660 hold buffers in the top), and
  their setup ran out. On the layout of 59f860c training's registers came 4.8 ps before the
  top's. This is the hang's weakness that the record Line table: two lines in one cycle listed:
  the net and place of a partition's clock pin are chosen on the unbuffered wire's estimate.
* Memory clock lead, bank: ``u_data1``'s clock pin leads the registers' mean by 33.0 ps at SS
  and 9.1 ps at FF, against 10 ps or more at FF. The tree stage hung it 139.4 um from its tree
  net over two buffers and put it 33.6 ps ahead on its estimate; the check now reads the SPEF
  that sign-off extracts. A trial with the bank's aim raised from 50 to 60 ps gave 33.8 and
  9.7 ps: the pin gets no delay buffer once it is late, so the aim does not move it; not kept.
  The C0 bank's tree stage puts a buffer on the memories' clock chains every 60 um, where A0's
  puts one every 100 um, and its six pins lead by 49.6 to 56.1 ps at SS and 22.2 to 29.8 ps at
  FF on the same extraction (u_data1 over three buffers from 126.9 um). A trial with a buffer
  every 60 um on the A0 bank's chains made ``u_data0`` and ``u_data1`` later still (14.4 and
  15.0 ps at SS, 0.7 and 2.6 ps at FF); not kept.

Neither is mended in this record.

C0 top
------

The record Line table: two lines in one cycle tied the C0 top's -175.6 ps after the tree stage
to the stages' ideal clocks. Read again, that is not the cause: before the tree, a partition's
clock pin takes the view's clock tree arcs, so the timer puts the partition's registers at the
clock edge, as it does the top's own. On the placement database of 59f860c the path from
``lookup_valid`` to ``u_lookup.lookup_ready`` met by 24.9 ps. After the tree it missed by
175.6 ps: 78 ps of it is the derates on a 550 ps tree (the port budget counts from a register
at 594.6 ps, late, and the capturing register's clock came at 516.2 ps, early), and 125 ps the
path's growth over buffered wire, since its last gate stood 150 um from both its inputs and its
register.

On this tree the C0 top's tree stage ends at +0.4 ps of setup at SS. Its global routes read
-95.9 ps (277 endpoints, from ``fill_valid`` to the fill stage's registers), the routing stage's
repair, now on failing paths alone, reaches -45.6 ps, with 9 gcell edges still over their tracks
after global routing. Detailed routing took 9,816 violations down to 40 by its tenth
iteration, and its later passes ended at 59: 31 shorts, 21 end-of-line and 7 other spacing
markers, 29 of them on M5, all at x = 160 to 175 um and y = 205 to 220 um, the spine south of
the hub, where the south pair's fill pins face it. During its passes 40 markers of one kind
stood there for a while, where wires met the banks' pins on M6 at u_bank2's east edge (x =
160.704 um) and on M5 at u_bank3's west edge; those pins lie on the top's tracks. The ECO
stage's tries, each routing the markers' nets and the nets on block pins within 1 um again,
left 569, 2,001 and 2,433 markers, and the stage fails. One more detailed route on the routed
database, with nothing taken out, left the same 59. No mend was found: the C0 top has no layout on this tree either, and stays a miss.

Three trials on this tree's C0 top, not kept: two on its routing stage, from its tree-stage
database, and one on its tree stage, from its placement:

.. list-table::
   :header-rows: 1

   * - trial
     - global routes
     - detailed routing
   * - the global router's capacity taken down by 30% on M2 to M7 in the spine from y = 186 to
       224 um (a wider box, and 35%, overflowed at the spine's mouth)
     - one gcell inside u_bank2 over by one track at y = 180 um; -55.5 ps after the repair
     - 116 markers, most of them at x = 160 to 180 um, y = 210 to 220 um
   * - the M5-M7 layer plan dropped before global routing instead of before detailed routing
     - no gcell edge over; -14.7 ps after the repair
     - 62 markers, all at x = 160 to 180 um, y = 210 to 220 um
   * - the tree stage without the choice of hanging a partition's clock buffer at its pin,
       which had put u_bank3's buffer and delay chain in the spine at y = 209 um, beside the
       pins; it then stood at y = 229.8 um in the hub
     - tree stage +1.4 ps; routes -135.3 ps, -38.1 ps after the repair
     - 67 markers, all at x = 160 to 180 um, y = 210 to 220 um (58 of them west of x = 170 um)

So the markers stay at one spot whatever the global route does. By the bank's LEF, the spine
edges there (bank y = 5 to 18 um, mirrored) hold u_bank2's and u_bank3's clock pins, 40
``lookup_tag`` pins, 53 ``upd_delta`` pins, the ``lookup_set`` and ``fill_set`` pins and 48 ends
each of the ``VDD`` and ``VSS`` straps on M6 of each bank. Counted on the routed databases, the A0
top has more cells (941 against 398) and more nets on bank pins (394 against 342) in the spine
from y = 186 to 226.68 um than the C0 top, and routes clean.

Whole make signoff
------------------

Sign-off counted a pending row with nothing under it as a failure: the first whole run, of
06c4f42, gave ``SIGNOFF FAIL uoc_train_c0: 27 passed; failed: goals`` because the C0 training
now meets its placed-cell goal, and its row was taken out (94aa0f9). One whole ``make signoff
SIGNOFF_ARGS=--record`` of 94aa0f9 then ran in a clone beside the project
(``../main-clean-94aa0f9``) with an empty build folder and an empty HOME, from 05:12 UTC,
lock checked, and ended at 08:27 after 195 minutes. Every final DEF of the A0, B0 and C0 partitions and of the A0 and B0 tops came
out byte for byte as in the working tree's builds. Sign-off:

.. code-block:: text

   SIGNOFF PASS uoc_bank: 28 passed
   SIGNOFF PASS uoc_train: 27 passed
   SIGNOFF PASS uoc_top: 29 passed
   SIGNOFF PASS uoc_bank_b0: 29 passed
   SIGNOFF PASS uoc_train_b0: 28 passed
   SIGNOFF PASS uoc_top_b0: 30 passed
   SIGNOFF OPEN uoc_bank_c0 (not signed off): 28 passed; open: goals
   SIGNOFF PASS uoc_train_c0: 28 passed
   SIGNOFF FAIL uoc_top_c0 (not signed off): 6 passed; failed: gatesim, equiv, rtl, ... goals; open: levels
   signoff: 6 steps failed

Own checks: A0 2 of 10 failed, B0 2 of 11 failed (flat timing and the bank's memory clock
lead, section Own checks on this layout), C0 7 of 10 failed (training's utilization at 59.2%,
and every check that reads the C0 top). Each level's B0 netlist is proved equal to its A0
netlist. The hand-off fails on the C0 top, which it leaves out.

Weakness found
--------------

The ECO stages count clock pins over the constraints' 60 ps clock transition limit and leave
them, since the trees are frozen. On sign-off's extraction the A0 top's trunk buffers read up
to 66.9 ps and a partition clock buffer's input 75.7 ps at SS, and the A0 top of 59f860c, whose
sign-off passed electrical, read 64.9 ps at ``clock_trunk_south34245/A`` on sign-off's own SPEF
when timed by the router. Sign-off's electrical check did not count that pin against 60 ps. The
trunk step (100 um at A0, 60 um at C0) is unchanged.
