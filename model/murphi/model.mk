MURPHI_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MURPHI_BUILD := $(abspath $(MURPHI_DIR)/../..)/build/model
MURPHI_MODELS := bank_protocol sched_pipeline
MURPHI_TIME_LIMIT := 300
MURPHI_THREADS := 4
RUMUR_FLAGS = --threads $(MURPHI_THREADS) --deadlock-detection stuttering --max-errors 1 --colour off
MURPHI_CFLAGS := -std=c11 -O2 -mcx16

# COUNTEREXAMPLES
# Each one turns on one switch of a model and must stop on the error named.
# One thread keeps the search breadth-first, so the trace is the shortest.
MURPHI_COUNTEREXAMPLES := pre_overtakes pre_inside_rtp seq_across_steps prea_passed \
  prea_passed_pipeline r1_row r1_col
pre_overtakes_switch := bank_protocol PRE_IGNORES_LAST_COL
pre_overtakes_error := invariant "every queued column can still find its row" failed
pre_inside_rtp_switch := bank_protocol PRE_IGNORES_RTP_WR
pre_inside_rtp_error := PRE inside tRTP or tWR
seq_across_steps_switch := bank_protocol LAST_SEQ_KEPT_AT_PREA
seq_across_steps_error := invariant "every queued column can still find its row" failed
prea_passed_switch := bank_protocol COLUMNS_PASS_PREA
prea_passed_error := invariant "no PRE or PREA waits for a column that has issued" failed
prea_passed_pipeline_switch := sched_pipeline COLUMNS_PASS_PREA
prea_passed_pipeline_error := invariant "no PRE or PREA waits for a column that has issued" failed
r1_row_switch := sched_pipeline BANK_ONLY_ROW_BYPASS
r1_row_error := tRRD_S
r1_col_switch := sched_pipeline BANK_ONLY_COL_BYPASS
r1_col_error := tRTW

.PHONY: model model-check model-counterexamples

model: model-check model-counterexamples

$(MURPHI_BUILD):
	mkdir -p $@

$(MURPHI_BUILD)/%.m: $(MURPHI_DIR)/%.m | $(MURPHI_BUILD)
	cp $< $@

define murphi_variant
$(MURPHI_BUILD)/$(1).m: $(MURPHI_DIR)/$(word 1,$($(1)_switch)).m | $(MURPHI_BUILD)
	sed 's/^\(  $(word 2,$($(1)_switch)):\) false;/\1 true;/' $$< > $$@
	grep -q '^  $(word 2,$($(1)_switch)): true;' $$@
endef
$(foreach name,$(MURPHI_COUNTEREXAMPLES),$(eval $(call murphi_variant,$(name))))

$(MURPHI_COUNTEREXAMPLES:%=$(MURPHI_BUILD)/%.c): MURPHI_THREADS := 1

.PRECIOUS: $(MURPHI_BUILD)/%.m $(MURPHI_BUILD)/%.c

$(MURPHI_BUILD)/%.c: $(MURPHI_BUILD)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MURPHI_BUILD)/%.bin: $(MURPHI_BUILD)/%.c
	$(CC) $(MURPHI_CFLAGS) -o $@ $< -lpthread

# MODELS AS WRITTEN
# A verifier exits non-zero on an error, a deadlock, a failed liveness
# property or a cover point never hit, and timeout ends it with 124.
model-check: $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.bin)
	@for name in $(MURPHI_MODELS); do \
	  echo "model $$name"; \
	  status=0; \
	  timeout $(MURPHI_TIME_LIMIT) $(MURPHI_BUILD)/$$name.bin > $(MURPHI_BUILD)/$$name.log 2>&1 || status=$$?; \
	  grep -E 'states, .* rules fired' $(MURPHI_BUILD)/$$name.log; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MURPHI_BUILD)/$$name.log; then \
	    echo "model $$name failed (exit $$status), see $(MURPHI_BUILD)/$$name.log"; \
	    exit 1; \
	  fi; \
	done

# SWITCHES ON
model-counterexamples: $(MURPHI_COUNTEREXAMPLES:%=$(MURPHI_BUILD)/%.bin)
	@$(foreach name,$(MURPHI_COUNTEREXAMPLES), \
	  echo "counterexample $(name)"; \
	  if timeout $(MURPHI_TIME_LIMIT) $(MURPHI_BUILD)/$(name).bin > $(MURPHI_BUILD)/$(name).log 2>&1; then \
	    echo "counterexample $(name) not found, see $(MURPHI_BUILD)/$(name).log"; \
	    exit 1; \
	  fi; \
	  if ! grep -A2 'error trace for the error' $(MURPHI_BUILD)/$(name).log | grep -qxF '	$($(name)_error)'; then \
	    echo "counterexample $(name) stopped on another error, see $(MURPHI_BUILD)/$(name).log"; \
	    exit 1; \
	  fi;)
