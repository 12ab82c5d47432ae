# ============================================================================
# cts.mk
# Clock tree stage
# ============================================================================

.PHONY: cts

cts: $(BUILD)/4_cts.odb

$(BUILD)/4_cts.stamp: $(BUILD)/3_place.odb FORCE
	$(call stamp,$< $(BUILD)/3_place.sdc $(COMMON) flow/$(BLOCK)/clock.tcl flow/$(BLOCK)/clock_edit.tcl flow/scripts/cts.tcl \
		flow/scripts/shift_hold.tcl constraints/$(BLOCK)_func.sdc constraints/$(BLOCK)_shift.sdc,$(OPENROAD))

# The shift-mode hold repair runs in a session of its own on the tree.
$(BUILD)/4_cts.odb: $(BUILD)/4_cts.stamp
	$(call run,cts,openroad -no_init -exit flow/scripts/cts.tcl,$(BUILD)/4_cts.log)
	$(call run,cts shift hold,HOLD_STAGE=4_cts openroad -no_init -exit flow/scripts/shift_hold.tcl,$(BUILD)/4_cts_shift.log)
