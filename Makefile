DESIGN ?= bia_slice

# paths and choices that a make run of one level exports to its stages must not reach a make run of the other
# level that it starts (make ci, make signoff-levels)
LEVEL_VARIABLES := BUILD_DIR NETLIST OUTLINE_FILE PINS_FILE SCHEDULE_FILE CORE_PERIOD \
  TRIM_SLEW_CHECK TREE_MEAN_REREAD TREE_RAISE_PASSES ECO_HOLD_FLOOR VT_SWAP TREE_ROOT_SIZED
ifneq ($(origin FLOW_LEVEL),undefined)
ifneq ($(FLOW_LEVEL),$(DESIGN))
$(foreach name,$(LEVEL_VARIABLES),$(if $(filter environment,$(origin $(name))),$(eval undefine $(name))))
endif
endif
FLOW_LEVEL := $(DESIGN)
export FLOW_LEVEL

# designs
ifeq ($(DESIGN),bia_slice)
DESIGN_JSON := design.json
BENCH_TOP := bia_slice_tb
OUTLINE_FILE ?= flow/outline.tcl
PINS_FILE ?= flow/pins.tcl
SCHEDULE_FILE ?= flow/skew_schedule.tcl
else ifeq ($(DESIGN),bia_slice_one_lane)
DESIGN_JSON := design_one_lane.json
BENCH_TOP := bia_one_lane_tb
OUTLINE_FILE ?= flow/outline_one_lane.tcl
PINS_FILE ?= flow/pins_one_lane.tcl
SCHEDULE_FILE ?= flow/skew_schedule_one_lane.tcl
# a new layout takes the tree stage's slew check of trims and its reread of the mean
TRIM_SLEW_CHECK ?= 1
TREE_MEAN_REREAD ?= 1
# and the threshold swap of data cells after the eco
VT_SWAP ?= 1
# each tree's root sized by its load, so that a gate of 32 registers does not drive a BUFx16f
# (runs/clock_power_one_lane.rst, runs/power_recovery.rst)
TREE_ROOT_SIZED ?= 1
else
$(error unknown design $(DESIGN), not bia_slice or bia_slice_one_lane)
endif
# clk_core's period in ps, which the constraints read
ifndef CORE_PERIOD
CORE_PERIOD := $(shell python3 -c 'import json; print(round(1000 * json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"]))')
endif

BUILD_DIR ?= build/$(DESIGN)
NETLIST ?= $(BUILD_DIR)/synth/$(DESIGN).v
SDC_FILE ?= constraints/func.sdc
SHIFT_SDC_FILE ?= constraints/shift.sdc
# the supply grid's named set of strap sizes in flow/pdn_grid.tcl
GRID_SET ?= grade
# the set and any strap size given in the environment (GRID_M7_PITCH and the like) enter every stage's sum
STRAP_SIZES = $(foreach name,$(sort $(filter GRID_%,$(.VARIABLES))),$(name)=$($(name)))
# choices of the tree and eco stages (flow/settings.tcl), left unset for bia_slice; any that is set enters every
# stage's sum, as do the threshold swap after the eco and the sizing of the trees' roots
FLOW_CHOICE_NAMES := TRIM_SLEW_CHECK TREE_MEAN_REREAD TREE_RAISE_PASSES ECO_HOLD_FLOOR
FLOW_CHOICES = $(foreach name,$(FLOW_CHOICE_NAMES),$(if $($(name)),$(name)=$($(name))))$(if $(VT_SWAP), VT_SWAP=$(VT_SWAP))$(if \
  $(TREE_ROOT_SIZED), TREE_ROOT_SIZED=$(TREE_ROOT_SIZED))
export $(FLOW_CHOICE_NAMES) VT_SWAP TREE_ROOT_SIZED
THREADS ?= 8
OPENROAD ?= openroad
PYTHON_EXE ?= python3

-include tools/tools.mk
include tools/pnr.mk

