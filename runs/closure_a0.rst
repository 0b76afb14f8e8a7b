Closure of revision A0
======================

This record covers the work that took the first full pass to sign-off: the top's port skew, the
bank's memory clock lead, the surviving mutants, the cell accounting and the pictures, and the
closing run of ``make signoff`` from a clean checkout. The locked limits, which now carry each
level's outline as a goal on die area, were taken unchanged at 103b28b.

Top port skew
-------------

The top's run of 82a26df failed port skew at SS (61.0 ps against 55.55 ps). The tree balanced the
mean of each tap's region, and in the east column that mean is the ops queue's store entries'
(3,952 registers). The head's four clock gates drive smaller, shallower subtrees whose registers
drive the ``ops_*`` ports, so they came early. The post-route ECO stage had also upsized the first
head gate (ICGx2 to ICGx4), whose output drove a buffer 51 um away with 67 ps of estimated slew.

The clock-tree stage now does three more things. Every clock driver takes the next size of its
kind until its net is within the tree's 45 ps slew aim (27 raised, the trunk buffers among them).
Every clock gate whose subtree holds port registers gets delay buffers in front of its clock pin
until those registers' mean is within 6 ps of the registers' mean at SS (one, two and one buffers
on head gates 1 to 3). The slot control registers in the north-west corner, which hung 140 um
from the north side's tap and came 77 ps late on the first trial placed on the new bank views,
have a tap of their own (``clock_tap_regions``). The ECO stage sized no clock driver on the
routed top, and it now fails if a new size would move the registers below a driver by more than
6 ps (it did on one trial, -8.5 ps on 494 store registers, before the drivers were sized in the
clock-tree stage).

