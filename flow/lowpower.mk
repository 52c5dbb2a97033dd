# =============================================================================
# lowpower.mk : release 4.0, release 3.2 with gated SRAM clocks
# =============================================================================
# Both levels are laid out anew from a synthesis of release 3.2's RTL with
# the SRAM clock gates, in release 3.1's outlines and pins and with its spare
# cells. The settings of flow/LEVEL source release 3.1's (flow/*_spare), so
# every stage also depends on those and on theirs.

LOWPOWER_PORT := $(BUILD)/rtu_port_lowpower
LOWPOWER_TOP  := $(BUILD)/rtu_top_lowpower

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------
# The clock-gate patch follows release 3.2's patches in a copy of its own
LOWPOWER_PATCHES := $(METAL_PATCHES) eco/rtl_lowpower.patch
LOWPOWER_DIR     := $(BUILD)/lowpower
LOWPOWER_SRC     := $(LOWPOWER_DIR)/src
LOWPOWER_STAMP   := $(LOWPOWER_SRC)/.patched
LOWPOWER_DESIGNS := $(LOWPOWER_DIR)/design_lowpower.json $(LOWPOWER_DIR)/rtu_port_lowpower.json

$(LOWPOWER_STAMP): $(LOWPOWER_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv)
	rm -rf $(LOWPOWER_SRC)
	mkdir -p $(LOWPOWER_SRC)
	cp -r rtl tb $(LOWPOWER_SRC)/
	for patch in $(LOWPOWER_PATCHES); do \
	    patch -p1 -d $(LOWPOWER_SRC) --no-backup-if-mismatch -F 0 < $$patch || exit 1; \
	done
	touch $@

$(LOWPOWER_DIR)/design_lowpower.json: design.json eco/design.py eco/bench_runs.txt $(LOWPOWER_STAMP)
	python3 eco/design.py design.json $@ eco/bench_runs.txt --period 1.0 --sources $(LOWPOWER_SRC) \
	    --flow flow/rtu_top_lowpower/setup.tcl constraints/rtu_top_1ghz_func.sdc constraints/rtu_top_shift.sdc

$(LOWPOWER_DIR)/rtu_port_lowpower.json: designs/rtu_port.json eco/design.py eco/bench_runs.txt $(LOWPOWER_STAMP)
	python3 eco/design.py designs/rtu_port.json $@ eco/bench_runs.txt --period 1.0 --sources $(LOWPOWER_SRC) \
	    --flow flow/rtu_port_lowpower/setup.tcl constraints/rtu_port_1ghz_func.sdc constraints/rtu_port_shift.sdc

.PHONY: lowpower-sources
lowpower-sources: $(LOWPOWER_STAMP) $(LOWPOWER_DESIGNS)

LOWPOWER_PORT_RTL = $(patsubst rtl/%,$(LOWPOWER_SRC)/rtl/%,$(PORT_RTL))
LOWPOWER_TOP_RTL  = $(patsubst rtl/%,$(LOWPOWER_SRC)/rtl/%,$(TOP_RTL))

# -----------------------------------------------------------------------------
# Settings of releases 3.1, 3.0 and 2.0 under each stage
# -----------------------------------------------------------------------------
$(foreach level,port top,$(foreach base,spare compact 1ghz,$(eval \
    $(BUILD)/rtu_$(level)_lowpower/2_floorplan.odb: flow/rtu_$(level)_$(base)/setup.tcl \
                                                 flow/rtu_$(level)_$(base)/floorplan.tcl \
                                                 flow/lib/spare_plan.tcl)))
$(foreach level,port top,$(eval \
    $(BUILD)/rtu_$(level)_lowpower/2_floorplan.odb: flow/lib/pin_places.tcl flow/rtu_$(level)_lowpower/pins.txt))
$(foreach level,port top,$(foreach base,spare compact 1ghz,$(eval \
    $(BUILD)/rtu_$(level)_lowpower/3_place.odb: flow/rtu_$(level)_$(base)/eco.tcl)))
$(foreach level,port top,$(foreach base,spare compact 1ghz,$(eval \
    $(BUILD)/rtu_$(level)_lowpower/4_clock.odb: flow/rtu_$(level)_$(base)/clock.tcl)))
