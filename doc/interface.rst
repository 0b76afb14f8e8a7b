Interface
=========

Mandola-UOC is the decoded-op cache of one core. It holds 1,024 lines of up to six decoded 64-bit
ops, each op with 16 hint bits, in four ways of 256 sets. A lookup with a 48-bit fetch address
returns the line that was filled at exactly that address, or a miss. The decoders fill lines over
the fill port, which also carries configuration writes, and retirement records train the hints.

Every port is synchronous to the rising edge of ``clk``. Times below are counted in edges of
``clk``. Edge 0 of a transfer is the edge at which both ``valid`` and ``ready`` are sampled high.
A source that raises ``valid`` holds it and its payload unchanged until the transfer takes place,
except while ``rst_n`` is low.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 900 MHz (``core_clk``) or scan shift clock (``scan_clk``)
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``lookup_valid``
     - in
     - 1
     - a lookup is offered
   * - ``lookup_ready``
     - out
     - 1
     - the block takes a lookup at this edge; driven by a register
   * - ``lookup_addr``
     - in
     - 48
     - fetch address
   * - ``ops_valid``
     - out
     - 1
     - a response is offered
   * - ``ops_ready``
     - in
     - 1
     - rename takes the response at this edge
   * - ``ops_hit``
     - out
     - 1
     - the lookup hit
   * - ``ops_set``
     - out
     - 8
     - set of the hit line (``lookup_addr[12:5]``), zero on a miss
   * - ``ops_way``
     - out
     - 2
     - way of the hit line, zero on a miss
   * - ``ops_count``
     - out
     - 3
     - number of ops in the line, 1 to 6, zero on a miss
   * - ``ops_data``
     - out
     - 480
     - six 80-bit ops, op *i* at ``[80i+79:80i]``
   * - ``fill_valid``
     - in
     - 1
     - a fill or configuration write is offered
   * - ``fill_ready``
     - out
     - 1
     - the block takes it at this edge; driven by a register
   * - ``fill_type``
     - in
     - 2
     - 0 line, 1 configuration write, 2 and 3 reserved
   * - ``fill_addr``
     - in
     - 48
     - fetch address of the line, or the register number in ``[3:0]``
   * - ``fill_count``
     - in
     - 3
     - number of ops in the line, 1 to 6
   * - ``fill_data``
     - in
     - 384
     - six 64-bit ops, op *i* at ``[64i+63:64i]``; register data in ``[31:0]``
   * - ``retire_valid``
     - in
     - 8
     - one valid bit for each record lane
   * - ``retire_record``
     - in
     - 128
     - eight 16-bit retirement records, lane *k* at ``[16k+15:16k]``
   * - ``perf_drop_count``
     - out
     - 32
     - dropped training events since reset, wrapping
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs, tied low until the chains are stitched

Address fields
--------------

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - use
   * - entry offset
     - ``addr[4:0]``
     - part of the compared tag, since a line starts at its entry point
   * - set
     - ``addr[12:5]``
     - one of 256 sets
   * - bank
     - ``addr[6:5]``
     - bank number
   * - bank set
     - ``addr[12:7]``
     - one of 64 sets in the bank
   * - tag
     - ``{addr[47:13], addr[4:0]}``
     - 40 bits compared on each way

Two addresses name the same line exactly when all 48 bits other than ``addr[12:5]`` match and
``addr[12:5]`` is equal, that is, when the addresses are equal.

Op format
---------

An op on the ops port is 80 bits: the 64-bit op from the fill in ``[63:0]`` and its hint bits in
``[79:64]``. The hint bits are:

.. list-table::
   :header-rows: 1

   * - hint bits
     - op bits
     - content
   * - ``[2:0]``
     - ``[66:64]``
     - zero idiom confidence
   * - ``[5:3]``
     - ``[69:67]``
     - move elimination confidence
   * - ``[8:6]``
     - ``[72:70]``
     - load address confidence
   * - ``[15:9]``
     - ``[79:73]``
     - load-table index

When a line is filled, every confidence is 0 and the load-table index of op *i* is
``fill_addr[11:5] ^ i``. Op slots at and above ``ops_count`` are returned as all zeros, hints
included.

