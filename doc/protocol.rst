=====================
Lane cache protocol
=====================

Each lane's texel cache keeps sixteen cached texture tiles in four banks with flop tags. A fetch from
a tile is compared against the tags one cycle after it reaches the lane, and it either reads the
banks and returns the window seven cycles after the tile's request register, or returns a miss. A
missed hit waits in the lane's replay queue until the tile it needs has been filled over AXI, and the
front end then dispatches it again. The rules below were checked with two Murphi models before the
RTL was written, and two of them changed as a result (see Findings).

Rules
=====

Slots and fills
---------------

Every slot is invalid, filling or valid. A filling slot also carries a stale flag, and every slot
carries a count of replays that hold it. A fetch matches a slot whose tag equals its tile address and
that is filling or valid, so at most one slot ever matches.

* A fetch that matches a valid slot hits, unless a fill beat takes the banks in that cycle.
* A fetch that matches a filling slot misses and waits for that fill. No second fill starts.
* A fetch that matches nothing misses and picks a victim: the lowest invalid slot with no replays,
  else the first valid slot with no replays at or after the round-robin pointer, which then moves
  past it. The victim becomes filling and its fill is queued for the reader. If there is no victim,
  the miss waits in the replay queue without a slot and no fill starts. A core reset sets the
  round-robin pointer to slot 0.

Fills are requested, returned and written in the order their victims were chosen, sixteen beats each.
A beat is written into the banks in the cycle after it reaches the lane. When the last beat lands,
the slot becomes valid, or invalid if it is stale.

Replay queue
------------

The queue is a FIFO of Q = 16 entries. An entry holds the hit word and the slot it waits for, if any.
The oldest entry that has not been sent is offered to the front end (``replay_valid``) as soon as its
slot is no longer filling. An entry without a slot is offered at once.

An entry keeps its place and its hold on the slot after the front end takes it, until the replay's
own fetch reaches the tag stage. Replays reach the tag stage in the order they were taken, so the lane
compares the fetch's ray ID with the oldest taken entry only. A replay that misses again is written
as a new entry at the tail in the same cycle.

Credits
-------

A new hit takes one of Q credits when it is dispatched. Every fetch that hits at the tag stage, new or
replayed, returns one (``credit_return``), and a miss keeps it. Every hit that holds a credit is either
a new hit before its tag stage or an entry in the queue, so the queue never holds more than Q entries.

Invalidate
----------

An invalidate pulse makes every valid slot invalid, with or without replays, and marks every filling
slot stale. A slot that becomes invalid keeps the holds of its replays, so it cannot be chosen as a
victim until they have passed the tag stage. They then miss and fetch the tile again.
``invalidate_busy`` is high until no slot is stale and six more cycles have passed.

Models
======

Both models live in ``model/murphi`` and run with ``make model``. The Makefile generates each checker
with rumur, compiles it with ``-O2 -mcx16``, runs it with 4 threads and fails on any error, including
rumur's deadlock check (a state from which every rule leads back to itself).

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - model
     - covers
     - size
   * - ``dms_messages``
     - hits accepted at the lane port, dispatch with replay priority, Q credits, the tag stage as one
       message, slots, victim choice, fill requests and beats in order, replay queue, triangle slot
       counts and reloads, memory rewrite and invalidate
     - 2 cache slots, 3 texture tiles, 1 triangle slot, 3 hits, fills of 2 beats, Q = 2 (and Q = 3 in
       a second run)
   * - ``dms_pipeline``
     - one rule per clock edge: front end as a delay line, request register, tag stage, bank input
       registers, bank read and write, fill order, fill request register, beat writer, replay offer
       register, R port register, two-entry skid buffer, registered ``rready``, two fill credits with
       one register stage each way, a second lane sharing the R port, memory rewrite and invalidate
     - 2 cache slots, 3 texture tiles, fills of 2 beats, Q = 2, 2 cycles from dispatch to the
       request register, 1 credit for the other lane

