# RELEASE 2.2: REGISTER PORT AND RETENTION REPAIR
# Release 2.1 with two RTL repairs, laid out afresh with its flow, settings,
# spare cells, constraints and limits in the same outlines, pins and pin
# order. The sources are a copy of the project's with release 1.1's patch
# and then release 2.2's applied, and the design descriptions take the
# grade's period. Synthesis and layout run at the grade's thread count in a
# folder of their own.
REPAIR          := $(BUILD)/repair
REPAIR_SRC      := $(REPAIR)/src
REPAIR_PATCHES  := eco/release_1.1.patch eco/release_2.2.patch
REPAIR_RTL_FILES = $(addprefix $(REPAIR_SRC)/,$(RTL_FILES))
REPAIR_SETTINGS := flow/settings/1ghz_repair
REPAIR_MAKE = $(MAKE) --no-print-directory BUILD=$(REPAIR) THREADS=$(GRADE_THREADS) CONSTRAINTS=constraints/1ghz \
  RTL_FILES="$(REPAIR_RTL_FILES)" GRADE_SETTINGS_pds_slice=$(REPAIR_SETTINGS)/pds_slice.tcl GRADE_SETTINGS_pds=$(REPAIR_SETTINGS)/pds.tcl \
  FLOW_EXTRA_pds_slice="$(GRADE_SETTINGS)/pds_slice.tcl flow/spare_procs.tcl" \
  FLOW_EXTRA_pds="$(GRADE_SETTINGS)/pds.tcl flow/spare_procs.tcl" CHECK_DESIGN=$(REPAIR)/design.json

# PATCHED COPY
# Its stamp stands beside the copied folder, as release 1.1's does.
$(REPAIR)/src.sha256: FORCE
	@mkdir -p $(@D)
	@$(HASH) $@ $(REPAIR_PATCHES) $(ECO_SOURCES) flow/util/eco_copy.py

$(REPAIR_SRC)/design.json: $(REPAIR)/src.sha256
	$(PYTHON) flow/util/eco_copy.py $(addprefix --patch ,$(REPAIR_PATCHES)) --out $(REPAIR_SRC)
	@touch $@

$(REPAIR)/design.json: $(REPAIR_SRC)/design.json flow/util/grade_design.py
	$(PYTHON) flow/util/grade_design.py --source $(REPAIR_SRC) --out $(REPAIR) --period-ns $(GRADE_PERIOD) \
	  --constraints constraints/1ghz --settings $(REPAIR_SETTINGS)

.PHONY: repair-source
repair-source:
	$(MAKE) --no-print-directory $(REPAIR)/design.json

# Any target of the Makefile, built for release 2.2: repair-place-slice,
# repair-finish-top, repair-checks and so on.
repair-%: repair-source
	$(REPAIR_MAKE) $*

# ABSTRACTS AGAINST RELEASE 1.1
# As for the grade: the repairs change neither outline, pins nor
# obstructions.
$(REPAIR)/abstracts.txt: repair-layout scripts/check_abstract.py
	@status=0; \
	$(PYTHON) scripts/check_abstract.py $(ECO_SLICE_VIEWS)/pds_slice.lef $(REPAIR)/pds_slice/abstract/pds_slice.lef \
	  --pin-band 1.08 > $@.new || status=1; \
	$(PYTHON) scripts/check_abstract.py $(ECO_HANDOFF)/pds.lef $(REPAIR)/pds/handoff/pds.lef --macro pds >> $@.new || status=1; \
	cat $@.new; test $$status = 0 && mv $@.new $@

# BUILD, VIEWS AND SIGN-OFF
.PHONY: repair-layout handoff-2.2 checks-2.2 signoff-2.2
repair-layout: repair-source
	$(REPAIR_MAKE) finish-slice views-slice equiv-slice finish-top overflow-maps handoff-levels

handoff-2.2: repair-layout

checks-2.2: repair-layout handoff
	@status=0; \
	$(MAKE) --no-print-directory $(REPAIR)/abstracts.txt || status=1; \
	$(REPAIR_MAKE) checks check-spares || status=1; \
	exit $$status

signoff-2.2: repair-layout handoff
	@status=0; \
	$(SIGNOFF) run signoff/pds_slice_2_2.toml || status=1; \
	$(SIGNOFF) run signoff/pds_2_2.toml || status=1; \
	$(MAKE) --no-print-directory checks-2.2 || status=1; \
	exit $$status
