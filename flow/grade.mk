# speed grade: placed timing with the bank offsets as clock latencies, the trial tree's loop and write-port hold

.PHONY: placed-timing placed-sweep placed-timing-selftest placed-trial placed-trial-selftest trial-timing stage-cells grade-paths

PLACED_REPORT_DIR ?= $(BUILD_DIR)/reports/grade
PLACED_MIN_SLACK ?= 0
# the offsets of the sweep: a name and the latencies of bank_read, bank_write and bank_loop in ps
PLACED_SWEEP ?= {read0 0 0 0} {read60 -60 0 0} {read80 -80 0 0} {read100 -100 0 0} {read120 -120 0 0} {read80_write20 -80 20 0}
PLACED_UNIT_CASE ?= read0

# placed WNS at SS of at least PLACED_MIN_SLACK with the offsets of the design's skew schedule
placed-timing: $(BUILD_DIR)/spares.odb
	@mkdir -p $(LOGS) $(PLACED_REPORT_DIR)
	@PLACED_OUT=$(PLACED_REPORT_DIR) PLACED_MIN_SLACK=$(PLACED_MIN_SLACK) PLACED_UNIT_CASE=schedule \
	  $(PNR_RUN) scripts/placed_timing.tcl > $(LOGS)/placed_timing.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)' $(LOGS)/placed_timing.log || { echo "FAIL placed timing gave no result, see $(LOGS)/placed_timing.log"; status=1; }; \
	exit $$status

