Top clock tree and routing
==========================

The top level was taken from placement through its clock tree, and routing was tried on the
views of the routed partitions (``PARTITION_VIEWS=final_views``, bank layout of 17:56 and
training layout of 17:53 on 22 December). The tree meets its aims at both corners. Routing does
not close. Detailed routing left 150,604 violations, extraction refused the layout, and no final
database, GDS or picture of the top exists. The whole sign-off run was therefore not made. A
partial run on the clock-tree layout passed the checks that need no wires, and the power and
drop checks could not run on it. The top is **not signed off**.

All runs are on commit 92f20a1 with the working-tree changes to the top's floorplan, settings,
clock-tree script and sign-off configuration that this record describes.

Clock tree
----------

The top's 6,572 registers lie round the bank array, most of them in the east column, and the
clock port is at the middle of the north edge. Left to itself the tree builder put its root in
the channel south of the banks and fed the four sides over single wires of up to 600 um. Its
tree had a latency of 587 to 962 ps, a skew of 375 ps and slews of up to 403 ps. The top's own
stage script therefore builds the tree in three steps.

#. Each side of the bank array and the clock gates get a tap at the centroid of their sinks,
   fed from a buffer at the clock port over a trunk of buffers every 100 um, along the north
   strip and down a column, or down the spine for the south side. The tree builder builds
   below the taps and behind the gates. Long clock wires are then buffered.
#. Every region is brought to the latest region's mean arrival by buffers in front of its tap,
   each of the size whose delay best fits the remaining lag.
#. The partitions' clock pins, taken off the tree before it was built, are each hung on a
   buffer of their own from the tree net that brings them nearest their target, and padded
   later where they are early.

A partition's target is the top's mean register arrival less the partition's own insertion
delay. That delay is read from the partition's Liberty view, which carries the min and max clock
tree path arcs of the ``clk`` pin (the earliest and latest sink, each with its derate). Their
mean at the pin's slew stands for the partition's mean register arrival. The views give 168 ps
for a bank and 165 ps for training at the slow corner (93 and 92 ps at the fast one).

The clock gates of the ops queue (the head gate and eight store-entry gates) stand on a region
of their own, because a gated branch built behind a named net is not balanced against the rest
of the tree.

The top's own scan segments are stitched again at the start of the stage. Placement stitched
them in rows across the whole die, which left 201 links over 50 um, 160 of them 250 um or more
across the bank array. They now walk the four sides clockwise in 5 um slices.

.. list-table:: Clock tree after the stage, placement parasitics
   :header-rows: 1

   * - figure
     - slow corner
     - fast corner
   * - mean register arrival
     - 531.7 ps
     - 292.4 ps
   * - register arrival, 1st to 99th percentile
     - 496.0 to 563.0 ps
     - 271.7 to 306.9 ps
   * - region means (north, west, east, south, gates)
     - 525.9, 530.9, 532.5, 527.9, 533.0 ps
     - 287.2, 286.9, 293.5, 289.8, 294.5 ps
   * - banks' registers against the top's mean
     - -9.0 to +8.5 ps
     - -14.2 to -4.6 ps
   * - training's registers against the top's mean
     - +16.1 ps
     - +11.2 ps
   * - setup WNS after the stage's repair
     - +0.1 ps
     - +206.1 ps
   * - hold WNS after the stage's repair
     - +21.1 ps
     - +10.0 ps

The percentiles were read in a timing session of their own on the stage's database, and the rest
comes from the stage's reports. A few registers arrive as early as 422.0 ps. No clock pin is
over the 60 ps limit in the stage's electrical report. Four data nets are over 120 ps by up to
4.7 ps. The latency is high because every side waits for the latest one, and the 5% derates then
take about 10% of it on paths between sides and from ports. Training is late by 16 ps because
the repair of its long clock wire came after it was hung, and padding can only make a pin later.

Floorplan for routing
---------------------

Global routing of the placement that the previous record (Top placement timing) left found 12%
of the die over capacity, up to 679% near (192.7, 86.6) um. Much of that is an artefact of the
partitions' views, which block M1 to M6 over the whole outline with the pins inside, so every
partition pin's routing cell has no room. The overflow outside the partitions had these causes,
each confirmed by tracing the nets in the congestion report.

* Retirement and the drop count entered under the training partition on M5 and M7 and had to
  turn in the 10 um strip below it. These pins now stand right under the partition pins that
  they join, on M7, which runs over the partition.
* Training stood under the spine's south end, so the south pair's results and the update lanes
  shared the 12 um gap above it. Training now sits under the south-west bank, and the south pair
  registers just east of the update registers below the spine.
* The row-wise scan stitching crossed the bank array 160 times (see above).
* The ops queue's region held its registers alone, and placement keeps other cells out of a
  region, so the store's multiplexers lay along the region's south edge, where 5,700 wires had to
  cross 5,100 tracks. The combinational cells that serve only the region's registers now join
  the region at the floorplan (3,390 cells), and a soft blockage keeps the middle channel's east
  half free of logic.

.. list-table:: Global routing overflow (congestion reports, placement without the tree)
   :header-rows: 1

   * - floorplan
     - die over capacity
     - overflow outside partitions, H / V
     - placement setup WNS
   * - previous record
     - 12%
     - not counted
     - +99.2 ps
   * - training moved, pins aligned
     - 9%
     - not counted
     - +96.9 ps
   * - and scan stitched along the sides
     - 8%
     - 1,037 / 5,694
     - +96.9 ps
   * - and ops queue logic in its region
     - 9%
     - 948 / 664
     - +78.1 ps

