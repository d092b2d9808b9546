=========================================================================
Top clock tree 12 and 13: the clock tree stage on placement 18
=========================================================================

Runs of 2026-12-27 on placement 18 (top_place_6) and the routed tile's views, with ``make
top-cts FLOW_THREADS=8``.

Clock tree 12 (31e974a)
-----------------------

From ``build/dms_top/cts/cts.txt`` (the folder is kept in a scratch copy)::

  cells 153130 (without taps), SLVT 6.8%
  setup WNS -203.9 ps, TNS -101334.5 ps at SS
  hold worst slack -4.2 ps, TNS -44.3 ps at FF
  clk at SS: register arrival 698.4 to 973.6 ps, mean 764.5 ps, skew 275.2 ps
  clk at FF: register arrival 436.0 to 617.7 ps, mean 477.8 ps, skew 181.7 ps

The port clock step brought the registers on port paths from -28.9 to 218.1 ps off the mean to
-28.2 to 37.6 ps. Setup was the worst of any clock tree stage since top_cts_9: the last setup
repair started at -230.1 ps on 3,055 endpoints and ended at -204.5 ps. The worst paths all launch
from lane 0's request tag registers (``lane[0].u_cache.request_tag_q_reg``), clocked at 1,033 ps
at SS, 269 ps after the mean: -203.9 ps to ``lane[0].u_cache.miss_event_reg`` and about -100 ps
to the slot tags. Their gate copy ``lane[0].u_cache.u_request_gate_split5`` had eight of the
gate balance's delay buffers in front of it (228 ps), fed from the leaf ``clkbuf_leaf_33_clk``.

A scratch session on the stage's databases (placement parasitics, SS) read the gates' register
means:

- on the final database (late arrivals with the derate, so about 50 ps above the stage's
  figures), the median gate's registers lie at 816.9 ps, and 4 gates' more than 80 ps after that
  median: lane 0's request gate copies 5 (214.6 ps, eight buffers) and 6 (128.3 ps, five
  buffers), lane 1's front bus 0 copy 5 (97.0 ps, five buffers) and lane 2's stage gate copy 6
  (96.6 ps, three buffers);
- on the database written right after the tree (``dms_top.tree.odb``, before the balance), the
  four gates under ``clkbuf_leaf_33_clk`` were clocked at 558 to 597 ps; on the final database
  the leaf itself reads 709 ps, and the tree nets above it read 39 ps (the root buffer) to 144 ps
  (the leaf) later than on the tree's database, against 49 to 57 ps on the register tree's way to
  the ungated registers.