.DEFAULT_GOAL := place

export DESIGN CORE_PERIOD BUILD_DIR NETLIST SDC_FILE SHIFT_SDC_FILE OUTLINE_FILE PINS_FILE SCHEDULE_FILE GRID_SET

STAMPS := $(BUILD_DIR)/stamps
FINAL_DIR := $(BUILD_DIR)/final
# the last stage on the routed database, whose views are the final ones
ROUTED_STAGE := $(if $(filter 1,$(VT_SWAP)),vt_swap,eco)
LOGS := $(BUILD_DIR)/logs
PNR_RUN := $(PNR) -threads $(THREADS) -exit

.PHONY: floorplan scan pdn stitch place spares picture cts-trial cts route clock-eco vt-swap final gds clocks clocks-selftest check-floorplan check-floorplan-selftest FORCE

floorplan: $(BUILD_DIR)/floorplan.odb
scan: $(BUILD_DIR)/scan.odb
pdn: $(BUILD_DIR)/pdn.odb
stitch: $(BUILD_DIR)/stitch.odb
place: $(BUILD_DIR)/place.odb $(BUILD_DIR)/reports/place.png
spares: $(BUILD_DIR)/spares.odb
picture: $(BUILD_DIR)/reports/place.png
cts-trial: $(BUILD_DIR)/cts_trial.odb $(BUILD_DIR)/reports/cts_trial_clocks.txt
cts: $(BUILD_DIR)/cts.odb
route: $(BUILD_DIR)/route.odb
clock-eco: $(BUILD_DIR)/eco.odb
vt-swap: $(BUILD_DIR)/vt_swap.odb
final: $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).gds $(BUILD_DIR)/reports/final.png
gds: $(FINAL_DIR)/$(DESIGN).gds

# the report is printed again where it was already up to date, so that the check always gives its verdict
clocks: $(BUILD_DIR)/reports/$(ROUTED_STAGE)_clocks.txt
	@cat $<

# stage inputs
FLOORPLAN_INPUTS := flow/settings.tcl flow/floorplan.tcl $(NETLIST) $(wildcard $(OUTLINE_FILE)) $(wildcard $(PINS_FILE))
SCAN_INPUTS := flow/settings.tcl flow/scan_swap.tcl $(BUILD_DIR)/floorplan.odb
PDN_INPUTS := flow/settings.tcl flow/pdn.tcl flow/pdn_grid.tcl $(BUILD_DIR)/scan.odb
STITCH_INPUTS := flow/settings.tcl flow/scan_domains.tcl flow/scan_stitch.tcl $(BUILD_DIR)/pdn.odb
PLACE_INPUTS := flow/settings.tcl flow/place.tcl $(SDC_FILE) $(BUILD_DIR)/stitch.odb
SPARES_INPUTS := flow/settings.tcl flow/stage_report.tcl flow/spares.tcl $(BUILD_DIR)/place.odb
PICTURE_INPUTS := flow/settings.tcl flow/picture.tcl $(BUILD_DIR)/place.def
CONSTRAINTS := $(SDC_FILE) $(SHIFT_SDC_FILE)
TREE_SCRIPTS := flow/settings.tcl flow/stage_report.tcl flow/hold_margins.tcl flow/clock_tree.tcl
CTS_TRIAL_INPUTS := $(TREE_SCRIPTS) $(SCHEDULE_FILE) flow/clock_slew.tcl flow/read_group.tcl flow/cts_trial.tcl $(CONSTRAINTS) \
  $(BUILD_DIR)/spares.odb
CTS_INPUTS := $(TREE_SCRIPTS) $(SCHEDULE_FILE) flow/clock_slew.tcl flow/read_group.tcl flow/scan_domains.tcl flow/scan_restitch.tcl \
  flow/cts.tcl $(CONSTRAINTS) $(BUILD_DIR)/spares.odb $(BUILD_DIR)/scan_chains.txt
