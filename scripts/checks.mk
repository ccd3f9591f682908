# netlist checks
NETLIST ?= $(FINAL)/6_final.v
SCAN_HANDOFF ?= $(FINAL)/scan_chains.txt
SCAN_REPORT ?= $(FINAL)/scan_chains_final.txt
CHECK_BUILD ?= $(BUILD)/checks
CHECK_TIMEOUT ?= 1800
IVERILOG ?= iverilog
VVP ?= vvp
MACRO_MODELS := model/fakeram_256x128.v model/fakeregfile_64x64.v
REGISTER_MAP ?= doc/register_map.rst

# cell models, made from the kit's Liberty at each run
CELL_LIBERTY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_FAMILIES := AO INVBUF OA SEQ SIMPLE
CELL_VTS := LVT RVT SLVT
CELL_LIBERTY := $(foreach family,$(CELL_FAMILIES),$(foreach vt,$(CELL_VTS),\
  $(firstword $(sort $(wildcard $(CELL_LIBERTY_DIR)/asap7sc7p5t_$(family)_$(vt)_TT_nldm_*.lib*)))))
CELL_LIBERTY_COUNT := $(words $(foreach family,$(CELL_FAMILIES),$(CELL_VTS)))
CELL_MODELS := $(CHECK_BUILD)/cells.v

# the netlist run of xcheck is left out only while the default netlist does not exist yet
XCHECK_RTL ?= $(RTL_FILES)
XCHECK_NETLIST ?= $(if $(filter file,$(origin NETLIST)),$(wildcard $(NETLIST)),$(NETLIST))

FAULT_BUILD = $(CHECK_BUILD)/fault

.PHONY: scan-report scan-flush xcheck register-map scan-report-fault scan-flush-fault xcheck-fault register-map-fault

define require
	@for tool in $(2); do command -v $$tool > /dev/null || { echo "$(1): FAIL, $$tool not found"; exit 1; }; done
	@for file in $(3); do test -s $$file || { echo "$(1): FAIL, $$file is missing or empty"; exit 1; }; done
endef

define simulate
	@start=$$(date +%s); \
	$(IVERILOG) -g2012 -s $(2) -o $(3).vvp $(4) > $(3).compile.log 2>&1 \
	  || { cat $(3).compile.log; echo "$(1): FAIL, $(3).vvp does not compile"; exit 1; }; \
	timeout $(CHECK_TIMEOUT) $(VVP) -n $(3).vvp $(5) > $(3).log 2>&1; \
	status=$$?; \
	cat $(3).log; \
	echo "$(1): $(3) took $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 || { echo "$(1): FAIL, $(VVP) ended with status $$status"; exit 1; }; \
	grep -q '^$(6): PASS' $(3).log
endef

define expect_failure
	@$(MAKE) --no-print-directory $(2) > $(3) 2>&1 \
	  && { cat $(3); echo "$(1): FAIL, the check passed"; exit 1; }; \
	grep -q '$(4)' $(3) || { cat $(3); echo "$(1): FAIL, the check failed for another reason"; exit 1; }; \
	echo "$(1): caught: $$(grep -m 1 '$(4)' $(3))"
endef

$(CELL_MODELS): $(CELL_LIBERTY) flow-force
	@test $(words $(CELL_LIBERTY)) -eq $(CELL_LIBERTY_COUNT) \
	  || { echo "cell models: FAIL, $(words $(CELL_LIBERTY)) Liberty files in $(CELL_LIBERTY_DIR)"; exit 1; }
	$(call require,cell models,$(YOSYS),)
	@mkdir -p $(@D)
	@echo "cell models: $@ from $(words $(CELL_LIBERTY)) Liberty files"
	@$(YOSYS) -q -l $(CHECK_BUILD)/cells.log \
	  -p '$(foreach lib,$(CELL_LIBERTY),read_liberty -ignore_miss_func $(lib); ) write_verilog -noattr $@'

