# checks of the placed design with its spare cells, and the continuous-integration run

.PHONY: check-place check-place-selftest place-netlist ci

place-netlist: $(BUILD_DIR)/place.odb

# constraints that match nothing, unconstrained endpoints, bounds longer than the core period, illegal macros and
# open supplies
check-place: $(BUILD_DIR)/spares.odb
	@mkdir -p $(LOGS)
	@status=0; for mode in func shift; do \
	  CHECK_MODE=$$mode $(PNR_RUN) flow/check_place.tcl > $(LOGS)/check_place_$$mode.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|NOTE)' $(LOGS)/check_place_$$mode.log || { echo "FAIL check_place $$mode gave no result"; status=1; }; \
	done; exit $$status

# one bad constraint set: the check must fail and print exactly the given line
define place_selftest_case
	@if CHECK_MODE=$(1) $(2) $(PNR_RUN) flow/check_place.tcl > $(LOGS)/check_place_selftest_$(3).log 2>&1; then \
	  echo "FAIL check-place passed $(3)"; exit 1; fi
	@grep -qxF '$(4)' $(LOGS)/check_place_selftest_$(3).log || { echo "FAIL check-place gave no line '$(4)' on $(3)"; exit 1; }
	@echo "$(4)"
endef

# the check must fail on a func constraint set without clk_ring and with an unmatched port. The sets after it
# pin the core period to 833 ps so that their failure lines stay fixed: a crossing into clk_core bounded by an
# expression of 1000 ps, a shift reset bound of 1000 ps, a func set without clk_core and a constraint that
# the check does not know.
PLACE_SELFTEST := $(BUILD_DIR)/selftest
check-place-selftest: $(BUILD_DIR)/spares.odb
	@mkdir -p $(PLACE_SELFTEST) $(LOGS)
	@sed -e '/^create_clock -name clk_ring/d' -e '/clk_ring 600/d' -e 's/at_mean_arrival clk_ring/at_mean_arrival clk_core/' \
	  -e 's/{clk_det clk_ring}/clk_det/' -e 's/{clk_core clk_ring}/clk_core/' -e 's/-to \[get_clocks clk_ring\]/-to [get_clocks clk_det]/' \
	  $(SDC_FILE) > $(PLACE_SELFTEST)/func_no_ring.sdc
	@echo 'set_false_path -from [get_ports no_such_port]' >> $(PLACE_SELFTEST)/func_no_ring.sdc
	@if CHECK_MODE=func SDC_FILE=$(PLACE_SELFTEST)/func_no_ring.sdc $(PNR_RUN) flow/check_place.tcl > $(LOGS)/check_place_selftest.log 2>&1; then \
	  echo "FAIL check-place passed a constraint set without clk_ring"; exit 1; fi
	@grep -q 'FAIL func: [1-9][0-9]* unconstrained' $(LOGS)/check_place_selftest.log && grep -q 'FAIL func: [1-9][0-9]* constraints match nothing' $(LOGS)/check_place_selftest.log \
	  && echo "PASS check-place fails on the constraint set without clk_ring"
	@sed -e 's/^set core_period .*/set core_period 833/' $(SDC_FILE) > $(PLACE_SELFTEST)/func_833.sdc
	@sed -e 's/^set core_period .*/set core_period 833/' -e 's/^set_max_delay \$$core_period -ignore_clock_latency -from \[get_ports/set_max_delay 1000 -ignore_clock_latency -from [get_ports/' \
	  $(SHIFT_SDC_FILE) > $(PLACE_SELFTEST)/shift_long_reset.sdc
	@sed -e 's/^set_max_delay \$$core_period \(.* -to \[get_clocks clk_core\]\)$$/set_max_delay [expr {$$core_period + 167}] \1/' \
	  $(PLACE_SELFTEST)/func_833.sdc > $(PLACE_SELFTEST)/func_long_crossing.sdc
	@sed -e '/^create_clock -name clk_core/d' $(PLACE_SELFTEST)/func_833.sdc > $(PLACE_SELFTEST)/func_no_core.sdc
	@{ cat $(PLACE_SELFTEST)/func_833.sdc; echo 'set_max_time_borrow 100 [get_clocks clk_core]'; } > $(PLACE_SELFTEST)/func_unknown.sdc
	@grep -qx 'set core_period 833' $(PLACE_SELFTEST)/func_833.sdc && grep -qx 'set core_period 833' $(PLACE_SELFTEST)/shift_long_reset.sdc \
	  || { echo "FAIL no core_period line to pin in $(SDC_FILE) or $(SHIFT_SDC_FILE)"; exit 1; }
	@grep -q '^set_max_delay 1000 ' $(PLACE_SELFTEST)/shift_long_reset.sdc && grep -q '^set_max_delay \[expr ' $(PLACE_SELFTEST)/func_long_crossing.sdc \
	  && ! grep -q '^create_clock -name clk_core' $(PLACE_SELFTEST)/func_no_core.sdc || { echo "FAIL a bad constraint set is left unchanged"; exit 1; }
	$(call place_selftest_case,func,SDC_FILE=$(PLACE_SELFTEST)/func_long_crossing.sdc,long_crossing,FAIL func: set_max_delay of 1000 ps from clk_det clk_ring to clk_core exceeds the clk_core period of func (833 ps))
	$(call place_selftest_case,shift,SDC_FILE=$(PLACE_SELFTEST)/func_833.sdc SHIFT_SDC_FILE=$(PLACE_SELFTEST)/shift_long_reset.sdc,long_reset,FAIL shift: set_max_delay of 1000 ps from rst_core_n rst_det_n rst_ring_n exceeds the clk_core period of func (833 ps))
	$(call place_selftest_case,func,SDC_FILE=$(PLACE_SELFTEST)/func_no_core.sdc,no_core,FAIL func: no clock clk_core in $(PLACE_SELFTEST)/func_no_core.sdc)
	$(call place_selftest_case,func,SDC_FILE=$(PLACE_SELFTEST)/func_unknown.sdc,unknown,FAIL func: 1 constraints written by the timer not understood)
	@echo "PASS check-place fails on every bad constraint set"

