SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

THREADS      ?= 4
CORNERS      := SS TT FF
PYTHON       ?= python3
PYTHON_EXE   ?= python3
BUILD        ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
HASH          = $(PYTHON) flow/util/hash_inputs.py

include tools/tools.mk
.DEFAULT_GOAL := place-top

# SOURCES
# The design description lists the sources in order. The memory models in
# rtl/sim are for simulation only.
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_FILES := $(RTL_FILES)
SDC_READ_DIR ?= /opt/signoff
LEVELS := pds_slice pds

CONSTRAINTS   ?= constraints
SDC_pds_slice ?= $(CONSTRAINTS)/pds_slice.func.sdc
SDC_pds       ?= $(CONSTRAINTS)/pds.func.sdc

# The functional constraints source a common file of their level.
sdc_inputs = $(sort $(SDC_$(1)) $(wildcard $(dir $(SDC_$(1)))$(1).common.sdc))

# CELLS
# DFFHQx4 has no scan twin, and flops stay RVT so that every one can become
# an SDFH later. Scan flops and clock gates come from the scan step and the
# clock-gate wrapper only.
DONT_USE_SYNTH  = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG* \
                  DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL
DONT_USE_LAYOUT = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG* \
                  DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL

MACRO_LEFS_pds_slice = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_LEFS_pds       = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                       $(BUILD)/pds_slice/abstract/pds_slice.lef
MACRO_LIBS_pds_slice = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
MACRO_LIBS_pds       = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
BLOCK_LIBS_pds_SS    = $(BUILD)/pds_slice/abstract/pds_slice_SS.lib
BLOCK_LIBS_pds_TT    = $(BUILD)/pds_slice/abstract/pds_slice_TT.lib
BLOCK_LIBS_pds_FF    = $(BUILD)/pds_slice/abstract/pds_slice_FF.lib
BLACK_BOXES_pds      = pds_slice
REPORT_UNITS_pds_slice = update u_ctx_update.* lookup u_lookup.*
REPORT_UNITS_pds       = dispatch u_dispatch.* hash u_hdr_in.*

