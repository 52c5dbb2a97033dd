# =============================================================================
# lid8k.mk : table size runs of release 5.0
# =============================================================================

LID8K_SIM        := $(BUILD)/lid8k_tb
LID8K_TB          = $(addprefix $(LID8K_SRC)/tb/,rtu_model_pkg.sv rtu_tb.sv)
LID8K_BENCH_ARGS := +period_ns=1.0

# The tables run holds lid_range, lid_corners, row_cuts and row_rewrite, and
# each backpressure run starts with cfg_rate. A run named NAME_seedN passes
# +test=NAME +seed=N.
LID8K_RUNS           := tables backpressure_seed1 backpressure_seed2
LID8K_TABLES_TESTS   := lid_range lid_corners row_cuts row_rewrite
LID8K_PRESSURE_TESTS := cfg_rate

# Shell lines that set args and tests for the run in $run
define lid8k_run_args
case $$run in \
    *_seed*) args="+test=$${run%_seed*} +seed=$${run##*_seed}";; \
    *) args="+test=$$run";; \
esac; \
case $$run in \
    tables) tests="$(LID8K_TABLES_TESTS)";; \
    backpressure*) tests="$(LID8K_PRESSURE_TESTS)";; \
    *) tests="";; \
esac
endef

# -----------------------------------------------------------------------------
# Release 5.0's RTL
# -----------------------------------------------------------------------------
# Each run must end in BENCH PASS and print the summary line of every test it
# holds, so that a run without the tests does not pass.
.PHONY: lid8k-sim
lid8k-sim: $(LID8K_STAMP)
	mkdir -p $(LID8K_SIM)
	printf '%s\n' $(abspath $(RTL_MODELS) $(LID8K_TOP_RTL) $(LID8K_TB)) > $(LID8K_SIM)/sim.f
	status=0; \
	for run in $(LID8K_RUNS); do \
	    $(lid8k_run_args); \
	    log=$(LID8K_SIM)/sim_$$run.log; \
	    $(call simulate,$(LID8K_SIM)/sim.f,rtu_tb,$$log,$$args $(LID8K_BENCH_ARGS)); code=$$?; \
	    shown=0; \
	    for test in $$tests; do \
	        grep -E "^$$test: " $$log && shown=$$((shown + 1)); \
	    done; \
	    if [ $$code -eq 0 ] && grep -q 'BENCH PASS' $$log && [ $$shown -eq $$(echo $$tests | wc -w) ]; then \
	        echo "lid8k: $$run pass"; \
	    else \
	        echo "lid8k: $$run FAIL"; grep -m5 '^ERROR' $$log; tail -3 $$log; status=1; \
	    fi; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Release 4.0's RTL with release 5.0's testbench
# -----------------------------------------------------------------------------
# Release 4.0 takes two words a row and drops LIDs from 4,096, so each table
# size test must fail on its own verdict. A run that stops on a crash or a
# compile error prints no verdict and fails the target.
LID8K_CASE_LIST := $(LID8K_SIM)/case.f
LID8K_CASE_LOG   = $(LID8K_SIM)/case_$(1).log

# $(call lid8k_case,TEST,VERDICT) clears status when the verdict is missing
lid8k_case = $(call simulate,$(LID8K_CASE_LIST),rtu_tb,$(call LID8K_CASE_LOG,$(1)),+test=$(1) $(LID8K_BENCH_ARGS)) || true; \
    if grep -q 'BENCH FAIL' $(call LID8K_CASE_LOG,$(1)) \
        && grep -qE '^ERROR edge [0-9]+: $(1): $(2)' $(call LID8K_CASE_LOG,$(1)); then \
        grep -E '^ERROR edge [0-9]+: $(1): $(2)' $(call LID8K_CASE_LOG,$(1)) | head -3; \
        echo "lid8k case: $(1) fails on its verdict"; \
    else \
        grep -m3 '^ERROR' $(call LID8K_CASE_LOG,$(1)); tail -3 $(call LID8K_CASE_LOG,$(1)); \
        echo "lid8k case: $(1) WITHOUT its verdict"; status=1; \
    fi

.PHONY: lid8k-case
lid8k-case: $(LOWPOWER_STAMP) $(LID8K_STAMP)
	mkdir -p $(LID8K_SIM)
	printf '%s\n' $(abspath $(RTL_MODELS) $(LOWPOWER_TOP_RTL) $(LID8K_TB)) > $(LID8K_CASE_LIST)
	status=0; \
	$(call lid8k_case,lid_range,[0-9]+ of [0-9]+ decisions wrong); \
	$(call lid8k_case,lid_corners,[0-9]+ of [0-9]+ decisions wrong); \
	$(call lid8k_case,row_cuts,[0-9]+ of [0-9]+ entries of the cut rows and [0-9]+ of [0-9]+ of the next rows wrong); \
	$(call lid8k_case,row_rewrite,[0-9]+ of [0-9]+ lookups of the rewritten row and [0-9]+ of [0-9]+ of the other bank wrong); \
	$(call lid8k_case,cfg_rate,([0-9]+ of [0-9]+ entries read back wrong|port [0-9]+ hdr_ready low)); \
	exit $$status
	@echo "lid8k: release 4.0's RTL fails the five table size tests"

