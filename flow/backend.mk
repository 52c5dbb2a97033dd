# =============================================================================
# backend.mk : routing, final layout, GDS and routed views
# =============================================================================

BACKEND_LEVELS := rtu_port
VIEW_LIST       = PLATFORM_DIR=$(REAL_BUILD)/platform tclsh flow/lib/view_list.tcl

# -----------------------------------------------------------------------------
# Layout stages after the clock tree
# -----------------------------------------------------------------------------
$(BUILD)/%/5_1_global_route.odb: $(BUILD)/%/4_clock.odb flow/lib/global_route.tcl \
                                 flow/lib/timing.tcl flow/%/route.tcl
	$(call layout,$*,global_route)

$(BUILD)/%/5_route.odb: $(BUILD)/%/5_1_global_route.odb flow/lib/route.tcl
	$(call layout,$*,route)

$(BUILD)/%/6_final.odb: $(BUILD)/%/5_route.odb flow/lib/finish.tcl flow/lib/timing.tcl
	$(call layout,$*,finish)

# Repair on the extraction, which also writes final.odb, final.def and final.v
$(BUILD)/%/7_eco.odb: $(BUILD)/%/6_final.odb flow/lib/eco.tcl flow/lib/timing.tcl
	$(call layout,$*,eco)

# -----------------------------------------------------------------------------
# GDS: the routed DEF with the cells' layouts
# -----------------------------------------------------------------------------
# The SRAMs have no layout in the kit and stay empty cells.
$(BUILD)/%/final.gds: $(BUILD)/%/7_eco.odb flow/lib/merge_gds.py flow/lib/view_list.tcl
	klayout -zz -rd design=$(REAL_BUILD)/$*/final.def -rd out=$(REAL_BUILD)/$*/final.gds \
	    -rd tech=$(REAL_BUILD)/platform/KLayout/asap7.lyt \
	    -rd lefs="$$($(VIEW_LIST) lef)" -rd gds="$$($(VIEW_LIST) gds)" -rd empty='fake.*' \
	    -r flow/lib/merge_gds.py > $(BUILD)/$*/logs/gds.log 2>&1 \
	    || (tail -20 $(BUILD)/$*/logs/gds.log; exit 1)

# -----------------------------------------------------------------------------
# Partition views from the routed layout, one corner a session
# -----------------------------------------------------------------------------
ROUTED_VIEWS := $(BUILD)/rtu_port/routed_views/rtu_port.lef

$(ROUTED_VIEWS): $(BUILD)/rtu_port/7_eco.odb flow/lib/views.tcl constraints/rtu_port_func.sdc
	$(call layout,rtu_port,views,STAGE=7_eco CORNER=SS)
	$(call layout,rtu_port,views,STAGE=7_eco CORNER=TT)
	$(call layout,rtu_port,views,STAGE=7_eco CORNER=FF)

.PHONY: rtu_port-routed-views
rtu_port-routed-views: $(ROUTED_VIEWS)

# -----------------------------------------------------------------------------
# Per-level targets
# -----------------------------------------------------------------------------
.PHONY: $(foreach level,$(BACKEND_LEVELS),$(level)-global-route $(level)-route $(level)-finish $(level)-eco $(level)-gds)
$(foreach level,$(BACKEND_LEVELS),$(eval $(level)-global-route: $(BUILD)/$(level)/5_1_global_route.odb))
$(foreach level,$(BACKEND_LEVELS),$(eval $(level)-route:        $(BUILD)/$(level)/5_route.odb))
$(foreach level,$(BACKEND_LEVELS),$(eval $(level)-finish:       $(BUILD)/$(level)/6_final.odb))
$(foreach level,$(BACKEND_LEVELS),$(eval $(level)-eco:          $(BUILD)/$(level)/7_eco.odb))
$(foreach level,$(BACKEND_LEVELS),$(eval $(level)-gds:          $(BUILD)/$(level)/final.gds))