# ENVIRONMENT OF A STAGE
# $(1) level, $(2) stage
stage_env = PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_TOP=$(1) STAGE_DIR=$(BUILD)/$(1)/$(2) THREADS=$(THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
  GRADE_SETTINGS=$(GRADE_SETTINGS_$(1)) \
  SDC_FILE=$(SDC_$(1)) MACRO_LEFS="$(MACRO_LEFS_$(1))" DONT_USE_CELLS="$(DONT_USE_LAYOUT)" \
  MACRO_LIBS_SS="$(MACRO_LIBS_$(1)) $(BLOCK_LIBS_$(1)_SS)" MACRO_LIBS_TT="$(MACRO_LIBS_$(1)) $(BLOCK_LIBS_$(1)_TT)" \
  MACRO_LIBS_FF="$(MACRO_LIBS_$(1)) $(BLOCK_LIBS_$(1)_FF)"

# A speed grade adds a settings file of its own to each level's, which may
# read further files (FLOW_EXTRA).
FLOW_COMMON = flow/common.tcl flow/settings/$(1).tcl $(GRADE_SETTINGS_$(1)) $(FLOW_EXTRA_$(1)) $(LAYOUT_HOOKS)

# SYNTHESIS
define synth_rules
$(BUILD)/$(1)/synth/inputs.sha256: FORCE
	@$$(HASH) $$@ $(RTL_FILES) $(call sdc_inputs,$(1)) tools/synth.tcl $(MACRO_LIBS_$(1)) \
	  --setting "dont_use=$(DONT_USE_SYNTH)" --setting "black_boxes=$(BLACK_BOXES_$(1))" --setting "effort=$(SYNTH_EFFORT)"

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha256 flow/util/cell_stats.py flow/util/synth_report.py
	@mkdir -p $$(@D)
	DESIGN_TOP=$(1) STAGE_DIR=$$(@D) RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(SDC_$(1)) THREADS=$(THREADS) \
	  BLACK_BOXES="$(BLACK_BOXES_$(1))" MACRO_LIBS="$(MACRO_LIBS_$(1))" DONT_USE_CELLS="$(DONT_USE_SYNTH)" \
	  TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  CELL_LEFS="$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(filter-out $(BUILD)/%,$(MACRO_LEFS_$(1)))" \
	  REPORT_UNITS="$(REPORT_UNITS_$(1))" SDC_READ_DIR=$(SDC_READ_DIR) $(SYNTHESIZE) 2>&1 | tee $$(@D)/log.txt
	$(PYTHON) flow/util/synth_report.py $$(@D) $(1) > $$(@D)/report.txt
endef

# LAYOUT STAGES
# $(1) level, $(2) stage folder, $(3) input stage, $(4) extra inputs, $(5)
# script if other than the folder's name. Every stage of the top reads the
# slice's views, which its database does not hold, so they are inputs of each.
BLOCK_VIEWS_pds = $(BUILD)/pds_slice/abstract/pds_slice.lef $(foreach corner,$(CORNERS),$(BUILD)/pds_slice/abstract/pds_slice_$(corner).lib)

define layout_rules
$(BUILD)/$(1)/$(2)/inputs.sha256: $(BUILD)/$(1)/$(3) $(sort $(4) $(BLOCK_VIEWS_$(1))) FORCE
	@$$(HASH) $$@ $(BUILD)/$(1)/$(3) $(sort $(4) $(BLOCK_VIEWS_$(1))) flow/$(or $(5),$(2)).tcl $(call FLOW_COMMON,$(1)) $(call sdc_inputs,$(1)) \
	  --setting "dont_use=$(DONT_USE_LAYOUT)"

$(BUILD)/$(1)/$(2)/$(1).odb: $(BUILD)/$(1)/$(2)/inputs.sha256
	@mkdir -p $$(@D)
	$(call stage_env,$(1),$(2)) $(if $(filter %.v,$(3)),NETLIST=$(BUILD)/$(1)/$(3),INPUT_DB=$(BUILD)/$(1)/$(3)) \
	  $(LAYOUT) flow/$(or $(5),$(2)).tcl 2>&1 | tee $$(@D)/log.txt
	$(if $(filter place cts route final eco,$(2)),$(PYTHON) flow/util/stage_report.py $$(@D) $(1) | tee $$(@D)/report.txt)
endef

$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))
$(foreach level,$(LEVELS),$(eval $(call layout_rules,$(level),floorplan,synth/$(level).v,flow/floorplan_procs.tcl $(if $(filter pds,$(level)),$(BUILD)/pds_slice/abstract/pds_slice.lef $(foreach corner,$(CORNERS),$(BUILD)/pds_slice/abstract/pds_slice_$(corner).lib)))))
$(foreach level,$(LEVELS),$(eval $(call layout_rules,$(level),pdn,floorplan/$(level).odb,flow/floorplan_procs.tcl)))
$(foreach level,$(LEVELS),$(eval $(call layout_rules,$(level),scan,pdn/$(level).odb,flow/scan_procs.tcl)))
$(foreach level,$(LEVELS),$(eval $(call layout_rules,$(level),gplace,scan/$(level).odb,flow/scan_procs.tcl)))
STAGE_REPORT = flow/util/stage_report.py flow/util/cell_stats.py flow/util/path_summary.py
$(foreach level,$(LEVELS),$(eval $(call layout_rules,$(level),place,gplace/$(level).odb,$(STAGE_REPORT))))
$(foreach level,$(LEVELS),$(eval $(call layout_rules,$(level),cts,place/$(level).odb,flow/clock_procs.tcl $(STAGE_REPORT))))
$(foreach level,$(LEVELS),$(eval $(call layout_rules,$(level),route,cts/$(level).odb,flow/clock_procs.tcl $(STAGE_REPORT))))
$(foreach level,$(LEVELS),$(eval $(call layout_rules,$(level),final,route/$(level).odb,flow/clock_procs.tcl $(STAGE_REPORT),finish)))

# Where each level's global routing overflows: layers, regions, nets and units.
OVERFLOW_MAPS = $(foreach level,$(LEVELS),$(BUILD)/$(level)/route/overflow.txt)
define overflow_rule
$(BUILD)/$(1)/route/overflow.txt: $(BUILD)/$(1)/route/$(1).odb scripts/overflow_map.py
	$(PYTHON) scripts/overflow_map.py $$(@D) $(1) --block-lef $(BUILD)/pds_slice/abstract/pds_slice.lef > $$@.new
	mv $$@.new $$@
endef
$(foreach level,$(LEVELS),$(eval $(call overflow_rule,$(level))))

