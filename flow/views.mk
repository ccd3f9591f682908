# hand-off package, all from the signed-off layout in $(FINAL)
PACKAGE ?= $(FINAL)/package
VIEW_WORK ?= $(FINAL)/views
VIEW_CORNERS ?= ss tt ff
RUN ?=

# the TAP runs in this mode, so the timing model has arcs on its ports too
VIEW_SDC ?= constraints/tap.sdc

# Port slack of the model against the netlist, in ps. The model's clock-to-output arcs hold the
# latest arrival alone, so hold at an output reads better on the model by up to the spread of
# arrivals at that output.
VIEW_TOLERANCE_PS ?= 1.0
VIEW_OUTPUT_HOLD_PS ?= 30

upper = $(shell echo '$(1)' | tr a-z A-Z)
VIEW_TOP := $(PACKAGE)/$(DESIGN_TOP)
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_TOP)_$(corner).lib)
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_TOP)_$(corner).spef)
VIEW_PORT_SDC := $(VIEW_TOP)_view.sdc
VIEW_MODE_SDCS := $(addprefix $(PACKAGE)/,$(wildcard constraints/*.sdc constraints/*.tcl))
VIEW_FILES := $(VIEW_TOP).gds $(VIEW_TOP).lef $(VIEW_LIBS) $(VIEW_TOP).v $(VIEW_TOP)_pg.v $(VIEW_SPEFS) \
  $(VIEW_PORT_SDC) $(VIEW_MODE_SDCS) $(PACKAGE)/clock_insertion.txt $(PACKAGE)/scan_chains.def \
  $(PACKAGE)/scan_chains.txt $(PACKAGE)/views_check.txt
VIEW_CHECK_PAIRS = $(foreach corner,$(VIEW_CORNERS),--pair $(corner) $(VIEW_WORK)/$(corner)_netlist.txt \
  $(VIEW_WORK)/$(corner)_model.txt)
VIEW_CHECK = python3 scripts/views_check.py --lef $(VIEW_TOP).lef --top $(DESIGN_TOP) --tolerance $(VIEW_TOLERANCE_PS) \
  --output-hold $(VIEW_OUTPUT_HOLD_PS)
VIEW_RUN = THREADS=1 PACKAGE=$(PACKAGE) $(OPENROAD) -no_init -threads 1 -exit $(FLOW_SCRIPTS)/views.tcl
STA ?= sta
VIEW_STA_RUN = $(STA) -no_init -no_splash -threads 1 -exit $(FLOW_SCRIPTS)/views.tcl

.PHONY: views views-commit views-check-fault

views: $(VIEW_FILES)
	@{ echo "# $(DESIGN_TOP) hand-off package, checksums in the form of sha256sum"; \
	  echo "# commit $$(git rev-parse HEAD)"; \
	  echo "# dirty $$(git status --porcelain --untracked-files=no | grep -q . && echo yes || echo no)"; \
	  echo "# run $(or $(RUN),unnamed)"; \
	  echo "# layout $(FINAL)"; \
	  cd $(PACKAGE) && sha256sum $(patsubst $(PACKAGE)/%,%,$(VIEW_FILES)); } > $(PACKAGE)/MANIFEST.new
	@mv $(PACKAGE)/MANIFEST.new $(PACKAGE)/MANIFEST
	@echo "views: $(PACKAGE), $(words $(VIEW_FILES)) files in MANIFEST"

# the committed copies, which sign-off compares with the package of its run
views-commit: views
	@mkdir -p views
	cp $(VIEW_TOP).lef $(VIEW_LIBS) views/

# copies
$(VIEW_TOP).gds: $(FINAL)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# The finish stage's extraction equals sign-off's of the same layout, which also uses one
# SPEF at every corner.
$(VIEW_SPEFS) &: $(FINAL)/6_final.spef
	@mkdir -p $(PACKAGE)
	$(foreach corner,$(VIEW_CORNERS),cp $< $(VIEW_TOP)_$(corner).spef;)

$(PACKAGE)/constraints/%: constraints/%
	@mkdir -p $(@D)
	cp $< $@

# abstract, netlists, and the SDC of ports and clocks that the models are written under
$(VIEW_TOP).lef $(VIEW_TOP).v $(VIEW_TOP)_pg.v &: $(FINAL)/6_final.odb $(FLOW_SCRIPTS)/views.tcl
	@mkdir -p $(PACKAGE) $(BUILD)/logs
	$(call run_stage,views_abstract,,VIEW_STEP=abstract CORNERS= INPUT=$< $(VIEW_RUN))

$(VIEW_PORT_SDC) $(VIEW_WORK)/wrapper.v &: $(FINAL)/6_final.odb $(VIEW_SDC) $(CONSTRAINTS) $(FLOW_SCRIPTS)/views.tcl
	@mkdir -p $(PACKAGE) $(VIEW_WORK) $(BUILD)/logs
	$(call run_stage,views_sdc,,VIEW_STEP=sdc CORNERS=tt INPUT=$< MODE_SDC=$(VIEW_SDC) OUTPUT=$(VIEW_PORT_SDC) \
	  WRAPPER=$(VIEW_WORK)/wrapper.v $(VIEW_RUN))
	@! grep -q set_driving_cell $(VIEW_PORT_SDC) || { echo "views: FAIL, $(VIEW_PORT_SDC) drives the ports"; exit 1; }

# Liberty models, one session a corner: with several corners loaded, the fast view gets slow delays
$(VIEW_TOP)_%.lib $(VIEW_WORK)/%_netlist.txt &: $(FINAL)/6_final.odb $(VIEW_TOP)_%.spef $(VIEW_PORT_SDC) \
  $(FLOW_SCRIPTS)/views.tcl
	@mkdir -p $(VIEW_WORK) $(BUILD)/logs
	$(call run_stage,views_model_$*,,VIEW_STEP=model VIEW_CORNER=$* CORNERS=$* INPUT=$< SPEF=$(VIEW_TOP)_$*.spef \
	  SDC=$(VIEW_PORT_SDC) OUTPUT=$(VIEW_TOP)_$*.lib PORTS=$(VIEW_WORK)/$*_netlist.txt $(VIEW_RUN))

$(VIEW_WORK)/%_model.txt: $(VIEW_TOP)_%.lib $(VIEW_PORT_SDC) $(VIEW_WORK)/wrapper.v $(FLOW_SCRIPTS)/views.tcl
	@mkdir -p $(BUILD)/logs
	$(call run_stage,views_ports_$*,,VIEW_STEP=ports VIEW_CORNER=$* LIBERTY=$< SDC=$(VIEW_PORT_SDC) \
	  WRAPPER=$(VIEW_WORK)/wrapper.v PORTS=$@ $(VIEW_STA_RUN))

# every port timed through the model and through the netlist with its SPEF, and the abstract's pins
$(PACKAGE)/views_check.txt: $(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/$(corner)_netlist.txt \
  $(VIEW_WORK)/$(corner)_model.txt) $(VIEW_TOP).lef scripts/views_check.py
	$(VIEW_CHECK) $(VIEW_CHECK_PAIRS) --report $@.new
	@mv $@.new $@

# core_clk insertion from the project's clock report, one corner a session
$(VIEW_WORK)/clock_%.txt: $(FINAL)/6_final.odb $(VIEW_TOP)_%.spef scripts/clock_report.tcl
	@mkdir -p $(VIEW_WORK)
	LAYOUT=$< SPEF=$(VIEW_TOP)_$*.spef CLOCK_CORNERS=$(call upper,$*) CLOCK_MODES=func THREADS=1 \
	  $(OPENROAD) -no_init -exit scripts/clock_report.tcl > $@.new 2>&1 || grep -q 'limits exceeded' $@.new \
	  || { tail -n 20 $@.new; exit 1; }
	@mv $@.new $@

$(PACKAGE)/clock_insertion.txt: $(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/clock_$(corner).txt)
	@{ echo "# core_clk latency in ps at its register and SRAM clock pins in func mode, from scripts/clock_report.tcl"; \
	  echo "# insertion is the latest pin's, mean the registers' mean, and skew the spread over all pins"; \
	  echo "# corner insertion mean skew sinks"; \
	  cat $^ | awk '$$2 == "func" && $$1 ~ /^(SS|TT|FF)$$/ {print $$1, $$4, $$5, $$6, $$3}'; } > $@.new
	@test $$(grep -c -v '^#' $@.new) -eq $(words $(VIEW_CORNERS)) \
	  || { cat $^; echo "views: FAIL, no insertion for every corner in the clock report"; exit 1; }
	@mv $@.new $@

# scan chains traced through the final netlist
$(PACKAGE)/scan_chains.def $(PACKAGE)/scan_chains.txt &: $(FINAL)/6_final.v $(SCAN_HANDOFF) scripts/scan_report.py
	@mkdir -p $(PACKAGE) $(VIEW_WORK)
	python3 scripts/scan_report.py --netlist $< --chains $(SCAN_HANDOFF) --report $(VIEW_WORK)/scan_report.txt \
	  --def $(PACKAGE)/scan_chains.def --table $(PACKAGE)/scan_chains.txt

# The check must reject a copy of the typical model with one setup arc 20 ps longer than the netlist's.
VIEW_FAULT := $(VIEW_WORK)/fault

views-check-fault: $(VIEW_TOP)_tt.lib $(VIEW_PORT_SDC) $(VIEW_WORK)/wrapper.v
	$(call require,views-check-fault,perl python3 $(STA),\
	  $(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/$(corner)_netlist.txt))
	@mkdir -p $(VIEW_FAULT)
	perl -pe '$$armed = 1 if /timing_type : setup_rising;/ && !$$seen++;' \
	  -e '$$armed = 0 if $$armed && s/values\("(-?[0-9.]+)"\)/sprintf("values(\"%.5f\")", $$1 + 20)/e;' \
	  $(VIEW_TOP)_tt.lib > $(VIEW_FAULT)/$(DESIGN_TOP)_tt.lib
	@! cmp -s $(VIEW_TOP)_tt.lib $(VIEW_FAULT)/$(DESIGN_TOP)_tt.lib \
	  || { echo "views-check-fault: FAIL, nothing spoiled"; exit 1; }
	$(call run_stage,views_fault,,VIEW_STEP=ports VIEW_CORNER=tt LIBERTY=$(VIEW_FAULT)/$(DESIGN_TOP)_tt.lib \
	  SDC=$(VIEW_PORT_SDC) WRAPPER=$(VIEW_WORK)/wrapper.v PORTS=$(VIEW_FAULT)/tt_model.txt $(VIEW_STA_RUN))
	$(VIEW_CHECK) $(subst $(VIEW_WORK)/tt_model.txt,$(VIEW_FAULT)/tt_model.txt,$(VIEW_CHECK_PAIRS)) \
	  > $(VIEW_FAULT)/check.log 2>&1 \
	  && { cat $(VIEW_FAULT)/check.log; echo "views-check-fault: FAIL, the check passed"; exit 1; }; \
	grep -q '^tt .* setup .* differs' $(VIEW_FAULT)/check.log \
	  || { cat $(VIEW_FAULT)/check.log; echo "views-check-fault: FAIL, the check failed for another reason"; exit 1; }; \
	echo "views-check-fault: caught: $$(grep -m 1 '^tt .* setup .* differs' $(VIEW_FAULT)/check.log)"
