C0 recovery
===========

Stepping C0 implements the frozen RTL (43dd3c4) again for the A0 floorplan, with the correlated
limits in its own constraints from synthesis on (``constraints/LEVEL_c0.MODE.sdc``: hold
uncertainty 10 ps on both clocks, 90 ps on data nets) and the locked placed-cell goals (bank
23,700, training 32,800, top 27,300). Its levels are ``uoc_bank_c0``, ``uoc_train_c0`` and
``uoc_top_c0`` (``make LEVEL=uoc_bank_c0 final``, build folders ``build/LEVEL_c0``), with their
settings in ``flow/LEVEL_c0`` and the stage scripts that differ from A0's in ``flow/c0``; the A0
and B0 scripts are not edited, and A0 and B0 rebuild byte for byte (below).

Counts are from ``make REVISION=c0 check-cell-count`` on the final layouts and sign-off's
``placed_cells`` figure (the same count: standard cells with signal pins, without taps and fill).
A0's are from the record Closure of revision A0 and the release 1.0 build. Trials name the build
of the working tree in which they were made; they are placement or global-route trials unless
they say otherwise.

Cells by class
--------------

A0 figures are those of release 1.0 (record Closure of revision A0 for the classes, sign-off's
figures in ``runs/signoff.csv``). C0's training is the layout of the working tree at b439680
(flops up to x3) and C0's bank the layout with A0's pin halves (working tree of the commit that
brought the halves back, the flow as committed with the hub split), each judged by sign-off with
``--record``; C0's top is the layout of the working tree of f2b73d9 (the flow of 0f9d68a),
judged by sign-off with ``--record``. The counts by class are from ``make REVISION=c0
check-cell-count`` on these layouts.
Repair buffers include the port buffers (bank 1,066, training 346, top 1,162).

.. list-table::
   :header-rows: 1

   * - figure
     - bank A0
     - bank C0
     - training A0
     - training C0
     - top A0
     - top C0
   * - synthesized cells
     - 19,762
     - 20,072
     - 27,363
     - 27,363
     - 13,626
     - 13,626
   * - placed cells (goal)
     - 29,355
     - 25,324 (23,700); 24,292 with pins alternating
     - 35,763
     - 33,312 (32,800)
     - 39,571
     - 29,032 (27,300): 24,198 placed, 26,856 after the tree, 27,856 after detailed routing
   * - repair buffers
     - 9,194
     - 4,535
     - 8,403
     - 5,612
     - 23,811
     - 12,634
   * - scan enable tree buffers
     - (in repair)
     - 303
     - (in repair)
     - 149
     - (2,076 in repair)
     - 629
   * - hold and delay cells
     - 484
     - 265
     - 203
     - 139
     - 1,525
     - 1,539
   * - clock buffers
     - 133
     - 153
     - 143
     - 136
     - 596
     - 602
   * - cell area (um2)
     - 3,814.8
     - 3,806.1
     - 4,647.7
     - 4,836.4
     - 5,520.8
     - 5,953.7
   * - wire length (um)
     - 304,072
     - 299,976
     - 238,783
     - 237,320
     - 829,049
     - 847,241
   * - sign-off power, TT, workload (mW)
     - 33.19
     - 34.02
     - 5.13
     - 5.31
     - 153.92
     - 157.93
   * - setup slack SS / hold slack FF (ps)
     - +119.2 / +13.2 (5 ps)
     - +24.1 / +6.1 (10 ps)
     - +39.8 / +10.1 (5 ps)
     - +40.7 / +5.2 (10 ps)
     - +59.7 / +12.8 (5 ps)
     - +25.2 / +4.6 (10 ps)
   * - sign-off
     - PASS
     - OPEN: goals (placed_cells, pending)
     - PASS
     - OPEN: goals (placed_cells, pending)
     - PASS
     - FAIL: goals (placed_cells, pending); power, ir and levels stopped for want of the C0
       partitions' sign-off reports in the run's build (below)

