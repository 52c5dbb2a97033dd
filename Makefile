# =============================================================================
# Makefile : Altais-RTU builds
# =============================================================================

BUILD   := build
THREADS ?= 6

.PHONY: all
all: rtu_port-place

# -----------------------------------------------------------------------------
# Release whose layouts the own checks read
# -----------------------------------------------------------------------------
# 5.0 (the default) is release 4.0 with the 8,192-LID table, laid out anew,
# RELEASE=4.0 release 3.2 with gated SRAM clocks, laid out anew,
# RELEASE=3.2 the queue-depth fix in metal on release 3.1,
# RELEASE=3.1 release 3.0 laid out again with spare cells, RELEASE=3.0 the
# 1 GHz speed grade of release 2.0, RELEASE=2.0 the compact derivative of
# release 1.1, RELEASE=1.1 the flow-hash ECO of both levels and RELEASE=1.0
# the released levels. Releases 1.1 to 3.1 share the flow-hash RTL and
# testbench; release 3.2 adds its own patches, release 4.0 its RTL patch
# after those, and release 5.0 its RTL and testbench patches after that.
RELEASE ?= 5.0

ifeq ($(RELEASE),1.0)
CHECK_PORT       := rtu_port
CHECK_PORT_STAGE := 7_eco
CHECK_TOP        := rtu_top
CHECK_TOP_STAGE  := 7_eco
PLACED_PORT      := rtu_port
PLACED_TOP       := rtu_top
CHECK_PORT_RTL    = $(PORT_RTL)
CHECK_TOP_RTL     = $(TOP_RTL)
CHECK_TB         := rtl/rtu_pkg.sv tb/rtu_model_pkg.sv tb/rtu_tb.sv
CHECK_DESIGN     := design.json
CHECK_SOURCES    :=
else
ifeq ($(RELEASE),1.1)
CHECK_PORT       := rtu_port_eco
CHECK_PORT_STAGE := 8_flow_hash
CHECK_TOP        := rtu_top_eco
CHECK_TOP_STAGE  := 8_flow_hash
PLACED_PORT      := rtu_port
PLACED_TOP       := rtu_top
else ifeq ($(RELEASE),2.0)
CHECK_PORT       := rtu_port_compact
CHECK_PORT_STAGE := 7_eco
CHECK_TOP        := rtu_top_compact
CHECK_TOP_STAGE  := 7_eco
PLACED_PORT      := rtu_port_compact
PLACED_TOP       := rtu_top_compact
else ifeq ($(RELEASE),3.0)
CHECK_PORT       := rtu_port_1ghz
CHECK_PORT_STAGE := 7_eco
CHECK_TOP        := rtu_top_1ghz
CHECK_TOP_STAGE  := 7_eco
PLACED_PORT      := rtu_port_1ghz
PLACED_TOP       := rtu_top_1ghz
else ifeq ($(RELEASE),3.1)
CHECK_PORT       := rtu_port_spare
CHECK_PORT_STAGE := 7_eco
CHECK_TOP        := rtu_top_spare
CHECK_TOP_STAGE  := 7_eco
PLACED_PORT      := rtu_port_spare
PLACED_TOP       := rtu_top_spare
else ifeq ($(RELEASE),3.2)
CHECK_PORT       := rtu_port_metal
CHECK_PORT_STAGE := 8_depth
CHECK_TOP        := rtu_top_metal
CHECK_TOP_STAGE  := 8_depth
PLACED_PORT      := rtu_port_spare
PLACED_TOP       := rtu_top_spare
else ifeq ($(RELEASE),4.0)
CHECK_PORT       := rtu_port_lowpower
CHECK_PORT_STAGE := 7_eco
CHECK_TOP        := rtu_top_lowpower
CHECK_TOP_STAGE  := 7_eco
PLACED_PORT      := rtu_port_lowpower
PLACED_TOP       := rtu_top_lowpower
else
CHECK_PORT       := rtu_port_8k
CHECK_PORT_STAGE := 7_eco
CHECK_TOP        := rtu_top_8k
CHECK_TOP_STAGE  := 7_eco
PLACED_PORT      := rtu_port_8k
PLACED_TOP       := rtu_top_8k
endif

