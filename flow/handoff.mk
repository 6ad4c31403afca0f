# hand-off views of the routed block for chip integration

HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_WORK := $(BUILD_DIR)/handoff_work
HANDOFF_CORNERS := SS TT FF
# the stage sums hold THREADS, so the views take a count of their own to leave the routed run as it stands
HANDOFF_THREADS ?= $(THREADS)
HANDOFF_RUN := $(PNR) -threads $(HANDOFF_THREADS) -exit
VIEW_READER := $(OPENROAD) -no_splash -threads $(HANDOFF_THREADS) -exit

HANDOFF_COPIES := $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .v .spef)
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef)
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib)
HANDOFF_SHIFT_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_shift_$(corner).lib)
HANDOFF_SDC_VIEWS := $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_SDCS := $(foreach view,$(HANDOFF_SDC_VIEWS),$(HANDOFF_DIR)/$(view).sdc)
HANDOFF_VIEWS := $(HANDOFF_COPIES) $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_DIR)/$(DESIGN).lef \
  $(HANDOFF_LIBS) $(HANDOFF_SHIFT_LIBS) $(HANDOFF_DIR)/skew_schedule.csv $(HANDOFF_DIR)/skew_schedule_summary.csv \
  $(HANDOFF_DIR)/spare_cells.csv
VIEW_SDCS := $(HANDOFF_WORK)/func_views.sdc $(HANDOFF_WORK)/shift_views.sdc
HANDOFF_SCRIPTS := flow/settings.tcl flow/handoff.tcl
SDC_CHECK_DIR := $(HANDOFF_WORK)/sdc
SDC_PROJECT_TIMING := $(foreach view,$(HANDOFF_SDC_VIEWS),$(SDC_CHECK_DIR)/$(view)_project.txt)

.PHONY: handoff handoff-selftest handoff-sdc-selftest handoff-schedule-selftest handoff-abstract-selftest spares-list

# the verdicts are printed again where every view and check was already up to date
handoff: $(HANDOFF_VIEWS) $(HANDOFF_WORK)/check.txt $(HANDOFF_WORK)/sdc_check.txt $(HANDOFF_WORK)/abstract_check.txt \
  $(HANDOFF_DIR)/manifest.txt
	@grep -h -E '^(PASS|FAIL)' $(HANDOFF_WORK)/check.txt $(HANDOFF_WORK)/sdc_check.txt $(HANDOFF_WORK)/abstract_check.txt \
	  $(HANDOFF_WORK)/lef_release.txt

# which commit and layout made the views, with a checksum of each, since the files carry no such line
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_VIEWS) FORCE
	@{ echo "design $(DESIGN)"; \
	  echo "commit $$(git rev-parse --short=7 HEAD)$$(git diff --quiet HEAD -- . ':!build' || echo ' with uncommitted changes')"; \
	  echo "final DEF SHA-256 $$(sha256sum $(FINAL_DIR)/$(DESIGN).def | cut -d ' ' -f 1)"; \
	  cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS)); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
	@head -n 3 $@

# layout, netlist and parasitics of the routed run
$(HANDOFF_DIR)/$(DESIGN).gds: $(FINAL_DIR)/$(DESIGN).gds
$(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN).spef: $(FINAL_DIR)/$(DESIGN).def
$(HANDOFF_COPIES):
	@mkdir -p $(@D)
	cp $(FINAL_DIR)/$(@F) $@

# the kit has one set of extraction rules, so every corner's file holds the same extraction
$(HANDOFF_SPEFS): $(HANDOFF_DIR)/$(DESIGN).spef
	cp $< $@

# plain constraints of both modes, one file a corner, since each corner resolves its own reference registers.
# They are written in the open timer because the router's session picked other registers than sign-off's.
$(HANDOFF_SDCS): $(HANDOFF_DIR)/%.sdc: flow/settings.tcl flow/handoff_sdc.tcl $(CONSTRAINTS) $(FINAL_DIR)/$(DESIGN).def
	$(call run_stage,handoff_sdc_$*,HANDOFF_SDC=$* $(VIEW_READER),handoff_sdc.tcl)