A0 and B0 rebuilt in the same working tree to the six final DEFs of release 1.0, byte for byte
(checksums against a build of a clone of 12c19f4: bank 3d1b5421, bank B0 24fe3c87, training
64514382, training B0 0f428511, top d0c07818, top B0 8b92e416).

The C0 top's sign-off run with ``--record`` on the working tree of f2b73d9 (build of the flow of
0f9d68a, on C0 partitions whose final DEFs equal those of the clean build of ceeddf6 by
checksum; the tree stood outside the project's parent, so lock was not applicable) ended
``SIGNOFF FAIL uoc_top_c0 (not signed off): 25 passed; failed: power, ir, levels, goals``.
Setup +25.2 ps at SS, hold +4.6 ps at FF on 10 ps, cell area 5,953.7 um2, wire length
847,241 um; drc, lvs, electrical (90 ps), slack, clocks, sdc, placement, routing, equiv, rtl,
bench, mutants and the rest passed. goals fails on ``placed_cells`` alone (29,032 against
27,300, ``signoff/pending``). power, ir and levels ended in errors, not verdicts: each reads the
C0 partitions' sign-off reports from the run's build folder, which held the bank's and not
training's. In a second run, ``--only power,ir,levels,goals``, with both C0 partitions' reports from the clean build of ceeddf6 (identical layouts by checksum): power PASS, 157.93 mW at TT on the
workload; ir PASS, worst rail 1.11% (7.79 mV); levels OPEN, since both partitions' reports say
OPEN on their goals; goals cannot be judged by a partial run (its figures come from the other
checks). An earlier run on the layout before the output round was stopped by the
out-of-memory killer beside ``make signoff``'s top runs. Own checks, ``make REVISION=c0 checks``
on the same build: 1 of 10 failed, training's utilization (59.4%, band 56 +- 2%); flat timing
func SS setup +14.4 ps, hold +7.4 ps, FF hold +6.3 ps; scan shift through every chain of all
three levels; idle power 7.7% of full load; the bank's memory clock lead met.

Partitions: what each measure gained
------------------------------------

Each step below was judged at placement on the bank (``build/uoc_bank_c0/5_place.def``, cells
without taps and macros) unless it names another stage or level.

* Keeping none of the timing-driven placement's repair buffers
  (``-keep_resize_below_overflow 0``): the bank's A0 placement kept 7,457 of them. Without them
  the electrical repair at 90 ps inserted 5,997 buffers in 3,670 nets (3,353 pins over 90 ps,
  in 2,356 nets: 973 driven by INVx1 and 531 by SDFHx1, most of two to sixteen loads), so the
  90 ps limit, not the placer, needs most of the bank's buffering.
* The scan flops' larger drives freed for the repairs (synthesis bars ``SDF*``, so the repair
  could only buffer behind each SDFHx1), and drivers sized for slew before the repair
  (``flow/c0/size_for_slew.tcl``): 3,608 buffers in 1,700 nets.
* The setup repair before the tree ran for 9 late endpoints and inserted 7,575 buffers
  (31,580 placed cells): the tool sizes all cells together before routing and buffers paths
  that meet. With ``-skip_buffering`` it still inserted 1,362 and 2,029 buffers, so the stage now
  runs it only where an endpoint is late, and then by sizing alone (``-sequence``).
* The electrical repair keeps a margin of its own under the limit that it is given: aimed at
  90 ps at once it put 4,076 buffers into the bank, aimed at 105 ps and then at 90 ps after
  legalization 2,538, at 115 ps and then 90 ps 2,041, each ending with no pin over 90 ps on the
  placement's estimates.
* A layer plan for the bank's nets over 60 um (M5-M6) priced their wires 20 to 30% lower at
  placement and took the bank to 24,165 placed cells, but detailed routing put 220 mm of the
  bank's 314 mm of wire on M5 and M6 and left 93,896 violations, most of them shorts there;
  training left 6,421. The partitions have no layer plan.
* A clock gate sized before the tree for its registers' slew left the bank's gate driving its
  tree's first buffers and the memories' clock chains at 77 to 89 ps against the 60 ps clock
  limit: clock gates are left to the tree stage.
