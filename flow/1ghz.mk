# =============================================================================
# 1ghz.mk : release 3.0, release 2.0 at 1 GHz in the same outlines
# =============================================================================
# Both levels are laid out anew from a synthesis at 1.0 ns, each in its own
# folder. The settings of flow/LEVEL source release 2.0's (flow/*_compact)
# and change what the faster clock needs, so every stage also depends on
# those. The top's later stages read the 1 GHz partition's views.

SPEED_PORT := $(BUILD)/rtu_port_1ghz
SPEED_TOP  := $(BUILD)/rtu_top_1ghz

# -----------------------------------------------------------------------------
# Release 2.0's settings under each stage
# -----------------------------------------------------------------------------
$(foreach level,port top,$(eval \
    $(BUILD)/rtu_$(level)_1ghz/2_floorplan.odb: flow/rtu_$(level)_compact/setup.tcl \
                                              flow/rtu_$(level)_compact/floorplan.tcl))
$(foreach level,port top,$(eval \
    $(BUILD)/rtu_$(level)_1ghz/3_place.odb: flow/rtu_$(level)_compact/eco.tcl))
$(foreach level,port top,$(eval \
    $(BUILD)/rtu_$(level)_1ghz/4_clock.odb: flow/rtu_$(level)_compact/clock.tcl))
$(foreach level,port top,$(eval \
    $(BUILD)/rtu_$(level)_1ghz/5_1_global_route.odb: flow/rtu_$(level)_compact/route.tcl))

# -----------------------------------------------------------------------------
# Design files: release 2.0's with core_clk at 1.0 ns and the 1 GHz settings
# -----------------------------------------------------------------------------
SPEED_DESIGNS := $(ECO_DIR)/design_1ghz.json $(ECO_DIR)/rtu_port_1ghz.json

$(ECO_DIR)/design_1ghz.json: design.json eco/design.py eco/bench_runs.txt $(ECO_STAMP)
	python3 eco/design.py design.json $@ eco/bench_runs.txt --period 1.0 \
	    --flow flow/rtu_top_1ghz/setup.tcl constraints/rtu_top_1ghz_func.sdc constraints/rtu_top_shift.sdc

$(ECO_DIR)/rtu_port_1ghz.json: designs/rtu_port.json eco/design.py eco/bench_runs.txt $(ECO_STAMP)
	python3 eco/design.py designs/rtu_port.json $@ eco/bench_runs.txt --period 1.0 \
	    --flow flow/rtu_port_1ghz/setup.tcl constraints/rtu_port_1ghz_func.sdc constraints/rtu_port_shift.sdc

.PHONY: speed-sources
speed-sources: $(ECO_STAMP) $(SPEED_DESIGNS)

# -----------------------------------------------------------------------------
# Synthesis at 1.0 ns
# -----------------------------------------------------------------------------
$(SPEED_PORT)/synth.v: $(ECO_STAMP) constraints/rtu_port_1ghz_func.sdc tools/synth.tcl $(PLATFORM)
	$(call synthesize_in,rtu_port,rtu_port_1ghz,constraints/rtu_port_1ghz_func.sdc,$(ECO_PORT_RTL))

$(SPEED_TOP)/synth.v: $(ECO_STAMP) constraints/rtu_top_1ghz_func.sdc tools/synth.tcl $(PLATFORM)
	$(call synthesize_in,rtu_top,rtu_top_1ghz,constraints/rtu_top_1ghz_func.sdc,$(ECO_TOP_RTL))

# -----------------------------------------------------------------------------
# Partition views: placed (for the top's floorplan and placement) and routed
# -----------------------------------------------------------------------------
SPEED_PORT_PLACED := $(SPEED_PORT)/views/rtu_port.lef
SPEED_PORT_VIEWS  := $(SPEED_PORT)/routed_views/rtu_port.lef

$(SPEED_PORT_PLACED): $(SPEED_PORT)/3_place.odb flow/lib/views.tcl constraints/rtu_port_1ghz_func.sdc
	$(call layout,rtu_port_1ghz,views,CORNER=SS)
	$(call layout,rtu_port_1ghz,views,CORNER=TT)
	$(call layout,rtu_port_1ghz,views,CORNER=FF)

$(SPEED_PORT_VIEWS): $(SPEED_PORT)/7_eco.odb flow/lib/views.tcl constraints/rtu_port_1ghz_func.sdc
	$(call layout,rtu_port_1ghz,views,STAGE=7_eco CORNER=SS)
	$(call layout,rtu_port_1ghz,views,STAGE=7_eco CORNER=TT)
	$(call layout,rtu_port_1ghz,views,STAGE=7_eco CORNER=FF)

# -----------------------------------------------------------------------------
# Top stages after placement, on the routed 1 GHz partition
# -----------------------------------------------------------------------------
SPEED_TOP_ENV     = PORT_VIEWS=$(REAL_BUILD)/rtu_port_1ghz/routed_views
SPEED_TOP_BACKEND = flow/lib/timing.tcl $(SPEED_PORT_VIEWS)

$(SPEED_TOP)/2_floorplan.odb: $(SPEED_PORT_PLACED)

$(SPEED_TOP)/4_clock.odb: $(SPEED_TOP)/3_place.odb flow/lib/clock.tcl \
                            flow/rtu_top_1ghz/clock.tcl $(SPEED_TOP_BACKEND)
	$(call layout,rtu_top_1ghz,clock,$(SPEED_TOP_ENV))

$(SPEED_TOP)/5_1_global_route.odb: $(SPEED_TOP)/4_clock.odb flow/lib/global_route.tcl \
                                     flow/rtu_top_1ghz/route.tcl \
                                     $(wildcard $(LAYOUT_HOOKS)/rtu_top_route.tcl) $(SPEED_TOP_BACKEND)
	$(call layout,rtu_top_1ghz,global_route,$(SPEED_TOP_ENV))

