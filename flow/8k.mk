# =============================================================================
# 8k.mk : release 5.0, the 8,192-LID table in 256x128 banks
# =============================================================================
# Release 4.0's RTL with the table patch, laid out anew at both levels in
# outlines at the 52% start. The settings of flow/rtu_*_8k source release
# 4.0's (flow/*_lowpower) and through them releases 3.1, 3.0 and 2.0, so
# every stage also depends on those.

LID8K_PORT := $(BUILD)/rtu_port_8k
LID8K_TOP  := $(BUILD)/rtu_top_8k

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------
LID8K_PATCHES := $(LOWPOWER_PATCHES) eco/rtl_8k.patch eco/tb_8k.patch
LID8K_DIR     := $(BUILD)/8k
LID8K_SRC     := $(LID8K_DIR)/src
LID8K_STAMP   := $(LID8K_SRC)/.patched
LID8K_DESIGNS := $(LID8K_DIR)/design_8k.json $(LID8K_DIR)/rtu_port_8k.json

$(LID8K_STAMP): $(LID8K_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv)
	rm -rf $(LID8K_SRC)
	mkdir -p $(LID8K_SRC)
	cp -r rtl tb $(LID8K_SRC)/
	for patch in $(LID8K_PATCHES); do \
	    patch -p1 -d $(LID8K_SRC) --no-backup-if-mismatch -F 0 < $$patch || exit 1; \
	done
	touch $@

# The table banks' wrapper and macro replace release 4.0's
LID8K_SWAPS := rtl/rtu_sram_256x64.sv=rtl/rtu_sram_256x128.sv fakeram_256x64=fakeram_256x128

$(LID8K_DIR)/design_8k.json: design.json eco/design.py eco/bench_runs.txt $(LID8K_STAMP)
	python3 eco/design.py design.json $@ eco/bench_runs.txt --period 1.0 --sources $(LID8K_SRC) \
	    --replace $(LID8K_SWAPS) \
	    --flow flow/rtu_top_8k/setup.tcl constraints/rtu_top_1ghz_func.sdc constraints/rtu_top_shift.sdc

$(LID8K_DIR)/rtu_port_8k.json: designs/rtu_port.json eco/design.py eco/bench_runs.txt $(LID8K_STAMP)
	python3 eco/design.py designs/rtu_port.json $@ eco/bench_runs.txt --period 1.0 --sources $(LID8K_SRC) \
	    --replace $(LID8K_SWAPS) \
	    --flow flow/rtu_port_8k/setup.tcl constraints/rtu_port_8k_func.sdc constraints/rtu_port_8k_shift.sdc

.PHONY: 8k-sources
8k-sources: $(LID8K_STAMP) $(LID8K_DESIGNS)

lid8k_rtl = $(subst $(LID8K_SRC)/rtl/rtu_sram_256x64.sv,$(LID8K_SRC)/rtl/rtu_sram_256x128.sv, \
    $(patsubst rtl/%,$(LID8K_SRC)/rtl/%,$(1)))
LID8K_PORT_RTL = $(call lid8k_rtl,$(PORT_RTL))
LID8K_TOP_RTL  = $(call lid8k_rtl,$(TOP_RTL))

# -----------------------------------------------------------------------------
# Settings of releases 4.0, 3.1, 3.0 and 2.0 under each stage
# -----------------------------------------------------------------------------
$(foreach level,port top,$(foreach base,lowpower spare compact 1ghz,$(eval \
    $(BUILD)/rtu_$(level)_8k/2_floorplan.odb: flow/rtu_$(level)_$(base)/setup.tcl flow/lib/spare_plan.tcl)))
$(foreach base,spare compact 1ghz,$(eval \
    $(LID8K_TOP)/2_floorplan.odb: flow/rtu_top_$(base)/floorplan.tcl))
$(foreach level,port top,$(foreach base,lowpower spare compact 1ghz,$(eval \
    $(BUILD)/rtu_$(level)_8k/3_place.odb: flow/rtu_$(level)_$(base)/eco.tcl)))
$(foreach level,port top,$(foreach base,lowpower spare compact 1ghz,$(eval \
    $(BUILD)/rtu_$(level)_8k/4_clock.odb: flow/rtu_$(level)_$(base)/clock.tcl)))
$(foreach level,port top,$(foreach base,lowpower spare compact 1ghz,$(eval \
    $(BUILD)/rtu_$(level)_8k/5_1_global_route.odb: flow/rtu_$(level)_$(base)/route.tcl)))