* Port buffers: training's sign-off run without them failed electrical (126 ports meet logic
  with no buffer), so every port keeps one (1,066 in the bank).
* Hold: with 10 ps of uncertainty the bank's first full C0 layout held 1,559 hold cells. 826
  stood on paths into D pins and 633 on scan links. The routing stage's hold repair padded ends
  that met its margin (562 buffers for 3 late ends); it now repairs the ends that miss it alone.
  The scan chains are stitched again by leaf of the tree after it is built
  (``flow/c0/stitch_leaves.tcl``), and the tree stage's hold repair found 298 late endpoints
  instead of 473 and took 203 cells instead of 498.
* A planned scan enable tree (``flow/c0/scan_enable_tree.tcl``): 303 buffers in the bank, 151 in
  training, 637 at the top, none of them driving a single pin.
* A low-threshold twin in place of a regular one as the first step of sizing saved no buffer in
  the bank and raised training's sign-off power at TT from 5.13 to 6.45 mW; it is not in the flow.
* Synthesis from the C0 constraints buffers the netlists for slew with no wires (20,072 bank and
  27,776 training cells against A0's 19,762 and 27,363).
* The bank's pins spread along its whole east edge, inputs and outputs alternating (plan,
  Stepping C0), for the top's global route (below). The bank's layout with spread pins and
  without the low-threshold step held 24,292 cells (2,118 repair buffers besides the 1,066 port
  buffers, 591 hold cells), against 25,406 before both changes.
* The same bank from the A0 netlist held 25,234 cells (3,539 repair buffers): synthesis's own
  buffers there serve the layout, so the bank synthesizes from its C0 constraints. Training from
  the A0 netlist held 31,607 cells against 32,619 from its own, and synthesizes from A0's.
* Training trades cells against area. With the scan flops' drives up to x4 and sizing aimed at
  85 ps it held 31,607 cells (2,488 of 2,917 flops at x4, 0.45 um2 against 0.36) and 58.9%
  utilization at placement, 59.4% routed, against the plan's 56 +- 2%; aimed at 90 ps, 32,288
  cells and 59.9%; in four passes of sizing, 58.8% at placement; without larger flops, 34,019
  cells and 58.5%; with drives up to x3, 33,312 cells, which stands, since its placement meets
  the plan's band (the floorplan check in CI) and the others' do not.

Top trials
----------

The top was placed on the C0 partitions' views and judged at global routing, which the routing
stage refuses where a gcell edge is over its capacity away from a block's edge or by more than
one track.

Each trial below changed one thing against the one before it unless it says otherwise.

