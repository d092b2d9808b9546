========================
Cuenca-DMS Specification
========================

Cuenca-DMS is the displacement-map sampler of the GPU's ray-tracing pipeline. The traversal unit
sends it hits on micro-triangles of displaced base triangles, and it returns the three displaced
corner positions of each micro-triangle to the intersection unit. It is one ASAP7 hard macro at
1.0 GHz with two levels. ``dms_tile`` is a hardened logic tile that does the arithmetic, and
``dms_top`` holds twelve placements of that tile, four lanes of control logic and 24 SRAM macros.
The GPU carries eight instances, one per cluster.

The ports and their protocols are specified in the Cuenca-DMS Interface document, and what the chip
must supply around the macro in the Cuenca-DMS Integration Notes. This document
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
set when any of its three components was clamped, so a component that lands exactly on a limit does
not set it. The result's mip field is the chosen mip.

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
     - hit pin registers and hit queue, triangle table loading and reads, dispatch with replay
       priority, tile entry credits, replay-queue credits, slots of new hits in flight
   * - ``dms_lane_cache``
     - top
     - request mux, tags, victim choice, bank reads, fill writer, return pipeline, replay queue
   * - ``dms_lane_results``
     - top
     - round-robin of the lane's tiles, stage register and four-entry queue into its result port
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

The tile registers every port at its pins, except ``clk`` and ``scan_en`` (see Modes and test). A
hit arrives as three consecutive beats on ``disp_data``, and the next hit's beat 0 may follow beat 2
in the next cycle. The pipeline never stalls. The fetch request leaves a fixed number of cycles after beat 0, the same for every tile,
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

A hit taken at the pins passes the front end's pin register, a stage register and the lane's hit
queue, and with an empty queue and a free tile it is in that tile's dispatch register five edges
after its transfer. ``hit_ready`` comes from a pin register behind the ready decision, so the
eight-entry hit queue keeps room for the hits that arrive while a low ready travels out.

The triangle stream is taken at the top's pins into a two-entry buffer and steered to the lane that
``tri_lane`` names. ``tri_ready`` is registered, so it falls as soon as a beat has to wait in the
buffer, and the second entry takes the beat transferred in that cycle. The lanes of the east half
are up to 560 um from these pins, so a beat leaves the buffer through a send register and only
against a credit for its lane's beat register. The credit returns through a register in the lane
and another at the pins, which keeps every path between a lane and the pin logic within one
register stage. A lane then takes one beat every three cycles at most. A hit uses its slot's record
as it stood when the hit was accepted. Every beat 0, as it leaves the pin register, puts a marker
into its lane's hit queue behind the hits taken up to then, so a hit taken in the same cycle as beat
0 or earlier uses the old record. The front end keeps the slots of the new hits that have not yet
hit in the cache, at most Q of them because each holds a replay credit. When the marker reaches the
head of the queue, the load waits until none of them names its slot, and hits behind the marker
that name the slot wait until word B is written. While the load waits, the triangle stream stalls.

The front end dispatches a replay ahead of a new hit. A tile gets a hit only against a free result
entry, counted from beat 0 until the result handshake or the miss return. New hits also need one of
Q = 16 replay credits. A new hit takes a credit at dispatch, a fetch that hits (new or replay)
returns one, and a miss keeps it while the hit waits in the replay queue. Queued replays plus new
hits before their tag stage therefore stay below Q, and the replay queue can never overflow however
long the fabric takes.

Lane cache
----------

The lane cache has 16 slots with flop tags, fully associative. Each slot is invalid, filling or
valid, and carries a stale flag and a count of replays waiting on it. A miss's hold on its slot is
registered and added to the count one cycle later, and the slot counts as held while the count is
non-zero or the registered hold is set, so the victim choice sees the same held slots in every
cycle as with an immediate count. The release of a hold comes only after the replay has passed
through a tile, many cycles later, so a count never falls below zero. This keeps the tag compare
out of the count update.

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

Result path
-----------

