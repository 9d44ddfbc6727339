# SLVT share, clock and utilization, flat timing

REPORTS := build/reports_own
REPORT_OPENROAD := openroad -exit -no_init -threads 1
PARTITION_BUILD := build/traversal_partition
TOP_REPORT_BUILD := build/$(TOP_DESIGN)

# Latest database of each level, unless named on the command line
latest_db = $(or $(firstword $(wildcard $(addprefix $(1)/,9_final.odb 8_route.odb 8_grt.odb 7_cts.odb 6_place.odb))),$(1)/9_final.odb)
REPORT_PARTITION_DB ?= $(call latest_db,$(PARTITION_BUILD))
REPORT_TOP_DB ?= $(call latest_db,$(TOP_REPORT_BUILD))

.PHONY: vt-share clock-report flat-timing sram-paths

# SLVT share at each level
# A session that ends with an error and no verdict of its own gets a FAIL line.
vt-share:
	@mkdir -p $(REPORTS)
	@rm -f $(REPORTS)/vt_share.txt
	@for db in $(REPORT_PARTITION_DB) $(REPORT_TOP_DB); do \
	  log=$(REPORTS)/vt_share_$$(basename $$(dirname $$db)).log; \
	  VT_DB=$$db $(REPORT_OPENROAD) scripts/vt_share.tcl > $$log 2>&1 || grep -q "^vt_share: FAIL" $$log || echo "vt_share: FAIL  session on $$db ended with an error" >> $$log; \
	  grep "^vt_share:" $$log | tee -a $(REPORTS)/vt_share.txt; \
	done; \
	! grep -q "vt_share: FAIL" $(REPORTS)/vt_share.txt

# Slack of the partition's SRAM read and write paths, on extracted wires once the final database exists
sram-paths:
	@mkdir -p $(REPORTS)
	@db=$(REPORT_PARTITION_DB); spef=""; \
	  if [[ $$db == */9_final.odb && -f $(PARTITION_BUILD)/9_final.spef ]]; then spef=$(PARTITION_BUILD)/9_final.spef; fi; \
	  DESIGN=traversal_partition OUT_DIR=$(REPORTS)/sram SDC_FILES=flow/traversal_partition/func.sdc SRAM_DB=$$db SRAM_SPEF=$$spef \
	    $(REPORT_OPENROAD) scripts/sram_paths.tcl > $(REPORTS)/sram_paths.log 2>&1 \
	    || { grep "^sram_paths:" $(REPORTS)/sram_paths.log; echo "sram_paths: FAIL  session on $$db ended with an error"; exit 1; }
	@grep "^sram_paths:" $(REPORTS)/sram_paths.log | tee $(REPORTS)/sram_paths.txt

# Utilization, insertion delay and skew at each level and corner
clock-report:
	@mkdir -p $(REPORTS)
	@rm -f $(REPORTS)/clock_report.txt
	@for db in $(REPORT_PARTITION_DB) $(REPORT_TOP_DB); do for corner in SS FF; do \
	  name=$$(basename $$(dirname $$db))_$$corner; \
	  CLOCK_DB=$$db CLOCK_CORNER=$$corner $(REPORT_OPENROAD) scripts/clock_report.tcl > $(REPORTS)/clock_$$name.log 2>&1 \
	    || grep -q "^clock_report: FAIL" $(REPORTS)/clock_$$name.log || echo "clock_report: FAIL  session on $$db at $$corner ended with an error" >> $(REPORTS)/clock_$$name.log; \
	  grep "^clock_report:" $(REPORTS)/clock_$$name.log | tee -a $(REPORTS)/clock_report.txt; \
	done; done; \
	! grep -q "clock_report: FAIL" $(REPORTS)/clock_report.txt

# Flat timing inputs
# Each level is read from its hand-off views, or else from its final database's netlist and
# extracted wires. Until then its netlist and parasitics are estimated from its placed database,
# and the report says so.
FLAT_INPUTS := $(REPORTS)/flat_inputs
placed_db = $(or $(firstword $(wildcard $(addprefix $(1)/,8_grt.odb 7_cts.odb 6_place.odb))),$(1)/6_place.odb)
FLAT_PARTITION_PLACED ?= $(call placed_db,$(PARTITION_BUILD))
FLAT_TOP_PLACED ?= $(call placed_db,$(TOP_REPORT_BUILD))

