# =============================================================================
# metal.mk : release 3.2, the queue-depth fix in metal on release 3.1
# =============================================================================
# The fix stage edits release 3.1's routed partition (build/rtu_port_spare)
# into build/rtu_port_metal; the top keeps release 3.1's routed database in
# build/rtu_top_metal and is timed with the fixed partition's views.

METAL_PORT := $(BUILD)/rtu_port_metal
METAL_TOP  := $(BUILD)/rtu_top_metal

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------
# Release 3.2's patches follow the flow-hash ones in a copy of their own
METAL_PATCHES := $(ECO_PATCHES) eco/rtl_queue_depth.patch eco/tb_queue_depth.patch
METAL_DIR     := $(BUILD)/metal
METAL_SRC     := $(METAL_DIR)/src
METAL_STAMP   := $(METAL_SRC)/.patched
METAL_DESIGNS := $(METAL_DIR)/design_metal.json $(METAL_DIR)/rtu_port_metal.json

$(METAL_STAMP): $(METAL_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv)
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r rtl tb $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do \
	    patch -p1 -d $(METAL_SRC) --no-backup-if-mismatch -F 0 < $$patch || exit 1; \
	done
	touch $@

$(METAL_DIR)/design_metal.json: design.json eco/design.py eco/bench_runs.txt $(METAL_STAMP)
	python3 eco/design.py design.json $@ eco/bench_runs.txt --period 1.0 --sources $(METAL_SRC) \
	    --flow flow/rtu_top_metal/setup.tcl constraints/rtu_top_1ghz_func.sdc constraints/rtu_top_shift.sdc

$(METAL_DIR)/rtu_port_metal.json: designs/rtu_port.json eco/design.py eco/bench_runs.txt $(METAL_STAMP)
	python3 eco/design.py designs/rtu_port.json $@ eco/bench_runs.txt --period 1.0 --sources $(METAL_SRC) \
	    --flow flow/rtu_port_metal/setup.tcl constraints/rtu_port_1ghz_func.sdc constraints/rtu_port_shift.sdc

.PHONY: metal-sources
metal-sources: $(METAL_STAMP) $(METAL_DESIGNS)

METAL_PORT_RTL = $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(PORT_RTL))
METAL_TOP_RTL  = $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(TOP_RTL))

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL at 1.0 ns, which the final netlists are proved against
# -----------------------------------------------------------------------------
$(METAL_PORT)/synth.v: $(METAL_STAMP) constraints/rtu_port_1ghz_func.sdc tools/synth.tcl $(PLATFORM)
	$(call synthesize_in,rtu_port,rtu_port_metal,constraints/rtu_port_1ghz_func.sdc,$(METAL_PORT_RTL))

$(METAL_TOP)/synth.v: $(METAL_STAMP) constraints/rtu_top_1ghz_func.sdc tools/synth.tcl $(PLATFORM)
	$(call synthesize_in,rtu_top,rtu_top_metal,constraints/rtu_top_1ghz_func.sdc,$(METAL_TOP_RTL))

# -----------------------------------------------------------------------------
# Partition: the fix stage on release 3.1's routed database
# -----------------------------------------------------------------------------
METAL_PORT_INPUTS := $(SPARE_PORT)/7_eco.odb eco/queue_depth_gates.txt flow/lib/metal_fix.tcl \
                     flow/lib/timing.tcl $(FLOW_LIB) flow/rtu_port_metal/setup.tcl flow/rtu_port_spare/setup.tcl

$(METAL_PORT)/8_depth.odb: $(METAL_PORT_INPUTS)
	$(call layout_script,rtu_port,rtu_port_metal,flow/lib/metal_fix.tcl,metal_fix, \
	    LEVEL=rtu_port_metal START_DIR=$(REAL_BUILD)/rtu_port_spare)

