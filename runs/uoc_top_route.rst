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
