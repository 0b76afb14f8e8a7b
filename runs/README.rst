Runs
====

Each row is one run that decided something. Placement rows give timing at the slow corner (SS,
0.63 V, 100 C) with ideal clocks, scan flops, the partition clock gates, 5% derates (10% on the
macros) and the 33 ps setup uncertainty in, read from the placement stage's summary, and hold at
the slow corner. Routed rows give sign-off's setup slack at SS and hold slack at FF on extracted
wires, with the router's overflow and DRC counts. Placement rows count placed instances without
the macros and partitions, taps included, and routed rows leave out taps and fill as well.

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
   * - ``uoc_bank``
     - 4110940
     - routing, sign-off
     - 35.3
     - 0
     - 10.0
     - not read
     - 2 routing, 1 DRC
     - not read
     - not read
     - Bank sign-off
   * - ``uoc_train``
     - 4110940
     - routing, sign-off
     - 50.9
     - 0
     - 10.6
     - not read
     - 1 DRC
     - not read
     - not read
     - Training sign-off
   * - ``uoc_bank``
     - 92f20a1
     - routing, sign-off (PASS)
     - 117.4
     - 0
     - 8.9
     - 0
     - 0
     - 28,724
     - 3,804
     - Bank sign-off
   * - ``uoc_train``
     - 92f20a1
     - routing, sign-off (PASS)
     - 39.8
     - 0
     - 10.1
     - 0
     - 0
     - 35,763
     - 4,648
     - Training sign-off
   * - ``uoc_top``
     - edfc57f
     - clock tree; routing tried
     - 0.1 (tree, placement wires)
     - 0
     - 10.0
     - 948 H, 664 V
     - 150,604
     - not read
     - not read
     - Top clock tree and routing
   * - ``uoc_bank``
     - ac3a7db
     - routing, sign-off (PASS), the same layout and figures as 92f20a1
     - 117.4
     - 0
     - 8.9
     - 0
     - 0
     - 28,724
     - 3,804
     - Bank sign-off
   * - ``uoc_train``
     - ac3a7db
     - routing, sign-off (PASS), the same layout and figures as 92f20a1
     - 39.8
     - 0
     - 10.1
     - 0
     - 0
     - 35,763
     - 4,648
     - Training sign-off
   * - ``uoc_top``
     - 7ad77fd
     - routing; views without wires
     - not read
     - not read
     - not read
     - 0
     - 0
     - not read
     - not read
     - Top routing
   * - ``uoc_top``
     - ef4594c
     - routing and ECO; sign-off begun, stopped for the clock fix
     - 27.0 (routing report)
     - 0
     - 8.7
     - 0
     - 0
     - 45,139
     - 5,928
     - Top routing
   * - ``uoc_top``
     - 1e65cda
     - routing and ECO, sign-off at 63ba91f
     - 50.1
     - 0
     - 7.1
     - 0
     - 0 (sign-off FAIL: ir, electrical, levels)
     - 45,131
     - 5,958
     - Top sign-off
   * - ``uoc_top``
     - 1233e67
     - routing and ECO, sign-off at 82a26df
     - 51.5
     - 0
     - 10.8
     - 0
     - 0 (sign-off FAIL: clocks, port skew at SS)
     - 39,744
     - 5,418
     - Top sign-off
   * - ``uoc_bank``
     - c9dd7dc
     - clean ``make signoff``: routing, sign-off (PASS)
     - 119.2
     - 0
     - 13.2
     - 0
     - 0
     - 29,355
     - 3,815
     - Closure of revision A0
   * - ``uoc_train``
     - c9dd7dc
     - clean ``make signoff``: routing, sign-off (PASS)
     - 39.8
     - 0
     - 10.1
     - 0
     - 0
     - 35,763
     - 4,648
     - Closure of revision A0
   * - ``uoc_top``
     - c9dd7dc
     - clean ``make signoff``: routing and ECO, sign-off (PASS); two own checks could not read
       the placed views
     - 59.7
     - 0
     - 12.8
     - 1 gcell edge one track short at a bank edge, cleared by detailed routing
     - 0
     - 39,571
     - 5,521
     - Closure of revision A0
   * - ``uoc_bank`` B0
     - 12c19f4
     - release ``make signoff``: B0 ECO on the A0 database, sign-off (PASS)
     - 119.2
     - 0
     - 8.2
     - 0
     - 0
     - 29,379
     - 3,817
     - Release 1.0, B0 ECO
   * - ``uoc_train`` B0
     - 12c19f4
     - release ``make signoff``: B0 ECO on the A0 database, sign-off (PASS)
     - 40.3
     - 0
     - 5.0
     - 0
     - 0
     - 35,784
     - 4,649
     - Release 1.0, B0 ECO
   * - ``uoc_top`` B0
     - 12c19f4
     - release ``make signoff``: B0 ECO on the A0 database, sign-off (PASS, run again alone
       after the out-of-memory killer stopped the first)
     - 56.6
     - 0
     - 7.5
     - not read (ECO reroutes only its nets)
     - 0
     - 40,788
     - 5,622
     - Release 1.0, B0 ECO
   * - ``uoc_bank`` C0
     - b439680
     - C0 flow to GDS, sign-off with ``--record`` (FAIL on placed cells alone, pending)
     - 97.5
     - 0
     - 4.6
     - 0
     - 0
     - 24,292
     - 3,714
     - C0 recovery
   * - ``uoc_train`` C0
     - b439680
     - C0 flow to GDS (flops up to x3), sign-off with ``--record`` (OPEN on placed cells)
     - 40.7
     - 0
     - 5.2
     - 0
     - 0
     - 33,312
     - 4,836
     - C0 recovery
   * - ``uoc_top`` C0
     - b439680
     - C0 placement, tree and global route on the C0 partitions' routed views (best of twelve
       trials)
     - -90.0 (after the tree, estimates)
     - not read
     - not read
     - 976 gcell edges
     - not run
     - 29,839
     - not read
     - C0 recovery
   * - ``uoc_top`` C0
     - 00bfb7f, working tree
     - trial: repair buffers spread by a placement of their own, earlier cells held; to global
       route
     - -58.9 (after the tree, estimates)
     - -0.321
     - 14.1 (after the tree, SS)
     - 103,257 gcell edges (router's count)
     - not run
     - 49,671 (after the tree, without taps and fill)
     - not read
     - C0 recovery
   * - ``uoc_top`` C0
     - 00bfb7f, working tree
     - trial: layer plan M3-M7 for nets over 60 um; to global route
     - 5.0 (after the tree, estimates)
     - 0
     - 19.2 (after the tree, SS)
     - 2,695 gcell edges (router's count)
     - not run
     - 28,438 (after the tree, without taps and fill)
     - not read
     - C0 recovery
   * - ``uoc_bank`` C0
     - 6a018b8 (its working tree, the same files)
     - C0 flow to GDS with A0's pin halves, sign-off with ``--record`` (OPEN on placed cells)
     - 24.1
     - 0
     - 6.1
     - 0
     - 0
     - 25,324
     - 3,806
     - C0 recovery
   * - ``uoc_top`` C0
     - 6a018b8 (its working tree, the same files)
     - C0 flow on the C0 partitions' routed views through detailed routing; the ECO stage fails
       (routing markers at the spine's north end in its third round)
     - 24.4 (routing stage, extracted)
     - 0
     - -3.6 (FF, routing stage, before the ECO's hold repair)
     - 8 gcell edges, one track at block edges
     - 0 after detailed routing; 32 in the ECO's third round
     - 27,856 (before the ECO, without taps and fill)
     - not read
     - C0 recovery
   * - ``uoc_top`` C0
     - f2b73d9 (its working tree; the flow of 0f9d68a)
     - C0 flow to GDS on the C0 partitions' routed views; sign-off with ``--record`` (FAIL on
       placed cells; power, ir and levels stopped for want of the partitions' reports)
     - 25.2
     - 0
     - 4.6 (FF, on 10 ps)
     - 8 gcell edges, one track at block edges
     - 0
     - 29,032
     - 5,954
     - C0 recovery
   * - ``uoc_train``
     - 800e13c
     - repaired RTL to GDS; sign-off PASS (27)
     - 19.2
     - 0
     - 15.5
     - not read
     - 0
     - 36,678
     - 4,700
     - RTL repair
   * - ``uoc_train`` B0
     - 800e13c
     - ECO on the repaired A0; sign-off PASS (28)
     - 19.3
     - 0
     - 10.5 (on 10 ps)
     - not read
     - 0
     - 36,696
     - 4,701
     - RTL repair
   * - ``uoc_train`` C0
     - 800e13c
     - repaired RTL to GDS; sign-off FAIL on placed cells alone
     - 22.4
     - 0
     - 7.1 (on 10 ps)
     - not read
     - 0
     - 33,846
     - 4,875
     - RTL repair
   * - ``uoc_top``
     - 800e13c
     - repaired RTL to GDS; sign-off PASS (29)
     - 12.4
     - 0
     - 12.5
     - 8 gcell edges, one track at block edges
     - 0
     - 39,390
     - 5,437
     - RTL repair
   * - ``uoc_top`` B0
     - 800e13c
     - ECO on the repaired A0; fails, 1,961 routing markers in its second round
     - not read
     - not read
     - not read
     - not read
     - 1,961
     - not read
     - not read
     - RTL repair
   * - ``uoc_top`` B0
     - 511a412
     - ECO on the repaired A0, no repeaters for loads within 40 um; fails, 65 routing markers
       after its second round's third try
     - not read
     - not read
     - not read
     - not read
     - 65
     - not read
     - not read
     - RTL repair
   * - ``uoc_top`` C0
     - 800e13c
     - repaired RTL through the tree stage; global route fails
     - -190.0 (tree stage)
     - -61.2 (tree stage)
     - 10.5 (SS, tree stage)
     - 22,879 gcell edges short
     - not run
     - not read
     - not read
     - RTL repair
   * - ``uoc_top`` C0
     - 427b6ab
     - repaired RTL to GDS; sign-off FAIL on placed cells and levels
     - 8.5
     - 0
     - 4.1 (on 10 ps)
     - 12 gcell edges, one track at block edges
     - 0
     - 29,861
     - 5,789
     - RTL repair
   * - ``uoc_top`` A0
     - working tree of ce69f9f
     - scan enable buffers join every region at their loads' centre, before the tree; ECO
       ends with 7 clock pins over 60 ps at SS (root net 213 um, no repeater); not kept
     - 4.5 (ECO stage)
     - 0
     - 12.9 (FF, ECO stage)
     - not read
     - 0
     - not read
     - not read
     - RTL repair
   * - ``uoc_top`` A0
     - working tree of ce69f9f
     - the same joins after the tree; detailed routing leaves 59 markers at the hub, the ECO's
       first round 693; not kept
     - 27.8 (after the routing stage's repair)
     - not read
     - 12.9 (FF)
     - 3 gcell edges at block edges
     - 693
     - not read
     - not read
     - RTL repair
   * - ``uoc_top`` A0
     - working tree of ce69f9f
     - the ops queue's region alone, at the loads' centre; ECO ends with 30 data pins over
       120 ps (up to 179 ps); not kept
     - not read
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read
     - RTL repair
   * - ``uoc_top`` B0
     - working tree of ce69f9f
     - ECO on the A0 top of 800e13c with resized cells joining the region of most of their
       loads; 15, 13 and 17 markers after the second round's tries; not kept
     - not read
     - not read
     - not read
     - not read
     - 17
     - not read
     - not read
     - RTL repair
   * - ``uoc_top`` B0
     - working tree of 00bb686
     - ECO on the new A0 top; routes close, the stage fails on a moved clock wire (its load's
       arrival 0.92 ps, bound 0.5 ps)
     - 26.0 (ECO stage)
     - 0
     - 8.6 (FF, ECO stage)
     - not read
     - 0
     - not read
     - not read
     - RTL repair
   * - ``uoc_top`` A0
     - ce97ee9
     - to GDS, the ops queue's scan enable buffers in its region; sign-off PASS, 29 checks
     - 19.4
     - 0
     - 13.3
     - 1 gcell edge, one track at a block edge
     - 0
     - 38,812
     - 5,390.0
     - RTL repair
   * - ``uoc_top`` B0
     - ce97ee9
     - ECO on that A0 top; sign-off PASS, 30 checks
     - 23.7
     - 0
     - 8.1 (on 10 ps)
     - not read
     - 0
     - 39,321
     - 5,428.7
     - RTL repair
   * - ``uoc_train`` A0
     - clean build of 2da566a
     - to GDS with the outline sized from the netlist, 129.60 x 64.80 um; sign-off FAIL on its goal (die area 8,398.1 um2)
     - 19.2
     - 0
     - 10.0
     - not read
     - 0
     - not read
     - not read
     - Line table: two lines in one cycle
   * - ``uoc_top`` A0
     - clean build of 2da566a
     - on that training: the tree stage hangs the training clock pin 400 um from it (registers 112 ps after the top's); the ECO stage fails with 5,850 markers
     - -126.5 (tree stage)
     - -0.464 (tree stage)
     - 11.0 (tree stage)
     - not read
     - 5,850
     - not read
     - not read
     - Line table: two lines in one cycle
   * - ``uoc_top_c0``
     - clean build of 2da566a
     - on that training: the ECO stage fails on one pin at 96.3 ps after five rounds
     - 40.5 (routing stage)
     - 0
     - 6.4 (FF, ECO stage)
     - not read
     - 0
     - not read
     - not read
     - Line table: two lines in one cycle
   * - ``uoc_top`` B0
     - working tree of f61784a
     - ECO on the A0 top of this RTL: one pin at 92.3 ps against 85.5 ps after eight rounds; not kept
     - 41.8 (ECO stage)
     - 0
     - not read
     - not read
     - 0
     - not read
     - not read
     - Line table: two lines in one cycle
   * - ``uoc_top`` B0
     - working tree of f61784a
     - the same with near drivers sized in the first round: five clock nets rewired by up to 1.18 ps; not kept
     - 45.9 (ECO stage)
     - 0
     - not read
     - not read
     - 0
     - not read
     - not read
     - Line table: two lines in one cycle
   * - ``uoc_train`` A0
     - 59f860c
     - clean make signoff; sign-off PASS, 27 checks; own utilization check 58.2% (miss)
     - 16.0
     - 0
     - 15.0
     - not read
     - 0
     - 36,599
     - 4,731.1
     - Line table: two lines in one cycle
   * - ``uoc_train`` B0
     - 59f860c
     - clean make signoff; ECO on that A0; sign-off PASS, 28 checks
     - 16.0
     - 0
     - 9.9 (on 10 ps)
     - not read
     - 0
     - 36,606
     - 4,731.7
     - Line table: two lines in one cycle
   * - ``uoc_train_c0``
     - 59f860c
     - clean make signoff; sign-off OPEN on placed cells (38,555)
     - 36.3
     - 0
     - 3.3 (on 10 ps)
     - not read
     - 0
     - 38,555
     - 4,978.0
     - Line table: two lines in one cycle
   * - ``uoc_top`` A0
     - 59f860c
     - clean make signoff; ECO in one round; sign-off PASS, 29 checks
     - 44.9
     - 0
     - 13.2
     - not read
     - 0
     - 39,548
     - 5,391.3
     - Line table: two lines in one cycle
   * - ``uoc_top`` B0
     - 59f860c
     - clean make signoff; ECO in three rounds (578 added, 372 resized, 93 moved); sign-off FAIL on electrical (one pin at 91.8 ps)
     - 41.1
     - 0
     - 8.3 (on 10 ps)
     - not read
     - 0
     - 40,126
     - 5,435.3
     - Line table: two lines in one cycle
   * - ``uoc_top_c0``
     - 59f860c
     - clean make signoff; routing stage -164.4 ps on global routes and 33 markers at the hub; the ECO stage fails with 717 markers, no layout
     - -164.4 (routing stage)
     - not read
     - 9.6 (routing stage)
     - not read
     - 717
     - not read
     - not read
     - Line table: two lines in one cycle
   * - ``uoc_bank`` A0
     - 94aa0f9
     - clean make signoff; setup repair of the tree and routing stages on failing paths alone; sign-off PASS, 28 checks; own memory clock check misses (u_data1 9.1 ps at FF)
     - 71.9
     - 0
     - 14.2
     - not read
     - 0
     - 28,948
     - 3,815.1
     - Layout of the line-table repair
   * - ``uoc_bank`` B0
     - 94aa0f9
     - clean make signoff; ECO on that A0 (193 added, 11 resized); sign-off PASS, 29 checks
     - 71.6
     - 0
     - 7.4 (on 10 ps)
     - not read
     - 0
     - 29,141
     - 3,829.4
     - Layout of the line-table repair
   * - ``uoc_train`` A0
     - 94aa0f9
     - clean make signoff; sign-off PASS, 27 checks; own utilization check 57.6%
     - 24.5
     - 0
     - 11.8
     - not read
     - 0
     - 36,111
     - 4,684.7
     - Layout of the line-table repair
   * - ``uoc_train`` B0
     - 94aa0f9
     - clean make signoff; ECO on that A0; sign-off PASS, 28 checks; 57.6%
     - 24.5
     - 0
     - 6.8 (on 10 ps)
     - not read
     - 0
     - 36,121
     - 4,685.6
     - Layout of the line-table repair
   * - ``uoc_bank_c0``
     - 94aa0f9
     - clean make signoff; sign-off OPEN on placed cells (25,315)
     - 24.2
     - 0
     - 7.1 (on 10 ps)
     - not read
     - 0
     - 25,315
     - 3,805.4
     - Layout of the line-table repair
   * - ``uoc_train_c0``
     - 94aa0f9
     - clean make signoff; sign-off PASS, 28 checks (placed-cell goal met); own utilization check 59.2% (miss)
     - 31.3
     - 0
     - 2.7 (on 10 ps)
     - not read
     - 0
     - 32,116
     - 4,818.0
     - Layout of the line-table repair
   * - ``uoc_top`` A0
     - 94aa0f9
     - clean make signoff; training's clock pin hung 147.6 ps after its aim; sign-off PASS, 29 checks; own flat timing func SS setup -10.7 ps (miss)
     - 24.1
     - 0
     - 11.6
     - not read
     - 0
     - 39,802
     - 5,385.2
     - Layout of the line-table repair
   * - ``uoc_top`` B0
     - 94aa0f9
     - clean make signoff; ECO on sign-off's extraction in three slew rounds and one hold round (527 added, 340 resized, 61 moved); sign-off PASS, 30 checks; own flat timing func SS setup -9.2 ps (miss)
     - 26.5
     - 0
     - 6.1 (on 10 ps)
     - not read
     - 0
     - 40,329
     - 5,425.5
     - Layout of the line-table repair
   * - ``uoc_top_c0``
     - 94aa0f9
     - clean make signoff; tree stage +0.4 ps; routing stage -45.6 ps on global routes after repair and 59 markers in the spine south of the hub; the ECO stage fails with 2,433 markers, no layout
     - -45.6 (routing stage)
     - not read
     - 15.7 (routing stage)
     - 9 edges
     - 2,433
     - not read
     - not read
     - Layout of the line-table repair
   * - ``uoc_top_c0``
     - 94aa0f9
     - trial, not kept: global-route capacity 30% lower on M2-M7 in the spine from y 186 to 224 um
     - -55.5 (routing stage)
     - not read
     - 18.3 (routing stage)
     - 1 edge
     - 116
     - not read
     - not read
     - Layout of the line-table repair
   * - ``uoc_top_c0``
     - 94aa0f9
     - trial, not kept: M5-M7 layer plan dropped before global routing
     - -14.7 (routing stage)
     - not read
     - 20.5 (routing stage)
     - 0
     - 62
     - not read
     - not read
     - Layout of the line-table repair
   * - ``uoc_top_c0``
     - 94aa0f9
     - trial, not kept: no partition clock buffer hung at its pin (tree stage +1.4 ps)
     - -38.1 (routing stage)
     - not read
     - 16.1 (routing stage)
     - 10 edges at block edges
     - 67
     - not read
     - not read
     - Layout of the line-table repair
   * - ``uoc_bank`` A0
     - 58723ad
     - clean make signoff; memory chains start at the gate where their first wire is long, and one buffer delays the registers' tree; sign-off PASS, 28 checks; own memory clock check passes (37.4 to 59.6 ps at SS, 21.9 to 28.6 ps at FF)
     - 68.1
     - 0
     - 11.6
     - not read
     - 0
     - 29,060
     - 3,827.6
     - Clock leads on the line-table layout
   * - ``uoc_bank`` B0
     - 58723ad
     - clean make signoff; ECO on that A0 (188 added, 6 resized); sign-off PASS, 29 checks
     - 68.2
     - 0
     - 6.7 (on 10 ps)
     - not read
     - 0
     - 29,248
     - 3,841.3
     - Clock leads on the line-table layout
   * - ``uoc_train`` A0
     - 58723ad
     - clean make signoff; sign-off PASS, 27 checks; own utilization check 57.6%
     - 24.5
     - 0
     - 11.8
     - not read
     - 0
     - 36,111
     - 4,684.7
     - Clock leads on the line-table layout
   * - ``uoc_train`` B0
     - 58723ad
     - clean make signoff; ECO on that A0; sign-off PASS, 28 checks; 57.6%
     - 24.5
     - 0
     - 6.8 (on 10 ps)
     - not read
     - 0
     - 36,121
     - 4,685.6
     - Clock leads on the line-table layout
   * - ``uoc_top`` A0
     - 58723ad
     - clean make signoff; training's registers 4.2 ps before the top's after the tree stage (24.9 ps after them in flat timing); sign-off PASS, 29 checks; own flat timing func SS setup +14.7 ps
     - 45.1
     - 0
     - 11.6
     - not read
     - 0
     - 40,203
     - 5,417.7
     - Clock leads on the line-table layout
   * - ``uoc_top`` B0
     - 58723ad
     - clean make signoff; ECO on that A0 (527 added, 364 resized, 78 moved); sign-off PASS, 30 checks; own flat timing func SS setup +14.8 ps
     - 48.1
     - 0
     - 6.9 (on 10 ps)
     - not read
     - 0
     - 40,730
     - 5,458.3
     - Clock leads on the line-table layout
   * - ``uoc_bank_c0``
     - 58723ad
     - clean make signoff; sign-off OPEN on placed cells (25,315)
     - 24.2
     - 0
     - 7.1 (on 10 ps)
     - not read
     - 0
     - 25,315
     - 3,805.4
     - Clock leads on the line-table layout
   * - ``uoc_train_c0``
     - 58723ad
     - clean make signoff; sign-off PASS, 28 checks; own utilization check 59.2% (miss)
     - 31.3
     - 0
     - 2.7 (on 10 ps)
     - not read
     - 0
     - 32,116
     - 4,818.0
     - Clock leads on the line-table layout
   * - ``uoc_top_c0``
     - 58723ad
     - clean make signoff; tree stage +0.4 ps; routing stage -45.6 ps on global routes after repair and 59 markers in the spine south of the hub; the ECO stage fails with 2,433 markers, no layout
     - -45.6 (routing stage)
     - not read
     - 15.7 (routing stage)
     - 12 edges at block edges
     - 2,433
     - not read
     - not read
     - Clock leads on the line-table layout
   * - ``uoc_top`` A0
     - f019db9
     - trial, not kept: each partition's pin fed over a chain of trunk buffers, trunk step 90 um; every partition's registers within 5 ps of the top's at the tree stage; 32 markers in the spine just south of the hub, 679 after the ECO stage's reroutes
     - 21.2 (routing stage)
     - not read
     - 13.0 (routing stage)
     - 5 edges at block edges
     - 679
     - not read
     - not read
     - Clock leads on the line-table layout
   * - ``uoc_top`` A0
     - f019db9
     - trial, not kept: as above, with the trunk and chain buffers kept out of the spine from 25 um south of the hub through it; 28 markers at the same place
     - not read
     - not read
     - not read
     - not read
     - 28
     - not read
     - not read
     - Clock leads on the line-table layout