The table gives the port registers' mean arrival behind each head gate, and the extremes of all
port register groups, against the mean of all registers (``make report-clock-gates`` on the final
layouts with the flow's parasitics).

.. list-table::
   :header-rows: 1

   * - group
     - SS before
     - SS after
     - TT before
     - TT after
     - FF before
     - FF after
   * - mean of all registers
     - 504.7 ps
     - 522.5 ps
     - 353.5 ps
     - 367.9 ps
     - 268.4 ps
     - 280.4 ps
   * - ``g_head[0]`` (124)
     - -4.3
     - -3.5
     - -2.9
     - -1.6
     - -1.9
     - -0.6
   * - ``g_head[1]`` (124)
     - -32.0
     - -5.9
     - -21.5
     - -4.0
     - -15.8
     - -3.1
   * - ``g_head[2]`` (124)
     - -57.7
     - -5.7
     - -40.2
     - -3.4
     - -30.1
     - -2.3
   * - ``g_head[3]`` (122)
     - -37.0
     - -9.7
     - -23.9
     - -5.8
     - -16.2
     - -3.5
   * - earliest port register
     - -60.4
     - -17.6
     - -42.3
     - -11.7
     - -31.9
     - -8.7
   * - latest port register
     - +32.8
     - +24.7
     - +19.1
     - +16.1
     - +13.7
     - +11.4

Before is the layout of 1233e67, after that of c9dd7dc. Sign-off's own clocks check needs routed
nets ("extraction found no routed net" on the clock-tree DEF), so the fix was judged on a routed
trial of the balanced tree (``--only clocks``, nothing failing under the port skew row) and then
by the closing run.

Two changes of the route stage came with it. The gcell that holds a block's pins is nearly all
inside its obstruction, and one to six gcell edges along the banks' spine edges came out one
track short in global routing, which small changes of the tree moved between a warning and an
error. The stage now accepts one track short at gcells touching a block's edge and fails on any
other short (``make check-cases`` shows it failing on one away from the blocks). Second, the
top's stage stamps from placement on count the partitions' views: after the bank's new tree the
top had kept its old placement, and global routing read -21.2 ps of setup at SS where a
placement on the new views read +17.5 ps.

Bank memory clock lead
----------------------

The plan now derives the lead from the macros' paths (section Clocks, Memory clock lead): 20 to
80 ps at SS and 10 ps or more at FF, for A0 and B0. The tree had weighed its slew aim into the
choice of net and place, and hung the data macros, 160 um of wire from the partition gate, on
nets that made them late. Each memory now hangs from the nearest tree net that arrives 100 ps
before its target, over BUFx16f repeaters every 100 um, and delay buffers bring it to 50 ps.
The own check ``make check-memory-clocks`` reads the routed bank with its parasitics.

.. list-table::
   :header-rows: 1

   * - macro
     - SS before
     - SS after
     - FF before
     - FF after
   * - ``u_data0``
     - -9.5 ps
     - 38.4 ps
     - -9.9 ps
     - 12.9 ps
   * - ``u_data1``
     - -10.0
     - 37.1
     - -10.0
     - 12.1
   * - ``u_data2``
     - 40.1
     - 46.9
     - 18.0
     - 21.9
   * - ``u_hint_hi``
     - -0.1
     - 53.9
     - 0.9
     - 30.8
   * - ``u_hint_lo``
     - 93.9
     - 53.9
     - 49.9
     - 30.5
   * - ``u_tag``
     - 49.9
     - 41.0
     - 30.5
     - 26.9

Before is the bank of 9118ac5, after that of 3d6f118 (unchanged since). The bank's setup slack
on the router's extraction went from +65.0 ps to +104.3 ps at SS, and its hold buffers from 265
to 484 (1.04% of cell area).

Cells
-----

``make check-cell-count`` counts each layout's cells by class. The synthesized counts are the
instances of each level's netlist.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized
     - placed
     - routed
     - repair buffers
     - hold cells
     - clock buffers
   * - ``uoc_bank``
     - 19,762
     - 28,200
     - 29,355
     - 9,194
     - 484
     - 133
   * - ``uoc_train``
     - 27,363
     - 35,406
     - 35,763
     - 8,403
     - 203
     - 143
   * - ``uoc_top``
     - 13,626
     - 40,056
     - 39,571
     - 23,811
     - 1,525
     - 596

The top's 25,945 added cells are almost all repair buffers, put in at placement. On the layout of
1233e67 they lay by net class as follows: 6,914 on the pair registers' wires from the strips to
the east column (median net 230 um), 4,666 on the fill bus to the four banks (347 um), 3,390 and
1,298 on the spine's bank inputs, 3,196 in the ops queue and on its ports, 2,076 on the scan
enable tree (6,597 loads) and 209 on scan links. Most stand in series with one load each, about
three to 100 um, with a median input slew of 43 to 47 ps against 120 ps and over 250 ps of setup
slack. 14,752 of them come from the timing-driven global placement's own repair passes, which keep
the buffers that they put on nets of a placement not yet spread (``-keep_resize_below_overflow``,
default 1), and the buffers then spread along the wires.

Keeping the netlist alone in those passes (``-keep_resize_below_overflow 0``) is the fix at that
cause. It gave 1,002 fewer placed instances and +75.3 ps of placed setup against +66.2 ps, but
in two trials (on the tree of 85a0973 and on that of 7ea41d2) global routing left a gcell edge
two tracks short inside ``u_bank0``'s spine edge at the hub (159.6 um, 240.0 um and 225.2 um),
which the route stage refuses. It is not in the flow, and the buffering stays as measured. A
trial that removed 22,750 repair buffers and repaired again on placement estimates put 18,570
back (setup +47.8 ps), so about 4,800 of them are beyond what the limits need. The scan enable
tree has 832 buffers whose only load is the next buffer, one chain of 11 running 471 um to loads
54 um from its start. Neither was changed.

Mutants
-------

The last whole sign-off run of each level left eleven mutants that no bench run caught: three
in the bank (0, 15 and 90), six in training (1, 10, 90, 92, 95 and 99) and two at the top (28
and 106). The RTL and the draw are unchanged, and the draw of the new runs is the same mutant for
mutant. Five of the training survivors change one lane and one entry of the line table's match
logic (lane 0 and entry 3 for 1, lane 1 and entry 11 for 10, lane 1 and entry 15 for 90, lane 6
and entry 5 for 95, lane 7 and entry 3 for 99). Over all ten runs the bench reached 99 of the 128
pairs of lane and entry with a hit on a pending entry, 84 with a hit on a placed entry, and 47
with a leader of the line of an entry in the cycle in which that entry leaves the table. These
counts come from a probe outside the repository, bound into the line table. Where a pair was
reached with credits free, a line split into two updates still trained in order and gave the
same confidences.

Two directed sweeps were added to the testbench, inside existing runs, because the bank and
training configurations carry their own lists of runs and a new run in the design file would
count at the top alone. In ``test=overflow``, with bank 0's buffer held full and no credit left, a
line is placed in each of the 16 table entries behind new lines of its bank, and a second record
of it follows in each of the eight lanes one or two cycles later. Each line must be one dropped
update, so the drop count must rise by exactly the number of lines. In ``test=short_lines``, with
credits free, a bank-0 line is placed in each entry behind lines of the other banks and its
second record follows in each lane after 0 to 7 idle cycles, so that the entry is met pending,
open, closed by age, leaving and gone. Every line is then looked up with exact confidences.
With the new testbench the probe sees ``test=short_lines`` alone reach all 128 pairs in each of
the three cases, and ``test=overflow`` reach all 128 with a hit on a pending entry and on a
placed one.

The other six survivors cannot change any port, so no test can catch them. Bank 0 and 90 hold the
bank's partition clock gate open while the write buffer is idle. Each register behind the gate
then reloads the value that it holds, and the macros are clocked with their enables low, whose
read data no logic uses before the next enabled access. The cost is idle power only. A
gate-open assertion would have to name a signal inside the design, which the bench must not do,
and the bench measures no power. The project's idle-power check is where such a fault would
show, and it was not run on these mutants. The reasons for each survivor are in the table.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - change
     - caught by, or why it cannot be
   * - bank
     - 0 (all)
     - ``apply_state[1]`` inverted in the write buffer's busy term, so busy is high in every state
     - none: busy drives only the partition gate enable, and a gate that stays open changes no
       register or port (above)
   * - bank
     - 15 (all)
     - way 0's tag entry bit 49 forced to 1 where a fill keeps the way
     - none: bits 43 to 63 of a tag entry are read only back into the next tag write, never by
       the compare or the count
   * - bank
     - 90 (control)
     - ``|entry_valid || apply_state != APPLY_IDLE`` stuck at 1, so busy is always high
     - none, as mutant 0
   * - training
     - 1 (all)
     - lane 0 never matches entry 3, so the line takes a second entry and a second update
     - ``test=overflow``: entry 3, lane 0, drop count 145 against 144
   * - training
     - 10 (all)
     - a lane 1 leader merges into entry 11 in the cycle in which it leaves, and its records are
       lost
     - ``test=short_lines``: one confidence one short of the model's
   * - training
     - 90 (control)
     - a lane 1 hit on entry 15 does not mark the merge, so the entry's earlier delta is
       overwritten
     - ``test=short_lines``: five lines each one short of the model's confidence
   * - training
     - 92 (control)
     - lane 1's stage-2 delta register loads in every cycle instead of only with a leader
     - none: the table reads lane 1's delta only in the cycle after lane 1 held a leader, and
       both designs loaded the same value at that edge
   * - training
     - 95 (control)
     - as 10, for lane 6 and entry 5
     - ``test=short_lines``: two lines each one short of the model's confidence
   * - training
     - 99 (control)
     - lane 7 takes entry 3's registered key compare even while the entry is pending, a compare
       made against the key that the entry held before
     - ``test=overflow``: entry 3, lane 7, drop count 201 against 200
   * - top
     - 28 (all)
     - the line table's age resets to 2 instead of 0
     - none: age is read only while an entry is open, reset clears every open bit, and the edge
       that opens an entry also clears age
   * - top
     - 106 (control)
     - bank 0's write buffer writes the update key into its first free entry in every cycle
     - none: a free entry's key is read only under its valid bit, or as the hint address while
       the buffer does not hold the port, and the allocating edge writes it with the right key

The mutant checks were repeated on the working tree of 103b28b with the new testbench, one
level at a time or two side by side, and the bench passed with no mutant on at every level.

.. list-table::
   :header-rows: 1

   * - level
     - all, before
     - all, after
     - control, before
     - control, after
   * - ``uoc_bank``
     - 28 of 30
     - 28 of 30
     - 19 of 20
     - 19 of 20
   * - ``uoc_train``
     - 28 of 30
     - 30 of 30
     - 16 of 20
     - 19 of 20
   * - ``uoc_top``
     - 29 of 30
     - 29 of 30
     - 19 of 20
     - 19 of 20

::

   uoc_bank  all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
   uoc_bank  control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)
   uoc_train all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   uoc_train control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   uoc_top   all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
   uoc_top   control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The ten runs take 5 s together in the project's bench script, against 3 s before
