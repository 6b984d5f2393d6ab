# ----------------------------------------------------------------------
# model.mk  Protocol model checks with rumur
# ----------------------------------------------------------------------

MODEL_BUILD := build/model
MODEL_RUMUR := rumur --quiet --threads 2 --deadlock-detection stuck
MODEL_CC    := cc -O2 -mcx16

# Drain runs of the pipeline model: one stream, four or five writes
MODEL_DRAIN  := -e 's/^\(  WRITES *:\) 3;/\1 4;/' -e 's/^\(  STREAMS_IN *:\) 2;/\1 1;/'
MODEL_DRAIN5 := -e 's/^\(  WRITES *:\) 3;/\1 5;/' -e 's/^\(  STREAMS_IN *:\) 2;/\1 1;/'

# Design rules that each run switches off one at a time. Every such run
# must find a counterexample, which shows that the properties can fail.
MODEL_MESSAGE_RULES  := NEW_SLOT_CLEAR REQUEST_AFTER_INSERT OWNER_TAG_CHECK \
                        IOMMU_RESET_DROP WAIT_NEEDS_REQUEST STRAY_NO_WAKEUP
MODEL_PIPELINE_RULES := FORWARD_LAST_PAGE HIT_KEEPS_SLOT NEW_SLOT_CLEAR \
                        WAKEUP_FORWARD SKIP_HIT_SLOT \
                        OWNER_AT_CHOICE STALL_REREAD REQUEST_MISS_STALL

MODEL_OFF = -e 's/^\(  $(1) *:\) true;/\1 false;/'

# ======================================================================
# One run
# ======================================================================

# $(1) run name, $(2) model, $(3) sed expressions, $(4) lines the sed must
# change, $(5) pass or fail
define model_run
.PHONY: model-$(1)
model-$(1):
	@mkdir -p $(MODEL_BUILD)
	sed $(3) murphi/$(2).m > $(MODEL_BUILD)/$(1).m
	test `diff murphi/$(2).m $(MODEL_BUILD)/$(1).m | grep -c '^>'` -eq $(4)
	$(MODEL_RUMUR) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	$(if $(filter pass,$(5)),,! )$(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1
	grep -q '$(if $(filter pass,$(5)),No error found,error(s) found)' $(MODEL_BUILD)/$(1).log
	@echo "$(1): `grep -E '^[[:space:]]+[0-9]+ states, ' $(MODEL_BUILD)/$(1).log | tail -1 | tr -s ' \t' ' '`"
	@grep -A2 'error trace for the error\|not hit' $(MODEL_BUILD)/$(1).log | sed -n 's/^[[:space:]]*\(.*[a-z]\)$$$$/  \1/p' | tail -1
endef

MODEL_RUNS :=

# design runs
$(eval $(call model_run,message,wob_message,-e '',0,pass))
$(eval $(call model_run,pipeline,wob_pipeline,-e '',0,pass))
$(eval $(call model_run,pipeline-drain,wob_pipeline,$(MODEL_DRAIN),2,pass))
MODEL_RUNS += message pipeline pipeline-drain

# runs with one rule off
$(foreach r,$(MODEL_MESSAGE_RULES),\
  $(eval $(call model_run,message-no-$(r),wob_message,$(call MODEL_OFF,$(r)),1,fail))\
  $(eval MODEL_RUNS += message-no-$(r)))
$(foreach r,$(MODEL_PIPELINE_RULES),\
  $(eval $(call model_run,pipeline-no-$(r),wob_pipeline,$(call MODEL_OFF,$(r)),1,fail))\
  $(eval MODEL_RUNS += pipeline-no-$(r)))
$(eval $(call model_run,pipeline-drain-no-FULL_WINDOW,wob_pipeline,\
  $(MODEL_DRAIN) $(call MODEL_OFF,FULL_WINDOW),3,fail))
MODEL_RUNS += pipeline-drain-no-FULL_WINDOW

# A pop and an append meet at a full window only with a fifth write
$(eval $(call model_run,pipeline-drain-no-POP_APPEND,wob_pipeline,\
  $(MODEL_DRAIN5) $(call MODEL_OFF,POP_APPEND),3,fail))
MODEL_RUNS += pipeline-drain-no-POP_APPEND

.PHONY: model
model: $(MODEL_RUNS:%=model-%)
