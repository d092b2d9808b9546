========================
Cuenca-DMS Specification
========================

Cuenca-DMS is the displacement-map sampler of the GPU's ray-tracing pipeline. The traversal unit
sends it hits on micro-triangles of displaced base triangles, and it returns the three displaced
corner positions of each micro-triangle to the intersection unit. It is one ASAP7 hard macro at
1.0 GHz with two levels. ``dms_tile`` is a hardened logic tile that does the arithmetic, and
``dms_top`` holds twelve placements of that tile, four lanes of control logic and 24 SRAM macros.
The GPU carries eight instances, one per cluster.

The ports and their protocols are specified in the Cuenca-DMS Interface document. This document
covers the function, the memory layout, the internal structure, clocks and resets, and the
floorplan. The targets themselves are those of the requirements (Targets), and the sign-off limits
are the specification's.

Data flow
=========

Each of the four lanes takes one hit per cycle on its own valid/ready port. A hit names a triangle
slot, a subdivision level and a micro-triangle index. The lane reads the slot's 512-bit triangle
record from its table, picks one of its tiles that has a free result entry, and sends the hit and
the record to that tile in three beats.

The tile works out the barycentric weights of the three corners, interpolates position, normal and
texture coordinate at each corner, and picks the mip at which the micro-triangle spans at most one
texel. It then sends a fetch request for the 3x3 texel window that covers the three corners to the
lane's texel cache. Exactly seven cycles later the window comes back on the lane's return bus, or a
miss does. On a hit the tile filters each corner's height bilinearly and moves the corner along its
normal by the scaled and biased height, one corner per cycle, and puts the result in its result
buffer. On a miss the tile drops the hit. The lane fills the missing cache tile over AXI and sends
the hit again from its replay queue.

Results leave each lane on a 216-bit valid/ready port. A lane's results can leave in a different
order from its hits, so every result carries the hit's ray ID.

A tile takes a new hit every three cycles, because the record needs three beats. With
``TILES_PER_LANE`` = 3 (the default) a lane sustains one hit per cycle and the macro four. With four
tiles per lane the lane is still limited to one hit per cycle at its port, so the peak stays at four
hits per cycle.

Formats
=======

Bit numbering is little-endian throughout and signed values are two's complement.

.. list-table:: Number formats
   :header-rows: 1
   :widths: 22 18 60

   * - quantity
     - format
     - meaning of one LSB
   * - position component
     - s11.8, 20 bits
     - 1/256 of a unit, range -2048 to 2048 - 1/256
   * - normal component
     - s0.11, 12 bits
     - 1/2048, range -1 to 1 - 1/2048, not renormalized after interpolation
   * - texture coordinate
     - u12.4, 16 bits
     - 1/16 of a texel of mip 0
   * - height texel
     - UNORM, 16 bits
     - H is taken as H/65536
   * - height scale
     - signed, 16 bits
     - position LSBs per unit height
   * - height bias
     - signed, 20 bits
     - position LSBs
   * - displacement d
     - signed, 21 bits
     - position LSBs (scale times height plus bias)

.. list-table:: Hit word (48 bits)
   :header-rows: 1
   :widths: 20 15 65

   * - field
     - bits
     - notes
   * - ray_id
     - [47:19]
     - tag, unique among a lane's hits in flight
   * - level
     - [18:16]
     - 0 to 5, values 6 and 7 are treated as 5
   * - index
     - [15:6]
     - micro-triangle index, right-aligned (see below)
   * - slot
     - [5:0]
     - triangle slot in the lane's table

.. list-table:: Vertex (128 bits)
   :header-rows: 1
   :widths: 30 20 50

   * - field
     - bits
     - format
   * - pos_x, pos_y, pos_z
     - [19:0], [39:20], [59:40]
     - s11.8
   * - normal_x, normal_y, normal_z
     - [71:60], [83:72], [95:84]
     - s0.11
   * - tex_u, tex_v
     - [111:96], [127:112]
     - u12.4