The lane grants its tiles round-robin. A tile registers ``res_ready`` at its pin, so a grant given in
one cycle takes what the tile offers in the next, and that transfer frees the tile's entry. The
result then passes a plain stage register near the tiles and a four-entry queue, and reaches
``res_valid`` at the pins two edges after its transfer at the tile. The grant counts every result
held between the tile and the pins, so the queue never overflows. ``res_ready`` reaches only the
registers at the pins and the queue pointers, never a clock-gate enable: the stage is written into
the free entry at the queue's tail in every cycle that it holds a result, whether or not the result
also goes straight to the pins, and the pin register keeps a waiting result through a hold
multiplexer on ``res_ready``. A gate is clocked about 400 ps ahead of the registers it feeds, so an
enable behind the 400 ps input budget of ``res_ready`` could not be met (Top clock tree 1: six
tries, one cause each). The result for the pins, the queue's head or else the stage, is kept as a
net of its own through synthesis, so that ``res_ready``'s logic stays in that multiplexer beside
the register and each bit crosses from the queue to the pins on one wire (Top placement 18: one
wire a bit from the queue to the result pins).

Register block
--------------

``dms_regs`` takes the lanes' busy flags and events, and the reader's error events, into registers
before any use, so STATUS and the counters follow them one core cycle late. Its invalidate pulse is
registered once more in each lane on its way to the cache. The configuration handshake takes
several ``cfg_clk`` cycles, so neither delay can be seen at the register port.

AXI reader
----------

The reader takes one fill at a time from each lane and turns it into its four to eight bursts. It
issues the bursts of the four lanes round-robin, those of one lane in order, with ARID = lane.
R beats are routed by RID into the lane's fill buffer. The reader keeps three credits for each
lane, one for each cycle of the round trip from its send register to the lane's credit register and
back into the count, so a lane takes a beat in every cycle.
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
     - lane cache, beside the tags in the channel between tiles 1 and 2
   * - 2
     - tag match, slot, bank addresses
     - lane cache, in the repeater channel beside the bank column
   * - 3
     - bank inputs (read starts)
     - inside the four banks
   * - 4
     - bank data, 256 bits
     - lane cache, in the channel between tiles 1 and 2
   * - 5
     - return repeater
     - lane cache, in the channel between tiles 0 and 1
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
reaching about 180 um in that time. A stage that starts at a bank output loses the macro's access
time of 218 ps (typical model, 240 ps with the 10% derate) and reaches about 150 um.

The lengths below are measured in the lane group of the floorplan, with x from the group's west
edge and y from its south edge. The tile stack starts at x = 74 um, and its tiles have their north
edges at y = 214.4, 139.6 and 64.8 um. Every tile bus is spread over the whole tile edge in bit
order, so the tag bits (``req_data[82:48]``) leave the south edges between x = 154 and 212 um, and
bank b's quarter of ``ret_data`` enters the north edges between x = 74 + 39.3b and 113 + 39.3b um.
The banks stand in one column at x = 47 um with bank 0 to the north, and their pins face west.

The path from a tile's tag pins to the bank address pins is up to about 355 um (tile 2's bit 82 to
bank 0), and the path from bank 3's outputs to the east end of the tiles' north edges about 360 um.
Neither fits two stages of 180 um with margin, so the registers are not kept beside the banks. The
request register and the tags sit in the channel between tiles 1 and 2 under the tag pins, the bank
address registers in the repeater channel at mid-column, the bank data registers in the channel
between tiles 1 and 2, and the return repeaters in the channel between tiles 0 and 1.

.. list-table:: Fetch-loop stage lengths (estimates)
   :header-rows: 1
   :widths: 12 58 30

   * - stage
     - longest path
     - Manhattan length
   * - 0 to 1
     - tag pins on tile 0's south edge to the request register below tile 1
     - about 100 um
   * - 1 to 2
     - tag compare over 16 slots and slot encode, then to the bank address registers
     - about 125 um after the logic
   * - 2 to 3
     - bank address registers to the address pins of bank 0
     - about 100 um
   * - 3 to 4
     - macro read, then bank 3's data to its data register below tile 1
     - about 120 um
   * - 4 to 5
     - bank data register to the return repeater between tiles 0 and 1
     - about 125 um
   * - 5 to 6
     - repeater to the east end of tile 0's and tile 2's north edges
     - about 125 um
   * - 6 to 7
     - inside the tile
     - covered by the tile's own timing

