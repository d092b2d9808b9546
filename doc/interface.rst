====================
Cuenca-DMS Interface
====================

Cuenca-DMS meets the rest of the cluster at five groups of ports. Four hit lanes and a triangle
stream come from the traversal unit on the west edge, four result lanes go to the intersection unit
on the east edge, an AXI4 read manager fetches texture blocks on the south edge, and a register port
on its own clock sits on the north edge. Every data port is registered next to its pin, so a port
input goes straight into a flop and a port output comes straight from one. The exceptions are the
two clocks, the two resets (which enter their synchronizers), ``scan_en``, ``test_mode`` and
``axi_arvalid``, which ``rst_n`` also gates. The formats named here (hit
word, triangle record, result) are defined in the Cuenca-DMS Specification, Formats.

Ports of dms_top
================

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 11 9 43

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - clk
     - west
     - core and AXI reset, low active
   * - ``cfg_clk``
     - in
     - 1
     -
     - north
     - register port clock, 100 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - cfg_clk
     - north
     - register port reset, low active
   * - ``hit_valid``
     - in
     - 4
     - clk
     - west
     - one per lane
   * - ``hit_ready``
     - out
     - 4
     - clk
     - west
     - one per lane
   * - ``hit_data``
     - in
     - 192
     - clk
     - west
     - hit word of lane k at [48k+47:48k]
   * - ``tri_valid``
     - in
     - 1
     - clk
     - west
     - triangle beat valid
   * - ``tri_ready``
     - out
     - 1
     - clk
     - west
     - triangle beat ready
   * - ``tri_lane``
     - in
     - 2
     - clk
     - west
     - lane whose table is loaded
   * - ``tri_slot``
     - in
     - 6
     - clk
     - west
     - slot in that table
   * - ``tri_beat``
     - in
     - 2
     - clk
     - west
     - beat number 0 to 3
   * - ``tri_data``
     - in
     - 128
     - clk
     - west
     - v0, v1, v2 or the attribute word
   * - ``res_valid``
     - out
     - 4
     - clk
     - east
     - one per lane
   * - ``res_ready``
     - in
     - 4
     - clk
     - east
     - one per lane
   * - ``res_data``
     - out
     - 864
     - clk
     - east
     - result of lane k at [216k+215:216k]
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1, 1
     - clk
     - south
     - AR handshake
   * - ``axi_araddr``
     - out
     - 40
     - clk
     - south
     - byte address, 32-byte aligned
   * - ``axi_arid``
     - out
     - 2
     - clk
     - south
     - lane number
   * - ``axi_arlen``
     - out
     - 8
     - clk
     - south
     - beats less one, 0 to 3
   * - ``axi_arsize``
     - out
     - 3
     - clk
     - south
     - always 5 (32 bytes)
   * - ``axi_arburst``
     - out
     - 2
     - clk
     - south
     - always 1 (INCR)
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1, 1
     - clk
     - south
     - R handshake
   * - ``axi_rdata``
     - in
     - 256
     - clk
     - south
     - one 4x4-texel block
   * - ``axi_rid``
     - in
     - 2
     - clk
     - south
     - lane number
   * - ``axi_rresp``
     - in
     - 2
     - clk
     - south
     - counted in ERR_COUNT when not OKAY
   * - ``axi_rlast``
     - in
     - 1
     - clk
     - south
     - registered, not needed by the design
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - cfg_clk
     - north
     - four-phase handshake
   * - ``reg_write``
     - in
     - 1
     - cfg_clk
     - north
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - cfg_clk
     - north
     - byte address, bits [1:0] ignored
   * - ``reg_wdata``, ``reg_rdata``
     - in, out
     - 32, 32
     - cfg_clk
     - north
     - write and read data
   * - ``scan_en``
     - in
     - 1
     - clk, cfg_clk
     - south
     - 1 in scan shift, not registered
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - clk, cfg_clk
     - south
     - scan chains, one of them in ``cfg_clk`` only
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - high during scan test, low in functional use, no load in the design

The timing budget of every port is given in the Cuenca-DMS Integration Notes, Port timing. The AR
channel
has no lock, cache, protection, QoS, region or user signals, and integration ties the fabric's
inputs for them to a normal, non-exclusive data read.

Hit lanes
=========

Each lane is a valid/ready port. A hit is transferred at a rising edge of ``clk`` where
``hit_valid[k]`` and ``hit_ready[k]`` are both high, and it is then accepted. The sender keeps
``hit_valid`` and ``hit_data`` stable until the transfer. A lane takes at most one hit per cycle.

