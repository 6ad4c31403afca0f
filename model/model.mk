PYTHON ?= python3
RUMUR ?= rumur
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_NAMES := bank_pipeline ring_handshake
MODEL_VERIFIERS := $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))

.PHONY: model model-test

# murphi verifiers, run outside CI
model: $(MODEL_VERIFIERS)
	@for verifier in $(MODEL_VERIFIERS); do \
	  echo "model: $$verifier"; \
	  $$verifier > $$verifier.log 2>&1 || { tail -n 60 $$verifier.log; echo "model: $$verifier failed"; exit 1; }; \
	  grep -E 'cover|states,' $$verifier.log; \
	done

$(MODEL_BUILD)/%.c: model/murphi/%.m
	@command -v $(RUMUR) > /dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_VERIFIERS): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

model-test:
	$(PYTHON) -m unittest model/test_bia_model.py


# bench streams against the reference model
COMPARE_DIR ?= $(MODEL_BUILD)/compare
COMPARE_RUNS := workload random_1 random_2 edges
COMPARE_ARGS_workload := +test=workload
COMPARE_ARGS_edges := +test=edges
COMPARE_ARGS_random_1 := +test=random +seed=1
COMPARE_ARGS_random_2 := +test=random +seed=2
COMPARE_STREAMS := $(foreach run,$(COMPARE_RUNS),$(COMPARE_DIR)/$(run).txt)

.PHONY: model-compare model-compare-selftest

# a failing bench run still gives its stream, so the comparison can tell which side is wrong
$(COMPARE_STREAMS): $(COMPARE_DIR)/%.txt: FORCE
	@mkdir -p $(COMPARE_DIR)
	@$(MAKE) --no-print-directory sim SIM_FLAGS='$(COMPARE_ARGS_$*) +period_ns=1.0 +dump' > $(COMPARE_DIR)/$*.log 2>&1 || true
	@sed -n 's/^dump //p' $(COMPARE_DIR)/$*.log > $@

model-compare: $(COMPARE_STREAMS)
	@status=0; $(PYTHON) model/compare_stream.py $^ || status=1; \
	for run in $(COMPARE_RUNS); do \
	  grep -q '^BENCH PASS' $(COMPARE_DIR)/$$run.log || { echo "model-compare: bench run $$run failed, see $(COMPARE_DIR)/$$run.log"; status=1; }; \
	done; exit $$status

# the comparison must fail when one bit of one frame-store beat is flipped
model-compare-selftest: $(COMPARE_DIR)/workload.txt
	@awk '/^out / && ++count == 200 { digit = substr($$5, 32, 1); \
	  $$5 = substr($$5, 1, 31) substr("1032547698badcfe", index("0123456789abcdef", digit), 1) } { print }' \
	  $< > $(COMPARE_DIR)/flipped.txt
	@if cmp -s $< $(COMPARE_DIR)/flipped.txt; then echo "selftest: no beat was changed"; exit 1; fi
	@if $(PYTHON) model/compare_stream.py $(COMPARE_DIR)/flipped.txt > $(COMPARE_DIR)/flipped.log; then \
	  cat $(COMPARE_DIR)/flipped.log; echo "selftest: the comparison passed a flipped beat"; exit 1; fi
	@cat $(COMPARE_DIR)/flipped.log
	@grep -q '^FAIL .*, 1 difference$$' $(COMPARE_DIR)/flipped.log || { echo "selftest: the flip was not reported alone"; exit 1; }
	@echo "selftest: the comparison failed on the flipped beat, as it must"
