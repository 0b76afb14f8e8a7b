Implementation plan
===================

Mandola-UOC is the decoded-op cache of one core of a 128-core server processor. It holds 6,144
decoded ops as 1,024 lines of six 64-bit ops, in four ways of 256 sets, and each op carries 16
hint bits that retirement trains. It is built in ASAP7 at 900 MHz as a top level with five
hardened partitions, four copies of one bank and one training partition. The ports, formats and
ordering rules are given in the interface specification (Interface, all sections), which this
plan does not repeat.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - content
     - outline
   * - top
     - ``uoc_top``
     - one
     - lookup and fill input stages, configuration registers, response steering, ops queue
     - square
   * - bank
     - ``uoc_bank``
     - ``u_bank0`` to ``u_bank3``
     - tags, data and hints of 64 sets, write buffer
     - square, 53% utilization
   * - training
     - ``uoc_train``
     - ``u_train``
     - record coalescing, line table, credits, drop counter
     - 2:1, 56% utilization

Banks are interleaved by set: bank *b* holds the sets whose ``addr[6:5]`` is *b*, so consecutive
32-byte fetch windows go to different banks. Every level has one clock port ``clk``, the
synchronous active-low reset ``rst_n`` and four scan chains. The functional mode ``func`` names the
clock ``core_clk`` (1,111 ps) and the scan shift mode ``shift`` names it ``scan_clk`` (10 ns).

Bank
----

Each bank holds 64 sets of four ways in six macros, each behind a wrapper.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - words x bits
     - content
   * - ``u_tag``
     - ``fakeram7_64x256``
     - 64 x 256
     - four 64-bit tag entries of one set
   * - ``u_data0`` to ``u_data2``
     - ``fakeram_256x128``
     - 256 x 128
     - ops 0-1, 2-3 and 4-5 of a line, addressed by set and way
   * - ``u_hint_lo``
     - ``fakeram_256x64``
     - 256 x 64
     - hints of ops 0 to 3
   * - ``u_hint_hi``
     - ``fakeram7_256x32``
     - 256 x 32
     - hints of ops 4 and 5

A tag entry holds the 40-bit compared tag in ``[39:0]`` and the op count in ``[42:40]``. The
macros have no write mask, so a tag write rewrites the whole set from the word read two edges
earlier. Valid bits (4 per set) and the replacement pointer (2 bits per set) are flip-flops, so a
reset or a flush clears them in one cycle and the memories never need a walk.

The kit's simulation models OR each write into the old word, and the model of
``fakeram7_64x256`` is an empty stub. The project therefore has plain-write models of all four
types, named as the macros' models at both levels. In them, as in the kit's, ``rd_out`` is unknown
after a cycle without ``ce_in``.

Lookup pipeline
~~~~~~~~~~~~~~~

Edges are counted from the edge at which the top accepts the lookup.

.. list-table::
   :header-rows: 1

   * - edge
     - where
     - registered or launched
   * - 0
     - top, north strip
     - lookup input register, with the bank decoded
   * - 1
     - bank input stage
     - set, tag and valid
   * - 2
     - ``u_tag``
     - tag read; valid bits and pointer of the set registered beside it
   * - 3
     - data and hint macros
     - read of the hit way; the address is the compare and way select of this cycle
   * - 4
     - bank output register
     - 384 data bits, 96 hint bits after read-through, hit, way and count
   * - 5
     - top, ends of the spine
     - north pair (banks 0 and 1) and south pair (banks 2 and 3), each ORed
   * - 6
     - top, east column
     - ops queue, with count and hint-enable masking; ``ops_valid`` rises after this edge

Lookup to ops is six cycles, against the limit of eight. The path from edge 2 to edge 3 is the
hardest. It runs from the registered tag read (218 ps from the clock in the macro's view, 240 ps
with its derate) through the 40-bit compare on four ways, the way select and the address
multiplexer to the address pins of five macros (50 ps setup). The hint port's choice between the
lookup and a buffered write is decided from the stage-2 valid bits alone, so only the way
arrives late.

