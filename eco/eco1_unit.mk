# unit bench of STATUS.dropped in cfg_regs

ECO1_UNIT_TOP := cfg_regs_dropped_tb
ECO1_UNIT_BENCH := $(ECO1_SRC)/tb/cfg_regs_dropped_tb.sv
ECO1_UNIT_DIR := $(ECO1_DIR)/unit
ECO1_UNIT_FAULT_DIR := $(ECO1_DIR)/unit_faults
ECO1_UNIT_FAULTS := $(sort $(basename $(notdir $(wildcard eco/eco1/faults/*.patch))))

# the check that must fail first on each variant
ECO1_UNIT_CATCH_ignores_beat := drop alone (beat)
ECO1_UNIT_CATCH_ignores_x := drop alone (X)
ECO1_UNIT_CATCH_ignores_y := drop alone (Y)
ECO1_UNIT_CATCH_not_sticky := held (beat)
ECO1_UNIT_CATCH_any_write_clears := write of 0 to STATUS
ECO1_UNIT_CATCH_bit0_clears := write of 1 to STATUS bit 0
ECO1_UNIT_CATCH_clear_wins := clear meets drop (beat, offset 0)
ECO1_UNIT_CATCH_counter_clear_loses := counter clear meets drop (beat, offset 0)
ECO1_UNIT_CATCH_no_reset := reset
ECO1_UNIT_CATCH_wrong_bit := read back

# cfg_regs needs its clock gate and the gate's cell alone, and the simulator takes the cell from the
# kit's models. $(1) holds rtl/, $(2) is the work folder, which receives unit.log and unit.rc.
define eco1_unit_run
$(MAKE) --no-print-directory sim BUILD_DIR=$(2) RTL_FILES="$(1)/rtl/clk_gate.sv $(1)/rtl/cfg_regs.sv" \
  BENCH_FILES=$(ECO1_UNIT_BENCH) BENCH_TOP=$(ECO1_UNIT_TOP) MACRO_MODELS= SIM_FLAGS= > $(2)/unit.log 2>&1; \
  echo $$? > $(2)/unit.rc
endef

# a pass is UNIT PASS with no error and a clean exit
define eco1_unit_passes
[ "$$(cat $(1)/unit.rc)" = 0 ] && [ "$$(grep '^UNIT' $(1)/unit.log | tail -n 1)" = "UNIT PASS" ] && ! grep -q '^ERROR' $(1)/unit.log
endef

.PHONY: eco-unit eco-unit-faults

eco-unit: $(ECO1_SRC)/design.json
	rm -rf $(ECO1_UNIT_DIR)
	mkdir -p $(ECO1_UNIT_DIR)
	$(call eco1_unit_run,$(ECO1_SRC),$(ECO1_UNIT_DIR))
	@grep -e '^ERROR' -e '^unit:' -e '^UNIT' -e '^watchdog' $(ECO1_UNIT_DIR)/unit.log; \
	if $(call eco1_unit_passes,$(ECO1_UNIT_DIR)); then echo "eco-unit: PASS"; \
	else echo "eco-unit: FAIL, see $(ECO1_UNIT_DIR)/unit.log"; exit 1; fi

$(ECO1_UNIT_FAULT_DIR)/clean/unit.log: $(ECO1_SRC)/design.json FORCE
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(ECO1_SRC)/rtl $(@D)/
	$(call eco1_unit_run,$(@D),$(@D))

# a variant that does not apply leaves a log without a verdict, which counts as missed
$(ECO1_UNIT_FAULT_DIR)/%/unit.log: eco/eco1/faults/%.patch $(ECO1_SRC)/design.json FORCE
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(ECO1_SRC)/rtl $(@D)/
	if patch -p1 --no-backup-if-mismatch -s -d $(@D) < $< > $(@D)/patch.log 2>&1; then \
	  $(call eco1_unit_run,$(@D),$(@D)); \
	else cp $(@D)/patch.log $@; fi

# a variant is caught when its run ends in UNIT FAIL and its first error is the named check
define eco1_unit_caught
	log=$(ECO1_UNIT_FAULT_DIR)/$(1)/unit.log; \
	first=$$(grep -m 1 '^ERROR' $$log | sed 's/^.*\.sv:[0-9]*: //'); \
	case "$$first" in "$(ECO1_UNIT_CATCH_$(1))"*) named=1;; *) named=0;; esac; \
	if [ -z "$(ECO1_UNIT_CATCH_$(1))" ]; then echo "FAIL     $(1): no check is named to catch it"; status=1; \
	elif ! grep -q '^UNIT' $$log; then echo "missed   $(1): the run did not finish, see $$log"; status=1; \
	elif grep -q '^UNIT FAIL' $$log && [ $$named = 1 ]; then echo "caught   $(1): $$first"; \
	else echo "missed   $(1): the first failure is not '$(ECO1_UNIT_CATCH_$(1))', see $$log"; status=1; fi;
endef

eco-unit-faults: $(foreach name,clean $(ECO1_UNIT_FAULTS),$(ECO1_UNIT_FAULT_DIR)/$(name)/unit.log)
	@status=0; \
	if $(call eco1_unit_passes,$(ECO1_UNIT_FAULT_DIR)/clean); then echo "passes   clean copy: $$(grep '^unit:' $(ECO1_UNIT_FAULT_DIR)/clean/unit.log)"; \
	else echo "FAIL     clean copy: the unit run did not pass, see $(ECO1_UNIT_FAULT_DIR)/clean/unit.log"; status=1; fi; \
	$(foreach name,$(ECO1_UNIT_FAULTS),$(call eco1_unit_caught,$(name))) \
	if [ $$status = 0 ]; then echo "eco-unit-faults: all $(words $(ECO1_UNIT_FAULTS)) variants caught, the clean copy passes"; \
	else echo "eco-unit-faults: FAIL"; fi; \
	exit $$status
