THREADS ?= 8
PLACE_ODB ?= $(BUILD)/3_place.odb
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KLAYOUT ?= klayout
CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)

# corners: repair at the slow and fast ones, views at all three
BACKEND_CORNERS ?= ss ff
VIEW_CORNERS ?= ss tt ff

# the TAP runs in this mode, so the timing model has arcs on its ports too
VIEW_SDC ?= constraints/tap.sdc

# clock tree
CTS_LAYERS ?= M6 M7
CTS_TRUNK_BUFFER ?= BUFx24_ASAP7_75t_SL
CTS_TRUNK_STEP ?= 100
CTS_TAP_LEVELS ?= 2
CTS_GATE_LEVEL ?= 0
CTS_LARGE_GATE ?= 0
CTS_TAP_BUFFER ?= BUFx16f_ASAP7_75t_SL
CTS_ROOT_BUFFER ?= BUFx12f_ASAP7_75t_SL
CTS_TREE_BUFFERS ?= BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
CTS_TRIM_BUFFER ?= BUFx2_ASAP7_75t_SL
CTS_LEAF_BUFFER ?= BUFx6f_ASAP7_75t_SL
CTS_TRIM_PS ?= 15
CTS_TRIM_ROUNDS ?= 8
CTS_TRIM_TARGET ?= latest
CTS_TAP_TRIM ?= output
CTS_LEAF_TRIM_PERCENT ?= 5
CTS_MACRO_LATE_PS ?= 0

# repair margins in ps
SETUP_MARGIN_PS ?= 0
HOLD_MARGIN_PS ?= 5

# routing
ROUTE_LAYER_ADJUSTMENTS ?= M2 0.5 M3 0.35 M4 0.25 M5 0.2 M6 0.15 M7 0.15

# eco: sign-off's parasitics of the routed database, one SPEF a corner
ECO_SPEF_DIR ?= $(SIGNOFF_OUT)/eco-parasitics/parasitics

CTS_VARS := CTS_LAYERS CTS_TRUNK_BUFFER CTS_TRUNK_STEP CTS_TAP_LEVELS CTS_GATE_LEVEL CTS_LARGE_GATE CTS_TAP_BUFFER \
  CTS_ROOT_BUFFER CTS_TREE_BUFFERS CTS_TRIM_BUFFER CTS_LEAF_BUFFER CTS_TRIM_PS CTS_TRIM_ROUNDS CTS_TRIM_TARGET \
  CTS_TAP_TRIM CTS_LEAF_TRIM_PERCENT CTS_MACRO_LATE_PS SETUP_MARGIN_PS HOLD_MARGIN_PS
ROUTE_VARS := CTS_LAYERS SETUP_MARGIN_PS HOLD_MARGIN_PS ROUTE_LAYER_ADJUSTMENTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
ECO_VARS := CTS_LAYERS SETUP_MARGIN_PS HOLD_MARGIN_PS ROUTE_LAYER_ADJUSTMENTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER ECO_SPEF_DIR

STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
STREAM_GDS := $(foreach tag,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

# The macros have no GDS in the kit and stay empty cells, as in a stock block.
define stream
	@echo "gds: $(2)"
	@$(KLAYOUT) -zz -rd design=$(DESIGN_TOP) -rd def_file=$(1) -rd out_file=$(2) \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(STREAM_LEFS)" \
	  -rd gds_files="$(STREAM_GDS)" -rd allow_empty='fake.*' \
	  -r $(FLOW_SCRIPTS)/stream.py > $(BUILD)/logs/$(3).log 2>&1 \
	  || { tail -n 20 $(BUILD)/logs/$(3).log; exit 1; }
endef

.PHONY: cts cts-trial route finish views eco clock-report slvt-share

cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
finish: $(BUILD)/6_final.gds
views: $(BUILD)/6_final.lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(DESIGN_TOP)_$(corner).lib)
eco: $(BUILD)/eco/6_final.gds

# clock tree, repair and detailed placement
$(BUILD)/cts.stamp: $(PLACE_ODB) flow-force
	$(call stamp,$@,$< $(CONSTRAINTS) $(FLOW_SCRIPTS)/cts.tcl $(FLOW_SCRIPTS)/common.tcl,$(CTS_VARS) BACKEND_CORNERS)

$(BUILD)/4_cts.odb: $(BUILD)/cts.stamp
	$(call run_stage,cts,$(CTS_VARS),CORNERS='$(BACKEND_CORNERS)' INPUT=$(PLACE_ODB) OUTPUT=$@ \
	  $(OPENROAD) -no_init -threads $(THREADS) -exit $(FLOW_SCRIPTS)/cts.tcl)

# the same tree on the placed design, without repair, to measure insertion and skew early
cts-trial: $(PLACE_ODB)
	$(call run_stage,cts_trial,$(CTS_VARS),CTS_TRIAL=1 CORNERS='$(BACKEND_CORNERS)' INPUT=$(PLACE_ODB) \
	  OUTPUT=$(BUILD)/4_cts_trial.odb $(OPENROAD) -no_init -threads $(THREADS) -exit $(FLOW_SCRIPTS)/cts.tcl)
	LAYOUT=$(BUILD)/4_cts_trial.odb CTS_LAYERS='$(CTS_LAYERS)' THREADS=$(THREADS) \
	  $(OPENROAD) -no_init -exit scripts/clock_report.tcl | tee $(BUILD)/reports/clock_trial.txt