# the timing views come from constraints without the port driver, which would count into every arc
$(HANDOFF_WORK)/func_views.sdc: $(SDC_FILE)
$(HANDOFF_WORK)/shift_views.sdc: $(SHIFT_SDC_FILE)
$(VIEW_SDCS):
	@mkdir -p $(@D)
	sed -e '/^[[:space:]]*set_driving_cell/d' $(filter %.sdc,$^) > $@
	@if grep -q set_driving_cell $@; then echo "$@ still sets a driving cell"; exit 1; fi

$(HANDOFF_DIR)/$(DESIGN).lef: $(HANDOFF_SCRIPTS) $(FINAL_DIR)/$(DESIGN).def
	$(call run_stage,handoff_lef,HANDOFF_VIEW=abstract $(HANDOFF_RUN),handoff.tcl)

# one session a mode and corner, since with several corners loaded the fast view gets the slow delays
$(HANDOFF_LIBS): $(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_SCRIPTS) $(VIEW_HOOK) $(FINAL_DIR)/$(DESIGN).def \
  $(HANDOFF_WORK)/func_views.sdc
	$(call run_stage,handoff_$*,HANDOFF_VIEW=$* VIEW_SDC=$(HANDOFF_WORK)/func_views.sdc VIEW_HOOK=$(VIEW_HOOK) $(HANDOFF_RUN),handoff.tcl)
$(HANDOFF_SHIFT_LIBS): $(HANDOFF_DIR)/$(DESIGN)_shift_%.lib: $(HANDOFF_SCRIPTS) $(VIEW_HOOK) $(FINAL_DIR)/$(DESIGN).def \
  $(HANDOFF_WORK)/shift_views.sdc
	$(call run_stage,handoff_shift_$*,HANDOFF_VIEW=shift_$* VIEW_SDC=$(HANDOFF_WORK)/shift_views.sdc VIEW_HOOK=$(VIEW_HOOK) $(HANDOFF_RUN),handoff.tcl)

# arrivals of the scheduled pins, one session a mode and corner, then the schedule against its plan
SCHEDULE_ARRIVALS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/schedule_$(corner).csv $(HANDOFF_WORK)/schedule_shift_$(corner).csv)
$(SCHEDULE_ARRIVALS): $(HANDOFF_WORK)/schedule_%.csv: $(HANDOFF_SCRIPTS) $(SCHEDULE_FILE) $(CONSTRAINTS) $(FINAL_DIR)/$(DESIGN).def
	@mkdir -p $(@D)
	$(call run_stage,handoff_schedule_$*,HANDOFF_VIEW=schedule_$* $(HANDOFF_RUN),handoff.tcl)

$(HANDOFF_DIR)/skew_schedule.csv: $(HANDOFF_SCRIPTS) $(SCHEDULE_FILE) $(SCHEDULE_ARRIVALS)
	$(call run_stage,handoff_schedule,HANDOFF_VIEW=schedule $(HANDOFF_RUN),handoff.tcl)
	@grep -E '^(PASS|FAIL)' $(LOGS)/handoff_schedule.log
$(HANDOFF_DIR)/skew_schedule_summary.csv: $(HANDOFF_DIR)/skew_schedule.csv ;

