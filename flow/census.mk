# hold-buffer census, slack correlation, flat timing of the tester's condition, the worst paths and the power census

.PHONY: hold-census flat-timing flat-timing-selftest worst-paths crossing-paths crossing-paths-selftest cell-kinds leakage-ss \
  power-census power-census-selftest clock-power

CENSUS_DIR := $(BUILD_DIR)/reports/census_eco
# a sign-off run's folder for the correlation; empty leaves the correlation out
CENSUS_SIGNOFF ?=
CENSUS_LABEL ?= the routed layout
# the open timer's flat tables for the correlation (make flat-timing writes them); empty leaves them out
CENSUS_FLAT ?=

# facts of the routed layout in the router's timer, then the tables
hold-census: $(BUILD_DIR)/$(ROUTED_STAGE).odb
	@mkdir -p $(LOGS)
	CENSUS_DIR=$(CENSUS_DIR) CENSUS_STAGE=$(ROUTED_STAGE) $(PNR_RUN) scripts/hold_census.tcl > $(LOGS)/hold_census.log 2>&1 || { tail -n 20 $(LOGS)/hold_census.log; exit 1; }
	$(PYTHON_EXE) scripts/hold_census.py --census $(CENSUS_DIR) --label "$(CENSUS_LABEL)" \
	  $(if $(CENSUS_SIGNOFF),--signoff $(CENSUS_SIGNOFF)) $(if $(CENSUS_FLAT),--flat $(CENSUS_FLAT)) > $(BUILD_DIR)/reports/hold_census.txt
	cat $(BUILD_DIR)/reports/hold_census.txt

# every mode and corner in the open timer, one session each, with the clock gates' SE held at 0 in shift, as
# the timing views and the tester read the block: no setup or hold slack under FLAT_MIN_SLACK ps
FLAT_VIEWS := func_SS func_TT func_FF shift_SS shift_TT shift_FF
FLAT_DIR := $(BUILD_DIR)/reports/flat
FLAT_MIN_SLACK ?= 0
flat-timing: $(FINAL_DIR)/$(DESIGN).def
	@mkdir -p $(LOGS) $(FLAT_DIR)
	@status=0; for view in $(FLAT_VIEWS); do \
	  FLAT_VIEW=$$view FLAT_OUT=$(FLAT_DIR) FLAT_MIN_SLACK=$(FLAT_MIN_SLACK) $(OPENROAD) -no_splash -threads $(THREADS) -exit \
	    scripts/flat_timing.tcl > $(LOGS)/flat_$$view.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)' $(LOGS)/flat_$$view.log || { echo "FAIL $$view: no result, see $(LOGS)/flat_$$view.log"; status=1; }; \
	done; exit $$status

# the check must fail when it asks for 10 ps of slack everywhere
flat-timing-selftest: $(FINAL_DIR)/$(DESIGN).def
	@if $(MAKE) --no-print-directory flat-timing FLAT_MIN_SLACK=10 FLAT_DIR=$(BUILD_DIR)/selftest/flat > $(LOGS)/flat_selftest.log 2>&1; then \
	  echo "selftest: the flat timing check passed a bar of 10 ps"; exit 1; fi
	@grep -q '^FAIL shift_FF: hold' $(LOGS)/flat_selftest.log || { echo "selftest: no shift hold failure"; exit 1; }
	@echo "selftest: the flat timing check failed on a bar of 10 ps, as it must"

# the worst paths of a sign-off run, from its reports, and with WORST_CROSSINGS those of make crossing-paths
WORST_RUN ?= build/signoff/$(DESIGN)
WORST_CROSSINGS ?=
worst-paths:
	$(PYTHON_EXE) scripts/worst_paths.py --run $(WORST_RUN) --label "$(CENSUS_LABEL)" $(if $(WORST_CROSSINGS),--crossings $(WORST_CROSSINGS))