Retirement record
-----------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - values
   * - ``[15:8]``
     - set
     - 0 to 255
   * - ``[7:6]``
     - way
     - 0 to 3
   * - ``[5:3]``
     - slot
     - 0 to 5; 6 and 7 are ignored
   * - ``[2:1]``
     - predictor
     - 0 zero idiom, 1 move elimination, 2 load address, 3 ignored
   * - ``[0]``
     - outcome
     - 1 the prediction was correct, 0 it was wrong

Records retire in program order. Lane 0 is the oldest in a cycle. ``retire_valid`` is never
stalled. An ignored record changes nothing and is not counted.

Confidence rule
~~~~~~~~~~~~~~~

A correct outcome raises the named confidence by one, saturating at 7. A wrong outcome sets it to
0. Records of one op and predictor take effect in program order, so that any number of records
gives the same confidence as applying them one at a time. Merged records are carried as a pair
``{clear, count}`` for each op and predictor: ``clear`` says that a wrong outcome was among them, and
``count`` is the number of correct outcomes after the last wrong one, saturating at 7. Applying a
pair to a confidence *c* gives ``clear ? count : min(7, c + count)``. Pair *b* after pair *a* merges
to ``b.clear ? b : {a.clear, min(7, a.count + b.count)}``.

A record trains whichever line holds its set and way when its update reaches the bank. That can
be a line filled after the lookup that the record came from. Hints are predictions, so this costs
accuracy and never correctness.

Configuration registers
-----------------------

A fill transfer with ``fill_type`` = 1 writes the register numbered by ``fill_addr[3:0]`` with
``fill_data[31:0]``. Writes to other register numbers, and transfers with ``fill_type`` 2 or 3, are
taken and have no effect. There is no read path.

.. list-table::
   :header-rows: 1

   * - number
     - name
     - bits
     - reset
     - function
   * - 0
     - ``CTRL``
     - ``[0]`` cache enable
     - 1
     - when 0, lookups miss and line fills are discarded; held lines stay valid and keep
       training, and hit again once the bit is 1
   * -
     -
     - ``[1]`` training enable
     - 1
     - when 0, retirement records are ignored
   * -
     -
     - ``[4:2]`` hint enables
     - 111
     - bit 2 zero idiom, bit 3 move elimination, bit 4 load address; a disabled confidence reads 0
   * -
     -
     - ``[31:5]``
     - unused
     - ignored
   * - 1
     - ``FLUSH``
     - any
     - none
     - invalidates every line and cancels every buffered update

Slots and the fill port
-----------------------

The block accepts at most one transfer per cycle on the lookup and fill ports together, and
``lookup_ready`` and ``fill_ready`` are never high in the same cycle. A fill transfer (line or
configuration) takes the cycle of its transfer, called its slot, and the following cycle, called
its bubble, in which ``lookup_ready`` is low. The cycle after a bubble is never a fill slot.

The block offers the fill port a slot only after it has seen ``fill_valid`` high at an edge. The
slot is then the next cycle, unless that cycle must stay open to lookups. As a result:

* with both ports held valid and ops credits free, the pattern is fill, bubble, lookup, repeating,
  so a waiting lookup is taken within three cycles and fills take at most one cycle in three;
* a waiting fill is taken within four cycles;
* with the fill port idle, ``lookup_ready`` follows the ops credits alone.

A line fill with ``fill_count`` of 0 or 7, and any line fill while the cache is disabled, takes
its slot and bubble and writes nothing.

Line fill
~~~~~~~~~

A fill writes the line into its set. If the set holds a valid line with the same tag, that way is
rewritten, so a line is never held twice. Otherwise the lowest-numbered invalid way is taken.
Otherwise the way named by the set's replacement pointer is taken. The pointer is two bits for
each set, reset to 0. It becomes the taken way plus one, modulo 4, whenever a fill takes an
invalid way or the pointer's way, and is unchanged when a fill rewrites a present line. Lookups
do not move it. Ops at and above ``fill_count`` are stored as zeros, and the line's hints are
those given under Op format.