# global routes of the placed design with its spare cells: use and overflow by layer
.PHONY: congestion
congestion: $(BUILD_DIR)/spares.odb
	@mkdir -p $(LOGS) $(BUILD_DIR)/reports
	@$(PNR_RUN) scripts/place_congestion.tcl > $(LOGS)/place_congestion.log 2>&1 || { tail -n 20 $(LOGS)/place_congestion.log; exit 1; }
	@grep -A 12 'Final congestion report' $(LOGS)/place_congestion.log > $(BUILD_DIR)/reports/place_congestion.txt \
	  || { echo "no congestion table in $(LOGS)/place_congestion.log"; exit 1; }
	@cat $(BUILD_DIR)/reports/place_congestion.txt

ci:
	bash flow/ci.sh

# the README's layout picture, from the routed DEF
PICTURE_NAME := $(if $(filter bia_slice,$(DESIGN)),layout,layout_one_lane)

layout-picture: $(BUILD_DIR)/eco.def
	PICTURE_STAGE=eco PICTURE_RESOLUTION=0.32 QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl
	cp $(BUILD_DIR)/reports/eco.png doc/images/$(PICTURE_NAME).png
	cp $(BUILD_DIR)/reports/congestion.png doc/images/$(subst layout,routing_use,$(PICTURE_NAME)).png

# clock trims of the final layout: one that is not SLVT must keep the slew limit of every pin it drives at SS.
# The tree stage's log, the eco stage's report and the final DEF must name the same trims, and a layout with
# none in all three is not applicable rather than passed.
TRIM_LOG ?= $(LOGS)/cts.log
TRIM_ECO_REPORT ?= $(BUILD_DIR)/reports/eco.txt
TRIM_DEF ?= $(FINAL_DIR)/$(DESIGN).def
define trim_check
$(PYTHON_EXE) scripts/trim_sources.py --tree-log $(1) --eco-report $(2) --def $(3); status=$$?; \
if [ $$status = 2 ]; then exit 0; elif [ $$status != 0 ]; then exit 1; fi; \
$(4) $(PNR_RUN) scripts/check_trims.tcl; status=$$?; exit $$status
endef

# the final DEF against that of the level's current release, whose checksum releases/ keeps
RELEASE ?= $(if $(filter bia_slice_one_lane,$(DESIGN)),3.3,2.1)
RELEASE_DEF_SUM ?= releases/$(RELEASE)/$(DESIGN).def.sha256

