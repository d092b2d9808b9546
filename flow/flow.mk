# Physical design stages. A stage's stamp is named after a hash of its inputs'
# content and of the stage before it, so a stage runs again only when the
# content of something it reads has changed, whatever the file dates say.

OPENROAD ?= openroad -exit -no_init
YOSYS ?= yosys
FLOW_THREADS ?= 4
# The detailed router's result depends on its thread count, and the same count
# gives the same route, so the stages that route in detail (route and ECO) run
# at this count whatever FLOW_THREADS says, and their stamps name it.
ROUTE_THREADS := 8
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
TILE_RTL_FILES ?= $(sort $(wildcard rtl/dms_clock_gate.sv rtl/dms_prefix_*.sv rtl/dms_tile*.sv))

hash = $(shell cat $(2) | sha1sum | { read sum rest; echo "$(1)" $$sum; } | sha1sum | cut -c1-16)
flow_env = DESIGN=$(1) FLOW_OUT=build/$(1) FLOW_BLOCKS=build FLOW_THREADS=$(FLOW_THREADS) TMPDIR=/tmp
stamp = build/$(1)/$(2)/stamp.$(3)

# run one stage: design, stage, command; the log is kept beside the outputs
define run_stage
	mkdir -p build/$(1)/$(2)
	rm -f build/$(1)/$(2)/stamp.*
	$(call flow_env,$(1)) $(3) > build/$(1)/$(2)/$(1).$(2).log 2>&1 \
	  || { tail -n 40 build/$(1)/$(2)/$(1).$(2).log; exit 1; }
	touch $@
endef

common_tcl := flow/platform.tcl flow/load.tcl

# The route stage: route.tcl, and where it stops on the detailed router's
# count alone, route_check.tcl on the database that it wrote (see there).
# Arguments: design, settings put ahead of the command.
define run_route_stage
	mkdir -p build/$(1)/route
	rm -f build/$(1)/route/stamp.* build/$(1)/route/route.txt build/$(1)/route/$(1).drc.odb
	$(call flow_env,$(1)) $(2) $(OPENROAD) flow/route.tcl > build/$(1)/route/$(1).route.log 2>&1 \
	  || { tail -n 5 build/$(1)/route/$(1).route.log; \
	       $(call flow_env,$(1)) $(2) $(OPENROAD) flow/route_check.tcl > build/$(1)/route/$(1).route_check.log 2>&1 \
	         || { tail -n 40 build/$(1)/route/$(1).route_check.log; exit 1; }; }
	touch $@
endef

# logic tile
tile_synth_hash := $(call hash,,$(TILE_RTL_FILES) flow/synth.tcl flow/platform.tcl flow/clock_gate_map.v flow/settings/dms_tile.tcl)
tile_floorplan_hash := $(call hash,$(tile_synth_hash),$(common_tcl) flow/floorplan.tcl flow/tile_pins.tcl flow/tile_slots.tcl flow/scan_swap.tcl)
tile_pdn_hash := $(call hash,$(tile_floorplan_hash),$(common_tcl) flow/pdn.tcl)
tile_place_hash := $(call hash,$(tile_pdn_hash),$(common_tcl) flow/place.tcl flow/scan_stitch.tcl constraints/dms_tile.func.sdc)
tile_cts_hash := $(call hash,$(tile_place_hash),$(common_tcl) flow/cts.tcl constraints/dms_tile.func.sdc)
tile_route_hash := $(call hash,$(tile_cts_hash) $(ROUTE_THREADS),$(common_tcl) flow/route.tcl flow/route_check.tcl flow/reroute.tcl flow/settings/dms_tile.route.tcl)
# The tile's ECO routes the whole tile again once it has added cells
# (flow/eco.tcl); the top's routes again only the nets of its new cells.
TILE_ECO_ROUTE := whole
tile_eco_hash := $(call hash,$(tile_route_hash) $(ROUTE_THREADS) $(TILE_ECO_ROUTE),$(common_tcl) flow/eco.tcl flow/extract.tcl flow/reroute.tcl flow/settings/dms_tile.route.tcl constraints/dms_tile.func.sdc)
tile_final_hash := $(call hash,$(tile_eco_hash),$(common_tcl) flow/final.tcl flow/settings/dms_tile.route.tcl scripts/write_gds.py)
# The tile's views for the top. The hand-off views in build/dms_tile/views
# come from the final database (TILE_VIEWS=place takes the placed one, for the
# early checks). The top's floorplan, power grid and placement read
# build/dms_tile/views_place, from the stage that TILE_PLACE_VIEWS names; its
# clock tree and routing read build/dms_tile/views_early, from the stage that
# TILE_EARLY_VIEWS names; its ECO and final stages read the hand-off views.
# The clock tree's views (cts) have the routed tile's pins and its full
# blockage of M1 to M5, so the top can be placed while the tile routes. Their
# clock-to-output at FF is 24 ps longer than the routed tile's (233.4 ps
# against 209.6 ps), so the top's tree is balanced on the routed tile's views
# (route), and a tile ECO that changes a few cells leaves the top's placement
# and tree standing.
TILE_VIEWS ?= final
TILE_PLACE_VIEWS ?= cts
TILE_EARLY_VIEWS ?= route
tile_views_hash := $(call hash,$(TILE_VIEWS) $(tile_$(TILE_VIEWS)_hash),$(common_tcl) flow/abstract.tcl)
tile_views_place_hash := $(call hash,$(TILE_PLACE_VIEWS) $(tile_$(TILE_PLACE_VIEWS)_hash),$(common_tcl) flow/abstract.tcl)
tile_views_early_hash := $(call hash,$(TILE_EARLY_VIEWS) $(tile_$(TILE_EARLY_VIEWS)_hash),$(common_tcl) flow/abstract.tcl)

