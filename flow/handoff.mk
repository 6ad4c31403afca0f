# hand-off views of the routed block for chip integration

HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_WORK := $(BUILD_DIR)/handoff_work
HANDOFF_CORNERS := SS TT FF
# the stage sums hold THREADS, so the views take a count of their own to leave the routed run as it stands
HANDOFF_THREADS ?= $(THREADS)
HANDOFF_RUN := $(PNR) -threads $(HANDOFF_THREADS) -exit
VIEW_READER := $(OPENROAD) -no_splash -threads $(HANDOFF_THREADS) -exit

HANDOFF_COPIES := $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .v .spef)
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib)
HANDOFF_VIEWS := $(HANDOFF_COPIES) $(HANDOFF_DIR)/func.sdc $(HANDOFF_DIR)/shift.sdc $(HANDOFF_DIR)/$(DESIGN).lef \
  $(HANDOFF_LIBS) $(HANDOFF_DIR)/skew_schedule.csv
VIEW_SDC := $(HANDOFF_WORK)/func_views.sdc
HANDOFF_SCRIPTS := flow/settings.tcl flow/handoff.tcl

.PHONY: handoff handoff-selftest spares-list

handoff: $(HANDOFF_VIEWS) $(HANDOFF_WORK)/check.txt

# layout, netlist and parasitics of the routed run
$(HANDOFF_DIR)/$(DESIGN).gds: $(FINAL_DIR)/$(DESIGN).gds
$(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN).spef: $(FINAL_DIR)/$(DESIGN).def
$(HANDOFF_COPIES):
	@mkdir -p $(@D)
	cp $(FINAL_DIR)/$(@F) $@

# constraints of both modes
$(HANDOFF_DIR)/func.sdc: $(SDC_FILE)
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/shift.sdc: $(SHIFT_SDC_FILE)
	@mkdir -p $(@D)
	cp $< $@

# the timing views come from constraints without the port driver, which would count into every arc
$(VIEW_SDC): $(SDC_FILE)
	@mkdir -p $(@D)
	sed -e '/^[[:space:]]*set_driving_cell/d' $< > $@
	@if grep -q set_driving_cell $@; then echo "$@ still sets a driving cell"; exit 1; fi

$(HANDOFF_DIR)/$(DESIGN).lef: $(HANDOFF_SCRIPTS) $(FINAL_DIR)/$(DESIGN).def
	$(call run_stage,handoff_lef,HANDOFF_VIEW=abstract $(HANDOFF_RUN),handoff.tcl)

# one session a corner, since with several loaded the fast view gets the slow delays
$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_SCRIPTS) $(FINAL_DIR)/$(DESIGN).def $(VIEW_SDC)
	$(call run_stage,handoff_$*,HANDOFF_VIEW=$* VIEW_SDC=$(VIEW_SDC) $(HANDOFF_RUN),handoff.tcl)

$(HANDOFF_DIR)/skew_schedule.csv: $(HANDOFF_SCRIPTS) flow/skew_schedule.tcl $(BUILD_DIR)/reports/eco_clocks.txt
	$(call run_stage,handoff_schedule,HANDOFF_VIEW=schedule $(HANDOFF_RUN),handoff.tcl)

# spare cells of the routed block, for metal-only ECOs
spares-list: $(HANDOFF_DIR)/spare_cells.csv
$(HANDOFF_DIR)/spare_cells.csv: flow/settings.tcl flow/spare_list.tcl $(FINAL_DIR)/$(DESIGN).def
	$(call run_stage,spare_list,$(HANDOFF_RUN),spare_list.tcl)

# every view read back by the open tools, the fast corner against the slow one
$(HANDOFF_WORK)/check.txt: scripts/check_views.tcl $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_WORK) $(LOGS)
	@rm -f $@ $@.new; status=0; for view in lef SS TT FF; do \
	  slower=; if [ $$view = FF ]; then slower=SS; fi; \
	  VIEW_CHECK=$$view VIEW_SLOWER=$$slower $(VIEW_READER) scripts/check_views.tcl > $(LOGS)/check_views_$$view.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|NOTE)' $(LOGS)/check_views_$$view.log >> $@.new || { echo "FAIL $$view: no result, see $(LOGS)/check_views_$$view.log" >> $@.new; status=1; }; \
	done; cat $@.new; if [ $$status = 0 ]; then mv $@.new $@; else echo "view checks failed, see $(LOGS)/check_views_*.log"; exit 1; fi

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