.. list-table:: Attribute word (128 bits)
   :header-rows: 1
   :widths: 20 15 65

   * - field
     - bits
     - notes
   * - tex_base
     - [39:0]
     - byte address of mip 0, bits [4:0] must be zero and are ignored
   * - log2_size
     - [43:40]
     - L, the texture is 2^L by 2^L texels, legal 4 to 12, smaller values are taken as 4 and
       larger as 12
   * - height_scale
     - [59:44]
     - signed
   * - height_bias
     - [79:60]
     - signed
   * - reserved
     - [127:80]
     - ignored

The triangle record is {attr, v2, v1, v0}, with v0 at [127:0], v1 at [255:128], v2 at [383:256]
and the attribute word at [511:384]. The table keeps it as two 256-bit words, word A = {v1, v0} and
word B = {attr, v2}. The triangle stream carries it as four 128-bit beats in the order v0, v1, v2,
attr.

.. list-table:: Result (216 bits)
   :header-rows: 1
   :widths: 25 20 55

   * - field
     - bits
     - notes
   * - corner 0 position
     - [59:0]
     - x [19:0], y [39:20], z [59:40], s11.8
   * - corner 1 position
     - [119:60]
     - same layout
   * - corner 2 position
     - [179:120]
     - same layout
   * - ray_id
     - [208:180]
     - copied from the hit
   * - mip
     - [212:209]
     - mip level used
   * - sat
     - [215:213]
     - one flag per corner, bit 213 for corner 0

Micro-triangle corners
======================

Corners are integer barycentric weights (w0, w1, w2) on a grid of 32, so that the weights always sum
to 32. The base triangle has vertices A = (32, 0, 0), B = (0, 32, 0) and C = (0, 0, 32). One split
replaces a triangle (A, B, C) with four children, using the midpoints Mab = (A + B)/2,
Mbc = (B + C)/2 and Mca = (C + A)/2:

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - child
     - vertices 0, 1, 2
     - notes
   * - 0
     - A, Mab, Mca
     - corner at A
   * - 1
     - Mab, B, Mbc
     - corner at B
   * - 2
     - Mca, Mbc, C
     - corner at C
   * - 3
     - Mbc, Mca, Mab
     - middle, inverted, its vertex k is the midpoint opposite parent vertex k

A hit at level n uses the low 2n bits of its index. The pair index[2n-1:2n-2] is the first
(coarsest) split and index[1:0] the last. Higher index bits are ignored, and at level 0 the
micro-triangle is the base triangle itself. Every midpoint is an integer up to level 5. Corner k of
the micro-triangle is its vertex k.

For example, take level 2 and index 12 (binary 1100). The first pair is 11, so the root goes to its
child 3 with vertices (0, 16, 16), (16, 0, 16) and (16, 16, 0). The second pair is 00, which picks
child 0 of that triangle, so the corners are (0, 16, 16), (8, 8, 16) and (8, 16, 8). A base
triangle with positions 320 times the unit vectors and no displacement then returns the corner
positions (0, 160, 160), (80, 80, 160) and (80, 160, 80).

Arithmetic
==========

The reference model implements exactly the rules below, and the RTL must match it bit for bit.

Rounding
--------

Every narrowing rounds to nearest with ties to even. For an integer x and k > 0, let
q = floor(x / 2^k) and r = x - q * 2^k. RNE(x, k) is q + 1 when r > 2^(k-1), or when r = 2^(k-1)
and q is odd, and q otherwise. Note that the floor makes negative ties round correctly, so
RNE(-16, 5) = 0 and RNE(-48, 5) = -2.

Interpolation
-------------

Each component of position, normal and texture coordinate is interpolated at corner k as
RNE(w0 * A0 + w1 * A1 + w2 * A2, 5), where A0 to A2 are the vertex values. The weights are convex,
so the result always fits the input format and needs no saturation.

Mip selection
-------------

Let u0 to u2 and v0 to v2 be the corners' interpolated texture coordinates (unsigned, 12.4) and
Mmax = L - 4. For m = 0 to Mmax we compute span_u(m) = (max u >> m) - (min u >> m) and likewise
span_v(m). The mip is the smallest m with span_u(m) <= 16 and span_v(m) <= 16, that is one texel
or less at that mip. If no m qualifies, the mip is capped at Mmax. The chosen mip has
W = 2^(L - mip) texels per side, 16 to 4096.

Window and taps
---------------

