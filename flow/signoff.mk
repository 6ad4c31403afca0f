# the whole sign-off: the layout from a clean checkout, sign-off's own run, and the project's checks

.PHONY: check-shares check-shares-selftest xcheck xcheck-selftest own-checks own-checks-selftest signoff signoff-levels

# outline ratio, hold-buffer share and SLVT share of the routed block
check-shares: $(BUILD_DIR)/$(ROUTED_STAGE).odb
	SHARES_STAGE=$(ROUTED_STAGE) $(PNR_RUN) flow/check_shares.tcl

check-shares-selftest: $(BUILD_DIR)/$(ROUTED_STAGE).odb
	@if SHARES_STAGE=$(ROUTED_STAGE) HOLD_BUFFER_LIMIT=1 SLVT_LIMIT=1 $(PNR_RUN) flow/check_shares.tcl > $(LOGS)/check_shares_selftest.log 2>&1; then \
	  echo "FAIL check-shares passed limits of 1%"; exit 1; fi
	@grep -q '^FAIL hold buffers' $(LOGS)/check_shares_selftest.log && grep -q '^FAIL SLVT' $(LOGS)/check_shares_selftest.log \
	  && echo "PASS check-shares fails on limits of 1%"

# no control output unknown after reset, in four states
xcheck:
	XCHECK_BENCH=$(BENCH_TOP) XCHECK_WORK=$(BUILD_DIR)/xcheck bash tools/xcheck.sh

# fs_valid behind a register without reset must fail the check, on that unknown and not on a broken build
xcheck-selftest:
	@if XCHECK_BENCH=$(BENCH_TOP) XCHECK_WORK=$(BUILD_DIR)/xcheck_selftest bash tools/xcheck.sh --broken; then \
	  echo "FAIL xcheck-selftest: the check passed an unknown fs_valid"; exit 1; fi
	@if ! grep -q 'fs_valid unknown' $(BUILD_DIR)/xcheck_selftest/sim.log; then \
	  echo "FAIL xcheck-selftest: the check failed without finding the unknown fs_valid, see $(BUILD_DIR)/xcheck_selftest/sim.log"; exit 1; fi
	@echo "PASS xcheck-selftest: the check fails on an unknown fs_valid"

OWN_CHECKS := clocks check-shares check-floorplan scan-shift flat-timing xcheck check-trims handoff release-def
ifeq ($(VT_SWAP),1)
OWN_CHECKS += check-vt-swap
endif

# each check's own verdict: PASS, NOT APPLICABLE (counted apart, never as passed) or FAIL, which is also
# the verdict of a check that exits 0 and prints neither
own-checks:
	@status=0; passed=0; not_applicable=0; failed=0; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check SCAN_NETLIST=$(FINAL_DIR)/$(DESIGN).v SCAN_CHAINS=$(BUILD_DIR)/cts_scan_chains.txt > $(LOGS)/own_$$check.log 2>&1; \
	  line=$$(python3 scripts/check_verdict.py $$check $$? $(LOGS)/own_$$check.log); echo "$$line"; \
	  case "$$line" in "PASS "*) passed=$$((passed + 1));; "NOT APPLICABLE "*) not_applicable=$$((not_applicable + 1));; \
	    *) failed=$$((failed + 1)); status=1;; esac; \
	done; echo "own checks of $(DESIGN): $$passed passed, $$not_applicable not applicable, $$failed failed"; exit $$status

# a check that exits 0 with no verdict, one that says not applicable and one that fails must each get their own
own-checks-selftest:
	@mkdir -p $(BUILD_DIR)/own_checks_selftest
	@dir=$(BUILD_DIR)/own_checks_selftest; \
	printf 'done\n' > $$dir/silent.log; printf 'NOT APPLICABLE: nothing to judge\n' > $$dir/none.log; \
	printf 'PASS one\nFAIL two\n' > $$dir/failing.log; printf 'PASS one\n' > $$dir/passing.log; \
	python3 scripts/check_verdict.py silent 0 $$dir/silent.log | grep -q '^FAIL silent (no verdict' \
	&& python3 scripts/check_verdict.py none 0 $$dir/none.log | grep -qx 'NOT APPLICABLE none' \
	&& python3 scripts/check_verdict.py failing 0 $$dir/failing.log | grep -q '^FAIL failing' \
	&& python3 scripts/check_verdict.py crashed 2 $$dir/passing.log | grep -q '^FAIL crashed (exit status 2' \
	&& python3 scripts/check_verdict.py passing 0 $$dir/passing.log | grep -qx 'PASS passing' \
	&& echo "PASS own-checks-selftest: silent, failing and crashed checks fail, not applicable is kept apart" \
	|| { echo "FAIL own-checks-selftest"; exit 1; }

# the layout from a clean checkout, then one whole sign-off run
signoff: $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).gds
	@mkdir -p $(LOGS)
	@status=0; $(MAKE) --no-print-directory own-checks || status=1; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) || status=1; \
	exit $$status

# every level, one after the other
LEVELS := bia_slice bia_slice_one_lane

signoff-levels:
	@status=0; for level in $(LEVELS); do $(MAKE) --no-print-directory signoff DESIGN=$$level || status=1; done; exit $$status
