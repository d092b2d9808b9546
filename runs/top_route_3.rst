=====================================================================
Top global route 3: the route stage on try K, and the detours it took
=====================================================================

Runs of 2026-12-25 on the database of the top's clock tree try K (``make top-cts`` on 1a5c3b4,
top_route_2), with the tile's early views. Timing is at SS for setup and FF for hold.

Route stage
-----------

``make top-route`` (4 threads, scripts of 1a5c3b4: the constraints read again after each
estimate)::

  global route: 0 global cells over capacity
  global route: setup WNS -417.5 ps, TNS -341257.4 ps at SS, hold worst slack -76.8 ps, TNS -23773.9 ps at FF

- Global route: 23 of the 50 extra congestion iterations, 53 min 55 s; 3,194,578 um of wire and
  1,449,812 vias; 22.1% of the derated capacity used over the die (M2 26.5%, M3 27.5%, M4 20.8%,
  M5 22.3%, M6 20.4%, M7 19.3%), so the overflow that the iterations removed was local.
- ``repair_design``: 645 slew and 14 capacitance violations, 156 cells resized, 786 buffers in
  541 nets.
- Setup repair started at -261.3 ps on 2,756 endpoints (TNS -192.3 ns at the endpoints). Its
  first pass had not ended after 40 minutes, and the stage was stopped there: the paths below do
  not come from the tree or the logic but from the global route's detours, which repair would only
  buffer around.

Clock tree try K's own figures at the same point (placement estimate, read again in a scratch
session): setup -141.6 ps, TNS -24.0 ns; hold -86.2 ps.

Where the slack went
--------------------

The same global route in a scratch session (3 threads, ``global_route -allow_congestion``, the
stage's layer adjustments; it took 28 extra iterations and 1 h 14 min 33 s, since the router's
result follows the thread count) with its database and guides written, then its parasitics::

  global route estimate: setup WNS -466.9 TNS -410041.0 SS; hold WS -82.9 TNS -27002.7 FF

Worst path: input ``res_ready[2]`` to ``lane[2].u_results.res_pin_q_reg[29]``, -466.9 ps. Of its
data path, 452.9 ps is one stage: buffer ``place24814`` (BUFx10, at x 309.9, y 295.9 um) through
net ``net24102`` to the AO21 ``_164560_`` in front of the register (x 497.4, y 292.4 um), 65.8 fF.
The two pins are 187 um apart. The net's guides run 378 um: 93 um on M2, 127 on M3, 59 on M4, 51 on
M5, 44 on M6 and 3 on M7, up to y 364.8 um, 70 um north of both pins, across the channel above lane
2's tile 1. The register stands at the east end of the 10 um channel between lane 2's tiles 1 and
2 (y 285.1 to 295.1 um), next to its port.

Over all two-pin nets longer than 20 um (17,884), the guides are 1.11 times the half perimeter in
sum; 2,358 nets are over 1.2 times and 946 over 1.5 times, up to 6.0 times. The worst are the cache
banks' read data and the cache's data registers (``lane[2].u_cache.bank_rdata[173]``: 31.3 um
apart, 188 um of guide, 125 um of it on M3), at the SRAMs' pin edges, and nets of the lanes'
result pin multiplexers. Layer by layer the guides hold 388 mm on M2, 525 on M3, 330 on M4, 348 on
M5, 640 on M6 and 640 on M7.

So at the stage's global route a few thousand nets are pushed around local congestion at the
SRAM pin edges and in the channels, and the critical ones among them land on M2 and M3, the most
resistive layers; the placement estimate, which knows no layer and no detour, saw none of it.
