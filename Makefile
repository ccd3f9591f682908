BUILD ?= build/kielder_mra
THREADS ?= 8
SIGNOFF_CONFIG := signoff/kielder_mra.toml
SIGNOFF_OUT ?= build/signoff
SIGNOFF_FLAGS ?=

# the signed-off layout: the routed database after the closing swap, or after the last eco round
# with ECO_SWAP=0
FINAL ?= $(if $(filter 1,$(ECO_SWAP)),$(BUILD)/swap,$(BUILD)/$(word $(ECO_ROUNDS),$(ECO_FOLDERS)))

export BUILD THREADS

.PHONY: all ci bench mutants early signoff ir-bist model model-fault clean

all: finish

include flow/flow.mk
include flow/backend.mk
include model/model.mk
include scripts/checks.mk
include flow/views.mk

# function checks on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants

early: $(BUILD)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.odb --out $(SIGNOFF_OUT)/early

ci:
	bash scripts/ci.sh

# bump feed points, from the power grid of the floorplan
signoff/power_sources.toml: $(BUILD)/2_pdn.odb scripts/power_sources.tcl
	POWER_DB=$(BUILD)/2_pdn.odb POWER_TOML=$@ openroad -no_init -exit scripts/power_sources.tcl

# The views come first, so that sign-off's rebuilt check judges this run's package. The own
# checks run beside sign-off, each into its log, which is printed once all have ended.
OWN_CHECKS := clock-report slvt-share scan-report scan-flush xcheck ir-bist register-map

signoff: $(FINAL)/6_final.gds signoff/power_sources.toml
	status=0; \
	$(MAKE) views || { echo "signoff: views failed"; status=1; }; \
	mkdir -p $(SIGNOFF_OUT)/logs; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(FINAL) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full \
	  > $(SIGNOFF_OUT)/logs/full.log 2>&1 & run=$$!; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check > $(SIGNOFF_OUT)/logs/$$check.log 2>&1 || { echo "signoff: $$check failed" >> $(SIGNOFF_OUT)/logs/$$check.log; status=1; }; \
	done; \
	wait $$run || status=1; \
	for log in full $(OWN_CHECKS); do echo "== $$log"; cat $(SIGNOFF_OUT)/logs/$$log.log; done; \
	exit $$status

# IR drop of the all-macro BIST workload, the one that sign-off's own ir check does not run
BIST_CONFIG := $(BUILD)/kielder_mra_bist.toml

ir-bist: $(FINAL)/6_final.gds signoff/power_sources.toml
	sed -e 's/^workload = .*/workload = "test=mbist"/' -e '1i name = "kielder_mra-bist"' $(SIGNOFF_CONFIG) > $(BIST_CONFIG)
	grep -q '^workload = "test=mbist"' $(BIST_CONFIG)
	signoff run $(BIST_CONFIG) -D build=$(FINAL) --only power,ir --out $(SIGNOFF_OUT)/ir-bist

clean:
	rm -rf $(BUILD)