Per axis (shown for u) and per corner we move to texel centres at the chosen mip:
p = (u >> mip) - 8, i = p >> 4 (arithmetic, so floor) and f = p & 15. The window origin is
wx = clamp(min i, 0, W - 3). The two taps of a corner are t0 = clamp(i, wx, wx + 2) and
t1 = clamp(i + 1, wx, wx + 2), with weights 16 - f and f. The same applies to v, giving wy.

This clamp is the texture's edge clamp. A tap left of texel 0 or right of texel W - 1 reads the edge
texel, and coordinates far outside the texture read the edge too. When the mip was capped the
corners can span more than three texels, and the same clamp keeps every tap inside the window.

Bilinear filter
---------------

For each corner, H = RNE(sum over the four taps of weight_x * weight_y * h(tx, ty), 8). The
weights sum to 256, so H stays a 16-bit unsigned value and never saturates.

Displacement and saturation
---------------------------

For each corner, d = RNE(H * height_scale, 16) + height_bias, a 21-bit signed value that cannot
overflow. Each position component then becomes P' = P + RNE(N * d, 11) with the corner's
interpolated normal component N. P' saturates to -2^19 .. 2^19 - 1, and the corner's sat flag is
set when any of its three components saturated. The result's mip field is the chosen mip.

As an example, take a corner with H = 32768, height_scale = 1000 and height_bias = 10. Then
d = RNE(32768000, 16) + 10 = 510. With the normal (1024, -1024, 2047) and the position
(100, 200, 300) the offsets are RNE(522240, 11) = 255, -255 and RNE(1043970, 11) = 510 (509.75
rounded), so the corner moves to (355, -55, 810).

Texture memory and cache
========================

Layout in memory
----------------

Texels are 16-bit UNORM. Mip j of a texture has 2^(L-j) texels per side, and the mips are stored one
after another from tex_base, so mip m starts at MB(m) = tex_base + sum over j < m of 2 * 4^(L-j)
bytes. Each mip is stored as 4x4-texel blocks of 32 bytes, blocks row-major, so block (bx, by) is at
MB + 32 * (by * W/4 + bx). Inside a block the texels are row-major too, and texel (x, y) of the
block occupies bits [16*(4y+x)+15 : 16*(4y+x)] (byte offset 2 * (4y + x)). One 256-bit AXI beat
carries one block.

Cached tiles
------------

The cache holds tiles of 16x16 texels. A window with origin wx lies in the tile whose origin is
cx = min(12 * floor(wx / 12), W - 16), and likewise cy. Tile origins step by 12, so neighbouring
tiles overlap by four texels and every 3x3 window fits in exactly one of them. The clamp to W - 16
keeps the last tile inside its mip, and a 16-texel mip is one whole tile. The window's offset inside
its tile is ox = wx - cx and oy = wy - cy, both 0 to 13.

A tile is named by its tag, the byte address of its first block,
MB + 32 * ((cy/4) * (W/4) + cx/4). Tags are 32-byte aligned, so the cache keeps address bits
[39:5], 35 bits.

Banks and window read
---------------------

A quad is 2x2 texels, and a block holds four quads. Quad (qx, qy) of a block covers texels
2qx to 2qx+1 and 2qy to 2qy+1. Bank b = 2qy + qx holds the quads of x-parity qx and y-parity qy,
each as one 64-bit word with the quad's texels (0,0), (1,0), (0,1) and (1,1) from bit 0 up. The bank
address is {slot[3:0], block_row[1:0], block_col[1:0]}, where the block row and column are those of
the block inside its cached tile. Each bank is one 256x64 macro, which is exactly 16 slots of 16
words.

A window needs two quad columns and two quad rows, one of each parity, so a single read of all four
banks returns the 4x4 texels that hold it. With Qa = ox >> 1 and Qb = oy >> 1, bank (px, py) reads
quad column Qa when Qa has parity px and Qa + 1 otherwise, which is block column that value >> 1.
Rows work the same way. The 256-bit return carries bank b at [64b+63:64b]. Its 4x4 region starts at
tile texel (2Qa, 2Qb), region column c comes from quad column Qa + (c >> 1), held in the bank of
x-parity (Qa + (c >> 1)) & 1 as texel x = c & 1, and window column j is region column (ox & 1) + j.
Rows are selected the same way.

