# Bunting-RTU build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

export TMPDIR := /tmp
export THREADS ?= 4

# Design and folders
DESIGN ?= traversal_partition
TOP_DESIGN := bunting_rtu
BUILD := build/$(DESIGN)
LOGS := $(BUILD)/logs
KIT := build/kit
PLATFORM := $(FLOW_HOME)/platforms/asap7
OPENROAD := openroad -exit -no_init -threads $(THREADS)
PYTHON_EXE ?= python3
SIGNOFF := signoff run -j $(THREADS)

# RTL from the design description
RTL_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(DESIGN).json)
export DESIGN
export OUT_DIR := $(BUILD)

# Synthesis settings
# The top keeps the partition as a black box, which it places as a hardened macro.
SYNTH_PERIOD := 1066.67
SYNTH_BLACKBOX_bunting_rtu := traversal_partition
export SYNTH_PERIOD
export SYNTH_BLACKBOX := $(SYNTH_BLACKBOX_$(DESIGN))

# Stage scripts
LIB := flow/lib
DESIGN_DIR := flow/$(DESIGN)
COMMON := $(LIB)/setup.tcl $(LIB)/load.tcl $(DESIGN_DIR)/setup.tcl
SDC := $(DESIGN_DIR)/func.sdc
export SDC_FILES := $(SDC)

# Refresh a stage's hash file only when its inputs' content or settings change
# A design's own stage inputs (FLOORPLAN_INPUTS, PDN_INPUTS, PLACE_INPUTS, CTS_INPUTS, GRT_INPUTS, ECO_INPUTS, FINAL_INPUTS) join
# the hashes too, so that a fresh checkout's file dates never rerun a stage.
define hash
	@mkdir -p $(@D) $(LOGS)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "hash: $(notdir $@) changed"; fi
endef

# Run a stage with its log and run time
define run
	@echo "run: $(1) started $$(date +%T)"
	@start=$$(date +%s); $(2) > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; echo "run: $(1) failed, see $(LOGS)/$(1).log"; exit 1; }; \
	  echo "run: $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt
endef

.PHONY: FORCE kit synth floorplan pdn scan gpl place cts grt route eco hold final gds views picture ci ci-function ci-function-top ci-function-partition ci-partition ci-top ci-flow check-floorplan \
	check-floorplan-gpl early early-gpl early-top signoff-design signoff-partition signoff-top signoff synth-top clean-design

# Kit run-time copies
KIT_STAMP := $(KIT)/lib/.copied

$(KIT_STAMP): scripts/sram_corner_lib.py
	@mkdir -p $(KIT)/lib
	@for file in $(PLATFORM)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_{SS,FF,TT}_*; do \
	  name=$$(basename $$file .gz); \
	  if [[ $$file == *.gz ]]; then gunzip -c $$file > $(KIT)/lib/$$name; else cp $$file $(KIT)/lib/$$name; fi; \
	done
	@# Scale the typical-only SRAM views to each corner by the kit's own flop delay ratios
	@$(PYTHON_EXE) scripts/sram_corner_lib.py --kit $(PLATFORM)/lib/NLDM --out $(KIT)/lib
	@echo "kit: Liberty copies in $(KIT)/lib"
	@touch $@

kit: $(KIT_STAMP)