A bank's output register holds zeros when it returns no line, and a miss returns zeros in every
field but the hit bit, so no field is unknown and the top combines the banks with OR gates.

Fill
~~~~

A fill travels the same pipeline. It reads the set at edge 2, takes the way of a matching valid
line if there is one, else the lowest invalid way, else the pointer's way, and writes tag, data
and initial hints at edge 3. The top sends the fill data one cycle after the fill itself, so it is
registered once in the bank at edge 2 and written from that register at edge 3.

Slot rule
~~~~~~~~~

The tag macro is written at a fill's edge 3, which is the edge at which a transfer in the next
slot would read it. The slot after a fill is therefore a bubble. The bank of a lookup is known
only when its address arrives, so a fill takes a slot of the whole stream and the top holds
``lookup_ready`` low for the fill's slot and its bubble. An accepted lookup never waits.

The slot after a bubble is always offered to lookups, so fills take at most one slot in three.
With both ports held valid the pattern is fill, bubble, lookup, and a waiting lookup is taken
within three cycles. A configuration write follows the same rule, which keeps flushes and
setting changes in order with the lookup stream.

Write buffer
~~~~~~~~~~~~

Sidecar updates from training enter a write buffer of ``WRITE_BUFFER_DEPTH`` entries keyed by
set and way. Sixteen entries were planned and 8 to 24 are accepted, and depth changes only the
drop rate. The depth is 24, set from the first synthesis (at fd281c3, in the run record Placement
at 900 MHz, section Sizes), which gave a bank of 15,727 cells at a depth of 16 and 19,747 at 24
against the estimate of 22,000. Each entry is applied by a read of both hint macros and a later
write, and each of these port cycles is taken only when no lookup or fill of the bank is at
stage 2. One entry is in progress at a time, with its read data held in one 96-bit register, so
the buffer's size is the entries' keys and deltas alone.

An update whose line is buffered merges into its entry, and merging gives exactly the result of
applying the updates one by one. A lookup that hits a buffered line returns
``apply(hints read, delta of the entry)`` whatever the entry's state, because the hint macros are
written only when the entry is freed. A fill to a set and way cancels every buffered entry of
it, read or not, and a flush cancels them all. Without the cancel, a held write of line X would
land on line Y filled into the same way.

Credits
~~~~~~~

Training holds one credit counter for each bank, starting at the buffer depth. Each update sent
takes a credit. The bank owes one credit for each entry freed, each update merged and each entry
cancelled, keeps the count of credits owed, and returns one credit per cycle on ``upd_credit``.
A flush can cancel all 24 entries at one edge, and a single pulse per event would then lose 23
credits. The bank's clock gate stays open until nothing is owed. For every bank, credits held by
training, credits owed, credits and updates in flight and occupied entries always add up to the
depth, so no update ever finds a full buffer.

Training partition
------------------

Eight records arrive every cycle and are never stalled. Records retire in program order, and
the records of one line come together, so a line is complete when a later record names another
line. Records of one line are merged by the confidence rule into a 72-bit delta (a
``{clear, count}`` pair for each op and predictor) in a line table. A line's entry is closed when
a later record names another line, or when no record has named it for four cycles. The age-out
only ends the youngest line, which is the one line that a later record has not yet closed, when
retirement pauses.

Closed entries wait for their bank's turn on an update lane. There are two lanes, one for each
bank pair, and the two banks of a pair take alternate edges, so each bank can receive one update
in two cycles. That is more than the write buffer applies, at most one entry in three cycles, so a
sustained stream of new lines into one bank fills its buffer, and updates that then find no credit
are dropped and counted.
Eight records can name eight lines in one cycle, so one cycle can close up to eight entries, and
the send stage needs another cycle to drain the first of them. Sixteen entries hold two such cycles
with one aging line beside them. A closed entry that finds no credit is dropped, and so is a
record that finds neither its line's entry nor a free one. Each drop adds one to
``perf_drop_count``. Lookup throughput never depends on training.

