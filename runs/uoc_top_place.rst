Top placement timing
====================

The top was placed with ``make LEVEL=uoc_top THREADS=4 place`` against the partitions' existing
views, which were not rebuilt. Timing is read after detailed placement at the slow corner with
ideal clocks, scan flops, derates and uncertainty in, from the placement stage's own summary and
endpoint reports. The target is a worst setup slack of -56 ps or better at 1,111 ps.

Causes
------

The first run (``base``, the tree at 6bb68ce) missed by 1,218 ps. Its placement picture showed
the ops queue's 4,446 registers spread over the spine, the middle channel and both strips, and
the slot control pulled to the fill pins on the west edge while ``lookup_ready`` sat at the
north edge. The worst groups were these:

.. code-block:: text

   -1218.1   -214.3ns    494  u_ops_queue.head         from ops_ready
    -575.9   -199.9ns   1208  u_ops_queue.store        from u_steer.stage_valid
    -558.7     -0.6ns      1  u_lookup.lookup_ready    from rst_n
    -229.4     -0.2ns      1  u_lookup.fill_ready      from rst_n
    -204.3     -1.8ns     17  ops_data                 from u_ops_queue.head
    -183.8     -0.7ns      4  u_lookup.credits         from lookup_valid
    -166.6     -7.3ns    146  u_steer.south_data       from u_steer.stage_valid

``ops_ready`` arrives at 550 ps and was the load enable of all 494 head bits. Synthesis folded it
into the head's next-value logic, and the slew repair strung it through 45 buffers across the
scattered head. One ``stage_valid`` register enabled both pair registers, 280 um apart, and the
store's entry enables. The ready registers waited for ``rst_n``, ``lookup_valid`` and
``fill_valid``, whose pins were up to about 300 um from them.

Two faults of the flow showed once the units were held in regions. The placement stage had no
setup repair, and the legalizer keeps every cell that is not a member out of a region, so the
logic and buffers that placement put inside a region were moved up to 186 um out of it. The
repair's estimate of +79 ps became -748 ps after legalization in run ``fp1``.

Fixes
-----

Floorplan. Each unit's registers are held in a region near the ports or partitions that it
serves: slot control and the reset registers at the north-west corner, the lookup stage in the
north strip, the fill stage and configuration in the west column, the pair registers in the
strips just off the ends of the spine, the ops queue in the east column beside the ops pins and
the update registers at the mouth of the training channel. The handshake pins stand at the ends
of the lookup and fill rows nearest the slot control, and the ops pins were drawn over 100 um
instead of 160 um. The spine proved too narrow for the pair registers next to the bank inputs'
repeaters (run ``fp1``), so they moved into the strips.

Flow. The placement stage adds every region's registers by name after the scan swap. A pattern
that matches no register, or a register that matches two regions, fails the stage. Both were
seen to fail once with altered copies of the floorplan script. After the electrical repair a
setup repair runs, then every cell that lies inside a region joins it, and the design is
legalized. An electrical repair and a setup repair that rebuilds no logic follow, and the design
is legalized again. The nets from each scan chain's last element to its scan output are kept out
of the first setup repair, because it once moved the bank's ``scan_out[0]`` behind five buffers,
one more than the floorplan check follows.

RTL. The ops queue's head is clocked through a clock gate that ``head_load`` opens, so
``ops_ready`` reaches one enable pin. The write and read pointers and the count are worked out
for both values of ``ops_ready``, which selects last, and ``store_empty`` is a register of its
own, because its compare in front of the head's 494-bit select was the queue's longest path. Each
quarter of each pair register loads from its own copy of the stage valid, held in the pair's
region.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
     - cells
     - buffers
     - slew misses
   * - ``base``
     - none
     - -1,218.1
     - -428.0
     - 39.4
     - 59,206
     - 26,995
     - 128
   * - ``fp1``
     - regions, setup repair
     - -748.1
     - -145.8
     - 46.4
     - 62,528
     - 30,310
     - 2,162
   * - ``fp2``
     - pair registers in the strips, load copies
     - -392.8
     - -45.7
     - 44.8
     - 62,471
     - 30,226
     - 344
   * - ``fp3``
     - head clock gate, late select of ``ops_ready``
     - -19.0
     - -0.02
     - 44.8
     - 61,550
     - 29,768
     - 476
   * - ``fp4``
     - ``store_empty`` register
     - -88.8
     - -0.26
     - 45.9
     - 61,839
     - 29,859
     - 546
   * - ``fp5``
     - cells inside a region join it
     - 61.4
     - 0
     - 45.9
     - 61,839
     - 29,859
     - 18
   * - ``final``
     - second electrical and setup repair (48ed87f)
     - 71.9
     - 0
     - 45.9
     - 61,787
     - 29,809
     - 1
   * - ``fresh``
     - partition views rebuilt with this stage script (c0feb95)
     - 84.5
     - 0
     - 34.0
     - 63,028
     - 31,125
     - 0

Cells include the 12,524 taps and exclude the five partitions. Hold is read at the slow corner
only. The runs up to ``final`` used the partitions' views from before this change of the stage
script. For ``fresh`` the bank and training partitions were placed again and their views
rewritten, and its least slack is on ``u_lookup.credits[2]`` (84.5 ps) and training's record
inputs (88.7 ps). The run ``fp4`` lost slack to legalization alone, since the repair's own estimate was
+63 ps. The least slack of the run ``final`` is on training's record inputs:

.. code-block:: text

   u_train/upd_record[51] (uoc_train)    910.47  838.57   71.90 (MET)
   ops_data[107] (output)                528.00  448.51   79.49 (MET)
   u_ops_queue.head[465]$_DFF_P_/D       1046.97  963.43   83.55 (MET)

``u_ops_queue.u_head_gate.u_icg/ENA`` meets its gating check by 314 ps. The
longest driver-to-sink span of a cell in the spine is 101 um. The bank's placement with the new
stage script meets setup by 70.4 ps (it was -2.1 ps), and its floorplan check passes. The
training partition's placement meets setup by 58.8 ps.

Open points
-----------

Buffers are nearly half of the placed cells. Most of them come from the timing-driven placer's
own repair on an early placement (25,266 in the run ``fp5``). A run that turned that repair off
had 32,795 buffers, since the later repairs then added more, so it was not kept.

The floorplan check fails at the top on every run, ``base`` included. It loses chains 1 to 3 at
``scan_in`` and chain 0 after 658 flops (863 in ``base``), because it follows at most four
buffers and the top's chain wires cross the die through more. Traced without that limit in the
run ``final``, ``scan_in[1]`` reaches its first flop through seven buffers and chain 0 goes on
through six, but the chains were not traced to their ends.

Clock trees, routing, fast-corner hold, the top's equivalence proof and sign-off's slack were not
run on this placement. The head's clock gate makes a gated branch that the tree must balance
against the top's free registers.