# 1 Synthesis
$(BUILD)/1_synth.hash: FORCE | $(KIT_STAMP)
	$(call hash,$(RTL_FILES) $(LIB)/synth.tcl $(LIB)/abc_delay.script $(LIB)/setup.tcl $(KIT)/lib/*_LVT_SS_*.lib $(KIT)/lib/*_RVT_SS_*.lib $(KIT)/lib/fakeram*_SS.lib,$(RTL_FILES) $(SYNTH_PERIOD) $(SYNTH_BLACKBOX))

$(BUILD)/1_synth.v: $(BUILD)/1_synth.hash
	$(call run,1_synth,RTL_FILES="$(RTL_FILES)" yosys -c $(LIB)/synth.tcl)
	@mv $@.tmp $@
	@grep -E "Chip area|cells$$" $(BUILD)/reports/synth_stat.txt | tail -2

synth: $(BUILD)/1_synth.v

# 2 Floorplan
$(BUILD)/2_floorplan.hash: FORCE $(BUILD)/1_synth.v
	$(call hash,$(BUILD)/1_synth.v $(COMMON) $(LIB)/floorplan.tcl $(DESIGN_DIR)/floorplan.tcl $(FLOORPLAN_INPUTS))

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.hash
	$(call run,2_floorplan,$(OPENROAD) $(LIB)/floorplan.tcl)

floorplan: $(BUILD)/2_floorplan.odb

# 3 Power grid
$(BUILD)/3_pdn.hash: FORCE $(BUILD)/2_floorplan.odb
	$(call hash,$(BUILD)/2_floorplan.odb $(COMMON) $(LIB)/pdn.tcl $(PDN_INPUTS))

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.hash
	$(call run,3_pdn,$(OPENROAD) $(LIB)/pdn.tcl)

pdn: $(BUILD)/3_pdn.odb

# 4 Scan flops
$(BUILD)/4_scan.hash: FORCE $(BUILD)/3_pdn.odb
	$(call hash,$(BUILD)/3_pdn.odb $(COMMON) $(LIB)/scan_swap.tcl)

$(BUILD)/4_scan.odb: $(BUILD)/4_scan.hash
	$(call run,4_scan,$(OPENROAD) $(LIB)/scan_swap.tcl)

scan: $(BUILD)/4_scan.odb

# 5 Global placement and scan chains
$(BUILD)/5_gpl.hash: FORCE $(BUILD)/4_scan.odb
	$(call hash,$(BUILD)/4_scan.odb $(COMMON) $(LIB)/place.tcl $(LIB)/scan_stitch.tcl $(DESIGN_DIR)/clock.tcl $(SDC) $(PLACE_INPUTS))

$(BUILD)/5_gpl.odb: $(BUILD)/5_gpl.hash
	$(call run,5_gpl,$(OPENROAD) $(LIB)/place.tcl)

gpl: $(BUILD)/5_gpl.odb

# 6 Timing repair and detailed placement
$(BUILD)/6_place.hash: FORCE $(BUILD)/5_gpl.odb
	$(call hash,$(BUILD)/5_gpl.odb $(COMMON) $(LIB)/repair.tcl $(LIB)/report.tcl $(DESIGN_DIR)/clock.tcl $(SDC))

$(BUILD)/6_place.odb: $(BUILD)/6_place.hash
	$(call run,6_place,$(OPENROAD) $(LIB)/repair.tcl)

place: $(BUILD)/6_place.odb

# 7 Clock tree and repair at both corners
$(BUILD)/7_cts.hash: FORCE $(BUILD)/6_place.odb
	$(call hash,$(BUILD)/6_place.odb $(COMMON) $(LIB)/cts.tcl $(LIB)/scan_stitch.tcl $(LIB)/report.tcl $(DESIGN_DIR)/clock.tcl $(SDC) $(CTS_INPUTS))

$(BUILD)/7_cts.odb: $(BUILD)/7_cts.hash
	$(call run,7_cts,$(OPENROAD) $(LIB)/cts.tcl)
	@grep "^cts: .*\(insertion\|port registers\|trimmed\)" $(LOGS)/7_cts.log
	@grep "^report: " $(LOGS)/7_cts.log

cts: $(BUILD)/7_cts.odb

# 8 Global routing and repair on the global routes
$(BUILD)/8_grt.hash: FORCE $(BUILD)/7_cts.odb
	$(call hash,$(BUILD)/7_cts.odb $(COMMON) $(LIB)/global_route.tcl $(DESIGN_DIR)/clock.tcl $(SDC) $(GRT_INPUTS))

$(BUILD)/8_grt.odb: $(BUILD)/8_grt.hash
	$(call run,8_grt,$(OPENROAD) $(LIB)/global_route.tcl)
	@grep "^route: \|GRT-0018\|ANT-0002" $(LOGS)/8_grt.log
	@sed -n '/GRT-0096/,/^Total/p' $(LOGS)/8_grt.log

grt: $(BUILD)/8_grt.odb

# 8 Detailed routing
$(BUILD)/8_route.hash: FORCE $(BUILD)/8_grt.odb
	$(call hash,$(BUILD)/8_grt.odb $(COMMON) $(LIB)/route.tcl $(ROUTE_INPUTS))

$(BUILD)/8_route.odb: $(BUILD)/8_route.hash
	$(call run,8_route,$(OPENROAD) $(LIB)/route.tcl)
	@grep "DRT-0267\|ANT-0002" $(LOGS)/8_route.log

route: $(BUILD)/8_route.odb

# 8 Timing and routing ECO on the extracted wires
$(BUILD)/8_eco.hash: FORCE $(BUILD)/8_route.odb
	$(call hash,$(BUILD)/8_route.odb $(COMMON) $(LIB)/eco.tcl $(LIB)/extract.tcl $(LIB)/report.tcl $(DESIGN_DIR)/clock.tcl $(SDC) $(ECO_INPUTS))

$(BUILD)/8_eco.odb: $(BUILD)/8_eco.hash
	$(call run,8_eco,$(OPENROAD) $(LIB)/eco.tcl)
	@grep "^eco: " $(LOGS)/8_eco.log

eco: $(BUILD)/8_eco.odb

# 8 Hold and clock leaf ECO on the extracted wires: delay cells on the endpoints under the hold margin,
# a buffer among the registers of each slow clock leaf, and a detailed route of only the nets that change
$(BUILD)/8_hold.hash: FORCE $(BUILD)/8_eco.odb
	$(call hash,$(BUILD)/8_eco.odb $(COMMON) $(LIB)/hold_eco.tcl $(LIB)/eco_route.tcl $(LIB)/extract.tcl $(LIB)/report.tcl $(DESIGN_DIR)/clock.tcl $(SDC))

$(BUILD)/8_hold.odb: $(BUILD)/8_hold.hash
	$(call run,8_hold,HOLD_LOG=$(LOGS)/8_hold.log $(OPENROAD) $(LIB)/hold_eco.tcl)
	@grep "^hold: " $(LOGS)/8_hold.log

hold: $(BUILD)/8_hold.odb

# 9 Fill, final database and exchange files
$(BUILD)/9_final.hash: FORCE $(BUILD)/8_hold.odb
	$(call hash,$(BUILD)/8_hold.odb $(COMMON) $(LIB)/finish.tcl $(LIB)/report.tcl $(SDC) $(FINAL_INPUTS))

$(BUILD)/9_final.odb: $(BUILD)/9_final.hash
	$(call run,9_final,$(OPENROAD) $(LIB)/finish.tcl)
	@grep "^report: " $(LOGS)/9_final.log

final: $(BUILD)/9_final.odb

# GDS with the kit's cell layouts
$(BUILD)/final.gds: $(BUILD)/9_final.odb scripts/stream_gds.py
	$(call run,gds,$(PYTHON_EXE) scripts/stream_gds.py $(BUILD)/9_final.def $@.tmp $(DESIGN))
	@mv $@.tmp $@
	@grep "^stream: " $(LOGS)/gds.log

gds: $(BUILD)/final.gds

# Hand-off views
# Each corner's Liberty comes from a session of its own. The top reads the views where they were
# first written, so links stand there too.
VIEWS := $(BUILD)/views
VIEW_CORNERS := SS TT FF

$(VIEWS)/$(DESIGN)_%.lib: $(BUILD)/9_final.odb $(LIB)/views.tcl $(LIB)/abstract.tcl $(SDC)
	$(call run,views_$*,VIEW_CORNER=$* $(OPENROAD) $(LIB)/views.tcl)

$(VIEWS)/$(DESIGN).lef: $(VIEWS)/$(DESIGN)_SS.lib

views: $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.lib) $(VIEWS)/$(DESIGN).lef $(BUILD)/final.gds
	@ln -sf ../final.gds $(VIEWS)/$(DESIGN).gds
	@for view in $(DESIGN).lef $(VIEW_CORNERS:%=$(DESIGN)_%.lib); do ln -sf views/$$view $(BUILD)/$$view; done
	@ls $(VIEWS)

# Layout picture of the routed design
$(BUILD)/layout.png: $(BUILD)/9_final.odb scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/9_final.def $@ 300

picture: $(BUILD)/layout.png

# Checks after global placement
# A warning or error while a mode's constraints are read fails too.
ci-flow: $(BUILD)/5_gpl.odb
	@for mode in func shift; do \
	  echo "check: $$mode mode on $(BUILD)/5_gpl.odb"; \
	  CHECK_MODE=$$mode $(OPENROAD) $(LIB)/check.tcl > $(LOGS)/check_$$mode.log 2>&1 || { grep "^check:" $(LOGS)/check_$$mode.log; exit 1; }; \
	  if sed -n '/^check: reading/,/^check: constraints read/p' $(LOGS)/check_$$mode.log | grep -E "^\[(WARNING|ERROR)|^(Warning|Error)"; then \
	    echo "check: FAIL warnings while reading the $$mode constraints"; exit 1; fi; \
	  grep "^check:" $(LOGS)/check_$$mode.log; \
	done

check-floorplan: $(BUILD)/6_place.odb
	CHECK_DB=$(BUILD)/6_place.odb $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-gpl: $(BUILD)/5_gpl.odb
	CHECK_DB=$(BUILD)/5_gpl.odb $(OPENROAD) scripts/check_floorplan.tcl

# Top synthesis
synth-top:
	$(MAKE) DESIGN=$(TOP_DESIGN) synth

# Early sign-off
early: $(BUILD)/6_place.odb
	$(SIGNOFF) signoff/$(DESIGN).toml --early $(BUILD)/6_place.odb --out build/signoff/$(DESIGN).early

early-gpl: $(BUILD)/5_gpl.odb
	$(SIGNOFF) signoff/$(DESIGN).toml --early $(BUILD)/5_gpl.odb --out build/signoff/$(DESIGN).early

early-top: synth-top
	$(SIGNOFF) signoff/$(TOP_DESIGN).toml --early build/$(TOP_DESIGN)/1_synth.v --out build/signoff/$(TOP_DESIGN).early

# Full sign-off of each level
# The partition comes first, since the top reads its GDS and views.
signoff-partition:
	$(MAKE) DESIGN=traversal_partition views
	$(SIGNOFF) signoff/traversal_partition.toml --out build/signoff/traversal_partition

signoff-top: signoff-partition
	$(MAKE) DESIGN=$(TOP_DESIGN) views
	$(SIGNOFF) signoff/$(TOP_DESIGN).toml --out build/signoff/$(TOP_DESIGN)

# Rebuild every level to GDS, run the sign-off command at each, then the project's own checks
# Every step runs even after one fails, and the target fails at the end if any step did.
SIGNOFF_STEPS := signoff-top check-floorplan-top-final scan-sim four-state vt-share clock-report flat-timing power-share ir-map

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: make $$step started $$(date +%T)"; \
	  $(MAKE) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

signoff-design:
	$(SIGNOFF) signoff/$(TOP_DESIGN).toml --only lock,design --out build/signoff_design

# Continuous integration
# The design description, bench, coverage and mutants at both levels, the partition's flow through
# global placement with its checks, and the early sign-off of both levels, as four groups side by
# side with three threads each. The top's floorplan and grid with their check follow the partition
# and top groups.
ci: kit
	$(MAKE) -j 4 --output-sync=line THREADS=3 ci-function-top ci-function-partition ci-partition ci-top ci-floorplan-top

ci-function: ci-function-top ci-function-partition

# Bench, coverage and mutants at each level
ci-function-top:
	$(SIGNOFF) signoff/$(TOP_DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/$(TOP_DESIGN).function

ci-function-partition:
	$(SIGNOFF) signoff/traversal_partition.toml --only lock,design,bench,coverage,mutants --out build/signoff/traversal_partition.function

# Partition flow through global placement, its floorplan check and early sign-off
ci-partition:
	$(MAKE) DESIGN=traversal_partition ci-flow check-floorplan-gpl early-gpl

# Top synthesis and early sign-off
ci-top:
	$(MAKE) early-top

clean-design:
	rm -rf $(BUILD)

# Top floorplan, grid, bumps and placement
-include flow/$(TOP_DESIGN).mk

# Project checks: scan shift, four-state simulation, power, Vt share, clock and flat timing
-include $(sort $(wildcard mk/*.mk))