$(foreach level,port top,$(foreach base,spare compact 1ghz,$(eval \
    $(BUILD)/rtu_$(level)_lowpower/5_1_global_route.odb: flow/rtu_$(level)_$(base)/route.tcl)))

# -----------------------------------------------------------------------------
# Spare stage between legal placement and the clock tree
# -----------------------------------------------------------------------------
$(foreach level,port top,$(eval \
    $(BUILD)/rtu_$(level)_lowpower/3_spares.odb: $(BUILD)/rtu_$(level)_lowpower/3_place.odb \
                                                 flow/lib/spares.tcl flow/lib/scan.tcl \
                                                 flow/lib/spare_plan.tcl flow/lib/spare_tracks.tcl \
                                                 flow/rtu_$(level)_spare/setup.tcl \
                                                 flow/rtu_$(level)_lowpower/setup.tcl))
$(LOWPOWER_PORT)/3_spares.odb:
	$(call layout,rtu_port_lowpower,spares)
$(LOWPOWER_TOP)/3_spares.odb:
	$(call layout,rtu_top_lowpower,spares)
$(LOWPOWER_PORT)/4_clock.odb: $(LOWPOWER_PORT)/3_spares.odb

# -----------------------------------------------------------------------------
# Synthesis at 1.0 ns
# -----------------------------------------------------------------------------
$(LOWPOWER_PORT)/synth.v: $(LOWPOWER_STAMP) constraints/rtu_port_1ghz_func.sdc tools/synth.tcl $(PLATFORM)
	$(call synthesize_in,rtu_port,rtu_port_lowpower,constraints/rtu_port_1ghz_func.sdc,$(LOWPOWER_PORT_RTL))

$(LOWPOWER_TOP)/synth.v: $(LOWPOWER_STAMP) constraints/rtu_top_1ghz_func.sdc tools/synth.tcl $(PLATFORM)
	$(call synthesize_in,rtu_top,rtu_top_lowpower,constraints/rtu_top_1ghz_func.sdc,$(LOWPOWER_TOP_RTL))

# -----------------------------------------------------------------------------
# Partition views: placed (for the top's floorplan and placement) and routed
# -----------------------------------------------------------------------------
LOWPOWER_PORT_PLACED := $(LOWPOWER_PORT)/views/rtu_port.lef
LOWPOWER_PORT_VIEWS  := $(LOWPOWER_PORT)/routed_views/rtu_port.lef

$(LOWPOWER_PORT_PLACED): $(LOWPOWER_PORT)/3_place.odb flow/lib/views.tcl constraints/rtu_port_1ghz_func.sdc
	$(call layout,rtu_port_lowpower,views,CORNER=SS)
	$(call layout,rtu_port_lowpower,views,CORNER=TT)
	$(call layout,rtu_port_lowpower,views,CORNER=FF)

$(LOWPOWER_PORT_VIEWS): $(LOWPOWER_PORT)/7_eco.odb flow/lib/views.tcl constraints/rtu_port_1ghz_func.sdc
	$(call layout,rtu_port_lowpower,views,STAGE=7_eco CORNER=SS)
	$(call layout,rtu_port_lowpower,views,STAGE=7_eco CORNER=TT)
	$(call layout,rtu_port_lowpower,views,STAGE=7_eco CORNER=FF)

# -----------------------------------------------------------------------------
# Top stages after placement, on the routed low-power partition
# -----------------------------------------------------------------------------
LOWPOWER_TOP_ENV     = PORT_VIEWS=$(REAL_BUILD)/rtu_port_lowpower/routed_views
LOWPOWER_TOP_BACKEND = flow/lib/timing.tcl $(LOWPOWER_PORT_VIEWS)

$(LOWPOWER_TOP)/2_floorplan.odb: $(LOWPOWER_PORT_PLACED)

$(LOWPOWER_TOP)/4_clock.odb: $(LOWPOWER_TOP)/3_spares.odb flow/lib/clock.tcl \
                             flow/rtu_top_lowpower/clock.tcl $(LOWPOWER_TOP_BACKEND)
	$(call layout,rtu_top_lowpower,clock,$(LOWPOWER_TOP_ENV))

