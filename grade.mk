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
# The grade as built here is release 2.0; release 2.1 adds spares (spares.mk).
.PHONY: grade-layout handoff-1ghz handoff-2.0 checks-1ghz signoff-2.0
grade-layout: grade-source
	$(GRADE_MAKE) finish-slice views-slice finish-top overflow-maps handoff-levels

handoff-1ghz handoff-2.0: grade-layout

checks-1ghz: grade-layout handoff
	@status=0; \
	$(MAKE) --no-print-directory $(GRADE)/abstracts.txt || status=1; \
	$(GRADE_MAKE) checks || status=1; \
	exit $$status

signoff-2.0: grade-layout handoff
	@status=0; \
	$(SIGNOFF) run signoff/pds_slice_1ghz.toml || status=1; \
	$(SIGNOFF) run signoff/pds_1ghz.toml || status=1; \
	$(MAKE) --no-print-directory checks-1ghz || status=1; \
	exit $$status

# ENDPOINTS BY CLASS
# A release's routed databases timed with the grade's constraints: the slice
# alone, and the top flat through the four slices. Setup at SS, hold at SS
# and FF, one session a corner. The FF session of a level waits for its SS
# session, so that two sessions run at most. baseline-1ghz times release
# 1.1's databases, classes-1ghz the grade's own.
ENDPOINT_SDC   := constraints/1ghz
ENDPOINT_BOUND := 30
ENDPOINT_LEFS   = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(filter-out $(BUILD)/%,$(MACRO_LEFS_pds))
endpoint_checks = $(if $(filter SS,$(1)),setup hold,hold)

# $(1) output folder, $(2) routed slice, $(3) routed top (paths without suffix)
define endpoint_rules
$(1)/pds_slice_SS.json $(1)/pds_slice_FF.json: $(1)/pds_slice_%.json: $(2).odb scripts/endpoint_timing.tcl \
  $(ENDPOINT_SDC)/pds_slice.func.sdc $(ENDPOINT_SDC)/pds_slice.common.sdc
	@mkdir -p $$(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$* CHECKS="$$(call endpoint_checks,$$*)" SETUP_BOUND=$(ENDPOINT_BOUND) \
	  DATABASE=$(2).odb SPEF=$(2).spef SDC=$(ENDPOINT_SDC)/pds_slice.func.sdc \
	  MACRO_LIBS="$(MACRO_LIBS_pds_slice)" OUT_PREFIX=$$(basename $$@) \
	  $(LAYOUT) scripts/endpoint_timing.tcl > $$(basename $$@).log 2>&1

# The slice instances are read from the top's netlist, as the flat timing
# check reads them.
$(1)/pds_SS.json $(1)/pds_FF.json: $(1)/pds_%.json: $(3).odb $(2).odb scripts/endpoint_timing.tcl \
  $(ENDPOINT_SDC)/pds.func.sdc $(ENDPOINT_SDC)/pds.common.sdc
	@mkdir -p $$(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$* CHECKS="$$(call endpoint_checks,$$*)" SETUP_BOUND=$(ENDPOINT_BOUND) \
	  LEFS="$(ENDPOINT_LEFS)" TOP=pds TOP_NETLIST=$(3).v TOP_SPEF=$(3).spef \
	  BLOCK_NETLIST=$(2).v BLOCK_SPEF=$(2).spef \
	  BLOCK_INSTANCES="$$$$(sed -nE 's/^\s*pds_slice\s+(\S+)\s*\(.*/\1/p' $(3).v)" \
	  SDC=$(ENDPOINT_SDC)/pds.func.sdc MACRO_LIBS="$(MACRO_LIBS_pds)" OUT_PREFIX=$$(basename $$@) \
	  $(LAYOUT) scripts/endpoint_timing.tcl > $$(basename $$@).log 2>&1

$(1)/pds_slice_FF.json: | $(1)/pds_slice_SS.json
$(1)/pds_FF.json: | $(1)/pds_SS.json

$(1)/pds_slice.txt: $(1)/pds_slice_SS.json $(1)/pds_slice_FF.json scripts/endpoint_classes.py
	$(PYTHON) scripts/endpoint_classes.py --level slice $$(filter %.json,$$^) > $$@.new
	mv $$@.new $$@

$(1)/pds.txt: $(1)/pds_SS.json $(1)/pds_FF.json scripts/endpoint_classes.py
	$(PYTHON) scripts/endpoint_classes.py --level top $$(filter %.json,$$^) > $$@.new
	mv $$@.new $$@
endef

$(eval $(call endpoint_rules,$(GRADE)/baseline,$(ECO_SLICE_FINAL),$(ECO_TOP)/pds))
$(eval $(call endpoint_rules,$(GRADE)/classes,$(GRADE)/pds_slice/final/pds_slice,$(GRADE)/pds/eco/pds))

.PHONY: baseline-1ghz classes-1ghz
baseline-1ghz: $(GRADE)/baseline/pds_slice.txt $(GRADE)/baseline/pds.txt
	@cat $^

classes-1ghz: $(GRADE)/classes/pds_slice.txt $(GRADE)/classes/pds.txt
	@cat $^