Measured with 4 threads on the development machine. The pipeline model is the longest run and stays
under five minutes with little margin, so any growth of it must be paid for by a cut elsewhere.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
   * - ``dms_messages``, Q = 2
     - 603,648
     - 1,752,540
     - 15 s
   * - ``dms_messages``, Q = 3
     - 2,492,064
     - 7,571,466
     - 65 s
   * - ``dms_pipeline``
     - 2,574,079
     - 25,898,655
     - 252 s

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - kind
     - checked as
   * - ownership
     - A victim is never filling and never held by a replay. A fill beat always finds its slot
       filling. Tags of slots that are not invalid are unique. A replay that reaches the tag stage
       finds the slot it held valid with its tag, or invalid after an invalidate.
   * - data
     - A hit reads exactly the words of the fill that was current at its tag stage, all of them
       written. A hit accepted after ``invalidate_busy`` fell reads only new memory. A dispatch reads
       the triangle record that its hit was accepted with, and never a slot being loaded.
   * - order
     - Fill beats arrive in order and go to the oldest fill. The banks never see a read and a write in
       one cycle.
   * - credits
     - The replay queue never overflows. Credits held equal queued entries plus new hits in flight,
       and each slot's hold count equals its entries in the queue. Fill credits are conserved, and no
       R beat is lost in the skid buffer.
   * - progress
     - From every state the lane can drain, every hit can complete and every triangle load can finish
       (rumur liveness). A hit never fetches its tile a second time while it holds a slot, except
       after an invalidate (at most two fills per hit in the message model).

Left out
--------

The return stages after the bank read carry no protocol state, so both models check data at the bank
read and do not model edges 4 and 5. The tile entries and the result port are left out, since they
only delay dispatch. The message model takes the tag stage as one step, so it does not see bank
timing, and it has one triangle slot, so it does not show hits on other slots passing a waiting load
(with two slots the run took six minutes). The pipeline model uses one register stage each way
between reader and lane instead of two, one other lane instead of three, and does not model the
triangle table. Neither model covers core reset, which also resets the fabric's side of AXI. Both take it as given
that replays reach the tag stage in the order the front end took them.

The pipeline model releases a replay's hold at the tag stage. The RTL releases it one cycle later to
keep the ray compare out of the counter update, which can only remove victims. A variant of the
pipeline model with the later release passed every safety property (about 5.0 million states in
93 s), but its liveness proof was stopped after six minutes, so that variant is not part of
``make model``.

Findings
========

1. A replay could wait forever. With the rule that the queue head is offered when its slot is valid,
   a hit waits on slot 0, the fill lands, and an invalidate makes the slot invalid before the front
   end takes the replay. The head then never becomes eligible, and a triangle load on its slot waits
   too (a deadlock in a 13-step trace of the message model). A stale fill that lands invalid does the
   same. We now offer the head as soon as its slot is not filling, and keep the slot held while
   invalid.

2. A replay could lose its slot. With holds released when the front end takes the replay, three
   fetches on a cold cache with two slots are enough: A and B miss and fill slots 0 and 1, C is
   dispatched, slot 0 lands and A's replay is taken, then C reaches the tags, finds slot 0 valid
   without replays and evicts it. A misses again and fetches its tile a second time, and the same can
   repeat without end (message model at Q = 3, pipeline model at Q = 2). We now hold the slot until
   the replay's fetch reaches the tag stage, as in the replay queue rules above. In the RTL at full
   size the same failure shows up in a random thrash run with 17 texture tiles once the hold is
   released at take.

3. The pipeline model confirms the registered ``rready`` rule of the reader: when it leaves the R port
   register out of its count, a beat for a lane without credit is lost in the skid buffer. With the
   port register counted, no beat is lost.

We also had to decide the following:

* A fetch that matches a stale filling slot waits for it, like any other filling slot, and then
  misses and fetches again. This keeps tags unique among non-invalid slots.
* A stale fill that has not yet been requested is still requested, so fills and beats always pair in
  order.
* A replay that reaches the tags and misses again chooses its victim with the holds as they were
  before its own release.