No stage exceeds 180 um in this arrangement, and every stage is buffered. With the data register
beside the bank pins, stages 4 to 5 and 5 to 6 would need about 180 um each at best, and a tag
block in the lane strip would stretch stage 0 to 1 to about 280 um. The first placement already
spread the bank data registers of lane 0 between x = 36 and 206 um. Stage 1 to 2 carries the tag
compare as well as its wire and has the least margin, so it stays an open item until the placed and
routed top shows its slack. Every figure on the bank path rests on the macro's typical-only model
and is an estimate.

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
entries let one beat be written while the next arrives, and the reader's three credits cover the
three-cycle round trip to the lane.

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
state register has one, except the core's half of the register handshake (below).

A core reset alone clears the lanes, the tags (all invalid), the tiles, the reader and the counters.
``axi_arvalid`` is gated by ``rst_n`` itself, so it is low at every rising edge of ``clk`` at which
``rst_n`` is sampled low, as AMBA AXI requires of a manager in reset. ``hit_ready``, ``tri_ready``,
``res_valid`` and ``axi_rready`` are low from the fifth rising edge of ``clk`` at which ``rst_n`` is sampled low (two synchronizer flops, the lane's reset
register and the port register) until at least two edges after ``rst_n`` is sampled high again, so no
port takes a transfer while the logic behind it is in reset. A transfer taken in the first four edges
of a reset is lost with the rest of the traffic in flight. ``rst_n`` is also the reset of the AXI interface. AMBA AXI gives
both ends of an interface one reset, so integration resets the fabric's end with it and no burst is
left half taken. A register request that arrives during a core reset is not acknowledged until
after the reset. The core's half of the handshake (the request synchronizer and the acknowledge
register) takes no core reset and follows the request, which the configuration reset clears. So an
access that the core had performed before the reset is not performed again, a read returns the value
of its one access, from before the reset or after it, and the read data never changes while the
configuration side can take it. The triangle tables are not cleared. A slot
whose load the reset cut short can hold a mix of old and new words, and it must be loaded again
before hits use it.

A configuration reset alone clears the ``cfg_clk`` registers, so ``reg_ack`` is low from the fourth
rising edge of ``cfg_clk`` at which ``cfg_rst_n`` is sampled low. The core side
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
top and four in each tile. Chains stay inside one clock domain, and chain 15 holds only the
``cfg_clk`` registers. The composition and lengths of the chains are given in the Cuenca-DMS
Integration Notes, Scan. Clock gates (``dms_clock_gate``) sit on the tile's pipeline stages and on
the lanes' wide registers, with ``scan_en`` on their test enable.

``scan_en`` is the one port without a pin register, at the top and in the tile. It goes straight to
the clock gates' test enables and the scan flops' select inputs, because a registered scan enable
would itself sit on a chain and change state during the shift. ``test_mode`` is high for the whole
of a scan test and low in functional use. It has no load in the RTL and is kept for the test flow,
so the function does not depend on it.

Size
====

The first synthesis and placement (2026-12-22, SS corner for setup, ideal clocks and placement
parasitics) gave the figures below. The top's figures are from before the last changes to its RTL,
which added registers on its long wires, so the next synthesis will count more.

.. list-table:: Cell counts and areas
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - estimate
     - synthesis
     - placement
   * - ``dms_tile`` cells
     - 26,000
     - 39,608
     - 40,055
   * - ``dms_tile`` cell area
     - 3,000 to 3,500 um2
     - 5,645 um2
     - 6,393 um2
   * - ``dms_tile`` flops
     - about 4,100
     - 7,852
     -
   * - ``dms_tile`` SLVT share
     -
     - 12.4%
     - 7.5%
   * - ``dms_top`` cells, own logic
     - 19,000
     - 104,761
     -
   * - ``dms_top`` cell area, own logic
     -
     - 14,064 um2
     -
   * - ``dms_top`` flops
     - about 14,000
     - 23,178
     -
   * - cells in total, three tiles per lane
     - 331,000
     - 580,057
     -

