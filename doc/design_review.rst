========================
Cuenca-DMS Design Review
========================

The plan was reviewed against the requirements before design work started, and again after it was
revised. Each row is a fault that the review showed with a concrete failing case, together with its
severity, the fix now in the Cuenca-DMS Specification (or the reason for none), and the test or run
that covers it. R1 to R10 come from the first review and R11 to R15 from the second. Bench runs are
named by their ``+test`` name, and flow runs by name and date.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Fills cross 4 KB or leave their mip. In mip 0 of a 1024-texel texture (8 KB block rows) a
       window at x = 505 lies in the tile at 504, blocks 126 to 129, so each row burst runs from
       byte 4,032 to 4,159 across a 4 KB boundary. In a 128-texel mip a tile at 120 would read
       past the end of the row.
     - high
     - Tile origins are clamped to the mip size less 16, a 16-texel mip is one tile, and the reader
       splits a row at a 4 KB boundary, so a fill is four to eight bursts and always sixteen beats.
     - edges, with a memory model that fails any burst crossing 4 KB
   * - R2
     - The replay queue overflows. From a cold cache, one hit per cycle on one texture tile and a
       200-cycle fabric make every hit miss on the filling slot and free its tile entry, so about
       200 misses queue and the one after Q is lost.
     - high
     - Replay credits. A new hit is dispatched only while queued replays plus hits before their tag
       stage number fewer than Q, and a replay keeps its credit and slot count until it hits.
     - Murphi message and pipeline models (overflow, deadlock), coldhot with a memory latency of at
       least 200 cycles
   * - R3
     - A core reset breaks AXI. Lane 1 has 6 of its 16 beats when ``rst_n`` clears the reader, and
       the 10 beats still on their way land in the next fill's slot after release.
     - high
     - ``rst_n`` is the reset of the AXI interface for both ends, as AMBA AXI defines it.
       Integration resets the fabric's end with it, and the memory model is reset with it.
     - core_reset, with the reset asserted in each beat of a fill
   * - R4
     - A replay reads a rewritten slot. Hit H on slot 5 misses and waits, a new triangle is loaded
       into slot 5, and H replays with the new record, so its result depends on cache timing.
     - high
     - A hit uses the record as it stood when the hit was accepted. Per-slot counts of hits not yet
       past a cache hit hold back the load, and hits naming the slot wait behind it.
     - Murphi message model, reload
   * - R5
     - A registered ``axi_rready`` takes one beat too many. The head beat is for a lane whose buffer
       is full, ready is computed low but its flop is still high at the next edge, and the next
       beat is taken and lost.
     - medium
     - A two-entry buffer behind the R port register, and the registered ready is high only when
       that buffer will have room in the next cycle.
     - thrash and random, with back-to-back R beats and lanes out of fill credit
   * - R6
     - The fill buffer overflows on a stale full flag. Banks 300 um from the reader need two
       register stages each way, so the flag is several cycles old and three beats are lost. Each
       fill also holds the shared R channel for at least 36 cycles.
     - high
     - A fill beat wins the banks in the cycle after it arrives. The read it displaces returns a
       miss at the seventh cycle and replays with its slot locked. The reader keeps a credit count
       per lane.
     - Murphi pipeline model (displaced reads), thrash, and the workload throughput figure
   * - R7
     - The triangle table cannot take a 128-bit beat alone. The 64x256 macro has no write mask, so
       a beat written by itself clears the other half of its word, and beats could come in any
       order.
     - medium
     - Beats come in order with no other record between them. Beats 0 and 2 are held, each word is
       written with the beat that completes it, and hits naming the slot wait for both words.
     - reload, with hits on the slot between the beats of its load
   * - R8
     - The lane group is too short for its SRAMs. The triangle pair over a 2x2 bank block is
       177.6 um tall in a 161 um group, two groups need 355 um of a 350 um die, and a 2x2 block
       turns two banks' pins away from the tags.
     - high
     - A new group from west to east: triangle pair (pins east), lane strip, one bank column (pins
       west), channel, tile stack. The east half sits 40 um lower, and its north strip holds the
       keep-out and the register block. Derived again from the synthesized tile, the group is
       231.5 x 214.4 um and the die 483.9 x 480.1 um.
     - first synthesis and placement, 2026-12-22: group 231.5 x 214.4 um, set by the tile stack,
       die 483.9 x 480.1 um, and the layout picture. The fetch-loop stage lengths on this die are
       estimates, and stage 1 to 2 stays open until routing.
   * - R9
     - The tile area assumed 0.10 um2 per cell. Its named registers alone are thousands of scan
       flops at 0.36 um2, which leaves less for each other cell than the multipliers' full adders
       need.
     - high
     - The tile's core is sized from its synthesized cell area at 58% and 2.5:1, in place of the
       planned 114 x 46 um.
     - first synthesis and placement, 2026-12-22: 5,645 um2 of cells, die 157.6 x 64.8 um
       (2.43:1) at 58%, 65.7% of the free core after placement, setup met at SS (worst slack
       +9.0 ps)
   * - R10
     - The cell ceilings in the sign-off limits are twice the estimates (52,000 and 38,000), so a
       tile of 70,000 cells, far above the 26,000-cell estimate, would pass the size check.
     - medium
     - No change. The cell figures of the requirements are estimates, the tile count is set only
       after trial synthesis, and synthesis settings alone move a count by half. Area is held by
       the 58% tile utilization and the die-area goal instead.
     - first synthesis and placement, 2026-12-22: ``dms_tile`` 39,608 cells against 52,000, and
       the top's own logic 104,761 against 38,000 (estimate 19,000), so the top's size check
       fails and stays open. 580,057 cells in total with three tiles per lane.
   * - R11
     - Asynchronous reset assertion feeding synchronous resets. ``rst_n`` falls just before a
       ``clk`` edge, the synchronizer output drops at once, and the reset inputs of the port flops
       (``hit_ready``, ``res_valid``) change inside their setup window, so port outputs can go
       metastable.
     - high
     - Both resets are asserted and released synchronously, through two plain flops without an
       asynchronous clear, and every register takes its synchronous reset from them.
     - reset_min, core_reset
   * - R12
     - The top's IR analysis leaves out the tiles' current. Only the SRAMs and the top's own cells
       draw from the mesh, so the drop down to the tiles' supply pins looks far smaller than it is.
     - high
     - The top's power table carries ``dms_tile``'s power from the workload activity, drawn at the
       tiles' M5 supply pins.
     - top power and IR run (not yet run)
   * - R13
     - Two hits of one ray cannot be told apart. Two candidate hits of one ray on lane 0 return out
       of order with the same ray ID, and the receiver cannot match them to their hits.
     - high
     - The ray ID is a tag that is unique among a lane's hits in flight, candidates of one ray
       included. The testbench asserts it.
     - scoreboard of every bench run, random in particular
   * - R14
     - Invalidate during a fill. A fill that read the old memory completes after the invalidate,
       the slot turns valid, and hits sent after the invalidate read stale data.
     - high
     - A filling slot is marked stale and becomes invalid when its last beat lands, so its replays
       fetch again. INVALIDATE_BUSY falls only when no slot is stale and no hit in the fetch
       pipeline can still return old data.
     - invalidate, Murphi message model
   * - R15
     - The index order and the middle child's vertex order were ambiguous. Level 2, index 12 could
       pick child 3 then child 0 or the reverse, and a different vertex order for the middle child
       permutes the corners, so the results differ.
     - medium
     - The index is right-aligned with the highest used pair as the first split, the four children
       are listed with their vertex order, and a worked example is given.
     - directed, which contains the worked example
