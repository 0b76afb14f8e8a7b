Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the
plan, and a second set of cases was found later by reading the plan. Each finding below was a
failing case of the plan as it then stood. The fix is in the plan and the interface
specification, and the last column names the test or run that covers it. Bench runs are named by
their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - serious
     - The kit's macro models OR a write into the old word, and the 64x256 model is empty. A fill
       of line B over line A then reads back A OR B, and lowering a confidence from 4 to 0 keeps
       bits set.
     - Plain-write models of all four macro types, named as the macros' models at both levels.
     - bench ``test=fill_config`` (replace a line and hit it), ``test=sets`` (every set filled
       past its four ways with tags one bit apart), ``test=confidence`` (raise and lower a
       confidence)
   * - DR-2
     - serious
     - An ops queue that held only the seven lookups in flight gave at most seven lines in nine
       cycles, because the credit loop is nine cycles long.
     - Nine queue entries, derived from the credit loop.
     - bench ``test=workload``, figure ``lines_per_kcycle`` at least 1000
   * - DR-3
     - serious
     - Fills to the bank of an admitted lookup stream made admitted lookups wait, and a second
       fill read ``u_tag`` at the edge at which the first wrote it.
     - A fill takes a slot of the whole stream and a bubble, during which ``lookup_ready`` is
       low, so an accepted lookup never waits.
     - bench ``test=hazards`` (back-to-back fills to one bank and set under a full lookup
       stream, latency asserted)
   * - DR-4
     - serious
     - An idle bank's clock gate stayed closed through a synchronous reset, so its valid bits and
       training's credits survived the reset.
     - The partition gate also opens while reset is asserted. The gating proof leaves reset free.
     - bench ``test=reset`` (reset with banks and training idle, lookup and update in the first
       cycle after); the clock-gate proof of both partitions with reset left free
       (``make check-clock-gate``, in CI)
   * - DR-5
     - serious
     - An update for line X was read and its write held back by lookups. A flush and a fill of Y
       into the same way followed, and the held write stored X's hints over Y's.
     - A fill cancels every buffered entry of its set and way, read or not, and a flush cancels
       all. Cancelled entries return their credits.
     - bench ``test=hazards`` (flush and refill under a held write, new line's hints checked)
   * - DR-6
     - serious
     - During reset the free credits made ``lookup_ready`` high, so a lookup handed over in reset
       was lost.
     - Both ready signals come from registers that reset clears.
     - bench ``test=reset`` (lookup and fill held through reset)
   * - DR-7
     - serious
     - Four 483-bit responses muxed at a hub in the spine needed about 1,530 vertical tracks
       where a 12 um channel has 770.
     - Banks drive zeros when idle, facing pairs are ORed in the spine, the banks are mirrored
       about the hub, and the responses leave the spine at its ends.
     - track counts of every cut in the plan; with one update lane per bank the spine's hub cut
       reached 80%, so each bank pair now shares a lane (70%); the top's routing, in which the
       pair ORs stand in the spine beside their pins and the top routes with no violation
       (record Top routing); the hub, where the fill bus turns into the spine, stays the top's
       tightest place, with 503 nets across the middle channel's centre line inside the spine
       on a route of b534e1f's working tree (same record)
   * - DR-8
     - serious
     - Macros along three edges of a 135 um bank needed 382.8 um of pin edge where 379.9 um
       remained.
     - The macros form a band of stacked columns whose pin edges face a logic channel.
     - bank placement in CI with legal macros at 53.1% utilization, held by the floorplan check
   * - DR-9
     - minor
     - A miss read an unwritten way, so the op count and ops were unknown with ``ops_valid``
       high.
     - A miss returns zeros in every field but the hit bit.
     - bench ``test=fill_config`` (miss fields); the four-state reset simulation of the top
       (``make check-reset``, in CI)
   * - DR-10
     - minor
     - Records carry no op count or last flag, so training could not tell when a line was
       complete.
     - A line's update is sent when a later record names another line or after four idle
       cycles, and the table is sized from that.
     - bench ``test=workload`` (drop count), ``test=short_lines``
   * - DR-11
     - minor
     - A record has no generation, so a record for a line replaced since its lookup trains the
       new line.
     - The interface states that a record trains the current occupant of its set and way, and
       the reference model does the same.
     - bench ``test=hazards`` (record for a replaced line)
   * - DR-12
     - minor
     - Rows in a 12 um spine get no taps from the stock step, and lookup wires to the far banks
       ran about 290 um without a repeater.
     - Taps are placed by script in every spine row, and spine runs are repeated every 140 um.
     - ``signoff --early`` tap rule on the placed top, in CI
   * - SR-1
     - serious
     - With both ports held valid, a fill every two cycles left lookups no slot at all.
     - The slot after a bubble is always offered to lookups, so a waiting lookup is taken within
       three cycles.
     - bench ``test=hazards`` (both ports held valid, lookup wait bounded)
   * - SR-2
     - serious
     - Merging buffered updates had no defined result, so a hot line that is looked up every
       cycle could return a confidence of 1 after seven correct outcomes.
     - Merged outcomes are ``{clear, count}`` pairs that give exactly the one-by-one result, in
       the write buffer and in the line table.
     - bench ``test=hazards`` (hot line reaches 7), ``test=confidence``
   * - SR-3
     - serious
     - A flush cancelled a full write buffer at once, and a one-pulse credit return kept one
       credit of the sixteen, after which every update to that bank was dropped.
     - The bank counts the credits it owes and returns one per cycle, with its gate open until
       none is owed.
     - bench ``test=overflow`` (no drops after a flush of a full buffer); credit assertions in
       the bank and training RTL
   * - SR-4
     - serious
     - The top's IR-drop analysis had no load for the partitions, so it judged a mesh that
       carries several times its own current.
     - The top's analysis loads each partition's supply pins with that partition's power, and
       the total must equal the sum of the levels.
     - top IR-drop run with each partition's supply pins loaded (33.22 mW a bank, 5.13 mW
       training) in the top's sign-off run (record Top sign-off): VDD 1.11%, VSS 1.10% against
       2% at 82a26df, since the core stands a row inside the die's edges (VSS 3.97% before)
   * - SR-5
     - serious
     - A ready register that clears at the first reset edge still completes a handshake at that
       edge, into logic that the same edge resets.
     - The ready registers clear from ``rst_n`` directly, the logic behind them resets from a
       copy one edge later, and ready stays low until every partition is out of reset.
     - bench ``test=reset`` (transfer at the first reset edge, exact ready timing)