.PHONY: release-def release-def-selftest release-def-record
release-def: $(FINAL_DIR)/$(DESIGN).def
	@test -f $(RELEASE_DEF_SUM) || { echo "FAIL release-def: no $(RELEASE_DEF_SUM)"; exit 1; }
	@want=$$(grep -v '^#' $(RELEASE_DEF_SUM) | cut -d ' ' -f 1); have=$$(sha256sum $< | cut -d ' ' -f 1); \
	if [ -n "$$want" ] && [ "$$want" = "$$have" ]; then echo "PASS release-def: the final DEF is release $(RELEASE)'s, $$have"; \
	else echo "FAIL release-def: the final DEF is $$have, release $(RELEASE)'s is $${want:-missing}"; exit 1; fi

# the check must fail on a checksum with one digit changed
release-def-selftest: $(FINAL_DIR)/$(DESIGN).def
	@mkdir -p $(BUILD_DIR)/selftest
	@sed -e '/^#/!s/^./x/' $(RELEASE_DEF_SUM) > $(BUILD_DIR)/selftest/release_def.sha256
	@if $(MAKE) --no-print-directory release-def RELEASE_DEF_SUM=$(BUILD_DIR)/selftest/release_def.sha256; then \
	  echo "FAIL release-def-selftest: the check passed a changed checksum"; exit 1; fi
	@echo "PASS release-def-selftest: the check fails on a changed checksum"

# written once, from the release's build
release-def-record: $(FINAL_DIR)/$(DESIGN).def
	@mkdir -p $(dir $(RELEASE_DEF_SUM))
	@{ echo "# final DEF of release $(RELEASE), written by make release-def-record"; \
	  cd $(FINAL_DIR) && sha256sum $(DESIGN).def; } > $(RELEASE_DEF_SUM)
	@cat $(RELEASE_DEF_SUM)

.PHONY: check-trims check-trims-selftest clock-eco-selftest pdn-cut-selftest
check-trims: $(FINAL_DIR)/$(DESIGN).def
	@mkdir -p $(LOGS)
	@( $(call trim_check,$(TRIM_LOG),$(TRIM_ECO_REPORT),$(TRIM_DEF)) ) > $(LOGS)/check_trims.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|PASSED|FAILED|NOT APPLICABLE)' $(LOGS)/check_trims.log || { echo "FAIL check-trims gave no result, see $(LOGS)/check_trims.log"; status=1; }; \
	exit $$status

# the check must fail on a tree log cut short, on a DEF with a trim that no source names, on a log that names a
# trim missing from the DEF, and on an RVT trim over a clock-path limit of 20 ps: an existing trim swapped to
# RVT, or on a layout without trims, one inserted ahead of a bank's read clock with a log line naming it
TRIM_SELFTEST := $(BUILD_DIR)/selftest/trims
ifeq ($(DESIGN),bia_slice_one_lane)
TRIM_SELFTEST_PIN ?= u_slice.g_bank[0].u_bank.u_ram.u_macro/rclk
else
TRIM_SELFTEST_PIN ?= g_bank[0].u_bank.u_ram.u_macro/rclk
endif
define trim_selftest_case
	@if ( $(call trim_check,$(2),$(3),$(4),$(5)) ) > $(TRIM_SELFTEST)/$(1).log 2>&1; then \
	  echo "selftest: the trim check passed $(1)"; exit 1; fi; \
	grep -E '^FAIL' $(TRIM_SELFTEST)/$(1).log | head -n 3; \
	grep -qE '^FAIL $(6)' $(TRIM_SELFTEST)/$(1).log || { echo "selftest: $(1) did not fail with '$(6)'"; exit 1; }