# ECO
# The top's last misses at sign-off are mended on the routed database.
$(eval $(call layout_rules,pds,eco,final/pds.odb,flow/clock_procs.tcl $(STAGE_REPORT)))

# GDS
# The routed DEF with the kit's cell layouts. The register files have no
# layout and stay empty cells; the top takes the slice's own GDS.
CELL_GDS_pds_slice = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_GDS_pds       = $(CELL_GDS_pds_slice) $(BUILD)/pds_slice/final/pds_slice.gds
GDS_ALLOW_EMPTY    = fakeregfile_.*

define gds_rules
$(BUILD)/$(1)/$(2)/$(1).gds: $(BUILD)/$(1)/$(2)/$(1).odb $(filter $(BUILD)/%,$(CELL_GDS_$(1))) flow/util/stream_gds.py
	$(PYTHON_EXE) flow/util/stream_gds.py --def $(BUILD)/$(1)/$(2)/$(1).def --top $(1) --out $$@ \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  $(addprefix --lef ,$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS_$(1))) \
	  $(addprefix --gds ,$(CELL_GDS_$(1))) 2>&1 | tee $(BUILD)/$(1)/$(2)/log_gds.txt
endef
$(foreach level,$(LEVELS),$(eval $(call gds_rules,$(level),final)))
$(eval $(call gds_rules,pds,eco))

# SLICE VIEWS FOR THE TOP
# From the routed slice: the LEF abstract once, and one timing model per
# corner on the extracted parasitics, each in a session of its own so that
# no corner's delays leak into another's view.
SLICE_FINAL = $(BUILD)/pds_slice/final/pds_slice

$(BUILD)/pds_slice/abstract/inputs.sha256: $(SLICE_FINAL).odb FORCE
	@$(HASH) $@ $(SLICE_FINAL).odb $(SLICE_FINAL).spef flow/abstract.tcl $(call FLOW_COMMON,pds_slice) $(call sdc_inputs,pds_slice)

$(BUILD)/pds_slice/abstract/pds_slice.lef: $(BUILD)/pds_slice/abstract/inputs.sha256
	@mkdir -p $(@D)
	$(call stage_env,pds_slice,abstract) INPUT_DB=$(SLICE_FINAL).odb VIEW=lef \
	  $(LAYOUT) flow/abstract.tcl 2>&1 | tee $(@D)/log_lef.txt

$(BUILD)/pds_slice/abstract/pds_slice_%.lib: $(BUILD)/pds_slice/abstract/inputs.sha256
	@mkdir -p $(@D)
	$(call stage_env,pds_slice,abstract) INPUT_DB=$(SLICE_FINAL).odb SPEF_FILE=$(SLICE_FINAL).spef VIEW=$* \
	  $(LAYOUT) flow/abstract.tcl 2>&1 | tee $(@D)/log_$*.txt

# EQUIVALENCE
# The netlist after global placement and scan stitching against the RTL, with
# scan held off and the scan outputs taken off both sides.
CELL_LIBS_SS = $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))

$(BUILD)/pds_slice/equiv/inputs.sha256: $(BUILD)/pds_slice/gplace/pds_slice.odb FORCE
	@$(HASH) $@ $(BUILD)/pds_slice/gplace/pds_slice.v $(RTL_FILES) tools/equiv.py

$(BUILD)/pds_slice/equiv/passed: $(BUILD)/pds_slice/equiv/inputs.sha256
	rm -f $@
	$(EQUIVALENCE) --top pds_slice --netlist $(BUILD)/pds_slice/gplace/pds_slice.v --stages $(BUILD)/pds_slice/synth/stages \
	  --work $(BUILD)/pds_slice/equiv/run $(addprefix --lib ,$(CELL_LIBS_SS) $(MACRO_LIBS_pds_slice)) --clock clk_core \
	  --mode replace --reset rst_core_n=0 --constant scan_en=0 --remove-port scan_out --ignore-cell TAPCELL_ASAP7_75t_R \
	  --threads $(THREADS) $(RTL_FILES) \
	  2>&1 | tee $(BUILD)/pds_slice/equiv/log.txt
	touch $@