Fills
-----

A fill reads the 16 blocks of a tile as four rows of four. Row r starts at tag + r * 2^(L-mip+3)
bytes, because a block row of the mip is W/4 * 32 bytes. Fill beat n (0 to 15) is block row n/4,
column n%4, and it writes quad b of its block into bank b at {slot, n/4, n%4}, all four banks in
one cycle.

Each row is one INCR burst of four 32-byte beats (ARLEN = 3, ARSIZE = 5). AXI forbids a burst that
crosses a 4 KB boundary, so a row whose 128 bytes cross one is issued as two bursts that split at
the boundary. A fill is therefore four to eight bursts and always sixteen beats, issued and
returned in order on ARID = lane.

For example, mip 0 of a 1024-texel texture at a 4 KB-aligned base has 8 KB block rows. A window at
wx = 505 lies in the tile at cx = 504 (blocks 126 to 129), whose rows run from byte 4,032 to 4,159
of each block row, so each row becomes a two-beat burst up to byte 4,096 and another from there.
The fill is eight bursts.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - unit
     - level
     - job
   * - ``dms_tile``
     - tile
     - record capture, corner weights, interpolation, mip pick, fetch request, bilinear filter,
       displacement, result buffer
   * - ``dms_lane_front``
     - top
     - hit skid buffer at the pins, triangle table loading and reads, dispatch with replay priority,
       tile entry credits, replay-queue credits, per-slot hit counts
   * - ``dms_lane_cache``
     - top
     - request mux, tags, victim choice, bank reads, fill writer, return pipeline, replay queue
   * - ``dms_lane_results``
     - top
     - round-robin of the lane's tiles into its result port
   * - ``dms_axi_reader``
     - top
     - AR queue from the four lanes, R beats routed by RID into each lane's fill buffer
   * - ``dms_regs``
     - top
     - register map in the core domain, reached from ``cfg_clk`` by a four-phase handshake
   * - wrappers
     - both
     - ``dms_sram_table``, ``dms_sram_bank``, ``dms_clock_gate`` (ICGx1 with test enable),
       ``dms_sync`` and ``dms_reset_sync`` (two flops each)

Tile
----

The tile registers every port at its pins. A hit arrives as three consecutive beats on
``disp_data``, and the next hit's beat 0 may follow beat 2 in the next cycle. The pipeline never
stalls. The fetch request leaves a fixed number of cycles after beat 0, the same for every tile,
and the tile expects its return exactly seven cycles after its request register. An assertion in
the RTL checks that ``ret_valid`` is high then. On a miss return the tile drops the hit and frees
its result entry. Results wait in a buffer of E = 11 entries and leave with valid/ready in any order.

The multipliers' wide final adders are hand-written prefix adders whose network is chosen per width
for logic levels, fanout and wiring tracks, following A Taxonomy of Parallel Prefix Networks
(D. Harris), Section I. Cross-slice tracks are the scarce resource in the bit-sliced tile, so sparse
networks are preferred where timing allows.

Lane front
----------

The front end holds the lane's table in two 64x256 macros, word A and word B. A record arrives as
four beats in order on one slot with no other record between them. Beats 0 and 2 are held in a
128-bit register, beat 1 writes word A and beat 3 writes word B, each in one table cycle. The macro
has no write mask, which is why a beat is never written alone.

A hit uses its slot's record as it stood when the hit was accepted, and a hit accepted in the same
cycle as beat 0 counts as earlier. Beat 0 puts a marker into the lane's hit queue behind the hits
accepted up to then. The front end counts, per slot, the dispatched hits that have not yet hit in
the cache. When the marker reaches the head of the queue, the load waits until that count is zero,
and hits behind the marker that name the slot wait until word B is written. While the load waits,
the triangle stream stalls.

The front end dispatches a replay ahead of a new hit. A tile gets a hit only against a free result
entry, counted from beat 0 until the result handshake or the miss return. New hits also need one of
Q = 16 replay credits. A new hit takes a credit at dispatch, a fetch that hits (new or replay)
returns one, and a miss keeps it while the hit waits in the replay queue. Queued replays plus new
hits before their tag stage therefore stay below Q, and the replay queue can never overflow however
long the fabric takes.

