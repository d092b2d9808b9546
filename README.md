# Cuenca-DMS

Cuenca-DMS is the displacement-map sampler of a ray-tracing GPU. It takes hits on micro-triangles
from the traversal unit, displaces the three corners of each micro-triangle along their normals by a
bilinearly filtered height texture, and returns the displaced positions to the intersection unit. It
is one ASAP7 hard macro at 1.0 GHz: a control top (`dms_top`) with four lanes, 24 SRAMs and one AXI4
read manager, over twelve instances of one hardened logic tile (`dms_tile`).

![dms_top after placement](runs/dms_top_place.png)

The design is **not signed off**. Both levels are synthesized and placed on their designed
floorplans; scan stitching, clock trees, routing and GDS come next.

## Targets and measured results

Timing figures are at SS with ideal clocks and placement parasitics, and the SRAMs have a
typical-only view, so they are estimates. Each figure names the run in `runs/` that made it.

| target | specification | measured | run | commit |
|---|---|---|---|---|
SEE_TABLE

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

SEE_OPEN