# Planning run: the edit in memory, its global route, estimated timing and a
# netlist, no database
.PHONY: metal-plan
metal-plan: $(METAL_PORT_INPUTS)
	$(call layout_script,rtu_port,rtu_port_metal,flow/lib/metal_fix.tcl,metal_plan, \
	    LEVEL=rtu_port_metal START_DIR=$(REAL_BUILD)/rtu_port_spare METAL_PLAN=1)

$(METAL_PORT)/final.gds: $(METAL_PORT)/8_depth.odb flow/lib/merge_gds.py flow/lib/view_list.tcl
	klayout -zz -rd design=$(REAL_BUILD)/rtu_port_metal/final.def -rd out=$(REAL_BUILD)/rtu_port_metal/final.gds \
	    -rd tech=$(REAL_BUILD)/platform/KLayout/asap7.lyt \
	    -rd lefs="$$($(VIEW_LIST) lef)" -rd gds="$$($(VIEW_LIST) gds)" -rd empty='fake.*' \
	    -r flow/lib/merge_gds.py > $(METAL_PORT)/logs/gds.log 2>&1 \
	    || (tail -20 $(METAL_PORT)/logs/gds.log; exit 1)

METAL_PORT_VIEWS := $(METAL_PORT)/routed_views/rtu_port.lef

$(METAL_PORT_VIEWS): $(METAL_PORT)/8_depth.odb flow/lib/views.tcl constraints/rtu_port_1ghz_func.sdc
	$(call layout,rtu_port_metal,views,STAGE=8_depth CORNER=SS)
	$(call layout,rtu_port_metal,views,STAGE=8_depth CORNER=TT)
	$(call layout,rtu_port_metal,views,STAGE=8_depth CORNER=FF)

# -----------------------------------------------------------------------------
# Top: release 3.1's routed database with the fixed partition inside
# -----------------------------------------------------------------------------
METAL_TOP_ENV = PORT_VIEWS=$(REAL_BUILD)/rtu_port_metal/routed_views

$(METAL_TOP)/8_depth.odb: $(SPARE_TOP)/7_eco.odb $(METAL_PORT_VIEWS) flow/lib/metal_keep.tcl flow/lib/timing.tcl \
                          $(FLOW_LIB) flow/rtu_top_metal/setup.tcl flow/rtu_top_spare/setup.tcl
	$(call layout,rtu_top_metal,metal_keep,$(METAL_TOP_ENV) START_DIR=$(REAL_BUILD)/rtu_top_spare)

$(METAL_TOP)/final.gds: $(METAL_TOP)/8_depth.odb $(METAL_PORT)/final.gds $(METAL_PORT_VIEWS) \
                        flow/lib/merge_gds.py flow/lib/view_list.tcl
	klayout -zz -rd design=$(REAL_BUILD)/rtu_top_metal/final.def \
	    -rd out=$(REAL_BUILD)/rtu_top_metal/final.gds \
	    -rd tech=$(REAL_BUILD)/platform/KLayout/asap7.lyt \
	    -rd lefs="$$($(VIEW_LIST) lef) $(REAL_BUILD)/rtu_port_metal/routed_views/rtu_port.lef" \
	    -rd gds="$$($(VIEW_LIST) gds) $(REAL_BUILD)/rtu_port_metal/final.gds" -rd empty='fake.*' \
	    -r flow/lib/merge_gds.py > $(METAL_TOP)/logs/gds.log 2>&1 \
	    || (tail -20 $(METAL_TOP)/logs/gds.log; exit 1)

METAL_TOP_VIEWS := $(METAL_TOP)/routed_views/rtu_top.lef

$(METAL_TOP_VIEWS): $(METAL_TOP)/8_depth.odb $(METAL_PORT_VIEWS) flow/lib/views.tcl \
                    constraints/rtu_top_1ghz_func.sdc
	$(call layout,rtu_top_metal,views,$(METAL_TOP_ENV) STAGE=8_depth CORNER=SS)
	$(call layout,rtu_top_metal,views,$(METAL_TOP_ENV) STAGE=8_depth CORNER=TT)
	$(call layout,rtu_top_metal,views,$(METAL_TOP_ENV) STAGE=8_depth CORNER=FF)

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
.PHONY: metal-layout rtu_port_metal-fix rtu_top_metal-keep
rtu_port_metal-fix: $(METAL_PORT)/8_depth.odb
rtu_top_metal-keep: $(METAL_TOP)/8_depth.odb

