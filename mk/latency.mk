# ============================================================================
# latency.mk
# Latency monitor targets
# ============================================================================

.PHONY: check-latency check-latency-bad-inputs

check-latency:
	@mkdir -p build/latency
	@{ scripts/check_latency.sh 2>&1; echo $$? > build/latency/check.status; } | tee build/latency/check.log; \
	exit $$(cat build/latency/check.status)

# The same run with the limit one cycle below the measured maximum must fail.
check-latency-bad-inputs: check-latency
	@worst=$$(sed -n 's/^FIGURE latency_cycles \([0-9]\+\)$$/\1/p' build/latency/check.log); \
	[ -n "$$worst" ] || { echo "no latency figure in build/latency/check.log"; exit 1; }; \
	if scripts/check_latency.sh --limit $$((worst - 1)) > build/latency/bad_limit.out 2>&1; then \
		cat build/latency/bad_limit.out; echo "BAD INPUT PASSED latency limit $$((worst - 1))"; exit 1; \
	fi; \
	if grep -q '^check_latency: FAIL: .* limit '"$$((worst - 1))" build/latency/bad_limit.out; then \
		echo "bad input caught: $$(grep -m1 '^check_latency: FAIL' build/latency/bad_limit.out)"; \
	else \
		cat build/latency/bad_limit.out; echo "BAD INPUT FAILED FOR ANOTHER REASON latency limit"; exit 1; \
	fi

# FIFO level peaks over START_LEVEL and the host phase, into the run record
.PHONY: level-sweep
level-sweep:
	scripts/sweep_start_level.sh --out runs/start_level_sweep.txt