endef
check-trims-selftest: $(FINAL_DIR)/$(DESIGN).def
	@rm -rf $(TRIM_SELFTEST); mkdir -p $(TRIM_SELFTEST)
	@sed -e '/^after the tree /,$$d' $(TRIM_LOG) > $(TRIM_SELFTEST)/cut.log
	$(call trim_selftest_case,cut_log,$(TRIM_SELFTEST)/cut.log,$(TRIM_ECO_REPORT),$(TRIM_DEF),,.*no .after the tree. slack line)
	@awk '!done && /^    - [^ ]+ BUF[A-Za-z0-9]+_ASAP7_75t_(R|L|SL) / && $$2 !~ /trim/ { sub(/- [^ ]+ /, "- trim_0_99 "); done = 1 } { print }' \
	  $(TRIM_DEF) > $(TRIM_SELFTEST)/extra_trim.def
	@if cmp -s $(TRIM_DEF) $(TRIM_SELFTEST)/extra_trim.def; then echo "selftest: no cell was renamed"; exit 1; fi
	$(call trim_selftest_case,extra_trim,$(TRIM_LOG),$(TRIM_ECO_REPORT),$(TRIM_SELFTEST)/extra_trim.def,,trim_0_99 .* is in the DEF and not in the tree)
	@sed -e '0,/^after the tree /s||schedule trim $(TRIM_SELFTEST_PIN): trim_0_98, 1.0 ps from plan\n&|' $(TRIM_LOG) > $(TRIM_SELFTEST)/named_trim.log
	@grep -q '^schedule trim .*trim_0_98,' $(TRIM_SELFTEST)/named_trim.log || { echo "selftest: no trim line was added"; exit 1; }
	$(call trim_selftest_case,missing_trim,$(TRIM_SELFTEST)/named_trim.log,$(TRIM_ECO_REPORT),$(TRIM_DEF),,trim_0_98 is named by the tree stage.s log and not in the DEF)
	@SWAP_INPUT=$(FINAL_DIR)/$(DESIGN).odb SWAP_OUTPUT=$(TRIM_SELFTEST)/rvt.odb SWAP_DEF=$(TRIM_SELFTEST)/rvt.def SWAP_PATTERN='trim_*' \
	  SWAP_CELL=BUFx2_ASAP7_75t_R SWAP_INSERT_PIN='$(TRIM_SELFTEST_PIN)' \
	  $(PNR_RUN) scripts/swap_trim.tcl > $(TRIM_SELFTEST)/swap.log 2>&1 || { tail -5 $(TRIM_SELFTEST)/swap.log; exit 1; }
	@grep -E '^(swapped|inserted) ' $(TRIM_SELFTEST)/swap.log
	@if grep -q '^inserted ' $(TRIM_SELFTEST)/swap.log; then \
	  name=$$(sed -n 's/^inserted \([^ ]*\) .*/\1/p' $(TRIM_SELFTEST)/swap.log); \
	  sed -e "0,/^after the tree /s||schedule trim $(TRIM_SELFTEST_PIN): $$name, 1.0 ps from plan\n&|" $(TRIM_LOG) > $(TRIM_SELFTEST)/rvt.log; \
	else cp $(TRIM_LOG) $(TRIM_SELFTEST)/rvt.log; fi
	@{ cat $(SDC_FILE); echo 'set_max_transition -clock_path 20 [get_clocks clk_core]'; } > $(TRIM_SELFTEST)/func.sdc
	$(call trim_selftest_case,rvt_trim,$(TRIM_SELFTEST)/rvt.log,$(TRIM_ECO_REPORT),$(TRIM_SELFTEST)/rvt.def,CHECK_INPUT=$(TRIM_SELFTEST)/rvt.odb SDC_FILE=$(TRIM_SELFTEST)/func.sdc,[^ ]*trim[^ ]* \(BUFx2_ASAP7_75t_R. not SLVT\).*limit 20.0 ps)
	@SWAP_INPUT=$(FINAL_DIR)/$(DESIGN).odb SWAP_OUTPUT=$(TRIM_SELFTEST)/weak_loop.odb SWAP_DEF=$(TRIM_SELFTEST)/weak_loop.def SWAP_PATTERN='loop_trim_*' \
	  SWAP_CELL=HB1xp67_ASAP7_75t_R $(PNR_RUN) scripts/swap_trim.tcl > $(TRIM_SELFTEST)/swap_loop.log 2>&1; \
	if grep -q '^swapped ' $(TRIM_SELFTEST)/swap_loop.log; then \
	  if ( $(call trim_check,$(TRIM_LOG),$(TRIM_ECO_REPORT),$(TRIM_SELFTEST)/weak_loop.def,CHECK_INPUT=$(TRIM_SELFTEST)/weak_loop.odb) ) \
	    > $(TRIM_SELFTEST)/weak_loop.log 2>&1; then echo "selftest: the trim check passed a loop trim as an RVT hold cell"; exit 1; fi; \
	  grep -E '^FAIL loop_trim_' $(TRIM_SELFTEST)/weak_loop.log || { echo "selftest: the weak loop trim was not reported"; exit 1; }; \
	else echo "no loop trim on this layout, so the case of one swapped to an RVT hold cell is not run"; fi
	@echo "selftest: the trim check failed on a cut log, an unnamed trim, a missing trim and an RVT trim, as it must"

