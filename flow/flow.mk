BUILD ?= build/kielder_mra
THREADS ?= 8
DESIGN_JSON ?= design.json
SDC ?= constraints/flow.sdc
SDC_FILES = $(sort $(SDC) $(wildcard $(dir $(SDC))*.sdc $(dir $(SDC))*.tcl))
YOSYS ?= yosys
OPENROAD ?= openroad
FLOW_SCRIPTS := flow/scripts

# design sources
design_field = $(shell python3 -c 'import json; v = json.load(open("$(DESIGN_JSON)")).get("$(1)") or []; print(" ".join(v) if isinstance(v, list) else v)' 2>/dev/null)
DESIGN_TOP := $(call design_field,top)
RTL_FILES := $(call design_field,files)
RTL_INCLUDES := $(call design_field,inc)
MACRO_MASTERS := fakeram_256x128 fakeregfile_64x64

# synthesis
SYNTH_VT ?= LVT RVT
SYNTH_DELAY_PS ?= 700
SYNTH_DRIVER ?= BUFx2_ASAP7_75t_L
SYNTH_LOAD_FF ?= 3.9
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# floorplan
CORE_UTILIZATION ?= 0.53
CORE_ROWS ?= 507
CORE_MARGIN ?= 2.16
MACRO_ORDER ?= *window* *sequence* *store* *region*
MACRO_MIRRORED ?=
MACRO_STACK_DEPTH ?= 2
MACRO_CHANNEL ?= 12.0
MACRO_SHARED_CHANNEL ?= 18.0
MACRO_ROW_OFFSET ?= 10.8
MACRO_GAP ?= 2.16
MACRO_HALO ?= 1.08
MACRO_MOUTH ?= 6.0
HOLD_BUFFERS_PER_INPUT ?= 5
HOLD_BUFFER ?= BUFx2_ASAP7_75t_R
TAP_DISTANCE ?= 25
PIN_SPACING_TRACKS ?= 3
MIN_ROUTING_LAYER ?= M2
MAX_ROUTING_LAYER ?= M7

# scan and placement
SCAN_CHAINS ?= 16
SCAN_CLOCK ?= core_clk
SCAN_NO_CHAIN_END ?= *sync*
PLACE_DENSITY ?= 0.60
PLACE_DONT_USE ?= *_ASAP7_75t_SL
PLACE_REPAIR_TNS ?= 0

FLOW_ENV = BUILD='$(BUILD)' THREADS='$(THREADS)' FLOW_SCRIPTS='$(FLOW_SCRIPTS)' \
  DESIGN_TOP='$(DESIGN_TOP)' MACRO_MASTERS='$(MACRO_MASTERS)' SDC='$(SDC)' \
  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' PLACE_DONT_USE='$(PLACE_DONT_USE)'

SYNTH_VARS := DESIGN_TOP RTL_FILES RTL_INCLUDES MACRO_MASTERS SYNTH_VT SYNTH_DELAY_PS SYNTH_DRIVER \
  SYNTH_LOAD_FF SYNTH_DONT_USE
FLOORPLAN_VARS := CORE_UTILIZATION CORE_ROWS CORE_MARGIN MACRO_ORDER MACRO_MIRRORED MACRO_STACK_DEPTH MACRO_ROW_OFFSET MACRO_CHANNEL \
  MACRO_SHARED_CHANNEL MACRO_GAP MACRO_HALO MACRO_MOUTH HOLD_BUFFERS_PER_INPUT HOLD_BUFFER TAP_DISTANCE PIN_SPACING_TRACKS \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER
SCAN_VARS := SCAN_CHAINS SCAN_CLOCK SCAN_NO_CHAIN_END
PLACE_VARS := PLACE_DENSITY PLACE_DONT_USE PLACE_REPAIR_TNS SCAN_CHAINS SCAN_CLOCK SCAN_NO_CHAIN_END

export_vars = $(foreach var,$(1),$(var)='$($(var))')

