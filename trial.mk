# RELEASE 2.1: READINESS TRIAL OF THE SPARES
# One spare group wired into a function between standing nets of a scratch
# copy of release 2.1's routed slice, routed by metal alone and signed off
# under its own configuration. Nothing here is released. The stages run in
# release 2.1's build (spares-trial), so that BUILD, the constraints and the
# settings are its own, and they read its routed slice without building it.
TRIAL         = $(BUILD)/trial
TRIAL_GROUP  ?= r1c1
TRIAL_THREADS = 8
TRIAL_LEFS    = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
trial_env = $(call stage_env,pds_slice,trial) STAGE_DIR=$(TRIAL)/$(1) THREADS=$(TRIAL_THREADS)

# BASE
# A copy of the routed slice, taken again whenever the release's changes.
# The stages need release 2.1's constraints and settings, which only
# spares-trial gives them.
.PHONY: trial-settings
trial-settings:
	@test "$(GRADE_SETTINGS_pds_slice)" = "$(SPARES_SETTINGS)/pds_slice.tcl" || \
	  { echo "error: the trial runs in release 2.1's build: make spares-trial"; exit 1; }

$(TRIAL)/base/inputs.sha256: FORCE | trial-settings
	@$(HASH) $@ $(foreach kind,odb def v spef,$(SLICE_FINAL).$(kind))

$(TRIAL)/base/pds_slice.odb: $(TRIAL)/base/inputs.sha256
	cp $(foreach kind,odb def v spef,$(SLICE_FINAL).$(kind)) $(@D)/

# EDIT
$(TRIAL)/edit/inputs.sha256: $(TRIAL)/base/pds_slice.odb FORCE
	@$(HASH) $@ $(TRIAL)/base/pds_slice.odb $(TRIAL)/base/pds_slice.spef flow/spare_trial_edit.tcl \
	  $(call FLOW_COMMON,pds_slice) $(call sdc_inputs,pds_slice) --setting "group=$(TRIAL_GROUP)"

$(TRIAL)/edit/pds_slice.odb: $(TRIAL)/edit/inputs.sha256
	$(call trial_env,edit) INPUT_DB=$(TRIAL)/base/pds_slice.odb SPEF_FILE=$(TRIAL)/base/pds_slice.spef \
	  SPARE_GROUP=$(TRIAL_GROUP) $(LAYOUT) flow/spare_trial_edit.tcl 2>&1 | tee $(@D)/log.txt

# ROUTE
$(TRIAL)/route/inputs.sha256: $(TRIAL)/edit/pds_slice.odb FORCE
	@$(HASH) $@ $(TRIAL)/edit/pds_slice.odb $(TRIAL)/edit/touched_nets.txt flow/spare_trial_route.tcl flow/clock_procs.tcl \
	  $(call FLOW_COMMON,pds_slice) $(call sdc_inputs,pds_slice)

$(TRIAL)/route/pds_slice.odb: $(TRIAL)/route/inputs.sha256
	$(call trial_env,route) INPUT_DB=$(TRIAL)/edit/pds_slice.odb TOUCHED_NETS=$(TRIAL)/edit/touched_nets.txt \
	  $(LAYOUT) flow/spare_trial_route.tcl 2>&1 | tee $(@D)/log.txt

# FINAL
# The release's finishing stage: no gap is left for fill, so it checks,
# writes the netlist and extracts.
$(TRIAL)/final/inputs.sha256: $(TRIAL)/route/pds_slice.odb FORCE
	@$(HASH) $@ $(TRIAL)/route/pds_slice.odb flow/finish.tcl flow/clock_procs.tcl $(STAGE_REPORT) \
	  $(call FLOW_COMMON,pds_slice) $(call sdc_inputs,pds_slice)

$(TRIAL)/final/pds_slice.odb: $(TRIAL)/final/inputs.sha256
	$(call trial_env,final) INPUT_DB=$(TRIAL)/route/pds_slice.odb $(LAYOUT) flow/finish.tcl 2>&1 | tee $(@D)/log.txt
	$(PYTHON) flow/util/stage_report.py $(@D) pds_slice | tee $(@D)/report.txt

$(TRIAL)/final/pds_slice.gds: $(TRIAL)/final/pds_slice.odb $(CELL_GDS_pds_slice) flow/util/stream_gds.py
	$(PYTHON_EXE) flow/util/stream_gds.py --def $(TRIAL)/final/pds_slice.def --top pds_slice --out $@ \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  $(addprefix --lef ,$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS_pds_slice)) \
	  $(addprefix --gds ,$(CELL_GDS_pds_slice)) 2>&1 | tee $(TRIAL)/final/log_gds.txt

# EDITED ENDPOINT
# Its slack on the extracted wires of the base and of the copy.
define trial_timing_rules
$(TRIAL)/$(1)/slack.txt: $(2).odb $(TRIAL)/edit/endpoint.txt flow/spare_trial_timing.tcl
	@mkdir -p $$(@D)
	$$(call trial_env,$(1)) INPUT_DB=$(2).odb SPEF_FILE=$(2).spef ENDPOINT=$(TRIAL)/edit/endpoint.txt \
	  $$(LAYOUT) flow/spare_trial_timing.tcl > $$(@D)/log.txt 2>&1 || { tail -20 $$(@D)/log.txt; exit 1; }
endef
$(eval $(call trial_timing_rules,timing_base,$(TRIAL)/base/pds_slice))
$(eval $(call trial_timing_rules,timing,$(TRIAL)/final/pds_slice))

$(TRIAL)/edit/endpoint.txt: $(TRIAL)/edit/pds_slice.odb

# CHANGES
# Cells must stand as in the base. Connections, rewired nets and the layers
# of the changed wiring are listed for the record.
$(TRIAL)/changes.txt: $(TRIAL)/final/pds_slice.odb flow/util/def_changes.py
	$(PYTHON) flow/util/def_changes.py $(TRIAL)/base/pds_slice.def $(TRIAL)/final/pds_slice.def \
	  $(addprefix --lef ,$(TRIAL_LEFS)) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	@cat $@

.PHONY: trial-layout spares-trial spares-trial-signoff
trial-layout: $(TRIAL)/final/pds_slice.gds $(TRIAL)/changes.txt $(TRIAL)/timing_base/slack.txt $(TRIAL)/timing/slack.txt
	@echo "EDITED ENDPOINT                   before    after"
	@awk 'NR == FNR { before[FNR] = $$NF; next } { label = $$0; sub(/ +[^ ]+$$/, "", label); \
	  printf "%-30s %9s %8s\n", label, before[FNR], $$NF }' $(TRIAL)/timing_base/slack.txt $(TRIAL)/timing/slack.txt

spares-trial:
	$(SPARES_MAKE) THREADS=$(TRIAL_THREADS) trial-layout

# SIGN-OFF
# The slice's full sign-off on the copy, with the base as the frozen start,
# and the rule report of its DEF.
spares-trial-signoff: spares-trial
	@status=0; \
	$(SIGNOFF) run signoff/pds_slice_1ghz_spares_trial.toml --out $(BUILD)/signoff_trial || status=1; \
	$(PYTHON) scripts/check_rules.py pds_slice --def $(SPARES)/trial/final/pds_slice.def --pending /dev/null \
	  | tee $(SPARES)/trial/rules.txt || status=1; \
	exit $$status
