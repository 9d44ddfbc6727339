# Top floorplan, grid, bumps and placement

TOP_BUILD := build/$(TOP_DESIGN)
TOP_FLOW := flow/$(TOP_DESIGN)

# Partition views from the partition flow, unless named on the command line
export PARTITION_LEF ?= build/traversal_partition/traversal_partition.lef
export PARTITION_LIB_SS ?= build/traversal_partition/traversal_partition_SS.lib
export PARTITION_LIB_FF ?= build/traversal_partition/traversal_partition_FF.lib
export PARTITION_LIB_TT ?= build/traversal_partition/traversal_partition_TT.lib

.PHONY: wire close skew floorplan-top pdn-top place-top cts-top grt-top final-top gds-top bumps-top grid-ir-top route-top \
	partition-views-interim check-floorplan-top check-floorplan-top-final ci-floorplan-top

# Interim partition views from a placed or globally routed partition, until its routed views exist
# Point the top at them with PARTITION_LEF, PARTITION_LIB_SS and PARTITION_LIB_FF. Every figure that
# rests on them rests on an abstract of the unrouted partition.
INTERIM ?= build/$(TOP_DESIGN)_partition_interim
PARTITION_SOURCE_DB ?= build/traversal_partition/6_place.odb

partition-views-interim:
	@mkdir -p $(INTERIM)/logs
	cp $(PARTITION_SOURCE_DB) $(INTERIM)/partition_source.odb
	@for corner in SS FF; do \
	  echo "partition_views: $$corner"; \
	  DESIGN=traversal_partition OUT_DIR=$(INTERIM) SDC_FILES=flow/traversal_partition/func.sdc VIEW_CORNER=$$corner \
	    PARTITION_SOURCE_DB=$(INTERIM)/partition_source.odb $(OPENROAD) $(TOP_FLOW)/partition_views.tcl \
	    > $(INTERIM)/logs/views_$$corner.log 2>&1 || { tail -20 $(INTERIM)/logs/views_$$corner.log; exit 1; }; \
	done
	@ls $(INTERIM)

# Top stages through the shared flow
floorplan-top:
	$(MAKE) DESIGN=$(TOP_DESIGN) floorplan

pdn-top:
	$(MAKE) DESIGN=$(TOP_DESIGN) pdn

place-top:
	$(MAKE) DESIGN=$(TOP_DESIGN) place

cts-top:
	$(MAKE) DESIGN=$(TOP_DESIGN) cts

grt-top:
	$(MAKE) DESIGN=$(TOP_DESIGN) grt

final-top:
	$(MAKE) DESIGN=$(TOP_DESIGN) final

gds-top:
	$(MAKE) DESIGN=$(TOP_DESIGN) gds

bumps-top:
	$(MAKE) DESIGN=$(TOP_DESIGN) $(TOP_BUILD)/bumps.toml

grid-ir-top:
	$(MAKE) DESIGN=$(TOP_DESIGN) $(TOP_BUILD)/reports/grid_ir.txt

route-top:
	$(MAKE) DESIGN=$(TOP_DESIGN) $(TOP_BUILD)/reports/cut_table.txt

# Floorplan and scan check of the top, on its latest placed database unless CHECK_DB names another
CHECK_DB ?= $(or $(firstword $(wildcard $(addprefix $(TOP_BUILD)/,9_final.odb 8_eco.odb 8_route.odb 8_grt.odb 7_cts.odb 6_place.odb 5_gpl.odb))),$(TOP_BUILD)/6_place.odb)

check-floorplan-top:
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan_top.tcl

check-floorplan-top-final:
	CHECK_DB=$(TOP_BUILD)/9_final.odb $(OPENROAD) scripts/check_floorplan_top.tcl

# Top floorplan and grid in CI, with their floorplan check
# CI has no routed partition, so the top is built on interim views of the partition's global
# placement. It builds in a folder of its own, so that a working copy's own top stages and interim
# views stay as they are, and takes the top's netlist with its hash, so that synthesis does not run
# again. It reads the partition's global placement and the top's synthesis, so it follows those groups.
CI_TOP := build/ci/$(TOP_DESIGN)
CI_INTERIM := build/ci/partition_interim

