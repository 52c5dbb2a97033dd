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
                                       flow/rtu_top/route.tcl $(TOP_BACKEND)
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