ROUTE_INPUTS := flow/settings.tcl flow/stage_report.tcl flow/hold_margins.tcl flow/route.tcl $(CONSTRAINTS) $(BUILD_DIR)/cts.odb
ECO_INPUTS := flow/settings.tcl $(SCHEDULE_FILE) flow/stage_report.tcl flow/hold_margins.tcl flow/clock_slew.tcl flow/eco.tcl \
  $(CONSTRAINTS) $(BUILD_DIR)/route.odb $(BUILD_DIR)/route.spef $(BUILD_DIR)/route_hold_buffers.txt
ECO_OUTPUTS := $(addprefix $(BUILD_DIR)/,eco.odb eco.def eco.v eco.spef eco_hold_buffers.txt)
VT_SWAP_INPUTS := flow/settings.tcl flow/stage_report.tcl flow/hold_margins.tcl flow/vt_swap.tcl $(CONSTRAINTS) \
  $(BUILD_DIR)/eco.odb $(BUILD_DIR)/eco.spef $(BUILD_DIR)/eco_hold_buffers.txt
VT_SWAP_OUTPUTS := $(addprefix $(BUILD_DIR)/,vt_swap.odb vt_swap.def vt_swap.v vt_swap.spef vt_swap_hold_buffers.txt)
CLOCK_INPUTS := flow/settings.tcl $(SCHEDULE_FILE) flow/clock_report.tcl $(CONSTRAINTS)
PICTURES_INPUTS := flow/pictures.py $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).gds
GDS_INPUTS := flow/gds.py $(FINAL_DIR)/$(DESIGN).def

# a stage reruns when the sum of its inputs' contents changes, not their dates.
# The sum file is rewritten only when it differs, so its date moves with the content.
define content_sum
	@mkdir -p $(STAMPS)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(PNR) $(THREADS) $(BUILD_DIR) $(NETLIST) $(SDC_FILE) $(CORE_PERIOD) $(CTS_OPTIONS) $(STRAP_SIZES) $(FLOW_CHOICES)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of $(basename $(@F)) changed"; fi
endef

# a via array that the grid generator leaves out (PDN-0110) leaves a strap with no connection below,
# so a grid stage fails on one and removes its output
define check_grid_log
	@count=$$(grep -c 'PDN-0110' $(1)); \
	if [ "$$count" != 0 ]; then \
	  grep -m 3 'PDN-0110' $(1); echo "$$count via arrays left out of grid set $(2)"; rm -f $@; exit 1; \
	fi
endef

# run a stage script, keep its log and time, and remove the files given after the script if it fails
define run_stage
	@mkdir -p $(LOGS)
	@echo "stage $(1)"
	@start=$$(date +%s); \
	if $(2) flow/$(3) > $(LOGS)/$(1).log 2>&1; then \
	  echo "stage $(1) took $$(( $$(date +%s) - start )) s" | tee $(LOGS)/$(1).time; \
	else \
	  tail -n 20 $(LOGS)/$(1).log; $(if $(4),rm -f $(4);) echo "stage $(1) failed, see $(LOGS)/$(1).log"; exit 1; \
	fi
endef

$(STAMPS)/floorplan.sum: $(FLOORPLAN_INPUTS) FORCE
	$(content_sum)
$(STAMPS)/scan.sum: $(SCAN_INPUTS) FORCE
	$(content_sum)
$(STAMPS)/pdn.sum: $(PDN_INPUTS) FORCE
	$(content_sum)
$(STAMPS)/stitch.sum: $(STITCH_INPUTS) FORCE
	$(content_sum)
$(STAMPS)/place.sum: $(PLACE_INPUTS) FORCE
	$(content_sum)
$(STAMPS)/spares.sum: $(SPARES_INPUTS) FORCE
	$(content_sum)
$(STAMPS)/picture.sum: $(PICTURE_INPUTS) FORCE
	$(content_sum)
