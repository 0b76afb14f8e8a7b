Line table: two lines in one cycle
==================================

The line table kept open the entry of the line that held a cycle's newest record, even when an
older record of the same cycle named another line, and it opened a new entry for a line named
again after another line in the same cycle (A, B, A). A loop whose cycles all end with the same
line therefore never closed that line's entry while it ran, and its training landed only after
the records stopped. The interface's Training paragraph closes an entry when a later record
names another line, and lanes are in program order, lane 0 the oldest.

Repair
------

The merge stage registers the lanes used in a cycle and gives each leader (the first lane of
its line) two flags in place of the newest-record flag: ``lead_tail``, no record after the
leader names another line, and ``lead_alone``, every record of the cycle names the leader's
line. A new entry is open after the cycle only with ``lead_tail``, and an open entry stays open
only with ``lead_alone``; a record that merges into a closed entry leaves it closed, as before
(b378159). A record placed at the edge that picks its line's closed entry, or the edge that sends
it, still takes a new entry and is dropped with the table full; the interface's Training
paragraph now says so. A lint of the training partition with ``-Wall`` reports only the three
unused package parameters that it reported before.

Bench
-----

Bench run ``test=hot_lines`` adds three cases (ebcc201): lines A and B in lanes 0 and 1 at every
edge for 100 edges, A, B, A in lanes 0 to 2 for 50 edges (both lines in one bank), and A and B in
lanes 0 and 1 at every fourth edge for 400 edges. Each record trains its own op and predictor,
so the sum of a line's 18 confidences counts the records applied, and each lookup, accepted at
edge *L*, must count every record whose entry closed at *L* - 35 or earlier. A's entry closes at
the edge of its record, since B's record is later in the same cycle; B's closes at the next
edge, or four edges later in the last case.

.. list-table::
   :header-rows: 1

   * - case
     - RTL of ebcc201
     - RTL of b378159
   * - A and B in lanes 0 and 1 at every edge
     - FAIL: lookup of B at edge 851 counts 0 records, expected 3 to 39; 0 throughout the
       records
     - pass
   * - A, B, A in lanes 0 to 2 at every edge
     - FAIL: lookup of A at edge 1008 counts 0 records, expected 4 to 74
     - pass
   * - A and B in lanes 0 and 1 at every fourth edge
     - FAIL: lookup of B at edge 1123 counts 0 records, expected 1 to 11
     - pass
   * - the four earlier cases (record RTL repair)
     - pass
     - pass, longest waits 5, 5 and 33 cycles as before

The three new cases wait at most 7 cycles from an entry's close to a lookup that sees it
(``FIGURE hot_line_paired_seen_cycles 7``), with seeds 1 to 9 alike. The other ten bench runs
pass on the repaired RTL.

Layouts
-------

The training partition's netlist grew to 27,661 synthesized cells (27,556 before). Its
floorplan sized the outline from the cell area, and the clean build of 2da566a came out at
129.60 x 64.80 um: sign-off failed training's locked goal (die area 8,398.1 um2, at most 8,259),
and on the wider partition the A0 top's tree stage hung the training clock pin over about 400 um
of wire from the slot control's trunk (registers 112 ps after the top's, SS setup -126.5 ps after
the stage), and its routing left 6,912 markers. The outline is now the plan's 128.52 x 64.26 um,
held (1e4c320). Training's placed utilization is 57.0% at A0 and 58.6% at C0, over the band
(listed miss of ``make test``).

With the held outline the top's A0 tree stage put the training registers 4.8 ps before the
top's (577.0 against 581.8 ps at SS) and ended at +37.0 ps of setup. Three faults of the ECO
stages showed on these layouts:

