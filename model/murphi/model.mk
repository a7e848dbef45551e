# MURPHI MODELS
# Run outside CI by `make model`. Each variant is the model with some of its
# constants replaced, checked on 4 threads within 300 s.

MURPHI_DIR     := model/murphi
MURPHI_BUILD    = $(BUILD)/murphi
MURPHI_THREADS := 4
MURPHI_LIMIT   := 300

# VARIANTS
# name, model, constants
MURPHI_CHECKS := \
  protocol_w2:pds_protocol:WINDOW=2,PACKETS=3,SELECTIVE_CODES=2,CLOSE_REQUESTS=2 \
  protocol_w3:pds_protocol:CLOSE_REQUESTS=2 \
  protocol_early_close:pds_protocol:WINDOW=2,PACKETS=3,SELECTIVE_CODES=2 \
  protocol_early_close_gap:pds_protocol:WINDOW=2,PACKETS=3,SELECTIVE_CODES=2,NEXT=2,SKIP=1 \
  pipeline_reclaim:pds_pipeline:EVENTS=6,RETAIN=0 \
  pipeline_retain:pds_pipeline:EVENTS=5 \
  pipeline_stash:pds_pipeline:EVENTS=6,CONTEXTS=3,RETAIN=0 \
  pipeline_refusal:pds_pipeline:EVENTS=5,CONTEXTS=3,STASH=0 \
  pipeline_refusal_stash:pds_pipeline:EVENTS=5,KEYS=4,CONTEXTS=4,SETS=1,RETAIN=0 \
  pipeline_reserve:pds_pipeline:EVENTS=5,CONTEXTS=3,STASH=0,RESERVE=2 \
  pipeline_close:pds_pipeline:EVENTS=5,SEND_EVENTS=1 \
  pipeline_early_close:pds_pipeline:EVENTS=4,SEND_EVENTS=1,OPENS=2 \
  pipeline_early_reopen:pds_pipeline:EVENTS=4,SEND_EVENTS=1,OPENS=2,REUSE=1 \
  pipeline_window:pds_pipeline:EVENTS=5,PSNS=3 \
  pipeline_reopen:pds_pipeline:EVENTS=4,PSNS=1,REUSE=2 \
  pipeline_reopen_off:pds_pipeline:EVENTS=5,PSNS=1,REUSE=2,RETAIN=0 \
  pipeline_reopen_close:pds_pipeline:EVENTS=4,PSNS=1,REUSE=1 \
  pipeline_progress:pds_pipeline:EVENTS=4,PROGRESS=1 \
  pipeline_progress_refusal:pds_pipeline:EVENTS=4,CONTEXTS=3,STASH=0,PROGRESS=1

# Each mutant must be caught with an error, not a timeout.
MURPHI_MUTANTS := \
  protocol_retire_deletes_hash:pds_protocol:WINDOW=2,PACKETS=3,SELECTIVE_CODES=2,CLOSE_REQUESTS=2,MUTANT=1 \
  protocol_reclaim_retained:pds_protocol:WINDOW=2,PACKETS=3,SELECTIVE_CODES=2,CLOSE_REQUESTS=2,MUTANT=2 \
  protocol_wide_sender:pds_protocol:WINDOW=2,PACKETS=3,SELECTIVE_CODES=2,CLOSE_REQUESTS=2,MUTANT=3 \
  protocol_reopen_any:pds_protocol:WINDOW=2,PACKETS=3,SELECTIVE_CODES=2,CLOSE_REQUESTS=2,MUTANT=4 \
  protocol_close_unmoved:pds_protocol:WINDOW=2,PACKETS=3,SELECTIVE_CODES=2,MUTANT=5 \
  protocol_no_gap:pds_protocol:WINDOW=2,PACKETS=3,SELECTIVE_CODES=2,NEXT=2 \
  pipeline_no_d2_forwarding:pds_pipeline:EVENTS=6,RETAIN=0,MUTANT=1 \
  pipeline_no_d1_compare:pds_pipeline:EVENTS=6,RETAIN=0,MUTANT=2 \
  pipeline_reclaim_not_compared:pds_pipeline:EVENTS=6,RETAIN=0,MUTANT=3 \
  pipeline_create_forwards:pds_pipeline:EVENTS=6,RETAIN=0,MUTANT=4 \
  pipeline_reopen_any:pds_pipeline:EVENTS=5,MUTANT=5 \
  pipeline_reopen_stays_closed:pds_pipeline:EVENTS=5,PSNS=1,REUSE=2,MUTANT=6 \
  pipeline_reclaim_young:pds_pipeline:EVENTS=5,MUTANT=7 \
  pipeline_find_keeps_age:pds_pipeline:EVENTS=5,MUTANT=8 \
  pipeline_recheck_blind:pds_pipeline:EVENTS=5,MUTANT=9 \
  pipeline_refusal_open_holder:pds_pipeline:EVENTS=4,CONTEXTS=3,STASH=0,PROGRESS=1,MUTANT=10 \
  pipeline_two_reclaims:pds_pipeline:EVENTS=5,MUTANT=11 \
  pipeline_no_reserve:pds_pipeline:EVENTS=4,PROGRESS=1,MUTANT=12 \
  pipeline_close_unmoved:pds_pipeline:EVENTS=4,SEND_EVENTS=1,OPENS=2,MUTANT=13

