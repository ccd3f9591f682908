THREADS ?= 8
PLACE_ODB ?= $(BUILD)/3_place.odb
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KLAYOUT ?= klayout
CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)

# corners: repair at the slow and fast ones
BACKEND_CORNERS ?= ss ff

# clock tree
CTS_LAYERS ?= M6 M7
CTS_TRUNK_BUFFER ?= BUFx24_ASAP7_75t_SL
CTS_TRUNK_STEP ?= 110
CTS_TAP_LEVELS ?= 0
CTS_GATE_LEVEL ?= 0
CTS_TAP_BUFFER ?= BUFx16f_ASAP7_75t_SL
CTS_ROOT_BUFFER ?= BUFx12f_ASAP7_75t_SL
CTS_TREE_BUFFERS ?= BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
CTS_TRIM_BUFFER ?= BUFx2_ASAP7_75t_SL
CTS_LEAF_BUFFER ?= BUFx6f_ASAP7_75t_SL
CTS_TRIM_PS ?= 30
CTS_TRIM_ROUNDS ?= 8
CTS_LEAF_TRIM_PERCENT ?= 5
CTS_GATE_CLONE ?= 96
CTS_TRIM_TARGET ?= first
CTS_TRIM_BY ?= latest
CTS_CLUSTER_SIZE ?= 30
CTS_CLUSTER_DIAMETER ?= 60

# scan chains ordered again on the built tree, leaf by leaf (0 keeps the placement's order)
SCAN_REORDER ?= 1

# repair margins in ps
SETUP_MARGIN_PS ?= 0
HOLD_MARGIN_PS ?= 5
# Hold repair at the tree and route stages may use the kit's delay cell, whose 35 ps at FF is 2.7 times a BUFx2's
# for 1.4 times its area. Each descriptor input needs about 65 ps, so it takes two cells instead of five.
HOLD_CELLS ?= HB4xp67_ASAP7_75t_R

# routing
ROUTE_LAYER_ADJUSTMENTS ?= M2 0.5 M3 0.35 M4 0.25 M5 0.2 M6 0.15 M7 0.15

# eco rounds, each on the layout of the round before; the first balances the clock, and the second
# repairs data paths on the clock as routed once it is within the goals below
ECO_ROUNDS ?= 2
ECO_FOLDERS := eco eco2 eco3 eco4 eco5
ECO_SETUP_MARGIN_PS ?= 10
ECO_SLEW_MARGIN ?= 10
# the specification's slew limit, which ECO rounds judge on the layout's own extraction
ECO_SLEW_LIMIT_PS ?= 320
ECO_SLEW_BUFFER ?= BUFx6f_ASAP7_75t_L
ECO_CLOCK_SLEW_PS ?= 50
ECO_CLOCK_MOVE_UM ?= 8
ECO_CLOCK_REACH_UM ?= 40
ECO_CLOCK_REACH_BUFFER ?= BUFx6f_ASAP7_75t_SL
# a leaf over this slew (the worst of the corners, SS in practice) whose registers span more than this length is
# cut in two; at TT, which sign-off judges against 60 ps, r13's slow leaves read 0.86 to 0.92 of their SS slew, so
# 63 ps at SS is about 55 to 58 ps at TT
ECO_CLOCK_SPLIT_PS ?= 63
ECO_CLOCK_SPLIT_UM ?= 20
ECO_CLOCK_LATE_PS ?= 10
ECO_CLOCK_EARLY_BUFFER ?= BUFx2_ASAP7_75t_SL
ECO_CLOCK_SPAN_PS ?= 70
# a round takes the steps on clock arrivals only while the clock is outside these goals, in late arrivals at SS,
# which on r11 read about 22 ps above the clock report's midway insertion delay and 4 ps above its skew (330.3 and
# 65.7 ps against 308.1 and 61.5); 75 ps of late skew leaves about 9 ps under the 80 ps limit. At 70 ps, run r12's
# second round took clock steps again for 70.4 ps
ECO_CLOCK_INSERTION_GOAL_PS ?= 345
ECO_CLOCK_SKEW_GOAL_PS ?= 75
# setup repair may take SLVT data cells (SLVT or empty)
ECO_SETUP_VT ?= SLVT
# full routes every signal wire again along the kept global routes: incremental routing stalled at 2,615
# violations after five iterations in run r12's second round, and at 324 in a trial round on r11's layout
ECO_ROUTE ?= full
# the closing swap after the last round: setup margin, and the moves of repair_timing's -sequence
# (vt_swap; any other move changes cells or wires, which the stage refuses)
ECO_SWAP ?= 1
ECO_SWAP_MARGIN_PS ?= 5
ECO_SWAP_MOVES ?= vt_swap