ci-floorplan-top: ci-partition ci-top
	$(MAKE) partition-views-interim INTERIM=$(CI_INTERIM) PARTITION_SOURCE_DB=build/traversal_partition/5_gpl.odb
	@mkdir -p $(CI_TOP)
	cp -p $(TOP_BUILD)/1_synth.hash $(TOP_BUILD)/1_synth.v $(CI_TOP)/
	$(MAKE) DESIGN=$(TOP_DESIGN) BUILD=$(CI_TOP) PARTITION_LEF=$(CI_INTERIM)/traversal_partition.lef \
	  PARTITION_LIB_SS=$(CI_INTERIM)/traversal_partition_SS.lib PARTITION_LIB_FF=$(CI_INTERIM)/traversal_partition_FF.lib pdn
	CHECK_DB=$(CI_TOP)/2_floorplan.odb $(OPENROAD) scripts/check_floorplan_top.tcl
	CHECK_DB=$(CI_TOP)/3_pdn.odb $(OPENROAD) scripts/check_floorplan_top.tcl

ifeq ($(DESIGN),$(TOP_DESIGN))

# Stage inputs of the top's own, by content
# The floorplan follows the partition's outline. The partition's timing views enter at the ECO stage:
# the stages before it keep the views that they were built on (the run record names them), and the
# ECO and every later stage time the top on the current views.
FLOORPLAN_INPUTS := $(BUILD)/partition_lef.sha256
PDN_INPUTS := $(TOP_FLOW)/pdn.tcl
PLACE_INPUTS := $(TOP_FLOW)/place.tcl $(TOP_FLOW)/fence.tcl
CTS_INPUTS := $(TOP_FLOW)/cts.tcl
GRT_INPUTS := $(TOP_FLOW)/grt.tcl
ROUTE_INPUTS := $(BUILD)/8_route_router.odb $(TOP_FLOW)/route_fix.tcl $(TOP_FLOW)/route_nets.tcl
ECO_INPUTS := $(BUILD)/partition_libs.sha256

# Digest the partition's views without their paths
# Interim views and the routed partition's views lie in different folders. An abstract of the same
# content, read from either, must not rerun the floorplan.
$(BUILD)/partition_lef.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum < $(PARTITION_LEF) > $@

$(BUILD)/partition_libs.sha256: FORCE
	@mkdir -p $(@D)
	@cat $(PARTITION_LIB_SS) $(PARTITION_LIB_FF) | sha256sum > $@

$(BUILD)/2_floorplan.hash: $(BUILD)/partition_lef.sha256
$(BUILD)/8_eco.hash: $(BUILD)/partition_libs.sha256

# The top's grid reaches M9 and its bumps, so it has a stage script of its own
$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.hash
	$(call run,3_pdn,$(OPENROAD) $(TOP_FLOW)/pdn.tcl)

# Its global placement fences the result return
$(BUILD)/5_gpl.odb: $(BUILD)/5_gpl.hash
	$(call run,5_gpl,$(OPENROAD) $(TOP_FLOW)/place.tcl)
	@grep "^fence: " $(LOGS)/5_gpl.log

# The top hangs its partitions on its register tree, so its tree stage has a script of its own too
$(BUILD)/7_cts.odb: $(BUILD)/7_cts.hash
	$(call run,7_cts,$(OPENROAD) $(TOP_FLOW)/cts.tcl)
	@grep "^cts: " $(LOGS)/7_cts.log
	@grep "^report: " $(LOGS)/7_cts.log

# Its global route stage repairs in two rounds with the tree stage's margins
$(BUILD)/8_grt.odb: $(BUILD)/8_grt.hash
	$(call run,8_grt,$(OPENROAD) $(TOP_FLOW)/grt.tcl)
	@grep "^route: \|GRT-0018\|ANT-0002" $(LOGS)/8_grt.log
	@sed -n '/GRT-0096/,/^Total/p' $(LOGS)/8_grt.log