Lookup
~~~~~~

A lookup returns a response on the ops port for every accepted lookup, in acceptance order. A hit
returns ``ops_hit`` = 1 with set, way, count and the ops and hints of the line as they stand after
every fill, flush and configuration write that was accepted before it. Every update that reached
the bank before the lookup's tag read is included, whether it has been written to the hint
memories or is still buffered. A miss returns ``ops_hit`` = 0 and zeros in every other field.

``ops_valid`` rises after edge 6 of the lookup, or after the edge at which the response ahead of
it is taken if that is later. The ops queue holds nine responses, and ``lookup_ready`` is low when no queue entry
is free for a new lookup. With ``ops_ready`` held high and the fill port idle, one lookup is taken
every cycle.

Write buffer and credits
------------------------

Each bank has a write buffer of ``WRITE_BUFFER_DEPTH`` entries (24), keyed by bank set and way.
The training partition sends updates on two lanes, lane 0 shared by banks 0 and 1 and lane 1 by
banks 2 and 3. An even bank can be sent an update at every other edge and an odd bank at the
edges between, so a bank receives at most one update in two cycles. An update is sent only while
training holds a credit for its bank. It starts with ``WRITE_BUFFER_DEPTH`` credits for each bank. An update whose
set and way are already buffered merges into that entry by the confidence rule. Otherwise it
takes a free entry. The bank applies one entry at a time, by a read of the two hint memories and a
later write. Either access takes the hint port only in a cycle that no lookup or fill of the bank
needs. A fill to a set and way cancels every buffered entry of that set and way, read or not, and
a flush cancels them all.

The bank owes one credit for each entry that it frees, each update merged and each entry
cancelled, and returns one credit per cycle while any is owed. At every edge, for each bank,
training's credits plus the credits owed by the bank, plus credits and updates in flight between
them, plus occupied entries equal ``WRITE_BUFFER_DEPTH``.

Training
--------

The training partition samples the eight record lanes at every edge. Valid records with a used slot
and predictor are merged by line (set and way) into a line table of 16 entries. A line's entry is
closed when a later record names another line, or when no record has named it for four cycles. A
record of a line whose entry is closed and not yet sent merges into it, and the entry stays closed,
except at the edge that picks that entry to be sent and the edge that sends it: a record placed at
either takes a new entry, and with no free entry it is dropped. A closed entry is sent as one
update to its bank when that bank's lane is free and a credit is held. A closed entry that finds no
credit is dropped. An update is seen by lookups at most 35 cycles after its entry closes, unless it
is dropped. A record that finds no free table entry and no entry of its line is dropped. Each
dropped record and each dropped update adds one to ``perf_drop_count``. While training is disabled,
records are ignored and not counted.

Orders and outcomes where requests meet
---------------------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - lookup and a buffered update on one line
     - the lookup returns the hints with the update applied, read or not yet read
   * - lookup and a fill on one set, lookup accepted first
     - the lookup sees the set as before the fill
   * - fill and a lookup on one set, fill accepted first
     - the lookup sees the filled line; it can be accepted no earlier than two cycles later
   * - fill and a buffered update on its set and way
     - the update is cancelled and the new line keeps its initial hints
   * - update reaching the bank after a fill of its set and way
     - the update trains the new line
   * - record sampled before a fill of its set and way is accepted
     - either of the two outcomes above; a record sampled at the fill's edge 0 or later trains the
       new line
   * - two fills to one line
     - the later one rewrites the way that the earlier one took
   * - configuration write with lookups in flight
     - lookups accepted before the write use the old settings, those after use the new
   * - flush with lookups in flight
     - lookups accepted before the flush see the old lines, those after miss until refilled
   * - flush with fills in flight
     - fills accepted before the flush are invalidated, those after are kept
   * - training enable written with records arriving
     - records sampled from the second edge after the write's transfer use the new value, those
       at the first edge either value
   * - two records of one op and predictor in one cycle
     - applied in lane order
   * - record for a replaced line
     - trains the line now at that set and way

Reset
-----