Lane cache
----------

The lane cache has 16 slots with flop tags, fully associative. Each slot is invalid, filling or
valid, and carries a stale flag and a count of replays waiting on it.

On a miss the victim is an invalid slot if there is one, and otherwise the next valid slot in
round-robin order whose replay count is zero. The slot becomes filling and a fill request goes to
the reader. If no slot qualifies, the miss still goes to the replay queue, no fill starts, and the
hit tries again when it reaches the head. Later misses on a tile that is already filling start no
second fill and simply wait in the replay queue. The replay queue is a FIFO of depth Q, and its head
is sent back to the front end when its slot is valid.

A fill beat is written into the banks in the cycle after it reaches the lane, and it wins over a
read scheduled for that bank cycle. The displaced read returns a miss at the usual seventh cycle and
replays with its slot count kept. Displaced reads count in MISS_COUNT.

An invalidate makes every valid slot invalid. A filling slot is marked stale, and when its last beat
lands it becomes invalid instead of valid, so its waiting replays miss again and fetch anew.
``invalidate_busy`` stays high until no slot is stale and six more cycles have passed, which is how
long a hit between tag stage and return can still carry old data. Hits accepted after the busy flag
falls see only memory as it stood when the invalidate was written.

AXI reader
----------

The reader takes one fill at a time from each lane and turns it into its four to eight bursts. It
issues the bursts of the four lanes round-robin, those of one lane in order, with ARID = lane.
R beats are routed by RID into the lane's two-beat fill buffer.
The reader keeps one credit per buffer entry and gets it back when the lane has written the beat.
Behind the R port register sits a two-entry skid buffer, and the registered ``axi_rready`` is high
only when that buffer will have room in the next cycle, so a beat for a lane without credit waits
there and is never dropped. ``axi_rresp`` is captured, and an error counts in ERR_COUNT while the
data is still used.

Fetch loop
==========

A fetch that hits takes exactly seven cycles from the tile's request register to its data register.
The tile's pipeline is matched to that, so the count cannot change.

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - edge
     - register
     - place
   * - 0
     - fetch request
     - tile, at its output pins
   * - 1
     - lane request
     - lane cache, beside the tags
   * - 2
     - tag match, slot, bank addresses
     - lane cache
   * - 3
     - bank inputs (read starts)
     - inside the four banks
   * - 4
     - bank data, 256 bits
     - lane strip, beside the bank pins
   * - 5
     - return repeater
     - channel row between the first and second tile
   * - 6
     - tile input
     - tile, at its input pins
   * - 7
     - tile data
     - tile

Stage budget
------------

Each stage has 1000 ps less 30 ps of setup uncertainty, less the launching flop's clock-to-output
(90 to 110 ps at the slow corner) and its capture setup (about 30 ps). That leaves about 830 ps,
and with the 5% late derate about 790 ps for logic and wire. We plan on a buffered M5 to M7 route
reaching about 180 um in that time. The reach is an estimate until the first placement.

The distances below come from the lane group of the floorplan (triangle pair, lane strip, bank
column, channel, tile stack). Tile pins are in bit order with bit 0 at the west end, so
``ret_data`` bank 0 feeds the west quarter of each tile's north edge and bank 3 the east quarter.
Stacking the banks so that bank 3 sits nearest the repeater row keeps the longest paths short.

.. list-table:: Fetch-loop stage lengths (estimates)
   :header-rows: 1
   :widths: 15 55 30

   * - stage
     - longest path
     - Manhattan length
   * - 0 to 1
     - last tile's south pins (req_data in the west third) to the lane request register
     - about 150 um
   * - 1 to 2
     - inside the lane strip (tag compare over 16 slots)
     - logic, under 30 um
   * - 2 to 3
     - bank address registers to the pins of the far bank
     - about 100 um
   * - 3 to 4
     - macro read, typical-only timing with 10% derate
     - estimate
   * - 4 to 5
     - bank data across the bank column and channel to the repeater row
     - about 165 um
   * - 5 to 6
     - repeater row to the north pins of the first and last tile
     - about 120 um
   * - 6 to 7
     - inside the tile
     - under 50 um