# Its detailed route stops at a set pass and writes a database of its own, and a second step routes
# the nets that the router's markers still name. Each is a stage, so that a failed second step keeps
# the router's database.
$(BUILD)/8_route_router.hash: FORCE $(BUILD)/8_grt.odb
	$(call hash,$(BUILD)/8_grt.odb $(COMMON) $(TOP_FLOW)/route.tcl)

$(BUILD)/8_route_router.odb: $(BUILD)/8_route_router.hash
	$(call run,8_route,$(OPENROAD) $(TOP_FLOW)/route.tcl)
	@grep "DRT-0267\|ANT-0002\|^route: " $(LOGS)/8_route.log

$(BUILD)/8_route.hash: $(BUILD)/8_route_router.odb

$(BUILD)/8_route.odb: $(BUILD)/8_route.hash
	$(call run,8_route_fix,ROUTE_FIX_LOG=$(LOGS)/8_route_fix.log $(OPENROAD) $(TOP_FLOW)/route_fix.tcl)
	@grep "^route_fix: " $(LOGS)/8_route_fix.log

# Wire ECO on the routed top: the nets that break the slew limit or slow setup on extracted wires
# get buffers, and only the nets that it changes are routed again. The flavour ECO reads its database.
$(BUILD)/8_wire.hash: FORCE $(BUILD)/8_route.odb $(BUILD)/partition_libs.sha256
	$(call hash,$(BUILD)/8_route.odb $(COMMON) $(TOP_FLOW)/wire.tcl $(TOP_FLOW)/route_nets.tcl $(TOP_FLOW)/clock.tcl $(LIB)/extract.tcl $(SDC) $(BUILD)/partition_libs.sha256)

$(BUILD)/8_wire.odb: $(BUILD)/8_wire.hash
	$(call run,8_wire,WIRE_LOG=$(LOGS)/8_wire.log $(OPENROAD) $(TOP_FLOW)/wire.tcl)
	@grep "^wire: \|^route: " $(LOGS)/8_wire.log

wire: $(BUILD)/8_wire.odb

# The flavour ECO reads the wire ECO's database only when WIRE_ECO=1 is given: the wire ECO's detailed route has
# not yet been seen to end (run T16), and without it the top's stages rebuild T15.
ifeq ($(WIRE_ECO),1)
ECO_INPUTS += $(BUILD)/8_wire.odb
$(BUILD)/8_eco.hash: $(BUILD)/8_wire.odb
$(BUILD)/8_eco.odb: export ECO_SOURCE := 8_wire
endif

# Timing ECO on the routed top, after the hold stage: the port reference pin that sign-off's slow
# corner chooses on the extracted wires, delay buffers ahead of counter clock gates, an earlier clock
# for registers that start short output paths, buffers at partition inputs with slow edges, smaller
# delay cells and SLVT on short setup paths, and delay cells at short hold endpoints. Only the nets
# that it changes are routed again. The final stage reads its database.
$(BUILD)/8_close.hash: FORCE $(BUILD)/8_hold.odb $(BUILD)/partition_libs.sha256
	$(call hash,$(BUILD)/8_hold.odb $(COMMON) $(TOP_FLOW)/close.tcl $(TOP_FLOW)/close_route.tcl $(TOP_FLOW)/reference.tcl $(TOP_FLOW)/clock.tcl $(LIB)/eco_route.tcl $(LIB)/extract.tcl $(LIB)/report.tcl $(SDC) $(BUILD)/partition_libs.sha256)

$(BUILD)/8_close.odb: $(BUILD)/8_close.hash
	$(call run,8_close,$(OPENROAD) $(TOP_FLOW)/close.tcl)
	@grep "^close: \|^reference: " $(LOGS)/8_close.log
	$(call run,8_close_route,CLOSE_ROUTE_LOG=$(LOGS)/8_close_route.log $(OPENROAD) $(TOP_FLOW)/close_route.tcl)
	@grep "^close: " $(LOGS)/8_close_route.log

close: $(BUILD)/8_close.odb