# the schedule check must fail on FF arrivals with one read clock pin 20 ps late
SCHEDULE_SELFTEST := $(HANDOFF_WORK)/selftest/schedule
handoff-schedule-selftest: $(SCHEDULE_ARRIVALS)
	@mkdir -p $(SCHEDULE_SELFTEST) $(LOGS)
	cp $(HANDOFF_WORK)/schedule_SS.csv $(HANDOFF_WORK)/schedule_TT.csv $(HANDOFF_WORK)/schedule_shift_*.csv $(SCHEDULE_SELFTEST)/
	awk -F, -v OFS=, '!done && $$1 == "bank_read" { $$3 = sprintf("%.1f", $$3 + 20); done = 1 } { print }' \
	  $(HANDOFF_WORK)/schedule_FF.csv > $(SCHEDULE_SELFTEST)/schedule_FF.csv
	@if cmp -s $(HANDOFF_WORK)/schedule_FF.csv $(SCHEDULE_SELFTEST)/schedule_FF.csv; then echo "selftest: no arrival was moved"; exit 1; fi
	@if HANDOFF_VIEW=schedule SCHEDULE_WORK=$(SCHEDULE_SELFTEST) HANDOFF_DIR=$(SCHEDULE_SELFTEST) $(HANDOFF_RUN) flow/handoff.tcl \
	  > $(LOGS)/handoff_schedule_selftest.log 2>&1; then echo "selftest: the schedule check passed a pin 20 ps late"; exit 1; fi
	@grep '^FAIL' $(LOGS)/handoff_schedule_selftest.log
	@grep -q '^FAIL bank_read func FF' $(LOGS)/handoff_schedule_selftest.log || { echo "selftest: the late pin was not reported"; exit 1; }
	@if [ -e $(SCHEDULE_SELFTEST)/skew_schedule.csv ]; then echo "selftest: a failing schedule was written as the hand-off file"; exit 1; fi
	@echo "selftest: the schedule check failed on a read clock pin 20 ps late, as it must"

# spare cells of the routed block, for metal-only ECOs
spares-list: $(HANDOFF_DIR)/spare_cells.csv
$(HANDOFF_DIR)/spare_cells.csv: flow/settings.tcl flow/spare_list.tcl $(FINAL_DIR)/$(DESIGN).def
	$(call run_stage,spare_list,$(HANDOFF_RUN),spare_list.tcl)

# the block's own boundary timing at each mode and corner, flat on the routed netlist, against which the
# abstract is read
ABSTRACT_DIR := $(HANDOFF_WORK)/abstract
ABSTRACT_BLOCK := $(foreach view,$(HANDOFF_SDC_VIEWS),$(ABSTRACT_DIR)/$(view)_block.txt)
$(ABSTRACT_BLOCK): $(ABSTRACT_DIR)/%_block.txt: scripts/check_abstract.tcl flow/settings.tcl $(CONSTRAINTS) \
  $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN).spef
	@mkdir -p $(@D) $(LOGS)
	@ABSTRACT_VIEW=$* ABSTRACT_SIDE=block $(VIEW_READER) scripts/check_abstract.tcl > $(LOGS)/check_abstract_$*_block.log 2>&1 || \
	  { tail -n 20 $(LOGS)/check_abstract_$*_block.log; echo "block timing of $* failed, see $(LOGS)/check_abstract_$*_block.log"; exit 1; }

# the block as a macro from the abstract and each Liberty view, under the hand-off constraints
$(HANDOFF_WORK)/abstract_check.txt: scripts/check_abstract.tcl $(ABSTRACT_BLOCK) $(HANDOFF_DIR)/$(DESIGN).lef \
  $(HANDOFF_LIBS) $(HANDOFF_SHIFT_LIBS) $(HANDOFF_SDCS)
	@mkdir -p $(ABSTRACT_DIR) $(LOGS)
	@rm -f $@ $@.new; status=0; for view in $(HANDOFF_SDC_VIEWS); do \
	  ABSTRACT_VIEW=$$view $(VIEW_READER) scripts/check_abstract.tcl > $(LOGS)/check_abstract_$$view.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)' $(LOGS)/check_abstract_$$view.log >> $@.new || { echo "FAIL $$view: no result, see $(LOGS)/check_abstract_$$view.log" >> $@.new; status=1; }; \
	done; cat $@.new; \
	{ head -n 1 $(ABSTRACT_DIR)/func_SS_summary.csv; for view in $(HANDOFF_SDC_VIEWS); do tail -n +2 $(ABSTRACT_DIR)/$${view}_summary.csv; done; } \
	  > $(HANDOFF_WORK)/abstract_summary.csv; \
	if [ $$status = 0 ]; then mv $@.new $@; else echo "abstract checks failed, see $(LOGS)/check_abstract_*.log"; exit 1; fi