$(LOWPOWER_TOP)/5_1_global_route.odb: $(LOWPOWER_TOP)/4_clock.odb flow/lib/global_route.tcl \
                                      flow/rtu_top_lowpower/route.tcl \
                                      $(wildcard $(LAYOUT_HOOKS)/rtu_top_route.tcl) $(LOWPOWER_TOP_BACKEND)
	$(call layout,rtu_top_lowpower,global_route,$(LOWPOWER_TOP_ENV))

$(LOWPOWER_TOP)/5_route.odb: $(LOWPOWER_TOP)/5_1_global_route.odb flow/lib/route.tcl
	$(call layout,rtu_top_lowpower,route,$(LOWPOWER_TOP_ENV))

$(LOWPOWER_TOP)/6_final.odb: $(LOWPOWER_TOP)/5_route.odb flow/lib/finish.tcl $(LOWPOWER_TOP_BACKEND)
	$(call layout,rtu_top_lowpower,finish,$(LOWPOWER_TOP_ENV))

$(LOWPOWER_TOP)/7_eco.odb: $(LOWPOWER_TOP)/6_final.odb flow/lib/eco.tcl $(LOWPOWER_TOP_BACKEND)
	$(call layout,rtu_top_lowpower,eco,$(LOWPOWER_TOP_ENV))

# The top's GDS with the low-power partition's inside
$(LOWPOWER_TOP)/final.gds: $(LOWPOWER_TOP)/7_eco.odb $(LOWPOWER_PORT)/final.gds $(LOWPOWER_PORT_VIEWS) \
                           flow/lib/merge_gds.py flow/lib/view_list.tcl
	klayout -zz -rd design=$(REAL_BUILD)/rtu_top_lowpower/final.def \
	    -rd out=$(REAL_BUILD)/rtu_top_lowpower/final.gds \
	    -rd tech=$(REAL_BUILD)/platform/KLayout/asap7.lyt \
	    -rd lefs="$$($(VIEW_LIST) lef) $(REAL_BUILD)/rtu_port_lowpower/routed_views/rtu_port.lef" \
	    -rd gds="$$($(VIEW_LIST) gds) $(REAL_BUILD)/rtu_port_lowpower/final.gds" -rd empty='fake.*' \
	    -r flow/lib/merge_gds.py > $(LOWPOWER_TOP)/logs/gds.log 2>&1 \
	    || (tail -20 $(LOWPOWER_TOP)/logs/gds.log; exit 1)

LOWPOWER_TOP_VIEWS := $(LOWPOWER_TOP)/routed_views/rtu_top.lef

$(LOWPOWER_TOP_VIEWS): $(LOWPOWER_TOP)/7_eco.odb $(LOWPOWER_PORT_VIEWS) flow/lib/views.tcl \
                       constraints/rtu_top_1ghz_func.sdc
	$(call layout,rtu_top_lowpower,views,$(LOWPOWER_TOP_ENV) STAGE=7_eco CORNER=SS)
	$(call layout,rtu_top_lowpower,views,$(LOWPOWER_TOP_ENV) STAGE=7_eco CORNER=TT)
	$(call layout,rtu_top_lowpower,views,$(LOWPOWER_TOP_ENV) STAGE=7_eco CORNER=FF)

# -----------------------------------------------------------------------------
# Per-level targets
# -----------------------------------------------------------------------------
LOWPOWER_STAGES := synth.v 2_floorplan.odb 3_global.odb 3_place.odb 3_spares.odb 4_clock.odb \
                   5_1_global_route.odb 5_route.odb 6_final.odb 7_eco.odb final.gds
LOWPOWER_NAMES  := synth floorplan global place spares clock global-route route finish eco gds
.PHONY: $(foreach level,rtu_port_lowpower rtu_top_lowpower,$(addprefix $(level)-,$(LOWPOWER_NAMES)))
$(foreach level,rtu_port_lowpower rtu_top_lowpower,$(foreach i,1 2 3 4 5 6 7 8 9 10 11, \
    $(eval $(level)-$(word $(i),$(LOWPOWER_NAMES)): $(BUILD)/$(level)/$(word $(i),$(LOWPOWER_STAGES)))))

