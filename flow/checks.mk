# checks of the placed design with its spare cells, and the continuous-integration run

.PHONY: check-place check-place-selftest place-netlist ci

place-netlist: $(BUILD_DIR)/place.odb

# constraints that match nothing, unconstrained endpoints, illegal macros and open supplies
check-place: $(BUILD_DIR)/spares.odb
	@mkdir -p $(LOGS)
	@status=0; for mode in func shift; do \
	  CHECK_MODE=$$mode $(PNR_RUN) flow/check_place.tcl > $(LOGS)/check_place_$$mode.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|NOTE)' $(LOGS)/check_place_$$mode.log || { echo "FAIL check_place $$mode gave no result"; status=1; }; \
	done; exit $$status

# the check must fail on a func constraint set without clk_ring and with an unmatched port
check-place-selftest: $(BUILD_DIR)/spares.odb
	@mkdir -p $(BUILD_DIR)/selftest
	@sed -e '/^create_clock -name clk_ring/d' -e '/clk_ring 600/d' -e 's/at_mean_arrival clk_ring/at_mean_arrival clk_core/' \
	  -e 's/{clk_det clk_ring}/clk_det/' -e 's/{clk_core clk_ring}/clk_core/' -e 's/-to \[get_clocks clk_ring\]/-to [get_clocks clk_det]/' \
	  $(SDC_FILE) > $(BUILD_DIR)/selftest/func_no_ring.sdc
	@echo 'set_false_path -from [get_ports no_such_port]' >> $(BUILD_DIR)/selftest/func_no_ring.sdc
	@if CHECK_MODE=func SDC_FILE=$(BUILD_DIR)/selftest/func_no_ring.sdc $(PNR_RUN) flow/check_place.tcl > $(LOGS)/check_place_selftest.log 2>&1; then \
	  echo "FAIL check-place passed a constraint set without clk_ring"; exit 1; fi
	@grep -q 'FAIL func: [1-9][0-9]* unconstrained' $(LOGS)/check_place_selftest.log && grep -q 'FAIL func: [1-9][0-9]* constraints match nothing' $(LOGS)/check_place_selftest.log \
	  && echo "PASS check-place fails on the bad constraint set"

ci:
	bash flow/ci.sh

# the README's layout picture, from the routed DEF
layout-picture: $(BUILD_DIR)/eco.def
	PICTURE_STAGE=eco PICTURE_RESOLUTION=0.32 QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl
	cp $(BUILD_DIR)/reports/eco.png doc/images/layout.png
	cp $(BUILD_DIR)/reports/congestion.png doc/images/routing_use.png
