# =============================================================================
# eco.mk : release 1.1, the flow-hash ECO on the routed release 1.0
# =============================================================================

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------
# The released RTL and testbench stay as they are; the flow-hash patches are
# applied to a copy of them in build/eco/src. Release 3.2's patches follow
# them in a copy of its own (flow/metal.mk).
ECO_PATCHES := eco/rtl_flow_hash.patch eco/tb_flow_hash.patch
ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_STAMP   := $(ECO_SRC)/.patched
ECO_DESIGNS := $(ECO_DIR)/design.json $(ECO_DIR)/rtu_port.json

$(ECO_STAMP): $(ECO_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch -F 0 < $$patch || exit 1; \
	done
	touch $@

$(ECO_DIR)/design.json: design.json eco/design.py eco/bench_runs.txt $(ECO_STAMP)
	python3 eco/design.py design.json $@ eco/bench_runs.txt

$(ECO_DIR)/rtu_port.json: designs/rtu_port.json eco/design.py eco/bench_runs.txt $(ECO_STAMP)
	python3 eco/design.py designs/rtu_port.json $@ eco/bench_runs.txt

.PHONY: eco-sources
eco-sources: $(ECO_STAMP) $(ECO_DESIGNS)

# -----------------------------------------------------------------------------
# Partition: the ECO stage on the routed release 1.0
# -----------------------------------------------------------------------------
# Reads build/rtu_port/final.odb and its extraction, and writes the ECO
# database, final.odb, final.def, final.v and the extraction in build/rtu_port_eco
ECO_PORT := $(BUILD)/rtu_port_eco

$(ECO_PORT)/8_flow_hash.odb: $(BUILD)/rtu_port/7_eco.odb flow/rtu_port/eco_flow_hash.tcl \
                             flow/lib/eco_round.tcl $(FLOW_LIB) flow/lib/timing.tcl flow/rtu_port/setup.tcl
	$(call layout_script,rtu_port,rtu_port_eco,flow/rtu_port/eco_flow_hash.tcl,eco_flow_hash, \
	    START_DIR=$(REAL_BUILD)/rtu_port)

.PHONY: rtu_port-eco-hash
rtu_port-eco-hash: $(ECO_PORT)/8_flow_hash.odb

# The patched RTL of each level, as the released lists name it
ECO_PORT_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(PORT_RTL))
ECO_TOP_RTL  = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))

# Synthesis of the patched RTL, which the ECO netlist is proved against
$(ECO_PORT)/synth.v: $(ECO_STAMP) constraints/rtu_port_func.sdc tools/synth.tcl $(PLATFORM)
	$(call synthesize_in,rtu_port,rtu_port_eco,constraints/rtu_port_func.sdc,$(ECO_PORT_RTL))

# -----------------------------------------------------------------------------
# Partition GDS and routed views
# -----------------------------------------------------------------------------
$(ECO_PORT)/final.gds: $(ECO_PORT)/8_flow_hash.odb flow/lib/merge_gds.py flow/lib/view_list.tcl
	klayout -zz -rd design=$(REAL_BUILD)/rtu_port_eco/final.def -rd out=$(REAL_BUILD)/rtu_port_eco/final.gds \
	    -rd tech=$(REAL_BUILD)/platform/KLayout/asap7.lyt \
	    -rd lefs="$$($(VIEW_LIST) lef)" -rd gds="$$($(VIEW_LIST) gds)" -rd empty='fake.*' \
	    -r flow/lib/merge_gds.py > $(ECO_PORT)/logs/gds.log 2>&1 \
	    || (tail -20 $(ECO_PORT)/logs/gds.log; exit 1)

ECO_PORT_VIEWS := $(ECO_PORT)/routed_views/rtu_port.lef

$(ECO_PORT_VIEWS): $(ECO_PORT)/8_flow_hash.odb flow/lib/views.tcl constraints/rtu_port_func.sdc
	$(call layout_script,rtu_port,rtu_port_eco,flow/lib/views.tcl,views_SS,STAGE=8_flow_hash CORNER=SS)
	$(call layout_script,rtu_port,rtu_port_eco,flow/lib/views.tcl,views_TT,STAGE=8_flow_hash CORNER=TT)
	$(call layout_script,rtu_port,rtu_port_eco,flow/lib/views.tcl,views_FF,STAGE=8_flow_hash CORNER=FF)