# -----------------------------------------------------------------------------
# Spare stage between legal placement and the clock tree
# -----------------------------------------------------------------------------
$(foreach level,port top,$(eval \
    $(BUILD)/rtu_$(level)_8k/3_spares.odb: $(BUILD)/rtu_$(level)_8k/3_place.odb \
                                           flow/lib/spares.tcl flow/lib/scan.tcl \
                                           flow/lib/spare_plan.tcl flow/lib/spare_tracks.tcl \
                                           flow/rtu_$(level)_spare/setup.tcl \
                                           flow/rtu_$(level)_lowpower/setup.tcl \
                                           flow/rtu_$(level)_8k/setup.tcl))
$(LID8K_PORT)/3_spares.odb:
	$(call layout,rtu_port_8k,spares)
$(LID8K_TOP)/3_spares.odb:
	$(call layout,rtu_top_8k,spares)
$(LID8K_PORT)/4_clock.odb: $(LID8K_PORT)/3_spares.odb

# -----------------------------------------------------------------------------
# Synthesis at 1.0 ns
# -----------------------------------------------------------------------------
# The RTL comes from the patched copy, which the testbench patch also
# renews; synthesis follows the RTL's patches and sources alone
LID8K_RTL_INPUTS := $(filter-out eco/tb_%,$(LID8K_PATCHES)) $(wildcard rtl/*.sv)

$(LID8K_PORT)/synth.v: $(LID8K_RTL_INPUTS) constraints/rtu_port_8k_func.sdc tools/synth.tcl $(PLATFORM) \
                       | $(LID8K_STAMP)
	$(call synthesize_in,rtu_port,rtu_port_8k,constraints/rtu_port_8k_func.sdc,$(LID8K_PORT_RTL))

$(LID8K_TOP)/synth.v: $(LID8K_RTL_INPUTS) constraints/rtu_top_1ghz_func.sdc tools/synth.tcl $(PLATFORM) \
                      | $(LID8K_STAMP)
	$(call synthesize_in,rtu_top,rtu_top_8k,constraints/rtu_top_1ghz_func.sdc,$(LID8K_TOP_RTL))

# -----------------------------------------------------------------------------
# Partition views: placed (for the top's floorplan and placement) and routed
# -----------------------------------------------------------------------------
LID8K_PORT_PLACED := $(LID8K_PORT)/views/rtu_port.lef
LID8K_PORT_VIEWS  := $(LID8K_PORT)/routed_views/rtu_port.lef

$(LID8K_PORT_PLACED): $(LID8K_PORT)/3_place.odb flow/lib/views.tcl constraints/rtu_port_8k_func.sdc
	$(call layout,rtu_port_8k,views,CORNER=SS)
	$(call layout,rtu_port_8k,views,CORNER=TT)
	$(call layout,rtu_port_8k,views,CORNER=FF)

$(LID8K_PORT_VIEWS): $(LID8K_PORT)/7_eco.odb flow/lib/views.tcl constraints/rtu_port_8k_func.sdc
	$(call layout,rtu_port_8k,views,STAGE=7_eco CORNER=SS)
	$(call layout,rtu_port_8k,views,STAGE=7_eco CORNER=TT)
	$(call layout,rtu_port_8k,views,STAGE=7_eco CORNER=FF)

# -----------------------------------------------------------------------------
# Top stages after placement, on the routed 8k partition
# -----------------------------------------------------------------------------
LID8K_TOP_ENV     = PORT_VIEWS=$(REAL_BUILD)/rtu_port_8k/routed_views
LID8K_TOP_BACKEND = flow/lib/timing.tcl $(LID8K_PORT_VIEWS)

$(LID8K_TOP)/2_floorplan.odb: $(LID8K_PORT_PLACED)

$(LID8K_TOP)/4_clock.odb: $(LID8K_TOP)/3_spares.odb flow/lib/clock.tcl \
                          flow/rtu_top_8k/clock.tcl $(LID8K_TOP_BACKEND)
	$(call layout,rtu_top_8k,clock,$(LID8K_TOP_ENV))

$(LID8K_TOP)/5_1_global_route.odb: $(LID8K_TOP)/4_clock.odb flow/lib/global_route.tcl \
                                   flow/rtu_top_8k/route.tcl \
                                   $(wildcard $(LAYOUT_HOOKS)/rtu_top_route.tcl) $(LID8K_TOP_BACKEND)
	$(call layout,rtu_top_8k,global_route,$(LID8K_TOP_ENV))

$(LID8K_TOP)/5_route.odb: $(LID8K_TOP)/5_1_global_route.odb flow/lib/route.tcl
	$(call layout,rtu_top_8k,route,$(LID8K_TOP_ENV))

$(LID8K_TOP)/6_final.odb: $(LID8K_TOP)/5_route.odb flow/lib/finish.tcl $(LID8K_TOP_BACKEND)
	$(call layout,rtu_top_8k,finish,$(LID8K_TOP_ENV))

$(LID8K_TOP)/7_eco.odb: $(LID8K_TOP)/6_final.odb flow/lib/eco.tcl $(LID8K_TOP_BACKEND)
	$(call layout,rtu_top_8k,eco,$(LID8K_TOP_ENV))

# The top's GDS with the 8k partition's inside
$(LID8K_TOP)/final.gds: $(LID8K_TOP)/7_eco.odb $(LID8K_PORT)/final.gds $(LID8K_PORT_VIEWS) \
                        flow/lib/merge_gds.py flow/lib/view_list.tcl
	klayout -zz -rd design=$(REAL_BUILD)/rtu_top_8k/final.def \
	    -rd out=$(REAL_BUILD)/rtu_top_8k/final.gds \
	    -rd tech=$(REAL_BUILD)/platform/KLayout/asap7.lyt \
	    -rd lefs="$$($(VIEW_LIST) lef) $(REAL_BUILD)/rtu_port_8k/routed_views/rtu_port.lef" \
	    -rd gds="$$($(VIEW_LIST) gds) $(REAL_BUILD)/rtu_port_8k/final.gds" -rd empty='fake.*' \
	    -r flow/lib/merge_gds.py > $(LID8K_TOP)/logs/gds.log 2>&1 \
	    || (tail -20 $(LID8K_TOP)/logs/gds.log; exit 1)

LID8K_TOP_VIEWS := $(LID8K_TOP)/routed_views/rtu_top.lef

$(LID8K_TOP_VIEWS): $(LID8K_TOP)/7_eco.odb $(LID8K_PORT_VIEWS) flow/lib/views.tcl \
                    constraints/rtu_top_1ghz_func.sdc
	$(call layout,rtu_top_8k,views,$(LID8K_TOP_ENV) STAGE=7_eco CORNER=SS)
	$(call layout,rtu_top_8k,views,$(LID8K_TOP_ENV) STAGE=7_eco CORNER=TT)
	$(call layout,rtu_top_8k,views,$(LID8K_TOP_ENV) STAGE=7_eco CORNER=FF)

# -----------------------------------------------------------------------------
# Per-level targets
# -----------------------------------------------------------------------------
LID8K_STAGES := synth.v 2_floorplan.odb 3_global.odb 3_place.odb 3_spares.odb 4_clock.odb \
                5_1_global_route.odb 5_route.odb 6_final.odb 7_eco.odb final.gds
LID8K_NAMES  := synth floorplan global place spares clock global-route route finish eco gds
.PHONY: $(foreach level,rtu_port_8k rtu_top_8k,$(addprefix $(level)-,$(LID8K_NAMES)))
$(foreach level,rtu_port_8k rtu_top_8k,$(foreach i,1 2 3 4 5 6 7 8 9 10 11, \
    $(eval $(level)-$(word $(i),$(LID8K_NAMES)): $(BUILD)/$(level)/$(word $(i),$(LID8K_STAGES)))))

.PHONY: 8k-layout
8k-layout: $(LID8K_PORT)/final.gds $(LID8K_PORT_VIEWS) $(LID8K_TOP)/final.gds $(LID8K_TOP_VIEWS)

# Bump feed points of the 8k top (signoff/rtu_top_8k.toml)
.PHONY: 8k-power-sources
8k-power-sources: $(LID8K_TOP)/2_floorplan.odb
	$(call layout,rtu_top_8k,power_sources,SIGNOFF_CONFIG=$(CURDIR)/signoff/rtu_top_8k.toml)
	grep 'power sources:' $(LID8K_TOP)/logs/power_sources.log

# -----------------------------------------------------------------------------
# Continuous integration: the 8k partition through its spare stage
# -----------------------------------------------------------------------------
.PHONY: ci-8k-flow ci-8k-early
ci-8k-flow: $(LID8K_PORT)/3_spares.odb
	$(call layout,rtu_port_8k,checks,STAGE=3_spares)
	$(call unmatched_constraints,$(LID8K_PORT)/logs/checks.log)
	$(call equivalence,rtu_port_8k,$(LID8K_PORT)/3_spares.v,core_clk,$(LID8K_PORT_RTL))

# Early sign-off of both placed 8k levels, spares in; both run, either
# failing fails
ci-8k-early: $(LID8K_PORT)/3_spares.odb $(LID8K_TOP)/3_spares.odb $(LID8K_DESIGNS)
	status=0; \
	signoff run signoff/rtu_port_8k.toml --early $(LID8K_PORT)/3_spares.def || status=1; \
	signoff run signoff/rtu_top_8k.toml -D port_views=views --early $(LID8K_TOP)/3_spares.def \
	    || status=1; \
	exit $$status
