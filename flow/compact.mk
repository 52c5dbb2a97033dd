# =============================================================================
# compact.mk : release 2.0, release 1.1's function in smaller outlines
# =============================================================================
# Both levels are laid out anew from a fresh synthesis of the patched RTL
# (build/eco/src, make eco-sources), each in its own folder and with the
# settings of flow/LEVEL. The layout stages are the generic ones of flow.mk
# and backend.mk; the top's later stages read the compact partition's views.

COMPACT_PORT := $(BUILD)/rtu_port_compact
COMPACT_TOP  := $(BUILD)/rtu_top_compact

# -----------------------------------------------------------------------------
# Synthesis of release 1.1's RTL
# -----------------------------------------------------------------------------
$(COMPACT_PORT)/synth.v: $(ECO_STAMP) constraints/rtu_port_func.sdc tools/synth.tcl $(PLATFORM)
	$(call synthesize_in,rtu_port,rtu_port_compact,constraints/rtu_port_func.sdc,$(ECO_PORT_RTL))

$(COMPACT_TOP)/synth.v: $(ECO_STAMP) constraints/rtu_top_func.sdc tools/synth.tcl $(PLATFORM)
	$(call synthesize_in,rtu_top,rtu_top_compact,constraints/rtu_top_func.sdc,$(ECO_TOP_RTL))

# -----------------------------------------------------------------------------
# Partition views: placed (for the top's floorplan and placement) and routed
# -----------------------------------------------------------------------------
COMPACT_PORT_PLACED := $(COMPACT_PORT)/views/rtu_port.lef
COMPACT_PORT_VIEWS  := $(COMPACT_PORT)/routed_views/rtu_port.lef

$(COMPACT_PORT_PLACED): $(COMPACT_PORT)/3_place.odb flow/lib/views.tcl constraints/rtu_port_func.sdc
	$(call layout,rtu_port_compact,views,CORNER=SS)
	$(call layout,rtu_port_compact,views,CORNER=TT)
	$(call layout,rtu_port_compact,views,CORNER=FF)

$(COMPACT_PORT_VIEWS): $(COMPACT_PORT)/7_eco.odb flow/lib/views.tcl constraints/rtu_port_func.sdc
	$(call layout,rtu_port_compact,views,STAGE=7_eco CORNER=SS)
	$(call layout,rtu_port_compact,views,STAGE=7_eco CORNER=TT)
	$(call layout,rtu_port_compact,views,STAGE=7_eco CORNER=FF)

# -----------------------------------------------------------------------------
# Top stages after placement, on the routed compact partition
# -----------------------------------------------------------------------------
COMPACT_TOP_ENV     = PORT_VIEWS=$(REAL_BUILD)/rtu_port_compact/routed_views
COMPACT_TOP_BACKEND = flow/lib/timing.tcl $(COMPACT_PORT_VIEWS)

$(COMPACT_TOP)/2_floorplan.odb: $(COMPACT_PORT_PLACED)

$(COMPACT_TOP)/4_clock.odb: $(COMPACT_TOP)/3_place.odb flow/lib/clock.tcl \
                            flow/rtu_top_compact/clock.tcl $(COMPACT_TOP_BACKEND)
	$(call layout,rtu_top_compact,clock,$(COMPACT_TOP_ENV))

$(COMPACT_TOP)/5_1_global_route.odb: $(COMPACT_TOP)/4_clock.odb flow/lib/global_route.tcl \
                                     flow/rtu_top_compact/route.tcl \
                                     $(wildcard $(LAYOUT_HOOKS)/rtu_top_route.tcl) $(COMPACT_TOP_BACKEND)
	$(call layout,rtu_top_compact,global_route,$(COMPACT_TOP_ENV))

$(COMPACT_TOP)/5_route.odb: $(COMPACT_TOP)/5_1_global_route.odb flow/lib/route.tcl
	$(call layout,rtu_top_compact,route,$(COMPACT_TOP_ENV))

$(COMPACT_TOP)/6_final.odb: $(COMPACT_TOP)/5_route.odb flow/lib/finish.tcl $(COMPACT_TOP_BACKEND)
	$(call layout,rtu_top_compact,finish,$(COMPACT_TOP_ENV))

$(COMPACT_TOP)/7_eco.odb: $(COMPACT_TOP)/6_final.odb flow/lib/eco.tcl $(COMPACT_TOP_BACKEND)
	$(call layout,rtu_top_compact,eco,$(COMPACT_TOP_ENV))