CTS_VARS := CTS_LAYERS CTS_TRUNK_BUFFER CTS_TRUNK_STEP CTS_TAP_LEVELS CTS_GATE_LEVEL CTS_TAP_BUFFER \
  CTS_ROOT_BUFFER CTS_TREE_BUFFERS CTS_TRIM_BUFFER CTS_LEAF_BUFFER CTS_TRIM_PS CTS_TRIM_ROUNDS CTS_LEAF_TRIM_PERCENT \
  CTS_GATE_CLONE CTS_TRIM_TARGET CTS_TRIM_BY CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER SETUP_MARGIN_PS HOLD_MARGIN_PS HOLD_CELLS SCAN_REORDER SCAN_NO_CHAIN_END
ROUTE_VARS := CTS_LAYERS SETUP_MARGIN_PS HOLD_MARGIN_PS HOLD_CELLS ROUTE_LAYER_ADJUSTMENTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
ECO_VARS := CTS_LAYERS HOLD_MARGIN_PS ROUTE_LAYER_ADJUSTMENTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  ECO_SETUP_MARGIN_PS ECO_SLEW_MARGIN ECO_SLEW_LIMIT_PS ECO_SLEW_BUFFER ECO_CLOCK_SLEW_PS ECO_CLOCK_MOVE_UM \
  ECO_CLOCK_REACH_UM ECO_CLOCK_REACH_BUFFER ECO_CLOCK_SPLIT_PS ECO_CLOCK_SPLIT_UM ECO_CLOCK_LATE_PS ECO_CLOCK_EARLY_BUFFER ECO_CLOCK_SPAN_PS ECO_ROUTE \
  ECO_CLOCK_INSERTION_GOAL_PS ECO_CLOCK_SKEW_GOAL_PS ECO_SETUP_VT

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

.PHONY: cts cts-trial route finish eco clock-report slvt-share

cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
finish: $(BUILD)/6_final.gds
eco: $(FINAL)/6_final.gds

# clock tree, repair and detailed placement
$(BUILD)/cts.stamp: $(PLACE_ODB) flow-force
	$(call stamp,$@,$< $(CONSTRAINTS) $(FLOW_SCRIPTS)/cts.tcl $(FLOW_SCRIPTS)/cts_repair.tcl \
	  $(FLOW_SCRIPTS)/scan_reorder.tcl $(FLOW_SCRIPTS)/lockup.tcl $(FLOW_SCRIPTS)/common.tcl,$(CTS_VARS) BACKEND_CORNERS)

# the tree in one session, then timing, the chain reorder and repair in a second (cts.tcl says why)
$(BUILD)/4_cts.odb: $(BUILD)/cts.stamp
	$(call run_stage,cts,$(CTS_VARS),CORNERS='$(BACKEND_CORNERS)' INPUT=$(PLACE_ODB) OUTPUT=$(BUILD)/4_1_tree.odb \
	  $(OPENROAD) -no_init -threads $(THREADS) -exit $(FLOW_SCRIPTS)/cts.tcl)
	$(call run_stage,cts_repair,$(CTS_VARS),CORNERS='$(BACKEND_CORNERS)' INPUT=$(BUILD)/4_1_tree.odb OUTPUT=$@ \
	  $(OPENROAD) -no_init -threads $(THREADS) -exit $(FLOW_SCRIPTS)/cts_repair.tcl)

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

$(BUILD)/gds.stamp: $(BUILD)/6_final.odb flow-force
	$(call stamp,$@,$(BUILD)/6_final.def $(FLOW_SCRIPTS)/stream.py,)

$(BUILD)/6_final.gds: $(BUILD)/gds.stamp
	$(call stream,$(BUILD)/6_final.def,$@,gds)

# eco rounds on the routed database: repair and a routing patch on the layout of the round before,
# timed with that layout's extraction, then finish again; the layout that is signed off is the
# last round's. The finish stage's SPEF equals sign-off's own extraction of the same database
# (run r8e2, all but the date line), so no round waits for a sign-off run.
define eco_round
$(2).stamp: $(1)/6_final.odb flow-force
	$$(call stamp,$$@,$(1)/6_final.odb $(1)/6_final.spef $(1)/scan_chains.txt $$(CONSTRAINTS) $$(FLOW_SCRIPTS)/eco.tcl \
	  $$(FLOW_SCRIPTS)/lockup.tcl $$(FLOW_SCRIPTS)/unrouted_nets.tcl $$(FLOW_SCRIPTS)/common.tcl,$$(ECO_VARS) BACKEND_CORNERS)