# The placed database that the own checks read: the spare levels' is the one
# with the spare cells in, which release 3.2 keeps
PLACED_STAGE := $(if $(filter 3.1 3.2 4.0 5.0,$(RELEASE)),3_spares,3_place)
ifeq ($(RELEASE),5.0)
CHECK_PORT_RTL    = $(LID8K_PORT_RTL)
CHECK_TOP_RTL     = $(LID8K_TOP_RTL)
CHECK_TB          = $(addprefix $(LID8K_SRC)/,rtl/rtu_pkg.sv tb/rtu_model_pkg.sv tb/rtu_tb.sv)
else ifeq ($(RELEASE),4.0)
CHECK_PORT_RTL    = $(LOWPOWER_PORT_RTL)
CHECK_TOP_RTL     = $(LOWPOWER_TOP_RTL)
CHECK_TB          = $(addprefix $(LOWPOWER_SRC)/,rtl/rtu_pkg.sv tb/rtu_model_pkg.sv tb/rtu_tb.sv)
else ifeq ($(RELEASE),3.2)
CHECK_PORT_RTL    = $(METAL_PORT_RTL)
CHECK_TOP_RTL     = $(METAL_TOP_RTL)
CHECK_TB          = $(addprefix $(METAL_SRC)/,rtl/rtu_pkg.sv tb/rtu_model_pkg.sv tb/rtu_tb.sv)
else
CHECK_PORT_RTL    = $(ECO_PORT_RTL)
CHECK_TOP_RTL     = $(ECO_TOP_RTL)
CHECK_TB          = $(addprefix $(ECO_SRC)/,rtl/rtu_pkg.sv tb/rtu_model_pkg.sv tb/rtu_tb.sv)
endif
ifeq ($(RELEASE),3.0)
CHECK_DESIGN      = $(ECO_DIR)/design_1ghz.json
CHECK_SOURCES     = $(ECO_STAMP) $(ECO_DESIGNS) $(SPEED_DESIGNS)
else ifeq ($(RELEASE),3.1)
CHECK_DESIGN      = $(ECO_DIR)/design_spare.json
CHECK_SOURCES     = $(ECO_STAMP) $(ECO_DESIGNS) $(SPARE_DESIGNS)
else ifeq ($(RELEASE),3.2)
CHECK_DESIGN      = $(METAL_DIR)/design_metal.json
CHECK_SOURCES     = $(METAL_STAMP) $(METAL_DESIGNS) $(ECO_STAMP) $(SPARE_DESIGNS)
else ifeq ($(RELEASE),4.0)
CHECK_DESIGN      = $(LOWPOWER_DIR)/design_lowpower.json
CHECK_SOURCES     = $(LOWPOWER_STAMP) $(LOWPOWER_DESIGNS) $(ECO_STAMP)
else ifeq ($(RELEASE),5.0)
CHECK_DESIGN      = $(LID8K_DIR)/design_8k.json
CHECK_SOURCES     = $(LID8K_STAMP) $(LID8K_DESIGNS) $(ECO_STAMP)
else
CHECK_DESIGN      = $(ECO_DIR)/design.json
CHECK_SOURCES     = $(ECO_STAMP) $(ECO_DESIGNS)
endif
endif
CHECK_TOP_ENV = PORT_VIEWS=$(REAL_BUILD)/$(CHECK_PORT)/routed_views
CHECK_PORT_DB = $(BUILD)/$(CHECK_PORT)/$(CHECK_PORT_STAGE).odb
CHECK_TOP_DB  = $(BUILD)/$(CHECK_TOP)/$(CHECK_TOP_STAGE).odb

include tools/tools.mk
include flow/flow.mk
include flow/backend.mk
include flow/top.mk
include tests/tests.mk
include flow/eco.mk
include flow/compact.mk
include flow/1ghz.mk
include flow/spare.mk
include flow/metal.mk
include flow/lowpower.mk
include flow/8k.mk
include tests/flow_hash.mk
include tests/mutants.mk
include tests/queue_depth.mk
include tests/sram_gate.mk
include tests/lid8k.mk