# -----------------------------------------------------------------------------
# Mutants of the new RTL lines
# -----------------------------------------------------------------------------
# Each is release 5.0's RTL with one patch of tests/cases, which one of the
# runs below must catch with BENCH FAIL. A run without a verdict fails the
# target.
LID8K_MUTANTS     := $(sort $(wildcard tests/cases/mutant_lid8k_*.patch))
LID8K_MUTANT_RUNS := tables backpressure_seed1

.PHONY: lid8k-mutants
lid8k-mutants: $(LID8K_STAMP)
	status=0; \
	for patch in $(LID8K_MUTANTS); do \
	    name=$$(basename $$patch .patch); \
	    copy=$(CURDIR)/$(LID8K_SIM)/$$name; \
	    rm -rf $$copy; mkdir -p $$copy; cp -r $(LID8K_SRC)/rtl $$copy/; \
	    patch -s -p1 -d $$copy --no-backup-if-mismatch -F 0 < $$patch \
	        || { echo "mutant $$name: patch does not apply"; status=1; continue; }; \
	    printf '%s\n' $(abspath $(RTL_MODELS)) $(patsubst $(LID8K_SRC)/%,$$copy/%,$(LID8K_TOP_RTL)) \
	        $(abspath $(LID8K_TB)) > $$copy/bench.f; \
	    caught=""; stopped=""; \
	    for run in $(LID8K_MUTANT_RUNS); do \
	        $(lid8k_run_args); \
	        $(call simulate,$$copy/bench.f,rtu_tb,$$copy/$$run.log,$$args $(LID8K_BENCH_ARGS)) || true; \
	        if grep -q 'BENCH FAIL' $$copy/$$run.log; then caught="$$caught $$run"; \
	        elif ! grep -q 'BENCH PASS' $$copy/$$run.log; then stopped="$$stopped $$run"; tail -3 $$copy/$$run.log; fi; \
	    done; \
	    if [ -n "$$stopped" ]; then echo "mutant $$name: STOPPED in$$stopped"; status=1; \
	    elif [ -n "$$caught" ]; then echo "mutant $$name: caught by$$caught"; \
	    else echo "mutant $$name: SURVIVED"; status=1; fi; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# The cfg_ready bound on a bad case
# -----------------------------------------------------------------------------
# With cfg_wr_ready low while any table write waits, rows alone hold
# cfg_ready low, and cfg_rate must fail on its bound
.PHONY: lid8k-bound-case
lid8k-bound-case: $(LID8K_STAMP)
	rm -rf $(LID8K_SIM)/bound_case
	mkdir -p $(LID8K_SIM)/bound_case
	cp -r $(LID8K_SRC)/rtl $(LID8K_SIM)/bound_case/
	patch -s -p1 -d $(LID8K_SIM)/bound_case --no-backup-if-mismatch -F 0 < tests/cases/lid8k_ready_limit.patch
	printf '%s\n' $(abspath $(RTL_MODELS)) $(patsubst $(LID8K_SRC)/%,$(CURDIR)/$(LID8K_SIM)/bound_case/%,$(LID8K_TOP_RTL)) \
	    $(abspath $(LID8K_TB)) > $(LID8K_SIM)/bound_case/bench.f
	$(call simulate,$(LID8K_SIM)/bound_case/bench.f,rtu_tb,$(LID8K_SIM)/bound_case/backpressure.log,+test=backpressure +seed=1 $(LID8K_BENCH_ARGS)) || true
	grep -E '^ERROR edge [0-9]+: cfg_rate: cfg_ready low for [0-9]+ cycles .* at most [0-9]+ allowed' \
	    $(LID8K_SIM)/bound_case/backpressure.log | head -2
	grep -q 'BENCH FAIL' $(LID8K_SIM)/bound_case/backpressure.log
	grep -qE '^ERROR edge [0-9]+: cfg_rate: cfg_ready low for [0-9]+ cycles .* at most [0-9]+ allowed' \
	    $(LID8K_SIM)/bound_case/backpressure.log
	@echo "lid8k: the partition that drops cfg_wr_ready early fails the cfg_ready bound"