$(STAMPS)/cts_trial.sum: $(CTS_TRIAL_INPUTS) FORCE
	$(content_sum)
$(STAMPS)/cts.sum: $(CTS_INPUTS) FORCE
	$(content_sum)
$(STAMPS)/route.sum: $(ROUTE_INPUTS) FORCE
	$(content_sum)
$(STAMPS)/eco.sum: $(ECO_INPUTS) FORCE
	$(content_sum)
$(STAMPS)/vt_swap.sum: $(VT_SWAP_INPUTS) FORCE
	$(content_sum)
$(STAMPS)/pictures.sum: $(PICTURES_INPUTS) FORCE
	$(content_sum)
$(STAMPS)/gds.sum: $(GDS_INPUTS) FORCE
	$(content_sum)
$(STAMPS)/%_clocks.sum: $(CLOCK_INPUTS) $(BUILD_DIR)/%.odb FORCE
	$(content_sum)

$(BUILD_DIR)/floorplan.odb: $(STAMPS)/floorplan.sum
	$(call run_stage,floorplan,$(PNR_RUN),floorplan.tcl)
$(BUILD_DIR)/scan.odb: $(STAMPS)/scan.sum
	$(call run_stage,scan,$(PNR_RUN),scan_swap.tcl)
$(BUILD_DIR)/pdn.odb: $(STAMPS)/pdn.sum
	$(call run_stage,pdn,$(PNR_RUN),pdn.tcl,$(BUILD_DIR)/pdn.odb $(BUILD_DIR)/pdn.def)
	$(call check_grid_log,$(LOGS)/pdn.log,$(GRID_SET))
$(BUILD_DIR)/stitch.odb: $(STAMPS)/stitch.sum
	$(call run_stage,stitch,$(PNR_RUN),scan_stitch.tcl)
$(BUILD_DIR)/place.odb: $(STAMPS)/place.sum
	$(call run_stage,place,$(PNR_RUN),place.tcl)
$(BUILD_DIR)/spares.odb: $(STAMPS)/spares.sum
	$(call run_stage,spares,$(PNR_RUN),spares.tcl)
	@cat $(BUILD_DIR)/reports/spares.txt

$(BUILD_DIR)/cts_trial.odb: $(STAMPS)/cts_trial.sum
	$(call run_stage,cts_trial,$(PNR_RUN),cts_trial.tcl)
$(BUILD_DIR)/cts.odb: $(STAMPS)/cts.sum
	$(call run_stage,cts,$(PNR_RUN),cts.tcl)
	@cat $(BUILD_DIR)/reports/cts.txt
$(BUILD_DIR)/route.odb: $(STAMPS)/route.sum
	$(call run_stage,route,$(PNR_RUN),route.tcl)
	@cat $(BUILD_DIR)/reports/route.txt
$(BUILD_DIR)/eco.odb: $(STAMPS)/eco.sum
	$(call run_stage,eco,$(PNR_RUN),eco.tcl,$(ECO_OUTPUTS))
	@cat $(BUILD_DIR)/reports/eco.txt
$(BUILD_DIR)/vt_swap.odb: $(STAMPS)/vt_swap.sum
	$(call run_stage,vt_swap,$(PNR_RUN),vt_swap.tcl,$(VT_SWAP_OUTPUTS))
	@cat $(BUILD_DIR)/reports/vt_swap.txt

$(BUILD_DIR)/floorplan.def $(BUILD_DIR)/scan.def $(BUILD_DIR)/pdn.def $(BUILD_DIR)/stitch.def $(BUILD_DIR)/place.def \
  $(BUILD_DIR)/spares.def $(BUILD_DIR)/cts_trial.def $(BUILD_DIR)/cts.def $(BUILD_DIR)/route.def: $(BUILD_DIR)/%.def: $(BUILD_DIR)/%.odb ;
