# power and static IR drop of mode shift: sign-off's power and ir checks on the scan shift bench, through a
# configuration and a design file derived from the level's own

.PHONY: shift-power shift-power-selftest

ifeq ($(origin DESIGN),file)
# the derivative unless DESIGN is given
shift-power shift-power-selftest:
	@$(MAKE) --no-print-directory $@ DESIGN=bia_slice_one_lane
else

SHIFT_POWER_DIR ?= $(BUILD_DIR)/shift_power
SHIFT_POWER_OUT ?= $(BUILD_DIR)/so_shift_power
SHIFT_POWER_CHAINS ?= $(BUILD_DIR)/cts_scan_chains.txt
SHIFT_POWER_SEED ?= 1
SHIFT_POWER_THREADS ?= 4
# the ir check reads the power check's activity, so the static drop at the configuration's bump offset is that
# of the shift; power alone takes about 6 minutes and ir 9 more
SHIFT_POWER_CHECKS ?= power,ir
SHIFT_POWER_FUNCTIONAL_MW ?= $(shell awk -F, '$$1 == "$(DESIGN)" && $$2 == "power_mw" { print $$3 }' runs/signoff.csv)
SHIFT_POWER_CONFIG = $(PYTHON_EXE) scripts/shift_power_config.py --config signoff/$(DESIGN).toml --chains $(SHIFT_POWER_CHAINS) \
  --seed $(SHIFT_POWER_SEED)
SHIFT_POWER_REPORT = $(PYTHON_EXE) scripts/shift_power_report.py --design $(SHIFT_POWER_DIR)/design_shift.json \
  $(if $(SHIFT_POWER_FUNCTIONAL_MW),--functional-mw $(SHIFT_POWER_FUNCTIONAL_MW))

# the layout is read as it stands and never rebuilt from here
shift-power:
	@test -f $(FINAL_DIR)/$(DESIGN).def && test -f $(SHIFT_POWER_CHAINS) \
	  || { echo "FAIL shift power: no final DEF or chain report in $(BUILD_DIR)"; exit 1; }
	@mkdir -p $(LOGS)
	$(SHIFT_POWER_CONFIG) --dir $(SHIFT_POWER_DIR)
	-signoff run $(SHIFT_POWER_DIR)/shift_power.toml -D build=$(BUILD_DIR) --only $(SHIFT_POWER_CHECKS) --out $(SHIFT_POWER_OUT) \
	  -j $(SHIFT_POWER_THREADS) > $(LOGS)/shift_power.log 2>&1
	@grep -E '^(PASS|FAIL|ERROR) |^ +(note|error)' $(LOGS)/shift_power.log || tail -n 5 $(LOGS)/shift_power.log
	@$(SHIFT_POWER_REPORT) --run $(SHIFT_POWER_OUT) > $(SHIFT_POWER_DIR)/figures.txt; status=$$?; cat $(SHIFT_POWER_DIR)/figures.txt; exit $$status

# The bench must pass on the final netlist with the layout's chains and fail when chain 14 is given two flops
# more and chain 15 the other parity. The figures must fail on a copy of the run's report without the period
# item of clk_scan, and on one whose total names mode func.
SHIFT_POWER_SELFTEST := $(BUILD_DIR)/selftest/shift_power

# a copy of the run's report with one edit, on which the figures must fail
define shift_power_bad_report
	@rm -rf $(SHIFT_POWER_SELFTEST)/$(1) && mkdir -p $(SHIFT_POWER_SELFTEST)/$(1)/power
	@cp $(SHIFT_POWER_OUT)/power/instances.tsv $(SHIFT_POWER_SELFTEST)/$(1)/power/
	@$(PYTHON_EXE) -c "import json, sys; r = json.load(open(sys.argv[1])); p = r['checks']['power']; $(2); \
	  json.dump(r, open(sys.argv[2], 'w'))" $(SHIFT_POWER_OUT)/report.json $(SHIFT_POWER_SELFTEST)/$(1)/report.json
	@if $(SHIFT_POWER_REPORT) --run $(SHIFT_POWER_SELFTEST)/$(1); then echo "selftest: the figures passed the $(1) report"; exit 1; fi
endef

SHIFT_POWER_GATESIM = $(MAKE) --no-print-directory gatesim BENCH_TOP=scan_shift_power_tb BENCH_FILES=tb/scan_shift_power_tb.sv \
  GATESIM_NETLIST=$(FINAL_DIR)/$(DESIGN).v SIM_MODELS="$(SIM_MODELS) $(SHIFT_POWER_SELFTEST)/physical_cells.v"
shift-power-selftest: $(CELL_MODELS)
	@test -f $(SHIFT_POWER_OUT)/report.json || { echo "selftest: no run in $(SHIFT_POWER_OUT), make shift-power first"; exit 1; }
	@mkdir -p $(SHIFT_POWER_SELFTEST)
	$(SHIFT_POWER_CONFIG) --dir $(SHIFT_POWER_SELFTEST)
	grep -oE '^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]*' $(FINAL_DIR)/$(DESIGN).v | sort -u \
	  | awk '{ printf "module %s;\nendmodule\n", $$1 }' > $(SHIFT_POWER_SELFTEST)/physical_cells.v
	$(PYTHON_EXE) -c "import sys; words = [int(word, 16) for word in open(sys.argv[1]).read().split()]; \
	  words[14] += 4; words[15] ^= 1; open(sys.argv[2], 'w').write(''.join('%08x\\n' % word for word in words))" \
	  $(SHIFT_POWER_SELFTEST)/chains.hex $(SHIFT_POWER_SELFTEST)/wrong_chains.hex
	@sed -e 's/+window_cycles=[0-9]*/+window_cycles=200/' $(SHIFT_POWER_SELFTEST)/shift.plusargs > $(SHIFT_POWER_SELFTEST)/short.plusargs
	@$(SHIFT_POWER_GATESIM) SIM_FLAGS="$$(cat $(SHIFT_POWER_SELFTEST)/short.plusargs)" > $(SHIFT_POWER_SELFTEST)/good.log 2>&1 \
	  && grep -q '^BENCH PASS' $(SHIFT_POWER_SELFTEST)/good.log \
	  || { tail -n 20 $(SHIFT_POWER_SELFTEST)/good.log; echo "selftest: the bench failed on the layout's own chains"; exit 1; }
	@if $(SHIFT_POWER_GATESIM) SIM_FLAGS="$$(sed -e 's|chains.hex|wrong_chains.hex|' $(SHIFT_POWER_SELFTEST)/short.plusargs)" \
	  > $(SHIFT_POWER_SELFTEST)/wrong.log 2>&1; then echo "selftest: the bench passed wrong chains"; exit 1; fi
	@grep -m 3 'scan_out' $(SHIFT_POWER_SELFTEST)/wrong.log
	@grep -q '^BENCH FAIL' $(SHIFT_POWER_SELFTEST)/wrong.log || { echo "selftest: no BENCH FAIL on wrong chains"; exit 1; }
	@echo "selftest: the bench passed the layout's chains and failed on wrong ones, as it must"
	$(call shift_power_bad_report,no_period,p['items'] = [i for i in p['items'] if i['name'] != 'period/clk_scan'])
	$(call shift_power_bad_report,mode_func,[i for i in p['items'] if i['name'] == 'total'][0]['text'] = 'on the run test=workload in mode func')
	@echo "selftest: the figures failed on a run without the period item of clk_scan and on one in mode func, as they must"

endif