# the eco stage must fail and leave no output when its hold is under the margin: the routed database of this
# build, with the bar raised to 100 ps
ECO_SELFTEST := $(BUILD_DIR)/selftest/eco
clock-eco-selftest: $(BUILD_DIR)/route.odb
	@rm -rf $(ECO_SELFTEST); mkdir -p $(ECO_SELFTEST)
	@cp $(BUILD_DIR)/route.odb $(BUILD_DIR)/route.spef $(BUILD_DIR)/route_hold_buffers.txt $(ECO_SELFTEST)/
	@if $(MAKE) --no-print-directory clock-eco BUILD_DIR=$(ECO_SELFTEST) ECO_HOLD_FLOOR=100 THREADS=$(THREADS) \
	  -o $(ECO_SELFTEST)/route.odb -o $(ECO_SELFTEST)/route.spef -o $(ECO_SELFTEST)/route_hold_buffers.txt > $(ECO_SELFTEST)/make.log 2>&1; then \
	  echo "selftest: the eco stage passed a hold margin of 100 ps"; exit 1; fi
	@grep '^FAIL hold after the eco' $(ECO_SELFTEST)/reports/eco.txt || { echo "selftest: no hold failure, see $(ECO_SELFTEST)/make.log"; exit 1; }
	@for file in eco.odb eco.def eco.v eco.spef; do \
	  test ! -e $(ECO_SELFTEST)/$$file || { echo "selftest: the failed eco stage left $$file"; exit 1; }; done
	@echo "selftest: the eco stage failed under its hold margin and removed its output, as it must"

# the grid stage must fail on a VDD end of M8 inside the last M9 strap of VDD, whose V8 arrays reach past it
PDN_SELFTEST := $(BUILD_DIR)/selftest/pdn
pdn-cut-selftest: $(BUILD_DIR)/scan.odb
	@rm -rf $(PDN_SELFTEST); mkdir -p $(PDN_SELFTEST)
	@cp $< $(PDN_SELFTEST)/scan.odb
	@if $(MAKE) --no-print-directory pdn BUILD_DIR=$(PDN_SELFTEST) GRID_M8_VDD_END=169.0 -o $(PDN_SELFTEST)/scan.odb \
	  > $(PDN_SELFTEST)/make.log 2>&1; then echo "selftest: the grid stage passed an M8 end inside an M9 strap"; exit 1; fi
	@grep 'V8 arrays reach past the M8 ends' $(PDN_SELFTEST)/logs/pdn.log || { echo "selftest: no V8 failure, see $(PDN_SELFTEST)/make.log"; exit 1; }
	@test ! -e $(PDN_SELFTEST)/pdn.odb || { echo "selftest: the failed grid stage left pdn.odb"; exit 1; }
	@echo "selftest: the grid stage failed on V8 arrays past the M8 end, as it must"

# threshold swap: every cell whose master changed from the eco's DEF to the final one is listed as it changed, and
# no listed cell has a pin on a clock net, by its net's type or by the timer's clock network in either mode
VT_SWAP_LIST ?= $(BUILD_DIR)/reports/vt_swap_cells.csv
VT_SWAP_BEFORE ?= $(BUILD_DIR)/eco.def
VT_SWAP_DEF ?= $(FINAL_DIR)/$(DESIGN).def
define vt_swap_check
$(PYTHON_EXE) scripts/vt_swap_sources.py --list $(1) --before $(VT_SWAP_BEFORE) --after $(2); status=$$?; \
if [ $$status = 2 ]; then exit 0; elif [ $$status != 0 ]; then exit 1; fi; \
VT_SWAP_LIST=$(1) $(3) $(PNR_RUN) scripts/check_vt_swap.tcl
endef

.PHONY: check-vt-swap check-vt-swap-selftest
check-vt-swap: $(FINAL_DIR)/$(DESIGN).def
	@mkdir -p $(LOGS)
	@( $(call vt_swap_check,$(VT_SWAP_LIST),$(VT_SWAP_DEF)) ) > $(LOGS)/check_vt_swap.log 2>&1; status=$$?; \
	grep -m 20 -E '^(PASS|FAIL|NOT APPLICABLE)' $(LOGS)/check_vt_swap.log || { echo "FAIL check-vt-swap gave no result, see $(LOGS)/check_vt_swap.log"; status=1; }; \
	exit $$status

