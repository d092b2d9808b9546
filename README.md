# Cuenca-DMS

Cuenca-DMS is the displacement-map sampler of a ray-tracing GPU. It takes hits on micro-triangles
from the traversal unit, displaces the three corners of each micro-triangle along their normals by a
bilinearly filtered height texture, and returns the displaced positions to the intersection unit. It
is one ASAP7 hard macro at 1.0 GHz: a control top (`dms_top`) with four lanes, 24 SRAMs and one AXI4
read manager, over twelve instances of one hardened logic tile (`dms_tile`).

![dms_top after placement run 2: tiles in lane groups, SRAM columns, the north-east keep-out](runs/dms_top_place_2.png)

The design is **not signed off**. Both levels are synthesized and placed on their designed
floorplans; scan stitching, clock trees, routing and GDS come next.

## Targets and measured results

Timing figures are at SS with ideal clocks and placement parasitics, and the SRAMs have a
typical-only view, so they are estimates. Each figure names the run in `runs/` that made it.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock, tile | 1.0 GHz at SS, WNS no worse than -50 ps at placement | WNS 0.0 ps (worst path +9.0 ps), ideal clocks | tile_place_1 | 75370c9 |
| core clock, top | 1.0 GHz at SS, WNS no worse than -50 ps at placement | WNS -128.3 ps, TNS -18,051 ps on the current RTL (open); -34.0 ps on the RTL of 4ad31bd with the current flow | top_place_3 (runs 4 and 3) | 9cf4f0e and 4ad31bd, flow e829a18 |
| hold at FF | 8 ps uncertainty, no violation | tile -0.4 ps, top -14.8 ps before hold repair (open) | tile_place_1, top_place_3 | 75370c9, 9cf4f0e |
| throughput | at least 3,960 hits per 1,000 cycles | 4,000 | bench, workload run | 665008f |
| fetch hit latency | exactly 7 cycles, request register to data register | held by an RTL assertion in every bench run | bench | 665008f |
| SLVT share | at most 25% of cells | tile 7.5%, top 8.4% (placed) | tile_place_1, top_place_3 (run 4) | 75370c9, 9cf4f0e |
| tile utilization | 58% | 58.0% of the core by synthesized area; 65.7% after taps, scan swap and repair | tile_place_1 | 75370c9 |
| tile cells | planned 52,000 (estimate 26,000) | 39,608 at synthesis | first_synthesis | 75370c9 |
| top cells | planned 38,000 (estimate 19,000) | 113,376 at synthesis (open) | top_place_2 | 4ad31bd |
| channels between tiles | at most 10 um | passes the floorplan check | top_place_2 | 4ad31bd |
| north-east keep-out | 40 x 40 um free of cells and signal routing | passes the floorplan check (placement; routing not yet) | top_place_2 | 4ad31bd |
| register slots | within 2 um in the routed tile | 2,234 registers on their slots after placement; not routed yet | tile_place_1 | 75370c9 |
| layers | tile M1-M5, top M1-M7, supply M8-M9 | set in the flow and held by the floorplan check; not routed yet | tile_place_1, top_place_2 | 75370c9, 4ad31bd |
| port budgets, constraints | the specification's limits | `signoff --early` passes on the placed tile and the synthesized top | CI check | b7e7d38 |
| RTL coverage | 90% of lines and branches | 100% and 100% | CI check | b7e7d38 |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30 and 20 of 20 caught; one survivor in the victim choice of lane 3's cache still needs a test (open) | CI check | e829a18 |
| static IR drop | 1% tile, 2% top | not run yet | | |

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
| `scripts/` | floorplan and scan check, layout picture |
| `signoff/` | sign-off configurations and the specification's locked limits |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` on
every level is signed off. It also uses Yosys (with `read_slang`), OpenROAD, Verilator, KLayout's
Python module, Python 3 and GNU make, with the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `make model` installs Debian's `rumur` if it is missing.

## Test command

    make test

This runs the reference model's self-test, `signoff run signoff/dms_top.toml --only
lock,design,bench,mutants`, the flow through placement of `dms_tile` and through the power grid of
`dms_top`, `signoff run --early` on the placed tile and the synthesized top, and the floorplan and
scan check on both levels, including its run on a deliberately bad tile, which must fail. CI runs it
through `.ci/run`.

Other targets: `make model` (Murphi, outside CI), `make cases`, `make tile-place`, `make top-place`,
`make pictures`. Build results go to `build/`.

## Open items

Every check that a whole `signoff run` would still fail is listed, with its reason, in
`signoff/pending`. In short:

- No level has a clock tree, routing or GDS yet, so timing, layout, deck, power and IR checks have
  not run. Scan chains are planned and the flops swapped to scan flops, but not stitched.
- The top misses setup at placement: -128.3 ps at SS on the current RTL (top_place_3, run 4),
  because lane 0's cache logic is split across its tile stack. The same flow gave -34.0 ps on the
  previous netlist (run 3). A placement region per lane is the next step.
- The top's own logic is 113,376 cells against the specification's planned 38,000, so its size
  check fails. The tile is 39,608 cells against the 26,000 estimate. The sizes in the specification
  were derived again from this count, and `TILES_PER_LANE` stays 3 (580,057 cells in all at first
  synthesis, against 331,000 in the requirements).
- Hold has not been repaired at either level.
- One mutant survives in the bench: bit 1 of the slot constant in `dms_lane_cache_victim`'s
  round-robin search, in lane 3, inverted. The bench has no run yet that tells apart which valid
  slot is evicted there; it needs one.
- The tile's RTL assertions can fire from a random start state before its reset register has acted,
  which the gate-level simulation check will meet.