# CI SUBSET
# Synthesis to global placement of the slice, then its checks: no unconstrained
# endpoint, no constraint that matches nothing, legal macros and connected
# supplies (the stages stop on the last two), and equivalence with the RTL.
ci-place: $(BUILD)/pds_slice/gplace/pds_slice.odb $(BUILD)/pds_slice/equiv/passed
	@if [ -s $(BUILD)/pds_slice/gplace/check_setup.txt ]; then \
	  cat $(BUILD)/pds_slice/gplace/check_setup.txt; echo "constraint check failed"; exit 1; fi
	$(PYTHON) tools/check_log.py $(foreach stage,synth floorplan pdn scan gplace,$(BUILD)/pds_slice/$(stage)/log.txt)
	@echo "ci-place passed"

# TARGETS
.PHONY: synth-slice floorplan-slice pdn-slice scan-slice gplace-slice place-slice cts-slice route-slice finish-slice abstract-slice views-slice \
        synth-top floorplan-top pdn-top scan-top gplace-top place-top cts-top route-top finish-top overflow-maps equiv-slice ci-place \
        handoff-1.0 handoff-levels signoff signoff-1.1 signoff-1.0 clean FORCE

synth-slice:     $(BUILD)/pds_slice/synth/pds_slice.v
floorplan-slice: $(BUILD)/pds_slice/floorplan/pds_slice.odb
pdn-slice:       $(BUILD)/pds_slice/pdn/pds_slice.odb
scan-slice:      $(BUILD)/pds_slice/scan/pds_slice.odb
gplace-slice:    $(BUILD)/pds_slice/gplace/pds_slice.odb
place-slice:     $(BUILD)/pds_slice/place/pds_slice.odb
cts-slice:       $(BUILD)/pds_slice/cts/pds_slice.odb
route-slice:     $(BUILD)/pds_slice/route/pds_slice.odb
finish-slice:    $(BUILD)/pds_slice/final/pds_slice.gds
abstract-slice:  $(BUILD)/pds_slice/abstract/pds_slice.lef $(foreach corner,$(CORNERS),$(BUILD)/pds_slice/abstract/pds_slice_$(corner).lib)
views-slice:     abstract-slice $(SLICE_FINAL).gds
equiv-slice:     $(BUILD)/pds_slice/equiv/passed

synth-top:       $(BUILD)/pds/synth/pds.v
floorplan-top:   $(BUILD)/pds/floorplan/pds.odb
pdn-top:         $(BUILD)/pds/pdn/pds.odb
scan-top:        $(BUILD)/pds/scan/pds.odb
gplace-top:      $(BUILD)/pds/gplace/pds.odb
place-top:       $(BUILD)/pds/place/pds.odb
cts-top:         $(BUILD)/pds/cts/pds.odb
route-top:       $(BUILD)/pds/route/pds.odb
finish-top:      $(BUILD)/pds/eco/pds.gds
overflow-maps:   $(OVERFLOW_MAPS)

# HAND-OFF
# What chip integration takes from the routed top: its GDS, LEF abstract and
# timing model at each corner, the netlists and parasitics of both levels, the
# slice's own views, each mode's constraints as the layout resolves them, the
# rule report of both routed databases, which must show no violation, and a
# check of each level's views against its netlist and each other.
TOP_FINAL = $(BUILD)/pds/eco/pds
HANDOFF   = $(BUILD)/pds/handoff
HANDOFF_VIEWS = $(HANDOFF)/pds.lef $(foreach corner,$(CORNERS),$(HANDOFF)/pds_$(corner).lib) \
                $(HANDOFF)/pds.func.sdc $(HANDOFF)/pds.shift.sdc

$(HANDOFF)/inputs.sha256: $(TOP_FINAL).odb FORCE
	@mkdir -p $(@D)
	@$(HASH) $@ $(TOP_FINAL).odb $(TOP_FINAL).spef flow/handoff.tcl $(call FLOW_COMMON,pds) $(call sdc_inputs,pds) $(CONSTRAINTS)/pds.shift.sdc

$(HANDOFF)/pds.lef: $(HANDOFF)/inputs.sha256
	$(call stage_env,pds,handoff) INPUT_DB=$(TOP_FINAL).odb VIEW=lef \
	  $(LAYOUT) flow/handoff.tcl 2>&1 | tee $(@D)/log_lef.txt

$(HANDOFF)/pds_%.lib: $(HANDOFF)/inputs.sha256
	$(call stage_env,pds,handoff) INPUT_DB=$(TOP_FINAL).odb SPEF_FILE=$(TOP_FINAL).spef VIEW=$* \
	  $(LAYOUT) flow/handoff.tcl 2>&1 | tee $(@D)/log_$*.txt