$(FLAT_INPUTS)/%.spef: FORCE
	@mkdir -p $(@D)
	@db=$(if $(filter traversal_partition,$*),$(FLAT_PARTITION_PLACED),$(FLAT_TOP_PLACED)); \
	  if [[ $@ -nt $$db && $@ -nt scripts/flat_timing_inputs.tcl ]]; then exit 0; fi; \
	  echo "flat_timing_inputs: estimating $* from $$db"; \
	  FLAT_DB=$$db FLAT_NETLIST=$(FLAT_INPUTS)/$*.v FLAT_SPEF=$@.tmp $(REPORT_OPENROAD) scripts/flat_timing_inputs.tcl \
	    > $(FLAT_INPUTS)/$*.log 2>&1 || { tail -5 $(FLAT_INPUTS)/$*.log; exit 1; }; \
	  mv $@.tmp $@; grep "^flat_timing_inputs:" $(FLAT_INPUTS)/$*.log

# Source of a level's inputs: views, final or placed
flat_source = $(if $(wildcard $(1)/views/$(2).v),views,$(if $(and $(wildcard $(1)/9_final.v),$(wildcard $(1)/9_final.spef)),final,placed))
flat_netlist = $(if $(filter views,$(call flat_source,$(1),$(2))),$(1)/views/$(2).v,$(if $(filter final,$(call flat_source,$(1),$(2))),$(1)/9_final.v,$(FLAT_INPUTS)/$(2).v))
flat_spef = $(if $(filter views,$(call flat_source,$(1),$(2))),$(1)/views/$(2)_$(3).spef,$(if $(filter final,$(call flat_source,$(1),$(2))),$(1)/9_final.spef,$(FLAT_INPUTS)/$(2).spef))
flat_kind = $(if $(filter placed,$(call flat_source,$(1),$(2))),estimated,extracted)
flat_estimates = $(if $(filter placed,$(call flat_source,$(PARTITION_BUILD),traversal_partition)),$(FLAT_INPUTS)/traversal_partition.spef) \
  $(if $(filter placed,$(call flat_source,$(TOP_REPORT_BUILD),$(TOP_DESIGN))),$(FLAT_INPUTS)/$(TOP_DESIGN).spef)

# Flat timing at each mode and corner, one session each
FLAT_MODES ?= func shift
flat-timing: $(flat_estimates)
	@mkdir -p $(REPORTS)
	@rm -f $(REPORTS)/flat_timing.txt
	@for mode in $(FLAT_MODES); do for corner in SS FF; do \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(REPORTS) \
	  FLAT_TOP_NETLIST=$(call flat_netlist,$(TOP_REPORT_BUILD),$(TOP_DESIGN)) \
	  FLAT_TOP_SPEF=$(call flat_spef,$(TOP_REPORT_BUILD),$(TOP_DESIGN),$$corner) \
	  FLAT_TOP_PARASITICS=$(call flat_kind,$(TOP_REPORT_BUILD),$(TOP_DESIGN)) \
	  FLAT_PARTITION_NETLIST=$(call flat_netlist,$(PARTITION_BUILD),traversal_partition) \
	  FLAT_PARTITION_SPEF=$(call flat_spef,$(PARTITION_BUILD),traversal_partition,$$corner) \
	  FLAT_PARTITION_PARASITICS=$(call flat_kind,$(PARTITION_BUILD),traversal_partition) \
	  sta -no_init -exit scripts/flat_timing.tcl > $(REPORTS)/flat_$${mode}_$$corner.log 2>&1 \
	    || grep -q "^flat_timing: FAIL" $(REPORTS)/flat_$${mode}_$$corner.log || echo "flat_timing: FAIL  $$mode $$corner session ended with an error" >> $(REPORTS)/flat_$${mode}_$$corner.log; \
	  grep "^flat_timing\|^  " $(REPORTS)/flat_$${mode}_$$corner.log | tee -a $(REPORTS)/flat_timing.txt; \
	done; done; \
	! grep -q "flat_timing: FAIL" $(REPORTS)/flat_timing.txt