$(2)/5_route.odb: $(2).stamp
	@mkdir -p $(2)
	ln -sfn ../1_synth.v $(2)/1_synth.v
	rm -f $(2)/scan_chains.txt
	$$(call run_stage,$(3),$$(ECO_VARS),ECO_SPEF=$(1)/6_final.spef CORNERS='$$(BACKEND_CORNERS)' \
	  SCAN_HANDOFF_IN=$(1)/scan_chains.txt SCAN_HANDOFF_OUT=$(2)/scan_chains.txt \
	  INPUT=$(1)/6_final.odb OUTPUT=$$@ $$(OPENROAD) -no_init -threads $$(THREADS) -exit $$(FLOW_SCRIPTS)/eco.tcl)

$(call finish_folder,$(2),$(3))
endef

# finish and GDS of a routed database in folder $(1), with logs named after stage $(2)
define finish_folder
$(1)/finish.stamp: $(1)/5_route.odb flow-force
	$$(call stamp,$$@,$(1)/5_route.odb $$(FLOW_SCRIPTS)/finish.tcl $$(FLOW_SCRIPTS)/common.tcl,)

$(1)/6_final.odb: $(1)/finish.stamp
	$$(call run_stage,$(2)_finish,,CORNERS='$$(BACKEND_CORNERS)' INPUT=$(1)/5_route.odb OUTPUT=$$@ \
	  $$(OPENROAD) -no_init -threads $$(THREADS) -exit $$(FLOW_SCRIPTS)/finish.tcl)

$(1)/6_final.def $(1)/6_final.v $(1)/6_final.spef: $(1)/6_final.odb

$(1)/gds.stamp: $(1)/6_final.odb flow-force
	$$(call stamp,$$@,$(1)/6_final.def $$(FLOW_SCRIPTS)/stream.py,)

$(1)/6_final.gds: $(1)/gds.stamp
	$$(call stream,$(1)/6_final.def,$$@,$(2)_gds)
endef

$(foreach round,$(wordlist 1,$(ECO_ROUNDS),1 2 3 4 5),$(eval $(call eco_round,$(if $(filter 1,$(round)),$(BUILD),$(BUILD)/$(word $(round),- $(ECO_FOLDERS))),$(BUILD)/$(word $(round),$(ECO_FOLDERS)),$(word $(round),$(ECO_FOLDERS)))))

# the closing swap (flow/scripts/swap.tcl says why) on the last round's layout, then finish again
LAST_ROUND := $(BUILD)/$(word $(ECO_ROUNDS),$(ECO_FOLDERS))
SWAP_DIR := $(BUILD)/swap
SWAP_VARS := ECO_SWAP_MARGIN_PS ECO_SWAP_MOVES CTS_LAYERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER

$(SWAP_DIR).stamp: $(LAST_ROUND)/6_final.odb flow-force
	$(call stamp,$@,$(LAST_ROUND)/6_final.odb $(LAST_ROUND)/6_final.spef $(LAST_ROUND)/scan_chains.txt $(CONSTRAINTS) \
	  $(FLOW_SCRIPTS)/swap.tcl $(FLOW_SCRIPTS)/unrouted_nets.tcl $(FLOW_SCRIPTS)/common.tcl,$(SWAP_VARS) BACKEND_CORNERS)

$(SWAP_DIR)/5_route.odb: $(SWAP_DIR).stamp
	@mkdir -p $(SWAP_DIR)
	ln -sfn ../1_synth.v $(SWAP_DIR)/1_synth.v
	cp $(LAST_ROUND)/scan_chains.txt $(SWAP_DIR)/scan_chains.txt
	$(call run_stage,swap,$(SWAP_VARS),SWAP_SPEF=$(LAST_ROUND)/6_final.spef \
	  CORNERS='$(BACKEND_CORNERS)' INPUT=$(LAST_ROUND)/6_final.odb OUTPUT=$@ \
	  $(OPENROAD) -no_init -threads $(THREADS) -exit $(FLOW_SCRIPTS)/swap.tcl)

$(eval $(call finish_folder,$(SWAP_DIR),swap))

# own checks on the final layout and netlist
clock-report: $(FINAL)/6_final.odb
	LAYOUT=$< SPEF=$(FINAL)/6_final.spef THREADS=$(THREADS) $(OPENROAD) -no_init -exit scripts/clock_report.tcl

slvt-share: $(FINAL)/6_final.odb
	tclsh scripts/slvt_share.tcl $(FINAL)/6_final.v