* An entry written in a cycle is offered one cycle later at the earliest.
* ``fill_beat_credit`` is high in the cycle the beat sits in the bank input registers, one cycle after
  the beat reached the lane.
* Tags are the 35 address bits of the tile's first block, without the mip width, so two textures
  must never start a cached tile at the same address with different widths.
* The front end must send replays to the tag stage in the order it takes them, because only the
  oldest taken entry is compared.
* While a triangle load waits for its slot count to drain, the lane accepts no hit naming that slot.
  Otherwise new hits could keep the count above zero forever.

Checks in the RTL
=================

``dms_lane_cache`` and ``dms_lane_cache_replay`` assert the model's invariants on every cycle:

* at most one tile request and at most one tag match per cycle
* no slot is valid and filling at once, and only filling slots are stale
* a victim is never filling and never held
* a fill beat only arrives for a requested fill, into a filling slot
* the fill order and the replay queue never overflow
* an offered replay's slot is not filling, and the front end never takes a replay that is not offered
* a replay that reaches the tags finds the slot it held valid with its tag, or invalid

Scenarios for the testbench
===========================

Each scenario below reproduces a counterexample or a corner that the models reached. Every result
must match the reference model, and every hit must complete.

Replay after an invalidate (finding 1):

1. Warm texture tile W on one lane, then hold that lane's ``res_ready`` low.
2. Send one hit on a cold tile A, followed by enough hits on W to fill every result entry of the
   lane's tiles (3 x 11). The hit on A misses, and its replay cannot be dispatched because no tile has a
   free entry.
3. Once the fill of A has completed, rewrite the memory of A and write CTRL.INVALIDATE.
4. Raise ``res_ready``. The hit on A must complete after a second fill of A, with old or new data.
5. After INVALIDATE_BUSY falls, send another hit on A. Its result must use the new data.

Invalidate during a fill:

1. Send hits on tile B with a cold cache and a fabric latency of at least 60 cycles.
2. After the fourth beat of the fill, rewrite tile B's memory and write CTRL.INVALIDATE.
3. The waiting hits must fetch tile B again after the stale fill lands.
4. Hits sent after INVALIDATE_BUSY falls must return the new data.

Eviction between replay and tag stage (finding 2):

1. Use 17 to 32 texture tiles on one lane, so that the cache thrashes.
2. Keep the fabric latency short (2 to 8 cycles) and leave gaps in the hit stream, so that new hits
   and replays interleave.
3. Run at least 3,000 hits with assertions enabled. Every result must be correct, and the lane
   cache's assertion that a replay finds the slot it held must never fail.

Displaced reads:

1. Warm tile A, then send a steady stream of hits on A with one hit in ten on a new tile.
2. Fill beats then meet reads of A. Every displaced read must return a miss at the seventh cycle,
   count in MISS_COUNT, and complete later with correct data.

Replay queue full:

1. Send 80 hits on one tile with a cold cache and a fabric latency of 200 cycles.
2. The queue fills to 16 entries, no hit is lost, and all 80 complete after one fill.

The testbench covers the first three scenarios as follows:

* Replay after an invalidate runs at the end of ``+test=invalidate`` on lane 0. The fill of A takes
  200 cycles, so every result entry is taken before it returns. The run checks that A completes after
  exactly two fills of A and that a later hit on A reads the new data.
* Invalidate during a fill follows it in ``+test=invalidate`` on lane 1, with a fabric latency of 60
  to 80 cycles. The R channel pauses after the fourth beat of B's fill until CTRL.INVALIDATE has been
  written, and the run checks that INVALIDATE_BUSY is high then, that B is fetched exactly twice and
  that no hit returns the old data.
* Eviction between replay and tag stage is the second phase of ``+test=thrash``: 3,000 hits on 20
  tiles of lane 0 and 750 on 28 tiles of lane 1, with 2 to 8 cycles of fabric latency and gaps in 30%
  of the hit cycles. The run prints the fills, the new hits taken during a fill and the gap cycles of
  each lane and fails if any of them stays near zero.