# The top's GDS with the compact partition's inside
$(COMPACT_TOP)/final.gds: $(COMPACT_TOP)/7_eco.odb $(COMPACT_PORT)/final.gds $(COMPACT_PORT_VIEWS) \
                          flow/lib/merge_gds.py flow/lib/view_list.tcl
	klayout -zz -rd design=$(REAL_BUILD)/rtu_top_compact/final.def \
	    -rd out=$(REAL_BUILD)/rtu_top_compact/final.gds \
	    -rd tech=$(REAL_BUILD)/platform/KLayout/asap7.lyt \
	    -rd lefs="$$($(VIEW_LIST) lef) $(REAL_BUILD)/rtu_port_compact/routed_views/rtu_port.lef" \
	    -rd gds="$$($(VIEW_LIST) gds) $(REAL_BUILD)/rtu_port_compact/final.gds" -rd empty='fake.*' \
	    -r flow/lib/merge_gds.py > $(COMPACT_TOP)/logs/gds.log 2>&1 \
	    || (tail -20 $(COMPACT_TOP)/logs/gds.log; exit 1)

# The top's views with the compact partition's inside
COMPACT_TOP_VIEWS := $(COMPACT_TOP)/routed_views/rtu_top.lef

$(COMPACT_TOP_VIEWS): $(COMPACT_TOP)/7_eco.odb $(COMPACT_PORT_VIEWS) flow/lib/views.tcl \
                      constraints/rtu_top_func.sdc
	$(call layout,rtu_top_compact,views,$(COMPACT_TOP_ENV) STAGE=7_eco CORNER=SS)
	$(call layout,rtu_top_compact,views,$(COMPACT_TOP_ENV) STAGE=7_eco CORNER=TT)
	$(call layout,rtu_top_compact,views,$(COMPACT_TOP_ENV) STAGE=7_eco CORNER=FF)

# -----------------------------------------------------------------------------
# Per-level targets
# -----------------------------------------------------------------------------
COMPACT_STAGES := synth.v 2_floorplan.odb 3_global.odb 3_place.odb 4_clock.odb \
                  5_1_global_route.odb 5_route.odb 6_final.odb 7_eco.odb final.gds
COMPACT_NAMES  := synth floorplan global place clock global-route route finish eco gds
.PHONY: $(foreach level,rtu_port_compact rtu_top_compact,$(addprefix $(level)-,$(COMPACT_NAMES)))
$(foreach level,rtu_port_compact rtu_top_compact,$(foreach i,1 2 3 4 5 6 7 8 9 10, \
    $(eval $(level)-$(word $(i),$(COMPACT_NAMES)): $(BUILD)/$(level)/$(word $(i),$(COMPACT_STAGES)))))

.PHONY: compact-layout
compact-layout: $(COMPACT_PORT)/final.gds $(COMPACT_PORT_VIEWS) $(COMPACT_TOP)/final.gds $(COMPACT_TOP_VIEWS)

# Bump feed points of the compact top (signoff/rtu_top_compact.toml) and its
# IR estimate at placement
.PHONY: compact-power-sources rtu_top_compact-ir
compact-power-sources: $(COMPACT_TOP)/2_floorplan.odb
	$(call layout,rtu_top_compact,power_sources,SIGNOFF_CONFIG=$(CURDIR)/signoff/rtu_top_compact.toml)
	grep 'power sources:' $(COMPACT_TOP)/logs/power_sources.log

rtu_top_compact-ir: $(COMPACT_TOP)/3_place.odb
	$(call layout,rtu_top_compact,ir)
	grep '^ir:' $(COMPACT_TOP)/logs/ir.log

# -----------------------------------------------------------------------------
# Continuous integration: the compact partition through global placement
# -----------------------------------------------------------------------------
.PHONY: ci-compact-flow ci-compact-early
ci-compact-flow: $(COMPACT_PORT)/3_global.odb
	$(call layout,rtu_port_compact,checks,STAGE=3_global)
	$(call unmatched_constraints,$(COMPACT_PORT)/logs/checks.log)
	$(call equivalence,rtu_port_compact,$(COMPACT_PORT)/3_global.v,core_clk,$(ECO_PORT_RTL))

# Early sign-off of both placed compact levels; both run, either failing fails
ci-compact-early: $(COMPACT_PORT)/3_place.odb $(COMPACT_TOP)/3_place.odb $(ECO_DESIGNS)
	status=0; \
	signoff run signoff/rtu_port_compact.toml --early $(COMPACT_PORT)/3_place.def || status=1; \
	signoff run signoff/rtu_top_compact.toml -D port_views=views --early $(COMPACT_TOP)/3_place.def \
	    || status=1; \
	exit $$status
