DESIGN := bia_slice
BUILD_DIR ?= build/$(DESIGN)
NETLIST ?= $(BUILD_DIR)/synth/$(DESIGN).v
SDC_FILE ?= constraints/func.sdc
OUTLINE_FILE ?= flow/outline.tcl
THREADS ?= 4
OPENROAD ?= openroad

-include tools/tools.mk
include tools/pnr.mk

.DEFAULT_GOAL := place

export BUILD_DIR NETLIST SDC_FILE OUTLINE_FILE

STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs
PNR_RUN := $(PNR) -threads $(THREADS) -exit

.PHONY: floorplan scan pdn stitch place picture check-floorplan check-floorplan-selftest FORCE

floorplan: $(BUILD_DIR)/floorplan.odb
scan: $(BUILD_DIR)/scan.odb
pdn: $(BUILD_DIR)/pdn.odb
stitch: $(BUILD_DIR)/stitch.odb
place: $(BUILD_DIR)/place.odb $(BUILD_DIR)/reports/place.png
picture: $(BUILD_DIR)/reports/place.png

# stage inputs
FLOORPLAN_INPUTS := flow/settings.tcl flow/floorplan.tcl $(NETLIST) $(wildcard $(OUTLINE_FILE))
SCAN_INPUTS := flow/settings.tcl flow/scan_swap.tcl $(BUILD_DIR)/floorplan.odb
PDN_INPUTS := flow/settings.tcl flow/pdn.tcl $(BUILD_DIR)/scan.odb
STITCH_INPUTS := flow/settings.tcl flow/scan_domains.tcl flow/scan_stitch.tcl $(BUILD_DIR)/pdn.odb
PLACE_INPUTS := flow/settings.tcl flow/place.tcl $(SDC_FILE) $(BUILD_DIR)/stitch.odb
PICTURE_INPUTS := flow/settings.tcl flow/picture.tcl $(BUILD_DIR)/place.def

# a stage reruns when the sum of its inputs' contents changes, not their dates.
# The sum file is rewritten only when it differs, so its date moves with the content.
define content_sum
	@mkdir -p $(STAMPS)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(PNR) $(THREADS) $(BUILD_DIR) $(NETLIST) $(SDC_FILE)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of $(basename $(@F)) changed"; fi
endef

# run a stage script, keep its log and time
define run_stage
	@mkdir -p $(LOGS)
	@echo "stage $(1)"
	@start=$$(date +%s); \
	if $(2) flow/$(3) > $(LOGS)/$(1).log 2>&1; then \
	  echo "stage $(1) took $$(( $$(date +%s) - start )) s" | tee $(LOGS)/$(1).time; \
	else \
	  tail -n 20 $(LOGS)/$(1).log; echo "stage $(1) failed, see $(LOGS)/$(1).log"; exit 1; \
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
$(STAMPS)/picture.sum: $(PICTURE_INPUTS) FORCE
	$(content_sum)

$(BUILD_DIR)/floorplan.odb: $(STAMPS)/floorplan.sum
	$(call run_stage,floorplan,$(PNR_RUN),floorplan.tcl)
$(BUILD_DIR)/scan.odb: $(STAMPS)/scan.sum
	$(call run_stage,scan,$(PNR_RUN),scan_swap.tcl)
$(BUILD_DIR)/pdn.odb: $(STAMPS)/pdn.sum
	$(call run_stage,pdn,$(PNR_RUN),pdn.tcl)
$(BUILD_DIR)/stitch.odb: $(STAMPS)/stitch.sum
	$(call run_stage,stitch,$(PNR_RUN),scan_stitch.tcl)
$(BUILD_DIR)/place.odb: $(STAMPS)/place.sum
	$(call run_stage,place,$(PNR_RUN),place.tcl)

$(BUILD_DIR)/floorplan.def $(BUILD_DIR)/scan.def $(BUILD_DIR)/pdn.def $(BUILD_DIR)/stitch.def $(BUILD_DIR)/place.def: \
  $(BUILD_DIR)/%.def: $(BUILD_DIR)/%.odb ;

# the picture needs a window-free renderer: QT offscreen
$(BUILD_DIR)/reports/place.png: $(STAMPS)/picture.sum
	$(call run_stage,picture,QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit,picture.tcl)

check-floorplan: $(BUILD_DIR)/place.odb
	$(PNR) -exit scripts/check_floorplan.tcl

# the check must fail on a layout with one bank rotated
SELFTEST_DIR := $(BUILD_DIR)/selftest
check-floorplan-selftest: $(BUILD_DIR)/place.def
	@mkdir -p $(SELFTEST_DIR)
	sed -e '/^ *- g_bank\\\[1\\\]\.u_bank\.u_ram\.u_macro / s/ ) N / ) S /' $< > $(SELFTEST_DIR)/rotated.def
	@if cmp -s $< $(SELFTEST_DIR)/rotated.def; then echo "selftest: no macro was rotated"; exit 1; fi
	@if CHECK_INPUT=$(SELFTEST_DIR)/rotated.def $(PNR) -exit scripts/check_floorplan.tcl > $(SELFTEST_DIR)/check.log 2>&1; then \
	  echo "selftest: the check passed a rotated bank"; exit 1; \
	fi
	@grep '^FAIL' $(SELFTEST_DIR)/check.log
	@grep -q '^FAIL macro_orientation: g_bank\\\[1\\\]' $(SELFTEST_DIR)/check.log || { echo "selftest: the rotation was not reported"; exit 1; }
	@echo "selftest: the check failed on the rotated bank, as it must"