.PHONY: lowpower-layout
lowpower-layout: $(LOWPOWER_PORT)/final.gds $(LOWPOWER_PORT_VIEWS) $(LOWPOWER_TOP)/final.gds $(LOWPOWER_TOP_VIEWS)

# Bump feed points of the low-power top (signoff/rtu_top_lowpower.toml)
.PHONY: lowpower-power-sources
lowpower-power-sources: $(LOWPOWER_TOP)/2_floorplan.odb
	$(call layout,rtu_top_lowpower,power_sources,SIGNOFF_CONFIG=$(CURDIR)/signoff/rtu_top_lowpower.toml)
	grep 'power sources:' $(LOWPOWER_TOP)/logs/power_sources.log

# -----------------------------------------------------------------------------
# Power by cause (Altais-RTU plan, sections 18.2 and 19.6)
# -----------------------------------------------------------------------------
# Each level's last sign-off power report, split by cause, into
# doc/power_split.txt (release 4.0) or doc/power_split_8k.txt (release 5.0),
# which are committed with their generator. A report whose
# rows do not add up to its total fails, as the case without the group table
# must.
POWER_SPLIT_LEVELS ?= $(CHECK_PORT) $(CHECK_TOP)
POWER_SPLIT_FILE   := doc/power_split$(if $(filter 5.0,$(RELEASE)),_8k).txt
POWER_SPLIT_CASE   := $(BUILD)/power_split_case/$(CHECK_PORT)

.PHONY: power-split power-split-case
power-split:
	python3 scripts/power_split.py --signoff $(BUILD)/signoff --out $(POWER_SPLIT_FILE) $(POWER_SPLIT_LEVELS)

power-split-case:
	rm -rf $(BUILD)/power_split_case
	mkdir -p $(POWER_SPLIT_CASE)/activity
	cp -r $(BUILD)/signoff/$(CHECK_PORT)/report.json $(BUILD)/signoff/$(CHECK_PORT)/power $(POWER_SPLIT_CASE)/
	cp $(BUILD)/signoff/$(CHECK_PORT)/activity/activity.tcl $(POWER_SPLIT_CASE)/activity/
	grep -v '^u_lookup.u_group.u_mem	' $(BUILD)/signoff/$(CHECK_PORT)/power/instances.tsv \
	    > $(POWER_SPLIT_CASE)/power/instances.tsv
	! python3 scripts/power_split.py --signoff $(BUILD)/power_split_case $(CHECK_PORT) \
	    > $(BUILD)/power_split_case/split.log
	grep -q '^FAIL $(CHECK_PORT): the split adds to' $(BUILD)/power_split_case/split.log
	@echo "power split: the partition without its group table is refused"

# -----------------------------------------------------------------------------
# Continuous integration: the low-power partition through its spare stage
# -----------------------------------------------------------------------------
.PHONY: ci-lowpower-flow ci-lowpower-early
ci-lowpower-flow: $(LOWPOWER_PORT)/3_spares.odb
	$(call layout,rtu_port_lowpower,checks,STAGE=3_spares)
	$(call unmatched_constraints,$(LOWPOWER_PORT)/logs/checks.log)
	$(call equivalence,rtu_port_lowpower,$(LOWPOWER_PORT)/3_spares.v,core_clk,$(LOWPOWER_PORT_RTL))

# Early sign-off of both placed low-power levels, spares in; both run, either
# failing fails
ci-lowpower-early: $(LOWPOWER_PORT)/3_spares.odb $(LOWPOWER_TOP)/3_spares.odb $(LOWPOWER_DESIGNS)
	status=0; \
	signoff run signoff/rtu_port_lowpower.toml --early $(LOWPOWER_PORT)/3_spares.def || status=1; \
	signoff run signoff/rtu_top_lowpower.toml -D port_views=views --early $(LOWPOWER_TOP)/3_spares.def \
	    || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Slack and clock latency at each SRAM of the partition, at SS and FF
