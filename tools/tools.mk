# =============================================================================
# tools.mk : synthesis, layout and equivalence commands
# =============================================================================

SYNTHESIS_TOOL   := gatesyn
LAYOUT_TOOL      := laypnr
EQUIVALENCE_TOOL := eqcheck
SIMULATION_TOOL  := poppy

# Both tools refuse some paths through the build symlink
REAL_BUILD = $(realpath $(BUILD))

# -----------------------------------------------------------------------------
# Synthesis: $(call synthesize,TOP,SDC,FILES)
# -----------------------------------------------------------------------------
define synthesize
	$(call synthesize_in,$(1),$(1),$(2),$(3))
endef

# The same into another build folder: $(call synthesize_in,TOP,FOLDER,SDC,FILES)
define synthesize_in
	rm -rf $(BUILD)/$(2)/synth
	mkdir -p $(BUILD)/$(2)/synth $(BUILD)/$(2)/logs
	PLATFORM_DIR=$(REAL_BUILD)/platform $(SYNTHESIS_TOOL) tools/synth.tcl \
	    $(1) $(REAL_BUILD)/$(2)/synth $(abspath $(3)) $(THREADS) $(abspath $(4)) \
	    > $(BUILD)/$(2)/logs/synth.log 2>&1 || (tail -20 $(BUILD)/$(2)/logs/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]' $(BUILD)/$(2)/logs/synth.log || true
	cp $(BUILD)/$(2)/synth/synth.v $(BUILD)/$(2)/synth.v
endef

# -----------------------------------------------------------------------------
# Layout stage: $(call layout,BLOCK,STAGE[,ENV])
# -----------------------------------------------------------------------------
# A level's scripts source the router's own settings from LAYOUT_HOOKS
LAYOUT_HOOKS := $(CURDIR)/tools/hooks

# A level lays out its block: a compact, 1 GHz, spare, metal-fix, low-power
# or 8k level (rtu_port_compact, rtu_port_1ghz, rtu_port_spare,
# rtu_port_metal, rtu_port_lowpower, rtu_port_8k) lays out the same design
# (rtu_port) with the settings of its own folder
block_of = $(patsubst %_8k,%,$(patsubst %_lowpower,%,$(patsubst %_metal,%,$(patsubst %_spare,%,$(patsubst %_1ghz,%,$(patsubst %_compact,%,$(1)))))))

define layout
	mkdir -p $(BUILD)/$(1)/logs
	cd $(BUILD)/$(1) && $(3) BLOCK=$(call block_of,$(1)) LEVEL=$(1) BUILD_DIR=$(REAL_BUILD)/$(1) THREADS=$(THREADS) \
	    PLATFORM_DIR=$(REAL_BUILD)/platform LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	    $(LAYOUT_TOOL) -exit $(CURDIR)/flow/lib/$(2).tcl > logs/$(2).log 2>&1 \
	    || (tail -30 logs/$(2).log; exit 1)
endef

# A level's own script in another build folder:
# $(call layout_script,BLOCK,FOLDER,SCRIPT,LOG[,ENV])
define layout_script
	mkdir -p $(BUILD)/$(2)/logs
	cd $(BUILD)/$(2) && $(5) BLOCK=$(1) BUILD_DIR=$(REAL_BUILD)/$(2) THREADS=$(THREADS) \
	    PLATFORM_DIR=$(REAL_BUILD)/platform LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	    $(LAYOUT_TOOL) -exit $(CURDIR)/$(3) > logs/$(4).log 2>&1 \
	    || (tail -30 logs/$(4).log; exit 1)
endef

# Command of a layout session in build/BLOCK, for a script that reports
# itself: $(call layout_session,BLOCK,ENV) SCRIPT
layout_session = cd $(BUILD)/$(1) && $(2) BLOCK=$(call block_of,$(1)) LEVEL=$(1) BUILD_DIR=$(REAL_BUILD)/$(1) THREADS=$(THREADS) \
    PLATFORM_DIR=$(REAL_BUILD)/platform $(LAYOUT_TOOL) -exit

# The same for a level's database in another build folder:
# $(call layout_session_in,BLOCK,FOLDER,ENV) SCRIPT
layout_session_in = cd $(BUILD)/$(2) && $(3) BLOCK=$(call block_of,$(1)) LEVEL=$(1) BUILD_DIR=$(REAL_BUILD)/$(2) THREADS=$(THREADS) \
    PLATFORM_DIR=$(REAL_BUILD)/platform $(LAYOUT_TOOL) -exit

# A name in the constraints that matches nothing only warns in the timer
define unmatched_constraints
	! grep -E 'STA-036[3-7]|STA-0471|SDC-002' $(1)
endef

# -----------------------------------------------------------------------------
# Equivalence: $(call equivalence,LEVEL,NETLIST,CLOCKS,FILES), in build/LEVEL
# on the level's block
# -----------------------------------------------------------------------------
# The scan outputs are tied low in the RTL and carry the chains in the
# netlist, so both sides lose them; scan_en is held low.
define equivalence
	rm -rf $(BUILD)/$(1)/equivalence
	mkdir -p $(BUILD)/$(1)/equivalence/in
	PLATFORM_DIR=$(REAL_BUILD)/platform $(SYNTHESIS_TOOL) ref --top $(call block_of,$(1)) \
	    $(foreach lib,$(shell PLATFORM_DIR=$(REAL_BUILD)/platform tclsh flow/lib/library_list.tcl),--lib $(lib)) \
	    --remove-port scan_out --findings $(REAL_BUILD)/$(1)/equivalence/ref.found \
	    -o $(REAL_BUILD)/$(1)/equivalence/in/ref.v $(abspath $(4)) \
	    > $(BUILD)/$(1)/logs/reference.log 2>&1 || (tail -20 $(BUILD)/$(1)/logs/reference.log; exit 1)
	python3 tools/drop_ports.py scan_out < $(2) > $(BUILD)/$(1)/equivalence/in/net.v
	cp -r $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/equivalence/in/stages
	PLATFORM_DIR=$(REAL_BUILD)/platform tclsh tools/equivalence_job.tcl $(call block_of,$(1)) "$(3)" \
	    > $(BUILD)/$(1)/equivalence/job.yaml
	cd $(REAL_BUILD)/$(1)/equivalence && $(EQUIVALENCE_TOOL) --config job.yaml
endef

# -----------------------------------------------------------------------------
# Simulation: $(call simulate,FILE_LIST,TOP,LOG[,PLUSARGS])
# -----------------------------------------------------------------------------
# Four-state from X, cells without their specify blocks, on four threads.
# PLUSARGS go to the testbench. The status is the run's, non-zero on $error.
simulate = $(SIMULATION_TOOL) sim -f $(1) --top $(2) --seed 1 -nospecify --threads 4 \
    --timescale 1ns/1ps $(4) > $(3) 2>&1