# chains traced through the netlist and compared with the stitcher's hand-off
scan-report:
	$(call require,scan-report,python3,$(NETLIST) $(SCAN_HANDOFF))
	@mkdir -p $(dir $(SCAN_REPORT))
	python3 scripts/scan_report.py --netlist $(NETLIST) --chains $(SCAN_HANDOFF) --report $(SCAN_REPORT)

# a pattern shifted through every chain of the netlist in scan mode
scan-flush: $(CELL_MODELS)
	$(call require,scan-flush,python3 $(IVERILOG) $(VVP) timeout,$(NETLIST) $(SCAN_HANDOFF) $(MACRO_MODELS))
	@mkdir -p $(CHECK_BUILD)/scan_flush
	python3 scripts/simulation_netlist.py $(NETLIST) $(CHECK_BUILD)/scan_flush/netlist.v
	$(call simulate,scan-flush,scan_flush_tb,$(CHECK_BUILD)/scan_flush/flush,\
	  tb/scan_flush_tb.sv $(CELL_MODELS) tb/cell_models.v $(MACRO_MODELS) $(CHECK_BUILD)/scan_flush/netlist.v,\
	  +chains=$(SCAN_HANDOFF),scan_flush)

# no unknown control output after reset, on the RTL and on the netlist
xcheck: $(if $(XCHECK_NETLIST),$(CELL_MODELS))
	$(call require,xcheck,python3 $(IVERILOG) $(VVP) timeout,$(XCHECK_RTL) $(MACRO_MODELS) $(XCHECK_NETLIST))
	@test -n "$(XCHECK_RTL)" || { echo "xcheck: FAIL, no RTL files in $(DESIGN_JSON)"; exit 1; }
	@mkdir -p $(CHECK_BUILD)/xcheck
	$(call simulate,xcheck,xcheck_tb,$(CHECK_BUILD)/xcheck/rtl,\
	  tb/xcheck_tb.v tb/cell_models.v $(MACRO_MODELS) $(XCHECK_RTL),,xcheck)
ifneq ($(XCHECK_NETLIST),)
	python3 scripts/simulation_netlist.py $(XCHECK_NETLIST) $(CHECK_BUILD)/xcheck/netlist.v
	$(call simulate,xcheck,xcheck_tb,$(CHECK_BUILD)/xcheck/netlist,\
	  tb/xcheck_tb.v $(CELL_MODELS) tb/cell_models.v $(MACRO_MODELS) $(CHECK_BUILD)/xcheck/netlist.v,,xcheck)
else
	@echo "xcheck: no netlist at $(NETLIST), RTL only"
endif

# tap and bist tables of the register map against the rtl
register-map:
	$(call require,register-map,python3,$(REGISTER_MAP) $(RTL_FILES))
	python3 scripts/register_map.py --map $(REGISTER_MAP) --rtl rtl

# lockup latch $latch made a buffer, which passes the chain on unclocked
LATCH_TO_BUFFER := s{\bDLLx1_(ASAP7_75t_[A-Z]+)(\s+\Q$$ENV{latch}\E\s*)\(([^;]*)\);}{my ($$vt, $$name, $$pins) = ($$1, $$2, $$3); my %pin = $$pins =~ /\.(\w+)\s*\(([^()]*)\)/g; "BUFx2_$$vt$$name(.A($$pin{D}), .Y($$pin{Q}));"}e

