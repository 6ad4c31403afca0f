# the whole sign-off: the layout from a clean checkout, sign-off's own run, and the project's checks

.PHONY: check-shares check-shares-selftest xcheck own-checks signoff

# outline ratio, hold-buffer share and SLVT share of the routed block
check-shares: $(BUILD_DIR)/eco.odb
	SHARES_STAGE=eco $(PNR_RUN) flow/check_shares.tcl

check-shares-selftest: $(BUILD_DIR)/eco.odb
	@if SHARES_STAGE=eco HOLD_BUFFER_LIMIT=1 SLVT_LIMIT=1 $(PNR_RUN) flow/check_shares.tcl > $(LOGS)/check_shares_selftest.log 2>&1; then \
	  echo "FAIL check-shares passed limits of 1%"; exit 1; fi
	@grep -q '^FAIL hold buffers' $(LOGS)/check_shares_selftest.log && grep -q '^FAIL SLVT' $(LOGS)/check_shares_selftest.log \
	  && echo "PASS check-shares fails on limits of 1%"

# no control output unknown after reset, in four states
xcheck:
	bash tools/xcheck.sh

OWN_CHECKS := clocks check-shares check-floorplan scan-shift flat-timing xcheck handoff

own-checks:
	@status=0; for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check SCAN_NETLIST=$(FINAL_DIR)/$(DESIGN).v SCAN_CHAINS=$(BUILD_DIR)/cts_scan_chains.txt > $(LOGS)/own_$$check.log 2>&1; then echo "PASS $$check"; \
	  else echo "FAIL $$check (see $(LOGS)/own_$$check.log)"; status=1; fi; \
	done; exit $$status

# the layout from a clean checkout, then one whole sign-off run
signoff: $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).gds
	@mkdir -p $(LOGS)
	@status=0; $(MAKE) --no-print-directory own-checks || status=1; \
	signoff run signoff/bia_slice.toml -j $(THREADS) || status=1; \
	exit $$status
