# =============================================================================
# top.mk : top back end on the routed partition
# =============================================================================

# From the clock tree on, the top reads the routed partition's views, whose
# clock pin carries the partition's own tree
TOP_ENV     = PORT_VIEWS=$(REAL_BUILD)/rtu_port/routed_views
TOP_BACKEND = flow/lib/timing.tcl $(ROUTED_VIEWS)

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------
$(BUILD)/rtu_top/4_clock.odb: $(BUILD)/rtu_top/3_place.odb flow/lib/clock.tcl \
                              flow/rtu_top/clock.tcl $(TOP_BACKEND)
	$(call layout,rtu_top,clock,$(TOP_ENV))

$(BUILD)/rtu_top/5_1_global_route.odb: $(BUILD)/rtu_top/4_clock.odb flow/lib/global_route.tcl \
                                       flow/rtu_top/route.tcl $(wildcard $(LAYOUT_HOOKS)/rtu_top_route.tcl) \
                                       $(TOP_BACKEND)
	$(call layout,rtu_top,global_route,$(TOP_ENV))

$(BUILD)/rtu_top/5_route.odb: $(BUILD)/rtu_top/5_1_global_route.odb flow/lib/route.tcl
	$(call layout,rtu_top,route,$(TOP_ENV))

$(BUILD)/rtu_top/6_final.odb: $(BUILD)/rtu_top/5_route.odb flow/lib/finish.tcl $(TOP_BACKEND)
	$(call layout,rtu_top,finish,$(TOP_ENV))

$(BUILD)/rtu_top/7_eco.odb: $(BUILD)/rtu_top/6_final.odb flow/lib/eco.tcl $(TOP_BACKEND)
	$(call layout,rtu_top,eco,$(TOP_ENV))

.PHONY: rtu_top-global-route rtu_top-route rtu_top-finish rtu_top-eco rtu_top-gds
rtu_top-global-route: $(BUILD)/rtu_top/5_1_global_route.odb
rtu_top-route:        $(BUILD)/rtu_top/5_route.odb
rtu_top-finish:       $(BUILD)/rtu_top/6_final.odb
rtu_top-eco:          $(BUILD)/rtu_top/7_eco.odb
rtu_top-gds:          $(BUILD)/rtu_top/final.gds

# -----------------------------------------------------------------------------
# GDS: the top's DEF with the cells' layouts and the partition's GDS
# -----------------------------------------------------------------------------
# The top's GDS depends on the partition's GDS and abstract, so that a changed
# partition is merged again. The top's sign-off names the routed views in
# build/rtu_port/routed_views (signoff/rtu_top.toml, port_views).
PORT_GDS := $(BUILD)/rtu_port/final.gds

$(BUILD)/rtu_top/final.gds: $(BUILD)/rtu_top/7_eco.odb $(PORT_GDS) $(ROUTED_VIEWS) \
                            flow/lib/merge_gds.py flow/lib/view_list.tcl
	klayout -zz -rd design=$(REAL_BUILD)/rtu_top/final.def -rd out=$(REAL_BUILD)/rtu_top/final.gds \
	    -rd tech=$(REAL_BUILD)/platform/KLayout/asap7.lyt \
	    -rd lefs="$$($(VIEW_LIST) lef) $(REAL_BUILD)/rtu_port/routed_views/rtu_port.lef" \
	    -rd gds="$$($(VIEW_LIST) gds) $(REAL_BUILD)/rtu_port/final.gds" -rd empty='fake.*' \
	    -r flow/lib/merge_gds.py > $(BUILD)/rtu_top/logs/gds.log 2>&1 \
	    || (tail -20 $(BUILD)/rtu_top/logs/gds.log; exit 1)

# -----------------------------------------------------------------------------
# Top views from the routed layout, one corner a session
# -----------------------------------------------------------------------------
# Written as the partition's are: its own extraction, the built tree, no port
# drivers, and the routed partition views inside
TOP_VIEWS := $(BUILD)/rtu_top/routed_views/rtu_top.lef

$(TOP_VIEWS): $(BUILD)/rtu_top/7_eco.odb $(ROUTED_VIEWS) flow/lib/views.tcl constraints/rtu_top_func.sdc
	$(call layout,rtu_top,views,$(TOP_ENV) STAGE=7_eco CORNER=SS)
	$(call layout,rtu_top,views,$(TOP_ENV) STAGE=7_eco CORNER=TT)
	$(call layout,rtu_top,views,$(TOP_ENV) STAGE=7_eco CORNER=FF)

.PHONY: rtu_top-routed-views
rtu_top-routed-views: $(TOP_VIEWS)
