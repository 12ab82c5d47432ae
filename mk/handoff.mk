# ============================================================================
# handoff.mk
# Hand-off views from the final database
# ============================================================================

.PHONY: handoff handoff-checks handoff-pin-map handoff-bad-inputs

HANDOFF         ?= $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift
HANDOFF_SDC_LIB := /opt/signoff/sdc.tcl
PYTHON          ?= $(or $(PYTHON_EXE),python3)

HANDOFF_LIBS   := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(BLOCK)_$(corner).lib)
HANDOFF_SPEFS  := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(BLOCK)_$(corner).spef)
HANDOFF_SDCS   := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(BLOCK)_$(mode).sdc)
HANDOFF_PORTS  := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/ports_$(corner).rpt)
HANDOFF_CHECKS := $(HANDOFF)/lef_check.log $(HANDOFF_PORTS)
HANDOFF_VIEWS  := $(addprefix $(HANDOFF)/$(BLOCK),.gds .lef .v _pg.v _pins.csv) \
	$(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS)

# The stage reads the final files as they are and never starts the flow, so
# a missing or empty one stops it here.
define need
	@for file in $(1); do \
		test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; \
	done
endef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	$(call need,$(HANDOFF_VIEWS))
	@cd $(HANDOFF) && ls -l $(notdir $(HANDOFF_VIEWS)) | awk '{ printf "%12d  %s\n", $$5, $$9 }' | tee sizes.txt
	@echo "handoff: views in $(HANDOFF)"

handoff-checks: $(HANDOFF_CHECKS)

# Copies of the final files. ASAP7 has one RC rule set, so the flow's one
# extraction serves every corner.
$(HANDOFF)/copy.stamp: FORCE
	$(call need,$(BUILD)/6_final.gds $(BUILD)/6_final.v $(BUILD)/6_final.spef)
	$(call stamp,$(BUILD)/6_final.gds $(BUILD)/6_final.v $(BUILD)/6_final.spef)

$(HANDOFF)/$(BLOCK).gds: $(HANDOFF)/copy.stamp
	cp $(BUILD)/6_final.gds $@

$(HANDOFF)/$(BLOCK).v: $(HANDOFF)/copy.stamp
	cp $(BUILD)/6_final.v $@

$(HANDOFF_SPEFS): $(HANDOFF)/copy.stamp
	cp $(BUILD)/6_final.spef $@

# Abstract, supply netlist and pin table
$(HANDOFF)/abstract.stamp: FORCE
	$(call need,$(BUILD)/6_final.odb)
	$(call stamp,$(BUILD)/6_final.odb $(COMMON) flow/scripts/handoff_abstract.tcl flow/scripts/handoff_lef.py,$(OPENROAD))

$(HANDOFF)/$(BLOCK).lef: $(HANDOFF)/abstract.stamp
	$(call run,handoff abstract,HANDOFF_DIR=$(HANDOFF) openroad -no_init -exit flow/scripts/handoff_abstract.tcl,$(HANDOFF)/abstract.log)

$(HANDOFF)/$(BLOCK)_pg.v $(HANDOFF)/$(BLOCK)_pins.csv: $(HANDOFF)/$(BLOCK).lef ;

# One session a corner for the timing models
$(HANDOFF_LIBS:$(HANDOFF)/$(BLOCK)_%.lib=$(HANDOFF)/model_%.stamp): $(HANDOFF)/model_%.stamp: FORCE
	$(call need,$(BUILD)/6_final.odb $(BUILD)/6_final.spef $(BUILD)/6_final.sdc $(HANDOFF_SDC_LIB))
	$(call stamp,$(BUILD)/6_final.odb $(BUILD)/6_final.spef $(BUILD)/6_final.sdc $(HANDOFF_SDC_LIB) $(COMMON) \
		flow/scripts/handoff.tcl flow/scripts/handoff_liberty.py,$(OPENROAD))

$(HANDOFF_LIBS): $(HANDOFF)/$(BLOCK)_%.lib: $(HANDOFF)/model_%.stamp
	$(call run,handoff model $*,HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=$* openroad -no_init -exit flow/scripts/handoff.tcl,$(HANDOFF)/model_$*.log)
	$(PYTHON) flow/scripts/handoff_liberty.py --model $(HANDOFF)/work/$(BLOCK)_$*_raw.lib \
		--sdc $(HANDOFF)/work/ports_$*.sdc --figures $(HANDOFF)/work/ports_$*.txt --out $@

# One session a mode for the constraints
$(HANDOFF)/sdc_func.stamp $(HANDOFF)/sdc_shift.stamp: $(HANDOFF)/sdc_%.stamp: FORCE
	$(call need,$(BUILD)/6_final.odb $(BUILD)/6_final.spef $(BUILD)/6_final$(if $(filter shift,$*),_shift).sdc $(HANDOFF_SDC_LIB))
	$(call stamp,$(BUILD)/6_final.odb $(BUILD)/6_final.spef $(BUILD)/6_final$(if $(filter shift,$*),_shift).sdc \
		$(HANDOFF_SDC_LIB) $(COMMON) flow/scripts/handoff_sdc.tcl,$(OPENROAD))

