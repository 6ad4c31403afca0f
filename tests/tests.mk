# wrong-rule variants of STATUS.dropped, against the block bench and the unit bench of cfg_regs

DROPPED_FAULTS_DIR := tests/cases/dropped
DROPPED_VARIANTS := $(sort $(basename $(notdir $(wildcard $(DROPPED_FAULTS_DIR)/*.patch))))
FAULT_WORK := build/faults
DESIGN_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# block bench: the ring run at one core period
FAULT_PERIOD ?= 1.0
BENCH_FAULT_DIR := $(FAULT_WORK)/bench_$(FAULT_PERIOD)
BENCH_FAULT_RUN := +test=ring +period_ns=$(FAULT_PERIOD)

# the failing check that must catch each variant
BENCH_CATCH_ignores_x := a drop for X alone
BENCH_CATCH_ignores_y := a drop for Y alone
BENCH_CATCH_not_sticky := a drop for X alone
BENCH_CATCH_any_write_clears := a write of 0 to STATUS
BENCH_CATCH_bit0_clears := a write of 1 to STATUS.saturated
BENCH_CATCH_clear_wins := STATUS sweep at offset
BENCH_CATCH_counter_clear_loses := DROP_X sweep at offset
BENCH_CATCH_no_reset := rst_core_n in mid-traffic
BENCH_CATCH_wrong_bit := a drop for X alone
BENCH_FAULTS := ignores_x ignores_y not_sticky any_write_clears bit0_clears clear_wins counter_clear_loses no_reset wrong_bit

# With LANES = 2 no beat is dropped for its beamlet number, so no run can tell this variant from the
# design. It runs to show that, and fails the target only if its run does not finish.
BENCH_UNSEEN_FAULTS := ignores_beat

# both grades of the core clock, 1.0 ns and design.json's
DESIGN_CORE_PERIOD = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
BENCH_FAULT_PERIODS ?= 1.0 $(DESIGN_CORE_PERIOD)

.PHONY: bench-faults bench-faults-periods unit unit-faults

# a failing run still leaves its log, which the verdict below reads
$(BENCH_FAULT_DIR)/clean/ring.log: design.json FORCE
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/
	$(MAKE) --no-print-directory sim BUILD_DIR=$(@D) RTL_FILES="$(addprefix $(@D)/,$(DESIGN_RTL))" \
	  SIM_FLAGS='$(BENCH_FAULT_RUN)' > $@ 2>&1 || true

$(BENCH_FAULT_DIR)/%/ring.log: $(DROPPED_FAULTS_DIR)/%.patch design.json FORCE
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/
	patch -p1 --no-backup-if-mismatch -s -d $(@D) < $<
	$(MAKE) --no-print-directory sim BUILD_DIR=$(@D) RTL_FILES="$(addprefix $(@D)/,$(DESIGN_RTL))" \
	  SIM_FLAGS='$(BENCH_FAULT_RUN)' > $@ 2>&1 || true

# a variant is caught when its run ends in BENCH FAIL with the named check among the errors
define bench_caught
	log=$(BENCH_FAULT_DIR)/$(1)/ring.log; \
	line=$$(grep '^ERROR' $$log | grep -m 1 -F '$(BENCH_CATCH_$(1))' | sed 's/^.*\.sv:[0-9]*: //'); \
	if grep -q '^BENCH FAIL' $$log && [ -n "$$line" ]; then echo "caught   $(1): $$line"; \
	else echo "missed   $(1): no failure of '$(BENCH_CATCH_$(1))', see $$log"; status=1; fi;
endef

define bench_unseen
	log=$(BENCH_FAULT_DIR)/$(1)/ring.log; \
	if grep -q '^BENCH PASS' $$log; then echo "unseen   $(1): the run passes, as no run can drop a beat with LANES = 2"; \
	elif grep -q '^BENCH FAIL' $$log; then echo "caught   $(1): $$(grep -m 1 '^ERROR' $$log | sed 's/^.*\.sv:[0-9]*: //')"; \
	else echo "FAIL     $(1): the run did not finish, see $$log"; status=1; fi;
endef

bench-faults: $(foreach name,clean $(BENCH_FAULTS) $(BENCH_UNSEEN_FAULTS),$(BENCH_FAULT_DIR)/$(name)/ring.log)
	@status=0; \
	for name in $(DROPPED_VARIANTS); do \
	  case " $(BENCH_FAULTS) $(BENCH_UNSEEN_FAULTS) " in *" $$name "*) ;; \
	    *) echo "FAIL     $$name is in neither list of variants"; status=1;; esac; \
	done; \
	log=$(BENCH_FAULT_DIR)/clean/ring.log; \
	if [ "$$(grep '^BENCH' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e '^BENCH FAIL' -e '^ERROR' $$log; then \
	  echo "passes   clean copy: $$(grep '^STATUS.dropped' $$log)"; \
	else echo "FAIL     clean copy: the ring run did not pass, see $$log"; status=1; fi; \
	$(foreach name,$(BENCH_FAULTS),$(call bench_caught,$(name))) \
	$(foreach name,$(BENCH_UNSEEN_FAULTS),$(call bench_unseen,$(name))) \
	if [ $$status = 0 ]; then echo "bench-faults at $(FAULT_PERIOD) ns: all $(words $(BENCH_FAULTS)) variants caught, the clean copy passes"; \
	else echo "bench-faults at $(FAULT_PERIOD) ns: FAIL"; fi; \
	exit $$status

# every period runs even when an earlier one fails
bench-faults-periods:
	@if [ $(words $(BENCH_FAULT_PERIODS)) -lt 2 ]; then echo "bench-faults-periods: FAIL, fewer than two periods in '$(BENCH_FAULT_PERIODS)'"; exit 1; fi; \
	status=0; \
	for period in $(BENCH_FAULT_PERIODS); do \
	  $(MAKE) --no-print-directory bench-faults FAULT_PERIOD=$$period || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "bench-faults-periods: every variant caught at $(BENCH_FAULT_PERIODS) ns"; \
	else echo "bench-faults-periods: FAIL"; fi; \
	exit $$status

# unit bench of cfg_regs
UNIT_TOP := cfg_regs_dropped_tb
UNIT_BENCH := tb/cfg_regs_dropped_tb.sv
UNIT_DIR := build/unit
UNIT_FAULT_DIR := $(FAULT_WORK)/unit

# the check that must fail first on each variant
UNIT_CATCH_ignores_beat := drop alone (beat)
UNIT_CATCH_ignores_x := drop alone (X)
UNIT_CATCH_ignores_y := drop alone (Y)
UNIT_CATCH_not_sticky := held (beat)
UNIT_CATCH_any_write_clears := write of 0 to STATUS
UNIT_CATCH_bit0_clears := write of 1 to STATUS bit 0
UNIT_CATCH_clear_wins := clear meets drop (beat, offset 0)
UNIT_CATCH_counter_clear_loses := counter clear meets drop (beat, offset 0)
UNIT_CATCH_no_reset := reset
UNIT_CATCH_wrong_bit := read back

# cfg_regs needs its clock gate and the gate's cell alone, and the simulator takes the cell from the
# kit's models. $(1) holds rtl/, $(2) is the work folder, which receives unit.log and unit.rc.
define unit_run
$(MAKE) --no-print-directory sim BUILD_DIR=$(2) RTL_FILES="$(1)rtl/clk_gate.sv $(1)rtl/cfg_regs.sv" \
  BENCH_FILES=$(UNIT_BENCH) BENCH_TOP=$(UNIT_TOP) MACRO_MODELS= SIM_FLAGS= > $(2)/unit.log 2>&1; \
  echo $$? > $(2)/unit.rc
endef

# a pass is UNIT PASS with no error and a clean exit
define unit_passes
[ "$$(cat $(1)/unit.rc)" = 0 ] && [ "$$(grep '^UNIT' $(1)/unit.log | tail -n 1)" = "UNIT PASS" ] && ! grep -q '^ERROR' $(1)/unit.log
endef

unit:
	rm -rf $(UNIT_DIR)
	mkdir -p $(UNIT_DIR)
	$(call unit_run,,$(UNIT_DIR))
	@grep -e '^ERROR' -e '^unit:' -e '^UNIT' -e '^watchdog' $(UNIT_DIR)/unit.log; \
	if $(call unit_passes,$(UNIT_DIR)); then echo "unit: PASS"; \
	else echo "unit: FAIL, see $(UNIT_DIR)/unit.log"; exit 1; fi

$(UNIT_FAULT_DIR)/clean/unit.log: FORCE
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/
	$(call unit_run,$(@D)/,$(@D))

# a variant that does not apply leaves a log without a verdict, which counts as missed
$(UNIT_FAULT_DIR)/%/unit.log: $(DROPPED_FAULTS_DIR)/%.patch FORCE
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/
	if patch -p1 --no-backup-if-mismatch -s -d $(@D) < $< > $(@D)/patch.log 2>&1; then \
	  $(call unit_run,$(@D)/,$(@D)); \
	else cp $(@D)/patch.log $@; fi

# a variant is caught when its run ends in UNIT FAIL and its first error is the named check
define unit_caught
	log=$(UNIT_FAULT_DIR)/$(1)/unit.log; \
	first=$$(grep -m 1 '^ERROR' $$log | sed 's/^.*\.sv:[0-9]*: //'); \
	case "$$first" in "$(UNIT_CATCH_$(1))"*) named=1;; *) named=0;; esac; \
	if [ -z "$(UNIT_CATCH_$(1))" ]; then echo "FAIL     $(1): no check is named to catch it"; status=1; \
	elif ! grep -q '^UNIT' $$log; then echo "missed   $(1): the run did not finish, see $$log"; status=1; \
	elif grep -q '^UNIT FAIL' $$log && [ $$named = 1 ]; then echo "caught   $(1): $$first"; \
	else echo "missed   $(1): the first failure is not '$(UNIT_CATCH_$(1))', see $$log"; status=1; fi;
endef

unit-faults: $(foreach name,clean $(DROPPED_VARIANTS),$(UNIT_FAULT_DIR)/$(name)/unit.log)
	@status=0; \
	if $(call unit_passes,$(UNIT_FAULT_DIR)/clean); then echo "passes   clean copy: $$(grep '^unit:' $(UNIT_FAULT_DIR)/clean/unit.log)"; \
	else echo "FAIL     clean copy: the unit run did not pass, see $(UNIT_FAULT_DIR)/clean/unit.log"; status=1; fi; \
	$(foreach name,$(DROPPED_VARIANTS),$(call unit_caught,$(name))) \
	if [ $$status = 0 ]; then echo "unit-faults: all $(words $(DROPPED_VARIANTS)) variants caught, the clean copy passes"; \
	else echo "unit-faults: FAIL"; fi; \
	exit $$status

# every run of the block's bench and of the extra bench at both core periods, each in a folder of its own
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ":") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
EXTRA_RUNS := +test=tables +test=high_rows +test=late_retire +test=shift_mode +test=ring_reset_table
EXTRA_FILES := tb/bia_frame.sv tb/bia_scan.sv tb/bia_random.sv tb/bia_model.sv tb/bia_extra_tb.sv
PERIOD_WORK := build/bench_periods
PERIOD_JOBS ?= 8

.PHONY: bench-periods
bench-periods:
	@rm -rf $(PERIOD_WORK); mkdir -p $(PERIOD_WORK)
	@for period in $(BENCH_FAULT_PERIODS); do \
	  for run in $(BENCH_RUNS); do echo "block $$period $$run"; done; \
	  for run in $(EXTRA_RUNS); do echo "extra $$period $$run"; done; \
	done | xargs -P $(PERIOD_JOBS) -L 1 sh -c 'bench=$$0; period=$$1; run=$$2; \
	  tag=$${bench}_$${period}_$$(echo $$run | tr -c "a-z0-9\n" _); dir=$(PERIOD_WORK)/$$tag; \
	  if [ $$bench = extra ]; then extra="BENCH_TOP=bia_extra_tb"; files="$(EXTRA_FILES)"; else extra=; files="$(BENCH_FILES)"; fi; \
	  $(MAKE) --no-print-directory sim BUILD_DIR=$$dir $$extra BENCH_FILES="$$files" \
	    SIM_FLAGS="$$(echo $$run | tr : " ") +period_ns=$$period" > $$dir.log 2>&1; \
	  echo "$$bench $$period $$run: $$(grep -E "^BENCH (PASS|FAIL)" $$dir.log | tail -n 1)"' | sort > $(PERIOD_WORK)/summary.txt
	@cat $(PERIOD_WORK)/summary.txt
	@total=$$(wc -l < $(PERIOD_WORK)/summary.txt); passed=$$(grep -c ': BENCH PASS$$' $(PERIOD_WORK)/summary.txt); \
	echo "bench-periods: $$passed of $$total runs pass"; [ "$$total" -gt 0 ] && [ "$$passed" = "$$total" ]

# the one-lane derivative's bench, every run in a folder of its own at its core period of 1.0 ns
ONE_LANE_DESIGN := design_one_lane.json
ONE_LANE_TOP := bia_slice_one_lane
ONE_LANE_BENCH_TOP := bia_one_lane_tb
ONE_LANE_BENCH_FILES := tb/bia_frame.sv tb/bia_scan.sv tb/bia_random.sv tb/bia_grid.sv tb/bia_model.sv tb/bia_one_lane_tb.sv
ONE_LANE_RTL = $(DESIGN_RTL) rtl/bia_slice_one_lane.sv
ONE_LANE_PERIOD := 1.0
ONE_LANE_WORK := build/bench_one_lane
ONE_LANE_JOBS ?= 4

# the runs of the derivative's design file once it stands, else the same list
ONE_LANE_DEFAULT_RUNS := +test=workload +test=drop_beat +test=last_dropped +test=dropped_lines +test=config_high \
  +test=det_reset +test=core_reset +test=ring_reset \
  +test=reset_min:+start=minimum:+verilator+rand+reset+2:+verilator+seed+7 \
  +test=ring +test=edges +test=random:+seed=1
ONE_LANE_RUNS = $(if $(wildcard $(ONE_LANE_DESIGN)),$(shell python3 -c 'import json; print(" ".join(a.replace(" ", ":") \
  for a in json.load(open("$(ONE_LANE_DESIGN)"))["bench"]["plusargs"]))'),$(ONE_LANE_DEFAULT_RUNS))

# A run with +start=minimum starts from a random state of the slice, drawn from its seed. Each line of
# the summary gives the run's verdict and its wall-clock seconds.
.PHONY: bench-one-lane
bench-one-lane:
	@rm -rf $(ONE_LANE_WORK); mkdir -p $(ONE_LANE_WORK)
	@for run in $(ONE_LANE_RUNS); do echo "$$run"; done | xargs -P $(ONE_LANE_JOBS) -L 1 sh -c 'run=$$0; \
	  tag=$$(echo $$run | sed "s/^+test=//;s/:.*//" | tr -c "a-z0-9\n" _); case $$run in *seed=[0-9]*) tag=$${tag}_$$(echo $$run | sed "s/.*seed=//;s/:.*//");; esac; \
	  dir=$(ONE_LANE_WORK)/$$tag; start=$$(date +%s.%N); \
	  case $$run in *+start=minimum*) random="$(call random_start,$(ONE_LANE_TOP))";; *) random=;; esac; \
	  $(MAKE) --no-print-directory sim BUILD_DIR=$$dir BENCH_TOP=$(ONE_LANE_BENCH_TOP) BENCH_FILES="$(ONE_LANE_BENCH_FILES)" \
	    RTL_FILES="$(ONE_LANE_RTL)" \
	    SIM_FLAGS="$$random $$(echo $$run | tr : " ") +period_ns=$(ONE_LANE_PERIOD)" > $$dir.log 2>&1; \
	  echo "$$run: $$(grep -E "^BENCH (PASS|FAIL)" $$dir.log | tail -n 1) ($$(echo "$$(date +%s.%N) - $$start" | bc | cut -c1-5) s)"' \
	  | sort > $(ONE_LANE_WORK)/summary.txt
	@cat $(ONE_LANE_WORK)/summary.txt
	@total=$$(wc -l < $(ONE_LANE_WORK)/summary.txt); passed=$$(grep -c ': BENCH PASS ' $(ONE_LANE_WORK)/summary.txt); \
	echo "bench-one-lane: $$passed of $$total runs pass"; [ "$$total" -gt 0 ] && [ "$$passed" = "$$total" ]

# the same runs built and run in Verilator, as sign-off runs them
ONE_LANE_VERILATOR_DIR := $(ONE_LANE_WORK)_verilator

.PHONY: bench-one-lane-verilator
bench-one-lane-verilator:
	@rm -rf $(ONE_LANE_VERILATOR_DIR); mkdir -p $(ONE_LANE_VERILATOR_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module $(ONE_LANE_BENCH_TOP) \
	  --Mdir $(ONE_LANE_VERILATOR_DIR)/obj -o bench rtl/cell_models/*.v $(MACRO_MODELS) $(ONE_LANE_RTL) \
	  $(ONE_LANE_BENCH_FILES) > $(ONE_LANE_VERILATOR_DIR)/build.log 2>&1 || { tail -n 20 $(ONE_LANE_VERILATOR_DIR)/build.log; exit 1; }
	@for run in $(ONE_LANE_RUNS); do echo "$$run"; done | xargs -P $(ONE_LANE_JOBS) -L 1 sh -c 'run=$$0; \
	  tag=$$(echo $$run | sed "s/^+test=//" | tr -c "a-z0-9\n" _); log=$(ONE_LANE_VERILATOR_DIR)/$$tag.log; start=$$(date +%s.%N); \
	  $(ONE_LANE_VERILATOR_DIR)/obj/bench $$(echo $$run | tr : " ") +period_ns=$(ONE_LANE_PERIOD) > $$log 2>&1; \
	  echo "$$run: $$(tail -n 20 $$log | grep -E "^BENCH (PASS|FAIL)" | tail -n 1)$$(grep -q "%Error" $$log && echo " error") ($$(echo "$$(date +%s.%N) - $$start" | bc | cut -c1-5) s)"' \
	  | sort > $(ONE_LANE_VERILATOR_DIR)/summary.txt
	@cat $(ONE_LANE_VERILATOR_DIR)/summary.txt
	@total=$$(wc -l < $(ONE_LANE_VERILATOR_DIR)/summary.txt); passed=$$(grep -c ': BENCH PASS (' $(ONE_LANE_VERILATOR_DIR)/summary.txt); \
	echo "bench-one-lane-verilator: $$passed of $$total runs pass"; [ "$$total" -gt 0 ] && [ "$$passed" = "$$total" ]

# With one lane a beat of beamlet 16 to 31 is dropped, so the drop_beat run must catch the variant
# whose flag ignores the beat term and the one whose flag misses a drop in the cycle of its counter's
# clear. The ring run must catch the other variants with the two-lane bench's checks, and both runs must
# pass on the clean copy. Each run of each copy has a folder of its own.
ONE_LANE_FAULT_DIR := $(FAULT_WORK)/one_lane
ONE_LANE_BEAT_FAULTS := ignores_beat counter_clear_loses
ONE_LANE_CATCH_ignores_beat := a dropped beat of beamlet 16
ONE_LANE_CATCH_counter_clear_loses := DROP_BEAT search at offset
ONE_LANE_FAULT_LOGS := $(foreach name,clean $(ONE_LANE_BEAT_FAULTS),$(ONE_LANE_FAULT_DIR)/drop_beat/$(name)/run.log) \
  $(foreach name,clean $(BENCH_FAULTS),$(ONE_LANE_FAULT_DIR)/ring/$(name)/run.log)

# $(1) is the run, $(2) the variant or clean
define one_lane_fault_rule
$(ONE_LANE_FAULT_DIR)/$(1)/$(2)/run.log: $(if $(filter clean,$(2)),,$(DROPPED_FAULTS_DIR)/$(2).patch) FORCE
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cp -r rtl $$(@D)/
	$(if $(filter clean,$(2)),,patch -p1 --no-backup-if-mismatch -s -d $$(@D) < $(DROPPED_FAULTS_DIR)/$(2).patch)
	$$(MAKE) --no-print-directory sim BUILD_DIR=$$(@D) RTL_FILES="$$(addprefix $$(@D)/,$$(ONE_LANE_RTL))" \
	  BENCH_TOP=$(ONE_LANE_BENCH_TOP) BENCH_FILES="$(ONE_LANE_BENCH_FILES)" \
	  SIM_FLAGS='+test=$(1) +period_ns=$(ONE_LANE_PERIOD)' > $$@ 2>&1 || true
endef
$(foreach name,clean $(ONE_LANE_BEAT_FAULTS),$(eval $(call one_lane_fault_rule,drop_beat,$(name))))
$(foreach name,clean $(BENCH_FAULTS),$(eval $(call one_lane_fault_rule,ring,$(name))))

# $(1) is the run, $(2) the variant, $(3) the check that must fail
define one_lane_caught
	log=$(ONE_LANE_FAULT_DIR)/$(1)/$(2)/run.log; \
	line=$$(grep '^ERROR' $$log | grep -m 1 -F '$(3)' | sed 's/^.*\.svh*:[0-9]*: //'); \
	if grep -q '^BENCH FAIL' $$log && [ -n "$$line" ]; then echo "caught   $(2) in $(1): $$line"; \
	else echo "missed   $(2) in $(1): no failure of '$(3)', see $$log"; status=1; fi;
endef

define one_lane_clean
	log=$(ONE_LANE_FAULT_DIR)/$(1)/clean/run.log; \
	if [ "$$(grep '^BENCH' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q '^ERROR' $$log; then \
	  echo "passes   clean copy in $(1)"; \
	else echo "FAIL     clean copy: the $(1) run did not pass, see $$log"; status=1; fi;
endef

.PHONY: bench-one-lane-faults
bench-one-lane-faults: $(ONE_LANE_FAULT_LOGS)
	@status=0; \
	$(call one_lane_clean,drop_beat) $(call one_lane_clean,ring) \
	$(foreach name,$(ONE_LANE_BEAT_FAULTS),$(call one_lane_caught,drop_beat,$(name),$(ONE_LANE_CATCH_$(name)))) \
	$(foreach name,$(BENCH_FAULTS),$(call one_lane_caught,ring,$(name),$(BENCH_CATCH_$(name)))) \
	if [ $$status = 0 ]; then echo "bench-one-lane-faults: every variant caught, the clean copy passes"; \
	else echo "bench-one-lane-faults: FAIL"; fi; exit $$status

# unit bench of the unpacker's beat queue at LANES = 1, on rtl/ or on a copy with the head-load mutant (99 of
# release 3.0's draw, 100 of release 3.3's), which loads the head on no push and must fail the bench
UNPACKER_TOP := unpacker_queue_tb
UNPACKER_BENCH := tb/unpacker_queue_tb.sv
UNPACKER_DIR := build/unit_unpacker
UNPACKER_MUTANT_DIR := $(FAULT_WORK)/unpacker_mutant99
UNPACKER_MUTANT_LINE := 127
UNPACKER_MUTANT_CATCH := take of the only beat meets a push
UNPACKER_MUTANT_EDIT := $(UNPACKER_MUTANT_LINE)s/end else if (push\[l\] && (take || !head_valid)) begin/end else if (!push[l] \&\& (take || !head_valid)) begin/

# $(1) holds rtl/, $(2) is the work folder, which receives unit.log and unit.rc
define unpacker_run
$(MAKE) --no-print-directory sim BUILD_DIR=$(2) RTL_FILES="$(1)rtl/unpacker.sv" \
  BENCH_FILES=$(UNPACKER_BENCH) BENCH_TOP=$(UNPACKER_TOP) MACRO_MODELS= SIM_FLAGS= > $(2)/unit.log 2>&1; \
  echo $$? > $(2)/unit.rc
endef

.PHONY: unit-unpacker unit-unpacker-mutant

unit-unpacker:
	rm -rf $(UNPACKER_DIR)
	mkdir -p $(UNPACKER_DIR)
	$(call unpacker_run,,$(UNPACKER_DIR))
	@grep -e '^ERROR' -e '^unit:' -e '^UNIT' -e '^watchdog' $(UNPACKER_DIR)/unit.log; \
	if $(call unit_passes,$(UNPACKER_DIR)); then echo "unit-unpacker: PASS"; \
	else echo "unit-unpacker: FAIL, see $(UNPACKER_DIR)/unit.log"; exit 1; fi

# the change must apply to exactly the head's load, and the first error must be the named check
unit-unpacker-mutant:
	rm -rf $(UNPACKER_MUTANT_DIR)
	mkdir -p $(UNPACKER_MUTANT_DIR)/rtl
	sed '$(UNPACKER_MUTANT_EDIT)' rtl/unpacker.sv > $(UNPACKER_MUTANT_DIR)/rtl/unpacker.sv
	@if [ "$$(diff rtl/unpacker.sv $(UNPACKER_MUTANT_DIR)/rtl/unpacker.sv | grep -c '^[<>]')" != 2 ]; then \
	  echo "unit-unpacker-mutant: FAIL, line $(UNPACKER_MUTANT_LINE) of rtl/unpacker.sv is not the head's load"; exit 1; fi
	diff rtl/unpacker.sv $(UNPACKER_MUTANT_DIR)/rtl/unpacker.sv || true
	$(call unpacker_run,$(UNPACKER_MUTANT_DIR)/,$(UNPACKER_MUTANT_DIR))
	@log=$(UNPACKER_MUTANT_DIR)/unit.log; \
	first=$$(grep -m 1 '^ERROR' $$log | sed 's/^.*\.sv:[0-9]*: //'); \
	grep -e '^unit:' -e '^UNIT' $$log; \
	if [ "$$(cat $(UNPACKER_MUTANT_DIR)/unit.rc)" != 0 ] && grep -q '^UNIT FAIL' $$log; then \
	  case "$$first" in "$(UNPACKER_MUTANT_CATCH)"*) echo "caught   mutant 99: $$first"; echo "unit-unpacker-mutant: PASS";; \
	    *) echo "unit-unpacker-mutant: FAIL, the first error is not '$(UNPACKER_MUTANT_CATCH)', see $$log"; exit 1;; esac; \
	else echo "unit-unpacker-mutant: FAIL, the bench passes with mutant 99, see $$log"; exit 1; fi

# unit benches of the bank and of the crossbar with its banks behind it. RTL_FILES given on the command
# line replaces the four files of rtl/, so that a copy can be run.
BANK_RTL = $(if $(filter command line,$(origin RTL_FILES)),$(RTL_FILES),rtl/clk_gate.sv rtl/sram_2p_128x64.sv rtl/tile_bank.sv rtl/bank_xbar.sv)
BANK_MACRO_MODELS := rtl/macro_models/fakeregfile_128x64.sv
BANK_DIR := build/unit_bank
XBAR_DIR := build/unit_xbar

# $(1) is the bench file, $(2) its top, $(3) the work folder, which receives unit.log and unit.rc
define bank_unit_run
rm -rf $(3)
mkdir -p $(3)
$(MAKE) --no-print-directory sim BUILD_DIR=$(3) RTL_FILES="$(BANK_RTL)" BENCH_FILES=$(1) BENCH_TOP=$(2) \
  MACRO_MODELS=$(BANK_MACRO_MODELS) SIM_FLAGS= > $(3)/unit.log 2>&1; echo $$? > $(3)/unit.rc
endef

# $(1) is the top, $(2) the work folder
define bank_unit_verdict
grep -m 10 '^ERROR' $(2)/unit.log; grep -e '^unit:' -e '^UNIT' -e '^watchdog' $(2)/unit.log; \
if $(call unit_passes,$(2)); then echo "$(1): PASS"; else echo "$(1): FAIL, see $(2)/unit.log"; status=1; fi;
endef

.PHONY: unit-bank unit-bank-plain unit-xbar

# LOW_POWER = 1, with the bank's access skip
unit-bank:
	$(call bank_unit_run,tb/tile_bank_tb.sv,tile_bank_tb,$(BANK_DIR))
	@status=0; $(call bank_unit_verdict,tile_bank_tb,$(BANK_DIR)) exit $$status

# LOW_POWER = 0, where every operation reads and writes
unit-bank-plain:
	$(call bank_unit_run,tb/tile_bank_tb.sv,tile_bank_plain_tb,$(BANK_DIR)_plain)
	@status=0; $(call bank_unit_verdict,tile_bank_plain_tb,$(BANK_DIR)_plain) exit $$status

# LANES = 1 and 2, both at LOW_POWER = 1; both run when the first fails
unit-xbar:
	$(call bank_unit_run,tb/bank_xbar_tb.sv,bank_xbar_tb,$(XBAR_DIR))
	$(call bank_unit_run,tb/bank_xbar_tb.sv,bank_xbar_two_lane_tb,$(XBAR_DIR)_two_lane)
	@status=0; $(call bank_unit_verdict,bank_xbar_tb,$(XBAR_DIR)) \
	$(call bank_unit_verdict,bank_xbar_two_lane_tb,$(XBAR_DIR)_two_lane) exit $$status

# each planted fault of the bank's access skip, applied to a copy of rtl/, must fail the bank's unit bench with
# its named error, and the bench must pass on the copy without a fault
BANK_FAULTS := skip_off other_half clear_follows
BANK_FAULT_WORK := build/bank_faults
bank_fault_says_skip_off := read enable 1, expected 0
bank_fault_says_other_half := expected 0
bank_fault_says_clear_follows := write enable 0, expected 1

.PHONY: unit-bank-faults
unit-bank-faults:
	@status=0; for fault in $(BANK_FAULTS); do \
	  dir=$(BANK_FAULT_WORK)/$$fault; rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/; \
	  if ! (cd $$dir && patch -s -p1 < $(CURDIR)/tests/cases/bank_skip/$$fault.patch); then \
	    echo "FAIL     $$fault: the patch does not apply"; status=1; continue; fi; \
	  $(MAKE) --no-print-directory unit-bank BANK_DIR=$$dir/work \
	    RTL_FILES="$$dir/rtl/clk_gate.sv $$dir/rtl/sram_2p_128x64.sv $$dir/rtl/tile_bank.sv $$dir/rtl/bank_xbar.sv" > $$dir/run.log 2>&1; \
	  case $$fault in skip_off) says="$(bank_fault_says_skip_off)";; other_half) says="$(bank_fault_says_other_half)";; \
	    clear_follows) says="$(bank_fault_says_clear_follows)";; esac; \
	  first=$$(grep -m 1 '^ERROR' $$dir/work/unit.log | sed 's/^.*\.sv:[0-9]*: //'); \
	  if ! { $(call unit_passes,$$dir/work); } && grep -q '^ERROR.*'"$$says" $$dir/work/unit.log; then echo "caught   $$fault: $$first"; \
	  else echo "FAIL     $$fault: the bench did not fail with '$$says', see $$dir/work/unit.log"; status=1; fi; \
	done; \
	$(MAKE) --no-print-directory unit-bank BANK_DIR=$(BANK_FAULT_WORK)/clean > $(BANK_FAULT_WORK)/clean.log 2>&1 \
	  && echo "passes   clean copy" || { echo "FAIL     clean copy, see $(BANK_FAULT_WORK)/clean.log"; status=1; }; \
	if [ $$status = 0 ]; then echo "unit-bank-faults: all $(words $(BANK_FAULTS)) faults caught, the clean copy passes"; \
	else echo "unit-bank-faults: FAIL"; fi; exit $$status

# the derivative's block bench on a copy of rtl/ with the head-load mutant, where the dropped_lines run must fail on a
# frame-store beat. With LOW_POWER = 1 the head's clock gate keeps the push term that the mutant removes
# from the load, so no push reaches an empty head and the run fails in its first scan; the take of the
# queue's only beat against a push is left to the unpacker's unit bench at LOW_POWER = 0
ONE_LANE_MUTANT_DIR := $(FAULT_WORK)/one_lane_mutant99
ONE_LANE_MUTANT_RUN := dropped_lines
ONE_LANE_MUTANT_CATCH := fs mismatch at row

.PHONY: bench-one-lane-mutant99
bench-one-lane-mutant99:
	rm -rf $(ONE_LANE_MUTANT_DIR)
	mkdir -p $(ONE_LANE_MUTANT_DIR)
	cp -r rtl $(ONE_LANE_MUTANT_DIR)/
	sed '$(UNPACKER_MUTANT_EDIT)' rtl/unpacker.sv > $(ONE_LANE_MUTANT_DIR)/rtl/unpacker.sv
	@if [ "$$(diff rtl/unpacker.sv $(ONE_LANE_MUTANT_DIR)/rtl/unpacker.sv | grep -c '^[<>]')" != 2 ]; then \
	  echo "bench-one-lane-mutant99: FAIL, line $(UNPACKER_MUTANT_LINE) of rtl/unpacker.sv is not the head's load"; exit 1; fi
	diff rtl/unpacker.sv $(ONE_LANE_MUTANT_DIR)/rtl/unpacker.sv || true
	$(MAKE) --no-print-directory sim BUILD_DIR=$(ONE_LANE_MUTANT_DIR) RTL_FILES="$(addprefix $(ONE_LANE_MUTANT_DIR)/,$(ONE_LANE_RTL))" \
	  BENCH_TOP=$(ONE_LANE_BENCH_TOP) BENCH_FILES="$(ONE_LANE_BENCH_FILES)" \
	  SIM_FLAGS='+test=$(ONE_LANE_MUTANT_RUN) +period_ns=$(ONE_LANE_PERIOD)' > $(ONE_LANE_MUTANT_DIR)/run.log 2>&1 || true
	@log=$(ONE_LANE_MUTANT_DIR)/run.log; \
	first=$$(grep -m 1 '^ERROR' $$log | sed 's/^.*\.svh*:[0-9]*: //'); \
	grep -e '^take meets push' -e '^run ' -e '^BENCH' $$log; \
	if grep -q '^BENCH FAIL' $$log; then \
	  case "$$first" in "$(ONE_LANE_MUTANT_CATCH)"*) echo "caught   mutant 99 in $(ONE_LANE_MUTANT_RUN): $$first"; echo "bench-one-lane-mutant99: PASS";; \
	    *) echo "bench-one-lane-mutant99: FAIL, the first error is not '$(ONE_LANE_MUTANT_CATCH)', see $$log"; exit 1;; esac; \
	else echo "bench-one-lane-mutant99: FAIL, the $(ONE_LANE_MUTANT_RUN) run passes with mutant 99, see $$log"; exit 1; fi

# directed runs of four defects and of the dropped top row, each on both levels at its core period.
# DEFECTS_COPY, a folder that holds a copy of rtl/ and ends in /, runs the copy instead.
DEFECTS_TOP := bia_defects_tb
DEFECTS_FILES := tb/bia_frame.sv tb/bia_scan.sv tb/bia_random.sv tb/bia_grid.sv tb/bia_model.sv tb/bia_defects_tb.sv
DEFECTS_RUNS := +test=stale_newest +test=staging_reset +test=step_zero +test=top_row +test=dropped_scans
DEFECTS_LEVELS := two_lane one_lane
DEFECTS_COPY ?=
DEFECTS_WORK ?= build/bench_defects
DEFECTS_JOBS ?= 6

# $(1) is the level; sets rtl, period and define
define defects_level
case $(1) in \
  one_lane) rtl="$(addprefix $(DEFECTS_COPY),$(ONE_LANE_RTL))"; period=$(ONE_LANE_PERIOD); define=ONE_LANE;; \
  *) rtl="$(addprefix $(DEFECTS_COPY),$(DESIGN_RTL))"; period=$(DESIGN_CORE_PERIOD); define=;; \
esac
endef

# a run passes when its last verdict is BENCH PASS and it printed no failure or error
define defects_verdict
if [ "$$(grep -E "^BENCH (PASS|FAIL)" $(1) | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e "^BENCH FAIL" -e "^ERROR" -e "%Error" $(1); \
then verdict=PASS; else verdict="FAIL, see $(1)"; fi
endef

define defects_summary
@cat $(1)/summary.txt
@total=$$(wc -l < $(1)/summary.txt); passed=$$(grep -c ': PASS' $(1)/summary.txt); \
echo "$(2): $$passed of $$total runs pass"; [ "$$total" = $$(( $(words $(DEFECTS_LEVELS)) * $(words $(DEFECTS_RUNS)) )) ] && [ "$$passed" = "$$total" ]
endef

.PHONY: bench-defects bench-defects-verilator
bench-defects:
	@rm -rf $(DEFECTS_WORK); mkdir -p $(DEFECTS_WORK)
	@for level in $(DEFECTS_LEVELS); do for run in $(DEFECTS_RUNS); do echo "$$level $$run"; done; done \
	  | xargs -P $(DEFECTS_JOBS) -L 1 sh -c 'level=$$0; run=$$1; log=$(DEFECTS_WORK)/$${level}_$${run#+test=}.log; \
	  start=$$(date +%s.%N); $(call defects_level,$$level); \
	  $(MAKE) --no-print-directory sim BUILD_DIR=$${log%.log} BENCH_TOP=$(DEFECTS_TOP) BENCH_FILES="$(DEFECTS_FILES)" \
	    RTL_FILES="$$rtl" SIM_FLAGS="$${define:+$(call sim_define,$$define)} $$run +period_ns=$$period" > $$log 2>&1; \
	  $(call defects_verdict,$$log); \
	  echo "$$level $$run: $$verdict ($$(echo "$$(date +%s.%N) - $$start" | bc | cut -c1-5) s)"' \
	  | sort > $(DEFECTS_WORK)/summary.txt
	$(call defects_summary,$(DEFECTS_WORK),bench-defects)

# the same runs in Verilator, as sign-off builds and runs them
DEFECTS_VERILATOR_DIR := $(DEFECTS_WORK)_verilator

bench-defects-verilator:
	@rm -rf $(DEFECTS_VERILATOR_DIR); mkdir -p $(DEFECTS_VERILATOR_DIR)
	@for level in $(DEFECTS_LEVELS); do echo $$level; done | xargs -P 2 -L 1 sh -c 'level=$$0; $(call defects_level,$$level); \
	  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 $${define:+-D$$define} --top-module $(DEFECTS_TOP) \
	    --Mdir $(DEFECTS_VERILATOR_DIR)/$$level -o bench rtl/cell_models/*.v $(MACRO_MODELS) $$rtl $(DEFECTS_FILES) \
	    > $(DEFECTS_VERILATOR_DIR)/$$level.build.log 2>&1 || { tail -n 20 $(DEFECTS_VERILATOR_DIR)/$$level.build.log; exit 1; }'
	@for level in $(DEFECTS_LEVELS); do for run in $(DEFECTS_RUNS); do echo "$$level $$run"; done; done \
	  | xargs -P $(DEFECTS_JOBS) -L 1 sh -c 'level=$$0; run=$$1; log=$(DEFECTS_VERILATOR_DIR)/$${level}_$${run#+test=}.log; \
	  start=$$(date +%s.%N); $(call defects_level,$$level); \
	  $(DEFECTS_VERILATOR_DIR)/$$level/bench $$run +period_ns=$$period > $$log 2>&1; \
	  $(call defects_verdict,$$log); \
	  echo "$$level $$run: $$verdict ($$(echo "$$(date +%s.%N) - $$start" | bc | cut -c1-5) s)"' \
	  | sort > $(DEFECTS_VERILATOR_DIR)/summary.txt
	$(call defects_summary,$(DEFECTS_VERILATOR_DIR),bench-defects-verilator)

# each defect restored in a copy of rtl/ must fail its own run on both levels; the other runs are listed too.
# A defect that only LANES = 1 can show is run on the one-lane level alone.
DEFECTS_FAULTS := stale_newest staging_reset step_zero dropped_scans
DEFECTS_ONE_LANE_FAULTS := dropped_scans
DEFECTS_FAULT_WORK := build/defects_faults

.PHONY: bench-defects-faults
bench-defects-faults:
	@status=0; for fault in $(DEFECTS_FAULTS); do \
	  dir=$(DEFECTS_FAULT_WORK)/$$fault; rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/; \
	  if ! patch -p1 --no-backup-if-mismatch -s -d $$dir < tests/cases/defects/$$fault.patch; then \
	    echo "FAIL     $$fault: the patch does not apply"; status=1; continue; fi; \
	  levels="$(DEFECTS_LEVELS)"; case " $(DEFECTS_ONE_LANE_FAULTS) " in *" $$fault "*) levels=one_lane;; esac; \
	  $(MAKE) --no-print-directory bench-defects DEFECTS_LEVELS="$$levels" DEFECTS_COPY=$$dir/ DEFECTS_WORK=$$dir/work \
	    > $$dir/run.log 2>&1; \
	  failed=$$(grep ': FAIL' $$dir/work/summary.txt | sed 's/: FAIL.*//; s/+test=//' | tr '\n' ' '); \
	  if [ $$(grep -c "+test=$$fault: FAIL" $$dir/work/summary.txt) = $$(echo $$levels | wc -w) ]; then echo "caught   $$fault, failing: $$failed"; \
	  else echo "missed   $$fault, failing: $$failed, see $$dir/work"; status=1; fi; \
	done; \
	if [ $$status = 0 ]; then echo "bench-defects-faults: all $(words $(DEFECTS_FAULTS)) defects caught by their runs"; \
	else echo "bench-defects-faults: FAIL"; fi; exit $$status
