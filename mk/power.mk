# ============================================================================
# power.mk
# Power estimates of a stage and their breakdown
# ============================================================================

.PHONY: power-estimate power-breakdown

# ----------------------------------------------------------------------------
# Stage estimate
# ----------------------------------------------------------------------------
# POWER_STAGE names a database in the build folder. Placement and clock-tree
# stages use placement parasitics, routed stages the global route's, unless
# POWER_SPEF is given. POWER_VCD with POWER_SCOPE annotates a workload trace.
POWER_STAGE ?= 4_cts
POWER_DIR   ?= $(BUILD)/power/$(POWER_STAGE)
POWER_ENV    = STAGE=$(POWER_STAGE) POWER_DIR=$(POWER_DIR) \
	$(if $(POWER_SPEF),POWER_SPEF=$(POWER_SPEF)) $(if $(POWER_VCD),POWER_VCD=$(POWER_VCD) POWER_SCOPE=$(POWER_SCOPE))

power-estimate:
	@mkdir -p $(POWER_DIR)
	$(call run,power,$(POWER_ENV) openroad -no_init -exit flow/scripts/power_estimate.tcl,$(POWER_DIR)/power.log)
	@grep -A12 '^Group' $(POWER_DIR)/power.log | head -14

# ----------------------------------------------------------------------------
# Breakdown
# ----------------------------------------------------------------------------
# POWER_TABLE is an instances.tsv, from the estimate above or from the
# sign-off command's power check, and POWER_NETLIST the netlist it covers.
POWER_TABLE   ?= $(POWER_DIR)/instances.tsv
POWER_NETLIST ?= $(POWER_DIR)/netlist.v

power-breakdown:
	python3 scripts/power_breakdown.py --netlist $(POWER_NETLIST) --power $(POWER_TABLE) \
		--cells $(dir $(POWER_TABLE))cells.tsv $(POWER_BREAKDOWN_ARGS)