.. list-table::
   :header-rows: 1

   * - level
     - fault
     - change
     - after it
   * - ``uoc_top_c0`` (clean build of 2da566a)
     - a 93.5 um net along the north edge kept one pin at 96.3 ps against 90 ps after five
       rounds: its halfway point lay in u_bank1's halo, with no rows, and each round's repeater
       was legalized next to the driver, 44 um away
     - the halfway point moves to the nearest row (f61784a)
     - (this top no longer reaches that round; below)
   * - ``uoc_top`` B0
     - after eight rounds one pin at 92.3 ps against its 85.5 ps aim: a BUFx2 driving 57 um to
       two loads, left to the repair, which put one more buffer at its far load each round
     - at the top, a buffer weaker than BUFx4f that drives such a net takes a BUFx4f once a
       round has left the net over (40f6041); sized in the first round already, 15 drivers moved
       five clock wires by up to 1.18 ps against the 0.5 ps bound
     - three rounds, no data pin over, two clock nets rewired with at most 0.15 ps on their own
       delay
   * - ``uoc_top_c0``
     - see C0 top
     - none
     - the ECO stage fails

C0 top
------

With the held training outline the C0 top's tree stage ends at -175.6 ps of setup at SS (the
stage names the path from ``lookup_valid`` to ``u_lookup.lookup_ready``), its routing stage's
repair on global routes takes -303.0 ps to -164.4 ps, and detailed routing leaves 33 markers at
the hub (x 160 to 172 um, y 200 to 218 um). The ECO stage's routes of those markers' nets then
leave 40, 97 and 717 markers in its three tries, and it fails, so the C0 top has no final layout.
The layout of 427b6ab on the RTL before this repair had read -124.5 ps after the tree stage and
+5.5 ps after the routing stage's repair. No mend was found in this record.

The last gate of the cone into ``u_lookup.lookup_ready`` (``_22284_``, an AND5) stood beside that
register, in the top-left corner, in the layout of 427b6ab, at (20.5, 395.8) um; it is placed at
(89.6, 236.2) um now, about 150 um south of both the register and the gates that feed it, so
the path runs there and back over buffered wire. The flow's stages set no propagated clock: on
the tree stage's database, with placement parasitics, the path from ``lookup_valid`` reads
-100.8 ps with ideal clocks and +419.0 ps with the clocks propagated (the capturing register's
clock at 516.2 ps), so the stages repair an input path that sign-off would time with that
latency.

Trials, not kept
----------------

On the wider training, a change of the top's tree stage judged each net that the training pin
could hang on by its driver's arrival plus 0.6 ps per um of path where the wire repair would
buffer it, instead of the placement estimate of the unbuffered wire, on which a slew penalty of
hundreds of ps decided between near-equal candidates; it hung the pin on the root and the
training registers came 52 ps after the top's. Balancing the top's regions to that partition
then put them 1.3 ps apart, with +14.4 ps of setup after the stage. With the held outline the
committed stage reads +37.0 ps and the trial +15.1 ps, so the trial was not kept. The weakness
stands: the hang is chosen on the unbuffered wire's estimate, where the slew penalty dominates
for a pin far from the tree.

Training's utilization, 58.2% routed against 56 +- 2%, grows most in the routing stage (57.4%
after the tree stage, 58.0% after the routing stage, 58.2% after the ECO). A trial, not kept, on
the tree-stage database of 59f860c: the routing stage's setup repair with the router's option
that changes only the cells of failing paths gave 57.6% after routing and after the ECO stage,
which closed in no round, with SS setup +19.6 ps and FF hold +12.1 ps (the committed stage: +9.6
and +15.7 ps). It changes training at every stepping and hence the tops,
and needs a whole ``make signoff`` of its own; that option is the tool's own and would go with
the other repair options under ``tools/``.

Clean make signoff
------------------