# -----------------------------------------------------------------------------
.PHONY: sram-paths
sram-paths: $(CHECK_PORT_DB)
	$(call layout_session,$(CHECK_PORT),CHECK_STAGE=$(CHECK_PORT_STAGE) CORNER=SS) \
	    $(CURDIR)/scripts/sram_paths.tcl > logs/sram_paths_SS.log 2>&1 || (tail -5 logs/sram_paths_SS.log; exit 1)
	$(call layout_session,$(CHECK_PORT),CHECK_STAGE=$(CHECK_PORT_STAGE) CORNER=FF) \
	    $(CURDIR)/scripts/sram_paths.tcl > logs/sram_paths_FF.log 2>&1 || (tail -5 logs/sram_paths_FF.log; exit 1)
	@cat $(BUILD)/$(CHECK_PORT)/reports/sram_paths_SS.txt $(BUILD)/$(CHECK_PORT)/reports/sram_paths_FF.txt

# -----------------------------------------------------------------------------
# Release 3.2's signal pins for the low-power levels
# -----------------------------------------------------------------------------
# flow/rtu_*_lowpower/pins.txt are generated from release 3.2's final DEFs and
# committed with their generator
.PHONY: lowpower-pins
lowpower-pins: $(METAL_PORT)/8_depth.odb $(METAL_TOP)/8_depth.odb scripts/pin_list.py
	python3 scripts/pin_list.py $(METAL_PORT)/final.def flow/rtu_port_lowpower/pins.txt
	python3 scripts/pin_list.py $(METAL_TOP)/final.def flow/rtu_top_lowpower/pins.txt

# The final layouts' signal pins against release 3.2's, shape for shape; a
# layout with one pin moved must be refused
# (pins-check-placed: the placed levels, for CI)
.PHONY: pins-check pins-check-placed pins-check-case
pins-check: $(LOWPOWER_PORT)/7_eco.odb $(LOWPOWER_TOP)/7_eco.odb scripts/pin_list.py
	$(call pins_check,final)

pins-check-placed: $(LOWPOWER_PORT)/3_spares.odb $(LOWPOWER_TOP)/3_spares.odb scripts/pin_list.py
	$(call pins_check,3_spares)

# $(call pins_check,DEF_NAME)
define pins_check
	status=0; \
	for level in rtu_port_lowpower rtu_top_lowpower; do \
	    python3 scripts/pin_list.py $(BUILD)/$$level/$(1).def $(BUILD)/$$level/reports/final_pins.txt > /dev/null || status=1; \
	    grep -v '^#' flow/$$level/pins.txt > $(BUILD)/$$level/reports/pins_release.txt; \
	    grep -v '^#' $(BUILD)/$$level/reports/final_pins.txt > $(BUILD)/$$level/reports/pins_final.txt; \
	    if cmp -s $(BUILD)/$$level/reports/pins_release.txt $(BUILD)/$$level/reports/pins_final.txt; then \
	        echo "PASS pins $$level $(1): $$(wc -l < $(BUILD)/$$level/reports/pins_final.txt) signal pins as in release 3.2"; \
	    else \
	        echo "FAIL pins $$level: signal pins differ from release 3.2's"; status=1; \
	    fi; \
	done; exit $$status
endef

pins-check-case: $(LOWPOWER_PORT)/7_eco.odb
	sed '/^    - cfg_wr_addr\[0\] /,/PLACED/s/PLACED ( \([0-9]*\) /PLACED ( 1\1 /' $(LOWPOWER_PORT)/final.def \
	    > $(LOWPOWER_PORT)/pins_case.def
	python3 scripts/pin_list.py $(LOWPOWER_PORT)/pins_case.def $(LOWPOWER_PORT)/reports/pins_case.txt > /dev/null
	grep -v '^#' $(LOWPOWER_PORT)/reports/pins_case.txt > $(LOWPOWER_PORT)/reports/pins_case_rows.txt
	grep -v '^#' flow/rtu_port_lowpower/pins.txt > $(LOWPOWER_PORT)/reports/pins_release.txt
	! cmp -s $(LOWPOWER_PORT)/reports/pins_release.txt $(LOWPOWER_PORT)/reports/pins_case_rows.txt
	@echo "pins check: the partition with a moved pin is refused"