.PHONY: tile-synth tile-floorplan tile-pdn tile-place tile-cts tile-route tile-eco tile-final tile-views tile-views-place tile-views-early
tile-synth: $(call stamp,dms_tile,synth,$(tile_synth_hash))
tile-floorplan: $(call stamp,dms_tile,floorplan,$(tile_floorplan_hash))
tile-pdn: $(call stamp,dms_tile,pdn,$(tile_pdn_hash))
tile-place: $(call stamp,dms_tile,place,$(tile_place_hash))
tile-cts: $(call stamp,dms_tile,cts,$(tile_cts_hash))
tile-route: $(call stamp,dms_tile,route,$(tile_route_hash))
tile-eco: $(call stamp,dms_tile,eco,$(tile_eco_hash))
tile-final: $(call stamp,dms_tile,final,$(tile_final_hash))
tile-views: $(call stamp,dms_tile,views,$(tile_views_hash))
tile-views-place: $(call stamp,dms_tile,views_place,$(tile_views_place_hash))
tile-views-early: $(call stamp,dms_tile,views_early,$(tile_views_early_hash))

$(call stamp,dms_tile,synth,$(tile_synth_hash)):
	$(call run_stage,dms_tile,synth,FLOW_RTL="$(TILE_RTL_FILES)" $(YOSYS) -c flow/synth.tcl)
$(call stamp,dms_tile,floorplan,$(tile_floorplan_hash)): $(call stamp,dms_tile,synth,$(tile_synth_hash))
	$(call run_stage,dms_tile,floorplan,$(OPENROAD) flow/floorplan.tcl)
$(call stamp,dms_tile,pdn,$(tile_pdn_hash)): $(call stamp,dms_tile,floorplan,$(tile_floorplan_hash))
	$(call run_stage,dms_tile,pdn,$(OPENROAD) flow/pdn.tcl)
$(call stamp,dms_tile,place,$(tile_place_hash)): $(call stamp,dms_tile,pdn,$(tile_pdn_hash))
	$(call run_stage,dms_tile,place,$(OPENROAD) flow/place.tcl)
$(call stamp,dms_tile,cts,$(tile_cts_hash)): $(call stamp,dms_tile,place,$(tile_place_hash))
	$(call run_stage,dms_tile,cts,$(OPENROAD) flow/cts.tcl)
$(call stamp,dms_tile,route,$(tile_route_hash)): $(call stamp,dms_tile,cts,$(tile_cts_hash))
	$(call run_route_stage,dms_tile,FLOW_THREADS=$(ROUTE_THREADS))
$(call stamp,dms_tile,eco,$(tile_eco_hash)): $(call stamp,dms_tile,route,$(tile_route_hash))
	$(call run_stage,dms_tile,eco,FLOW_THREADS=$(ROUTE_THREADS) FLOW_ECO_ROUTE=$(TILE_ECO_ROUTE) $(OPENROAD) flow/eco.tcl)
$(call stamp,dms_tile,final,$(tile_final_hash)): $(call stamp,dms_tile,eco,$(tile_eco_hash))
	$(call run_stage,dms_tile,final,PYTHON_EXE=$(PYTHON_EXE) $(OPENROAD) flow/final.tcl)

# The views run one after another, each in a session with one corner.
define tile_views
	mkdir -p build/dms_tile/$(1)
	rm -f build/dms_tile/$(1)/stamp.*
	for view in lef ss ff tt; do \
	  $(call flow_env,dms_tile) FLOW_VIEW=$$view FLOW_VIEW_STAGE=$(2) FLOW_VIEW_DIR=$(1) $(OPENROAD) flow/abstract.tcl \
	    > build/dms_tile/$(1)/dms_tile.$(1)_$$view.log 2>&1 \
	    || { tail -n 40 build/dms_tile/$(1)/dms_tile.$(1)_$$view.log; exit 1; }; \
	done
	touch $@