# the abstract check must fail on a fast view written with the slow cells loaded as well, and on a slow
# view written with the router's timer left to time a gate's inputs on one net as switching together.
# That timer takes a cell's delays from the library read last, so the slow cells are read after the fast.
ABSTRACT_SELFTEST := $(HANDOFF_WORK)/selftest/abstract
SLOW_CELLS_VIEW := HANDOFF_VIEW=FF VIEW_CORNERS='FF SS' HANDOFF_DIR=$(ABSTRACT_SELFTEST)/slow VIEW_SDC=$(HANDOFF_WORK)/func_views.sdc VIEW_HOOK=$(VIEW_HOOK)
TOGETHER_VIEW := HANDOFF_VIEW=SS HANDOFF_DIR=$(ABSTRACT_SELFTEST)/together VIEW_SDC=$(HANDOFF_WORK)/func_views.sdc VIEW_HOOK=
handoff-abstract-selftest: $(ABSTRACT_DIR)/func_FF_block.txt $(ABSTRACT_DIR)/func_SS_block.txt $(HANDOFF_DIR)/func_FF.sdc \
  $(HANDOFF_DIR)/func_SS.sdc $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_WORK)/func_views.sdc $(HANDOFF_SCRIPTS) $(VIEW_HOOK)
	@mkdir -p $(ABSTRACT_SELFTEST)/slow $(ABSTRACT_SELFTEST)/together $(LOGS)
	$(call run_stage,handoff_selftest_slow,$(SLOW_CELLS_VIEW) $(HANDOFF_RUN),handoff.tcl)
	$(call run_stage,handoff_selftest_together,$(TOGETHER_VIEW) $(HANDOFF_RUN),handoff.tcl)
	@status=0; for case in slow:FF together:SS; do \
	  name=$${case%:*}; corner=$${case#*:}; log=$(LOGS)/check_abstract_selftest_$$name.log; \
	  if ABSTRACT_VIEW=func_$$corner ABSTRACT_LIB=$(ABSTRACT_SELFTEST)/$$name/$(DESIGN)_$$corner.lib ABSTRACT_WORK=$(ABSTRACT_SELFTEST)/$$name \
	    ABSTRACT_BLOCK=$(ABSTRACT_DIR)/func_$${corner}_block.txt $(VIEW_READER) scripts/check_abstract.tcl > $$log 2>&1; then \
	    echo "selftest: the abstract check passed the $$name view"; status=1; continue; fi; \
	  echo "$$name view at $$corner:"; grep '^FAIL' $$log | cut -c 1-200; \
	  grep -q "^FAIL func_$$corner" $$log || { echo "selftest: the $$name view gave no failing figure"; status=1; }; \
	done; if [ $$status = 0 ]; then echo "selftest: the abstract check failed on both wrongly written views, as it must"; fi; exit $$status

# every view read back by the open tools, the fast corner against the slow one
$(HANDOFF_WORK)/check.txt: scripts/check_views.tcl $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_WORK) $(LOGS)
	@rm -f $@ $@.new; status=0; for view in lef SS TT FF; do \
	  slower=; if [ $$view = FF ]; then slower=SS; fi; \
	  VIEW_CHECK=$$view VIEW_SLOWER=$$slower $(VIEW_READER) scripts/check_views.tcl > $(LOGS)/check_views_$$view.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|NOTE)' $(LOGS)/check_views_$$view.log >> $@.new || { echo "FAIL $$view: no result, see $(LOGS)/check_views_$$view.log" >> $@.new; status=1; }; \
	done; cat $@.new; if [ $$status = 0 ]; then mv $@.new $@; else echo "view checks failed, see $(LOGS)/check_views_*.log"; exit 1; fi

# boundary timing under the project's constraints, against which the hand-off constraints are read back
$(SDC_PROJECT_TIMING): $(SDC_CHECK_DIR)/%_project.txt: scripts/check_sdc.tcl flow/settings.tcl $(CONSTRAINTS) \
  $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN).spef
	@mkdir -p $(LOGS)
	@SDC_VIEW=$* SDC_SIDE=project $(VIEW_READER) scripts/check_sdc.tcl > $(LOGS)/check_sdc_$*_project.log 2>&1 || \
	  { tail -n 20 $(LOGS)/check_sdc_$*_project.log; echo "project timing of $* failed, see $(LOGS)/check_sdc_$*_project.log"; exit 1; }