# -----------------------------------------------------------------------------
# Top: a round of its own on the routed release 1.0
# -----------------------------------------------------------------------------
# The top's ECO adds buffers on the header wires that the released partition
# left unread, which the ECO partition's views now time. Nothing of the
# release moves or changes.
ECO_TOP     := $(BUILD)/rtu_top_eco
ECO_TOP_ENV  = PORT_VIEWS=$(REAL_BUILD)/rtu_port_eco/routed_views

$(ECO_TOP)/8_flow_hash.odb: $(BUILD)/rtu_top/7_eco.odb $(ECO_PORT_VIEWS) flow/rtu_top/eco_flow_hash.tcl \
                            flow/lib/eco_round.tcl $(FLOW_LIB) flow/lib/timing.tcl flow/rtu_top/setup.tcl
	$(call layout_script,rtu_top,rtu_top_eco,flow/rtu_top/eco_flow_hash.tcl,eco_flow_hash, \
	    $(ECO_TOP_ENV) START_DIR=$(REAL_BUILD)/rtu_top)

$(ECO_TOP)/final.gds: $(ECO_TOP)/8_flow_hash.odb $(ECO_PORT)/final.gds $(ECO_PORT_VIEWS) \
                      flow/lib/merge_gds.py flow/lib/view_list.tcl
	klayout -zz -rd design=$(REAL_BUILD)/rtu_top_eco/final.def -rd out=$(REAL_BUILD)/rtu_top_eco/final.gds \
	    -rd tech=$(REAL_BUILD)/platform/KLayout/asap7.lyt \
	    -rd lefs="$$($(VIEW_LIST) lef) $(REAL_BUILD)/rtu_port_eco/routed_views/rtu_port.lef" \
	    -rd gds="$$($(VIEW_LIST) gds) $(REAL_BUILD)/rtu_port_eco/final.gds" -rd empty='fake.*' \
	    -r flow/lib/merge_gds.py > $(ECO_TOP)/logs/gds.log 2>&1 \
	    || (tail -20 $(ECO_TOP)/logs/gds.log; exit 1)

# The top's views with the ECO partition's inside
ECO_TOP_VIEWS := $(ECO_TOP)/routed_views/rtu_top.lef

$(ECO_TOP_VIEWS): $(ECO_TOP)/8_flow_hash.odb $(ECO_PORT_VIEWS) flow/lib/views.tcl constraints/rtu_top_func.sdc
	$(call layout_script,rtu_top,rtu_top_eco,flow/lib/views.tcl,views_SS,$(ECO_TOP_ENV) STAGE=8_flow_hash CORNER=SS)
	$(call layout_script,rtu_top,rtu_top_eco,flow/lib/views.tcl,views_TT,$(ECO_TOP_ENV) STAGE=8_flow_hash CORNER=TT)
	$(call layout_script,rtu_top,rtu_top_eco,flow/lib/views.tcl,views_FF,$(ECO_TOP_ENV) STAGE=8_flow_hash CORNER=FF)

.PHONY: eco-layout
eco-layout: $(ECO_PORT)/synth.v $(ECO_PORT)/final.gds $(ECO_PORT_VIEWS) $(ECO_TOP)/final.gds \
            $(ECO_TOP_VIEWS)

# -----------------------------------------------------------------------------
# Sign-off configuration of the ECO top, written from the released one
# -----------------------------------------------------------------------------
signoff/rtu_top_eco.toml: signoff/rtu_top.toml eco/top_config.py
	python3 eco/top_config.py signoff/rtu_top.toml $@

.PHONY: eco-config
eco-config: signoff/rtu_top_eco.toml

# -----------------------------------------------------------------------------
# Continuous integration: the partition's ECO database
# -----------------------------------------------------------------------------
# The early sign-off on the ECO partition's DEF, and its floorplan and scan
# targets; the top's round and every whole run are left to make signoff.
.PHONY: ci-eco
ci-eco: $(ECO_PORT)/8_flow_hash.odb $(ECO_PORT)/synth.v $(ECO_DESIGNS)
	signoff run signoff/rtu_port_eco.toml --early $(ECO_PORT)/final.def
	$(MAKE) floorplan-check-port
