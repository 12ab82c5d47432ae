# ============================================================================
# checks.mk
# Own sign-off checks beside the signoff command
# ============================================================================

BLOCK ?= vihren_fa
SETUP ?= flow/$(BLOCK)/setup.tcl
BUILD ?= build/$(BLOCK)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The flow's own SPEF wins over the one that signoff extracted. ASAP7 has one
# RC set, so either file serves every corner. An empty CHECK_SPEF estimates
# the parasitics from placement, for databases before routing.
CHECK_ODB       ?= $(BUILD)/6_final.odb
CHECK_SPEF      ?= $(firstword $(wildcard $(BUILD)/6_final.spef build/signoff/$(BLOCK)/parasitics/*.spef) $(BUILD)/6_final.spef)
CHECK_SDC_FUNC  ?= constraints/$(BLOCK)_func.sdc
CHECK_SDC_SHIFT ?= constraints/$(BLOCK)_shift.sdc
CHECK_CORNERS   ?= ss ff tt
CHECK_BUILD     ?= build/checks
CHECK_THREADS   ?= 4

CHECK_ENV = TMPDIR=/tmp SETUP=$(SETUP) BUILD_DIR=$(CHECK_BUILD) THREADS=$(CHECK_THREADS) \
	CHECK_ODB=$(CHECK_ODB) CHECK_SPEF=$(CHECK_SPEF) CHECK_CORNERS="$(CHECK_CORNERS)" \
	CHECK_SDC_FUNC=$(CHECK_SDC_FUNC) CHECK_SDC_SHIFT=$(CHECK_SDC_SHIFT)

# A run passes only with exit 0 and its CHECK PASS line. A script that stops
# without a verdict gets a CHECK FAIL line here.
define own_check
	@mkdir -p $(CHECK_BUILD)
	@echo "$(1): $(2) on $(CHECK_ODB) > $(CHECK_BUILD)/$(1).log"
	@$(CHECK_ENV) $(3) openroad -no_init -exit $(2) > $(CHECK_BUILD)/$(1).log 2>&1; status=$$?; \
	grep -E '^(FIGURE|NOTE|CHECK) ' $(CHECK_BUILD)/$(1).log; \
	if [ $$status -eq 0 ] && grep -q '^CHECK PASS $(1)$$' $(CHECK_BUILD)/$(1).log; then exit 0; fi; \
	if ! grep -q '^CHECK FAIL ' $(CHECK_BUILD)/$(1).log; then \
		tail -20 $(CHECK_BUILD)/$(1).log; echo "CHECK FAIL $(1): stopped with exit $$status"; \
	fi; \
	exit 1
endef

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
.PHONY: own-checks check-clocks check-clocks-func check-clocks-shift check-gates check-cells check-shift \
	check-macro-hold

own-checks:
	@$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) check-clocks check-gates check-cells check-shift \
		check-macro-hold

check-clocks: check-clocks-func check-clocks-shift

check-clocks-func:
	$(call own_check,clocks_func,checks/clock_tree.tcl,CHECK_MODE=func)

check-clocks-shift:
	$(call own_check,clocks_shift,checks/clock_tree.tcl,CHECK_MODE=shift)

check-gates:
	$(call own_check,gates,checks/gates.tcl)

check-cells:
	$(call own_check,cells,checks/cells.tcl)

check-shift:
	$(call own_check,shift_timing,checks/shift_timing.tcl)

check-macro-hold:
	$(call own_check,macro_hold,checks/macro_hold.tcl)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each check must fail on an input where its target is broken: an SDC copy
# that delays or drops a clock, a database copy with half its LVT cells
# swapped to SLVT, a limit tightened past the design, or a missing database.
# This target passes when every one of them fails.
CHECK_BAD := $(CHECK_BUILD)/bad

SLVT_SWAP = \
	'read_db $(CHECK_ODB)' \
	'set index 0' \
	'foreach inst [[ord::get_db_block] getInsts] {' \
	'    if {![regexp {^(.*)_ASAP7_75t_L$$} [[$$inst getMaster] getName] -> base] || [incr index] % 2} continue' \
	'    set twin [[ord::get_db] findMaster $${base}_ASAP7_75t_SL]' \
	'    if {$$twin ne "NULL"} { $$inst swapMaster $$twin }' \
	'}' \
	'write_db $(CHECK_BAD)/slvt_heavy.odb'

# $(1) target, $(2) variables, $(3) text expected in the CHECK FAIL line
define expect_fail
	@mkdir -p $(CHECK_BAD)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1) $(2) CHECK_BUILD=$(CHECK_BAD) > $(CHECK_BAD)/last.out 2>&1; then \
		cat $(CHECK_BAD)/last.out; echo "BAD INPUT PASSED $(1) with $(2)"; exit 1; \
	fi; \
	if grep -q '^CHECK FAIL .*$(3)' $(CHECK_BAD)/last.out; then \
		echo "bad input caught: $(1) with $(2): $$(grep '^CHECK FAIL' $(CHECK_BAD)/last.out | cut -c1-160)"; \
	else \
		cat $(CHECK_BAD)/last.out; echo "BAD INPUT FAILED FOR ANOTHER REASON $(1) with $(2)"; exit 1; \
	fi
endef

.PHONY: own-checks-bad-inputs

own-checks-bad-inputs:
	@mkdir -p $(CHECK_BAD)
	@{ cat $(CHECK_SDC_FUNC); echo 'set_clock_latency -source 400 [get_clocks clk_core]'; } > $(CHECK_BAD)/late_core.sdc
	@{ cat $(CHECK_SDC_FUNC); echo 'set_clock_uncertainty -setup 1000 [get_clocks {clk_core clk_host}]'; } > $(CHECK_BAD)/tight_gates.sdc
	@{ cat $(CHECK_SDC_SHIFT); echo 'set_clock_latency -source 400 [get_clocks scan_clk]'; } > $(CHECK_BAD)/late_scan.sdc
	@{ cat $(CHECK_SDC_SHIFT); echo 'set_clock_uncertainty -hold 5000 [get_clocks scan_clk]'; } > $(CHECK_BAD)/tight_hold.sdc
	@sed 's/\[get_ports {clk_core clk_host clk_apb}\]/[get_ports {clk_core clk_apb}]/' $(CHECK_SDC_SHIFT) > $(CHECK_BAD)/no_host.sdc
	@! cmp -s $(CHECK_SDC_SHIFT) $(CHECK_BAD)/no_host.sdc || { echo "no_host.sdc: clock definition not found"; exit 1; }
	@printf '%s\n' $(SLVT_SWAP) > $(CHECK_BAD)/slvt_swap.tcl
	@openroad -no_init -exit $(CHECK_BAD)/slvt_swap.tcl > $(CHECK_BAD)/slvt_swap.log 2>&1 || { tail $(CHECK_BAD)/slvt_swap.log; exit 1; }
	$(call expect_fail,check-clocks-func,CHECK_SDC_FUNC=$(CHECK_BAD)/late_core.sdc,clk_core insertion)
	$(call expect_fail,check-clocks-func,CHECK_LIMIT_SPREAD_PS=0.01,trunk spread)
	$(call expect_fail,check-clocks-shift,CHECK_SDC_SHIFT=$(CHECK_BAD)/late_scan.sdc,insertion)
	$(call expect_fail,check-clocks-shift,CHECK_LIMIT_SKEW_PS=1,skew)
	$(call expect_fail,check-clocks-shift,CHECK_SDC_SHIFT=$(CHECK_SDC_FUNC),lines hold scan_en at 1)
	$(call expect_fail,check-gates,CHECK_SDC_FUNC=$(CHECK_BAD)/tight_gates.sdc,enable slack)
	$(call expect_fail,check-gates,CHECK_LIMIT_GATED_PCT=100,clk_core flops gated)
	$(call expect_fail,check-cells,CHECK_ODB=$(CHECK_BAD)/slvt_heavy.odb,SLVT)
	$(call expect_fail,check-cells,CHECK_ODB=$(CHECK_BAD)/missing.odb,not found)
	$(call expect_fail,check-shift,CHECK_SDC_SHIFT=$(CHECK_BAD)/no_host.sdc,without a rising scan_clk edge)
	$(call expect_fail,check-shift,CHECK_SDC_SHIFT=$(CHECK_BAD)/tight_hold.sdc,hold slack)
	$(call expect_fail,check-macro-hold,CHECK_LIMIT_MACRO_HOLD_PS=500,hold slack)