The tile is larger than estimated because it holds more state than the function alone needs. Three
hits keep their position and normal state across the fetch, the result buffer has 11 entries of
216 bits, and the ports have pin registers, besides the pipeline registers of the arithmetic,
which the estimate had left to the logic. The top's own logic is dominated by its lanes. The four
lane caches hold 10,592 flops and the four lane fronts 7,528, in dispatch buses, table holding
registers, replay queues and skid buffers, and the result stages add more.

``TILES_PER_LANE`` stays at 3. The total is then 12 x 39,608 + 104,761 = 580,057 cells at synthesis,
while four tiles per lane would give at least 16 x 39,608 + 104,761 = 738,489. Three is nearer the
331,000 of the requirements and already reaches the peak of one hit per lane and cycle. The tile
passes the specification's ceiling of 52,000 cells. The top's own logic does not pass its ceiling of
38,000 cells, so that size check fails and stays listed as open.

Floorplan
=========

Tile
----

The tile's core is sized from the synthesized cell area at the utilization of 58%, with an aspect
ratio of 2.5:1 and the long axis east-west. 5,651 um2 at 58% (synthesis of 6049238) gives a core of
9,745 um2. Its height is rounded to an even number of rows, 62.64 um (232 rows of 0.27 um), and its
width to the site grid, 155.57 um. With a margin of 1.08 um on every side the die is 157.7 x 64.8 um
(10,221 um2), 2.43:1.
After the tap cells and the swap to scan flops the cells take 64.2% of the free core, and after
placement and repair 65.7%. The tile met setup at the slow corner with a worst slack of +9.0 ps
(WNS 0 ps), and hold at the fast corner was -0.4 ps before any hold repair.

Inputs enter on the north edge and outputs leave on the south edge. Each bus is spread over the
whole edge in bit order, with bit 0 at the west end, so bit b of a W-bit bus stands at about
(b + 0.5)/W of the edge from its west end. Data then crosses each slice from north to south, and
carries run east-west.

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
(0.192 um) the north edge needs 89 um of its 158 um and the south edge 61 um, so both edges keep
the widest spacing.

A script places the position, normal and height pipeline registers in bit-sliced columns across the
short axis, bit 0 at the west end, keyed to register names so that it survives re-synthesis. Each
scripted register must end within 2 um of its slot. The tile routes signals on M1 to M5. Its supply
uses M1 and M2 rails and M5 stripes, with its supply pins on M5.

Lane group
----------

Each lane is a group that runs from west to east. It holds the triangle pair stacked
(33.25 x 94.1 um, mirrored so its pins face east), a strip of lane logic 24 um wide, the four banks
in one column (16.72 x 169.6 um, pins facing west into the strip), a 10 um repeater channel, and
the tile stack (three tiles north to south with 10 um channels, 157.7 x 214.4 um).

The width is 33.25 + 24 + 16.72 + 10 + 157.73 = 241.7 um. The height is set by the tile stack,
3 x 64.8 + 2 x 10 = 214.4 um, and the bank column and the table pair are centred on it. The macros
block M1 to M4 only, so the return bus crosses the bank column on M5 to M7.

The strip is sized from a lane's counted cells. A trial labelling of the placed top's gates by their
nearest register or macro put 3,160 to 3,270 um2 of cells in each lane (Top placement, runs 5 to 9),
and a strip of 24 um by 214.4 um holds that at about 64%. At 14 um it held 3,000 um2, and the lane
logic spread into the gap between the halves and across its tile stack (Top clock tree 1). The ends
of the table pair, the repeater channel and the two channels between the tiles are left to the
clock tree, the repair buffers and the fetch-loop registers, which are placed in the channels on
purpose (see Fetch loop, Stage budget).

Each lane's slot table (the valid, filling, stale and level flags of its 16 slots, the victim
pointer, the replay counts, locks and registered holds, and the replay entries' slot numbers, 329
registers) stands in one block in the channel between tiles 1 and 2, from 50 to 110 um east of the
tiles' west edge, next to the tags under the tag pins. A script finds the registers by name and
fixes them before global placement, as in the tile. Without it the placer spread lane 0's slot
flags from x = 49 to 295 um, across the tile stack and into the gap between the halves, pulled by
the register block and the reader, and the victim choice crossed the stack four times (-438 ps
before repair).