Top
---

The top holds the lookup input stage and bank selection in the north strip, the fill input
stage and broadcast in the west column, the configuration registers, the pair registers at the
ends of the spine, and the last OR and the ops queue in the east column. Training's update lanes
and the banks' credit returns pass through one top register stage at the channel mouths.

Ops queue
~~~~~~~~~

``lookup_ready`` follows the queue's free credits. A lookup takes a credit at its acceptance
(edge 0). Its response enters the queue at edge 6 and can leave at edge 7 at the earliest. The
dequeue is registered and returns the credit at edge 8, and ``lookup_ready`` is a register, so
the credit serves a new lookup at edge 9 at the earliest. One line per cycle therefore needs nine
credits, and the queue has nine entries of 494 bits (hit, set, way, count and six 80-bit ops).

Reset
~~~~~

``lookup_ready`` and ``fill_ready`` are cleared straight from ``rst_n`` at its first low edge, and
the logic behind them is reset from a copy of ``rst_n`` registered once in the top. Partitions
register that copy once more at their inputs, so the top holds both ready signals low until two
registered copies have ended. A transfer at the first reset edge is taken by logic that is not
yet in reset and is discarded with the rest. Masking ready with ``rst_n`` itself would not fit:
1,111 - 33 - 500 - 500 leaves 78 ps from port to port.

Floorplan
---------

The four banks sit in a 2x2 array with a vertical spine between the columns. ``u_bank0``
(north-west) is placed R0 with its ports on its east edge, ``u_bank1`` MY, ``u_bank2`` MX and
``u_bank3`` R180, so that every bank's pin order is symmetric about the centre of the array (the
hub) and bit *k* of each bank faces bit *k* of its neighbour across the spine. On each bank's
port edge the inputs stand on the half nearer the hub and the outputs on the far half. The top
ORs two facing responses in the spine. The north pair's result leaves the spine at its north end
and the south pair's at its south end, and both run east in the strips to the east column. Fill
and lookup reach the banks from the hub through the middle channel and the spine. The training
partition lies south of the array with its ports on its north long edge. Every gap between two
partitions is at most 12 um.

Channels and tracks
~~~~~~~~~~~~~~~~~~~

A cut across the 12 um spine offers 769 vertical tracks (333 on M3, 249 on M5, 187 on M7), and a
cut across the 12 um middle channel 748 horizontal ones (311 on M2, 250 on M4, 187 on M6). The
fill bus (384 data bits, 40 tag, 6 set, 3 count, 7 index) is shared by the two facing banks of a
pair, and so is the pair's update lane (6 set, 2 way, 72 delta), since bit *k* of one bank faces
bit *k* of the other. Each net is counted once.

.. list-table::
   :header-rows: 1

   * - cut
     - nets crossing
     - share
   * - spine, north half, at the hub
     - fill 440 and 2 valids, update lane 80 and 2 valids, flush, reset, scan enable, clock, 8 scan
       inputs: 536
     - 70%
   * - spine, north end
     - 486 ORed response bits, 2 credits, 8 scan outputs, 48 lookup: 544
     - 71%
   * - spine, south end
     - 486 response bits, 2 credits, 8 scan outputs, 2 fill valids: 498
     - 65%
   * - middle channel, west half
     - fill bus to the hub: 447
     - 60%
   * - middle channel, east half
     - two update lanes and 4 valids from training: 164, with 4 credits back
     - 23%

With one update lane for each bank, as first planned, the north half of the spine carried 616
nets (80%) at the hub, and lanes entering at the south end with the south pair's responses would
have needed 822 (107%). The lanes therefore enter through the middle channel from the east, and
each bank pair shares one. The spine's cuts are within about 70%, and the floorplan is judged by
global-route congestion before any detailed route.

