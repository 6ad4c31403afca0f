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