$(BUILD_DIR)/scan_chains.txt: $(BUILD_DIR)/stitch.odb ;
$(BUILD_DIR)/cts_hold_buffers.txt $(BUILD_DIR)/cts_scan_chains.txt: $(BUILD_DIR)/cts.odb ;
$(BUILD_DIR)/route.v $(BUILD_DIR)/route.spef $(BUILD_DIR)/route_hold_buffers.txt: $(BUILD_DIR)/route.odb ;
$(BUILD_DIR)/eco.def $(BUILD_DIR)/eco.v $(BUILD_DIR)/eco.spef $(BUILD_DIR)/eco_hold_buffers.txt: $(BUILD_DIR)/eco.odb ;
$(BUILD_DIR)/vt_swap.def $(BUILD_DIR)/vt_swap.v $(BUILD_DIR)/vt_swap.spef $(BUILD_DIR)/vt_swap_hold_buffers.txt: $(BUILD_DIR)/vt_swap.odb ;

# clocks: one session for each mode and corner, since a pin's arrival is the worst over every scene loaded
CLOCK_VIEWS := func:SS func:TT func:FF shift:SS shift:TT shift:FF
# the stage sums hold THREADS, so the clock report takes a count of its own
CLOCK_THREADS ?= $(THREADS)
CLOCK_RUN := $(PNR) -threads $(CLOCK_THREADS) -exit
.PRECIOUS: $(STAMPS)/%_clocks.sum
CLOCK_CHECK := 1
# the trial tree's wires are estimates, so its report informs the schedule and holds nothing to it
$(BUILD_DIR)/reports/cts_trial_clocks.txt: CLOCK_CHECK := 0
$(BUILD_DIR)/reports/%_clocks.txt: $(STAMPS)/%_clocks.sum
	@mkdir -p $(LOGS)
	@rm -f $@.new; status=0; for view in $(CLOCK_VIEWS); do \
	  mode=$${view%:*}; corner=$${view#*:}; tag=$*_clock_$${mode}_$$(echo $$corner | tr A-Z a-z); \
	  CLOCK_STAGE=$* CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_CHECK=$(CLOCK_CHECK) $(CLOCK_RUN) flow/clock_report.tcl > $(LOGS)/$$tag.log 2>&1 || status=1; \
	  { echo "$$mode $$corner"; grep -E '^(PASS|FAIL)' $(BUILD_DIR)/reports/$$tag.txt || echo "FAIL no report, see $(LOGS)/$$tag.log"; } >> $@.new; \
	done; cat $@.new; mv $@.new $@; exit $$status

# the clock check must fail in both modes when the schedule's tolerance is tightened to nothing
clocks-selftest: $(BUILD_DIR)/cts.odb
	@for mode in func shift; do \
	  if SCHEDULE_TOLERANCE=0.1 CLOCK_STAGE=cts CLOCK_MODE=$$mode CLOCK_CORNER=SS $(CLOCK_RUN) flow/clock_report.tcl \
	    > $(LOGS)/clocks_selftest_$$mode.log 2>&1; then echo "selftest: the clock check passed a tolerance of 0.1 ps in $$mode"; exit 1; fi; \
	  grep "^FAIL bank_" $(LOGS)/clocks_selftest_$$mode.log || { echo "selftest: no schedule failure in $$mode"; exit 1; }; \
	done
	@echo "selftest: the clock check failed on a tightened schedule in both modes, as it must"

# final views: the database after the clock ECO, or after the threshold swap, as the hand-off DEF, netlist and
# parasitics
$(FINAL_DIR)/$(DESIGN).def: $(BUILD_DIR)/$(ROUTED_STAGE).odb
	@mkdir -p $(FINAL_DIR)
	cp $(BUILD_DIR)/$(ROUTED_STAGE).def $@
	cp $(BUILD_DIR)/$(ROUTED_STAGE).odb $(FINAL_DIR)/$(DESIGN).odb
	cp $(BUILD_DIR)/$(ROUTED_STAGE).v $(FINAL_DIR)/$(DESIGN).v
	cp $(BUILD_DIR)/$(ROUTED_STAGE).spef $(FINAL_DIR)/$(DESIGN).spef

$(FINAL_DIR)/$(DESIGN).gds: $(STAMPS)/gds.sum
	$(call run_stage,gds,$(PYTHON_EXE),gds.py)

# layout and routing use, drawn by the layout viewer's library
$(BUILD_DIR)/reports/final.png: $(STAMPS)/pictures.sum
	$(call run_stage,pictures,$(PYTHON_EXE),pictures.py)

# the picture needs a window-free renderer: QT offscreen
$(BUILD_DIR)/reports/place.png: $(STAMPS)/picture.sum
	$(call run_stage,picture,QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit,picture.tcl)

check-floorplan: $(BUILD_DIR)/spares.odb
	$(PNR) -exit scripts/check_floorplan.tcl

# the check must fail on a layout with one bank rotated, and on one with a pin moved, which leaves the released
# pins or, where the design has none yet, its side
SELFTEST_DIR := $(BUILD_DIR)/selftest
MOVED_PIN_FAILURE := $(if $(PINS_FILE),released_pins: .*moved: fs_valid,pin_side: .*misplaced: .*fs_valid)
check-floorplan-selftest: $(BUILD_DIR)/spares.def
	@mkdir -p $(SELFTEST_DIR)
	sed -e '/^ *- \([A-Za-z0-9_]*\.\)\{0,1\}g_bank\\\[1\\\]\.u_bank\.u_ram\.u_macro / s/ ) N / ) S /' $< > $(SELFTEST_DIR)/rotated.def
	@if cmp -s $< $(SELFTEST_DIR)/rotated.def; then echo "selftest: no macro was rotated"; exit 1; fi
	@if CHECK_INPUT=$(SELFTEST_DIR)/rotated.def $(PNR) -exit scripts/check_floorplan.tcl > $(SELFTEST_DIR)/check.log 2>&1; then \
	  echo "selftest: the check passed a rotated bank"; exit 1; \
	fi
	@grep '^FAIL' $(SELFTEST_DIR)/check.log
	@grep -q '^FAIL macro_orientation: \([A-Za-z0-9_]*\.\)\{0,1\}g_bank\\\[1\\\]' $(SELFTEST_DIR)/check.log || { echo "selftest: the rotation was not reported"; exit 1; }
	@echo "selftest: the check failed on the rotated bank, as it must"
	sed -e '/^    - fs_valid + NET fs_valid /,/PLACED/ s/+ PLACED ( \([0-9]*\) \([0-9]*\) )/+ PLACED ( \1 1\2 )/' $< > $(SELFTEST_DIR)/moved_pin.def
	@if cmp -s $< $(SELFTEST_DIR)/moved_pin.def; then echo "selftest: no pin was moved"; exit 1; fi
	@if CHECK_INPUT=$(SELFTEST_DIR)/moved_pin.def $(PNR) -exit scripts/check_floorplan.tcl > $(SELFTEST_DIR)/check_pin.log 2>&1; then \
	  echo "selftest: the check passed a moved pin"; exit 1; \
	fi
	@grep '^FAIL' $(SELFTEST_DIR)/check_pin.log
	@grep -q '^FAIL $(MOVED_PIN_FAILURE)' $(SELFTEST_DIR)/check_pin.log || { echo "selftest: the moved pin was not reported"; exit 1; }
	@echo "selftest: the check failed on the moved pin, as it must"

include flow/checks.mk
include flow/handoff.mk
include flow/scan.mk

include flow/signoff.mk
include flow/ir.mk
include flow/census.mk
include flow/shift_power.mk

include model/model.mk
include formal/formal.mk
include flow/grade.mk
include tests/tests.mk