These four placements used the partitions' earlier routed layouts (bank 16:25, training 16:23).
On their present layouts the last floorplan places with a setup WNS of +92.7 ps.

Three other changes were tried and dropped. A placement density of 0.35 left the ops queue's
edge overflowing (4,757 vertical) and cost 144 ps of setup. A region 100 um either side of the
hub let the queue's logic fill the middle channel (18,921 horizontal). A region for the head
alone spread the store over the spine and cost about 300 ps of setup.

Routing
-------

The common routing stage stops at global routing with congestion (GRT-0116). With the overflow
allowed, in a scratch copy of the stage, detailed routing ran two passes and left these:

.. code-block:: text

   Number of violations = 257981.
   Number of violations = 150604.

The largest groups left were shorts on M7 (17,711) and M6 (14,357), dead ends (16,874) and
end-of-line keep-outs on M2 and M4. Extraction then refused the layout for its 21,042 shorts, so
the stage wrote no database. A first attempt on the tree before the ops queue fix fell from
372,975 to 203,685 violations in two passes and was stopped. The violations lie in the spine
over its whole length, at both mouths of the middle channel, in the west column at the fill pins
and along the banks' port edges, where wires cross the banks on M7. On global routes the slow
corner's setup WNS was -326.1 ps and -216.4 ps after the repair, and the fast corner's hold WNS
-22.2 ps, all from detours. The spine and the channel mouths carry more than the track counts of
the plan (Implementation plan, section Channels and tracks) allow once the banks'
1,070 pins each, the OR gates and the repeaters are in them. No stage script for routing is kept
for the top, so the common one, which stops at the overflow, stands.

A later global route of the same clock-tree layout (commit edfc57f, signal layers M2 to M7,
congestion allowed) shows that the shortfall is horizontal. The overflow was 6,046 on M2, 6,068
on M4 and 6,395 on M6, against 460, 497 and 428 on M3, M5 and M7, and the tightest gcell, at
(20.5, 224.6) um, asked for 672% of what detailed routing can fill. That is the west mouth of
the middle channel, where the fill stage in the west column turns its bus east towards the hub.
Over the partitions only M7, which runs vertically, is free, so every east-west wire of the top
must pass through the 12 um channels on M2, M4 and M6.

.. code-block:: text

   Layer   Resource    Demand   Usage (%)   Max H / Max V / Total Congestion
   M2       2766027    382361     13.82%         3 /  0 / 6046
   M4       2547073    448829     17.62%         4 /  0 / 6068
   M6       1700785    278879     16.40%         4 /  0 / 6395
   M7       3792697    376024      9.91%         0 /  2 / 428

Sign-off
--------

The configuration names the partitions' LEF, GDS and views. The typical views were first
written by hand with the common view script, and the partitions' final stage now writes them
beside the slow and fast ones (one session a corner, constraints without the driving cells). The partitions' power for the drop analysis comes from their
own sign-off power checks on their current layouts (``signoff run signoff/uoc_bank.toml --only
power``, and the same for training, about 5 minutes each).

.. list-table:: Partition power, typical corner, workload run
   :header-rows: 1

   * - level
     - total
     - memories
     - leakage
   * - bank (each of four)
     - 33.22 mW
     - 27.06 mW
     - 0.78 mW
   * - training
     - 5.13 mW
     - none
     - 0.01 mW

The partitions' supply pins are thus loaded with 4 x 33.22 + 5.13 = 138.0 mW, and the drop
analysis adds the top's own cells, so its total is the sum of all levels. That analysis did not
run. The partial run (``-D layout=6_cts``, out ``build/signoff/uoc_top_cts``) gave these:

.. list-table:: Partial sign-off on the clock-tree layout
   :header-rows: 1

   * - check
     - result
   * - placement
     - pass, 4 of 4 (nearest tap at most 12.42 um)
   * - macros
     - pass, 11 of 11 (both partitions' LEF, Liberty and model agree)
   * - grid
     - pass, 7 of 7
   * - structure
     - pass, 6 of 6
   * - power, ir
     - error, extraction found no routed net
   * - levels
     - pass, 2 of 2 (the partitions' own whole runs say PASS on the same GDS)

Nothing else was run on the top: timing, clocks, electrical, routing, drc, lvs, the logic checks
other than structure, and the project checks. Timing, constraint and corner checks need
extracted parasitics and stop like power on an unrouted layout. No setup, hold, skew, latency or
drop figure of sign-off exists for the top, and the figures above are the flow's own with
placement parasitics. The GDS merge with the partitions' layouts, which the level's make
settings add, was tried on the clock-tree layout only (one top cell, both partitions filled, the
memories empty).

Open points
-----------

* The top does not route. The spine and the mouths of the middle channel need a plan of their
  tracks with the banks' pins and the OR gates in them, and the route stage needs the partitions'
  pins reachable in global routing.
* Training's registers are 16 ps late on the top's at the slow corner.
* The partitions' insertion delay that the tree allows for (168 ps for a bank at SS, from the
  clock-tree arcs of its timing model) is about 95 ps below the bank's own figure (mean port
  register arrival 263 ps at SS in its sign-off). Flat timing of this layout with the routed
  partitions (record Own checks) shows latencies from 394.9 to 700.0 ps and misses setup by
  64.6 ps at SS. The partitions' measured mean arrival should replace the arcs.
