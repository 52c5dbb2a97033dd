# =============================================================================
# tests.mk : scan shift and reset simulations of both levels
# =============================================================================

FLOW_HOME    ?= /opt/orfs/flow
SIM_DIR      := $(BUILD)/sim
CELL_DIR     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS  := $(sort $(wildcard $(CELL_DIR)/asap7sc7p5t_*.v))
MACRO_MODELS := $(sort $(wildcard macros/*.v))

# The RTL instantiates the clock gate cell, whose model is with the flops
RTL_MODELS     := $(wildcard $(CELL_DIR)/*_SEQ_RVT_*.v) $(MACRO_MODELS)
NETLIST_MODELS  = $(CELL_MODELS) $(SIM_DIR)/lvt_aliases.v $(MACRO_MODELS)

# Release 1.0: the placed and the routed partition, and the placed top with
# the routed one inside when there is one. Release 1.1: the final netlists
# of both ECO levels. Releases 2.0, 3.0 and 3.1: the placed and the final
# partition, and the final top.
ifeq ($(RELEASE),1.0)
PORT_NETLISTS := $(BUILD)/rtu_port/3_place.v $(wildcard $(BUILD)/rtu_port/final.v)
TOP_NETLIST   := $(BUILD)/rtu_top/3_place.v
NETLIST_DBS   := $(BUILD)/rtu_port/3_place.odb $(BUILD)/rtu_top/3_place.odb
else ifeq ($(RELEASE),1.1)
PORT_NETLISTS  = $(BUILD)/rtu_port_eco/final.v
TOP_NETLIST    = $(BUILD)/rtu_top_eco/final.v
NETLIST_DBS    = $(CHECK_PORT_DB) $(CHECK_TOP_DB) $(CHECK_SOURCES)
else
PORT_NETLISTS  = $(BUILD)/$(PLACED_PORT)/$(PLACED_STAGE).v $(BUILD)/$(CHECK_PORT)/final.v
TOP_NETLIST    = $(BUILD)/$(CHECK_TOP)/final.v
NETLIST_DBS    = $(BUILD)/$(PLACED_PORT)/$(PLACED_STAGE).odb $(CHECK_PORT_DB) $(CHECK_TOP_DB) $(CHECK_SOURCES)
endif
# SIM_PLACED=1 takes the placed netlists of the release's levels, for CI,
# which routes none
ifeq ($(SIM_PLACED),1)
PORT_NETLISTS  = $(BUILD)/$(PLACED_PORT)/$(PLACED_STAGE).v
TOP_NETLIST    = $(BUILD)/$(PLACED_TOP)/$(PLACED_STAGE).v
NETLIST_DBS    = $(BUILD)/$(PLACED_PORT)/$(PLACED_STAGE).odb $(BUILD)/$(PLACED_TOP)/$(PLACED_STAGE).odb $(CHECK_SOURCES)
endif
PORT_INSIDE    = $(lastword $(PORT_NETLISTS))

SCAN_BENCH  := tests/scan/scan_chain_check.sv
RESET_BENCH := tests/reset/reset_check_pkg.sv

$(SIM_DIR)/lvt_aliases.v: tests/sim/lvt_aliases.py
	mkdir -p $(SIM_DIR)
	python3 tests/sim/lvt_aliases.py $@ $(CELL_MODELS)

# $(call simulation,NAME,TOP,FILES) runs one simulation in build/sim, prints
# the testbench's own lines and fails as the run fails. A run that stops
# before the testbench prints shows the end of its log instead.
simulation = { printf '%s\n' $(abspath $(3)) > $(SIM_DIR)/$(1).f; \
    $(call simulate,$(SIM_DIR)/$(1).f,$(2),$(SIM_DIR)/$(1).log); result=$$?; \
    grep -E '(scan|reset|models): ' $(SIM_DIR)/$(1).log || tail -5 $(SIM_DIR)/$(1).log; \
    test $$result -eq 0; }

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------
# $(call scan_netlist,NAME,BENCH,NETLISTS) also holds the lengths and
# inversions found by the shift to those traced through the netlists
scan_netlist = { $(call simulation,$(1),$(2),$(NETLIST_MODELS) $(3) $(SCAN_BENCH) tests/scan/$(2).sv) \
    && python3 tests/scan/scan_chains.py compare $(SIM_DIR)/$(1).log $(3); }

.PHONY: scan-sim scan-sim-case
scan-sim: $(SIM_DIR)/lvt_aliases.v $(NETLIST_DBS)
	status=0; \
	$(foreach netlist,$(PORT_NETLISTS), \
	    echo "=== scan: rtu_port $(netlist)"; \
	    $(call scan_netlist,scan_port_$(basename $(notdir $(netlist))),scan_port_tb,$(netlist)) || status=1;) \
	echo "=== scan: rtu_top $(TOP_NETLIST) with $(PORT_INSIDE)"; \
	$(call scan_netlist,scan_top,scan_top_tb,$(TOP_NETLIST) $(PORT_INSIDE)) || status=1; \
	exit $$status

# A chain cut in the middle, in the partition and in the top's tick_clk
# chain, must fail the shift
scan-sim-case: $(SIM_DIR)/lvt_aliases.v $(NETLIST_DBS)
	mkdir -p $(SIM_DIR)/cases
	python3 tests/scan/scan_chains.py cut $(BUILD)/$(PLACED_PORT)/$(PLACED_STAGE).v $(SIM_DIR)/cases/rtu_port_cut.v 5
	python3 tests/scan/scan_chains.py cut $(TOP_NETLIST) $(SIM_DIR)/cases/rtu_top_cut.v 72
	! $(call simulation,scan_case_port,scan_port_tb,$(NETLIST_MODELS) \
	    $(SIM_DIR)/cases/rtu_port_cut.v $(SCAN_BENCH) tests/scan/scan_port_tb.sv)
	grep -q 'chain 5 passes no step' $(SIM_DIR)/scan_case_port.log
	! $(call simulation,scan_case_top,scan_top_tb,$(NETLIST_MODELS) \
	    $(SIM_DIR)/cases/rtu_top_cut.v $(PORT_INSIDE) $(SCAN_BENCH) tests/scan/scan_top_tb.sv)
	grep -q 'chain 72 passes no step' $(SIM_DIR)/scan_case_top.log
	@echo "scan: both cut chains are refused"

# -----------------------------------------------------------------------------
# Reset
# -----------------------------------------------------------------------------
.PHONY: reset-sim reset-sim-case
reset-sim: $(SIM_DIR)/lvt_aliases.v $(NETLIST_DBS)
	status=0; \
	echo "=== reset: rtu_port RTL"; \
	$(call simulation,reset_port_rtl,reset_port_tb,$(RTL_MODELS) $(CHECK_PORT_RTL) \
	    $(RESET_BENCH) tests/reset/reset_port_tb.sv) || status=1; \
	$(foreach netlist,$(PORT_NETLISTS), \
	    echo "=== reset: rtu_port $(netlist)"; \
	    $(call simulation,reset_port_$(basename $(notdir $(netlist))),reset_port_tb,$(NETLIST_MODELS) \
	        $(netlist) $(RESET_BENCH) tests/reset/reset_port_tb.sv) || status=1;) \
	echo "=== reset: rtu_top RTL"; \
	$(call simulation,reset_top_rtl,reset_top_tb,$(RTL_MODELS) $(CHECK_TOP_RTL) \
	    $(RESET_BENCH) tests/reset/reset_top_tb.sv) || status=1; \
	echo "=== reset: rtu_top $(TOP_NETLIST) with $(PORT_INSIDE)"; \
	$(call simulation,reset_top,reset_top_tb,$(NETLIST_MODELS) $(TOP_NETLIST) $(PORT_INSIDE) \
	    $(RESET_BENCH) tests/reset/reset_top_tb.sv) || status=1; \
	exit $$status

# The partition's hdr_ready register without its reset must fail
reset-sim-case: $(SIM_DIR)/lvt_aliases.v $(NETLIST_DBS)
	mkdir -p $(SIM_DIR)/cases
	python3 tests/reset/reset_cut.py $(BUILD)/$(PLACED_PORT)/$(PLACED_STAGE).v $(SIM_DIR)/cases/rtu_port_unreset.v hdr_ready
	! $(call simulation,reset_case_port,reset_port_tb,$(NETLIST_MODELS) \
	    $(SIM_DIR)/cases/rtu_port_unreset.v $(RESET_BENCH) tests/reset/reset_port_tb.sv)
	grep -q 'hdr_ready unknown' $(SIM_DIR)/reset_case_port.log
	@echo "reset: the unreset register is refused"

# -----------------------------------------------------------------------------
# Macro models
# -----------------------------------------------------------------------------
# The models must leave read data unknown where the macros do not define it
# (tests/models/macro_models_tb.sv); the former, holding models must fail.
MODEL_BENCH := tests/models/macro_models_tb.sv

.PHONY: model-sim model-sim-case
model-sim:
	mkdir -p $(SIM_DIR)
	$(call simulation,models,macro_models_tb,$(MACRO_MODELS) $(MODEL_BENCH))
	grep -q 'models: PASS' $(SIM_DIR)/models.log

model-sim-case:
	mkdir -p $(SIM_DIR)
	! $(call simulation,models_case,macro_models_tb,tests/cases/macro_models_holding.v $(MODEL_BENCH))
	grep -q 'expected unknown' $(SIM_DIR)/models_case.log
	@echo "models: the holding models are refused"

# -----------------------------------------------------------------------------
# Testbench runs in four states
# -----------------------------------------------------------------------------
# Every run of design.json's bench, in the four-state simulator from X, on the
# RTL, the synthesized netlists and the final netlists (the top's with the
# partition's inside), with the macro models above. A run passes when it ends
# without error and prints BENCH PASS.
BENCH_TB     = $(CHECK_TB)
BENCH_ARGS  := +period_ns=$(if $(filter 3.0 3.1 3.2 4.0 5.0,$(RELEASE)),1.0,1.111)

# $(call bench_level,NAME,FILES)
bench_level = { printf '%s\n' $(abspath $(2)) > $(SIM_DIR)/bench_$(1).f; \
    python3 tests/sim/bench_runs.py $(CHECK_DESIGN) | { status=0; \
    while read -r run args; do \
        log=$(SIM_DIR)/bench_$(1)_$$run.log; \
        if $(call simulate,$(SIM_DIR)/bench_$(1).f,rtu_tb,$$log,$$args $(BENCH_ARGS)) \
            && grep -q 'BENCH PASS' $$log; then \
            echo "bench: $(1) $$run pass"; \
        else \
            echo "bench: $(1) $$run FAIL"; tail -5 $$log; status=1; \
        fi; \
    done; exit $$status; }; }

BENCH_RTL   = $(RTL_MODELS) $(CHECK_TOP_RTL) $(filter-out %/rtu_pkg.sv,$(BENCH_TB))
BENCH_SYNTH = $(NETLIST_MODELS) $(BUILD)/$(PLACED_TOP)/synth.v $(BUILD)/$(CHECK_PORT)/synth.v $(BENCH_TB)
BENCH_FINAL = $(NETLIST_MODELS) $(BUILD)/$(CHECK_TOP)/final.v $(BUILD)/$(CHECK_PORT)/final.v $(BENCH_TB)

.PHONY: bench-sim bench-sim-early
bench-sim: $(SIM_DIR)/lvt_aliases.v $(BUILD)/$(CHECK_PORT)/synth.v $(BUILD)/$(PLACED_TOP)/synth.v \
           $(CHECK_PORT_DB) $(CHECK_TOP_DB) $(CHECK_SOURCES)
	status=0; \
	$(call bench_level,rtl,$(BENCH_RTL)) || status=1; \
	$(call bench_level,synth,$(BENCH_SYNTH)) || status=1; \
	$(call bench_level,final,$(BENCH_FINAL)) || status=1; \
	exit $$status

# The RTL and the synthesized netlists alone, for CI, which builds no final one
bench-sim-early: $(SIM_DIR)/lvt_aliases.v $(BUILD)/$(CHECK_PORT)/synth.v $(BUILD)/$(PLACED_TOP)/synth.v \
                 $(CHECK_SOURCES)
	status=0; \
	$(call bench_level,rtl,$(BENCH_RTL)) || status=1; \
	$(call bench_level,synth,$(BENCH_SYNTH)) || status=1; \
	exit $$status

# The tables run on the RTL with every macro read unknown must fail
.PHONY: bench-sim-case
bench-sim-case:
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(abspath $(filter-out $(MACRO_MODELS),$(RTL_MODELS)) tests/cases/macro_models_unknown.v \
	    $(CHECK_TOP_RTL) $(filter-out %/rtu_pkg.sv,$(BENCH_TB))) > $(SIM_DIR)/bench_case.f
	$(call simulate,$(SIM_DIR)/bench_case.f,rtu_tb,$(SIM_DIR)/bench_case.log,+test=tables $(BENCH_ARGS)) || true
	! grep -q 'BENCH PASS' $(SIM_DIR)/bench_case.log
	grep -q 'BENCH FAIL' $(SIM_DIR)/bench_case.log
	@echo "bench: the run with unknown macro reads is refused"

.PHONY: ci-sim
ci-sim: scan-sim scan-sim-case reset-sim reset-sim-case model-sim model-sim-case bench-sim-early bench-sim-case
