# 1 GHZ SPEED GRADE
# Release 1.1's sources, from the patched copy, at a 1.0 ns core clock with
# the grade's constraints and settings, built by this Makefile's own rules in
# a build folder of its own. Its layout runs at a fixed thread count, so that
# it repeats exactly whatever THREADS the caller gives.
GRADE          := $(BUILD)/1ghz
GRADE_THREADS  := 8
GRADE_PERIOD   := 1.0
GRADE_SETTINGS := flow/settings/1ghz
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE) THREADS=$(GRADE_THREADS) CONSTRAINTS=constraints/1ghz \
  RTL_FILES="$(ECO_RTL_FILES)" GRADE_SETTINGS_pds_slice=$(GRADE_SETTINGS)/pds_slice.tcl GRADE_SETTINGS_pds=$(GRADE_SETTINGS)/pds.tcl \
  CHECK_DESIGN=$(GRADE)/design.json

# DESIGN DESCRIPTIONS
# The patched copy's, with the core clock at the grade's period, which the
# bench also takes.
$(GRADE)/design.json: $(ECO_SRC)/design.json flow/util/grade_design.py
	$(PYTHON) flow/util/grade_design.py --source $(ECO_SRC) --out $(GRADE) --period-ns $(GRADE_PERIOD) \
	  --constraints constraints/1ghz --settings $(GRADE_SETTINGS)

.PHONY: grade-source
grade-source: eco-source
	$(MAKE) --no-print-directory $(GRADE)/design.json

# Any target of the Makefile, built for the grade: grade-finish-slice,
# grade-place-top, grade-checks and so on.
grade-%: grade-source
	$(GRADE_MAKE) $*

# ABSTRACTS AGAINST RELEASE 1.1
# The grade stands where release 1.1 stands, so each level's LEF must show the
# level above 1.1's outline, pins and routing-layer obstructions. The slice
# is routed afresh, so its own wires to its pins, below the first row
# (1.08 um), are counted but not compared.
$(GRADE)/abstracts.txt: grade-layout scripts/check_abstract.py
	@status=0; \
	$(PYTHON) scripts/check_abstract.py $(ECO_SLICE_VIEWS)/pds_slice.lef $(GRADE)/pds_slice/abstract/pds_slice.lef \
	  --pin-band 1.08 > $@.new || status=1; \
	$(PYTHON) scripts/check_abstract.py $(ECO_HANDOFF)/pds.lef $(GRADE)/pds/handoff/pds.lef --macro pds >> $@.new || status=1; \
	cat $@.new; test $$status = 0 && mv $@.new $@

# BUILD, VIEWS AND SIGN-OFF
# Release 1.1's views come first, since the abstract check compares with them.
.PHONY: grade-layout handoff-1ghz checks-1ghz signoff-1ghz baseline-1ghz
grade-layout: grade-source
	$(GRADE_MAKE) finish-slice views-slice finish-top overflow-maps handoff-levels

handoff-1ghz: grade-layout

checks-1ghz: grade-layout handoff
	@status=0; \
	$(MAKE) --no-print-directory $(GRADE)/abstracts.txt || status=1; \
	$(GRADE_MAKE) checks || status=1; \
	exit $$status

signoff-1ghz: grade-layout handoff
	@status=0; \
	$(SIGNOFF) run signoff/pds_slice_1ghz.toml || status=1; \
	$(SIGNOFF) run signoff/pds_1ghz.toml || status=1; \
	$(MAKE) --no-print-directory checks-1ghz || status=1; \
	exit $$status

# 1 GHZ BASELINE
# Release 1.1's routed databases timed at the grade's 1.0 ns with the grade's
# constraints: the slice alone, and the top flat through the four slices.
# Setup at SS, hold at SS and FF, one session a corner. The FF session of a
# level waits for its SS session, so that two sessions run at most.
BASELINE       := $(BUILD)/1ghz/baseline
BASELINE_SDC   := constraints/1ghz
BASELINE_BOUND := 30
BASELINE_TOP    = $(ECO_TOP)/pds
BASELINE_LEFS   = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(filter-out $(BUILD)/%,$(MACRO_LEFS_pds))
baseline_checks = $(if $(filter SS,$(1)),setup hold,hold)

$(BASELINE)/pds_slice_SS.json $(BASELINE)/pds_slice_FF.json: $(BASELINE)/pds_slice_%.json: $(ECO_SLICE_FINAL).odb scripts/endpoint_timing.tcl \
  $(BASELINE_SDC)/pds_slice.func.sdc $(BASELINE_SDC)/pds_slice.common.sdc
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$* CHECKS="$(call baseline_checks,$*)" SETUP_BOUND=$(BASELINE_BOUND) \
	  DATABASE=$(ECO_SLICE_FINAL).odb SPEF=$(ECO_SLICE_FINAL).spef SDC=$(BASELINE_SDC)/pds_slice.func.sdc \
	  MACRO_LIBS="$(MACRO_LIBS_pds_slice)" OUT_PREFIX=$(basename $@) \
	  $(LAYOUT) scripts/endpoint_timing.tcl > $(basename $@).log 2>&1

# The slice instances are read from the top's netlist, as the flat timing
# check reads them.
$(BASELINE)/pds_SS.json $(BASELINE)/pds_FF.json: $(BASELINE)/pds_%.json: $(BASELINE_TOP).odb $(ECO_SLICE_FINAL).odb scripts/endpoint_timing.tcl \
  $(BASELINE_SDC)/pds.func.sdc $(BASELINE_SDC)/pds.common.sdc
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$* CHECKS="$(call baseline_checks,$*)" SETUP_BOUND=$(BASELINE_BOUND) \
	  LEFS="$(BASELINE_LEFS)" TOP=pds TOP_NETLIST=$(BASELINE_TOP).v TOP_SPEF=$(BASELINE_TOP).spef \
	  BLOCK_NETLIST=$(ECO_SLICE_FINAL).v BLOCK_SPEF=$(ECO_SLICE_FINAL).spef \
	  BLOCK_INSTANCES="$$(sed -nE 's/^\s*pds_slice\s+(\S+)\s*\(.*/\1/p' $(BASELINE_TOP).v)" \
	  SDC=$(BASELINE_SDC)/pds.func.sdc MACRO_LIBS="$(MACRO_LIBS_pds)" OUT_PREFIX=$(basename $@) \
	  $(LAYOUT) scripts/endpoint_timing.tcl > $(basename $@).log 2>&1

$(BASELINE)/pds_slice_FF.json: | $(BASELINE)/pds_slice_SS.json
$(BASELINE)/pds_FF.json: | $(BASELINE)/pds_SS.json

$(BASELINE)/pds_slice.txt: $(BASELINE)/pds_slice_SS.json $(BASELINE)/pds_slice_FF.json scripts/endpoint_classes.py
	$(PYTHON) scripts/endpoint_classes.py --level slice $(filter %.json,$^) > $@.new
	mv $@.new $@

$(BASELINE)/pds.txt: $(BASELINE)/pds_SS.json $(BASELINE)/pds_FF.json scripts/endpoint_classes.py
	$(PYTHON) scripts/endpoint_classes.py --level top $(filter %.json,$^) > $@.new
	mv $@.new $@

.PHONY: baseline-1ghz
baseline-1ghz: $(BASELINE)/pds_slice.txt $(BASELINE)/pds.txt
	@cat $^
