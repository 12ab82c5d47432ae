# ============================================================================
# activity.mk
# Register activity of the workload run
# ============================================================================

.PHONY: activity activity-bad-inputs

activity: $(BUILD)/1_synth.v
	scripts/workload_activity.sh --netlist $(BUILD)/1_synth.v

# The frame gate given the read gate's enable must stop the reader, because
# its gated edges no longer match the cycles with that enable high.
ACTIVITY_BAD := build/activity/bad_enable

activity-bad-inputs: activity
	@rm -rf $(ACTIVITY_BAD) && mkdir -p $(ACTIVITY_BAD)
	@sed 's/"enable": "enable_frame_q"/"enable": "enable_read_q"/' build/activity/registers.json > $(ACTIVITY_BAD)/registers.json
	@grep -q '"enable": "enable_frame_q"' $(ACTIVITY_BAD)/registers.json && { echo "bad input not applied"; exit 1; } || true
	@if python3 scripts/workload_activity.py report --registers $(ACTIVITY_BAD)/registers.json \
		--json build/activity/structure.json --netlist $(BUILD)/1_synth.v --vcd build/activity/workload.vcd \
		--log build/activity/workload.log --record $(ACTIVITY_BAD)/record.rst --plusargs - \
		--yosys - --verilator - --milliseconds 0 0 0 > $(ACTIVITY_BAD).out 2>&1; then \
		cat $(ACTIVITY_BAD).out; echo "BAD INPUT PASSED frame gate enable"; exit 1; \
	fi; \
	if grep -q 'clk_frame: .* gated edges against' $(ACTIVITY_BAD).out; then \
		echo "bad input caught: $$(grep -m1 'gated edges against' $(ACTIVITY_BAD).out)"; \
	else \
		cat $(ACTIVITY_BAD).out; echo "BAD INPUT FAILED FOR ANOTHER REASON frame gate enable"; exit 1; \
	fi