Inside a bank the macros form a band of columns on the side away from the spine, with the logic
between the band and the port edge. Two data macros each stack with a hint macro (84 and 42 um),
and the third stacks with the tag (84 and 46.8 um), so a bank of about 135 um holds all six
without rotating any. ``u_tag`` faces the main logic region, where the tag compare sits. The
bank's wires cross the macros on M5 and M6, since the macros' views block only M1 to M4.

Partitions route to M6 and have their supply pins on M6. The top routes to M7 and carries power
on an M8 and M9 mesh.

Utilization is standard-cell area (taps included, fill and decap excluded) plus macro area, over
core area, as OpenROAD reports it.

Clocks
------

The top's tree feeds its own registers and the five partition clock pins. In each partition the
input stage is on the free clock, and one partition clock gate (an ICG cell behind a wrapper,
test enable on ``scan_en``) opens from those input registers, the partition's own busy state and
an asserted reset. No wake signal crosses a boundary, and a synchronous reset reaches every
register, because a gate that stayed closed through a reset would leave an idle bank's valid bits
set. Wide registers also have leaf enables, since the idle limit of 15% is not met by leaf
enables alone. The gate's insertion delay shows in each partition's timing view, and the top
balances partition clock pins against its own registers with it.

The partition gate is a sequential change, so its proof follows "Sequential Equivalence Checking
for Clock-Gated Circuits" (Savoj, Brayton, Een and Mishchenko), reduced to an unrolled
combinational check that every gated register holds its value whenever the gate is closed, with
reset left free.

Memory clock lead
~~~~~~~~~~~~~~~~~

The bank's six macros are clocked ahead of its registers, so that hold at their address and data
inputs is met by the clock rather than by delay cells on some 1,000 pins. The lead of a macro is
the registers' mean clock arrival less the arrival at its clock pin. A path from a register into
a macro loses the lead from its setup slack, a path from a macro's output into a register gains
it, a path between two macros gains the difference of their leads, and hold at a macro input
gains the lead at the fast corner. The table gives each macro's slack with no lead, on the placed
bank of 9118ac5 with ideal clocks (macro hold 50 ps, 10% derate on the macros' typical views,
hold uncertainty 5 ps).

.. list-table::
   :header-rows: 1

   * - macro
     - setup in, SS
     - setup out, SS
     - setup from ``u_tag``, SS
     - hold in, FF
   * - ``u_tag``
     - 270.1 ps
     - 92.8 ps
     - 218.8 ps
     - 18.1 ps
   * - ``u_data0``
     - 196.6 ps
     - 718.3 ps
     - 147.1 ps
     - 28.2 ps
   * - ``u_data1``
     - 200.8 ps
     - 732.6 ps
     - 151.5 ps
     - 35.6 ps
   * - ``u_data2``
     - 276.9 ps
     - 707.1 ps
     - 231.1 ps
     - 4.7 ps
   * - ``u_hint_hi``
     - 130.7 ps
     - 433.9 ps
     - 179.9 ps
     - 8.6 ps
   * - ``u_hint_lo``
     - 122.7 ps
     - 354.4 ps
     - 174.9 ps
     - 10.0 ps