$(HANDOFF_SDCS): $(HANDOFF)/$(BLOCK)_%.sdc: $(HANDOFF)/sdc_%.stamp
	$(call run,handoff sdc $*,HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE=$* openroad -no_init -exit flow/scripts/handoff_sdc.tcl,$(HANDOFF)/sdc_$*.log)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The abstract as a top reads it: metal obstructions clear of the notch and
# a pin for every port.
$(HANDOFF)/lef_check.log: $(HANDOFF)/$(BLOCK).lef flow/scripts/handoff_lef_check.tcl
	@HANDOFF_LEF=$< $(RUN) openroad -no_init -exit flow/scripts/handoff_lef_check.tcl > $@.new 2>&1; status=$$?; \
	grep -E '^(FIGURE|NOTE|CHECK) ' $@.new; \
	if [ $$status -eq 0 ] && grep -q '^CHECK PASS handoff_lef$$' $@.new; then mv $@.new $@; else tail -5 $@.new; exit 1; fi

# Port budgets against each model, with the slack of the block itself
$(HANDOFF_PORTS): $(HANDOFF)/ports_%.rpt: $(HANDOFF)/$(BLOCK)_%.lib flow/scripts/handoff_ports.py
	@$(PYTHON) flow/scripts/handoff_ports.py --corner $* --model $< --sdc $(HANDOFF)/work/ports_$*.sdc \
		--figures $(HANDOFF)/work/ports_$*.txt > $@.new; status=$$?; cat $@.new; \
	if [ $$status -eq 0 ]; then mv $@.new $@; else exit 1; fi

# ----------------------------------------------------------------------------
# Pin map
# ----------------------------------------------------------------------------
# The pin map of the integration datasheet is written in place from the pin
# table. HANDOFF_RUN names the run whose database it comes from.
HANDOFF_RUN ?= R19

handoff-pin-map: $(HANDOFF)/$(BLOCK)_pins.csv
	$(PYTHON) flow/scripts/handoff_pins.py --pins $< --doc doc/integration.rst --run $(HANDOFF_RUN)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each check must fail where its rule is broken: an abstract whose M1
# obstruction is the whole box, the model as write_timing_model left it,
# whose output delays are not the block's, and a build folder without the
# final files. This target passes when every one of them fails.
HANDOFF_BAD := $(HANDOFF)/bad

# $(1) name, $(2) command, $(3) text expected in its output
define handoff_fault
	@mkdir -p $(HANDOFF_BAD)
	@if $(2) > $(HANDOFF_BAD)/$(1).out 2>&1; then \
		cat $(HANDOFF_BAD)/$(1).out; echo "BAD INPUT PASSED $(1)"; exit 1; \
	fi; \
	if grep -q '$(3)' $(HANDOFF_BAD)/$(1).out; then \
		echo "bad input caught: $(1): $$(grep -m1 '$(3)' $(HANDOFF_BAD)/$(1).out | cut -c1-160)"; \
	else \
		cat $(HANDOFF_BAD)/$(1).out; echo "BAD INPUT FAILED FOR ANOTHER REASON $(1)"; exit 1; \
	fi
endef

handoff-bad-inputs: $(HANDOFF)/$(BLOCK).lef $(HANDOFF)/$(BLOCK)_ss.lib
	@mkdir -p $(HANDOFF_BAD)/empty
	@sed '/LAYER M1 ;/{n;s/POLYGON .*/RECT 0 0 $(shell sed -n 's/^  SIZE \([0-9.]*\) BY \([0-9.]*\) ;/\1 \2/p' $(HANDOFF)/$(BLOCK).lef) ;/}' \
		$(HANDOFF)/$(BLOCK).lef > $(HANDOFF_BAD)/box.lef
	@! cmp -s $(HANDOFF)/$(BLOCK).lef $(HANDOFF_BAD)/box.lef || { echo "box.lef: M1 obstruction not found"; exit 1; }
	$(call handoff_fault,notch,HANDOFF_LEF=$(HANDOFF_BAD)/box.lef $(RUN) openroad -no_init -exit flow/scripts/handoff_lef_check.tcl,CHECK FAIL handoff_lef: an obstruction on M1 reaches into the notch)
	$(call handoff_fault,raw_model,$(PYTHON) flow/scripts/handoff_ports.py --corner ss --model $(HANDOFF)/work/$(BLOCK)_ss_raw.lib \
		--sdc $(HANDOFF)/work/ports_ss.sdc --figures $(HANDOFF)/work/ports_ss.txt,CHECK FAIL handoff_ports_ss: .* model [-+][0-9.]* ps from the block)
	$(call handoff_fault,missing,$(MAKE) --no-print-directory handoff BUILD=$(HANDOFF_BAD)/empty HANDOFF=$(HANDOFF_BAD)/views,handoff: .* is missing or empty)
