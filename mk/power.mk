# Idle and partial-load power, and the IR map

POWER_PARTITION_DB ?= build/traversal_partition/9_final.odb
POWER_TOP_DB ?= build/bunting_rtu/9_final.odb
POWER_OUT ?= build/power

.PHONY: power-share ir-map

# Shares of full-load standard-cell power from the bench's workload, idle and partial runs
power-share: $(KIT_STAMP)
	python3 scripts/power_share.py --partition-db $(POWER_PARTITION_DB) --top-db $(POWER_TOP_DB) --out $(POWER_OUT) --jobs $(THREADS)

# Drop map of both levels at 1.25 times full load, from the last power-share run
ir-map:
	python3 scripts/ir_map.py --power $(POWER_OUT) --bumps build/$(TOP_DESIGN)/bumps.toml --out $(POWER_OUT)/ir