# the worst path of every bounded clock pair, reset and static output at SS in the open timer, one mode a
# session. A bound that yields no path fails.
CROSSING_MODES := func shift
CROSSING_DIR := $(BUILD_DIR)/reports/crossings
crossing-paths:
	@mkdir -p $(LOGS) $(CROSSING_DIR)
	@status=0; for mode in $(CROSSING_MODES); do \
	  CROSSING_MODE=$$mode CROSSING_OUT=$(CROSSING_DIR) $(OPENROAD) -no_splash -threads $(THREADS) -exit \
	    scripts/crossing_paths.tcl > $(LOGS)/crossing_$$mode.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)' $(LOGS)/crossing_$$mode.log || { echo "FAIL $$mode: no result, see $(LOGS)/crossing_$$mode.log"; status=1; }; \
	done; exit $$status

# the check must fail on a bounded pair without a path and on a clock that does not exist
crossing-paths-selftest:
	@mkdir -p $(LOGS)
	@if CROSSING_PAIRS="clk_det clk_ring clk_det clk_none" CROSSING_OUT=$(BUILD_DIR)/selftest/crossings \
	  $(OPENROAD) -no_splash -threads $(THREADS) -exit scripts/crossing_paths.tcl > $(LOGS)/crossing_selftest.log 2>&1; then \
	  echo "selftest: the crossing check passed a pair without a path"; exit 1; fi
	@grep -q '^FAIL func clk_det_to_clk_ring: no path' $(LOGS)/crossing_selftest.log || { echo "selftest: no failure on the pair without a path"; exit 1; }
	@grep -q '^FAIL func clk_det_to_clk_none: no such clock' $(LOGS)/crossing_selftest.log || { echo "selftest: no failure on the missing clock"; exit 1; }
	@echo "selftest: the crossing check failed on a pair without a path and on a missing clock, as it must"

# placed cells by kind, at synthesis and after routing
cell-kinds: $(BUILD_DIR)/$(ROUTED_STAGE).odb
	@echo "synthesis"; $(PYTHON_EXE) scripts/cell_kinds.py $(NETLIST)
	@echo "routed"; $(PYTHON_EXE) scripts/cell_kinds.py $(BUILD_DIR)/$(ROUTED_STAGE).v $(BUILD_DIR)/$(ROUTED_STAGE)_hold_buffers.txt

# leakage at SS: sign-off's power check with the slow corner in place of its typical one, in a folder of its own
POWER_SS_OUT ?= $(BUILD_DIR)/power_ss
leakage-ss: $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).gds
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD_DIR) -D power_corner=SS --only power --out $(POWER_SS_OUT) \
	  -j $(THREADS) > $(LOGS)/leakage_ss.log 2>&1 || { tail -n 20 $(LOGS)/leakage_ss.log; exit 1; }
	$(PYTHON_EXE) -c "import json, sys; f = json.load(open('$(POWER_SS_OUT)/report.json'))['figures']; \
	  print('power at SS: total %.3f mW, leakage %.3f mW' % (f['power_mw'], f['leakage_power_mw']))"

# where a sign-off run's power goes (runs/power_census.rst). The RTL workload run with scripts/power_probe.sv bound
# in counts what the activity file cannot tell, in the run's own steady window, and the open timer prices each
# register's clock pin on the run's netlist, parasitics and activity.
POWER_RUN ?= build/signoff/$(DESIGN)
# with the measures built, POWER_PARTS_ONLY=1 leaves out the savings that the census projects
POWER_PARTS_ONLY ?=
POWER_HOLD_BUFFERS ?= $(BUILD_DIR)/eco_hold_buffers.txt
POWER_DIR := $(BUILD_DIR)/reports/power_census
POWER_TABLES = $(PYTHON_EXE) scripts/power_census.py $(POWER_RUN) --counts $(POWER_DIR)/probe.log \
  --clock-part $(POWER_DIR)/clock_part.tsv --hold-buffers $(POWER_HOLD_BUFFERS) --limits signoff/$(DESIGN).limits.toml \
  $(if $(POWER_PARTS_ONLY),--parts-only)

