# wrong-rule variants of STATUS.dropped

ECO1_FAULT_DIR := $(ECO1_DIR)/faults
ECO1_FAULT_RUN := +test=ring +period_ns=1.0
ECO1_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_SRC)/design.json"))["bench"]["files"]))')

# the failing check that must catch each variant
ECO1_FAULTS := ignores_x ignores_y not_sticky any_write_clears bit0_clears clear_wins counter_clear_loses no_reset wrong_bit
ECO1_CATCH_ignores_x := a drop for X alone
ECO1_CATCH_ignores_y := a drop for Y alone
ECO1_CATCH_not_sticky := a drop for X alone
ECO1_CATCH_any_write_clears := a write of 0 to STATUS
ECO1_CATCH_bit0_clears := a write of 1 to STATUS.saturated
ECO1_CATCH_clear_wins := STATUS sweep at offset
ECO1_CATCH_counter_clear_loses := DROP_X sweep at offset
ECO1_CATCH_no_reset := rst_core_n in mid-traffic
ECO1_CATCH_wrong_bit := a drop for X alone

# With LANES = 2 no beat is dropped for its beamlet number, so no run can tell this variant from the
# design. It runs to show that, and fails the target only if its run does not finish.
ECO1_UNSEEN_FAULTS := ignores_beat

ECO1_FAULT_LOGS := $(foreach name,clean $(ECO1_FAULTS) $(ECO1_UNSEEN_FAULTS),$(ECO1_FAULT_DIR)/$(name)/ring.log)

.PHONY: eco-bench-faults

# a failing run still leaves its log, which the verdict below reads
$(ECO1_FAULT_DIR)/clean/ring.log: $(ECO1_SRC)/design.json FORCE
	rm -rf $(@D)
	mkdir -p $(@D)
	$(MAKE) --no-print-directory sim BUILD_DIR=$(@D) RTL_FILES="$(ECO1_RTL_FILES)" BENCH_FILES="$(ECO1_BENCH_FILES)" \
	  SIM_FLAGS='$(ECO1_FAULT_RUN)' > $@ 2>&1 || true

$(ECO1_FAULT_DIR)/%/ring.log: eco/eco1/faults/%.patch $(ECO1_SRC)/design.json FORCE
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(ECO1_SRC)/rtl $(@D)/
	patch -p1 --no-backup-if-mismatch -s -d $(@D) < $<
	$(MAKE) --no-print-directory sim BUILD_DIR=$(@D) RTL_FILES="$(patsubst $(ECO1_SRC)/%,$(@D)/%,$(ECO1_RTL_FILES))" \
	  BENCH_FILES="$(ECO1_BENCH_FILES)" SIM_FLAGS='$(ECO1_FAULT_RUN)' > $@ 2>&1 || true

# a variant is caught when its run ends in BENCH FAIL with the named check among the errors
define eco1_caught
	log=$(ECO1_FAULT_DIR)/$(1)/ring.log; \
	line=$$(grep '^ERROR' $$log | grep -m 1 -F '$(ECO1_CATCH_$(1))' | sed 's/^.*\.sv:[0-9]*: //'); \
	if grep -q '^BENCH FAIL' $$log && [ -n "$$line" ]; then echo "caught   $(1): $$line"; \
	else echo "missed   $(1): no failure of '$(ECO1_CATCH_$(1))', see $$log"; status=1; fi;
endef

define eco1_unseen
	log=$(ECO1_FAULT_DIR)/$(1)/ring.log; \
	if grep -q '^BENCH PASS' $$log; then echo "unseen   $(1): the run passes, as no run can drop a beat with LANES = 2"; \
	elif grep -q '^BENCH FAIL' $$log; then echo "caught   $(1): $$(grep -m 1 '^ERROR' $$log | sed 's/^.*\.sv:[0-9]*: //')"; \
	else echo "FAIL     $(1): the run did not finish, see $$log"; status=1; fi;
endef

eco-bench-faults: $(ECO1_FAULT_LOGS)
	@status=0; \
	for patch in $(wildcard eco/eco1/faults/*.patch); do \
	  case " $(ECO1_FAULTS) $(ECO1_UNSEEN_FAULTS) " in *" $$(basename $$patch .patch) "*) ;; \
	    *) echo "FAIL     $$patch is in neither list of variants"; status=1;; esac; \
	done; \
	log=$(ECO1_FAULT_DIR)/clean/ring.log; \
	if [ "$$(grep '^BENCH' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e '^BENCH FAIL' -e '^ERROR' $$log; then \
	  echo "passes   clean copy: $$(grep '^STATUS.dropped' $$log)"; \
	else echo "FAIL     clean copy: the ring run did not pass, see $$log"; status=1; fi; \
	$(foreach name,$(ECO1_FAULTS),$(call eco1_caught,$(name))) \
	$(foreach name,$(ECO1_UNSEEN_FAULTS),$(call eco1_unseen,$(name))) \
	if [ $$status = 0 ]; then echo "eco-bench-faults: all $(words $(ECO1_FAULTS)) variants caught, the clean copy passes"; \
	else echo "eco-bench-faults: FAIL"; fi; \
	exit $$status
