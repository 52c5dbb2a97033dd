# =============================================================================
# sram_gate.mk : SRAM clock-gate checks of releases 4.0 and 5.0
# =============================================================================

# -----------------------------------------------------------------------------
# Release
# -----------------------------------------------------------------------------
# Release 5.0 has the 8,192-LID table in 256x128 banks. The wrapper testbench
# takes the bank's width as TABLE_BITS and the bound check the table's size
# as SRAM_GATE_LIDS. Releases before 5.0 take release 4.0's checks.
ifeq ($(RELEASE),5.0)
SRAM_GATE_DIR          := $(SIM_DIR)/sram_gate8k
SRAM_GATE_SRC           = $(LID8K_SRC)
SRAM_GATE_STAMP         = $(LID8K_STAMP)
SRAM_GATE_RTL           = $(LID8K_TOP_RTL)
SRAM_GATE_TABLE        := rtu_sram_256x128.sv
SRAM_GATE_WRAPPER_ARGS := -GTABLE_BITS=128
SRAM_GATE_DESIGN_ARGS  := +define+SRAM_GATE_LIDS=8192
else
SRAM_GATE_DIR          := $(SIM_DIR)/sram_gate
SRAM_GATE_SRC           = $(LOWPOWER_SRC)
SRAM_GATE_STAMP         = $(LOWPOWER_STAMP)
SRAM_GATE_RTL           = $(LOWPOWER_TOP_RTL)
SRAM_GATE_TABLE        := rtu_sram_256x64.sv
SRAM_GATE_WRAPPER_ARGS :=
SRAM_GATE_DESIGN_ARGS  :=
endif

SRAM_GATE_WRAPPERS := $(addprefix rtl/,rtu_clock_gate.sv $(SRAM_GATE_TABLE) rtu_sram_256x32.sv rtu_rf_128x64.sv)
SRAM_GATE_BENCH    := $(addprefix tests/sram_gate/,sram_gate_pin.sv sram_gate_tb.sv)
SRAM_GATE_CHECK    := $(addprefix tests/sram_gate/,sram_gate_pin.sv sram_gate_bind.sv)
SRAM_GATE_TB        = $(addprefix $(SRAM_GATE_SRC)/tb/,rtu_model_pkg.sv rtu_tb.sv)

# The tables run reads and writes all four forwarding-table banks and sends
# DLIDs out of range, and the queues run uses both ports of the link array.
# In release 5.0 the tables run also sends DLIDs from 4,096 to 8,191, which
# release 4.0 dropped.
# The bound check prints one line for each lookup and egress, 16 in all.
SRAM_GATE_RUNS   := tables queues
SRAM_GATE_CHECKS := 16

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
# $(call sram_gate_lists,SOURCES,FOLDER) writes FOLDER/wrappers.f, the wrapper
# testbench on the wrappers of SOURCES/rtl, and FOLDER/design.f, the
# testbench of the whole design on SOURCES/rtl with the bound check. SOURCES
# must be an absolute path.
sram_gate_lists = mkdir -p $(2); \
    printf '%s\n' $(abspath $(RTL_MODELS)) $(addprefix $(1)/,$(SRAM_GATE_WRAPPERS)) \
        $(abspath $(SRAM_GATE_BENCH)) > $(2)/wrappers.f; \
    printf '%s\n' $(abspath $(RTL_MODELS)) $(patsubst $(SRAM_GATE_SRC)/%,$(1)/%,$(SRAM_GATE_RTL)) \
        $(abspath $(SRAM_GATE_CHECK) $(SRAM_GATE_TB)) > $(2)/design.f

# Each run sets verdict to pass, fail (the check's own verdict) or stopped (a
# crash, a compile error or a run without the check's lines). The design runs
# also give bench, when the testbench fails and the check has no miss.

# $(call sram_gate_wrappers,FOLDER)
sram_gate_wrappers = { \
    $(call simulate,$(1)/wrappers.f,sram_gate_tb,$(1)/wrappers.log,$(SRAM_GATE_WRAPPER_ARGS)); code=$$?; \
    if grep -q '^SRAM GATE FAIL' $(1)/wrappers.log; then verdict=fail; \
    elif [ $$code -eq 0 ] && grep -q '^SRAM GATE PASS' $(1)/wrappers.log; then verdict=pass; \
    else verdict=stopped; fi; }