``rst_n`` is one reset domain for the whole block. It is synchronous: it acts at each edge at
which it is sampled low. A reset invalidates every line, empties the write buffers, the line
table and the ops queue, restores every credit, clears ``perf_drop_count`` and sets the
configuration registers to their reset values. Lookups and fills accepted before the reset and
not yet answered are discarded, and no response is given for them. Memory contents are kept but
unreachable, since no line is valid.

``lookup_ready`` and ``fill_ready`` are cleared at the first edge at which ``rst_n`` is sampled low,
and logic behind the ports is reset from a copy of ``rst_n`` delayed by one edge. A transfer at that
first edge is therefore taken by logic that is not yet in reset, and is then discarded with the
rest. No port accepts a transfer while the logic behind it is in reset. If *R* is the first edge at
which ``rst_n`` is sampled high again, both ready signals stay low through edge *R*\ +2 and can be
high from the cycle after it, so the first transfer can be taken at edge *R*\ +3. ``ops_valid`` is
low from the first edge of the reset until a new lookup is answered. Records sampled while reset
is asserted and at edges *R* and *R*\ +1 are ignored and not counted.

Partition ports
---------------

The partitions are hardened once and placed as four copies of ``uoc_bank`` and one of
``uoc_train``. Their ports are listed here for integration. Every partition also has ``clk``,
``rst_n`` (the top's delayed reset), ``scan_en``, ``scan_in[3:0]`` and ``scan_out[3:0]``.

Bank
~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``lookup_valid``
     - in
     - 1
     - a lookup for this bank, registered at the bank's edge 1
   * - ``lookup_set``
     - in
     - 6
     - bank set
   * - ``lookup_tag``
     - in
     - 40
     - compared tag
   * - ``fill_valid``
     - in
     - 1
     - a line fill for this bank, same timing as a lookup
   * - ``fill_set``
     - in
     - 6
     - bank set
   * - ``fill_tag``
     - in
     - 40
     - tag to store
   * - ``fill_count``
     - in
     - 3
     - op count to store
   * - ``fill_index``
     - in
     - 7
     - ``fill_addr[11:5]``, the base of the load-table indexes
   * - ``fill_data``
     - in
     - 384
     - the six ops, one cycle after ``fill_valid``
   * - ``cfg_flush``
     - in
     - 1
     - flush, same timing as a fill
   * - ``upd_valid``
     - in
     - 1
     - an update from training
   * - ``upd_set``
     - in
     - 6
     - bank set of the update
   * - ``upd_way``
     - in
     - 2
     - way of the update
   * - ``upd_delta``
     - in
     - 72
     - ``{clear, count}`` pairs, op *i* predictor *p* at ``[4(3i+p)+3:4(3i+p)]``, clear in the top bit
   * - ``upd_credit``
     - out
     - 1
     - one credit returned, registered
   * - ``resp_hit``
     - out
     - 1
     - the bank's lookup hit, from the output register at edge 4
   * - ``resp_way``
     - out
     - 2
     - hit way
   * - ``resp_count``
     - out
     - 3
     - op count
   * - ``resp_data``
     - out
     - 480
     - six 80-bit ops with hints after read-through

A bank's output register holds zeros in every field when it has no hit to return, so the top
combines the four banks with OR gates.

Training
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``upd_record_valid``
     - in
     - 8
     - the retirement lanes, registered at the partition's input
   * - ``upd_record``
     - in
     - 128
     - the retirement records
   * - ``upd_valid``
     - out
     - 4
     - an update for bank *b*, registered; banks 0 and 1 share lane 0, banks 2 and 3 lane 1
   * - ``upd_set``
     - out
     - 12
     - bank set on lane *l* at ``[6l+5:6l]``
   * - ``upd_way``
     - out
     - 4
     - way on lane *l* at ``[2l+1:2l]``
   * - ``upd_delta``
     - out
     - 144
     - delta on lane *l* at ``[72l+71:72l]``
   * - ``upd_credit``
     - in
     - 4
     - one returned credit from each bank
   * - ``cfg_train_enable``
     - in
     - 1
     - the ``CTRL`` training enable
   * - ``perf_drop_count``
     - out
     - 32
     - dropped records and updates
