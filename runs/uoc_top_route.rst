Top routing
===========

The top is routed on the views of the routed partitions (``PARTITION_VIEWS=final_views``).
Until edfc57f its global route overflowed by 20,251 tracks and detailed routing left 150,604
violations. From 6645113 on, the routing stage stops when global routing leaves overflow, so
detailed routing ran only on clean global routes. The figures are from the routing stage's log
and from global routes made on the clock-tree layout with the stage's layers and no timing.

Causes
------

Overflow was horizontal, at the middle channel's west mouth (up to 999% of what detailed
routing can fill) and just inside the banks along both sides of the spine. A count of the
global routes across cuts of the channels showed three causes.

- The fill stage's aligning multiplexers were not members of its region, and the placer put
  them in the mouth of the middle channel, between the stage's input and output registers in
  the west column. 880 nets crossed the mouth, which offers about 735 tracks, against 453 a
  little further east.
- The pair registers' load multiplexers had folded each response OR into one gate beside the
  register in the strip, so both banks' bits ran the length of the spine. At the spine's north
  end 786 nets crossed its 770 tracks. Vertical routes that found no room in the spine were
  laid on M7 over the banks, and their jogs back into the spine counted as horizontal overflow
  inside the banks.
- The south banks are mirrored in y. No origin puts both their M4 and their M6 pins on the
  kit's tracks, and their M6 pins stood 0.024 um off track. Once global routing was clean,
  3,843 of the 4,244 detailed-route violations lay in the south half of the spine (shorts and
  off-grid wires on M6).

Smaller faults showed as the large ones went. The setup repair remapped 191 of the spine's OR
gates into new cells beside the south pair's registers. The top's edge pins on M6 stood off the
new south tracks (234 off-grid faults). The M5 straps' vias at the die's west edge hemmed in the
M4 fill pins (82 end-of-line faults), and the 1.6 um M8 and M9 straps stood 0.8 um apart, where
the technology's spacing table asks 1.0 um (19 faults a layer).

Once the partitions' timing views carried their wires (de9a62d), the top's repairs put more
buffers into the channels, and three more places filled up. Rows across the middle channel's
west mouth carried rail via stacks that fenced the fill bus's tracks. The lookup stage's
multiplexers lay in the spine, so the lookup bits crossed its north end three times (735 nets
there). The update registers stood across the spine's south end, where the south pair's results
leave eastwards. Moving the update registers into the middle channel instead, near the hub or in
its east half, overflowed the hub's corners at global route (828%, 205% and 185%), because their
bits then met the fill bus where it turns into the spine.

Fixes
-----

RTL. Each slice of each pair register is clocked through its own gate, which its load copy
opens, so that the register's input is the OR alone (82f43b3).

Floorplan and placement. A placement hook puts the 972 pair ORs in the spine row at the height
of the two pins that each joins, holds them through global placement and keeps them from the
repairs. The fill and lookup stages' regions take in the logic that serves only their registers.
M6 has tracks of its own through the south banks' pins south of the middle channel's centre
line, and every edge pin takes the nearest track of the block's own grid. Rows are cut back
6 um from the middle channel's west mouth, both halves of the channel are kept free of logic,
and the update registers stand just west of the spine's south end. The top has a power grid
script of its own, with its M5 straps 2.7 um off the west edge and its M8 and M9 straps 1.0 um
apart.

Clock tree. The clock gates of each side get a tap of their own. With one tap for the gates of
the east column and of both strips, the gated registers came 210 to 380 ps after the other
sides' before balancing.

ECO. The route of 2a24c7d left one M6 spacing marker at a bank pin. An ECO stage on the routed
database destroys the wires of the nets that the routing report names, routes them again and
fails if any marker remains (ef4594c).

Clock buffers. The legalizer keeps every other cell out of a unit's region, and had moved a
leaf clock buffer of the ops queue 50 um into the middle channel, whose net reached 88.3 ps of
slew at TT once routed. A clock buffer whose sinks all lie in one region now joins it at their
centre (1e65cda). The top's worst clock-pin slew at TT fell to 28.9 ps.

