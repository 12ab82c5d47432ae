# ============================================================================
# activity.mk
# Register activity of the workload run
# ============================================================================

.PHONY: activity activity-bad-inputs

comma := ,

activity: $(BUILD)/1_synth.v
	scripts/workload_activity.sh --netlist $(BUILD)/1_synth.v

# Bad input run: folder, sed edit of the register list, line that the edit
# must remove, message expected, label
define activity_bad
	@rm -rf $(1) && mkdir -p $(1)
	@sed '$(2)' build/activity/registers.json > $(1)/registers.json
	@[ $$(grep -c '$(3)' $(1)/registers.json) -lt $$(grep -c '$(3)' build/activity/registers.json) ] \
		|| { echo "bad input not applied $(5)"; exit 1; }
	@if python3 scripts/workload_activity.py report --registers $(1)/registers.json \
		--json build/activity/structure.json --netlist $(BUILD)/1_synth.v --vcd build/activity/workload.vcd \
		--log build/activity/workload.log --record $(1)/record.rst --plusargs - \
		--yosys - --verilator - --milliseconds 0 0 0 > $(1).out 2>&1; then \
		cat $(1).out; echo "BAD INPUT PASSED $(5)"; exit 1; \
	fi; \
	if grep -q '$(4)' $(1).out; then \
		echo "bad input caught: $$(grep -m1 '$(4)' $(1).out)"; \
	else \
		cat $(1).out; echo "BAD INPUT FAILED FOR ANOTHER REASON $(5)"; exit 1; \
	fi
endef

# The frame gate given the read gate's enable must stop the reader, because
# its gated edges no longer match the cycles with that enable high. The same
# holds for the first column gate of queue entry 0 given the load of entry 1.
activity-bad-inputs: activity
	$(call activity_bad,build/activity/bad_enable,s/"enable": "enable_frame_q"/"enable": "enable_read_q"/,"enable": "enable_frame_q",clk_frame: .* gated edges against,frame gate enable)
	$(call activity_bad,build/activity/bad_nested,0$(comma)/"enable": "u_lane.g_entry\[0\].load"/s//"enable": "u_lane.g_entry[1].load"/,"enable": "u_lane.g_entry\[0\].load",g_column\[0\].u_cg_column: .* gated edges against,column gate enable)