Stage 4 to 5 has the least margin. The repeater bits therefore sit at about half the x position of
their tile pins, which moves wire from stage 4 to 5 into stage 5 to 6. The bank output path rests
on the macro's typical-only model, so every figure on it is an estimate. The placed design must
show these lengths, and the lane group that the keep-out bends sets the worst case.

Buffer sizes
============

A tile entry is held from beat 0 until the result handshake or the miss return. In the tile as
built, beat 0 at the tile's pins in cycle 0 gives the fetch request in cycle 10, the return passes
the tile's input register at edge 16 and its data register at edge 17, and the first result is
offered in cycle 26. The lane takes a result two cycles later and needs four more to put the next
beat 0 at the pins, so the round trip is about 32 cycles. At one hit every three cycles that needs
11 entries, so E = 11, with one cycle of slack. The tile's own testbench held full rate with the
entry freed up to seven cycles after the first offer, and the lane frees it after six.

The Q credits cover new hits between dispatch and their tag stage plus queued replays. At one hit
per cycle a warm lane has about 12 new hits in that window (one dispatch register, up to 9 cycles in
the tile and 2 fetch stages), so Q = 16 never throttles a warm lane and leaves four credits for
replays.

The fill buffer has two beats per lane. A beat is written in the cycle after it arrives, so two
entries let one beat be written while the next arrives, and the reader's credit count covers the
round trip to the lane.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - name
     - kind
     - value
   * - ``clk``
     - core clock
     - 1.0 ns in ``func``, 10 ns in ``shift``
   * - ``cfg_clk``
     - register port clock
     - 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - core reset, low active
     - synchronous assertion and release inside
   * - ``cfg_rst_n``
     - register port reset, low active
     - synchronous assertion and release inside
   * - ``func``
     - functional mode
     - ``scan_en`` = 0
   * - ``shift``
     - scan shift at 100 MHz
     - ``scan_en`` = 1, both clocks at 10 ns

No clock in the design is divided or generated, and ``clk`` and ``cfg_clk`` enter at their pins
unchanged. The only crossings are the register handshake (``reg_req`` into the core and the
acknowledge back, two flops each way) and the two resets. The address, write flag and data of a
register access are held stable by the protocol from request to acknowledge, so they cross without
synchronizers.

Resets
------

``rst_n`` passes through ``dms_reset_sync``, two plain flops without an asynchronous clear, and every
core register uses a synchronous reset from its output. Each lane takes that reset through one
register of its own, to keep the fan-out of one flop within a cycle, and each tile gets it through one
more register at the top and one at its own input. ``cfg_rst_n`` passes through its own synchronizer in
``cfg_clk`` the same way. Assertion is synchronous as well as release, because an asynchronous
assertion into logic with synchronous resets could make port outputs change at any time and go
metastable. Registers that only hold data behind a valid bit need no reset, and every valid bit and
state register has one.

A core reset alone clears the lanes, the tags (all invalid), the tiles, the reader and the counters.
``hit_ready``, ``tri_ready``, ``res_valid``, ``axi_arvalid`` and ``axi_rready`` are low from the fifth
rising edge of ``clk`` at which ``rst_n`` is sampled low (two synchronizer flops, the lane's reset
register and the port register) until at least two edges after ``rst_n`` is sampled high again, so no
port takes a transfer while the logic behind it is in reset. A transfer taken in the first four edges
of a reset is lost with the rest of the traffic in flight. ``rst_n`` is also the reset of the AXI interface. AMBA AXI gives
both ends of an interface one reset, so integration resets the fabric's end with it and no burst is
left half taken. A register request that arrives during a core reset is not acknowledged until
after the reset. A request that the core had performed before the reset can be performed again after
it, so a write leaves the same state as one write, and a read returns the value after the reset. The triangle tables are not cleared. A slot
whose load the reset cut short can hold a mix of old and new words, and it must be loaded again
before hits use it.

A configuration reset alone clears the ``cfg_clk`` registers, so ``reg_ack`` is low. The core side
sees ``reg_req`` fall and ends its half of the handshake. A write whose request the core had already
seen completes, otherwise nothing is written. Core traffic is not affected.