(``test=overflow`` 0.22 to 0.56 s, ``test=short_lines`` 0.07 to 1.08 s). The reasons given for
the six survivors are arguments from the RTL and were not checked by a proof of their own. The
idle power of a bank with its gate held open was not measured. The new testbench passed the
gate-level check of the bank and of training (synthesized and final netlists, from three
random starts and from all ones), and that of the top was not run.

Closing run
-----------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of c9dd7dc with no build folder, from
10:05 to 11:38. It rebuilt every level from synthesis to GDS and ran sign-off on each, the
partitions beside the top's build, and then the own checks. The layouts came out the same as
those built step by step in the working build folder (the top's ``8_eco.def`` byte for byte).

::

   SIGNOFF PASS uoc_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS uoc_train: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS uoc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS  clocks       10 of 10 items passed, 1788 s            (top)
   PASS  ir           2 of 2 items passed, 3683 s              (top)
   checks: 2 of 10 failed
   FAIL slvt cannot read build/uoc_bank/views/uoc_bank.lef
   FAIL hold_buffers cannot read build/uoc_bank/views/uoc_bank.lef

The two own checks that failed read the top with the partitions' placed views, which only a
build that placed the top on them writes. Every other own check passed, among them flat timing
(func SS setup +45.0 ps, hold +30.7 ps, FF hold +11.3 ps), scan shift through every chain, the
four-state reset, the clock-gate proof, utilization, idle power (7.6%) and the memory clock lead.
bfe267f points the layout checks at the routed views; on the same layouts the top then reads 0%
SLVT and 1.47% hold buffers. A second clean run of bfe267f followed.

.. list-table::
   :header-rows: 1

   * - figure
     - 82a26df (before)
     - c9dd7dc (closing run)
   * - top port skew, worst corner
     - 61.0 ps (SS, fails)
     - 26.2 ps
   * - top setup at SS, hold at FF
     - +51.5 ps, +10.8 ps
     - +59.7 ps, +12.8 ps
   * - bank setup at SS, hold at FF
     - +117.4 ps, +8.9 ps
     - +119.2 ps, +13.2 ps
   * - top IR drop, worst rail
     - 1.11%
     - 1.11%
   * - top power (TT)
     - 153.9 mW
     - 153.9 mW
   * - top routed cells
     - 39,744
     - 39,571
   * - top hold buffers (own check)
     - 2.26%
     - 1.47%

Sign-off's DRC ran on 320 of the top's 1,600 windows, 45 of the bank's 225 and 36 of the training
partition's 91, which it draws at random. The macros have no layout and stand as their LEF pins
in DRC and LVS. Power, IR drop and the macros' timing rest on the memories' typical-only views and
are estimates.

The second clean run of bfe267f began at 12:15. Its partition runs and every own check passed::

   SIGNOFF PASS uoc_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS uoc_train: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   PASS slvt uoc_top: 0 of 39571 cells SLVT, 0.0% (limit 35%) in build/uoc_top/final.def
   PASS hold_buffers uoc_top: 1040 hold buffers, 81.0 of 5520.7 um2, 1.47% (limit under 8%) in build/uoc_top/final.def
   checks: 0 of 10 failed

Its top sign-off run was killed by the kernel's out-of-memory killer after the mutant check,
while other runs shared the machine, and again when it was started a second time on the same
clean build beside the B0 partitions' runs. A third run on the same clean build, with the machine otherwise idle, passed::

   SIGNOFF PASS uoc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
