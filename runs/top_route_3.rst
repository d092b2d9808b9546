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

Global route probes
-------------------

Scratch sessions on try K's database, 3 threads each, the stage's layer adjustments, then
``repair_design`` as in the stage:

.. list-table::
   :header-rows: 1

   * - probe
     - global route arguments besides ``-allow_congestion``
     - extra iterations
     - setup at global route
     - after repair_design
   * - plain (above)
     - none
     - 28
     - -466.9 ps, TNS -410,041.0 ps
     - not run
   * - A
     - ``-critical_nets_percentage 10``
     - 28
     - -466.9 ps, TNS -410,041.0 ps, the same to the last digit
     - stopped, since it repeats the plain probe
   * - B
     - ``-critical_nets_percentage 10 -resistance_aware``
     - 28 (1 h 26 min 35 s)
     - -28.9 ps, TNS -2,507.4 ps; hold -68.9 ps, TNS -6,351.4 ps
     - stopped at ``repair_design`` on ``[ERROR EST-0104] inconsistent parasitics state``

Probe B used the same layers in sum as the plain probe (21.7% of the derated capacity against
22.1%; 3,131,794 um of wire, 1,495,692 vias), so the gain is in which nets go where: the global
router's layer assignment takes the nets' resistance and the critical nets into account. The clock
tree's buffers read faster too (``clkbuf_1_1_0_clk_regs`` 33.1 ps against 39.3 ps on the launch
side), since the clock nets are routed on the same terms. The worst path is now inside lane 0's
cache (``lane[0].u_cache.u_replay.hold_q_reg[9]`` to ``slot_tag_q_reg[14][17]``, -28.9 ps), with
slew misses on its way (118 ps after a BUFx2 with 25.0 fF) that ``repair_design`` is there for.

Probe B's ``repair_design``, right after ``global_route -start_incremental``, stopped on
``[ERROR EST-0104] inconsistent parasitics state``: the resizer refuses to start while parasitics
are marked invalid (read in OpenROAD's estimator source). The route stage without the new arguments
never met it. The same sequence on the tile's clock tree database (global route with both
arguments, 2 threads, scratch) passed ``repair_design`` both plainly and with
``estimate_parasitics -global_routing`` after ``-start_incremental``, so the tile does not show the
cause; on the top the fix below has not run yet.

What changed
------------

``flow/settings/dms_top.route.tcl`` (top only): every global route of the top's route and ECO
stages carries ``-resistance_aware -critical_nets_percentage 10``, and a full global route starts
from the placement estimate, as probe B did. In the route stage, ``global_route
-start_incremental`` is followed by ``estimate_parasitics -global_routing``, against EST-0104;
the ECO stage keeps the SPEF's parasitics.

``make top-route`` on the first form of these settings (without that estimate) started at 13:26
and was still in its global route (28 extra iterations at 4 threads) when this record was written;
it was stopped there, so the route stage has no figures on the new settings yet.