# -----------------------------------------------------------------------------
# Threshold voltage report
# -----------------------------------------------------------------------------
.PHONY: vt-report vt-report-case
vt-report: $(BUILD)/$(PLACED_PORT)/$(PLACED_STAGE).odb $(BUILD)/$(PLACED_TOP)/$(PLACED_STAGE).odb
	python3 scripts/vt_report.py $(BUILD)/$(PLACED_PORT)/$(PLACED_STAGE).v $(BUILD)/$(PLACED_TOP)/$(PLACED_STAGE).v

# The final netlists, ECOs included
.PHONY: vt-report-final
vt-report-final: $(CHECK_PORT_DB) $(CHECK_TOP_DB)
	python3 scripts/vt_report.py $(BUILD)/$(CHECK_PORT)/final.v $(BUILD)/$(CHECK_TOP)/final.v

# The SLVT case must be rejected
vt-report-case:
	! python3 scripts/vt_report.py tests/cases/vt_report_slvt.v

# -----------------------------------------------------------------------------
# Floorplan and scan targets of the placed levels
# -----------------------------------------------------------------------------
# $(call floorplan_check,LEVEL,ENV,LOG[,FOLDER]) leaves the check's exit code
# in status
floorplan_check = mkdir -p $(BUILD)/$(or $(4),$(1))/logs && \
    $(call layout_session_in,$(1),$(or $(4),$(1)),$(2)) \
    $(CURDIR)/scripts/floorplan_check.tcl > logs/$(3).log 2>&1; status=$$?; \
    grep -E '^(PASS|FAIL) ' logs/$(3).log || tail -5 logs/$(3).log

.PHONY: floorplan-check floorplan-check-port floorplan-check-top floorplan-check-case ci-floorplan-check
floorplan-check: floorplan-check-port floorplan-check-top

ci-floorplan-check: floorplan-check-placed floorplan-check-case

# The placed levels, and the final databases of releases 1.1 and 2.0 as
# well, whose fill is not counted
ifeq ($(RELEASE),1.0)
floorplan-check-port: floorplan-check-placed-port
floorplan-check-top: floorplan-check-placed-top
else ifeq ($(RELEASE),1.1)
floorplan-check-port: floorplan-check-placed-port $(CHECK_PORT_DB) $(BUILD)/$(CHECK_PORT)/synth.v
	$(call floorplan_check,rtu_port,CHECK_STAGE=$(CHECK_PORT_STAGE),floorplan_check,rtu_port_eco); exit $$status

floorplan-check-top: floorplan-check-placed-top $(CHECK_TOP_DB)
	$(call floorplan_check,rtu_top,$(ECO_TOP_ENV) CHECK_STAGE=$(CHECK_TOP_STAGE),floorplan_check,rtu_top_eco); exit $$status
else
floorplan-check-port: floorplan-check-placed-port $(CHECK_PORT_DB)
	$(call floorplan_check,$(CHECK_PORT),CHECK_STAGE=$(CHECK_PORT_STAGE) \
	    CHECK_REPORT=$(REAL_BUILD)/$(CHECK_PORT)/reports/floorplan_check_final.txt,floorplan_check_final); \
	    exit $$status

floorplan-check-top: floorplan-check-placed-top $(CHECK_TOP_DB)
	$(call floorplan_check,$(CHECK_TOP),$(CHECK_TOP_ENV) CHECK_STAGE=$(CHECK_TOP_STAGE) \
	    CHECK_REPORT=$(REAL_BUILD)/$(CHECK_TOP)/reports/floorplan_check_final.txt,floorplan_check_final); \
	    exit $$status
endif

.PHONY: floorplan-check-placed floorplan-check-placed-port floorplan-check-placed-top
floorplan-check-placed: floorplan-check-placed-port floorplan-check-placed-top