A change that stitches each side's scan flops by clock gate, to cut the hold buffers on the ops
queue's scan links, was tried twice, with and without region joins that did not move any
buffer. Its global route was 4 gcell edges short in the south half of the spine both times
(131% at 161.9, 213.2 um), and it was not kept.

Electrical repair, IR drop and hold buffers
-------------------------------------------

The sign-off run of 63ba91f left three faults of the top's own layout, and the own check of its
hold buffers failed. The changes below were judged at global and detailed route, one run at a
time, and are in b2abb92 to 1233e67.

- IR drop. The core reached the die's north and south edges, so half of each edge rail lay
  outside the die. The grid generator dropped those rails' M2-to-M5 vias (PDN-0195), and the
  edge rows' ground hung on the rails alone: 3.97% of VSS drop at an input buffer on the north
  edge. The core now stands one row inside both edges (b2abb92), and the grid log has no
  PDN-0195.
- Slew on the clock trunks. A trunk buffer whose only sink was a tap inside a unit's region had
  joined that region at the tap, which left 160 to 260 um of wire in front of it (214 and 248 ps
  of slew on the routed top). Trunk buffers and the wire buffers that feed only the trunk now
  stay where they were drawn (48d0ec6).
- Slew on the scan enable tree. The clock-tree stage builds the tree on estimated wires, and the
  later repairs see scan_en as the constant that the functional constraints make it, so 877 SE
  and tree pins stood over 120 ps at SS after routing. A repair of the tree on global routes,
  with a quarter of the limit kept in hand, put 1,918 buffers in and left the incremental global
  route 757 gcell edges short at the hub, and was not kept. The ECO stage now repairs every net
  on the routed layout's extracted wires, with scan_en free, upsizes the drivers of clock nets
  over their limit, repairs hold at the fast corner, legalizes only the new and resized cells
  and routes their nets again, in rounds (b534e1f). On the layout of 48d0ec6 it found 751 pins
  over their limits and left none after five rounds, with FF hold +12.1 ps and SS setup
  +33.1 ps on its own extraction.
- Hold buffers. 5,272 of the 7,086 hold buffers of a route sat on the ops queue's scan inputs,
  where the chains went from one of its gated entries to another at nearly every flop. The
  kit's delay cells now serve the hold repair alone, and after the tree is built the ops queue's
  scan flops are stitched leaf by leaf of the tree, the leaves in the ring order of their
  centres (48d0ec6). The final layout has 1,659 hold buffers, 2.42% of the top's cell area
  (own check).
- Clock buffers outside their region. One pass of the region joins left a buffer above five
  leaves of the fill stage out of the stage's region, since its sinks joined after it, and the
  legalizer put it 150 um away (117 ps of clock delay, setup -76 ps after the tree). The joins
  now repeat until none is left, and a clock buffer still standing inside a region joins it
  where it stands (48d0ec6).
- Order of the joins. A buffer that joins moves to its sinks' centre, and the joins were made
  after the regions had been balanced. On the layout of 48d0ec6 the regions' mean arrivals at
  the end of the clock-tree stage lay 598 to 668 ps apart at SS, the partitions' registers 11
  to 23 ps after the top's at FF, and flat timing failed (func SS setup -0.7 ps, FF hold
  -3.7 ps on the ops outputs, whose budget is counted from the mean of all registers). The joins
  now follow the tree directly, before any balance; buffers made later join a region only where
  they stand (1233e67). The regions then end within 17 ps of each other at SS, the banks'
  registers within 3 ps of the top's and the training partition's 12 ps after, with a mean
  register arrival of 546 ps at SS against 613 ps before.

The hub, where the fill bus turns from the middle channel into the spine, stays the top's
tightest place. In the clean route of b534e1f's working tree, 503 nets crossed the middle
channel's centre line inside the spine, 335 of them fill bus bits bound for two or four banks
(counted from the routed DEF), and the 12 um square held 888 buffers of the repairs (557 for
slew, 316 for timing).
Several other changes tipped it over, and none of them was kept:

- every scan flop, or those of the ops queue, steering and fill stages, stitched by leaf, with
  the joins made in one pass: incremental global route 19 to 29 gcell edges short at the hub, or
  detailed routes left with 15 markers there, which rerouting their nets took only to 13;
