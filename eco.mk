# RELEASE 1.1 ECO
# Release 1.0's databases are rebuilt from the frozen sources above. The
# change comes as a patch to a copy of the sources, is synthesized with
# 1.0's settings, and reaches the routed slice as a gate-level patch. The
# top keeps its 1.0 layout and takes the slice's new views.
ECO        := $(BUILD)/eco
ECO_SRC    := $(ECO)/src
ECO_PATCH  := eco/release_1.1.patch
ECO_SOURCES = $(sort $(RTL_FILES) $(wildcard rtl/sim/*.sv tb/*.sv model/*.py model/murphi/* tests/model/*.py) design.json $(wildcard designs/*.json))
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

eco_env = $(call stage_env,$(1),$(2)) STAGE_DIR=$(ECO)/$(1)/$(2) ECO_HOOKS=$(ECO_HOOKS)

# PATCHED COPY
# The copy is made afresh into an empty folder, so its stamp stands beside
# the folder: inside it, the stamp was deleted with each copy, and every
# later make call, nested ones included, copied the sources again under any
# run reading them.
$(ECO)/src.sha256: FORCE
	@mkdir -p $(@D)
	@$(HASH) $@ $(ECO_PATCH) $(ECO_SOURCES) flow/util/eco_copy.py

$(ECO_SRC)/design.json: $(ECO)/src.sha256
	$(PYTHON) flow/util/eco_copy.py --patch $(ECO_PATCH) --out $(ECO_SRC)
	@touch $@

# SYNTHESIS OF THE CHANGED RTL
# Settings, constraints and libraries as release 1.0's.
define eco_synth_rules
$(ECO)/$(1)/synth/inputs.sha256: $(ECO_SRC)/design.json FORCE
	@mkdir -p $$(@D)
	@$$(HASH) $$@ $(ECO_RTL_FILES) $(call sdc_inputs,$(1)) tools/synth.tcl $(MACRO_LIBS_$(1)) \
	  --setting "dont_use=$(DONT_USE_SYNTH)" --setting "black_boxes=$(BLACK_BOXES_$(1))" --setting "effort=$(SYNTH_EFFORT)"

$(ECO)/$(1)/synth/$(1).v: $(ECO)/$(1)/synth/inputs.sha256 flow/util/cell_stats.py flow/util/synth_report.py
	DESIGN_TOP=$(1) STAGE_DIR=$$(@D) RTL_FILES="$(ECO_RTL_FILES)" SYNTH_SDC=$(SDC_$(1)) THREADS=$(THREADS) \
	  BLACK_BOXES="$(BLACK_BOXES_$(1))" MACRO_LIBS="$(MACRO_LIBS_$(1))" DONT_USE_CELLS="$(DONT_USE_SYNTH)" \
	  TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  CELL_LEFS="$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(filter-out $(BUILD)/%,$(MACRO_LEFS_$(1)))" \
	  REPORT_UNITS="$(REPORT_UNITS_$(1))" SDC_READ_DIR=$(SDC_READ_DIR) $(SYNTHESIZE) 2>&1 | tee $$(@D)/log.txt
	$(PYTHON) flow/util/synth_report.py $$(@D) $(1) > $$(@D)/report.txt
endef
$(foreach level,$(LEVELS),$(eval $(call eco_synth_rules,$(level))))

# GATE-LEVEL PATCH
# The registers, clock gates and macro pins whose input function differs
# between 1.0's routed netlist and the new synthesis, and the cones that
# feed them, copied from the new netlist down to nets that the routed one
# already has.
ECO_SLICE = $(ECO)/pds_slice

$(ECO_SLICE)/patch/inputs.sha256: $(SLICE_FINAL).odb $(ECO_SLICE)/synth/pds_slice.v FORCE
	@mkdir -p $(@D)
	@$(HASH) $@ $(SLICE_FINAL).v $(ECO_SLICE)/synth/pds_slice.v flow/util/eco_patch.py scripts/cell_models.py scripts/check_scan.py

$(ECO_SLICE)/patch/patch.tcl: $(ECO_SLICE)/patch/inputs.sha256
	$(PYTHON) flow/util/eco_patch.py --routed $(SLICE_FINAL).v --synthesized $(ECO_SLICE)/synth/pds_slice.v \
	  --top pds_slice --out $(@D)/patch.json --tcl $@ | tee $(@D)/report.txt

# LAYOUT STAGES ON 1.0'S ROUTED SLICE
# edit: the patch, with the new cells placed beside their connections and
# the new register in a scan chain; route: repair of the paths that miss,
# and routing of the touched nets alone; final: fill, checks, extraction.
$(ECO_SLICE)/edit/inputs.sha256: $(ECO_SLICE)/patch/patch.tcl FORCE
	@mkdir -p $(@D)
	@$(HASH) $@ $(SLICE_FINAL).odb $(ECO_SLICE)/patch/patch.tcl flow/eco_edit.tcl flow/eco_procs.tcl \
	  $(call FLOW_COMMON,pds_slice) $(call sdc_inputs,pds_slice) --setting "dont_use=$(DONT_USE_LAYOUT)"

$(ECO_SLICE)/edit/pds_slice.odb: $(ECO_SLICE)/edit/inputs.sha256
	$(call eco_env,pds_slice,edit) INPUT_DB=$(SLICE_FINAL).odb ECO_PATCH=$(ECO_SLICE)/patch/patch.tcl \
	  $(LAYOUT) flow/eco_edit.tcl 2>&1 | tee $(@D)/log.txt

$(ECO_SLICE)/route/inputs.sha256: $(ECO_SLICE)/edit/pds_slice.odb FORCE
	@mkdir -p $(@D)
	@$(HASH) $@ $(ECO_SLICE)/edit/pds_slice.odb $(ECO_SLICE)/edit/touched_nets.txt $(ECO_SLICE)/edit/added_cells.txt flow/eco_route.tcl flow/eco_procs.tcl flow/clock_procs.tcl $(ECO_HOOKS) \
	  $(call FLOW_COMMON,pds_slice) $(call sdc_inputs,pds_slice) --setting "dont_use=$(DONT_USE_LAYOUT)"

$(ECO_SLICE)/route/pds_slice.odb: $(ECO_SLICE)/route/inputs.sha256
	$(call eco_env,pds_slice,route) INPUT_DB=$(ECO_SLICE)/edit/pds_slice.odb TOUCHED_NETS=$(ECO_SLICE)/edit/touched_nets.txt \
	  ADDED_CELLS=$(ECO_SLICE)/edit/added_cells.txt \
	  $(LAYOUT) flow/eco_route.tcl 2>&1 | tee $(@D)/log.txt

$(ECO_SLICE)/final/inputs.sha256: $(ECO_SLICE)/route/pds_slice.odb FORCE
	@mkdir -p $(@D)
	@$(HASH) $@ $(ECO_SLICE)/route/pds_slice.odb flow/finish.tcl flow/clock_procs.tcl $(STAGE_REPORT) \
	  $(call FLOW_COMMON,pds_slice) $(call sdc_inputs,pds_slice) --setting "dont_use=$(DONT_USE_LAYOUT)"

$(ECO_SLICE)/final/pds_slice.odb: $(ECO_SLICE)/final/inputs.sha256
	$(call eco_env,pds_slice,final) INPUT_DB=$(ECO_SLICE)/route/pds_slice.odb \
	  $(LAYOUT) flow/finish.tcl 2>&1 | tee $(@D)/log.txt
	$(PYTHON) flow/util/stage_report.py $(@D) pds_slice | tee $(@D)/report.txt

# GDS OF THE CHANGED SLICE
$(ECO_SLICE)/final/pds_slice.gds: $(ECO_SLICE)/final/pds_slice.odb $(CELL_GDS_pds_slice) flow/util/stream_gds.py
	$(PYTHON_EXE) flow/util/stream_gds.py --def $(ECO_SLICE)/final/pds_slice.def --top pds_slice --out $@ \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  $(addprefix --lef ,$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS_pds_slice)) \
	  $(addprefix --gds ,$(CELL_GDS_pds_slice)) 2>&1 | tee $(ECO_SLICE)/final/log_gds.txt

# VIEWS OF THE CHANGED SLICE
# As release 1.0's: the LEF abstract once, and a timing model per corner,
# each in a session of its own.
ECO_SLICE_FINAL = $(ECO_SLICE)/final/pds_slice
ECO_SLICE_VIEWS = $(ECO_SLICE)/abstract

$(ECO_SLICE_VIEWS)/inputs.sha256: $(ECO_SLICE_FINAL).odb FORCE
	@mkdir -p $(@D)
	@$(HASH) $@ $(ECO_SLICE_FINAL).odb $(ECO_SLICE_FINAL).spef flow/abstract.tcl $(call FLOW_COMMON,pds_slice) $(call sdc_inputs,pds_slice)

$(ECO_SLICE_VIEWS)/pds_slice.lef: $(ECO_SLICE_VIEWS)/inputs.sha256
	$(call eco_env,pds_slice,abstract) INPUT_DB=$(ECO_SLICE_FINAL).odb VIEW=lef \
	  $(LAYOUT) flow/abstract.tcl 2>&1 | tee $(@D)/log_lef.txt

$(ECO_SLICE_VIEWS)/pds_slice_%.lib: $(ECO_SLICE_VIEWS)/inputs.sha256
	$(call eco_env,pds_slice,abstract) INPUT_DB=$(ECO_SLICE_FINAL).odb SPEF_FILE=$(ECO_SLICE_FINAL).spef VIEW=$* \
	  $(LAYOUT) flow/abstract.tcl 2>&1 | tee $(@D)/log_$*.txt

# The abstract must show the level above what release 1.0's showed: the same
# outline, pins and routing-layer obstructions.
$(ECO_SLICE_VIEWS)/abstract.txt: $(ECO_SLICE_VIEWS)/pds_slice.lef $(BUILD)/pds_slice/abstract/pds_slice.lef scripts/check_abstract.py
	$(PYTHON) scripts/check_abstract.py $(BUILD)/pds_slice/abstract/pds_slice.lef $(ECO_SLICE_VIEWS)/pds_slice.lef > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	@tail -1 $@

# TOP
# The top's routed database stays as release 1.0 left it. Its GDS takes the
# changed slice's layout.
ECO_TOP = $(ECO)/pds/final

$(ECO_TOP)/pds.odb: $(TOP_FINAL).odb
	@mkdir -p $(@D)
	cp $(TOP_FINAL).odb $(TOP_FINAL).def $(TOP_FINAL).v $(TOP_FINAL).spef $(@D)/

$(ECO_TOP)/pds.gds: $(ECO_TOP)/pds.odb $(ECO_SLICE_FINAL).gds $(ECO_SLICE_VIEWS)/pds_slice.lef flow/util/stream_gds.py
	$(PYTHON_EXE) flow/util/stream_gds.py --def $(ECO_TOP)/pds.def --top pds --out $@ \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  $(addprefix --lef ,$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(filter-out $(BUILD)/%,$(MACRO_LEFS_pds)) $(ECO_SLICE_VIEWS)/pds_slice.lef) \
	  $(addprefix --gds ,$(CELL_GDS_pds_slice) $(ECO_SLICE_FINAL).gds) 2>&1 | tee $(ECO_TOP)/log_gds.txt

# TARGETS
ECO_VIEWS = $(ECO_SLICE_VIEWS)/pds_slice.lef $(foreach corner,$(CORNERS),$(ECO_SLICE_VIEWS)/pds_slice_$(corner).lib)
ECO_SLICE_CHECKS = $(ECO_SLICE_VIEWS)/abstract.txt
.PHONY: eco-source eco-synth eco-slice eco-top eco
eco-source: $(ECO_SRC)/design.json
eco-synth:  $(foreach level,$(LEVELS),$(ECO)/$(level)/synth/$(level).v)
eco-slice:  $(ECO_SLICE_FINAL).gds $(ECO_VIEWS) $(ECO_SLICE_CHECKS)
eco-top:    $(ECO_TOP)/pds.gds
eco:        eco-slice eco-top eco-synth

# HAND-OFF OF RELEASE 1.1
# As release 1.0's hand-off, from the ECO's databases: the top's views are
# written again against the changed slice's timing models.
ECO_HANDOFF = $(ECO)/pds/handoff
ECO_HANDOFF_VIEWS = $(ECO_HANDOFF)/pds.lef $(foreach corner,$(CORNERS),$(ECO_HANDOFF)/pds_$(corner).lib) \
                    $(ECO_HANDOFF)/pds.func.sdc $(ECO_HANDOFF)/pds.shift.sdc
eco_top_env = $(call stage_env,pds,handoff) STAGE_DIR=$(ECO_HANDOFF) \
  MACRO_LEFS="$(filter-out $(BUILD)/%,$(MACRO_LEFS_pds)) $(ECO_SLICE_VIEWS)/pds_slice.lef" \
  $(foreach corner,$(CORNERS),MACRO_LIBS_$(corner)="$(MACRO_LIBS_pds) $(ECO_SLICE_VIEWS)/pds_slice_$(corner).lib")

$(ECO_HANDOFF)/inputs.sha256: $(ECO_TOP)/pds.odb $(ECO_VIEWS) FORCE
	@mkdir -p $(@D)
	@$(HASH) $@ $(ECO_TOP)/pds.odb $(ECO_TOP)/pds.spef $(ECO_VIEWS) flow/handoff.tcl $(call FLOW_COMMON,pds) \
	  $(call sdc_inputs,pds) constraints/pds.shift.sdc

$(ECO_HANDOFF)/pds.lef: $(ECO_HANDOFF)/inputs.sha256
	$(eco_top_env) INPUT_DB=$(ECO_TOP)/pds.odb VIEW=lef $(LAYOUT) flow/handoff.tcl 2>&1 | tee $(@D)/log_lef.txt

$(ECO_HANDOFF)/pds_%.lib: $(ECO_HANDOFF)/inputs.sha256
	$(eco_top_env) INPUT_DB=$(ECO_TOP)/pds.odb SPEF_FILE=$(ECO_TOP)/pds.spef VIEW=$* \
	  $(LAYOUT) flow/handoff.tcl 2>&1 | tee $(@D)/log_$*.txt

$(ECO_HANDOFF)/pds.%.sdc: $(ECO_HANDOFF)/inputs.sha256
	$(eco_top_env) SDC_FILE=constraints/pds.$*.sdc INPUT_DB=$(ECO_TOP)/pds.odb SPEF_FILE=$(ECO_TOP)/pds.spef VIEW=$* \
	  $(LAYOUT) flow/handoff.tcl 2>&1 | tee $(@D)/log_$*.txt

handoff: $(ECO_HANDOFF_VIEWS) $(ECO_TOP)/pds.gds $(ECO_SLICE_FINAL).gds $(ECO_VIEWS)
	cp $(ECO_TOP)/pds.gds $(ECO_TOP)/pds.v $(ECO_TOP)/pds.spef $(ECO_HANDOFF)/
	mkdir -p $(ECO_HANDOFF)/pds_slice
	cp $(ECO_SLICE_FINAL).gds $(ECO_SLICE_FINAL).v $(ECO_SLICE_FINAL).spef $(ECO_VIEWS) $(ECO_HANDOFF)/pds_slice/
	$(PYTHON) scripts/check_rules.py pds_slice --def $(ECO_SLICE_FINAL).def --pending /dev/null > $(ECO_HANDOFF)/rules.txt
	$(PYTHON) scripts/check_rules.py pds --def $(ECO_TOP)/pds.def --block-lef $(ECO_SLICE_VIEWS)/pds_slice.lef --pending /dev/null >> $(ECO_HANDOFF)/rules.txt
	@cat $(ECO_HANDOFF)/rules.txt
	$(PYTHON) scripts/check_views.py pds_slice --verilog $(ECO_HANDOFF)/pds_slice/pds_slice.v --lef $(ECO_HANDOFF)/pds_slice/pds_slice.lef \
	  --def $(ECO_SLICE_FINAL).def --liberty $(foreach corner,$(CORNERS),$(ECO_HANDOFF)/pds_slice/pds_slice_$(corner).lib) \
	  $(UNTIMED_pds_slice) --pending /dev/null | tee $(ECO_HANDOFF)/views.txt
	$(PYTHON) scripts/check_views.py pds --verilog $(ECO_HANDOFF)/pds.v --lef $(ECO_HANDOFF)/pds.lef \
	  --def $(ECO_TOP)/pds.def --liberty $(foreach corner,$(CORNERS),$(ECO_HANDOFF)/pds_$(corner).lib) \
	  $(UNTIMED_pds) --pending /dev/null | tee -a $(ECO_HANDOFF)/views.txt

# The top's layout stays release 1.0's: its DEF must equal 1.0's byte for
# byte. Sign-off's frozen check refuses a start that equals the final
# layout, so this comparison stands in for it at the top.
.PHONY: check-eco-top-layout
check-eco-top-layout: $(ECO_TOP)/pds.odb
	@if cmp -s $(TOP_FINAL).def $(ECO_TOP)/pds.def; then \
	  echo "PASS  top layout: $(ECO_TOP)/pds.def equals release 1.0's $(TOP_FINAL).def byte for byte"; \
	else \
	  echo "FAIL  top layout: $(ECO_TOP)/pds.def differs from release 1.0's $(TOP_FINAL).def"; exit 1; \
	fi

# CHECKS ON THE ECO'S DATABASES
ECO_CHECKS = CHECK_ROOT=$(ECO) CHECK_DESIGN=$(ECO_SRC)/design.json CHECKS_OUT=$(ECO)/checks \
  SLICE_LEF=$(ECO_SLICE_VIEWS)/pds_slice.lef $(foreach corner,$(CORNERS),BLOCK_LIBS_pds_$(corner)=$(ECO_SLICE_VIEWS)/pds_slice_$(corner).lib)

.PHONY: handoff checks-eco
checks-eco: eco
	@status=0; \
	$(MAKE) --no-print-directory check-eco-top-layout || status=1; \
	$(MAKE) --no-print-directory checks $(ECO_CHECKS) || status=1; \
	exit $$status

# MODELS OF THE PATCHED COPY
# The copy's Murphi models, as make model and make model-mutant run them.
.PHONY: eco-model eco-model-mutant
eco-model eco-model-mutant: eco-model%: eco-source
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f model/murphi/model.mk model$* BUILD=$(abspath $(ECO))/models