The minimum lengths are eight cycles of ``clk`` for ``rst_n`` and eight cycles of ``cfg_clk`` for
``cfg_rst_n``. The core logic itself needs two. An asynchronous input edge can lose one cycle at the
first synchronizer flop, and one reset edge then clears every register, while the extra registers
on the way to the tiles delay the reset but do not shorten it. The configuration side must stay in
reset until the core has dropped any acknowledge of the old handshake, which takes two ``clk``
cycles of synchronizer and one of logic, about 3 ns, against the 80 ns of the minimum. We specify
eight cycles for both to leave a wide margin, including for the fabric's end of the AXI interface,
which takes the same reset. The testbench checks both resets at exactly that length.

Modes and test
--------------

The design has a functional mode and a scan shift mode at 100 MHz. There are 16 scan chains at the
top and four in each tile. Chains stay inside one clock domain, and the ``cfg_clk`` registers have a
chain of their own. Clock gates (``dms_clock_gate``) sit on the tile's pipeline stages and on the
lanes' wide registers, with ``scan_en`` on their test enable. ``test_mode`` is high for the whole of
a scan test and low in functional use. It is registered at its pin like every other port, and the
function does not depend on it.

Floorplan
=========

Tile
----

We size the tile from a count of its registers rather than from an average cell size. The table
counts the registers the function needs, taking three hits in the fetch loop at once (a request
every three cycles and seven cycles to the return).

.. list-table:: Tile registers (estimate)
   :header-rows: 1
   :widths: 55 20 25

   * - group
     - bits
     - notes
   * - record capture (hit word and record)
     - 560
     -
   * - fetch request
     - 96
     -
   * - return at the pins and data register
     - 514
     -
   * - hit state across the fetch
     - 1,185
     - 3 hits of 395 bits
   * - result entries
     - 1,728
     - 8 of 216 bits
   * - total
     - about 4,100
     -

At 0.36 um2 for an SDFHx1 scan flop (1.35 x 0.27 um) these registers take about 1,500 um2. The
arithmetic and control (interpolation, bilinear filter, the displacement multipliers and their
prefix adders, pipeline registers) are estimated at 1,500 to 2,000 um2, which gives 3,000 to
3,500 um2 of cells. At the tile utilization of 58% that is 5,200 to 6,000 um2.

The planned outline is 114 x 46 um (5,244 um2, 170 rows of 0.27 um), 2.5:1 with the long axis
east-west. It holds 3,040 um2 of cells at 58%, so it fits the low end of the estimate. The first
synthesis sets the real figure. If the tile needs more area, it grows along its long axis, by
about 9 um per 250 um2 of cells, and the lane group and die widen by the same amount.

Inputs enter on the north edge and outputs leave on the south edge, in bit order with bit 0 at the
west end, so data crosses each slice from north to south and carries run east-west.

.. list-table:: Tile pins per edge
   :header-rows: 1
   :widths: 15 60 25

   * - edge
     - ports
     - pins
   * - north
     - clk, rst_n, disp_valid, disp_beat (2), disp_data (192), ret_valid, ret_miss, ret_data (256),
       res_ready, scan_en, scan_in (4)
     - 461
   * - south
     - req_valid, req_data (95), res_valid, res_data (216), scan_out (4)
     - 317

The pins are on M5, whose vertical tracks have a 48 nm pitch. At one pin every fourth track
(0.192 um) the north edge needs 89 um of its 114 um and the south edge 61 um.

A script places the position, normal and height pipeline registers in bit-sliced columns across the
short axis, bit 0 at the west end, keyed to register names so that it survives re-synthesis. Each
scripted register must end within 2 um of its slot. The tile routes signals on M1 to M5. Its supply
uses M1 and M2 rails and M5 stripes, with its supply pins on M5.

Lane group
----------

Each lane is a group that runs from west to east. It holds the triangle pair stacked
(33.25 x 93.6 um, mirrored so its pins face east), a strip of lane logic about 14 um wide (front
end, tags, bank control, replay queue), the four banks in one column (16.72 x 168 um, pins facing
west into the strip), a 10 um channel with the return repeaters, and the tile stack (three tiles
north to south with 10 um channels, 114 x 158 um).

The width is 33.25 + 14 + 16.72 + 10 + 114 = 188 um, rounded to 190 um with macro halos. The height
is set by the bank column, 168 um plus 2 um above and below, so 172 um. The macros block M1 to M4
only, so the return bus crosses the bank column on M5 to M7.