floorplan-check-placed-port: $(BUILD)/$(PLACED_PORT)/$(PLACED_STAGE).odb
	$(call floorplan_check,$(PLACED_PORT),CHECK_STAGE=$(PLACED_STAGE),floorplan_check); exit $$status

floorplan-check-placed-top: $(BUILD)/$(PLACED_TOP)/$(PLACED_STAGE).odb
	$(call floorplan_check,$(PLACED_TOP),CHECK_STAGE=$(PLACED_STAGE),floorplan_check); exit $$status

# Partition settings that route on M7 must be refused, and from release 2.0
# a partition whose die and one bank channel are out of the outline's
# targets (the compact outline, or release 5.0's)
OUTLINE_CASE := $(if $(filter 5.0,$(RELEASE)),tests/cases/floorplan_8k_outline.tcl,tests/cases/floorplan_compact_outline.tcl)
floorplan-check-case: $(BUILD)/$(PLACED_PORT)/$(PLACED_STAGE).odb $(if $(filter 3.2,$(RELEASE)),$(CHECK_PORT_DB))
	$(call floorplan_check,$(PLACED_PORT),CHECK_STAGE=$(PLACED_STAGE) \
	    CHECK_SETTINGS=$(CURDIR)/tests/cases/floorplan_port_layers.tcl \
	    CHECK_REPORT=$(REAL_BUILD)/$(PLACED_PORT)/reports/floorplan_check_case.txt,floorplan_check_case); \
	    test $$status -ne 0 && echo "floorplan check: the bad case is refused"
ifneq ($(filter 1.0 1.1,$(RELEASE)),$(RELEASE))
	$(call floorplan_check,$(PLACED_PORT),CHECK_STAGE=$(PLACED_STAGE) \
	    CHECK_SETTINGS=$(CURDIR)/$(OUTLINE_CASE) \
	    CHECK_REPORT=$(REAL_BUILD)/$(PLACED_PORT)/reports/floorplan_check_outline.txt,floorplan_check_outline); \
	    test $$status -ne 0 && grep -q '^FAIL outline' logs/floorplan_check_outline.log \
	    && grep -q '^FAIL keep-outs' logs/floorplan_check_outline.log \
	    && echo "floorplan check: the oversized partition is refused"
endif
ifneq ($(filter 3.1 3.2 4.0 5.0,$(RELEASE)),)
	$(call floorplan_check,$(PLACED_PORT),CHECK_STAGE=$(PLACED_STAGE) \
	    CHECK_SETTINGS=$(CURDIR)/tests/cases/floorplan_spare_missing.tcl \
	    CHECK_REPORT=$(REAL_BUILD)/$(PLACED_PORT)/reports/floorplan_check_spares.txt,floorplan_check_spares); \
	    test $$status -ne 0 && grep -q '^FAIL spares' logs/floorplan_check_spares.log \
	    && echo "floorplan check: the partition with missing and miswired spares is refused"
endif
ifeq ($(RELEASE),3.2)
	$(call floorplan_check,$(CHECK_PORT),CHECK_STAGE=$(CHECK_PORT_STAGE) \
	    CHECK_SETTINGS=$(CURDIR)/tests/cases/floorplan_metal_spares.tcl \
	    CHECK_REPORT=$(REAL_BUILD)/$(CHECK_PORT)/reports/floorplan_check_metal.txt,floorplan_check_metal); \
	    test $$status -ne 0 && grep -q '^FAIL spares' logs/floorplan_check_metal.log \
	    && grep -q 'spare_i025_xor_r is not dont_touch' logs/floorplan_check_metal.log \
	    && grep -q 'spare_i025_nand_r/A is off its tie net' logs/floorplan_check_metal.log \
	    && echo "floorplan check: the fixed partition with a loose used spare and a miswired unused one is refused"
endif

.PHONY: ci-vt-report
ci-vt-report: vt-report vt-report-case