$(SPEED_TOP)/5_route.odb: $(SPEED_TOP)/5_1_global_route.odb flow/lib/route.tcl
	$(call layout,rtu_top_1ghz,route,$(SPEED_TOP_ENV))

$(SPEED_TOP)/6_final.odb: $(SPEED_TOP)/5_route.odb flow/lib/finish.tcl $(SPEED_TOP_BACKEND)
	$(call layout,rtu_top_1ghz,finish,$(SPEED_TOP_ENV))

$(SPEED_TOP)/7_eco.odb: $(SPEED_TOP)/6_final.odb flow/lib/eco.tcl $(SPEED_TOP_BACKEND)
	$(call layout,rtu_top_1ghz,eco,$(SPEED_TOP_ENV))

# The top's GDS with the 1 GHz partition's inside
$(SPEED_TOP)/final.gds: $(SPEED_TOP)/7_eco.odb $(SPEED_PORT)/final.gds $(SPEED_PORT_VIEWS) \
                          flow/lib/merge_gds.py flow/lib/view_list.tcl
	klayout -zz -rd design=$(REAL_BUILD)/rtu_top_1ghz/final.def \
	    -rd out=$(REAL_BUILD)/rtu_top_1ghz/final.gds \
	    -rd tech=$(REAL_BUILD)/platform/KLayout/asap7.lyt \
	    -rd lefs="$$($(VIEW_LIST) lef) $(REAL_BUILD)/rtu_port_1ghz/routed_views/rtu_port.lef" \
	    -rd gds="$$($(VIEW_LIST) gds) $(REAL_BUILD)/rtu_port_1ghz/final.gds" -rd empty='fake.*' \
	    -r flow/lib/merge_gds.py > $(SPEED_TOP)/logs/gds.log 2>&1 \
	    || (tail -20 $(SPEED_TOP)/logs/gds.log; exit 1)

# The top's views with the 1 GHz partition's inside
SPEED_TOP_VIEWS := $(SPEED_TOP)/routed_views/rtu_top.lef

$(SPEED_TOP_VIEWS): $(SPEED_TOP)/7_eco.odb $(SPEED_PORT_VIEWS) flow/lib/views.tcl \
                      constraints/rtu_top_1ghz_func.sdc
	$(call layout,rtu_top_1ghz,views,$(SPEED_TOP_ENV) STAGE=7_eco CORNER=SS)
	$(call layout,rtu_top_1ghz,views,$(SPEED_TOP_ENV) STAGE=7_eco CORNER=TT)
	$(call layout,rtu_top_1ghz,views,$(SPEED_TOP_ENV) STAGE=7_eco CORNER=FF)

# -----------------------------------------------------------------------------
# Per-level targets
# -----------------------------------------------------------------------------
SPEED_STAGES := synth.v 2_floorplan.odb 3_global.odb 3_place.odb 4_clock.odb \
                  5_1_global_route.odb 5_route.odb 6_final.odb 7_eco.odb final.gds
SPEED_NAMES  := synth floorplan global place clock global-route route finish eco gds
.PHONY: $(foreach level,rtu_port_1ghz rtu_top_1ghz,$(addprefix $(level)-,$(SPEED_NAMES)))
$(foreach level,rtu_port_1ghz rtu_top_1ghz,$(foreach i,1 2 3 4 5 6 7 8 9 10, \
    $(eval $(level)-$(word $(i),$(SPEED_NAMES)): $(BUILD)/$(level)/$(word $(i),$(SPEED_STAGES)))))

.PHONY: speed-layout
speed-layout: $(SPEED_PORT)/final.gds $(SPEED_PORT_VIEWS) $(SPEED_TOP)/final.gds $(SPEED_TOP_VIEWS)

# Bump feed points of the 1 GHz top (signoff/rtu_top_1ghz.toml) and its
# IR estimate at placement
.PHONY: speed-power-sources rtu_top_1ghz-ir
speed-power-sources: $(SPEED_TOP)/2_floorplan.odb
	$(call layout,rtu_top_1ghz,power_sources,SIGNOFF_CONFIG=$(CURDIR)/signoff/rtu_top_1ghz.toml)
	grep 'power sources:' $(SPEED_TOP)/logs/power_sources.log

rtu_top_1ghz-ir: $(SPEED_TOP)/3_place.odb
	$(call layout,rtu_top_1ghz,ir)
	grep '^ir:' $(SPEED_TOP)/logs/ir.log

# -----------------------------------------------------------------------------
# Continuous integration: the 1 GHz partition through global placement
# -----------------------------------------------------------------------------
.PHONY: ci-speed-flow ci-speed-early
ci-speed-flow: $(SPEED_PORT)/3_global.odb
	$(call layout,rtu_port_1ghz,checks,STAGE=3_global)
	$(call unmatched_constraints,$(SPEED_PORT)/logs/checks.log)
	$(call equivalence,rtu_port_1ghz,$(SPEED_PORT)/3_global.v,core_clk,$(ECO_PORT_RTL))

# Early sign-off of both placed 1 GHz levels; both run, either failing fails
ci-speed-early: $(SPEED_PORT)/3_place.odb $(SPEED_TOP)/3_place.odb $(SPEED_DESIGNS)
	status=0; \
	signoff run signoff/rtu_port_1ghz.toml --early $(SPEED_PORT)/3_place.def || status=1; \
	signoff run signoff/rtu_top_1ghz.toml -D port_views=views --early $(SPEED_TOP)/3_place.def \
	    || status=1; \
	exit $$status