The ray ID is a tag, and it must be unique among a lane's hits in flight, from acceptance until its
result has been transferred. Several candidate hits of one ray therefore carry different IDs. The
testbench asserts this rule, and a reused ID makes the results ambiguous. A hit names a slot that
has been loaded since the last core reset. Otherwise its result is computed from whatever the table
holds. Levels 6 and 7 are taken as 5.

Every accepted hit gets exactly one result on the same lane. There is no fixed latency, because a
hit that misses in the cache waits for a fill and is replayed.

Triangle stream
===============

A record is loaded as four beats in order 0, 1, 2 and 3 (v0, v1, v2, attr), all with the same
``tri_lane`` and ``tri_slot``, and no beat of another record comes between them. ``tri_valid`` may
drop between beats. Each beat is transferred at a rising edge where ``tri_valid`` and ``tri_ready``
are both high. The stream is shared by the four lanes, and records are loaded in the order they are
sent. Beats enter a two-entry buffer behind the pin register. ``tri_ready`` is low while that buffer
is full, and because it is registered it already falls when the first beat has to wait there, so
the second entry takes the beat transferred in that cycle. From the buffer a beat goes to its lane
through a send register, against one credit for the lane's own beat register, and the credit comes
back through a register on each side. A lane therefore takes at most one beat every three cycles,
and a record sent back to back on one lane takes about fifteen cycles. Each record takes three of
its lane's dispatch cycles, one for its marker and one for each table write, so a lane at full rate
delivers three results fewer for each record.

A record is written into the table at the latest 32 ``clk`` cycles after its beat 3 is transferred.
A core reset in that time, or during the record, can leave the slot with a mix of old and new words.

A hit uses its slot's record as it stood when the hit was accepted. A hit accepted at the pins in
the same cycle as beat 0 or earlier uses the old record, and one accepted in a later cycle uses the
new record. The load waits until every earlier hit of its lane has been dispatched to a tile and
every earlier hit on that slot has hit in the cache. Meanwhile
``tri_ready`` falls and the whole stream stalls, for every lane. From beat 0 on, a hit on the lane
that names the slot waits until the record is written, and hits behind it on that lane wait too.

Results
=======

Each lane is a valid/ready port. A result is transferred at a rising edge where ``res_valid[k]`` and
``res_ready[k]`` are both high. Once ``res_valid`` is high it stays high, with ``res_data`` stable,
until the transfer. A lane's results can leave in any order, and the ray ID identifies them. The
lanes are independent of each other. With ``res_ready`` held high and a warm cache every lane
delivers one result per cycle while no record is loaded into its table.

AXI read manager
================

The design only reads. Every burst is INCR with 32-byte beats (ARSIZE = 5) and one to four beats
(ARLEN = 0 to 3), starts on a 32-byte boundary and never crosses a 4 KB boundary. ARID is the lane
whose cache is filling. A fill of one cached tile is four to eight bursts and sixteen beats, and the
bursts of one lane are issued in order. Bursts of different lanes are interleaved round-robin, and
several bursts of one ID can be outstanding.

The fabric must return the beats of one ID in the order of its bursts, as AXI requires, and may
interleave beats of different IDs. ``axi_rready`` can stay low for any number of cycles when a
lane has no room for a beat. A beat with ``axi_rresp`` other than OKAY counts in ERR_COUNT, and its
data is still written to the cache. The design does not depend on ``axi_rlast``.

``rst_n`` is the reset of this interface for both ends. Integration applies it to the fabric's end
too, so a core reset never leaves a burst half taken. ``axi_arvalid`` is low at every edge at which
``rst_n`` is sampled low.

The design does not snoop. When texture memory changes, software writes CTRL.INVALIDATE after the
change and waits until STATUS.INVALIDATE_BUSY is 0 before it sends hits that must see the new data.

Register port
=============

The register port runs on ``cfg_clk`` and uses a four-phase handshake:

1. The requester sets ``reg_write``, ``reg_addr`` and, for a write, ``reg_wdata``, and raises
   ``reg_req``. It holds all three stable until ``reg_ack`` rises.
2. The design does the access in the core clock domain and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The requester drops ``reg_req``.
4. The design drops ``reg_ack``. Only then may the requester raise ``reg_req`` again.

The request crosses into the core through two flops, and the acknowledge comes back through two
flops in ``cfg_clk``. A handshake typically takes four ``cfg_clk`` cycles and three ``clk`` cycles
from ``reg_req`` to ``reg_ack``. Because the address and data are held by the protocol, they need no
synchronizer. The core's half of the handshake takes no core reset, so a core reset neither cuts
nor repeats an access that the core has performed.

