# CONTINUOUS INTEGRATION
# Run by .ci/run on every landing, several steps at a time. Each sign-off
# run gets its own folder, since a run empties its folder first, and each is
# a step of its own, so that the long ones start first and run side by side.
SIGNOFF  ?= signoff
CI_OUT   := $(BUILD)/signoff_ci

.PHONY: ci ci-lock ci-function ci-tests ci-proofs ci-floorplan ci-early model model-mutant

# Longest first: make starts the steps in this order.
ci: ci-function ci-repair ci-place ci-early ci-floorplan ci-tests ci-proofs
	@echo "ci: all steps passed"

ci-lock:
	$(SIGNOFF) lock

# Testbench, coverage and mutants at both levels, for release 2.2 with its
# repair bench, for release 1.0 and for the patched copy of release 1.1; the
# slice is tested where it stands. The top's configurations add the queue
# status bench, an extra bench, which the coverage and mutants checks run.
CI_FUNCTION := pds_2_2 pds_slice_2_2 pds pds_eco pds_slice pds_slice_eco
.PHONY: $(addprefix ci-function-,$(CI_FUNCTION))
ci-function: $(addprefix ci-function-,$(CI_FUNCTION))

ci-function-pds_2_2 ci-function-pds_slice_2_2: ci-function-%: ci-lock repair-source
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/$*.function

$(filter-out %_2_2,$(addprefix ci-function-,$(CI_FUNCTION))): ci-function-%: ci-lock eco-source
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/$*.function

ci-tests: eco-source
	$(PYTHON) scripts/run_tests.py tests
	$(PYTHON) scripts/run_tests.py $(ECO_SRC)/tests/model

# In the top no write to a slice's counters meets the last edge of a slice
# reset, which is why only the slice's counter bench shows the reset winning
# over a write. The control, on the raw reset pin, must fail.
PROOF_DIR := $(abspath $(BUILD))/proofs
ci-proofs:
	@command -v sby > /dev/null || { echo "ci-proofs: sby is not on PATH"; exit 1; }
	cd tests/formal/counter_reset && sby -f -d $(PROOF_DIR)/counter_reset_prove cone.sby prove
	cd tests/formal/counter_reset && sby -f -d $(PROOF_DIR)/counter_reset_cover cone.sby cover
	cd tests/formal/counter_reset && if sby -f -d $(PROOF_DIR)/counter_reset_control cone.sby control; then \
	  echo "ci-proofs: the control passed, so the proof shows nothing"; exit 1; fi

ci-floorplan: $(BUILD)/pds_slice/place/pds_slice.odb
	$(PYTHON) scripts/check_floorplan.py pds_slice --stage placed --def $(BUILD)/pds_slice/place/pds_slice.def \
	  --netlist $(BUILD)/pds_slice/synth/pds_slice.v

# Constraints and taps before routing: the placed slice, and the top's netlist.
.PHONY: ci-early-slice ci-early-top
ci-early: ci-early-slice ci-early-top
ci-early-slice: $(BUILD)/pds_slice/place/pds_slice.odb
	$(SIGNOFF) run signoff/pds_slice.toml --early $(BUILD)/pds_slice/place/pds_slice.def --out $(CI_OUT)/pds_slice.early
ci-early-top: $(BUILD)/pds/synth/pds.v
	$(SIGNOFF) run signoff/pds.toml --early $(BUILD)/pds/synth/pds.v --out $(CI_OUT)/pds.early

# PROTOCOL AND PIPELINE MODELS
# Outside CI: with their compilation they take about half an hour. The
# patched copy's models run from eco.mk (eco-model, eco-model-mutant).
include model/murphi/model.mk

# RELEASE 2.2
# Its slice with spares through placement, with the equivalence check, the
# floorplan and chain check and the spare inventory, then the early sign-off
# of both levels. Release 2.2's bench runs at the grade's period in the
# function steps above. Releases 2.0 and 2.1, whose RTL release 2.2 repairs,
# are built and tested at the commits that the README names.
.PHONY: ci-repair ci-repair-place ci-repair-early-slice ci-repair-early-top
ci-repair: ci-repair-early-slice ci-repair-early-top

ci-repair-place: repair-source
	$(REPAIR_MAKE) ci-place ci-floorplan $(REPAIR)/pds/synth/pds.v
	$(PYTHON) scripts/check_spares.py pds_slice --def $(REPAIR)/pds_slice/place/pds_slice.def \
	  --groups $(SPARE_GROUPS_pds_slice) --reach $(SPARE_REACH_pds_slice)
ci-repair-early-slice: ci-repair-place
	$(SIGNOFF) run signoff/pds_slice_2_2.toml --early $(REPAIR)/pds_slice/place/pds_slice.def --out $(CI_OUT)/pds_slice_2_2.early
ci-repair-early-top: ci-repair-place
	$(SIGNOFF) run signoff/pds_2_2.toml --early $(REPAIR)/pds/synth/pds.v --out $(CI_OUT)/pds_2_2.early
