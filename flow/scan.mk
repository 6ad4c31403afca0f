# scan shift through every chain of a stitched netlist, by simulation

.PHONY: scan-shift scan-shift-selftest

SCAN_NETLIST ?= $(BUILD_DIR)/place.v
SCAN_CHAINS ?= $(BUILD_DIR)/scan_chains.txt
SCAN_SIM_DIR ?= $(BUILD_DIR)/scan_sim
SCAN_JOBS ?= 4
SCAN_SHIFT := $(PYTHON_EXE) scripts/scan_shift.py --top $(DESIGN) --cell-models $(CELL_MODELS) --macro-models $(MACRO_MODELS) --jobs $(SCAN_JOBS)

scan-shift: $(CELL_MODELS) $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(SCAN_SIM_DIR)

# the check must fail on a netlist with the inputs of chains 0 and 2 swapped and chain 13's tied low,
# and on a report that gives chain 14 one flop less and chain 15 one inversion more
SCAN_SELFTEST_DIR := $(SCAN_SIM_DIR)/selftest
scan-shift-selftest: $(CELL_MODELS) $(SCAN_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(SCAN_SELFTEST_DIR)
	@for port in 0 2 13; do \
	  test "$$(grep -c "(scan_in\[$$port\])" $(SCAN_NETLIST))" = 1 || { echo "selftest: scan_in[$$port] is not on exactly one pin"; exit 1; }; \
	done
	sed -e 's/(scan_in\[0\])/(scan_in_swapped)/' -e 's/(scan_in\[2\])/(scan_in[0])/' -e 's/(scan_in_swapped)/(scan_in[2])/' \
	  -e "s/(scan_in\[13\])/(1'b0)/" $(SCAN_NETLIST) > $(SCAN_SELFTEST_DIR)/broken.v
	awk '$$1 == "chain" { chain = $$2 } $$1 == "chain" && chain == 14 { $$4 -= 1; $$5 -= 1 } $$1 == "chain" && chain == 15 { $$5 += 1 } \
	  chain == 14 && $$1 ~ /^[0-9]+$$/ && $$1 == last { next } { print }' last=$$(awk '$$1 == "chain" && $$2 == 14 { print $$4 - 1 }' $(SCAN_CHAINS)) \
	  $(SCAN_CHAINS) > $(SCAN_SELFTEST_DIR)/scan_chains.txt
	@if $(SCAN_SHIFT) --netlist $(SCAN_SELFTEST_DIR)/broken.v --chains $(SCAN_SELFTEST_DIR)/scan_chains.txt \
	  --work $(SCAN_SELFTEST_DIR) > $(SCAN_SELFTEST_DIR)/check.log 2>&1; then \
	  cat $(SCAN_SELFTEST_DIR)/check.log; echo "selftest: the check passed the broken chains"; exit 1; \
	fi
	@grep -E '^(FAIL|scan shift)' $(SCAN_SELFTEST_DIR)/check.log
	@grep -q "^FAIL chain 0 .* shows chain 2's pattern after" $(SCAN_SELFTEST_DIR)/check.log \
	  && grep -q "^FAIL chain 2 .* shows chain 0's pattern after" $(SCAN_SELFTEST_DIR)/check.log \
	  && grep -q '^FAIL chain 13 .* stuck at' $(SCAN_SELFTEST_DIR)/check.log \
	  && grep -q '^FAIL chain 14 .* shows its own pattern after [0-9]* cycles, for a length of' $(SCAN_SELFTEST_DIR)/check.log \
	  && grep -q '^FAIL chain 15 .* shows its own pattern after [0-9]* cycles, .* inversions make it' $(SCAN_SELFTEST_DIR)/check.log \
	  && grep -q '^FAIL report: scan flop .* is in no chain' $(SCAN_SELFTEST_DIR)/check.log \
	  && test $$(grep -c '^FAIL chain' $(SCAN_SELFTEST_DIR)/check.log) = 5 \
	  || { echo "selftest: the failures are not the five planted ones"; exit 1; }
	@echo "selftest: the scan shift failed on the swapped, tied, short and inverted chains, as it must"
