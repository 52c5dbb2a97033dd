# =============================================================================
# flow.mk : technology, synthesis and layout stages
# =============================================================================

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
TOP_UNITS := rtl/rtu_top.sv rtl/rtu_status.sv rtl/rtu_limiter.sv rtl/rtu_timebase.sv \
             rtl/rtu_cfg_decoder.sv rtl/rtu_reset.sv
PORT_RTL  ?= rtl/rtu_pkg.sv $(filter-out rtl/rtu_pkg.sv $(TOP_UNITS),$(wildcard rtl/*.sv))
TOP_RTL   ?= rtl/rtu_pkg.sv $(filter-out rtl/rtu_pkg.sv,$(wildcard rtl/*.sv))

FLOW_LIB  := flow/lib/setup.tcl flow/lib/platform.tcl
PLATFORM  := $(BUILD)/platform/config.mk

# -----------------------------------------------------------------------------
# Technology
# -----------------------------------------------------------------------------
.PHONY: platform
platform: $(PLATFORM)

$(PLATFORM): tech/make_platform.tcl
	tclsh tech/make_platform.tcl $(BUILD)/platform

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
$(BUILD)/rtu_port/synth.v: $(PORT_RTL) constraints/rtu_port_func.sdc tools/synth.tcl $(PLATFORM)
	$(call synthesize,rtu_port,constraints/rtu_port_func.sdc,$(PORT_RTL))

$(BUILD)/rtu_top/synth.v: $(TOP_RTL) constraints/rtu_top_func.sdc tools/synth.tcl $(PLATFORM)
	$(call synthesize,rtu_top,constraints/rtu_top_func.sdc,$(TOP_RTL))

# -----------------------------------------------------------------------------
# Layout stages, each restarting from the database of the one before
# -----------------------------------------------------------------------------
$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/synth.v $(FLOW_LIB) flow/lib/floorplan.tcl \
                            flow/lib/scan.tcl flow/%/setup.tcl flow/%/floorplan.tcl
	$(call layout,$*,floorplan)

$(BUILD)/%/3_global.odb: $(BUILD)/%/2_floorplan.odb flow/lib/global.tcl
	$(call layout,$*,global)

$(BUILD)/%/3_place.odb: $(BUILD)/%/3_global.odb flow/lib/place.tcl flow/%/eco.tcl
	$(call layout,$*,place)

$(BUILD)/%/4_clock.odb: $(BUILD)/%/3_place.odb flow/lib/clock.tcl flow/lib/timing.tcl flow/%/clock.tcl
	$(call layout,$*,clock)

# Per-level targets
LEVELS := rtu_port rtu_top
.PHONY: $(foreach level,$(LEVELS),$(level)-synth $(level)-floorplan $(level)-global $(level)-place $(level)-clock)
$(foreach level,$(LEVELS),$(eval $(level)-synth:     $(BUILD)/$(level)/synth.v))
$(foreach level,$(LEVELS),$(eval $(level)-floorplan: $(BUILD)/$(level)/2_floorplan.odb))
$(foreach level,$(LEVELS),$(eval $(level)-global:    $(BUILD)/$(level)/3_global.odb))
$(foreach level,$(LEVELS),$(eval $(level)-place:     $(BUILD)/$(level)/3_place.odb))
$(foreach level,$(LEVELS),$(eval $(level)-clock:     $(BUILD)/$(level)/4_clock.odb))

# -----------------------------------------------------------------------------
# Continuous integration: partition through global placement
# -----------------------------------------------------------------------------
.PHONY: ci-flow
ci-flow: $(BUILD)/rtu_port/3_global.odb
	$(call layout,rtu_port,checks,STAGE=3_global)
	$(call unmatched_constraints,$(BUILD)/rtu_port/logs/checks.log)
	$(call equivalence,rtu_port,$(BUILD)/rtu_port/3_global.v,core_clk,$(PORT_RTL))

# Early sign-off of both placed levels: both run, and either failing fails.
# CI runs the top's alone (ci-early-top), and the partition's on its ECO
# database (ci-eco).
.PHONY: ci-early ci-early-top
ci-early: $(BUILD)/rtu_port/3_place.odb ci-early-top
	signoff run signoff/rtu_port.toml --early $(BUILD)/rtu_port/3_place.def

ci-early-top: $(BUILD)/rtu_top/3_place.odb
	signoff run signoff/rtu_top.toml -D port_views=views --early $(BUILD)/rtu_top/3_place.def

.PHONY: clean-%
clean-%:
	rm -rf $(BUILD)/$*

# -----------------------------------------------------------------------------
# Partition views for the top
# -----------------------------------------------------------------------------
PORT_VIEWS := $(BUILD)/rtu_port/views/rtu_port.lef

$(PORT_VIEWS): $(BUILD)/rtu_port/3_place.odb flow/lib/views.tcl constraints/rtu_port_func.sdc
	$(call layout,rtu_port,views,CORNER=SS)
	$(call layout,rtu_port,views,CORNER=TT)
	$(call layout,rtu_port,views,CORNER=FF)

.PHONY: rtu_port-views
rtu_port-views: $(PORT_VIEWS)

$(BUILD)/rtu_top/2_floorplan.odb: $(PORT_VIEWS)

# -----------------------------------------------------------------------------
# Bump feed points in the top's sign-off configuration
# -----------------------------------------------------------------------------
.PHONY: power-sources
power-sources: $(BUILD)/rtu_top/2_floorplan.odb
	$(call layout,rtu_top,power_sources,SIGNOFF_CONFIG=$(CURDIR)/signoff/rtu_top.toml)
	grep 'power sources:' $(BUILD)/rtu_top/logs/power_sources.log

# Static IR drop of the top at those points, against the specification's share
.PHONY: rtu_top-ir
rtu_top-ir: $(BUILD)/rtu_top/3_place.odb
	$(call layout,rtu_top,ir)
	grep '^ir:' $(BUILD)/rtu_top/logs/ir.log