endef
$(call stamp,dms_tile,views,$(tile_views_hash)): $(call stamp,dms_tile,$(TILE_VIEWS),$(tile_$(TILE_VIEWS)_hash))
	$(call tile_views,views,$(TILE_VIEWS))
$(call stamp,dms_tile,views_place,$(tile_views_place_hash)): $(call stamp,dms_tile,$(TILE_PLACE_VIEWS),$(tile_$(TILE_PLACE_VIEWS)_hash))
	$(call tile_views,views_place,$(TILE_PLACE_VIEWS))
$(call stamp,dms_tile,views_early,$(tile_views_early_hash)): $(call stamp,dms_tile,$(TILE_EARLY_VIEWS),$(tile_$(TILE_EARLY_VIEWS)_hash))
	$(call tile_views,views_early,$(TILE_EARLY_VIEWS))

# top level, with the tile as a hardened macro
top_synth_hash := $(call hash,,$(RTL_FILES) flow/synth.tcl flow/platform.tcl flow/clock_gate_map.v flow/settings/dms_top.tcl)
top_floorplan_hash := $(call hash,$(top_synth_hash) $(tile_views_place_hash),$(common_tcl) flow/floorplan.tcl flow/top_macros.tcl flow/top_pins.tcl flow/scan_swap.tcl)
top_pdn_hash := $(call hash,$(top_floorplan_hash),$(common_tcl) flow/pdn.tcl flow/top_pdn.tcl flow/top_slots.tcl flow/top_port_registers.tcl)
top_place_hash := $(call hash,$(top_pdn_hash),$(common_tcl) flow/place.tcl flow/scan_stitch.tcl constraints/dms_top.func.sdc)
# The top's clock gates are split where their registers span more than
# TOP_GATE_SPLIT_SPAN um (width plus height), down to groups of
# TOP_GATE_SPLIT_GROUP registers (flow/split_clock_gates.tcl), and after the
# tree the registers behind them are brought to the ungated registers'
# arrival (flow/balance_clock_gates.tcl); the tiles' clock pins join the
# tree (flow/block_clocks.tcl), and the registers on port paths are brought
# to the clock's mean (flow/port_clocks.tcl).
TOP_GATE_SPLIT_SPAN ?= 60
TOP_GATE_SPLIT_GROUP ?= 16
top_cts_hash := $(call hash,$(top_place_hash) $(tile_views_early_hash) $(TOP_GATE_SPLIT_SPAN) $(TOP_GATE_SPLIT_GROUP),$(common_tcl) flow/cts.tcl flow/split_clock_gates.tcl flow/balance_clock_gates.tcl flow/block_clocks.tcl flow/top_hold_repair.tcl flow/port_clocks.tcl constraints/dms_top.func.sdc)
top_route_hash := $(call hash,$(top_cts_hash) $(ROUTE_THREADS),$(common_tcl) flow/route.tcl flow/reroute.tcl flow/settings/dms_top.route.tcl flow/top_tile_masters.tcl flow/top_hold_repair.tcl)
top_eco_hash := $(call hash,$(top_route_hash) $(tile_views_hash) $(ROUTE_THREADS),$(common_tcl) flow/eco.tcl flow/extract.tcl flow/reroute.tcl flow/settings/dms_top.route.tcl flow/top_tile_masters.tcl flow/top_hold_repair.tcl constraints/dms_top.func.sdc)
top_final_hash := $(call hash,$(top_eco_hash) $(tile_final_hash),$(common_tcl) flow/final.tcl flow/settings/dms_top.route.tcl flow/top_tile_masters.tcl flow/top_hold_repair.tcl scripts/write_gds.py)

.PHONY: top-synth top-floorplan top-pdn top-place top-cts top-route top-eco top-final
top-synth: $(call stamp,dms_top,synth,$(top_synth_hash))
top-floorplan: $(call stamp,dms_top,floorplan,$(top_floorplan_hash))
top-pdn: $(call stamp,dms_top,pdn,$(top_pdn_hash))
top-place: $(call stamp,dms_top,place,$(top_place_hash))
top-cts: $(call stamp,dms_top,cts,$(top_cts_hash))
top-route: $(call stamp,dms_top,route,$(top_route_hash))
top-eco: $(call stamp,dms_top,eco,$(top_eco_hash))
top-final: $(call stamp,dms_top,final,$(top_final_hash))

$(call stamp,dms_top,synth,$(top_synth_hash)):
	$(call run_stage,dms_top,synth,FLOW_RTL="$(RTL_FILES)" $(YOSYS) -c flow/synth.tcl)