The lane logic is the densest part of the top. Its registers (tags, replay queue, skid buffer,
dispatch buses, beat register, slot counts, return pipeline) come to about 3,500 flops per lane,
about 1,300 um2, and with its logic about 2,000 um2 (estimate) against 2,400 um2 of strip. The strip
takes the tags, replay queue and front end, and the return pipeline and the per-tile dispatch
registers go in the channels beside the banks and between the tiles.

Top
---

Lanes 0 and 1 fill the west half, north and south, and lanes 2 and 3 the east half, so each lane
runs west to east from its table to its results. Lane 0 and 1 results cross the east half on M6 and
M7 over the tiles. The east half sits 40 um lower than the west half. The strip this leaves along
the north of the east half holds the 40 x 40 um keep-out in its east corner and the register block
with its crossing beside the register pins. The strip along the south of the west half holds the
AXI reader next to its pins.

The core is then 2 x 190 = 380 um wide and 40 + 2 x 172 = 384 um high, and with margins the die is
about 390 x 395 um. The keep-out (north-east 40 x 40 um) has no cells and no signal routing.

.. list-table:: Top pins per edge
   :header-rows: 1
   :widths: 15 60 25

   * - edge
     - ports
     - pins
   * - west
     - hit lanes (200), triangle stream (140), clk, rst_n
     - 342
   * - east
     - result lanes (872)
     - 872
   * - south
     - AXI AR (57) and R (263), scan_en, scan_in, scan_out, test_mode (34)
     - 354
   * - north
     - register port (75), cfg_clk, cfg_rst_n
     - 77

The east edge is the busiest. Its 872 pins on 355 um (the keep-out takes the top 40 um) come to one
pin every 0.4 um, which M4 and M6 carry at one pin per four tracks. The north pins sit west of the
keep-out beside the register block, and ``clk`` and ``rst_n`` enter mid-west.

Layers and power
----------------

The top routes signals on M1 to M7 and carries its supply mesh on M8 and M9, with M5 and M6 stripes
only over its own standard cells. The tiles connect to the mesh through their M5 supply pins.

The static drop budget of 3% per rail is shared between the levels, since the drops add. The tile
takes 1% (7 mV at 0.70 V) from its M5 pins to its cells, and the top 2% (14 mV) from the points
where the analysis feeds its M9 stripes down to the tiles' M5 pins and its own cells. The top's
power table must carry the tile's power from the workload run, drawn at the tiles' M5 supply pins,
as well as 3 mW per 256x64 macro and 4 mW per 64x256 macro (80 mW for the 24 macros, about 114 mA
at 0.70 V). The tile power is not yet measured, so the top analysis waits for the workload activity.

Verification
============

A bit-exact Python model (the reference model) implements every rule of this document, including
the memory layout, the cached-tile and bank mapping and the fill bursts, and its own checks compute
the worked examples by hand. A generator writes the testbench cases from it with fixed seeds. The
case files are text, one hit, record, result or memory word per line, and each carries its meaning
and send order in a short description.

Two cases need more than one phase. In the reload case a second set of records reloads one slot per
lane while hits on the old record still wait for their fills, and a second set of hits uses the new
record. In the invalidate case the texture memory is rewritten and an invalidate runs before a
second set of hits. The memory model of the testbench covers byte addresses below 16 MB. Mip 0 of a
4096-texel texture alone is 32 MB, so the cases sample such a texture only in its first 64 texel
rows, and its mip capping is checked on smaller textures.

The self-checking top-level testbench is written from this document. It has an AXI memory model
that fails any burst crossing 4 KB, a triangle loader, and a scoreboard keyed on ray ID, which also
asserts that no ray ID is reused while in flight on its lane. Its runs are directed, random, thrash,
edges, coldhot, reload, invalidate, regs, core_reset, cfg_reset, reset_min and workload. The
workload run keeps the cache warm with ``res_ready`` high and prints the sustained rate as
``FIGURE hits_per_kcycle N``. The cache's miss, fill, replay and invalidate protocol is model-checked
in Murphi, with one model of the messages and one of the lane cache pipeline cycle by cycle.