# -----------------------------------------------------------------------------
# Flat timing of the top with its partitions
# -----------------------------------------------------------------------------
# One session a mode and corner on both levels' routed netlists and
# extractions; clock-report takes the clock figures of the functional runs
FLAT_RUNS    := func_SS func_FF shift_SS shift_FF
FLAT_REPORTS := $(foreach run,$(FLAT_RUNS),$(BUILD)/$(CHECK_TOP)/reports/flat_$(run).txt)
FLAT_SDC     := $(if $(filter 3.0 3.1 3.2 4.0 5.0,$(RELEASE)),constraints/rtu_top_1ghz_func.sdc,constraints/rtu_top_func.sdc)
FLAT_LEVELS   = TOP_DIR=$(REAL_BUILD)/$(CHECK_TOP) TOP_SPEF=$(CHECK_TOP_STAGE).spef \
                PORT_DIR=$(REAL_BUILD)/$(CHECK_PORT) PORT_SPEF=$(CHECK_PORT_STAGE).spef \
                FUNC_SDC=$(CURDIR)/$(FLAT_SDC)

$(BUILD)/$(CHECK_TOP)/reports/flat_%.txt: $(CHECK_TOP_DB) $(CHECK_PORT_DB) \
                                     scripts/flat_timing.tcl $(FLAT_SDC) \
                                     constraints/rtu_top_shift.sdc
	mkdir -p $(BUILD)/$(CHECK_TOP)/logs
	$(call layout_session,$(CHECK_TOP),$(FLAT_LEVELS) MODE=$(word 1,$(subst _, ,$*)) \
	    CORNER=$(word 2,$(subst _, ,$*))) \
	    $(CURDIR)/scripts/flat_timing.tcl > logs/flat_$*.log 2>&1 || (tail -20 logs/flat_$*.log; exit 1)

.PHONY: flat-timing clock-report
flat-timing: $(FLAT_REPORTS)
	@grep -h ' flat ' $^; ! grep -q '^FAIL flat' $^

clock-report: $(BUILD)/$(CHECK_TOP)/reports/flat_func_SS.txt $(BUILD)/$(CHECK_TOP)/reports/flat_func_FF.txt
	@grep -h ' clock ' $^; ! grep -q '^FAIL clock' $^

# -----------------------------------------------------------------------------
# Layout pictures of both routed levels (doc/images, committed)
# -----------------------------------------------------------------------------
# Outline, partitions, macros, logic cells and the power mesh in their own
# colours: the partition's M5 straps, the top's M9 straps as outlines
PICTURE_LEFS = $(addprefix $(REAL_BUILD)/platform/lef/,fakeram_256x64.lef fakeram_256x128.lef \
                                                      fakeram7_256x32.lef fakeregfile_128x64.lef)

# Releases 1.0 and 1.1 share one pair of pictures, releases 2.0, 3.0 and 3.1
# have their own
ifneq ($(filter 1.0 1.1,$(RELEASE)),)
PICTURE_PORT := doc/images/rtu_port.png
PICTURE_TOP  := doc/images/rtu_top.png
else
PICTURE_PORT := doc/images/$(CHECK_PORT).png
PICTURE_TOP  := doc/images/$(CHECK_TOP).png
endif

# The spare levels mark their islands, and release 3.2 the spares and wires
# of its fix, which a second picture of the partition shows close up
PICTURE_PORT_ISLANDS = $(if $(filter 3.1 4.0 5.0,$(RELEASE)),-rd islands=$(REAL_BUILD)/$(CHECK_PORT)/reports/5_1_spare_tracks.txt -rd island_um=3)
PICTURE_TOP_ISLANDS  = $(if $(filter 3.1 4.0 5.0,$(RELEASE)),-rd islands=$(REAL_BUILD)/$(CHECK_TOP)/reports/5_1_spare_tracks.txt -rd island_um=5)
ifeq ($(RELEASE),3.2)
PICTURE_FIX          = -rd used=$(REAL_BUILD)/rtu_port_metal/reports/8_depth_spares.txt \
                       -rd fix_def=$(REAL_BUILD)/rtu_port_metal/final.def \
                       -rd fix_nets=$(REAL_BUILD)/rtu_port_metal/reports/8_depth_nets.txt