# A stage reruns only when the content of its inputs changes: each stage depends on a
# stamp that holds the hashes of its files and settings, and the stamp is rewritten
# only when that list differs from the last run.
define stamp
	@mkdir -p $(BUILD)/logs
	@{ sha256sum $(2) && printf '%s\n' $(foreach var,$(3),"$(var)=$($(var))"); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

define run_stage
	@echo "$(1): $(3)"
	@start=$$(date +%s); \
	$(FLOW_ENV) $(call export_vars,$(2)) $(3) > $(BUILD)/logs/$(1).log 2>&1 \
	  || { tail -n 40 $(BUILD)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(BUILD)/logs/times.txt
endef

.DELETE_ON_ERROR:
.PHONY: synth floorplan place ci-place check-floorplan check-floorplan-fault flow-force

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_scan.odb
ci-place: $(BUILD)/3_1_gpl.odb
place: $(BUILD)/3_place.odb

$(BUILD)/synth.stamp: flow-force
	$(call stamp,$@,$(RTL_FILES) $(FLOW_SCRIPTS)/synth.tcl,$(SYNTH_VARS))

$(BUILD)/1_synth.v: $(BUILD)/synth.stamp
	@test -n "$(DESIGN_TOP)" || { echo "synth: no top in $(DESIGN_JSON)"; exit 1; }
	$(call run_stage,synth,$(SYNTH_VARS),$(YOSYS) -c $(FLOW_SCRIPTS)/synth.tcl)

$(BUILD)/floorplan.stamp: $(BUILD)/1_synth.v flow-force
	$(call stamp,$@,$< $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/common.tcl,$(FLOORPLAN_VARS))

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.stamp
	$(call run_stage,floorplan,$(FLOORPLAN_VARS),CORNERS= $(OPENROAD) -no_init -exit $(FLOW_SCRIPTS)/floorplan.tcl)

$(BUILD)/pdn.stamp: $(BUILD)/2_floorplan.odb flow-force
	$(call stamp,$@,$< $(FLOW_SCRIPTS)/pdn.tcl $(FLOW_SCRIPTS)/common.tcl,MACRO_HALO)

$(BUILD)/2_pdn.odb: $(BUILD)/pdn.stamp
	$(call run_stage,pdn,MACRO_HALO,CORNERS= $(OPENROAD) -no_init -exit $(FLOW_SCRIPTS)/pdn.tcl)

$(BUILD)/scan.stamp: $(BUILD)/2_pdn.odb flow-force
	$(call stamp,$@,$< $(SDC_FILES) $(FLOW_SCRIPTS)/scan_insert.tcl $(FLOW_SCRIPTS)/common.tcl,$(SCAN_VARS))

$(BUILD)/2_scan.odb: $(BUILD)/scan.stamp
	$(call run_stage,scan,$(SCAN_VARS),CORNERS=ss $(OPENROAD) -no_init -exit $(FLOW_SCRIPTS)/scan_insert.tcl)

$(BUILD)/global.stamp: $(BUILD)/2_scan.odb flow-force
	$(call stamp,$@,$< $(SDC_FILES) $(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_SCRIPTS)/common.tcl,$(PLACE_VARS))

$(BUILD)/3_1_gpl.odb: $(BUILD)/global.stamp
	$(call run_stage,global,$(PLACE_VARS),PLACE_STEP=global CORNERS=ss $(OPENROAD) -no_init -exit $(FLOW_SCRIPTS)/place.tcl)

$(BUILD)/placed.stamp: $(BUILD)/3_1_gpl.odb flow-force
	$(call stamp,$@,$< $(SDC_FILES) $(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/common.tcl,$(PLACE_VARS))

$(BUILD)/3_place.odb: $(BUILD)/placed.stamp
	$(call run_stage,place,$(PLACE_VARS),PLACE_STEP=detail CORNERS='ss ff' $(OPENROAD) -no_init -exit $(FLOW_SCRIPTS)/place.tcl)

check-floorplan: $(BUILD)/3_place.odb
	$(FLOW_ENV) $(call export_vars,$(FLOORPLAN_VARS) $(SCAN_VARS)) \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# the open-item rule of the floorplan check: a pending row for a passing item, and one for no item, must fail
FLOORPLAN_FAULT = $(BUILD)/floorplan_fault

check-floorplan-fault: $(BUILD)/3_place.odb
	@mkdir -p $(FLOORPLAN_FAULT)
	@echo "floorplan.die  a row for an item that passes" > $(FLOORPLAN_FAULT)/passing.pending
	@echo "floorplan.outline  a row for no item of the check" > $(FLOORPLAN_FAULT)/unknown.pending
	$(call expect_failure,check-floorplan-fault,check-floorplan PENDING_FILE=$(FLOORPLAN_FAULT)/passing.pending,\
	  $(FLOORPLAN_FAULT)/passing.log,FAIL  die: .*signoff/pending still lists it)
	$(call expect_failure,check-floorplan-fault,check-floorplan PENDING_FILE=$(FLOORPLAN_FAULT)/unknown.pending,\
	  $(FLOORPLAN_FAULT)/unknown.log,FAIL  pending: signoff/pending lists floorplan.outline)

flow-force:
