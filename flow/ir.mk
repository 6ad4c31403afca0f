# static IR drop over offsets of the bump grid, one sign-off ir run an offset

IR_STUDY_DIR := $(BUILD_DIR)/ir_study
# x and y offsets in um: a 40 um shift swaps the nets, so the distinct offsets fill 80 um by 40 um
IR_X_STEPS ?= 0 10 20 30 40 50 60 70
IR_Y_STEPS ?= 0 10 20 30
IR_OFFSETS ?= $(foreach dx,$(IR_X_STEPS),$(foreach dy,$(IR_Y_STEPS),$(dx)_$(dy)))
IR_JOBS ?= 2
IR_RUNS := $(addprefix $(IR_STUDY_DIR)/,$(addsuffix /report.json,$(IR_OFFSETS)))

.PHONY: ir-study bumps

ir-study: $(IR_STUDY_DIR)/study.txt

$(IR_STUDY_DIR)/%/report.json: scripts/bump_sources.py $(FINAL_DIR)/$(DESIGN).def
	@mkdir -p $(IR_STUDY_DIR)
	$(PYTHON_EXE) scripts/bump_sources.py --offset $(subst _, ,$*) $(FINAL_DIR)/$(DESIGN).def > $(IR_STUDY_DIR)/bumps_$*.toml
	@# a drop over the limit fails the run but still gives its figure, which the table reads
	-signoff run signoff/bia_slice.toml -D build=$(BUILD_DIR) -D bumps=$(IR_STUDY_DIR)/bumps_$*.toml \
	  --only ir --out $(IR_STUDY_DIR)/$* -j $(IR_JOBS) > $(IR_STUDY_DIR)/$*.log 2>&1
	@test -f $@ || { tail -n 5 $(IR_STUDY_DIR)/$*.log; exit 1; }

$(IR_STUDY_DIR)/study.txt: scripts/ir_table.py $(IR_RUNS)
	$(PYTHON_EXE) scripts/ir_table.py $(IR_RUNS) | tee $@.new
	mv $@.new $@

# feed points of the worst offset for the sign-off configuration
bumps: $(IR_STUDY_DIR)/study.txt
	$(PYTHON_EXE) scripts/bump_sources.py --offset $$(awk '/^worst/ {print $$2, $$3}' $<) $(FINAL_DIR)/$(DESIGN).def \
	  > signoff/bia_slice.bumps.toml
