MODEL_BUILD ?= build/model
MURPHI_DIR ?= model/murphi
MURPHI_THREADS ?= 4
MURPHI_TIMEOUT ?= 300
MURPHI_MODELS := writer_scheduler scheduler_pipeline

# the pipeline model has an input for every cycle, so idling never gets stuck
RUMUR_FLAGS_writer_scheduler :=
RUMUR_FLAGS_scheduler_pipeline := --deadlock-detection off

.PHONY: model model-python model-murphi model-force
.SECONDARY: $(addprefix $(MODEL_BUILD)/,$(addsuffix .c,$(MURPHI_MODELS)) $(addsuffix .verifier,$(MURPHI_MODELS)))

model: model-python model-murphi

model-python:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

model-murphi: $(addprefix $(MODEL_BUILD)/,$(addsuffix .result,$(MURPHI_MODELS)))

$(MODEL_BUILD)/%.c: $(MURPHI_DIR)/%.m
	@command -v rumur >/dev/null || { echo "rumur is not installed (Debian package rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MURPHI_THREADS) $(RUMUR_FLAGS_$*) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# a time-out, an error or a cover never hit fails the model
$(MODEL_BUILD)/%.result: $(MODEL_BUILD)/%.verifier model-force
	rm -f $@
	timeout $(MURPHI_TIMEOUT) ./$< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	tail -n 4 $(MODEL_BUILD)/$*.log; \
	if [ $$status -ne 0 ]; then echo "$*: verifier exit status $$status"; exit 1; fi
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	! grep "not hit" $(MODEL_BUILD)/$*.log
	grep -E "cover|states, " $(MODEL_BUILD)/$*.log > $@