Scan and test
=============

In scan shift ``scan_en`` is 1 and both clocks run at 100 MHz. There are 16 chains. Chains 0 to 14
are in ``clk`` and chain 15 holds only the ``cfg_clk`` registers. ``scan_en`` has no pin register and
drives the clock gates' test enables and the scan flops directly. ``test_mode`` is held high for the
whole of a scan test and low in functional use, and the function does not depend on it. The
composition and lengths of the chains are given in the Cuenca-DMS Integration Notes, Scan.

Requests that meet
==================

The table lists every place where two requests can meet on one address or resource, and what the
ports then show.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - hit and triangle load on one slot of one lane
     - A hit accepted in the same cycle as beat 0 or earlier uses the old record, and a later hit
       uses the new one. The load waits for the earlier hits to hit in the cache.
   * - two loads of one slot
     - Applied in stream order. Hits accepted between their beat 0 transfers use the first record.
   * - loads for different lanes
     - Applied in stream order. A load that waits for its slot stalls the stream for every lane.
   * - hits on one lane
     - Results in any order. Every hit gets exactly one result.
   * - several misses on one cached tile
     - One fill starts. The other hits replay, with no second fill, and hit once the fill is done.
   * - a miss while no slot can be replaced
     - No fill starts. The hit replays and tries again, and its result is unaffected.
   * - misses on one texture tile in two lanes
     - Each lane fills its own cache. The two fills read the same blocks, in either order.
   * - fill beat and window read on one bank cycle
     - The fill beat is written, and the read returns a miss and replays. The displaced read counts
       in MISS_COUNT. Results are unaffected.
   * - R beats of different lanes
     - Any interleaving. Beats of one lane are written in order.
   * - invalidate and a valid slot
     - The slot becomes invalid, and later hits on it miss and refetch.
   * - invalidate and a filling slot
     - The slot is marked stale and becomes invalid when its last beat lands. Its waiting replays
       miss again and fetch anew.
   * - invalidate and hits in the fetch pipeline
     - Hits accepted before INVALIDATE_BUSY falls may see memory from before or after the
       invalidate. Hits accepted after it falls see only memory as it stood at the write.
   * - CTRL.INVALIDATE written while INVALIDATE_BUSY is high
     - A second invalidate starts, and the busy flag stays high until both are done.
   * - register write and texture traffic
     - No effect on results. Counters keep counting.
   * - counter clear and a counted event in one core cycle
     - The event is counted, so the counter reads 1 after the clear.
   * - counter read and traffic
     - The value is sampled in the core cycle of the access and counts events up to the cycle
       before it. Counters wrap at 2^32.
   * - register request during a core reset
     - ``reg_ack`` stays low until the core is out of reset, then the access completes once.
   * - core reset during a register access that the core has performed
     - The access is not performed again. A read returns the value of that access, from before the
       reset.
   * - configuration reset during a request
     - A write that the core has already seen completes, otherwise nothing is written.
       ``reg_ack`` is low from the fourth rising edge of ``cfg_clk`` at which ``cfg_rst_n`` is
       sampled low.

Resets at the ports
===================

Both resets are asserted and released synchronously inside the design. ``rst_n`` must be low for at
least 8 ``clk`` cycles and ``cfg_rst_n`` for at least 8 ``cfg_clk`` cycles. Each may be asserted
alone or together with the other, at any time.

``axi_arvalid`` is low at every rising edge of ``clk`` at which ``rst_n`` is sampled low, because
``rst_n`` gates it directly. ``hit_ready``, ``tri_ready``, ``res_valid`` and ``axi_rready`` are low
from the fifth rising edge of ``clk`` at which ``rst_n`` is sampled low, at the latest, until at least two edges
after ``rst_n`` is sampled high again. A transfer taken in the first four edges of a reset is lost
with the rest of the traffic in flight. A result transferred in those edges is a correct result of a
hit accepted before the reset. The reset clears the lanes,
the cache tags (all invalid), the tiles, the reader and the counters. Hits and results in flight are
lost. The triangle tables keep their contents, but a slot whose load the reset cut short (see
Triangle stream) must be loaded again. During a configuration reset ``reg_ack`` is low from the
fourth rising edge of ``cfg_clk`` at which ``cfg_rst_n`` is sampled low, and core traffic goes on.

Register map
============