# global route, repair, antennas and detailed route
$(BUILD)/route.stamp: $(BUILD)/4_cts.odb flow-force
	$(call stamp,$@,$< $(CONSTRAINTS) $(FLOW_SCRIPTS)/route.tcl $(FLOW_SCRIPTS)/common.tcl,$(ROUTE_VARS) BACKEND_CORNERS)

$(BUILD)/5_route.odb: $(BUILD)/route.stamp
	$(call run_stage,route,$(ROUTE_VARS),CORNERS='$(BACKEND_CORNERS)' INPUT=$(BUILD)/4_cts.odb OUTPUT=$@ \
	  $(OPENROAD) -no_init -threads $(THREADS) -exit $(FLOW_SCRIPTS)/route.tcl)

# fill, database, DEF, netlist, abstract and parasitics; then the GDS
$(BUILD)/finish.stamp: $(BUILD)/5_route.odb flow-force
	$(call stamp,$@,$< $(FLOW_SCRIPTS)/finish.tcl $(FLOW_SCRIPTS)/common.tcl,)

$(BUILD)/6_final.odb: $(BUILD)/finish.stamp
	$(call run_stage,finish,,CORNERS='$(BACKEND_CORNERS)' INPUT=$(BUILD)/5_route.odb OUTPUT=$@ \
	  $(OPENROAD) -no_init -threads $(THREADS) -exit $(FLOW_SCRIPTS)/finish.tcl)

$(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef $(BUILD)/6_final.lef: $(BUILD)/6_final.odb

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(FLOW_SCRIPTS)/stream.py
	$(call stream,$(BUILD)/6_final.def,$@,gds)

# Liberty views, one session a corner
$(BUILD)/$(DESIGN_TOP)_%.lib: $(BUILD)/6_final.odb $(VIEW_SDC)
	$(call run_stage,view_$*,,FINISH_STEP=view CORNERS=$* SDC=$(VIEW_SDC) INPUT=$< OUTPUT=$@ \
	  $(OPENROAD) -no_init -threads $(THREADS) -exit $(FLOW_SCRIPTS)/finish.tcl)

# eco on the routed database: sign-off's extraction of it, then repair and a routing patch,
# then finish again; the layout that is signed off is the eco folder's
$(BUILD)/eco/parasitics.done: $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/eco
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --only parasitics --out $(SIGNOFF_OUT)/eco-parasitics
	test -s $(ECO_SPEF_DIR)/SS.spef && test -s $(ECO_SPEF_DIR)/FF.spef
	touch $@

$(BUILD)/eco.stamp: $(BUILD)/eco/parasitics.done flow-force
	$(call stamp,$@,$(BUILD)/6_final.odb $(ECO_SPEF_DIR)/SS.spef $(ECO_SPEF_DIR)/FF.spef $(CONSTRAINTS) \
	  $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/common.tcl,$(ECO_VARS) BACKEND_CORNERS)

$(BUILD)/eco/5_route.odb: $(BUILD)/eco.stamp
	ln -sfn ../1_synth.v $(BUILD)/eco/1_synth.v
	ln -sfn ../scan_chains.txt $(BUILD)/eco/scan_chains.txt
	$(call run_stage,eco,$(ECO_VARS),CORNERS='$(BACKEND_CORNERS)' INPUT=$(BUILD)/6_final.odb OUTPUT=$@ \
	  $(OPENROAD) -no_init -threads $(THREADS) -exit $(FLOW_SCRIPTS)/eco.tcl)

$(BUILD)/eco/6_final.odb: $(BUILD)/eco/5_route.odb $(FLOW_SCRIPTS)/finish.tcl
	$(call run_stage,eco_finish,,CORNERS='$(BACKEND_CORNERS)' INPUT=$< OUTPUT=$@ \
	  $(OPENROAD) -no_init -threads $(THREADS) -exit $(FLOW_SCRIPTS)/finish.tcl)

$(BUILD)/eco/6_final.def $(BUILD)/eco/6_final.v $(BUILD)/eco/6_final.spef: $(BUILD)/eco/6_final.odb

$(BUILD)/eco/6_final.gds: $(BUILD)/eco/6_final.odb $(FLOW_SCRIPTS)/stream.py
	$(call stream,$(BUILD)/eco/6_final.def,$@,eco_gds)

# own checks on the final layout and netlist
clock-report: $(FINAL)/6_final.odb
	LAYOUT=$< SPEF=$(FINAL)/6_final.spef THREADS=$(THREADS) $(OPENROAD) -no_init -exit scripts/clock_report.tcl

slvt-share: $(FINAL)/6_final.odb
	tclsh scripts/slvt_share.tcl $(FINAL)/6_final.v