# Port register clock ECO on the timing ECO's database, a trial outside the final chain (run T21):
# whole branches of the tree move toward the mean clock arrival (balancing buffers bypassed over late
# branches, a tree buffer ahead of early ones, late leaves fed one level up), clock gates whose enable
# misses setup get a tree buffer ahead, leaves with slow edges take the strongest tree buffer, hold
# endpoints under the margin get delay cells, and the nets of output paths that miss setup are routed
# again on M4 to M7. Only the nets that it changes are routed again, and the port reference pin is
# chosen again on the new wires. It brought the port registers nearer the mean but broke setup and
# hold between the register tree's leaves, so the final stage still reads the timing ECO's database.
$(BUILD)/8_skew.hash: FORCE $(BUILD)/8_close.odb $(BUILD)/partition_libs.sha256
	$(call hash,$(BUILD)/8_close.odb $(COMMON) $(TOP_FLOW)/skew.tcl $(TOP_FLOW)/skew_route.tcl $(TOP_FLOW)/reference.tcl $(TOP_FLOW)/clock.tcl $(LIB)/eco_route.tcl $(LIB)/extract.tcl $(LIB)/report.tcl $(SDC) $(BUILD)/partition_libs.sha256)

$(BUILD)/8_skew.odb: $(BUILD)/8_skew.hash
	$(call run,8_skew,$(OPENROAD) $(TOP_FLOW)/skew.tcl)
	@grep "^skew: " $(LOGS)/8_skew.log
	$(call run,8_skew_route,SKEW_ROUTE_LOG=$(LOGS)/8_skew_route.log $(OPENROAD) $(TOP_FLOW)/skew_route.tcl)
	@grep "^skew: " $(LOGS)/8_skew_route.log

skew: $(BUILD)/8_skew.odb

FINAL_INPUTS := $(BUILD)/8_close.odb
$(BUILD)/9_final.hash: $(BUILD)/8_close.odb
$(BUILD)/9_final.odb: export FINAL_SOURCE := 8_close

# Sign-off feed points, seven on each strap under each bump
$(BUILD)/bumps.toml: $(BUILD)/3_pdn.odb scripts/bumps.tcl
	$(call run,bumps,BUMPS_DB=$(BUILD)/3_pdn.odb BUMPS_OUT=$@.tmp $(OPENROAD) scripts/bumps.tcl)
	@mv $@.tmp $@
	@grep "^bumps:" $(LOGS)/bumps.log

# Early drop at the bumps
$(BUILD)/reports/grid_ir.txt: $(BUILD)/6_place.odb $(TOP_FLOW)/grid_ir.tcl scripts/bumps.tcl
	$(call run,grid_ir,$(OPENROAD) $(TOP_FLOW)/grid_ir.tcl)
	@grep "^grid_ir:" $(LOGS)/grid_ir.log | tee $@

# Signals at each cut of the flow's global route
$(BUILD)/reports/cut_table.txt: $(BUILD)/8_grt.odb $(TOP_FLOW)/global_route.tcl
	$(call run,global_route,ROUTE_STAGE=8_grt $(OPENROAD) $(TOP_FLOW)/global_route.tcl)
	@sed -n '/^global_route: cut table/,$$p' $(LOGS)/global_route.log | tee $@

# Layout picture with the partitions' abstract, and without the straps on M7 to M9 that hide the spine
$(BUILD)/layout.png: export PICTURE_LEFS := $(PARTITION_LEF)
$(BUILD)/layout.png: export PICTURE_HIDE := M7 M8 M9 V6 V7 V8

# GDS with the partitions' own layout
# The sign-off feed points are built beside it, so that sign-off can compare them with the committed copy.
PARTITION_GDS ?= build/traversal_partition/final.gds

$(BUILD)/final.gds: $(BUILD)/9_final.odb $(TOP_FLOW)/stream_gds.py $(PARTITION_GDS) $(BUILD)/bumps.toml
	$(call run,gds,$(PYTHON_EXE) $(TOP_FLOW)/stream_gds.py $(BUILD)/9_final.def $@.tmp $(DESIGN) $(PARTITION_LEF) $(PARTITION_GDS))
	@mv $@.tmp $@
	@grep "^stream: " $(LOGS)/gds.log

endif