One whole ``make signoff SIGNOFF_ARGS=--record`` of 59f860c ran in a clone beside the project
(``../main-clean-59f860c``) with an empty build folder and an empty HOME, from 23:18 to
02:34 UTC (196 minutes). Every A0, B0 and C0 partition layout and the A0 and B0 tops came out byte for
byte as in the working tree's builds (final DEFs compared by checksum). Sign-off, lock checked:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup / hold (ps)
     - power (mW)
   * - ``uoc_bank``
     - PASS, 28
     - +119.2 / +13.2
     - 33.19
   * - ``uoc_bank_b0``
     - PASS, 29
     - +119.2 / +8.2
     - 33.19
   * - ``uoc_bank_c0``
     - OPEN, 28 passed; goals (25,324 placed cells, at most 23,700)
     - +24.1 / +6.1
     - 34.02
   * - ``uoc_train``
     - PASS, 27
     - +16.0 / +15.0
     - 5.19
   * - ``uoc_train_b0``
     - PASS, 28
     - +16.0 / +9.9
     - 5.19
   * - ``uoc_train_c0``
     - OPEN, 27 passed; goals (38,555 placed cells, at most 32,800)
     - +36.3 / +3.3
     - 5.32
   * - ``uoc_top``
     - PASS, 29
     - +44.9 / +13.2
     - 154.14
   * - ``uoc_top_b0``
     - FAIL, 29 passed; electrical (``load_slew39491/A`` at 91.8 ps against 90 ps, SS)
     - +41.1 / +8.3
     - 154.16
   * - ``uoc_top_c0``
     - FAIL, 6 passed; every check that reads the layout fails, since there is none; levels open
     - (no layout)
     - (no layout)

The B0 top fails sign-off's electrical check on one pin: ``load_slew39491/A``, a BUFx3 at
(256.8, 387.3) um loaded by 98.3 um of wire from ``rebuffer151`` (a BUFx6f at (169.8, 378.7) um)
along the north edge, reads 91.8 ps at SS against 90 ps (79.7 ps at TT). The ECO stage, on its
own extraction, left no data pin over its aim of 85.5 ps, so the two extractions differ by more
than the 5% that the stage keeps in hand on this net; it was not examined further here.

Mutants: bank 28 of 30 and 19 of 20, training 30 of 30 and 19 of 20, top 29 of 30 and 19 of 20.
The top's survivors are the two of the record RTL repair (the line table's age reset value and
bank 0's write buffer key). Training's control survivor is ``u_merge.lead_valid[1]`` stuck at 1
as the enable of lane 1's delta register: by reading the RTL, that register is read only one
edge after an edge at which lane 1 led, when it holds that leader's delta either way, so no port
can tell the mutant apart; no proof of this was run.

Own checks (``make checks`` for each stepping, beside the top's runs): A0 1 of 10 failed and B0 1
of 11 failed, both on training's routed utilization, 58.2% against 56 +- 2% (57.0% placed,
57.4% after the tree stage, 58.0% after the routing stage's repairs); flat timing func SS setup
+9.6 ps, hold +37.5 ps, FF hold +13.9 ps (B0 +9.4, +32.5 and +8.9 ps on 10 ps); every chain
shifts; idle power 7.6% of full load. C0: 7 of 10 failed, training's utilization (61.2%) and
every check that reads the top. ``make LEVEL=... equivalence_b0`` proves each B0 netlist equal to
its A0 netlist at every level. ``make handoff`` wrote A0 and B0 at every level and the C0
partitions, and failed on the C0 top (``handoff: 2 steps failed``). The run ends with
``signoff: 7 steps failed`` (the C0 top's build, the B0 and C0 tops' runs, the three own-check
sets and the hand-off).

Sign-off's ``b0_limits`` fault was tried again with sign-off 1.6d: a B0 configuration that sets
``timing.max_slew_ns = 0.09`` over the included locked file still fails ``signoff validate``
("timing.max_slew_ns is already set, to another value, by an included file"), so the row stays.

``make test`` in a clean clone of 59f860c with an empty HOME: 9 passed, 1 listed miss (C0
training's placed utilization, 58.6%), 0 failed, in 18.8 minutes beside the clean make signoff.