$(POWER_DIR)/probe.log: $(POWER_RUN)/activity/run.log scripts/power_probe.sv $(RTL_FILES) $(BENCH_FILES)
	@mkdir -p $(POWER_DIR)
	from=$$(awk '$$1 == "FIGURE" && $$2 == "steady_start_ns" {print $$3}' $(POWER_RUN)/activity/run.log); \
	to=$$(awk '$$1 == "FIGURE" && $$2 == "steady_end_ns" {print $$3}' $(POWER_RUN)/activity/run.log); \
	[ -n "$$from" ] && [ -n "$$to" ] || { echo "no steady window in $(POWER_RUN)/activity/run.log"; exit 1; }; \
	$(MAKE) --no-print-directory sim BENCH_FILES="$(BENCH_FILES) scripts/power_probe.sv" \
	  SIM_FLAGS="+test=workload +power_from_ns=$$from +power_to_ns=$$to" > $@.tmp 2>&1 || { tail -n 20 $@.tmp; exit 1; }
	mv $@.tmp $@

$(POWER_DIR)/clock_part.tsv: $(POWER_RUN)/activity/activity.tcl $(POWER_RUN)/layout/final.v scripts/power_clock_part.tcl
	@mkdir -p $(POWER_DIR) $(LOGS)
	POWER_RUN=$(POWER_RUN) POWER_CLOCK_OUT=$@.tmp $(OPENROAD) -no_splash -threads $(THREADS) -exit \
	  scripts/power_clock_part.tcl > $(LOGS)/power_clock_part.log 2>&1 || { tail -n 20 $(LOGS)/power_clock_part.log; exit 1; }
	mv $@.tmp $@

power-census: $(POWER_DIR)/probe.log $(POWER_DIR)/clock_part.tsv
	$(POWER_TABLES) > $(POWER_DIR)/census.rst
	cat $(POWER_DIR)/census.rst

# the census must fail on a power table cut short, on a value that is not a number and on a missing column
POWER_SELFTEST := $(BUILD_DIR)/selftest/power_census
power-census-selftest: $(POWER_DIR)/probe.log $(POWER_DIR)/clock_part.tsv
	@mkdir -p $(POWER_SELFTEST)
	@head -n -5000 $(POWER_RUN)/power/instances.tsv > $(POWER_SELFTEST)/truncated.tsv
	@awk -F '\t' -v OFS='\t' 'NR == 500 {$$5 = "0.0x1"} {print}' $(POWER_RUN)/power/instances.tsv > $(POWER_SELFTEST)/number.tsv
	@sed '1s/leakage_w/leakage/' $(POWER_RUN)/power/instances.tsv > $(POWER_SELFTEST)/column.tsv
	@status=0; for case in "truncated:lacks" "number:is not a number" "column:no column leakage_w"; do \
	  file=$${case%%:*}; expected=$${case#*:}; \
	  if $(POWER_TABLES) --instances $(POWER_SELFTEST)/$$file.tsv > $(POWER_SELFTEST)/$$file.log 2>&1; then \
	    echo "selftest: the census passed the $$file table"; status=1; \
	  elif ! grep -q "FAIL: .*$$expected" $(POWER_SELFTEST)/$$file.log; then \
	    echo "selftest: the census failed on the $$file table without saying it"; cat $(POWER_SELFTEST)/$$file.log; status=1; \
	  else echo "selftest: $$file table: $$(tail -n 1 $(POWER_SELFTEST)/$$file.log)"; fi; \
	done; exit $$status
	@echo "selftest: the census failed on each broken power table, as it must"
# the timer's power of a stage at TT in mode func with default activity, and that of the clock cells by part of
# the tree: gates, and trunk and leaf buffers ahead of the gates or behind them
POWER_STAGE ?= $(ROUTED_STAGE)
clock-power: $(BUILD_DIR)/$(POWER_STAGE).odb
	@mkdir -p $(LOGS)
	@POWER_STAGE=$(POWER_STAGE) $(PNR_RUN) scripts/clock_power.tcl > $(LOGS)/clock_power_$(POWER_STAGE).log 2>&1 \
	  || { tail -n 20 $(LOGS)/clock_power_$(POWER_STAGE).log; exit 1; }
	@cat $(BUILD_DIR)/reports/$(POWER_STAGE)_clock_power_tt.txt
