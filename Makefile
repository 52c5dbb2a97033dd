# =============================================================================
# Makefile : Altais-RTU builds
# =============================================================================

BUILD   := build
THREADS ?= 6

.PHONY: all
all: rtu_port-place

include tools/tools.mk
include flow/flow.mk
include flow/backend.mk
include flow/top.mk
include tests/tests.mk
include flow/eco.mk
include tests/flow_hash.mk

# -----------------------------------------------------------------------------
# Threshold voltage report
# -----------------------------------------------------------------------------
.PHONY: vt-report vt-report-case
vt-report: $(BUILD)/rtu_port/3_place.v $(BUILD)/rtu_top/3_place.v
	python3 scripts/vt_report.py $^

# The final netlists, ECOs included
.PHONY: vt-report-final
vt-report-final: $(BUILD)/rtu_port/7_eco.odb $(BUILD)/rtu_top/7_eco.odb
	python3 scripts/vt_report.py $(BUILD)/rtu_port/final.v $(BUILD)/rtu_top/final.v

# The SLVT case must be rejected
vt-report-case:
	! python3 scripts/vt_report.py tests/cases/vt_report_slvt.v

# -----------------------------------------------------------------------------
# Floorplan and scan targets of the placed levels
# -----------------------------------------------------------------------------
# $(call floorplan_check,LEVEL,ENV,LOG) leaves the check's exit code in status
floorplan_check = mkdir -p $(BUILD)/$(1)/logs && $(call layout_session,$(1),$(2)) \
    $(CURDIR)/scripts/floorplan_check.tcl > logs/$(3).log 2>&1; status=$$?; \
    grep -E '^(PASS|FAIL) ' logs/$(3).log || tail -5 logs/$(3).log

.PHONY: floorplan-check floorplan-check-port floorplan-check-top floorplan-check-case ci-floorplan-check
floorplan-check: floorplan-check-port floorplan-check-top

ci-floorplan-check: floorplan-check floorplan-check-case

floorplan-check-port: $(BUILD)/rtu_port/3_place.odb
	$(call floorplan_check,rtu_port,,floorplan_check); exit $$status

floorplan-check-top: $(BUILD)/rtu_top/3_place.odb
	$(call floorplan_check,rtu_top,,floorplan_check); exit $$status

# Partition settings that route on M7 must be refused
floorplan-check-case: $(BUILD)/rtu_port/3_place.odb
	$(call floorplan_check,rtu_port,CHECK_SETTINGS=$(CURDIR)/tests/cases/floorplan_port_layers.tcl \
	    CHECK_REPORT=$(REAL_BUILD)/rtu_port/reports/floorplan_check_case.txt,floorplan_check_case); \
	    test $$status -ne 0 && echo "floorplan check: the bad case is refused"

.PHONY: ci-vt-report
ci-vt-report: vt-report vt-report-case

# -----------------------------------------------------------------------------
# Flat timing of the top with its partitions
# -----------------------------------------------------------------------------
# One session a mode and corner on both levels' routed netlists and
# extractions; clock-report takes the clock figures of the functional runs
FLAT_RUNS    := func_SS func_FF shift_SS shift_FF
FLAT_REPORTS := $(foreach run,$(FLAT_RUNS),$(BUILD)/rtu_top/reports/flat_$(run).txt)

$(BUILD)/rtu_top/reports/flat_%.txt: $(BUILD)/rtu_top/7_eco.odb $(BUILD)/rtu_port/7_eco.odb \
                                     scripts/flat_timing.tcl constraints/rtu_top_func.sdc \
                                     constraints/rtu_top_shift.sdc
	$(call layout_session,rtu_top,MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*))) \
	    $(CURDIR)/scripts/flat_timing.tcl > logs/flat_$*.log 2>&1 || (tail -20 logs/flat_$*.log; exit 1)

.PHONY: flat-timing clock-report
flat-timing: $(FLAT_REPORTS)
	@grep -h ' flat ' $^; ! grep -q '^FAIL flat' $^

clock-report: $(BUILD)/rtu_top/reports/flat_func_SS.txt $(BUILD)/rtu_top/reports/flat_func_FF.txt
	@grep -h ' clock ' $^; ! grep -q '^FAIL clock' $^

# -----------------------------------------------------------------------------
# Layout pictures of both routed levels (doc/images, committed)
# -----------------------------------------------------------------------------
# Outline, partitions, macros, logic cells and the power mesh in their own
# colours: the partition's M5 straps, the top's M9 straps as outlines
PICTURE_LEFS = $(addprefix $(REAL_BUILD)/platform/lef/,fakeram_256x64.lef fakeram7_256x32.lef \
                                                      fakeregfile_128x64.lef)

doc/images/rtu_port.png: $(BUILD)/rtu_port/final.gds scripts/layout_picture.py
	klayout -b -rd gds=$< -rd png=$@ -rd width=600 -rd mesh=50 -rd strap=0.1 \
	    -rd lefs="$(PICTURE_LEFS)" -r scripts/layout_picture.py

doc/images/rtu_top.png: $(BUILD)/rtu_top/final.gds scripts/layout_picture.py
	klayout -b -rd gds=$< -rd png=$@ -rd width=900 -rd mesh=90 -rd strap=1 -rd hollow=1 \
	    -rd lefs="$(PICTURE_LEFS)" -r scripts/layout_picture.py

.PHONY: images
images: doc/images/rtu_port.png doc/images/rtu_top.png

# -----------------------------------------------------------------------------
# Hand-off views of both levels (build/handoff, not committed)
# -----------------------------------------------------------------------------
# From the routed layouts, their views and each level's last whole sign-off
# run; fails when a view is missing or empty
.PHONY: handoff
handoff: $(BUILD)/rtu_port/final.gds $(ROUTED_VIEWS) $(BUILD)/rtu_top/final.gds $(TOP_VIEWS)
	status=0; \
	bash scripts/handoff.sh rtu_port || status=1; \
	bash scripts/handoff.sh rtu_top || status=1; \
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
.PHONY: signoff restamp
RECORD ?= 0
signoff:
	RECORD=$(RECORD) bash scripts/signoff_all.sh

# Date tracked files by their content, so that a fresh checkout keeps the
# build stages whose inputs are unchanged
restamp:
	bash scripts/restamp.sh