$(call stamp,dms_top,floorplan,$(top_floorplan_hash)): $(call stamp,dms_top,synth,$(top_synth_hash)) $(call stamp,dms_tile,views_place,$(tile_views_place_hash))
	$(call run_stage,dms_top,floorplan,FLOW_BLOCK_VIEWS=views_place $(OPENROAD) flow/floorplan.tcl)
$(call stamp,dms_top,pdn,$(top_pdn_hash)): $(call stamp,dms_top,floorplan,$(top_floorplan_hash))
	$(call run_stage,dms_top,pdn,FLOW_BLOCK_VIEWS=views_place $(OPENROAD) flow/pdn.tcl)
$(call stamp,dms_top,place,$(top_place_hash)): $(call stamp,dms_top,pdn,$(top_pdn_hash))
	$(call run_stage,dms_top,place,FLOW_BLOCK_VIEWS=views_place $(OPENROAD) flow/place.tcl)
$(call stamp,dms_top,cts,$(top_cts_hash)): $(call stamp,dms_top,place,$(top_place_hash)) $(call stamp,dms_tile,views_early,$(tile_views_early_hash))
	$(call run_stage,dms_top,cts,FLOW_BLOCK_VIEWS=views_early FLOW_GATE_SPLIT_SPAN=$(TOP_GATE_SPLIT_SPAN) FLOW_GATE_SPLIT_GROUP=$(TOP_GATE_SPLIT_GROUP) FLOW_GATE_BALANCE=1 FLOW_PORT_CLOCKS=1 $(OPENROAD) flow/cts.tcl)
$(call stamp,dms_top,route,$(top_route_hash)): $(call stamp,dms_top,cts,$(top_cts_hash))
	$(call run_stage,dms_top,route,FLOW_BLOCK_VIEWS=views_early FLOW_THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/route.tcl)
# The ECO is the first stage of the top on the tile's final views: it mends
# what they move. The top's GDS takes in the tile's final GDS.
$(call stamp,dms_top,eco,$(top_eco_hash)): $(call stamp,dms_top,route,$(top_route_hash)) $(call stamp,dms_tile,views,$(tile_views_hash))
	$(call run_stage,dms_top,eco,FLOW_THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/eco.tcl)
$(call stamp,dms_top,final,$(top_final_hash)): $(call stamp,dms_top,eco,$(top_eco_hash)) $(call stamp,dms_tile,final,$(tile_final_hash))
	$(call run_stage,dms_top,final,PYTHON_EXE=$(PYTHON_EXE) $(OPENROAD) flow/final.tcl)

# floorplan and scan targets on the placed databases
.PHONY: check-floorplan check-floorplan-tile check-floorplan-top check-floorplan-bad
check-floorplan: check-floorplan-tile check-floorplan-top check-floorplan-bad

check-floorplan-tile: tile-place
	$(call flow_env,dms_tile) $(OPENROAD) scripts/check_floorplan.tcl

# The top's pins, macros, keep-out and chains are all set by its power grid
# stage, so the check reads that database by default (TOP_CHECK_STAGE=place for the placed top).
TOP_CHECK_STAGE ?= pdn
check-floorplan-top: top-$(TOP_CHECK_STAGE)
	$(call flow_env,dms_top) FLOW_CHECK_DB=build/dms_top/$(TOP_CHECK_STAGE)/dms_top.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl

# The check must refuse a tile whose first data input was moved to the south
# edge and whose first slot register was moved away from its slot.
check-floorplan-bad: tile-place
	mkdir -p build/flow/bad
	printf '%s\n' 'read_db build/dms_tile/place/dms_tile.odb' \
	  'place_pin -pin_name {disp_data[0]} -layer M5 -location {20 0} -pin_size {0.024 0.192} -force_to_die_boundary' \
	  'set inst [[ord::get_db_block] findInst [lindex [split [exec head -n 1 build/dms_tile/floorplan/slots.txt]] 0]]' \
	  'lassign [$$inst getLocation] x y' \
	  '$$inst setPlacementStatus PLACED' \
	  '$$inst setLocation [expr {$$x + 5400}] $$y' \
	  'write_db build/flow/bad/dms_tile.odb' > build/flow/bad/make_bad.tcl
	$(OPENROAD) build/flow/bad/make_bad.tcl > build/flow/bad/make_bad.log 2>&1
	if $(call flow_env,dms_tile) FLOW_CHECK_DB=build/flow/bad/dms_tile.odb \
	     $(OPENROAD) scripts/check_floorplan.tcl > build/flow/bad/check.log 2>&1; then \
	  cat build/flow/bad/check.log; echo "floorplan check passed a bad tile"; exit 1; \
	else \
	  grep FAIL build/flow/bad/check.log; echo "floorplan check refused the bad tile, as it must"; \
	fi