# each run spoils a copy of an input and must fail for that reason
scan-report-fault:
	$(call require,scan-report-fault,perl,$(NETLIST) $(SCAN_HANDOFF))
	@mkdir -p $(FAULT_BUILD)
	sed 's/(scan_in\[3\])/(scan_in[4])/' $(NETLIST) > $(FAULT_BUILD)/crossed_input.v
	$(call expect_failure,scan-report-fault,scan-report NETLIST=$(FAULT_BUILD)/crossed_input.v \
	  SCAN_REPORT=$(FAULT_BUILD)/crossed_input.txt,$(FAULT_BUILD)/crossed_input.log,chain 3 starts at port scan_in\[4\])
	awk 'NR == FNR {if ($$1 == 0 && $$2 == 10) first = $$3; if ($$1 == 0 && $$2 == 11) second = $$3; next} \
	  $$1 == 0 && $$2 == 10 {$$3 = second} $$1 == 0 && $$2 == 11 {$$3 = first} {print}' \
	  $(SCAN_HANDOFF) $(SCAN_HANDOFF) > $(FAULT_BUILD)/swapped_chains.txt
	$(call expect_failure,scan-report-fault,scan-report SCAN_HANDOFF=$(FAULT_BUILD)/swapped_chains.txt \
	  SCAN_REPORT=$(FAULT_BUILD)/swapped.txt,$(FAULT_BUILD)/swapped.log,chain 0 position 10:)
	@last=$$(awk '$$1 == 7 && $$5 != "lockup" {name = $$3} END {print name}' $(SCAN_HANDOFF)); \
	export first=reset_sync.stage1_reg last; \
	perl -pe 's/ \\\Q$$ENV{first}\E(\s+\()/ \\$$ENV{last}$$1/ || s/ \\\Q$$ENV{last}\E(\s+\()/ \\$$ENV{first}$$1/' \
	  $(NETLIST) > $(FAULT_BUILD)/sync_end.v; \
	awk -v first=$$first -v last=$$last '!/^#/ {if ($$3 == first) $$3 = last; else if ($$3 == last) $$3 = first} {print}' \
	  $(SCAN_HANDOFF) > $(FAULT_BUILD)/sync_end_chains.txt
	$(call expect_failure,scan-report-fault,scan-report NETLIST=$(FAULT_BUILD)/sync_end.v \
	  SCAN_HANDOFF=$(FAULT_BUILD)/sync_end_chains.txt SCAN_REPORT=$(FAULT_BUILD)/sync_end.txt,\
	  $(FAULT_BUILD)/sync_end.log,chain 7 ends on synchronizer first stage)
	perl -pe 's/\.SE\(scan_enable_\w+\)/.SE(scan_mode)/ && $$moved++ unless $$moved' $(NETLIST) \
	  > $(FAULT_BUILD)/mode_enable.v
	$(call expect_failure,scan-report-fault,scan-report NETLIST=$(FAULT_BUILD)/mode_enable.v \
	  SCAN_REPORT=$(FAULT_BUILD)/mode_enable.txt,$(FAULT_BUILD)/mode_enable.log,SE of 1 flop not driven from scan_en)
	@$(MAKE) --no-print-directory scan-report SCAN_REPORT=$(FAULT_BUILD)/unspoiled.txt > $(FAULT_BUILD)/unspoiled.log 2>&1 \
	  || { cat $(FAULT_BUILD)/unspoiled.log; echo "scan-report-fault: FAIL, the unspoiled netlist fails"; exit 1; }
	@latch=$$(sed -n 's/^  chain [0-9]* position [0-9]*: .*, lockup \(scan_lockup_[0-9_]*\)$$/\1/p' \
	  $(FAULT_BUILD)/unspoiled.log | head -n 1); \
	test -n "$$latch" || { echo "scan-report-fault: FAIL, no crossing between clock-tree branches has a lockup latch"; exit 1; }; \
	export latch; \
	perl -0pe '$(LATCH_TO_BUFFER)' $(NETLIST) > $(FAULT_BUILD)/open_crossing.v; \
	grep -q "BUFx2_ASAP7_75t_[A-Z]* $$latch *(" $(FAULT_BUILD)/open_crossing.v \
	  || { echo "scan-report-fault: FAIL, $$latch not found"; exit 1; }; \
	awk -v latch=$$latch '!/^#/ && $$3 == latch {chain = $$1; dropped = 1; next} \
	  !/^#/ && dropped && $$1 == chain {$$2 = $$2 - 1} {print}' $(SCAN_HANDOFF) > $(FAULT_BUILD)/open_crossing_chains.txt
	$(call expect_failure,scan-report-fault,scan-report NETLIST=$(FAULT_BUILD)/open_crossing.v \
	  SCAN_HANDOFF=$(FAULT_BUILD)/open_crossing_chains.txt SCAN_REPORT=$(FAULT_BUILD)/open_crossing.txt,\
	  $(FAULT_BUILD)/open_crossing.log,crosses from .* without a lockup latch)
	sed 's/\bclock_tap_/clock_pad_/g' $(NETLIST) > $(FAULT_BUILD)/no_taps.v
	$(call expect_failure,scan-report-fault,scan-report NETLIST=$(FAULT_BUILD)/no_taps.v \
	  SCAN_REPORT=$(FAULT_BUILD)/no_taps.txt,$(FAULT_BUILD)/no_taps.log,no trunk tap in the netlist)