murphi_field = $(word $(2),$(subst :, ,$(1)) -)
murphi_name  = $(call murphi_field,$(1),1)
murphi_model = $(call murphi_field,$(1),2)
murphi_sets  = $(filter-out -,$(subst $(comma), ,$(call murphi_field,$(1),3)))
comma := ,

# $(1) name, $(2) model, $(3) settings NAME=VALUE, $(4) check or mutant
define murphi_variant
$(MURPHI_BUILD)/$(1)/$(1): $(MURPHI_DIR)/$(2).m $(MURPHI_DIR)/model.mk | murphi-tool
	@mkdir -p $$(@D)
	sed -e '' $(foreach s,$(3),-e 's/^  $(firstword $(subst =, ,$(s))) : [^;]*;/  $(firstword $(subst =, ,$(s))) : $(lastword $(subst =, ,$(s)));/') \
	  $$< > $$(@D)/$(1).m
	@for s in $(3); do grep -q "^  $$$${s%%=*} : $$$${s#*=};" $$(@D)/$(1).m || { echo "$(1): no constant $$$${s%%=*}" >&2; exit 1; }; done
	rumur --threads $(MURPHI_THREADS) --deadlock-detection off --output $$(@D)/$(1).c $$(@D)/$(1).m
	gcc -O2 -mcx16 -o $$@ $$(@D)/$(1).c -lpthread

murphi-$(4)-$(1): $(MURPHI_BUILD)/$(1)/$(1)
	@cd $(MURPHI_BUILD)/$(1) && $(call murphi_run_$(4),$(1))
endef

# A timeout exits 124 and fails both kinds of run.
murphi_run_check = { timeout $(MURPHI_LIMIT) ./$(1) > run.log 2>&1; status=$$$$?; }; \
  grep -E '^\s+[0-9]+ states' run.log | sed 's/^\s*/$(1): /'; \
  if [ $$$$status -ne 0 ] || ! grep -q 'No error found' run.log; then \
    echo "$(1): FAILED (exit $$$$status), see $(MURPHI_BUILD)/$(1)/run.log" >&2; exit 1; fi

murphi_run_mutant = { timeout $(MURPHI_LIMIT) ./$(1) > run.log 2>&1; status=$$$$?; }; \
  { grep -m 1 -A 2 'error trace for' run.log | tail -n 1; grep -m 1 'liveness property' run.log; } | head -n 1 | sed 's/^\s*/$(1): caught: /'; \
  if [ $$$$status -ne 1 ] || ! grep -q 'error(s) found' run.log; then \
    echo "$(1): NOT CAUGHT (exit $$$$status), see $(MURPHI_BUILD)/$(1)/run.log" >&2; exit 1; fi

$(foreach v,$(MURPHI_CHECKS),$(eval $(call murphi_variant,$(call murphi_name,$(v)),$(call murphi_model,$(v)),$(call murphi_sets,$(v)),check)))
$(foreach v,$(MURPHI_MUTANTS),$(eval $(call murphi_variant,$(call murphi_name,$(v)),$(call murphi_model,$(v)),$(call murphi_sets,$(v)),mutant)))

.PHONY: model model-mutant murphi-tool $(foreach v,$(MURPHI_CHECKS),murphi-check-$(call murphi_name,$(v))) \
        $(foreach v,$(MURPHI_MUTANTS),murphi-mutant-$(call murphi_name,$(v)))
murphi-tool:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (Debian package rumur)" >&2; exit 1; }
	@command -v timeout > /dev/null || { echo "model: timeout is not installed" >&2; exit 1; }

model: $(foreach v,$(MURPHI_CHECKS),murphi-check-$(call murphi_name,$(v)))

model-mutant: $(foreach v,$(MURPHI_MUTANTS),murphi-mutant-$(call murphi_name,$(v)))
