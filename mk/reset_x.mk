# ============================================================================
# reset_x.mk
# Four-state reset simulation targets
# ============================================================================

.PHONY: check-reset-x check-reset-x-netlist check-reset-x-bad-inputs

check-reset-x:
	scripts/check_reset_x.sh

# A netlist run takes about 15 minutes after synthesis and 30 with a clock
# tree, so it is kept out of check-reset-x.
RESET_X_NETLIST ?= build/vihren_fa/1_synth.v

check-reset-x-netlist: $(RESET_X_NETLIST)
	scripts/check_reset_x.sh --netlist $(RESET_X_NETLIST)

# The turn reader moved 96 words up reads words that were never written.
# Only unknown macro contents show that at the lane ports.
RESET_X_BAD := build/reset_x/bad_turn_address

check-reset-x-bad-inputs:
	@rm -rf $(RESET_X_BAD) && mkdir -p $(RESET_X_BAD) && cp rtl/*.sv $(RESET_X_BAD)/
	@sed -i "s/^\(  assign odd_address = even_address_q + 7'(BLOCK_WORDS)\);/\1 + 7'd96;/" $(RESET_X_BAD)/vfa_turn.sv
	@grep -q "7'd96;" $(RESET_X_BAD)/vfa_turn.sv || { echo "bad input not applied to vfa_turn.sv"; exit 1; }
	@if scripts/check_reset_x.sh --rtl-dir $(RESET_X_BAD) > $(RESET_X_BAD).out 2>&1; then \
		cat $(RESET_X_BAD).out; echo "BAD INPUT PASSED turn read address"; exit 1; \
	fi; \
	if grep -q 'ERROR  lane ports unknown' $(RESET_X_BAD).out; then \
		echo "bad input caught: $$(grep -m1 'ERROR  lane ports unknown' $(RESET_X_BAD).out | cut -c1-80)"; \
	else \
		cat $(RESET_X_BAD).out; echo "BAD INPUT FAILED FOR ANOTHER REASON turn read address"; exit 1; \
	fi
