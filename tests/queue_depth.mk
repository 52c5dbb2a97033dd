# =============================================================================
# queue_depth.mk : depth runs of release 3.2 on wrong RTL
# =============================================================================

# -----------------------------------------------------------------------------
# Release 3.1's RTL with release 3.2's testbench
# -----------------------------------------------------------------------------
# Release 3.1 rounds the depth down, so each depth test must fail on its own
# verdict. A run that stops on a crash or a compile error prints no verdict
# and fails the target.
DEPTH_CASE_LIST := $(SIM_DIR)/depth_case.f
DEPTH_CASE_LOG   = $(SIM_DIR)/depth_case_$(1).log

# $(call depth_case,TEST,VERDICT)
depth_case = $(call simulate,$(DEPTH_CASE_LIST),rtu_tb,$(call DEPTH_CASE_LOG,$(1)),+test=$(1) $(BENCH_ARGS)) || true; \
    grep -E '^ERROR edge [0-9]+: $(1): ' $(call DEPTH_CASE_LOG,$(1)) | head -3 || tail -5 $(call DEPTH_CASE_LOG,$(1)); \
    grep -q 'BENCH FAIL' $(call DEPTH_CASE_LOG,$(1)) && grep -qE '^ERROR edge [0-9]+: $(1): $(2)' $(call DEPTH_CASE_LOG,$(1))

.PHONY: depth-case
depth-case: $(ECO_STAMP) $(METAL_STAMP)
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(abspath $(RTL_MODELS) $(ECO_TOP_RTL) $(METAL_SRC)/tb/rtu_model_pkg.sv \
	    $(METAL_SRC)/tb/rtu_tb.sv) > $(DEPTH_CASE_LIST)
	$(call depth_case,depth_points,[0-9]+ of [0-9]+ readings wrong)
	$(call depth_case,depth_fill,[0-9]+ of [0-9]+ readings outside the model)
	$(call depth_case,depth_tie,port [0-9]+ with [1-7] stored won [0-9]+)
	@echo "queue depth: release 3.1's RTL fails the three depth tests"

# -----------------------------------------------------------------------------
# Mutants of the new RTL lines
# -----------------------------------------------------------------------------
# Each is release 3.2's RTL with one patch of tests/cases; the queues and
# select runs must catch it
DEPTH_MUTANTS := $(sort $(wildcard tests/cases/mutant_depth_*.patch))
DEPTH_RUNS    := queues select

.PHONY: depth-mutants
depth-mutants: $(METAL_STAMP)
	status=0; \
	for patch in $(DEPTH_MUTANTS); do \
	    name=$$(basename $$patch .patch); \
	    copy=$(CURDIR)/$(SIM_DIR)/$$name; \
	    rm -rf $$copy; mkdir -p $$copy; cp -r $(METAL_SRC)/rtl $$copy/; \
	    patch -s -p1 -d $$copy --no-backup-if-mismatch -F 0 < $$patch || { status=1; continue; }; \
	    printf '%s\n' $(abspath $(RTL_MODELS)) $(patsubst $(METAL_SRC)/%,$$copy/%,$(METAL_TOP_RTL)) \
	        $(abspath $(METAL_SRC)/tb/rtu_model_pkg.sv $(METAL_SRC)/tb/rtu_tb.sv) > $$copy/bench.f; \
	    caught=""; \
	    for run in $(DEPTH_RUNS); do \
	        $(call simulate,$$copy/bench.f,rtu_tb,$$copy/$$run.log,+test=$$run $(BENCH_ARGS)) || true; \
	        if grep -q 'BENCH FAIL' $$copy/$$run.log; then caught="$$caught $$run"; \
	        elif ! grep -q 'BENCH PASS' $$copy/$$run.log; then echo "$$name: $$run stopped"; tail -3 $$copy/$$run.log; fi; \
	    done; \
	    if [ -n "$$caught" ]; then echo "mutant $$name: caught by$$caught"; \
	    else echo "mutant $$name: SURVIVED"; status=1; fi; \
	done; \
	exit $$status
