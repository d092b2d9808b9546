==========================================================
Top global route 1: M6 over the tiles
==========================================================

All readings below are scratch sessions on placement 14 (``build/dms_top/place/dms_top.odb``, the
tile's early views), with the route stage's layer range (M2 to M7) and adjustments, before any
clock tree. None of them is a flow stage; the fix they led to has not yet run in the route stage,
which waits for the top's clock tree.

Symptom
-------

The global route probe of the fourth top clock tree record: 10,007 global cells over capacity,
34,555 in total, 29,537 of it on M6, with three congestion iterations. 7,063 of the cells had a
horizontal capacity of 3, 6,089 of them over the west ends of the east tile stacks.

Reading
-------

``global_route`` of one net (``set_nets_to_route``), so that the global cells' usage is the
blockages alone, then ``dbGCellGrid getUsage`` on M6, one global cell (0.57 um) a step:

- across lane 3's third tile at x = 450 um: 5 of 9 tracks taken from y = 5.7 to 70.1 um (the tile
  spans 5.94 to 70.74), 0 in the channel above it but for the two grid stripes at y = 72.4 and 78.1;
- along y = 40 um: 0 west of x = 341.1 um, 5 from x = 341.66 um (the tile's west edge is at 341.09)
  to the end of the probe;
- the same with every supply wire of the top deleted: unchanged, so the top's grid is not the cause;
- the same with the tile's LEF (read with the placement's DEF) lacking its M5 obstruction: 0;
- that LEF without its threshold-voltage implant obstructions: unchanged (5);
- the LEF lacking its M5 obstruction, plus a block-level M5 obstruction (``dbObstruction``) over
  each tile's own obstruction rectangle: M5 fully taken over the tile (12 of 12), M6 and M7 free.

So the global router reads a hardened block's topmost obstruction layer (M5, which the tile's
obstruction covers whole) as taking five of the nine M6 tracks of every global cell above it,
while the same rectangle as a block-level obstruction takes none. The tile has nothing on M6; the
top's supply crosses it only at the via stacks under the M8 straps. Over the tiles the top's
horizontal wiring had four M6 tracks a global cell where it has nine, and those are the only
horizontal tracks there.

Fix
---

``flow/top_tile_masters.tcl``, sourced by the top's route settings: for global routing only, every
tile instance takes a copy of the tile's master (``dms_tile_gr``) whose LEF lacks the M5
obstruction and whose Liberty views differ only in the name, both written at run time from the
tile's views into the stage's folder; a block-level M5 obstruction stands over each tile's
obstruction rectangle, 0.2 um short of its north and south edges where the tile's M5 pins are.
Detailed routing and every database written take the tile's own master back and the block-level
obstructions are removed, so the detailed router, the ECO and the final stages, and sign-off see
the tile's own abstract.

Result
------

The same probe with the fix (three congestion iterations, 5 minutes 54 seconds)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             2550508        613929           24.07%             3 /  0 / 182
  M4             2796126        551468           19.72%             4 /  0 / 128
  M6             5533624       1066692           19.28%             6 /  0 / 2735
  Total         22734140       4601808           20.24%            13 /  0 / 3045

M6's derated resource grew from 3,715,467 to 5,533,624; the overflowing global cells fell from
10,007 to 1,673 and the total overflow from 34,555 to 3,045. The cells left lie mostly at x = 360
to 400 um (the east stacks' west ends) and around x = 140 to 180 um, y = 100 um (the west stacks),
many of them with a capacity of 0 or 1 next to the tiles' edges.

With the fix and the default congestion iterations, as the route stage runs it (33 minutes 22
seconds; the overflow was gone after 15 extra iterations)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             2550508        634863           24.89%             0 /  0 / 0
  M6             5533624       1083110           19.57%             0 /  0 / 0
  Total         22734140       4725673           20.79%             0 /  0 / 0

No global cell over capacity, 3,001,875 um of wire for 130,506 nets (the clock still one net).
Not yet read: the route stage's own global route after the clock tree, and whether the detailed
router finds the M6 room over the tiles that the global router now counts.
