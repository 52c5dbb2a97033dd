# =============================================================================
# spare.mk : release 3.1, release 3.0 laid out again with spare cells
# =============================================================================
# Both levels are laid out anew from a synthesis at 1.0 ns, each in its own
# folder. The settings of flow/LEVEL source release 3.0's (flow/*_spare, which
# source release 2.0's), and add the spare plan and the spare stage between
# legal placement and the clock tree, so every stage also depends on those.
# The top's later stages read the spare partition's views.

SPARE_PORT := $(BUILD)/rtu_port_spare
SPARE_TOP  := $(BUILD)/rtu_top_spare

# -----------------------------------------------------------------------------
# Releases 3.0's and 2.0's settings under each stage
# -----------------------------------------------------------------------------
$(foreach level,port top,$(foreach base,compact 1ghz,$(eval \
    $(BUILD)/rtu_$(level)_spare/2_floorplan.odb: flow/rtu_$(level)_$(base)/setup.tcl \
                                              flow/rtu_$(level)_$(base)/floorplan.tcl \
                                              flow/lib/spare_plan.tcl)))
$(foreach level,port top,$(foreach base,compact 1ghz,$(eval \
    $(BUILD)/rtu_$(level)_spare/3_place.odb: flow/rtu_$(level)_$(base)/eco.tcl)))
$(foreach level,port top,$(foreach base,compact 1ghz,$(eval \
    $(BUILD)/rtu_$(level)_spare/4_clock.odb: flow/rtu_$(level)_$(base)/clock.tcl)))
$(foreach level,port top,$(foreach base,compact 1ghz,$(eval \
    $(BUILD)/rtu_$(level)_spare/5_1_global_route.odb: flow/rtu_$(level)_$(base)/route.tcl)))

# -----------------------------------------------------------------------------
# Spare stage between legal placement and the clock tree
# -----------------------------------------------------------------------------
$(foreach level,port top,$(eval \
    $(BUILD)/rtu_$(level)_spare/3_spares.odb: $(BUILD)/rtu_$(level)_spare/3_place.odb \
                                              flow/lib/spares.tcl flow/lib/scan.tcl \
                                              flow/lib/spare_plan.tcl flow/rtu_$(level)_spare/setup.tcl))
$(SPARE_PORT)/3_spares.odb:
	$(call layout,rtu_port_spare,spares)
$(SPARE_TOP)/3_spares.odb:
	$(call layout,rtu_top_spare,spares)
$(SPARE_PORT)/4_clock.odb: $(SPARE_PORT)/3_spares.odb

# -----------------------------------------------------------------------------
# Design files: release 2.0's with core_clk at 1.0 ns and the spare levels' settings
# -----------------------------------------------------------------------------
SPARE_DESIGNS := $(ECO_DIR)/design_spare.json $(ECO_DIR)/rtu_port_spare.json

$(ECO_DIR)/design_spare.json: design.json eco/design.py eco/bench_runs.txt $(ECO_STAMP)
	python3 eco/design.py design.json $@ eco/bench_runs.txt --period 1.0 \
	    --flow flow/rtu_top_spare/setup.tcl constraints/rtu_top_1ghz_func.sdc constraints/rtu_top_shift.sdc

$(ECO_DIR)/rtu_port_spare.json: designs/rtu_port.json eco/design.py eco/bench_runs.txt $(ECO_STAMP)
	python3 eco/design.py designs/rtu_port.json $@ eco/bench_runs.txt --period 1.0 \
	    --flow flow/rtu_port_spare/setup.tcl constraints/rtu_port_1ghz_func.sdc constraints/rtu_port_shift.sdc

.PHONY: spare-sources
spare-sources: $(ECO_STAMP) $(SPARE_DESIGNS)

# -----------------------------------------------------------------------------
# Synthesis at 1.0 ns
# -----------------------------------------------------------------------------
$(SPARE_PORT)/synth.v: $(ECO_STAMP) constraints/rtu_port_1ghz_func.sdc tools/synth.tcl $(PLATFORM)
	$(call synthesize_in,rtu_port,rtu_port_spare,constraints/rtu_port_1ghz_func.sdc,$(ECO_PORT_RTL))

