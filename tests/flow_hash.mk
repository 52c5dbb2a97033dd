# =============================================================================
# flow_hash.mk : hash runs of release 1.1 on the released RTL
# =============================================================================

# -----------------------------------------------------------------------------
# Released RTL with the patched testbench
# -----------------------------------------------------------------------------
# Release 1.0 starts the tie-break at h[1:0], so both runs must fail, each on
# its own verdict. A run that stops on a crash or a compile error prints no
# verdict and fails the target.
FLOW_HASH_LIST := $(SIM_DIR)/flow_hash_case.f
FLOW_HASH_LOG   = $(SIM_DIR)/flow_hash_case_$(1).log

.PHONY: flow-hash-case
flow-hash-case: $(ECO_STAMP)
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(abspath $(RTL_MODELS) $(TOP_RTL) $(ECO_SRC)/tb/rtu_model_pkg.sv \
	    $(ECO_SRC)/tb/rtu_tb.sv) > $(FLOW_HASH_LIST)
	$(call simulate,$(FLOW_HASH_LIST),rtu_tb,$(call FLOW_HASH_LOG,hash_bits),+test=hash_bits $(BENCH_ARGS)) || true
	grep -E '^hash_bits: |hash_bits: [0-9]+ flipped bits' $(call FLOW_HASH_LOG,hash_bits) \
	    || tail -5 $(call FLOW_HASH_LOG,hash_bits)
	grep -q 'BENCH FAIL' $(call FLOW_HASH_LOG,hash_bits)
	grep -qE '^ERROR edge [0-9]+: hash_bits: [0-9]+ flipped bits did not move the decision' \
	    $(call FLOW_HASH_LOG,hash_bits)
	$(call simulate,$(FLOW_HASH_LIST),rtu_tb,$(call FLOW_HASH_LOG,hash_spread),+test=hash_spread $(BENCH_ARGS)) || true
	grep -E '^hash_spread: |hash_spread: candidates won' $(call FLOW_HASH_LOG,hash_spread) \
	    || tail -5 $(call FLOW_HASH_LOG,hash_spread)
	grep -q 'BENCH FAIL' $(call FLOW_HASH_LOG,hash_spread)
	grep -qE '^ERROR edge [0-9]+: hash_spread: candidates won [0-9 ]+ decisions, 64 each expected' \
	    $(call FLOW_HASH_LOG,hash_spread)
	@echo "flow hash: the released RTL fails both hash runs"