.. list-table::
   :header-rows: 1

   * - trial
     - placed cells
     - after the tree
     - global route
   * - placed views of the first C0 partitions; placement keeps none of its repair buffers,
       drivers sized for slew, repair at 90 ps with every buffer, port buffers
     - 33,523 (18,694 repair buffers, 8,856 of them BUFx3)
     - not run
     - not run
   * - repair with BUFx8 to BUFx16f alone, aimed at 105 ps and then 90 ps
     - 27,087 (12,258 repair buffers)
     - not run
     - not run
   * - no port buffers, planned scan enable tree (637 buffers), aims 115 ps and 90 ps
     - 25,819
     - not run
     - not run (the tree stage needs routed partition views)
   * - routed C0 partition views, nets over 60 um planned on M6-M7
     - 26,109
     - 29,350: the A0 tree stage's setup repair buffered 1,234 paths that met, and its hold
       repair took 1,383 cells
     - about 1,800 gcell edges over along the spine and at the hub; worst at ``u_bank0``'s
       south-east corner, 23 wires for 20 tracks
   * - no layer plan
     - the repair after legalization found 1,426 long wires and inserted 24,054 buffers in
       20,910 nets; setup -1,111.7 ps
     - not judged
     - overflow (capacity 0 at the spine's east edge)
   * - plan on M4-M7
     - as without a plan: 20,563 buffers after legalization, setup -364.3 ps
     - setup -708.5 ps
     - overflow
   * - plan on M5-M7, port buffers again (sign-off holds every port to one)
     - 26,641
     - 28,750 (the tree stage's setup repair left out, slack +0.7 ps; hold repair of late ends
       alone)
     - 1,144 gcell edges over (921 by one track, 82 by three), along the spine north of the hub
   * - as the last, the plan kept for the placement's repairs and cleared before routing
     - 26,641
     - setup +12.2 ps
     - 1,584 edges over
   * - plan on M6-M7 for nets over 150 um alone
     - 28,465
     - setup +1.8 ps
     - 2,054 edges over
   * - an incremental global placement after the first repair, to spread its buffers
     - the second repair found 1,583 long wires and inserted 5,905 buffers
     - not run
     - not run
   * - a partial placement blockage (30%) over the spine, y = 160 to 310 um
     - detailed placement failed (DPL-0033)
     - not run
     - not run
   * - A0's placement with the C0 constraints and partitions (control)
     - 50,787
     - 47,088
     - 72 edges over, one track each, in gcells just inside the banks' spine edges
   * - M5-M7, banks with pins spread along their whole east edge
     - 26,352
     - 29,839, setup -90.0 ps
     - 976 edges over (915 by one track), now along the spine south of the hub (y = 140 to
       220 um)
   * - as the last, and the scan enable tree's and the first repair's buffers (10,291) spread by
       an incremental global placement of their own, every earlier cell held in place (working
       tree of 00bfb7f)
     - 29,991 (legalization: average 0.4 um, at most 71.9 um)
     - 49,671: the tree stage's electrical repairs found 676 and 303 long wires and inserted
       12,070 and 17,588 buffers; setup -58.9 ps at SS
     - 103,257 edges short of free tracks by the router's count, up to 15 wires for none inside
       the banks' spine edges, along the whole spine
   * - as the one before it, the layer plan on M3-M7 in place of M5-M7, so that the spine's
       long nets may take its M3 tracks (working tree of 00bfb7f)
     - 26,515 (the repairs inserted 9,870 and then 1,212 buffers); setup +14.1 ps
     - 28,438
     - 2,695 edges short by the router's count (1,039 with M5-M7), worst at ``u_bank1``'s spine
       edge at y = 198 um


Top congestion, measured
------------------------

Read on the working tree of 00bfb7f, on the tree stage's databases of the A0 top (release 1.0
settings, which routed with one gcell edge over) and of the C0 trials, by scripts run in the
place and route tool's shell (not kept in the project): nets whose pins all lie between x = 150
and 185 um (the spine, 160.7 to 172.7 um, and the banks' pin bands) and whose pins lie on both
sides of a horizontal line across it.

.. list-table::
   :header-rows: 1

   * - line across the spine (y, um)
     - 130
     - 160
     - 190
     - 215 (hub)
     - 250
     - 310
     - 340
   * - A0
     - 389
     - 215
     - 463
     - 669
     - 508
     - 68
     - 288
   * - C0, A0's bank pin plan, M5-M7
     - 343
     - 200
     - 455
     - 718
     - 736
     - 68
     - 278
   * - C0, bank pins along the whole edge, M5-M7
     - 575
     - 708
     - 722
     - 718
     - 609
     - 589
     - 513

* The pin plan sets the profile. With each bank's inputs on the half of its edge nearer the hub
  and its outputs on the far half (A0), only the hub and the spine's ends carry 500 to 700 nets;
  with inputs and outputs alternating along the whole edge every line carries about 700, so the
  spine has no stretch left for detours. Alternating the pins spread them at the hub, but it
  doubled the nets across the middle of each bank's edge.
* A0's routed layout (final DEF of release 1.0) carries the 670 wires across the hub line on M3
  (308), M5 (209) and M7 (153). The layer plan on M5-M7 keeps C0's long nets off M3 there; the
  router's guides in C0 fill M3 (about 400), M5 (about 340) and M7 (about 220) at every line
  from y = 130 to 250 um. Opening M3 to the plan (M3-M7) gave the estimates a higher resistance
  and more buffers, and more edges short (table above).
* Buffer trees that cross back. North of the hub (y = 250 um), 152 of the 580 signals that cross
  the line in the trial with A0's pin plan cross it twice, against 3 of 501 in A0. An example is
  ``fill_data[371]``: the repair split it between the pairs with a buffer at (166.0, 253.4) um,
  21 um north of the hub, so that the south pair's branch runs back down the spine past the hub.
  The first legalization after the repair moved cells 1.3 um on average and up to 71.1 um: the
  spine's rows beside the hub were 80 to 95% full, while the middle channel beside it held 5 to
  17% of its rows. A0's placement keeps the buffers that its timing-driven passes insert, and
  spreads them with the rest, so its trees split where there is room.
* Spreading the new buffers alone by an incremental global placement, with every earlier cell
  held (trial above), did not serve: with 3.5% of the area movable the placer drew the buffers
  away from their wires into empty rows, the tree stage's repairs then found hundreds of long
  wires and inserted 29,658 buffers, and global routing came out far worse.

Placed counts in the two trials of 00bfb7f's working tree and this section's are instances other
than the partitions, taps and fill, counted in the tool's shell; by that count the trial before
them holds 26,066 placed cells and 29,839 after the tree.

Top trials on A0's bank pins, with the fill bus split at the hub
-----------------------------------------------------------------

Made on working trees of 0ecf828 (the C0 bank rebuilt with A0's pin halves, training as before;
the last row's flow is that of 6a018b8), judged at global routing and then routed; each trial keeps the one before it unless it says
otherwise. Placed counts are instances other than the partitions, taps and fill, from the stage's
DEF.

.. list-table::
   :header-rows: 1

   * - trial
     - placed cells
     - after the tree
     - global route and after
   * - A0's bank pins (inputs on the half that faces the hub) again
     - 25,822
     - not judged
     - 2,625 gcell edges short, up to 262% near (157.3, 210.9) um, beside the hub; the spine's
       rows at y = 210 to 250 um held about 1,350 of the repair's buffers, three or four for each
       fill bit
   * - one BUFx16f for each of the 427 nets that reach both bank pairs from the fill stage,
       placed after global placement in the middle channel's rows west of the hub, its net held
       from the repairs (``flow/c0/hub_split.tcl``)
     - the legalizer moved all 427 buffers into the spine beside the hub
     - not run
   * - as the last, the buffers held (FIRM) through legalization
     - the legalization moved other cells up to 98.7 um; the repair after it inserted 5,866
       buffers; setup -133.6 ps
     - not run
   * - the split buffers placed and held before global placement, for the 441 nets driven from
       the fill stage's region, one every 3.6 um within x = 80 to 158.7 um
     - 24,198
     - 26,820 (1,011 hold cells)
     - 9 gcell edges one track short, all at block edges, which the routing stage accepts: the
       C0 top's first global route that passes
   * - routing stage as for the partitions (electrical repair on global routes)
     - 24,198
     - 26,820
     - the repair found 1,291 slew violations and buffered 16,312 nets (19,112 buffers), most of
       them nets that met 90 ps too narrowly for what routing may add; setup -107.2 ps after it;
       global routing then overflowed and detailed routing left 468,332 markers
   * - the repairs' cures of crosstalk among the partitions off from placement on
     - global placement changed; the repair after legalization inserted 5,589 buffers (716
       with the cures on)
     - not judged
     - 41,839 edges short
   * - the cures off from the routing stage on
     - 24,198
     - 26,820
     - the repair on global routes inserted 19,243 buffers in 16,510 nets: the cures were not
       what drove it
   * - no electrical repair on global routes (setup and hold repairs only)
     - 24,198
     - 26,820
     - setup +21.1 ps, hold +5.4 ps (FF) after the repairs, 8 edges over; detailed routing left
       3,865,839 violations after its first pass (3,393,481 shorts on M6, in the middle channel,
       the strips and the spine's ends, where M6 is the layer plan's only horizontal layer) and
       stopped with 420,864
   * - the layer plan dropped before global routing
     - 24,198
     - 26,820
     - 11,182 edges short, up to 331% near (136.8, 224.6) um in the middle channel
   * - the layer plan kept for global routing and dropped before detailed routing, which follows
       the global route's guides
     - 24,198
     - 26,820
     - detailed routing: 0 violations, 27,942 cells; SS setup +45.1 ps, FF hold -3.8 ps before
       the ECO stage
   * - ECO stage (repair of slew and hold on extracted wires)
     - 24,198
     - 26,820
     - 619 pins over their slew limit at first; a marker between a new net and ``u_bank2``'s
       edge on M6 came back at three tries, and went once the nets on the bank pins within a
       micron were routed again too (``flow/c0/eco.tcl``); after five rounds 11 data pins (D
       pins of the north pair registers ``u_steer.north_data``, up to 125 ps, and a repair
       buffer's input at 156 ps) and 7 clock pins (trunk buffer inputs, up to 84 ps against
       60 ps) over: the stage fails
   * - clock trunks with a buffer every 60 um (A0: 100 um), for the trunk inputs' 84 ps; the
       ECO's repair allowed to size the spine's pair gates; six tries of routing again
     - 24,198
     - 26,856
     - global route 8 edges one track short at block edges; detailed routing 0 violations,
       27,856 cells; ECO: 588 pins over at first, 24 after round 2; round 3 left markers at the
       spine's north end (x = 160 to 180 um, y = 360 to 380 um) that went from 716 to 238, 61,
       54, 294 and 244 over six tries: the stage fails
   * - as the last, the pair gates left to the placement's dont_touch and three tries
       (the flow as committed)
     - 24,198
     - 26,856
     - the same route; ECO: 588, 59 and 24 pins over in the first rounds; round 3 left 50, 27
       and 32 markers at the spine's north end: the stage fails, and no C0 top layout exists to
       sign off
   * - ECO on that route (these ECO trials on the working tree of ceeddf6, the last two on the
       commits named): after the third try, the router's own mending of the markers where they
       stand
     - 24,198
     - 26,856
     - 32 markers mended, 32 left: the stage fails; not kept
   * - ECO: the rounds' new and resized cells kept out of the spine's north end (x = 160.7 to
       172.7 um, y = 365 to 381.1 um) by a placement blockage during their legalization
     - 24,198
     - 26,856
     - every round routed clean, but the buffers moved off their nets: 68, 42, 45, 57 and 57
       pins over after five rounds (inputs of the new buffers up to 242 ps, and the north pair
       registers' D pins up to 139 ps): the stage fails; not kept
   * - ECO: from round 2 on, data nets over the limit whose pins span more than 30 um routed
       again on M4 to M7 instead of buffered
     - 24,198
     - 26,856
     - 59, 38 and 18 pins over after rounds 1 to 3; round 4's route left 301, 301 and 813
       markers: the stage fails; not kept
   * - ECO: 20% of each slew limit kept in hand in place of 10%
     - 24,198
     - 26,856
     - 3,631 cells new or resized in round 1 (2,128 with 10%); stopped there, not judged
   * - ECO: the router tool's own repair loop on the routed top, in place of the stage's rounds
     - 24,198
     - 26,856
     - after two kept rounds setup -13.1 ps, hold -60.9 ps and 678 pins at or over their limits
       on its own extraction; not kept
   * - ECO: each two-pin data net over its limit whose pins lie more than 40 um apart gets one
       BUFx8 halfway along an L between its pins that keeps off the blocks, before each round's
       repair (358 in round 1, 34 in round 2; d2747f6)
     - 24,198
     - 26,856
     - 74, 7 and 0 pins over after three rounds, no markers; SS setup +27.8 ps, FF hold
       +6.3 ps on the stage's extraction, 29,032 cells: the C0 top's first ECO stage that passes
   * - as the last, and one round that sizes the cells on the output ports' paths against
       budgets 60 ps larger (0f9d68a), for flat timing
     - 24,198
     - 26,856
     - 9 cells resized; SS setup +30.8 ps, FF hold +6.3 ps, 29,032 cells (the flow as committed;
       sign-off below)

The north pair's results, at the routed top of the split trial: of the 960 pair registers' D
pins, 98 read over 90 ps on the extracted wires before the ECO stage. A typical net
(``u_steer.north_data[219]``) runs from a BUFx10 at the spine's north end (165.5, 383.9) um to
its register 81 um east in the strip, and the router laid 47 um of it on M2 (46 ohm/um), 20 um on
M4 and 13 um on M6: 24.1 fF of wire and 134.8 ps at the D pin. Across the north strip (18.5 um)
each cut between x = 180 and 300 um carries 400 to 485 nets, 110 to 154 of them on M2, 123 to
190 on M4 and 141 to 169 on M6, so about a quarter of the strip's long wires lie on M2 whatever
the plan; the repeater halfway keeps each such run under about 45 um.

Flat timing of the C0 top with every partition copy: with the ECO's slew rounds alone, func SS
setup read -13.9 and -10.9 ps at ``ops_data[21]`` and ``ops_data[263]`` (hold +7.4 ps), where
the top with the partitions' views read +41.8 ps at ``ops_data[21]`` and sign-off +63.1 ps: the
budgets count from a register at the mean clock arrival, which in flat timing is a bank register
(``u_bank0``, early arrival 491.6 ps, 9.6 ps of common path with the ops queue's registers) and
with the views an ops queue register (50.0 ps of common path). With the output round: func SS
setup +14.4 ps, hold +7.4 ps; FF hold +6.3 ps; shift SS and FF pass (``make REVISION=c0
checks`` on the working tree of 0f9d68a).

Measured on the placed top of the split trial, at the tree stage's database: on placement
estimates all but 17 of 57,034 signal load pins read under 80 ps at the slow corner; on global
routes 1,506 pins in 1,313 nets read over 90 ps. The worst are two-pin nets between repair
buffers whose global route runs about three times their pins' box (``net125934``, 76 um: wire
capacitance 13.1 fF on estimates, 43.5 fF on the global route).

What limits what remains
------------------------

* Bank: of the 5,252 cells over its synthesized 20,072 (layout with A0's pin halves), 1,066 are
  port buffers that sign-off requires and 3,469 are repair buffers for the 90 ps limit on a
  netlist whose flops have a single weak inverting output; the goal leaves 3,628. C0's own check of the memory clock lead
  passes on the layout with A0's pin halves (``make REVISION=c0 checks`` on the working tree of
  0f9d68a): the six macro clocks lead the registers' mean by 49.9 to 55.7 ps at SS and 22.0 to
  27.5 ps at FF, against the plan's 20 to 80 ps and 10 ps. (On the earlier layout with pins
  alternating along the spine edge the data macros led by 15 ps at SS and 3 to 5 ps at FF; a
  trial of 80 um chain steps, on the working tree of 8563858, left eleven clock pins over 60 ps
  and is not kept.)
* Training: the sizing that keeps its cell count under the goal raises its area over the
  plan's utilization band; no attempt met both, and the routed layout is at 59.4%.
* Top: on A0's bank pins, with the fill bus split at the hub, the layer plan dropped before
  detailed routing, a repeater halfway along each long two-pin net that the ECO finds over
  90 ps, and one ECO round for the output paths, the C0 top is routed, passes its ECO stage and
  has 29,032 cells without taps, fill and blocks (12,634 repair buffers, 1,539 hold and delay
  cells), against the goal of 27,300 and A0's 39,571. Of the 15,414 over its synthesized 13,626
  cells that layout adds, 12,634 are repair buffers; 1,176 come from the ECO stage (27,856 after
  detailed routing), which repairs the 90 ps limit on wires that the strips and the spine carry
  partly on M2. The goal is missed by 1,732 cells after three attempts that each reached
  further: placement without its kept buffers (25,822 placed, global route 2,625 edges short),
  the banks' pins alternating along their spine edges (short along the whole spine), and the
  split fill bus with planned repeaters (29,032 routed). What a fourth attempt would have to
  remove is the placement's and the ECO's buffering of the strips' long wires, which needs
  more horizontal tracks than the 20 um strips hold on M4 and M6 (the outline stays).
