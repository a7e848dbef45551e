# RELEASE 2.1: SPARE CELLS
# The 1 GHz grade with spare groups at both levels, built in a folder of its
# own with the grade's sources, constraints, design descriptions and thread
# count. The level settings read the grade's and add the spares, which the
# placement stage inserts (flow/spare_procs.tcl).
SPARES          := $(BUILD)/1ghz_spares
SPARES_SETTINGS := flow/settings/1ghz_spares
SPARES_MAKE = $(MAKE) --no-print-directory BUILD=$(SPARES) THREADS=$(GRADE_THREADS) CONSTRAINTS=constraints/1ghz \
  RTL_FILES="$(ECO_RTL_FILES)" GRADE_SETTINGS_pds_slice=$(SPARES_SETTINGS)/pds_slice.tcl GRADE_SETTINGS_pds=$(SPARES_SETTINGS)/pds.tcl \
  FLOW_EXTRA_pds_slice="$(GRADE_SETTINGS)/pds_slice.tcl flow/spare_procs.tcl" \
  FLOW_EXTRA_pds="$(GRADE_SETTINGS)/pds.tcl flow/spare_procs.tcl" CHECK_DESIGN=$(GRADE)/design.json

# SYNTHESIS
# The grade's: the same sources, constraints and settings give the same input
# hashes, so its folders are copied with their dates and stand as built.
.PHONY: spares-synth
spares-synth: grade-source
	$(GRADE_MAKE) synth-slice synth-top
	@for level in $(LEVELS); do \
	  mkdir -p $(SPARES)/$$level; \
	  if ! cmp -s $(GRADE)/$$level/synth/inputs.sha256 $(SPARES)/$$level/synth/inputs.sha256 || \
	     ! cmp -s $(GRADE)/$$level/synth/$$level.v $(SPARES)/$$level/synth/$$level.v; then \
	    rm -rf $(SPARES)/$$level/synth; cp -a $(GRADE)/$$level/synth $(SPARES)/$$level/synth; \
	  fi; \
	done

# Any target of the Makefile, built for release 2.1: spares-place-slice,
# spares-finish-top, spares-checks and so on.
spares-%: spares-synth
	$(SPARES_MAKE) $*

# SPARE INVENTORY
# Each level's spares against the plan: cells, ties, open outputs, no chain,
# fixed, and the reach of the groups.
SPARE_GROUPS_pds_slice := 16
SPARE_GROUPS_pds       := 25
SPARE_REACH_pds_slice  := 30
SPARE_REACH_pds        := 40

.PHONY: check-spares
check-spares:
	@status=0; \
	$(PYTHON) scripts/check_spares.py pds_slice $(call def_argument,pds_slice) \
	  --groups $(SPARE_GROUPS_pds_slice) --reach $(SPARE_REACH_pds_slice) || status=1; \
	$(PYTHON) scripts/check_spares.py pds $(call def_argument,pds) --block-lef $(SLICE_LEF) \
	  --groups $(SPARE_GROUPS_pds) --reach $(SPARE_REACH_pds) || status=1; \
	exit $$status

# ABSTRACTS AGAINST RELEASE 1.1
# As for the grade: the spares change neither outline, pins nor obstructions.
$(SPARES)/abstracts.txt: spares-layout scripts/check_abstract.py
	@status=0; \
	$(PYTHON) scripts/check_abstract.py $(ECO_SLICE_VIEWS)/pds_slice.lef $(SPARES)/pds_slice/abstract/pds_slice.lef \
	  --pin-band 1.08 > $@.new || status=1; \
	$(PYTHON) scripts/check_abstract.py $(ECO_HANDOFF)/pds.lef $(SPARES)/pds/handoff/pds.lef --macro pds >> $@.new || status=1; \
	cat $@.new; test $$status = 0 && mv $@.new $@

# BUILD, VIEWS AND SIGN-OFF
.PHONY: spares-layout handoff-2.1 checks-2.1 signoff-2.1
spares-layout: spares-synth
	$(SPARES_MAKE) finish-slice views-slice finish-top overflow-maps handoff-levels

handoff-2.1: spares-layout

checks-2.1: spares-layout handoff
	@status=0; \
	$(MAKE) --no-print-directory $(SPARES)/abstracts.txt || status=1; \
	$(SPARES_MAKE) checks check-spares || status=1; \
	exit $$status

signoff-2.1: spares-layout handoff
	@status=0; \
	$(SIGNOFF) run signoff/pds_slice_1ghz_spares.toml || status=1; \
	$(SIGNOFF) run signoff/pds_1ghz_spares.toml || status=1; \
	$(MAKE) --no-print-directory checks-2.1 || status=1; \
	exit $$status
