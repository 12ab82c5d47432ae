# ============================================================================
# signoff.mk
# Whole sign-off run on the final layout
# ============================================================================

.PHONY: signoff signoff-parts signoff-summary signoff-build signoff-command \
	signoff-reset-x signoff-scan signoff-latency signoff-own-checks signoff-floorplan signoff-handoff

FINAL_ODB  := $(BUILD)/6_final.odb
FINAL_V    := $(BUILD)/6_final.v
FINAL_SPEF := $(BUILD)/6_final.spef

SIGNOFF_OUT    ?= build/signoff/$(BLOCK)
SIGNOFF_CORES  ?= $(THREADS)
SIGNOFF_STATUS ?= build/signoff_parts
# The parts run side by side: the sign-off command on its own cores, the
# simulations on one each, the own checks on four.
SIGNOFF_JOBS   ?= 4

SIGNOFF_PARTS := command reset-x scan latency own-checks floorplan handoff

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
# The build is a part of its own, so that a failed flow still leaves a line
# for every check. The checks then read whatever final files exist, and each
# fails where one is missing.
signoff:
	@rm -rf $(SIGNOFF_STATUS)
	@mkdir -p $(SIGNOFF_STATUS)
	-@$(MAKE) --no-print-directory signoff-build
	-@$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) signoff-parts
	@$(MAKE) --no-print-directory signoff-summary

signoff-parts: $(addprefix signoff-,$(SIGNOFF_PARTS))

# $(1) part, $(2) command. The part's log and exit status go to the status
# folder, and a part that leaves no status counts as failed.
define signoff_part
	@mkdir -p $(SIGNOFF_STATUS)
	@rm -f $(SIGNOFF_STATUS)/$(1).status
	@echo "signoff part $(1): started $$(date '+%H:%M:%S'), log $(SIGNOFF_STATUS)/$(1).log"
	@start=$$(date +%s); { $(2); } > $(SIGNOFF_STATUS)/$(1).log 2>&1; status=$$?; \
	echo "$$status $$(( $$(date +%s) - start ))" > $(SIGNOFF_STATUS)/$(1).status; \
	if [ $$status -ne 0 ]; then tail -15 $(SIGNOFF_STATUS)/$(1).log; fi; \
	exit $$status
endef

# ----------------------------------------------------------------------------
# Parts
# ----------------------------------------------------------------------------
# The faults of the sign-off command plant their bugs in this checkout's
# own placed database, which a functional ECO on a base layout does not use.
signoff-build:
	$(call signoff_part,build,$(MAKE) --no-print-directory final $(SIGNOFF_SYNTH) place)

# Only SIGNOFF PASS passes. OPEN exits 0 but leaves pending items, and the
# design is not signed off with them. The configuration names the files in
# build/vihren_fa, whatever BUILD is.
signoff-command:
	$(call signoff_part,command,signoff run signoff/$(BLOCK).toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) && \
		grep -q '"verdict": *"PASS"' $(SIGNOFF_OUT)/report.json)

# The script runs both scenarios, line down and line up. It is called
# directly, because check-reset-x-netlist has the netlist as a prerequisite
# and would start the flow again on a missing file.
signoff-reset-x:
	$(call signoff_part,reset-x,scripts/check_reset_x.sh --netlist $(FINAL_V))

signoff-scan:
	$(call signoff_part,scan,$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(FINAL_V))

# The latency monitor simulates the RTL, not the netlist.
signoff-latency:
	$(call signoff_part,latency,$(MAKE) --no-print-directory check-latency)

signoff-own-checks:
	$(call signoff_part,own-checks,$(MAKE) --no-print-directory own-checks \
		CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(FINAL_SPEF))

# The start utilisation is measured on the floorplan database, the rest on
# the final one.
signoff-floorplan:
	$(call signoff_part,floorplan,$(MAKE) --no-print-directory check-floorplan \
		FLOORPLAN_DB=$(FLOORPLAN_BUILD)/2_floorplan.odb PLACED_DB=$(FINAL_ODB))

# The hand-off views and their checks, two sessions at a time
signoff-handoff:
	$(call signoff_part,handoff,$(MAKE) --no-print-directory -j 2 handoff THREADS=2)

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
signoff-summary:
	@failed=0; \
	for part in build $(SIGNOFF_PARTS); do \
		log=$(SIGNOFF_STATUS)/$$part.log; \
		if [ -f $(SIGNOFF_STATUS)/$$part.status ]; then \
			read status seconds < $(SIGNOFF_STATUS)/$$part.status; \
		else \
			status=none; seconds=0; \
		fi; \
		if [ "$$status" = 0 ]; then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
		case $$part in \
			build) detail=$$(grep -hE '^[a-z]+: [0-9]+ s, exit' $$log 2>/dev/null | tail -1) ;; \
			command) detail=$$(grep -h '^SIGNOFF ' $$log 2>/dev/null | tail -1 | cut -c1-100) ;; \
			own-checks|floorplan) detail=$$(grep -h '^CHECK FAIL' $$log 2>/dev/null | head -3 | cut -c1-100 | paste -sd ' ') ;; \
			*) detail=$$(grep -hE '(FAIL|PASS)' $$log 2>/dev/null | tail -1 | cut -c1-100) ;; \
		esac; \
		[ "$$status" = none ] && detail="no status: the part did not run"; \
		printf 'signoff %-11s %s  %5s s  %s\n' "$$part" "$$verdict" "$$seconds" "$$detail"; \
	done; \
	if [ $$failed -ne 0 ]; then echo "make signoff: $$failed parts failed"; exit 1; fi; \
	echo "make signoff: every part passed"
