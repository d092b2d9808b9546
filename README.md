# Cuenca-DMS

Cuenca-DMS is the displacement-map sampler of a ray-tracing GPU. It takes hits on micro-triangles
from the traversal unit, displaces the three corners of each micro-triangle along their normals by a
bilinearly filtered height texture, and returns the displaced positions to the intersection unit. It
is one ASAP7 hard macro at 1.0 GHz: a control top (`dms_top`) with four lanes, 24 SRAMs and one AXI4
read manager, over twelve instances of one hardened logic tile (`dms_tile`).

![dms_top placed (placement 18, top_place_6): tiles in lane groups with four M8 supply rows each, SRAM columns, lane logic in 24 um strips and the tile channels, every lane's result pin registers along the east edge, the north-east keep-out](runs/dms_top_place.png)

![dms_tile routed and filled (tile back end 12, sign-off run 7, tile_route_12)](runs/dms_tile_final.png)

The design is **not signed off**. The stitched tile was taken from a clean checkout through scan,
the clock tree, routing, its ECO, fill and GDS, and a whole `signoff run` of it gave
`SIGNOFF PASS dms_tile: 25 passed` (sign-off run 7, tile_route_12; lock is checked in the
project's checkout, `LOCK PASS`), with setup +4.3 ps at SS and hold +8.9 ps at FF, above the
tile's own 6 ps margin. The top's stages below ran on the views of an earlier tile (sign-off
run 5, tile_route_10); the views of sign-off run 7's tile are written, and the top has not run
on them. The top's RTL has three repairs (top_rtl_1). Each lane's result pin registers
sit beside their pins with the multiplexer that `res_ready` selects through, and the beat for the
pins comes from the lane's queue on one kept net a bit (placement 18, top_place_6); its first
global route pass overflows 23,688 against 64,745 for placement 17, whose moved multiplexers had
drawn two wires a bit from the queue. The clock tree stage on placement 18 ends at setup -63.2 ps
(TNS -13.6 ns) and hold -16.9 ps, with the clock gates' delay buffers trimmed after their balance
(clock tree 14, top_cts_12), and the first global route pass on that stage's database
overflows 34,881 against 90,991 on placement 17's (top_cts_12, top_cts_11). The top's route, ECO,
GDS and sign-off run are open.

## Targets and measured results

Figures at placement are estimates with ideal clocks. The SRAMs have a typical-only view. Each
figure names the run in `runs/` that made it.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock, tile | 1.0 GHz at SS | stitched tile at sign-off: setup +4.3 ps at SS, hold +8.9 ps at FF, both modes, every corner (sign-off run 7); extracted after the route stage -14.2 ps and +1.9 ps, closed by the ECO (252 threshold swaps; 19 slew buffers and 846 hold buffers in two repair passes, the tile routed again whole after each) | tile_route_12, tile_route_11 | 0eba79a, 281ff95 |
| core clock, top | 1.0 GHz at SS, WNS no worse than -50 ps at placement | placement 18 (the beat for the pins on one kept net a bit, the pin registers' multiplexers beside them, `res_sent_q` at the ready pin): 0.0 ps at placement (top_place_6); its clock tree stage on the routed tile's views: -63.2 ps, TNS -13.6 ns, worst from `res_ready[3]` through the shared `pin_free` net to lane 3's pin registers (clock tree 14, top_cts_12). Placement 17: -54.1 ps, TNS -8.9 ns at the end of its clock tree stage (top_cts_11). The last route stage (try L on placement 15, RTL of 935ad20): -41.8 ps, TNS -3.1 ns at global route. Detailed routing open | top_place_6, top_cts_12, top_cts_11, top_cts_7 | 91a0716, a892bf3 |
| hold at FF | 8 ps uncertainty, no violation | tile: +8.9 ps at sign-off, against the tile's own 6 ps margin; the ECO's hold repair aims at 12 ps, the route stage's margin, as it routes the whole tile again (sign-off run 7, tile_route_12). Top, clock tree stage on the routed tile's views: on placement 18, -107.9 ps before repair, three hold repair passes met the 3 ps margin on every endpoint, and the stage ended at -16.9 ps, TNS -55.1 ps, after its last setup repair (clock tree 14, top_cts_12); on placement 17, -1.0 ps (top_cts_11) | tile_route_12, top_cts_12, top_cts_11 | 281ff95, a892bf3 |
| throughput | at least 3,960 hits per 1,000 cycles | 4,000 | bench, workload run (function run on 321c009) | c8ed717 |
| fetch hit latency | exactly 7 cycles, request register to data register | held by an RTL assertion in every bench run | bench | 9324005 |
| SLVT share | at most 25% of cells | tile 6.7% final (`scripts/check_targets.tcl`), top 7.4% placed | tile_route_12, top_cts_4 (placement 14) | 281ff95, 4f47fb0 |
| tile utilization | 58% | 58.0% of the core by synthesized area; 76.5% final, with taps, scan, tree and hold buffers (`scripts/check_targets.tcl`) | tile_route_1, tile_route_12 | 76104de, 281ff95 |
| tile cells | planned 52,000 (estimate 26,000) | 39,608 at synthesis | first_synthesis | 75370c9 |
| top cells | planned 38,000 (estimate 19,000) | 113,439 at synthesis (open) | top_cts_3 (placement 13) | 935ad20 |
| channels between tiles | at most 10 um | 9.99 um, floorplan check | top_place_2 | 4ad31bd |
| north-east keep-out | 40 x 40 um free of cells and signal routing | free of cells (placement); routing not yet | top_place_4 | 76104de |
| register slots | within 2 um in the routed tile | 2,234 registers, all at 0.00 um on the final stitched tile (`scripts/check_targets.tcl`, tile_route_12); `make check-targets-bad` refused a register 5.40 um off (tile_route_9) | tile_route_12, tile_route_9 | 281ff95, 6184f59 |
| layers | tile M1-M5, top M1-M7, supply M8-M9 | stitched tile: all 51,833 signal nets routed, highest M5 (target check; sign-off's routing check passes, sign-off run 7); top not routed | tile_route_12 | 281ff95 |
| tile layout checks | sign-off's drc, lvs, grid, routing | pass on the stitched tile (drc on 36 of 112 windows), sign-off run 7; on the tile of sign-off runs 2 and 3, drc also passed three further draws of 36 windows (`--only drc --seed 2`, `3`, `4`) | tile_route_12, tile_route_9 | 281ff95, 7f79e2b |
| port budgets, constraints | the specification's limits | pass in the stitched tile's whole run (sign-off run 7); the top's early run passes | tile_route_12, CI check | 281ff95 |
| RTL coverage | 90% of lines and branches | 100% of 1,095 lines, 361 of 362 branches (the reader's skid-buffer read, which three credits leave unreached), no exclusions | function run on 321c009 (top_rtl_1) | c8ed717 |
| mutants | 85% of 30, 70% of 20 in control | top: 30 of 30 and 19 of 20 caught, control mutant 91 surviving (function run on 321c009, top_rtl_1); tile: 30 of 30 and 19 of 20 caught, control mutant 98 surviving (see open items) | top_rtl_1, tile_route_12 (sign-off run 7) | c8ed717, 281ff95 |
| scan | chains stitched, shift through every chain | tile 4 chains of 1,964 to 1,965 flops, all shift (1,977 to 1,978 on the final netlist, `make scan-sim-tile SCAN_STAGE=final`, tile_route_12); one broken link fails its chain alone; top 16 chains of 49 to 8,087 flops (tiles as shift registers from their chain definitions), all shift on the placed top | CI check, top_cts_3 (`make scan-sim-top`) | 6425372, 935ad20 |
| static IR drop | 1% tile, 2% top | stitched tile 0.80% on VDD, 0.87% on VSS, fed by four M8 rows a rail over each tile (sign-off run 7; 3.18% and 3.89% with the three rows of the channel straps, run 3); top not run | tile_route_12, tile_route_9 | 281ff95, 472c3e1 |
| tile power | | 20.3 mW (sign-off's power check, stitched tile, run 7) | tile_route_12 | 281ff95 |

## Documents

- `doc/plan.rst`: Cuenca-DMS Specification (function, formats, memory layout, clocks, resets, floorplan, sizes)
- `doc/interface.rst`: Cuenca-DMS Interface (ports, protocols, register map)
- `doc/protocol.rst`: Lane cache protocol and its Murphi models
- `doc/design_review.rst`: Cuenca-DMS Design Review
- `doc/integration.rst`: Cuenca-DMS Integration Notes
- `runs/runs.rst`: the table of runs, with a record of each run that decided something

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds our SRAM simulation models |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, the case generator and the Murphi models |
| `tests/cases/` | generated bench cases (written by `model/gen_cases.py`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow/flow.mk` |
| `scripts/` | floorplan, target and scan checks, flat timing, GDS writer, four-state reset simulation, layout picture, IR feed points |
| `signoff/` | sign-off configurations and the specification's locked limits |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` on
every level is signed off. It also uses Yosys (with `read_slang`), OpenROAD, Verilator, KLayout's
Python module, Python 3 and GNU make, with the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `make model` installs Debian's `rumur` if it is missing.

## Test command

    make test

This runs the reference model's self-test; `signoff run signoff/dms_top.toml --only
lock,design,bench,coverage,mutants`; the four-state reset simulation in Icarus (`make xcheck`) and
its run without resets, which must fail; the flow through placement of `dms_tile`, with its scan
chains stitched, and through the power grid of `dms_top`; `signoff run --early` on the placed tile
and the synthesized top; the floorplan and scan check on both levels, with its run on a
deliberately bad tile, which must fail; and the shift simulation through every chain of the placed
tile, with a broken link that must fail its chain. CI runs it through `.ci/run`.

Other targets: `make model` (Murphi, outside CI), `make cases`; the stages `tile-synth` to
`tile-final` and `top-synth` to `top-final`, with an ECO stage (`tile-eco`, `top-eco`) between
route and final that mends the last setup and hold misses by threshold swaps, which move no wire,
and then, where misses or slew violations are left, by new and resized cells, after which the tile
is routed again whole and the top only the nets of those cells; the route and ECO stages of both
levels run at 8 threads (`ROUTE_THREADS` in `flow/flow.mk`) whatever `FLOW_THREADS` says;
`make tile-views` (the tile's hand-off views from its final database),
`tile-views-place` (from its clock tree stage, on which the top is floorplanned and placed while
the tile routes) and `tile-views-early` (from its route stage, on which the top's clock tree is
built and routed); `make signoff` (both levels to GDS, `signoff run` on each, then the project's
own scripts), `make signoff-tile` and `make signoff-top` (one level to GDS and its `signoff run`;
`SIGNOFF_FLAGS=--record` writes the figures into `runs/signoff.csv`); `make views` (GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF extracted from the
final database, SDC and scan chains of both levels in `build/views/`); `scan-sim-top`;
`flat-timing` and `check-targets` on the final databases; `make pictures`. Build results go to
`build/`. `make signoff` and `make views` have not yet been run to their end, since the top has no
final database.

## Own checks beside sign-off

`signoff` judges the design. The project's own scripts cover only what it does not measure:
the scan shift simulation (`scripts/scan_shift_sim.py`; `make scan-sim-bad` breaks one link),
the four-state reset simulation (`scripts/xcheck.sh`; `make xcheck-bad` runs it without
resets), flat timing across the hierarchy with every tile copy (`scripts/flat_timing.tcl`;
`make flat-timing-bad` runs it at a 500 ps period on the placed netlists, and it failed there
at -360.7 ps; not yet run on routed databases), the targets that signoff does not measure
(`scripts/check_targets.tcl`: SLVT share, tile utilization, tile channels, keep-out, register
slots, signal layers; `make check-targets-bad` moves a slot register of the final tile 5.4 um,
and the check refused it, tile_route_9), the floorplan and scan
check on placed databases (`scripts/check_floorplan.tcl`; `make check-floorplan-bad`), and the
route stage's second step (`flow/route_check.tcl`, a flow step rather than a sign-off check: the
router's last markers looked for again in a new session, open nets, placement; `make
route-check-bad` puts a cell onto another in the routed tile, and the step refused it).

## Open items

Every check that a whole `signoff run` still fails is listed, with its reason, in `signoff/pending`.
In short:

- The top is being laid out again on the RTL of c8ed717, whose three repairs are recorded in
  top_rtl_1: `axi_arvalid` is gated by `rst_n` itself, so it is low at every edge of a reset; the
  core's half of the register handshake takes no core reset, so a read cut by one is performed
  once and its data holds while the configuration side takes it; and each lane has three fill
  credits, so it takes an R beat in every cycle. The lane results unit of 91a0716 keeps the beat
  for the pins as a net of its own, with the same function. Hold is the top's main risk: its
  tree's branches part near the root, so two registers share about 70 ps of some 450 ps of
  insertion at FF, and the 5% derate on the rest costs about 45 ps of hold (top_cts_9). The clock
  tree stage moves each SRAM's clock between the hold needs of its inputs and of its read data,
  and calls the hold repair again while it gains. On placement 18 it ends at setup -63.2 ps
  (TNS -13.6 ns) and hold -16.9 ps after its last setup repair; the registers on port paths lie
  -29.0 to 38.0 ps off the clock's mean after the port clock step, against sign-off's 50 ps; the
  worst setup paths run from `res_ready[3]` through one repair buffer of the shared `pin_free`
  net, which takes 269 ps, to lane 3's pin registers (clock tree 14, top_cts_12). The gate
  balance still leaves one gate's registers 187.5 ps after the ungated mean, as the tree built
  them, and the tree nets above the gates grow later after the balance by steps not yet
  separated (top_cts_12). Placement 18's first global route pass overflows 23,688 (placement 16:
  19,324; placement 17: 64,745; top_place_6); placement 17's route stage had not ended its global
  route after more than five hours (top_cts_11). Placement 18 has not been routed. The top's
  ECO, GDS, sign-off run and flat timing have not run.
- Over the whole die `check_drc` in a new session read 441 small markers on a route stage database
  of the tile that the router's count did not hold (tile_route_8); sign-off's drc on 36 of the 112
  windows and its routing check pass.
- Mutants that survive inside passing mutants checks, each equivalent under the interface's rules:
  in the tile, `rst_n_q` stuck at 1 in the reset of `corner_valid_q` (mutant 98; with the minimum
  reset of 8 cycles the shift register empties before reset ends, tile_ir_1); in the top,
  `!cfg_ack_q` stuck at 1 in the register block's read capture (mutant 91; only a requester that
  raises `reg_req` again before `reg_ack` falls, which the handshake forbids, would show it,
  top_rtl_1).
- Coverage reaches 361 of the 362 branches: the reader's skid buffer never holds a beat now that a
  lane has three credits, so the branch that reads it is not reached (top_rtl_1).
- The bench: the victim-choice check covers one hit in flight, and skipping a slot held by a
  replay, wrapping the pointer and a miss with no victim rest on the result checks of the other
  runs. The register read checks compare values, so a rewrite with the same value passes, and the
  reset sweep takes 5 of the 17 lengths from 8 to 24 cycles (top_rtl_1).
- The top's own logic was 113,439 cells at synthesis on 935ad20 against the specification's planned 38,000, so
  its size check fails. The tile is 39,558 cells against the 26,000 estimate. `TILES_PER_LANE`
  stays 3.
- The RTL is not frozen: the top's clock tree and routing have yet to run to their end on it.