The hint macros' inputs from the write buffer bound the lead from above. Keeping 40 ps of their
122.7 ps for the clock tree and the wires that placement does not see leaves at most 80 ps at SS.
Hold at ``u_data2`` bounds it from below. With the B0 stepping's 10 ps hold uncertainty its 4.7 ps
become -0.3 ps, and with the 10 ps hold margin that the flow keeps the lead must be about 10 ps at
FF. The fast corner's insertion delay is about 0.54 of the slow one's (142 ps
against 262 ps on the routed bank), so this is 20 ps at SS. The tag macro's output path allows
any lead above -52 ps, and the paths between macros lose at most the 60 ps by which two leads in
the window can differ, which leaves 87 ps on ``u_data0``. The tree aims every macro at a lead of
50 ps at SS, and must place each one between 20 and 80 ps at SS and at 10 ps or more at FF. The
window holds for A0 and B0 alike, since B0 keeps the tree. A macro's clock chain across the bank
can take as long as the registers' own tree, so where a chain leaves its macro short of 50 ps at
SS or of 15 ps at FF, the tree delays the registers' tree at its root instead; each chain starts
at the partition gate where its first wire would be long, so that the gate's net stays within
the 60 ps clock transition limit.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - target
     - value
   * - period, ``core_clk``
     - 1,111 ps at SS, 0.63 V, 100 C; hold also at FF
   * - period, ``scan_clk``
     - 10 ns
   * - uncertainty
     - 33 ps setup, 5 ps hold
   * - derate
     - 5% early and late on cells and nets, 10% on the typical-only macro views
   * - max transition
     - 120 ps on data, 60 ps on clock paths
   * - top inputs
     - lookup 500 ps, fill 440 ps, retirement 610 ps, ``rst_n`` 500 ps
   * - top outputs
     - ops 550 ps, ``perf_drop_count`` 550 ps
   * - shift mode
     - every port 4 ns

A partition's port budget is the part of the cycle that the top's register and wiring take
outside it. Every bank input comes from a top register (lookup and fill input stages, the fill
data stage, the update stage) across the spine, at most about 280 um with repeaters every
140 um. The top's clock-to-output and that wire are held to 450 ps, which leaves the bank 628 ps
after uncertainty to reach its input register. Every bank output is a register that feeds a
top register, and the top's wire to it is held to 500 ps. Training's record inputs arrive
straight from the top's ports, so their budget is the top's 610 ps plus 150 ps of top wiring.
Its drop count goes straight to a top port with 550 ps outside, which leaves 100 ps for the top's
wire.

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - budget
   * - bank
     - ``lookup_*``, ``fill_*``, ``cfg_*``, ``upd_*`` inputs, ``rst_n``
     - 450 ps input delay
   * - bank
     - ``resp_*``, ``upd_credit``
     - 500 ps output delay
   * - training
     - ``upd_record*``
     - 760 ps input delay
   * - training
     - ``upd_credit``, ``cfg_*``, ``rst_n``
     - 450 ps input delay
   * - training
     - ``upd_*`` outputs
     - 500 ps output delay
   * - training
     - ``perf_drop_count``
     - 650 ps output delay

Power
-----

Idle means the clock running with no lookups, fills or retirements. Idle standard-cell power must
be at most 15% of full load on the sustained workload, because the core keeps this cache clocked
while fetch runs from its loop buffer. The partition gates close every bank and the training
partition when idle, and the top's wide registers load only with a transfer. Each entry of the
ops queue has a clock gate on its own write enable, since the queue's 3,950 flops on the free
clock took 4.3 mW of the top's 10 mW when idle (the idle-power check on the top's clock-tree
layout before the gates, commit 5aa6847). Those gates need no proof, because each enable is
exactly the one that the RTL gives its entry. With them the whole cache idles at 9.1% of its
loaded standard-cell power (record Own checks).

The static IR-drop limit of 3% per rail is shared between the levels, since their drops add: 2%
to the top and 1% to each partition. Macro power for that analysis is 3 mW per 256x128 or 64x256
macro and 1.5 mW per smaller one, so a bank's macros take 4 x 3 + 2 x 1.5 = 15 mW and the four
banks 60 mW, about 95 mA at 0.63 V. The top's analysis must load every partition's supply pins
with that partition's full power (macros plus its cells on the sustained workload), and the
analysed total must equal the sum of all levels. A top analysed with its own cells alone would
pass on a mesh that carries several times its current in silicon.

Test
----

Every level has four scan chains. Top chain *i* runs through the top's own segment and then
chain *i* of each partition in placement order. Scan flops have no asynchronous reset, which is
one reason the reset is synchronous. The flow replaces flip-flops by scan flops after the
floorplan and stitches the chains by location after a first global placement.