Two causes stand out. The gate balance reckoned a gate's buffers at what its registers' mean had
moved, but at no less than 5 ps each; a gate whose registers had moved little (the gates under
one leaf load one another's net) was reckoned at a few picoseconds a buffer, and the last of the
three rounds, which nothing measured after, could give it several buffers at once. And the tree
nets above the leaf grew later after the balance, by steps that this reading does not separate.

Clock tree 13: the balance reckons a buffer at no less than 18 ps, then trims
-------------------------------------------------------------------------------

``flow/balance_clock_gates.tcl`` now reckons a gate's buffers at no less than the first round's
18 ps each, and after its three rounds runs up to three more that only take buffers out where a
gate is still more than half a buffer late. From the stage's log::

  clock gate balance, round 1: 1329 buffers added before 436 gates, 0 taken out before 0 gates
  clock gate balance, round 2: 2 buffers added before 2 gates, 514 taken out before 400 gates
  clock gate balance, round 3: 42 buffers added before 42 gates, 5 taken out before 5 gates
  clock gate trim, round 1: 39 buffers taken out before 36 gates
  clock gate trim, round 2: 8 buffers taken out before 7 gates
  clock gate trim, round 3: 8 buffers taken out before 7 gates
  gated registers' mean arrival against the ungated mean: -26.0 to 187.5 ps, median -0.6 ps
  port clocks, clk: registers on port paths -29.0 to 38.0 ps off the mean, 95 beyond 20 ps

(Clock tree 12: 63 buffers added in round 3, and -17.0 to 218.1 ps after the balance.) The latest
gate after the balance is as late as the tree left it: the tree delay buffers' bypass, which comes
first, already read -106.8 to 190.8 ps.

The first setup repair started at -110.8 ps (tree 12: -274.8 ps) and ended at -31.4 ps; the hold
repair took three passes (-107.9 ps, TNS -66.2 ns; -41.4 ps; then the 3 ps margin everywhere),
and the last setup repair went from -83.2 ps to -19.4 ps on 67 endpoints (tree 12: -230.1 to
-204.5 ps). Its legalization then stopped the stage::

  worst slack max -63.4
  worst slack min -16.9
  [WARNING DPL-0005] Overlap check failed (15).
  [ERROR DPL-0033] detailed placement checks failed.

All 15 overlaps lie on AND2x4 and AND3x2 cells of the result pin registers' multiplexers, which
the grid stage had fixed (FIRM) and repair had resized: each repair round's legalization moves
only new and resized cells that are PLACED, and locks the rest, so these stayed on their
neighbours. No database was written.

Clock tree 14: the multiplexer cells released before repair (a892bf3)
-----------------------------------------------------------------------

``flow/block_clocks.tcl`` makes the grid stage's fixed cells that are not registers PLACED before
the stage's repair; the registers stay fixed. ``make top-cts FLOW_THREADS=8``.
The steps up to the port clocks repeat clock tree 13's figures; the step reads::

  fixed cells released before repair: 1738

The first setup repair went from -110.8 ps to -31.4 ps; hold repair took three passes (-107.9 ps,
TNS -66.2 ns; -41.4 ps, TNS -158.3 ps; then the 3 ps margin everywhere); the last setup repair
went from -87.7 ps to -81.4 ps on 161 endpoints, and its legalization passed. From
``build/dms_top/cts/cts.txt``::

  cells 154604 (without taps), SLVT 6.5%
  setup WNS -63.2 ps, TNS -13572.2 ps at SS
  hold worst slack -16.9 ps, TNS -55.1 ps at FF
  clk at SS: register arrival 687.0 to 837.4 ps, mean 756.7 ps, skew 150.4 ps
  clk at FF: register arrival 433.4 to 553.4 ps, mean 474.0 ps, skew 120.0 ps
  cfg_clk at SS: register arrival 323.3 to 414.2 ps, mean 340.6 ps, skew 90.9 ps
  cfg_clk at FF: register arrival 223.6 to 290.4 ps, mean 230.9 ps, skew 66.8 ps

Against clock tree 11 on placement 17 (top_cts_11): setup -63.2 ps against -54.1 ps, TNS -13.6 ns
against -8.9 ns, hold -16.9 ps against -1.0 ps; the skew of ``clk`` at SS 150.4 ps against 203.7
ps. ``res_sent_q_reg`` is no longer among the worst endpoints. The worst paths now run from
``res_ready[3]`` to lane 3's pin registers (-63.2 ps on ``res_pin_q_reg[6]``): after the input
buffer, an OR2x6 (the shared ``pin_free`` term, fanout 40) drives a repair clone, a BUFx8 with
fanout 30 and 29 fF, which takes 269.0 ps, then the AO21 on the register's D pin. The repair has
not split that net along the lane's pin registers, which lie in the tile channels' east ends up
to 81.5 um from their pins' rows (the grid stage's report). The hold misses left (-16.9 ps) come after the last setup repair.

First global route pass on clock tree 14
----------------------------------------

The route settings' global route with ``-congestion_iterations 0`` in a scratch session on the
stage's database (8 threads, 1 min 37 s of routing), as top_cts_11 read clock tree 11::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             2548469        671773           26.36%            12 /  0 / 9602
  M3             3293396        864400           26.25%             1 /  7 / 283
  M4             2796126        598810           21.42%             9 /  0 / 5754
  M5             2726829        551300           20.22%             0 / 10 / 342
  M6             5518108       1146612           20.78%            10 /  0 / 18546
  M7             5831004        996393           17.09%             1 /  6 / 354
  Total         22713932       4829288           21.26%            33 / 23 / 34881

  Total wirelength: 3054449 um

Against clock tree 11 on placement 17: 34,881 against 90,991 of total overflow, 3,054,449 um of
wire against the 3,117,033 um of placement 17 alone. The route stage has not been run on it.
