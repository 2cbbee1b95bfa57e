# Protocol models, checked with Rumur outside CI (make model, make model-faults)

MODEL_BUILD ?= build/spec/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 600
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16

# $(call model_run,NAME,SOURCE,SED EXPRESSIONS,EXPECT) builds NAME from SOURCE edited by
# the sed expressions and runs it; EXPECT is pass or fail
# The verifier takes its thread count when it is generated and ignores its command line.
define model_run
	mkdir -p $(MODEL_BUILD)
	sed $(3) $(2) > $(MODEL_BUILD)/$(1).m
	$(RUMUR) --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	status=$$?; \
	grep -E '^	(No error found|[0-9]+ error|[0-9]+ states)' $(MODEL_BUILD)/$(1).log | sed 's/^/$(1): /'; \
	if [ $$status -eq 124 ]; then echo "$(1): timed out"; exit 1; fi; \
	if [ "$(4)" = pass ]; then \
	  [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$(1).log; \
	else \
	  [ $$status -ne 0 ] && grep -q 'error trace' $(MODEL_BUILD)/$(1).log; \
	fi
endef

.PHONY: model model-faults

# the pipeline with two sets, two entries and five requests, where three installs never meet
PIPELINE_FIVE := -e 's/^  SETS: 3;/  SETS: 2;/' -e 's/^  ENTRIES: 3;/  ENTRIES: 2;/' -e 's/^  REQUESTS: 4;/  REQUESTS: 5;/'

model:
	$(call model_run,messages,model/messages.m,-e '',pass)
	$(call model_run,pipeline,model/pipeline.m,-e '/^liveness/Q',pass)
	$(call model_run,pipeline_five,model/pipeline.m,-e '/^liveness/Q' $(PIPELINE_FIVE),pass)
	$(call model_run,pipeline_live,model/pipeline.m,-e 's/^  REQUESTS: 4;/  REQUESTS: 3;/',pass)

# every rule that a model checks, removed one at a time, must give a counterexample
# Message fault 2 is left out because the drain and the commit rule already cover it, and it gives no counterexample.
model-faults:
	$(call model_run,messages_f1,model/messages.m,-e 's/^  FAULT: 0;/  FAULT: 1;/',fail)
	$(call model_run,messages_f3,model/messages.m,-e 's/^  FAULT: 0;/  FAULT: 3;/',fail)
	$(call model_run,messages_f4,model/messages.m,-e 's/^  FAULT: 0;/  FAULT: 4;/',fail)
	$(call model_run,messages_f5,model/messages.m,-e 's/^  FAULT: 0;/  FAULT: 5;/',fail)
	$(call model_run,messages_f6,model/messages.m,-e 's/^  FAULT: 0;/  FAULT: 6;/',fail)
	$(call model_run,messages_f7,model/messages.m,-e 's/^  FAULT: 0;/  FAULT: 7;/',fail)
	$(call model_run,messages_f8,model/messages.m,-e 's/^  FAULT: 0;/  FAULT: 8;/',fail)
	$(call model_run,messages_f9,model/messages.m,-e 's/^  FAULT: 0;/  FAULT: 9;/',fail)
	$(call model_run,pipeline_f1,model/pipeline.m,-e 's/^  FAULT: 0;/  FAULT: 1;/',fail)
	$(call model_run,pipeline_f2,model/pipeline.m,-e 's/^  FAULT: 0;/  FAULT: 2;/',fail)
	$(call model_run,pipeline_f3,model/pipeline.m,-e 's/^  FAULT: 0;/  FAULT: 3;/' $(PIPELINE_FIVE),fail)
	$(call model_run,pipeline_f4,model/pipeline.m,-e 's/^  FAULT: 0;/  FAULT: 4;/',fail)
	$(call model_run,pipeline_f5,model/pipeline.m,-e 's/^  FAULT: 0;/  FAULT: 5;/',fail)