# every offset of the sweep, reported and not held, with the units of PLACED_UNIT_CASE
placed-sweep: $(BUILD_DIR)/spares.odb
	@mkdir -p $(LOGS) $(PLACED_REPORT_DIR)/sweep
	@PLACED_OUT=$(PLACED_REPORT_DIR)/sweep PLACED_CHECK=0 PLACED_CASES='$(PLACED_SWEEP)' PLACED_UNIT_CASE=$(PLACED_UNIT_CASE) \
	  $(PNR_RUN) scripts/placed_timing.tcl > $(LOGS)/placed_sweep.log 2>&1 || { tail -n 20 $(LOGS)/placed_sweep.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(LOGS)/placed_sweep.log
	@cat $(PLACED_REPORT_DIR)/sweep/placed_units_$(PLACED_UNIT_CASE).txt

# the exit rule must fail with rclk 120 ps late, which the merge loop cannot take
placed-timing-selftest: $(BUILD_DIR)/spares.odb
	@mkdir -p $(LOGS) $(PLACED_REPORT_DIR)/selftest
	@if PLACED_OUT=$(PLACED_REPORT_DIR)/selftest PLACED_CASES='{late_read 120 0 0}' $(PNR_RUN) scripts/placed_timing.tcl \
	  > $(LOGS)/placed_timing_selftest.log 2>&1; then echo "selftest: the placed timing passed rclk 120 ps late"; exit 1; fi
	@grep '^FAIL late_read ' $(LOGS)/placed_timing_selftest.log || { echo "selftest: no failing case reported"; exit 1; }
	@echo "selftest: the placed timing failed on rclk 120 ps late, as it must"

# the trial tree at SS on propagated clocks: its endpoints by unit, then the exit rule's two bars on the tree.
# The loop bar is the 26 ps that release 1.0's loop lost from the trial tree to sign-off plus the schedule's
# 15 ps tolerance
PLACED_CHECK ?= 1
PLACED_TRIAL_MIN_SLACK ?= 15
PLACED_LOOP_MIN_SLACK ?= 41
TCLSH ?= tclsh
placed-trial: $(BUILD_DIR)/cts_trial.odb
	@mkdir -p $(LOGS) $(PLACED_REPORT_DIR)/trial
	@PLACED_OUT=$(PLACED_REPORT_DIR)/trial PLACED_CHECK=0 PLACED_MIN_SLACK=$(PLACED_TRIAL_MIN_SLACK) PLACED_STAGE=cts_trial \
	  PLACED_PROPAGATED=1 PLACED_UNIT_CASE=propagated \
	  $(PNR_RUN) scripts/placed_timing.tcl > $(LOGS)/placed_trial.log 2>&1 || { tail -n 20 $(LOGS)/placed_trial.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(LOGS)/placed_trial.log
	@cat $(PLACED_REPORT_DIR)/trial/placed_units_propagated.txt
	@$(TCLSH) scripts/trial_bars.tcl $(PLACED_REPORT_DIR)/trial/placed_timing.txt $(PLACED_TRIAL_MIN_SLACK) $(PLACED_LOOP_MIN_SLACK) \
	  $(PLACED_CHECK)

# the bars must fail when set far above the tree and pass when set far below it
placed-trial-selftest: $(BUILD_DIR)/cts_trial.odb
	@mkdir -p $(LOGS)
	@if $(MAKE) --no-print-directory placed-trial PLACED_CHECK=1 PLACED_TRIAL_MIN_SLACK=500 PLACED_LOOP_MIN_SLACK=500 \
	  PLACED_REPORT_DIR=$(PLACED_REPORT_DIR)/selftest_high > $(LOGS)/placed_trial_selftest_high.log 2>&1; then \
	  echo "selftest: the trial bars passed bars of 500 ps"; exit 1; fi
	@grep '^FAIL trial tree WNS' $(LOGS)/placed_trial_selftest_high.log || { echo "selftest: no WNS failure"; exit 1; }
	@grep '^FAIL merge loop' $(LOGS)/placed_trial_selftest_high.log || { echo "selftest: no loop failure"; exit 1; }
	@$(MAKE) --no-print-directory placed-trial PLACED_CHECK=1 PLACED_TRIAL_MIN_SLACK=-500 PLACED_LOOP_MIN_SLACK=-500 \
	  PLACED_REPORT_DIR=$(PLACED_REPORT_DIR)/selftest_low > $(LOGS)/placed_trial_selftest_low.log 2>&1 \
	  || { tail -n 5 $(LOGS)/placed_trial_selftest_low.log; echo "selftest: the trial bars failed bars of -500 ps"; exit 1; }
	@grep -E '^PASS (trial tree WNS|merge loop)' $(LOGS)/placed_trial_selftest_low.log
	@echo "selftest: the trial bars failed at 500 ps and passed at -500 ps, as they must"

# trial tree: write-port hold in every scene, then the loop with the offsets as latencies at SS and at FF alone
trial-timing: $(BUILD_DIR)/cts_trial.odb
	@mkdir -p $(LOGS) $(PLACED_REPORT_DIR)
	@for view in "func shift:SS TT FF" "func:SS" "func:FF"; do \
	  modes=$${view%:*}; corners=$${view#*:}; tag=trial_timing_$$(echo $$modes $$corners | tr 'A-Z ' 'a-z_'); \
	  TRIAL_OUT=$(PLACED_REPORT_DIR) TRIAL_MODES="$$modes" TRIAL_CORNERS="$$corners" $(PNR_RUN) scripts/trial_timing.tcl \
	    > $(LOGS)/$$tag.log 2>&1 || { tail -n 20 $(LOGS)/$$tag.log; exit 1; }; \
	done
	@cat $(PLACED_REPORT_DIR)/trial_timing_func_ss.txt $(PLACED_REPORT_DIR)/trial_timing_func_ff.txt
	$(PYTHON_EXE) scripts/write_hold.py --csv $(PLACED_REPORT_DIR)/trial_write_hold_func_ss_func_tt_func_ff_shift_ss_shift_tt_shift_ff.csv \
	  --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM | tee $(PLACED_REPORT_DIR)/write_hold.txt

# cells by kind, area and utilization after spares and after the trial tree
stage-cells: $(BUILD_DIR)/spares.odb $(BUILD_DIR)/cts_trial.odb
	@mkdir -p $(LOGS) $(PLACED_REPORT_DIR)
	@for stage in spares cts_trial; do \
	  CELLS_STAGE=$$stage CELLS_OUT=$(PLACED_REPORT_DIR) $(PNR_RUN) scripts/stage_cells.tcl > $(LOGS)/stage_cells_$$stage.log 2>&1 \
	    || { tail -n 20 $(LOGS)/stage_cells_$$stage.log; exit 1; }; \
	  echo "$$stage"; cat $(PLACED_REPORT_DIR)/$${stage}_cells.txt; \
	  $(PYTHON_EXE) scripts/layout_cells.py $(NETLIST) $(PLACED_REPORT_DIR)/$${stage}_cells.v || exit 1; \
	done

# the paths that the retiming changes, placed and on the trial tree
grade-paths: $(BUILD_DIR)/spares.odb $(BUILD_DIR)/cts_trial.odb
	@mkdir -p $(LOGS) $(PLACED_REPORT_DIR)/paths
	@for stage in spares cts_trial; do \
	  PATHS_STAGE=$$stage PATHS_OUT=$(PLACED_REPORT_DIR)/paths $(PNR_RUN) scripts/grade_paths.tcl > $(LOGS)/grade_paths_$$stage.log 2>&1 \
	    || { tail -n 20 $(LOGS)/grade_paths_$$stage.log; exit 1; }; \
	  cat $(PLACED_REPORT_DIR)/paths/grade_paths_$$stage.txt; \
	done

# the bank write ports' enables at SS, which depend on the next operation's compare with LOW_POWER = 1: the
# clock gate's ENA and the macro's wen_in of every bank, on the trial tree or on a routed stage
WRITE_GATE_STAGE ?= cts_trial
WRITE_GATE_MIN_SLACK ?= 0
.PHONY: write-gate-timing write-gate-timing-selftest
write-gate-timing: $(BUILD_DIR)/$(WRITE_GATE_STAGE).odb
	@mkdir -p $(LOGS)
	@WRITE_GATE_STAGE=$(WRITE_GATE_STAGE) WRITE_GATE_MIN_SLACK=$(WRITE_GATE_MIN_SLACK) $(PNR_RUN) scripts/write_gate_timing.tcl \
	  > $(LOGS)/write_gate_timing_$(WRITE_GATE_STAGE).log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)' $(LOGS)/write_gate_timing_$(WRITE_GATE_STAGE).log || { echo "FAIL no result, see $(LOGS)/write_gate_timing_$(WRITE_GATE_STAGE).log"; status=1; }; \
	exit $$status

# a bar above the period must fail every pin
write-gate-timing-selftest: $(BUILD_DIR)/$(WRITE_GATE_STAGE).odb
	@if $(MAKE) --no-print-directory write-gate-timing WRITE_GATE_MIN_SLACK=1000 > $(LOGS)/write_gate_timing_selftest.log 2>&1; then \
	  echo "FAIL write-gate-timing-selftest: a bar of 1000 ps passed"; exit 1; fi
	@test "$$(grep -c '^FAIL .*bar 1000 ps' $(LOGS)/write_gate_timing_selftest.log)" = 16 \
	  && echo "PASS write-gate-timing-selftest: all 16 enables fail a bar of 1000 ps" \
	  || { echo "FAIL write-gate-timing-selftest: not every enable failed, see $(LOGS)/write_gate_timing_selftest.log"; exit 1; }