Sizes
-----

The plan's estimates were 22,000 cells for each bank, 20,000 for training and 10,000 for the top's
own logic, about 15,000 with the ops queue, 118,000 in all. The first synthesis replaced them with
measured counts. The write buffer depth moves the bank's size most, at about 500 cells an entry,
so the depth was set to 24, the accepted depth nearest the bank's estimate. Training and the top
came out about a third over their estimates, and their sizes are corrected here rather than their
logic cut.

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - measured after synthesis
   * - bank (depth 24)
     - 22,000
     - 19,747
   * - training
     - 20,000
     - 26,859
   * - top, own cells
     - 15,000
     - 19,367
   * - block
     - 118,000
     - 125,214

The counts are from the runs recorded in Placement at 900 MHz, section Sizes. About a third of the
top's cells are inverters, because every flip-flop that scan replacement can use has an inverted
output and synthesis keeps register polarity for the equivalence proof.

Stepping C0
-----------

C0 implements the same RTL again for the same chip floorplan, with hold uncertainty of 10 ps on
both clocks and 90 ps on data nets in its own constraints from the start, and with goals on the
placed cells of each level (bank 23,700, training 32,800, top 27,300: the synthesized counts with
a fifth more for what layout adds in a partition and as much again at the top). The levels'
outlines, the macros, the partition placement, the channels, the top's pins and their order, and
every target stay as above.

Every level's pins stay as in A0, the bank's too: inputs on the half of its east edge that faces
the hub, outputs on the far half. A first C0 bank alternated inputs and outputs along the whole
edge, to spread the pins at the hub; at the top that carried about 700 nets across every line of
the spine (200 to 700 with the halves) and global routing ran short along its whole length, so
it was dropped.

Without the buffers that A0's placement keeps, the fill bus is buffered after placement. Each
bit runs from the fill stage at the west edge along the middle channel to the hub and there turns
north and south to the two pairs' pins; left to the electrical repair, it took a chain of small
buffers along the channel and three or four more in the spine beside the hub, where the rows
filled and legalization moved buffers along them, so trees crossed the hub twice. C0's top
therefore places one strong buffer for each bit that reaches both pairs in the middle channel's
rows west of the hub before global placement (BUFx16f, one every 3.6 um within x = 80 to
158.7 um), which drives the four bank pins over the spine's wire alone. With these buffers the
top's global route passes.

The layer plan (nets over 60 um on M5-M7) prices the placement's repairs and steers global
routing, which spills what the plan's layers cannot hold onto the others; detailed routing held
the planned nets to their layers and ran short on M6, the plan's only horizontal layer, in the
middle channel and the strips. The top therefore drops the plan before detailed routing, which
follows the global route. Its routing stage runs no electrical repair on global routes, which
buffered every net that met the 90 ps limit narrowly (16,510 nets) and broke the routing; the
ECO stage repairs slew on the extracted wires. The top's clock trunks take a buffer every 60 um.

The strips are 20 um high, and each cut across the north strip carries 400 to 485 nets, of
which M4 and M6 hold about three quarters; the rest lie on M2, with about twice M4's resistance.
The north pair's results run about 80 um east from the spine's north end to their registers, and
on those wires the repair's own buffers went to the drivers' end, where the spine turns into the
strip, until detailed routing ran out of tracks there. The ECO stage therefore gives each two-pin
data net that it finds over 90 ps, with pins more than 40 um apart, one BUFx8 halfway along an L
between its pins that keeps off the blocks, before each round's repair. Once slew and hold are
repaired, one round sizes the cells on the output ports' paths against budgets 60 ps larger:
the budgets count from a register at the mean clock arrival, which in flat timing with the
partitions' registers is a bank register that shares little of the clock path with the ops
queue's registers, and there two ops outputs read up to 55.7 ps worse than with the partitions'
views. The trials and their figures are in the run record C0 recovery.