metal-layout: $(METAL_PORT)/synth.v $(METAL_TOP)/synth.v $(METAL_PORT)/final.gds $(METAL_PORT_VIEWS) \
              $(METAL_TOP)/final.gds $(METAL_TOP_VIEWS)

# -----------------------------------------------------------------------------
# Changes against release 3.1
# -----------------------------------------------------------------------------
# Cells, nets and layers of each level's final DEF against release 3.1's,
# and the GDS layers that differ (doc/metal_masks.txt, committed)
METAL_DIFF := scripts/metal_diff.py

.PHONY: metal-diff metal-diff-case
metal-diff: $(METAL_PORT)/8_depth.odb $(METAL_TOP)/8_depth.odb
	python3 $(METAL_DIFF) $(SPARE_PORT)/final.def $(METAL_PORT)/final.def --nets $(METAL_PORT)/reports/8_depth_nets.txt
	python3 $(METAL_DIFF) $(SPARE_TOP)/final.def $(METAL_TOP)/final.def
	cmp $(SPARE_TOP)/final.def $(METAL_TOP)/final.def
	@echo "PASS top: the final DEF is release 3.1's byte for byte"

# A cell moved by one site must be refused
metal-diff-case: $(METAL_PORT)/8_depth.odb
	sed -f tests/cases/metal_diff_moved.sed $(METAL_PORT)/final.def > $(METAL_PORT)/metal_diff_case.def
	! python3 $(METAL_DIFF) $(SPARE_PORT)/final.def $(METAL_PORT)/metal_diff_case.def \
	    --nets $(METAL_PORT)/reports/8_depth_nets.txt > $(METAL_PORT)/logs/metal_diff_case.log 2>&1
	grep -q '^FAIL cells' $(METAL_PORT)/logs/metal_diff_case.log
	@echo "metal diff: the layout with a moved cell is refused"

doc/metal_masks.txt: $(SPARE_PORT)/final.gds $(METAL_PORT)/final.gds $(SPARE_TOP)/final.gds $(METAL_TOP)/final.gds \
                     scripts/gds_layers.py
	klayout -b -rd pairs="rtu_port $(REAL_BUILD)/rtu_port_spare/final.gds $(REAL_BUILD)/rtu_port_metal/final.gds \
	    rtu_top $(REAL_BUILD)/rtu_top_spare/final.gds $(REAL_BUILD)/rtu_top_metal/final.gds" \
	    -rd out=$(CURDIR)/$@ -rd lyp=$(REAL_BUILD)/platform/KLayout/asap7.lyp -r scripts/gds_layers.py

.PHONY: metal-masks
metal-masks: doc/metal_masks.txt

# -----------------------------------------------------------------------------
# Continuous integration: the partition's fix
# -----------------------------------------------------------------------------
# Release 3.1's partition to its routed database, the fix stage on it, the
# change against the base with its refused case, the equivalence of the
# fixed netlist with the patched RTL, and the early sign-off of its DEF
.PHONY: ci-metal
ci-metal: $(METAL_PORT)/8_depth.odb $(METAL_PORT)/synth.v $(METAL_DESIGNS)
	python3 $(METAL_DIFF) $(SPARE_PORT)/final.def $(METAL_PORT)/final.def --nets $(METAL_PORT)/reports/8_depth_nets.txt
	$(MAKE) metal-diff-case
	$(call equivalence,rtu_port_metal,$(METAL_PORT)/final.v,core_clk,$(METAL_PORT_RTL))
	signoff run signoff/rtu_port_metal.toml --early $(METAL_PORT)/final.def