$(SPARE_TOP)/synth.v: $(ECO_STAMP) constraints/rtu_top_1ghz_func.sdc tools/synth.tcl $(PLATFORM)
	$(call synthesize_in,rtu_top,rtu_top_spare,constraints/rtu_top_1ghz_func.sdc,$(ECO_TOP_RTL))

# -----------------------------------------------------------------------------
# Partition views: placed (for the top's floorplan and placement) and routed
# -----------------------------------------------------------------------------
SPARE_PORT_PLACED := $(SPARE_PORT)/views/rtu_port.lef
SPARE_PORT_VIEWS  := $(SPARE_PORT)/routed_views/rtu_port.lef

$(SPARE_PORT_PLACED): $(SPARE_PORT)/3_place.odb flow/lib/views.tcl constraints/rtu_port_1ghz_func.sdc
	$(call layout,rtu_port_spare,views,CORNER=SS)
	$(call layout,rtu_port_spare,views,CORNER=TT)
	$(call layout,rtu_port_spare,views,CORNER=FF)

$(SPARE_PORT_VIEWS): $(SPARE_PORT)/7_eco.odb flow/lib/views.tcl constraints/rtu_port_1ghz_func.sdc
	$(call layout,rtu_port_spare,views,STAGE=7_eco CORNER=SS)
	$(call layout,rtu_port_spare,views,STAGE=7_eco CORNER=TT)
	$(call layout,rtu_port_spare,views,STAGE=7_eco CORNER=FF)

# -----------------------------------------------------------------------------
# Top stages after placement, on the routed 1 GHz partition
# -----------------------------------------------------------------------------
SPARE_TOP_ENV     = PORT_VIEWS=$(REAL_BUILD)/rtu_port_spare/routed_views
SPARE_TOP_BACKEND = flow/lib/timing.tcl $(SPARE_PORT_VIEWS)

$(SPARE_TOP)/2_floorplan.odb: $(SPARE_PORT_PLACED)

$(SPARE_TOP)/4_clock.odb: $(SPARE_TOP)/3_spares.odb flow/lib/clock.tcl \
                            flow/rtu_top_spare/clock.tcl $(SPARE_TOP_BACKEND)
	$(call layout,rtu_top_spare,clock,$(SPARE_TOP_ENV))

$(SPARE_TOP)/5_1_global_route.odb: $(SPARE_TOP)/4_clock.odb flow/lib/global_route.tcl \
                                     flow/rtu_top_spare/route.tcl \
                                     $(wildcard $(LAYOUT_HOOKS)/rtu_top_route.tcl) $(SPARE_TOP_BACKEND)
	$(call layout,rtu_top_spare,global_route,$(SPARE_TOP_ENV))

$(SPARE_TOP)/5_route.odb: $(SPARE_TOP)/5_1_global_route.odb flow/lib/route.tcl
	$(call layout,rtu_top_spare,route,$(SPARE_TOP_ENV))

$(SPARE_TOP)/6_final.odb: $(SPARE_TOP)/5_route.odb flow/lib/finish.tcl $(SPARE_TOP_BACKEND)
	$(call layout,rtu_top_spare,finish,$(SPARE_TOP_ENV))

$(SPARE_TOP)/7_eco.odb: $(SPARE_TOP)/6_final.odb flow/lib/eco.tcl $(SPARE_TOP_BACKEND)
	$(call layout,rtu_top_spare,eco,$(SPARE_TOP_ENV))

# The top's GDS with the 1 GHz partition's inside
$(SPARE_TOP)/final.gds: $(SPARE_TOP)/7_eco.odb $(SPARE_PORT)/final.gds $(SPARE_PORT_VIEWS) \
                          flow/lib/merge_gds.py flow/lib/view_list.tcl
	klayout -zz -rd design=$(REAL_BUILD)/rtu_top_spare/final.def \
	    -rd out=$(REAL_BUILD)/rtu_top_spare/final.gds \
	    -rd tech=$(REAL_BUILD)/platform/KLayout/asap7.lyt \
	    -rd lefs="$$($(VIEW_LIST) lef) $(REAL_BUILD)/rtu_port_spare/routed_views/rtu_port.lef" \
	    -rd gds="$$($(VIEW_LIST) gds) $(REAL_BUILD)/rtu_port_spare/final.gds" -rd empty='fake.*' \
	    -r flow/lib/merge_gds.py > $(SPARE_TOP)/logs/gds.log 2>&1 \
	    || (tail -20 $(SPARE_TOP)/logs/gds.log; exit 1)