PICTURE_PORT_ISLANDS = -rd islands=$(REAL_BUILD)/rtu_port_metal/reports/8_depth_spare_tracks.txt -rd island_um=3 \
                       $(PICTURE_FIX) -rd used_um=1.5 -rd wire_um=0.4
PICTURE_TOP_ISLANDS  = -rd islands=$(REAL_BUILD)/rtu_top_spare/reports/5_1_spare_tracks.txt -rd island_um=5
endif

# Releases 4.0 and 5.0 mark their SRAM clock gates, the only LVT ICGx4 cells,
# and release 5.0 draws the top's clock trunk
PICTURE_PORT_GATES = $(if $(filter 4.0 5.0,$(RELEASE)),-rd mark=ICGx4_ASAP7_75t_L -rd mark_um=2.5)
PICTURE_TOP_GATES  = $(if $(filter 4.0 5.0,$(RELEASE)),-rd mark=ICGx4_ASAP7_75t_L -rd mark_um=3)
TRUNK_NETS         = $(BUILD)/$(CHECK_TOP)/reports/trunk_nets.txt
ifeq ($(RELEASE),5.0)
PICTURE_TOP_GATES += -rd fix_def=$(REAL_BUILD)/$(CHECK_TOP)/final.def -rd fix_nets=$(REAL_BUILD)/$(CHECK_TOP)/reports/trunk_nets.txt \
                     -rd wire_um=1.2
endif

$(PICTURE_PORT): $(BUILD)/$(CHECK_PORT)/final.gds scripts/layout_picture.py
	klayout -b -rd gds=$< -rd png=$@ -rd width=600 -rd mesh=50 -rd strap=0.1 $(PICTURE_PORT_ISLANDS) $(PICTURE_PORT_GATES) \
	    -rd lefs="$(PICTURE_LEFS)" -r scripts/layout_picture.py

$(PICTURE_TOP): $(BUILD)/$(CHECK_TOP)/final.gds scripts/layout_picture.py
	grep -oE '^    - (core_clk|clock_(root|edge|spine|west|east|column)[a-z0-9_]*_net) ' $(BUILD)/$(CHECK_TOP)/final.def \
	    | awk '{print $$2}' > $(TRUNK_NETS)
	klayout -b -rd gds=$< -rd png=$@ -rd width=900 -rd mesh=90 -rd strap=1 -rd hollow=1 $(PICTURE_TOP_ISLANDS) $(PICTURE_TOP_GATES) \
	    -rd lefs="$(PICTURE_LEFS)" -r scripts/layout_picture.py

# The fix of release 3.2 close up: island 25 and the count registers
doc/images/rtu_port_metal_fix.png: $(BUILD)/rtu_port_metal/final.gds scripts/layout_picture.py
	klayout -b -rd gds=$< -rd png=$@ -rd width=700 -rd mesh=50 -rd strap=0.1 $(PICTURE_FIX) \
	    -rd used_um=0.4 -rd wire_um=0.07 -rd zoom=49,60,66,74 \
	    -rd lefs="$(PICTURE_LEFS)" -r scripts/layout_picture.py

.PHONY: images
images: $(PICTURE_PORT) $(PICTURE_TOP) $(if $(filter 3.2,$(RELEASE)),doc/images/rtu_port_metal_fix.png)