Registers are 32 bits at byte addresses. Bits [1:0] of ``reg_addr`` are ignored. Unmapped addresses
read 0, and writes to them are ignored. Bits that a register does not define read 0, and writes to
them are ignored. Writes to read-only registers are ignored. STATUS and the
counters follow the lanes one core cycle late, which the handshake's length hides.

.. list-table::
   :header-rows: 1
   :widths: 10 17 12 14 47

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x444D5301
     - design identifier
   * - 0x04
     - CTRL
     - RW
     - 0
     - bit 0 INVALIDATE, writing 1 starts an invalidate of all four lanes' caches. Self-clearing,
       so it reads 0.
   * - 0x08
     - STATUS
     - RO
     - 0
     - bit 0 INVALIDATE_BUSY, bits [7:4] a fill in progress in lane k at bit 4+k, from the miss
       that starts it until its last beat is written
   * - 0x0C
     - CONFIG
     - RO
     - 0x000B1043
     - [3:0] TILES_PER_LANE, [7:4] lanes (4), [15:8] replay queue depth Q (16), [23:16] tile
       result entries E (11). The reset value is for TILES_PER_LANE = 3.
   * - 0x10 + 4k
     - HIT_COUNT[k]
     - RW
     - 0
     - cache hits of lane k, wrapping. A write of any value clears it.
   * - 0x20 + 4k
     - MISS_COUNT[k]
     - RW
     - 0
     - cache misses of lane k, displaced reads included, wrapping. A write clears it.
   * - 0x30
     - ERR_COUNT
     - RW
     - 0
     - AXI R beats with ``axi_rresp`` other than OKAY, wrapping. A write clears it.

Ports of dms_tile
=================

The tile registers every port inside itself next to its pin, except ``clk`` and ``scan_en``.
``scan_en`` goes straight to the clock gates' test enables, because a registered scan enable would sit
on a chain. Inputs are on the north edge and outputs on the south edge. Each bus is spread over the
whole edge in bit order with bit 0 at the west end.

.. list-table::
   :header-rows: 1
   :widths: 18 7 8 67

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, low active, from the top's per-tile reset register
   * - ``disp_valid``
     - in
     - 1
     - a dispatch beat is on ``disp_data``
   * - ``disp_beat``
     - in
     - 2
     - beat number 0, 1 or 2
   * - ``disp_data``
     - in
     - 192
     - beat 0 {16'b0, v0, hit word}, beat 1 {attr[63:0], v1}, beat 2 {attr[127:64], v2}
   * - ``ret_valid``
     - in
     - 1
     - a return is on the lane's return bus, for some tile of the lane
   * - ``ret_miss``
     - in
     - 1
     - the return is a miss
   * - ``ret_data``
     - in
     - 256
     - window data, bank b at [64b+63:64b]
   * - ``res_ready``
     - in
     - 1
     - result grant from the lane's result port
   * - ``scan_en``
     - in
     - 1
     - scan shift
   * - ``scan_in``
     - in
     - 4
     - scan chains
   * - ``req_valid``
     - out
     - 1
     - fetch request
   * - ``req_data``
     - out
     - 95
     - [47:0] hit word, [82:48] tag address bits [39:5], [86:83] L - mip, [90:87] ox, [94:91] oy
   * - ``res_valid``
     - out
     - 1
     - a result is on ``res_data``
   * - ``res_data``
     - out
     - 216
     - result
   * - ``scan_out``
     - out
     - 4
     - scan chains

A hit reaches a tile as exactly three consecutive beats, 0, 1 and 2, and the next hit's beat 0 can
follow in the next cycle. The lane sends a hit only while the tile has a free result entry, counting
an entry from beat 0 until its result is transferred or its miss returns.

The tile's timing is fixed and the same for every tile. With beat 0 at the tile's pins in cycle 0,
the fetch request register loads at edge 10, the return passes the tile's input register at edge 16
and its data register at edge 17, and the first result is offered in cycle 26. The return thus
arrives exactly seven cycles after the request register, and an assertion in the tile checks that
``ret_valid`` is high then. The
lane sends at most one request per cycle into its cache, and its tiles' requests never collide. On
``ret_miss`` the tile drops the hit and frees the entry, and the lane frees its credit at the same
time.

The result buffer has E = 11 entries. The tile registers ``res_ready`` at its pin, so ``res_ready``
works as a grant one cycle ahead, and a ready in one cycle takes what the tile offers in the next. When
``res_ready`` is high in a cycle and ``res_valid`` is high in the next, the result shown in that next
cycle is transferred. The tile then shows its next result, or drops ``res_valid``, from the cycle
after. Results leave in any order.