# $(call sram_gate_design,FOLDER,RUN)
sram_gate_design = { \
    $(call simulate,$(1)/design.f,rtu_tb,$(1)/$(2).log,+test=$(2) $(BENCH_ARGS) $(SRAM_GATE_DESIGN_ARGS)); code=$$?; \
    lines=$$(grep -c '^sram gate: .* misses$$' $(1)/$(2).log); \
    missed=$$(grep -cE '^sram gate: .*, [1-9][0-9]* misses$$' $(1)/$(2).log); \
    bench=$$(grep -m1 -oE '^BENCH (PASS|FAIL)' $(1)/$(2).log | cut -c7-); \
    if [ $$lines -ne $(SRAM_GATE_CHECKS) ] || [ -z "$$bench" ]; then verdict=stopped; \
    elif [ $$missed -ne 0 ]; then verdict=fail; \
    elif [ $$code -eq 0 ] && [ $$bench = PASS ]; then verdict=pass; \
    else verdict=bench; fi; }

# -----------------------------------------------------------------------------
# The release's RTL
# -----------------------------------------------------------------------------
# The wrapper testbench and the bound check in both runs must pass
.PHONY: sram-gate
sram-gate: $(SRAM_GATE_STAMP)
	rm -rf $(SRAM_GATE_DIR)/rtl
	$(call sram_gate_lists,$(abspath $(SRAM_GATE_SRC)),$(SRAM_GATE_DIR)/rtl)
	status=0; \
	$(call sram_gate_wrappers,$(SRAM_GATE_DIR)/rtl); \
	grep '^sram gate: ' $(SRAM_GATE_DIR)/rtl/wrappers.log || tail -5 $(SRAM_GATE_DIR)/rtl/wrappers.log; \
	echo "sram gate: wrapper testbench $$verdict"; \
	[ $$verdict = pass ] || status=1; \
	for run in $(SRAM_GATE_RUNS); do \
	    $(call sram_gate_design,$(SRAM_GATE_DIR)/rtl,$$run); \
	    grep -E '^sram gate: [^ ]*u_port_0\.|^sram gate: .*, [1-9][0-9]* misses$$' $(SRAM_GATE_DIR)/rtl/$$run.log | head -6; \
	    echo "sram gate: $$run run $$verdict, $$lines of $(SRAM_GATE_CHECKS) check lines," \
	        "$$missed with misses, testbench $${bench:-without verdict}"; \
	    [ $$verdict = pass ] || { status=1; tail -3 $(SRAM_GATE_DIR)/rtl/$$run.log; }; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Mutants of the gates
# -----------------------------------------------------------------------------
# Each is the release's RTL with one patch of tests/cases. The wrapper
# testbench or the bound check must fail on its own verdict, and every run
# must reach its verdict. The testbench's own verdict is shown for reference.
# Release 5.0 keeps release 4.0's mutants of the group table and the link
# array, and has its own of the forwarding table.
ifeq ($(RELEASE),5.0)
SRAM_GATE_MUTANTS := $(addprefix tests/cases/mutant_gate_, \
                         $(addsuffix .patch,group_ce_high group_enable_low group_every_cycle links_swapped \
                                            links_test_low)) \
                     $(sort $(wildcard tests/cases/mutant_gate8k_*.patch))
else
SRAM_GATE_MUTANTS := $(sort $(wildcard tests/cases/mutant_gate_*.patch))
endif

.PHONY: sram-gate-mutants
sram-gate-mutants: $(SRAM_GATE_STAMP)
	status=0; \
	for patch in $(SRAM_GATE_MUTANTS); do \
	    name=$$(basename $$patch .patch); \
	    copy=$(CURDIR)/$(SRAM_GATE_DIR)/$$name; \
	    rm -rf $$copy; mkdir -p $$copy; cp -r $(SRAM_GATE_SRC)/rtl $$copy/; \
	    patch -s -p1 -d $$copy --no-backup-if-mismatch -F 0 < $$patch \
	        || { echo "mutant $$name: patch does not apply"; status=1; continue; }; \
	    $(call sram_gate_lists,$$copy,$$copy); \
	    caught=""; stopped=""; benches=""; \
	    $(call sram_gate_wrappers,$$copy); \
	    case $$verdict in fail) caught="$$caught wrappers";; stopped) stopped="$$stopped wrappers";; esac; \
	    for run in $(SRAM_GATE_RUNS); do \
	        $(call sram_gate_design,$$copy,$$run); \
	        case $$verdict in fail) caught="$$caught $$run";; stopped) stopped="$$stopped $$run";; esac; \
	        benches="$$benches $$run $${bench:-none}"; \
	    done; \
	    if [ -n "$$stopped" ]; then echo "mutant $$name: STOPPED in$$stopped"; status=1; \
	    elif [ -n "$$caught" ]; then echo "mutant $$name: caught by$$caught (testbench:$$benches)"; \
	    else echo "mutant $$name: SURVIVED (testbench:$$benches)"; status=1; fi; \
	done; \
	exit $$status