# the check must fail when the list names a leaf buffer of a functional clock, a clk_scan buffer or a register in SLVT that a
# copy of the final database has swapped to LVT, and when that database has a swap that the list leaves out
VT_SWAP_SELFTEST := $(BUILD_DIR)/selftest/vt_swap
define vt_swap_selftest_case
	@line=$$(grep -m 1 -E '$(2)' $(VT_SWAP_DEF)); name=$$(echo "$$line" | awk '{print $$2}'); master=$$(echo "$$line" | awk '{print $$3}'); \
	test -n "$$name" || { echo "selftest: no cell for $(1) in $(VT_SWAP_DEF)"; exit 1; }; \
	twin=$$(echo "$$master" | sed 's/_SL$$/_L/'); \
	SWAP_INPUT=$(FINAL_DIR)/$(DESIGN).odb SWAP_OUTPUT=$(VT_SWAP_SELFTEST)/$(1).odb SWAP_DEF=$(VT_SWAP_SELFTEST)/$(1).def SWAP_NAME="$$name" \
	  SWAP_CELL=$$twin $(PNR_RUN) scripts/swap_trim.tcl > $(VT_SWAP_SELFTEST)/$(1)_swap.log 2>&1 || { tail -5 $(VT_SWAP_SELFTEST)/$(1)_swap.log; exit 1; }; \
	grep '^swapped ' $(VT_SWAP_SELFTEST)/$(1)_swap.log; \
	{ cat $(VT_SWAP_LIST); echo "$$name,$$master,$$twin,0.0"; } > $(VT_SWAP_SELFTEST)/$(1).csv; \
	if ( $(call vt_swap_check,$(VT_SWAP_SELFTEST)/$(1).csv,$(VT_SWAP_SELFTEST)/$(1).def,CHECK_INPUT=$(VT_SWAP_SELFTEST)/$(1).odb) ) \
	  > $(VT_SWAP_SELFTEST)/$(1).log 2>&1; then echo "selftest: the swap check passed $(1)"; exit 1; fi; \
	grep -E '^FAIL' $(VT_SWAP_SELFTEST)/$(1).log | head -n 3; \
	grep -qF "$$name" $(VT_SWAP_SELFTEST)/$(1).log && grep -qE '^FAIL .* on the network of $(3) in mode $(4)' $(VT_SWAP_SELFTEST)/$(1).log \
	  || { echo "selftest: $(1) did not fail on the network of $(3) in mode $(4)"; exit 1; }
endef
check-vt-swap-selftest: $(FINAL_DIR)/$(DESIGN).def
	@rm -rf $(VT_SWAP_SELFTEST); mkdir -p $(VT_SWAP_SELFTEST)
	$(call vt_swap_selftest_case,functional_leaf,^ +- clkbuf_leaf_[0-9]+__[0-9]+_ [A-Za-z0-9]+_ASAP7_75t_SL ,clk_(core|det|ring),func)
	$(call vt_swap_selftest_case,scan_leaf,^ +- clkbuf_leaf_[0-9]+_clk_scan [A-Za-z0-9]+_ASAP7_75t_SL ,clk_scan,shift)
	$(call vt_swap_selftest_case,register,^ +- [^ ]+ SDFH[A-Za-z0-9]+_ASAP7_75t_SL ,clk_[a-z]+,func)
	@if ( $(call vt_swap_check,$(VT_SWAP_LIST),$(VT_SWAP_SELFTEST)/functional_leaf.def,CHECK_INPUT=$(VT_SWAP_SELFTEST)/functional_leaf.odb) ) \
	  > $(VT_SWAP_SELFTEST)/unlisted.log 2>&1; then echo "selftest: the swap check passed an unlisted swap"; exit 1; fi
	@grep -E '^FAIL .* is not listed$$' $(VT_SWAP_SELFTEST)/unlisted.log || { echo "selftest: the unlisted swap was not reported"; exit 1; }
	@echo "selftest: the swap check failed on a leaf buffer of a functional clock, a buffer of clk_scan, a register and an unlisted swap, as it must"