- a whole global route after the repairs: stopped short at the hub (GRT-0116), or a clean
  detailed route whose ECO left 32 clock pins over 60 ps;
- no rows in the hub: the repairs' buffers moved into the spine's rows, and the first global
  route of that layout was 3,822 gcell edges short, with 1,577 nets to cross into the south
  half of the spine over 1,459 tracks;
- trunk buffers and clock wire repeaters every 70 um instead of 100 um: first global route 3
  gcell edges short at the hub, for both scan orders.

Results
-------

Rows marked "working tree" were runs of uncommitted states on the way to the commit named.
Slack is the routing stage's own report at the slow corner. Before de9a62d that report did not
read the extracted wires, so its figure is left out.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route
     - detailed route
     - SS setup (ps)
   * - edfc57f
     - before
     - 20,251 overflow, tightest 999%
     - 150,604 violations
     - not extracted
   * - 6645113
     - pair ORs in the spine, fill logic in its region
     - 3 overflow in a global route of the clock-tree layout, tightest 136%
     - 4,244 violations, 3,843 of them in the south half of the spine
     - not extracted (860 shorts)
   * - working tree, 7ad77fd
     - M6 tracks of the south banks
     - stopped with 7 overflow (GRT-0116)
     - not run
     - not run
   * - working tree, 7ad77fd
     - ORs kept from the repairs
     - clean
     - 369 violations
     - not extracted (15 shorts)
   * - 7ad77fd
     - edge pins on the block's tracks, the top's own grid
     - clean
     - 0
     - not read
   * - working tree, 2a24c7d
     - views with wires (de9a62d), head gated in quarters (43dd3c4)
     - clean
     - stopped by hand at 170 to 240 violations, all in the west mouth
     - not read
   * - working tree, 2a24c7d
     - mouth rows cut
     - stopped, tightest 146% just east of the cut rows
     - not run
     - not run
   * - working tree, 2a24c7d
     - middle channel free of logic
     - clean
     - 2,929 violations at the spine's two ends
     - +48.8
   * - working tree, 2a24c7d
     - lookup logic in its region, update registers in the middle channel (three placements)
     - stopped each time, tightest 828%, 205% and 185% at the hub's corners
     - not run
     - not run
   * - 2a24c7d
     - update registers west of the spine's south end
     - clean
     - 1 violation
     - +27.0 (FF hold +8.7)
   * - ef4594c
     - ECO stage
     - clean
     - 0
     - as 2a24c7d
   * - working tree, 1e65cda
     - scan chains stitched by clock gate
     - stopped, 4 gcell edges short
     - not run
     - not run
   * - 1e65cda
     - clock buffers join their sinks' region
     - clean
     - 0, and none for the ECO stage
     - +32.7 (FF hold +9.1)
   * - working tree, b534e1f
     - core inset, trunks kept, delay cells for hold, scan enable tree repaired on global routes
     - 757 gcell edges short at the hub after the repairs (GRT-0232)
     - not run
     - not run
   * - working tree, b534e1f
     - no repair of the tree on global routes
     - clean
     - 0; 7,086 hold buffers, 8.23% of cell area
     - +20.6 (FF hold +6.4)
   * - working tree, 48d0ec6
     - every scan flop stitched by leaf
     - 19 gcell edges short at the hub after the repairs
     - 2,394 violations, all within 40 um of the hub
     - not extracted
   * - working tree, 48d0ec6
     - no rows in the hub
     - 3,822 gcell edges short (GRT-0116)
     - not run
     - not run
   * - working tree, 48d0ec6
     - trunk step 70 um
     - 3 gcell edges short at the hub (GRT-0116)
     - not run
     - not run
   * - 48d0ec6
     - as committed, with the ECO stage
     - clean
     - 0; 1,659 hold buffers in the final layout, 2.42% of cell area
     - +39.3 (FF hold +3.0); after the ECO stage +33.1 (FF hold +12.1); flat timing fails
   * - 1233e67
     - joins before the balance
     - clean
     - 0
     - +43.9 (FF hold +9.2); after the ECO stage +56.6 (FF hold +11.4); flat timing passes