# -----------------------------------------------------------------------------
# Hand-off views of both levels (build/handoff, not committed)
# -----------------------------------------------------------------------------
# From the routed layouts, their views and each level's last whole sign-off
# run; fails when a view is missing or empty. Release 1.1 hands off the ECO
# partition and the top's GDS and views with it inside.
ifeq ($(RELEASE),1.0)
HANDOFF_INPUTS := $(BUILD)/rtu_port/final.gds $(ROUTED_VIEWS) $(BUILD)/rtu_top/final.gds $(TOP_VIEWS)
else ifeq ($(RELEASE),1.1)
HANDOFF_INPUTS  = $(ECO_PORT)/final.gds $(ECO_PORT_VIEWS) $(ECO_TOP)/final.gds $(ECO_TOP_VIEWS)
else ifeq ($(RELEASE),2.0)
HANDOFF_INPUTS  = $(COMPACT_PORT)/final.gds $(COMPACT_PORT_VIEWS) $(COMPACT_TOP)/final.gds $(COMPACT_TOP_VIEWS)
else ifeq ($(RELEASE),3.0)
HANDOFF_INPUTS  = $(SPEED_PORT)/final.gds $(SPEED_PORT_VIEWS) $(SPEED_TOP)/final.gds $(SPEED_TOP_VIEWS)
else ifeq ($(RELEASE),3.1)
HANDOFF_INPUTS  = $(SPARE_PORT)/final.gds $(SPARE_PORT_VIEWS) $(SPARE_TOP)/final.gds $(SPARE_TOP_VIEWS)
else ifeq ($(RELEASE),3.2)
HANDOFF_INPUTS  = $(METAL_PORT)/final.gds $(METAL_PORT_VIEWS) $(METAL_TOP)/final.gds $(METAL_TOP_VIEWS) \
                  doc/metal_masks.txt
else ifeq ($(RELEASE),4.0)
HANDOFF_INPUTS  = $(LOWPOWER_PORT)/final.gds $(LOWPOWER_PORT_VIEWS) $(LOWPOWER_TOP)/final.gds \
                  $(LOWPOWER_TOP_VIEWS)
else
HANDOFF_INPUTS  = $(LID8K_PORT)/final.gds $(LID8K_PORT_VIEWS) $(LID8K_TOP)/final.gds \
                  $(LID8K_TOP_VIEWS)
endif

.PHONY: handoff
handoff: $(HANDOFF_INPUTS)
	status=0; \
	bash scripts/handoff.sh rtu_port $(CHECK_PORT) || status=1; \
	bash scripts/handoff.sh rtu_top $(CHECK_TOP) || status=1; \
	exit $$status

# A level with no layout must be refused
.PHONY: handoff-case
handoff-case:
	mkdir -p $(BUILD)
	! bash scripts/handoff.sh rtu_case > $(BUILD)/handoff_case.log 2>&1
	grep -q 'rtu_case: FAIL, .* views missing or stale' $(BUILD)/handoff_case.log
	rm -rf $(BUILD)/handoff/rtu_case
	@echo "handoff: the level without a layout is refused"

# -----------------------------------------------------------------------------
# Continuous integration: every landing
# -----------------------------------------------------------------------------
.PHONY: ci
ci:
	bash scripts/ci.sh

# -----------------------------------------------------------------------------
# Sign-off: every level to GDS, the sign-off command and the own checks
# -----------------------------------------------------------------------------
.PHONY: signoff signoff-4.0 signoff-3.2 signoff-3.1 signoff-3.0 signoff-2.0 signoff-1.1 signoff-1.0 restamp
RECORD ?= 0
signoff:
	RECORD=$(RECORD) RELEASE=5.0 bash scripts/signoff_all.sh

# The earlier releases alone, from the same checkout
signoff-4.0:
	RECORD=$(RECORD) RELEASE=4.0 bash scripts/signoff_all.sh

signoff-3.2:
	RECORD=$(RECORD) RELEASE=3.2 bash scripts/signoff_all.sh

signoff-3.1:
	RECORD=$(RECORD) RELEASE=3.1 bash scripts/signoff_all.sh

signoff-3.0:
	RECORD=$(RECORD) RELEASE=3.0 bash scripts/signoff_all.sh

signoff-2.0:
	RECORD=$(RECORD) RELEASE=2.0 bash scripts/signoff_all.sh

signoff-1.1:
	RECORD=$(RECORD) RELEASE=1.1 bash scripts/signoff_all.sh

signoff-1.0:
	RECORD=$(RECORD) RELEASE=1.0 bash scripts/signoff_all.sh

# Date tracked files by their content, so that a fresh checkout keeps the
# build stages whose inputs are unchanged
restamp:
	bash scripts/restamp.sh