Top
---

Lanes 0 and 1 fill the west half, north and south, and lanes 2 and 3 the east half, so each lane
runs west to east from its table to its results. Lane 0 and 1 results cross the east half on M6 and
M7 over the tiles. The east half sits 40 um lower than the west half. The strip this leaves along
the north of the east half holds the 40 x 40 um keep-out in its east corner and the register block
with its crossing beside the register pins. The strip along the south of the west half holds the
AXI reader next to its pins.

The core is 2 x 241.7 + 10 = 493.5 um wide (two groups and a 10 um gap) and 2 x 214.4 + 40 =
468.8 um high, rounded to 469.3 um on the row grid. With margins of 5.4 um the die is
504.3 x 480.1 um (0.242 mm2). The plan before the first synthesis had about 390 x 395 um with
tiles of 114 x 46 um. The keep-out (north-east 40 x 40 um) has no cells and no signal routing.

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

The east edge is the busiest. Its 872 pins on M6 run from the bottom margin to 2 um below the
keep-out, 432.7 um, which is one pin every 0.50 um. The hit and result pins of lanes 0 and 2 lie in
the north half of their edges and those of lanes 1 and 3 in the south half. AXI pins lie under the
west half and the scan pins under the east half. The north pins sit west of the keep-out beside the
register block, and ``clk`` and ``rst_n`` enter mid-west.

The first top placement, before the last RTL changes, gave a setup WNS of -97.6 ps and a TNS of
-5,261 ps at the slow corner, and a hold slack of -13.6 ps at the fast corner at the SRAM inputs
before any hold repair. The worst setup paths were wires that cross the die: lane flags into the
register block, ``scan_out``, the front end's queue count, and the results of lanes 1 and 3 on their
way to the east pins. The RTL now registers each of them (a result stage near the tiles and a pin
register, a pin register behind the hit ready decision, input registers in the register block and
queue pointers from which the count is derived). These figures use ideal clocks and placement
parasitics, so they are estimates until the clock tree and routing exist.

Layers and power
----------------

The top routes signals on M1 to M7 and carries its supply mesh on M8 and M9, with M5 and M6 stripes
only over its own standard cells. The tiles connect to the mesh through their M5 supply pins. M9
runs north-south at a 21.6 um pitch. M8 runs east-west in four sets, one for each phase of a tile
channel's centre within the stack's repeat of 64.8 + 10 = 74.8 um (the two halves are offset by
40 um), so that every one of the eight channels holds a VDD and a VSS strap of 1.6 um and the M5
stripes of the cells there reach the mesh inside the channel. With a regular 21.6 um pitch, five of
the eight channels had no M8 strap and were fed only through M6 stripes up to 160 um long.

The static drop budget of 3% per rail is shared between the levels, since the drops add. The tile
takes 1% (7 mV at 0.70 V) from its M5 pins to its cells, and the top 2% (14 mV) from the points
where the analysis feeds its M9 stripes down to the tiles' M5 pins and its own cells. The top's
power table must carry the tile's power from the workload run, drawn at the tiles' M5 supply pins,
as well as 3 mW per 256x64 macro and 4 mW per 64x256 macro (80 mW for the 24 macros, about 114 mA
at 0.70 V). The tile power is not yet measured, so the top analysis waits for the workload activity.

The analysis feeds the top from bumps 43.2 um apart on each rail, on every second M9 strap of the
rail and every 43.2 um along it, with the VSS bumps half a step off the VDD ones both ways; a bump's
16 um pad joins its strap over 16 um, so each bump gives five feed points 4 um apart. The tile is
fed where the top's M8 straps meet its M5 supply pins, taken from the copy whose farthest cell row
lies farthest from a feed (27.4 um on the top's grid of this floorplan). Both sets of points are
generated from the top's power grid by ``scripts/power_sources.tcl``. The power analysis takes the
workload run's steady window, which the bench prints as the figures ``workload_from_ns`` and
``workload_to_ns``.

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