$(HANDOFF)/pds.%.sdc: $(HANDOFF)/inputs.sha256
	$(call stage_env,pds,handoff) SDC_FILE=$(CONSTRAINTS)/pds.$*.sdc INPUT_DB=$(TOP_FINAL).odb SPEF_FILE=$(TOP_FINAL).spef VIEW=$* \
	  $(LAYOUT) flow/handoff.tcl 2>&1 | tee $(@D)/log_$*.txt

handoff-1.0: handoff-levels

handoff-levels: $(HANDOFF_VIEWS) $(TOP_FINAL).gds $(SLICE_FINAL).gds abstract-slice
	cp $(TOP_FINAL).gds $(TOP_FINAL).v $(TOP_FINAL).spef $(HANDOFF)/
	mkdir -p $(HANDOFF)/pds_slice
	cp $(SLICE_FINAL).gds $(SLICE_FINAL).v $(SLICE_FINAL).spef $(BUILD)/pds_slice/abstract/pds_slice.lef \
	  $(foreach corner,$(CORNERS),$(BUILD)/pds_slice/abstract/pds_slice_$(corner).lib) $(HANDOFF)/pds_slice/
	$(PYTHON) scripts/check_rules.py pds_slice --def $(SLICE_FINAL).def --pending /dev/null > $(HANDOFF)/rules.txt
	$(PYTHON) scripts/check_rules.py pds --def $(TOP_FINAL).def --block-lef $(BUILD)/pds_slice/abstract/pds_slice.lef --pending /dev/null >> $(HANDOFF)/rules.txt
	@cat $(HANDOFF)/rules.txt
	$(PYTHON) scripts/check_views.py pds_slice --verilog $(HANDOFF)/pds_slice/pds_slice.v --lef $(HANDOFF)/pds_slice/pds_slice.lef \
	  --def $(SLICE_FINAL).def --liberty $(foreach corner,$(CORNERS),$(HANDOFF)/pds_slice/pds_slice_$(corner).lib) \
	  $(UNTIMED_pds_slice) --pending /dev/null | tee $(HANDOFF)/views.txt
	$(PYTHON) scripts/check_views.py pds --verilog $(HANDOFF)/pds.v --lef $(HANDOFF)/pds.lef \
	  --def $(TOP_FINAL).def --liberty $(foreach corner,$(CORNERS),$(HANDOFF)/pds_$(corner).lib) \
	  $(UNTIMED_pds) --pending /dev/null | tee -a $(HANDOFF)/views.txt

# Ports that the views may leave without a timing arc
UNTIMED_pds_slice = --untimed 'scan_en=held at 0 by case analysis in the functional mode'
UNTIMED_pds       = $(UNTIMED_pds_slice) --untimed 'hdr_dst_pdc=not used by the block' \
                    --untimed 'reg_addr[1:0]=not used, since registers are word aligned'

# SIGN-OFF
# The current release is 2.2 (repair.mk), built afresh in release 1.1's
# outlines and pins, whose views the abstract check compares with. Release
# 1.0's databases are therefore rebuilt, with release 1.1's ECO on them.
# Every part runs, and the target fails if any failed. signoff-1.1 signs off
# release 1.1, the ECO's slice and then its top with the project's checks on
# the ECO's databases, signoff-1.0 release 1.0 on the same build, and
# signoff-2.1 and signoff-2.0 build and sign off the 1 GHz grade with and
# without spares (spares.mk, grade.mk).
signoff: signoff-2.2

signoff-1.1: finish-slice views-slice finish-top overflow-maps eco handoff
	@status=0; \
	$(SIGNOFF) run signoff/pds_slice_eco.toml || status=1; \
	$(SIGNOFF) run signoff/pds_eco.toml || status=1; \
	$(MAKE) --no-print-directory checks-eco || status=1; \
	exit $$status

signoff-1.0: finish-slice views-slice finish-top handoff-1.0 overflow-maps
	@status=0; \
	$(SIGNOFF) run signoff/pds_slice.toml || status=1; \
	$(SIGNOFF) run signoff/pds.toml || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

FORCE:

clean:
	rm -rf $(BUILD)/pds_slice $(BUILD)/pds $(BUILD)/eco $(BUILD)/1ghz $(BUILD)/1ghz_spares $(BUILD)/repair

include ci.mk
include checks.mk
include eco.mk
include grade.mk
include spares.mk
include trial.mk
include repair.mk
