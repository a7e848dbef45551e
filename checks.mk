# PROJECT CHECKS
# What the sign-off command does not judge, on the latest finished layout
# stage of each level, which is the routed one once it exists. Each check
# prints PASS and FAIL lines and a verdict, and keeps its inputs and logs
# under build/checks. 'make checks' runs them all and fails if one fails.
# CHECK_ROOT, CHECK_DESIGN and SLICE_LEF point the checks at another build
# of the same levels, such as an ECO's.
CHECK_ROOT   ?= $(BUILD)
CHECK_DESIGN ?= design.json
CHECKS_OUT   ?= $(BUILD)/checks
CHECK_STAGES := eco final route cts place

checked_db    = $(firstword $(foreach stage,$(CHECK_STAGES),$(wildcard $(CHECK_ROOT)/$(1)/$(stage)/$(1).odb)))
checked_stage = $(notdir $(patsubst %/,%,$(dir $(call checked_db,$(1)))))
def_argument  = $(if $(call checked_db,$(1)),--def $(patsubst %.odb,%.def,$(call checked_db,$(1))))
SLICE_LEF    ?= $(BUILD)/pds_slice/abstract/pds_slice.lef

CHECK_TARGETS := check-reset-unknown check-scan check-flat-timing check-skew check-slvt check-utilization check-rules
.PHONY: checks $(CHECK_TARGETS)

checks:
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks passed"

# VIEWS
# Netlist and parasitics of each level's checked stage, for flat timing and
# the scan runs: extracted once the level is routed, estimated from the
# placement before.
define check_views
$(CHECKS_OUT)/$(1)/views/$(1).spef: $(call checked_db,$(1)) scripts/write_parasitics.tcl
	@test -n "$(call checked_db,$(1))" || { echo "FAIL  no finished layout stage of $(1) under $(CHECK_ROOT)"; exit 1; }
	@mkdir -p $$(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) STAGE=$(call checked_stage,$(1)) DATABASE=$(call checked_db,$(1)) \
	  OUT_DIR=$$(@D) MACRO_LIBS="$(MACRO_LIBS_$(1)) $(BLOCK_LIBS_$(1)_SS)" \
	  $(LAYOUT) scripts/write_parasitics.tcl > $$(@D)/log.txt 2>&1
endef
$(foreach level,$(LEVELS),$(eval $(call check_views,$(level))))
CHECK_VIEWS = $(foreach level,$(LEVELS),$(CHECKS_OUT)/$(level)/views/$(level).spef)

# FLAT TIMING AND SKEW
# One run, one session a corner, whose report and clock arrivals both
# checks read.
$(CHECKS_OUT)/flat/report.txt: $(CHECK_VIEWS) scripts/check_flat_timing.py scripts/flat_timing.tcl $(call sdc_inputs,pds)
	@mkdir -p $(@D)
	-$(PYTHON) scripts/check_flat_timing.py --tool "$(LAYOUT)" --sdc $(SDC_pds) --out $(@D) \
	  --top-views $(CHECKS_OUT)/pds/views --block-views $(CHECKS_OUT)/pds_slice/views > $@.new
	mv $@.new $@

check-flat-timing: $(CHECKS_OUT)/flat/report.txt
	@cat $<
	@tail -1 $< | grep -Eq '^FLAT TIMING (PASS|OPEN) '

check-skew: $(CHECKS_OUT)/flat/report.txt
	$(PYTHON) scripts/check_skew.py --flat $(CHECKS_OUT)/flat

# SIMULATION
check-scan: $(CHECK_VIEWS)
	@status=0; \
	$(PYTHON) scripts/check_scan.py pds_slice --netlist $(CHECKS_OUT)/pds_slice/views/pds_slice.v \
	  --simulator "$(SIMULATE)" --out $(CHECKS_OUT)/pds_slice/scan || status=1; \
	$(PYTHON) scripts/check_scan.py pds --netlist $(CHECKS_OUT)/pds/views/pds.v \
	  --block-netlist $(CHECKS_OUT)/pds_slice/views/pds_slice.v --simulator "$(SIMULATE)" --out $(CHECKS_OUT)/pds/scan || status=1; \
	exit $$status

check-reset-unknown:
	$(PYTHON) scripts/check_reset_unknown.py --design $(CHECK_DESIGN) --simulator "$(SIMULATE)" --out $(CHECKS_OUT)/reset_unknown

# LAYOUT TARGETS
check-slvt:
	@status=0; \
	$(PYTHON) scripts/check_slvt.py pds_slice $(subst --def,--netlist,$(call def_argument,pds_slice)) || status=1; \
	$(PYTHON) scripts/check_slvt.py pds $(subst --def,--netlist,$(call def_argument,pds)) || status=1; \
	exit $$status

check-utilization check-rules: check-%:
	@status=0; \
	$(PYTHON) scripts/check_$*.py pds_slice $(call def_argument,pds_slice) || status=1; \
	$(PYTHON) scripts/check_$*.py pds $(call def_argument,pds) --block-lef $(SLICE_LEF) || status=1; \
	exit $$status

# PICTURES
# Layout pictures of each level's checked stage, committed under doc/images
# (with PICTURE_SUFFIX after the level's name, for another build).
PICTURE_LEFS_pds_slice = $(MACRO_LEFS_pds_slice)
PICTURE_LEFS_pds       = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(SLICE_LEF)

.PHONY: pictures
pictures:
	@mkdir -p doc/images
	$(foreach level,$(LEVELS),QT_QPA_PLATFORM=offscreen DEF=$(patsubst %.odb,%.def,$(call checked_db,$(level))) \
	  IMAGE=doc/images/$(level)$(PICTURE_SUFFIX).png WIDTH_PX=800 MACRO_LEFS="$(PICTURE_LEFS_$(level))" \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(CHECKS_OUT)/picture_$(level).log 2>&1;)