scan-flush-fault:
	$(call require,scan-flush-fault,,$(NETLIST))
	@mkdir -p $(FAULT_BUILD)
	sed -e 's/(scan_in\[3\])/(scan_in[4])/' \
	  -e 's/^\( *\)AND2x2_\(ASAP7_75t_[A-Z]*\) scan_out_gate_5 /\1NAND2x2_\2 scan_out_gate_5 /' \
	  $(NETLIST) > $(FAULT_BUILD)/flush_faults.v
	@grep -q '^ *NAND2x2_ASAP7_75t_[A-Z]* scan_out_gate_5 ' $(FAULT_BUILD)/flush_faults.v \
	  || { echo "scan-flush-fault: FAIL, scan_out_gate_5 not found"; exit 1; }
	$(call expect_failure,scan-flush-fault,scan-flush NETLIST=$(FAULT_BUILD)/flush_faults.v \
	  CHECK_BUILD=$(FAULT_BUILD),$(FAULT_BUILD)/flush.log,^chain  3 .* [1-9][0-9]* mismatches)
	@grep -q '^chain  5 .* [1-9][0-9]* mismatches' $(FAULT_BUILD)/flush.log \
	  || { echo "scan-flush-fault: FAIL, the inverted chain 5 passed"; exit 1; }

xcheck-fault:
	@mkdir -p $(FAULT_BUILD)
	sed '/credit_count <= CREDIT_RESET;/d' rtl/ingress.v > $(FAULT_BUILD)/ingress.v
	@! grep -q 'credit_count <= CREDIT_RESET;' $(FAULT_BUILD)/ingress.v \
	  || { echo "xcheck-fault: FAIL, the credit reset is still there"; exit 1; }
	$(call expect_failure,xcheck-fault,xcheck XCHECK_NETLIST= CHECK_BUILD=$(FAULT_BUILD) \
	  XCHECK_RTL="$(patsubst rtl/ingress.v,$(FAULT_BUILD)/ingress.v,$(XCHECK_RTL))",\
	  $(FAULT_BUILD)/xcheck.log,^s_axis_tready unknown)

register-map-fault:
	@mkdir -p $(FAULT_BUILD)
	sed '/^   \* - 7$$/,/^   \* - 8$$/ s/^     - 64$$/     - 65/' $(REGISTER_MAP) > $(FAULT_BUILD)/register_map.rst
	@! cmp -s $(REGISTER_MAP) $(FAULT_BUILD)/register_map.rst \
	  || { echo "register-map-fault: FAIL, macro 7's FAIL bit not found"; exit 1; }
	$(call expect_failure,register-map-fault,register-map REGISTER_MAP=$(FAULT_BUILD)/register_map.rst,\
	  $(FAULT_BUILD)/register_map.log,macro 7 FAIL bit: the map gives 65)