# every hand-off constraint file read back on the routed netlist, without the sign-off install
$(HANDOFF_WORK)/sdc_check.txt: scripts/check_sdc.tcl $(HANDOFF_SDCS) $(SDC_PROJECT_TIMING)
	@mkdir -p $(HANDOFF_WORK) $(LOGS)
	@rm -f $@ $@.new; status=0; for view in $(HANDOFF_SDC_VIEWS); do \
	  SDC_VIEW=$$view SDC_REFERENCE=$(SDC_CHECK_DIR)/$${view}_project.txt $(VIEW_READER) scripts/check_sdc.tcl > $(LOGS)/check_sdc_$$view.log 2>&1 || status=1; \
	  { echo "$$view"; grep -E '^(PASS|FAIL)' $(LOGS)/check_sdc_$$view.log || echo "FAIL no result, see $(LOGS)/check_sdc_$$view.log"; } >> $@.new; \
	done; cat $@.new; if [ $$status = 0 ]; then mv $@.new $@; else echo "constraint checks failed, see $(LOGS)/check_sdc_*.log"; exit 1; fi

# the constraint check must fail on a copy that sources a file, one that takes clk_core's period from the
# environment, one that names a missing pin and one whose port delays count from the clock port
SDC_SELFTEST := $(HANDOFF_WORK)/selftest
ENV_PERIOD := [expr {[info exists ::env(CORE_PERIOD)] ? $$::env(CORE_PERIOD) : 833}]
handoff-sdc-selftest: $(HANDOFF_DIR)/func_SS.sdc $(SDC_CHECK_DIR)/func_SS_project.txt
	@mkdir -p $(SDC_SELFTEST) $(LOGS)
	{ echo 'source $(SDC_FILE)'; cat $<; } > $(SDC_SELFTEST)/sourcing.sdc
	sed -e 's/^\(create_clock -name clk_core -period \)[0-9.]*/\1$(subst &,\&,$(ENV_PERIOD))/' $< > $(SDC_SELFTEST)/env_period.sdc
	sed -e '0,/-reference_pin \[get_pins {\([^}]*\)}\]/s//-reference_pin [get_pins {\1_missing}]/' $< > $(SDC_SELFTEST)/missing_pin.sdc
	sed -e 's/ -reference_pin \[get_pins {[^}]*}\]//g' $< > $(SDC_SELFTEST)/no_reference.sdc
	@status=0; for case in sourcing:sdc_plain env_period:sdc_plain missing_pin:sdc_read no_reference:sdc_timing; do \
	  name=$${case%:*}; expected=$${case#*:}; log=$(LOGS)/check_sdc_selftest_$$name.log; \
	  if cmp -s $< $(SDC_SELFTEST)/$$name.sdc; then echo "selftest: $$name.sdc is not changed"; status=1; continue; fi; \
	  if SDC_VIEW=func_SS SDC_CHECKED=$(SDC_SELFTEST)/$$name.sdc SDC_TIMING=$(SDC_SELFTEST)/$$name.txt \
	    SDC_REFERENCE=$(SDC_CHECK_DIR)/func_SS_project.txt $(VIEW_READER) scripts/check_sdc.tcl > $$log 2>&1; then \
	    echo "selftest: the constraint check passed $$name.sdc"; status=1; continue; fi; \
	  grep '^FAIL' $$log | cut -c 1-240; \
	  grep -q "^FAIL $$expected:" $$log || { echo "selftest: $$name.sdc did not fail $$expected"; status=1; }; \
	done; if [ $$status = 0 ]; then echo "selftest: the constraint check failed on each bad copy, as it must"; fi; exit $$status

# the check must fail on a slow view that lacks the pin det_valid
handoff-selftest: $(HANDOFF_DIR)/$(DESIGN)_SS.lib $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v
	@mkdir -p $(HANDOFF_WORK)/selftest $(LOGS)
	awk '/^ *pin\("det_valid"\) *\{/ { skip = 1; depth = 0 } \
	  skip { depth += gsub(/\{/, "{"); depth -= gsub(/\}/, "}"); if (depth == 0) skip = 0; next } { print }' \
	  $(HANDOFF_DIR)/$(DESIGN)_SS.lib > $(HANDOFF_WORK)/selftest/no_det_valid.lib
	@if cmp -s $(HANDOFF_DIR)/$(DESIGN)_SS.lib $(HANDOFF_WORK)/selftest/no_det_valid.lib; then echo "selftest: no pin was deleted"; exit 1; fi
	@if VIEW_CHECK=SS VIEW_LIB=$(HANDOFF_WORK)/selftest/no_det_valid.lib VIEW_WORK=$(HANDOFF_WORK)/selftest \
	  $(VIEW_READER) scripts/check_views.tcl > $(LOGS)/check_views_selftest.log 2>&1; then \
	  echo "selftest: the view check passed a Liberty view without det_valid"; exit 1; fi
	@grep '^FAIL' $(LOGS)/check_views_selftest.log
	@grep -q '^FAIL lib_pins: .*det_valid' $(LOGS)/check_views_selftest.log || { echo "selftest: the missing pin was not reported"; exit 1; }
	@echo "selftest: the view check failed on a Liberty view without det_valid, as it must"

# the abstract against the level's last release: outline, every signal pin, the M8 and M9 straps and the
# bump sites
ifeq ($(DESIGN),bia_slice_one_lane)
RELEASED_LEF ?= releases/3.0/$(DESIGN).lef
else
RELEASED_LEF ?= releases/1.2/$(DESIGN).lef
endif
BUMPS_FILE ?= signoff/$(DESIGN).bumps.toml
handoff: $(HANDOFF_WORK)/lef_release.txt
$(HANDOFF_WORK)/lef_release.txt: scripts/compare_lef.py $(RELEASED_LEF) $(BUMPS_FILE) $(HANDOFF_DIR)/$(DESIGN).lef
	@mkdir -p $(@D)
	@$(PYTHON_EXE) scripts/compare_lef.py $(HANDOFF_DIR)/$(DESIGN).lef $(RELEASED_LEF) $(BUMPS_FILE) > $@.new; status=$$?; \
	cat $@.new; if [ $$status = 0 ]; then mv $@.new $@; else exit 1; fi

# the comparison must fail on a copy with fs_valid moved by one track
.PHONY: handoff-lef-selftest
handoff-lef-selftest: $(HANDOFF_DIR)/$(DESIGN).lef
	@mkdir -p $(HANDOFF_WORK)/selftest
	awk '/^ *PIN fs_valid$$/ { pin = 1 } pin && /^ *RECT / && !moved { $$3 = sprintf("%.3f", $$3 + 0.144); $$5 = sprintf("%.3f", $$5 + 0.144); moved = 1 } \
	  /^ *END fs_valid$$/ { pin = 0 } { print }' $< > $(HANDOFF_WORK)/selftest/moved_pin.lef
	@if cmp -s $< $(HANDOFF_WORK)/selftest/moved_pin.lef; then echo "selftest: no pin was moved"; exit 1; fi
	@if $(PYTHON_EXE) scripts/compare_lef.py $(HANDOFF_WORK)/selftest/moved_pin.lef $(RELEASED_LEF) $(BUMPS_FILE) \
	  > $(HANDOFF_WORK)/selftest/lef_release.log 2>&1; then echo "selftest: the LEF comparison passed a moved pin"; exit 1; fi
	@grep '^FAIL' $(HANDOFF_WORK)/selftest/lef_release.log
	@grep -q '^FAIL signal pins with other layers or shapes: 1: fs_valid' $(HANDOFF_WORK)/selftest/lef_release.log \
	  || { echo "selftest: the moved pin was not reported"; exit 1; }
	@echo "selftest: the LEF comparison failed on fs_valid moved by one track, as it must"