# The top's views with the 1 GHz partition's inside
SPARE_TOP_VIEWS := $(SPARE_TOP)/routed_views/rtu_top.lef

$(SPARE_TOP_VIEWS): $(SPARE_TOP)/7_eco.odb $(SPARE_PORT_VIEWS) flow/lib/views.tcl \
                      constraints/rtu_top_1ghz_func.sdc
	$(call layout,rtu_top_spare,views,$(SPARE_TOP_ENV) STAGE=7_eco CORNER=SS)
	$(call layout,rtu_top_spare,views,$(SPARE_TOP_ENV) STAGE=7_eco CORNER=TT)
	$(call layout,rtu_top_spare,views,$(SPARE_TOP_ENV) STAGE=7_eco CORNER=FF)

# -----------------------------------------------------------------------------
# Per-level targets
# -----------------------------------------------------------------------------
SPARE_STAGES := synth.v 2_floorplan.odb 3_global.odb 3_place.odb 3_spares.odb 4_clock.odb \
                  5_1_global_route.odb 5_route.odb 6_final.odb 7_eco.odb final.gds
SPARE_NAMES  := synth floorplan global place spares clock global-route route finish eco gds
.PHONY: $(foreach level,rtu_port_spare rtu_top_spare,$(addprefix $(level)-,$(SPARE_NAMES)))
$(foreach level,rtu_port_spare rtu_top_spare,$(foreach i,1 2 3 4 5 6 7 8 9 10 11, \
    $(eval $(level)-$(word $(i),$(SPARE_NAMES)): $(BUILD)/$(level)/$(word $(i),$(SPARE_STAGES)))))

.PHONY: spare-layout
spare-layout: $(SPARE_PORT)/final.gds $(SPARE_PORT_VIEWS) $(SPARE_TOP)/final.gds $(SPARE_TOP_VIEWS)

# Bump feed points of the 1 GHz top (signoff/rtu_top_spare.toml) and its
# IR estimate at placement
.PHONY: spare-power-sources rtu_top_spare-ir
spare-power-sources: $(SPARE_TOP)/2_floorplan.odb
	$(call layout,rtu_top_spare,power_sources,SIGNOFF_CONFIG=$(CURDIR)/signoff/rtu_top_spare.toml)
	grep 'power sources:' $(SPARE_TOP)/logs/power_sources.log

rtu_top_spare-ir: $(SPARE_TOP)/3_place.odb
	$(call layout,rtu_top_spare,ir)
	grep '^ir:' $(SPARE_TOP)/logs/ir.log

# -----------------------------------------------------------------------------
# Continuous integration: the spare partition through its spare stage
# -----------------------------------------------------------------------------
.PHONY: ci-spare-flow ci-spare-early
ci-spare-flow: $(SPARE_PORT)/3_spares.odb
	$(call layout,rtu_port_spare,checks,STAGE=3_spares)
	$(call unmatched_constraints,$(SPARE_PORT)/logs/checks.log)
	$(call equivalence,rtu_port_spare,$(SPARE_PORT)/3_spares.v,core_clk,$(ECO_PORT_RTL))

# Early sign-off of both placed spare levels, spares in; both run, either
# failing fails
ci-spare-early: $(SPARE_PORT)/3_spares.odb $(SPARE_TOP)/3_spares.odb $(SPARE_DESIGNS)
	status=0; \
	signoff run signoff/rtu_port_spare.toml --early $(SPARE_PORT)/3_spares.def || status=1; \
	signoff run signoff/rtu_top_spare.toml -D port_views=views --early $(SPARE_TOP)/3_spares.def \
	    || status=1; \
	exit $$status
