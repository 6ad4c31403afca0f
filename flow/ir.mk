# static IR drop over offsets of the bump grid, one sign-off ir run an offset

IR_STUDY_DIR := $(BUILD_DIR)/ir_study
IR_CONFIG ?= signoff/$(DESIGN).toml
# x and y offsets in um: a 40 um shift swaps the nets, so the distinct offsets fill 80 um by 40 um
IR_X_STEPS ?= 0 10 20 30 40 50 60 70
IR_Y_STEPS ?= 0 10 20 30
# on the re-closed layout: 5 um around the worst point of the 10 um grid, then the offsets just short of
# where a bump row or column starts to feed the straps along the block's edges (y 6.8 and 33.1 um,
# x 10.4 and 47.4 um), and along x at the worst of them
ifeq ($(DESIGN),bia_slice_one_lane)
# the derivative: 5 um around the two worst points of the 10 um grid (30 and 70 um by 30 um), then
# 2.5 um around the two worst of those (65 and 25 um by 30 um)
IR_REFINE ?= 30_35 70_35 30_25 70_25 25_30 35_30 65_30 75_30 \
  62.5_27.5 62.5_30 62.5_32.5 65_27.5 65_32.5 67.5_27.5 67.5_30 67.5_32.5 \
  22.5_27.5 22.5_30 22.5_32.5 25_27.5 25_32.5 27.5_27.5 27.5_30 27.5_32.5
else
IR_REFINE ?= 45_25 45_30 45_35 50_25 50_35 55_25 55_30 55_35 \
  47.4_33.1 47.4_6.8 50_33.1 50_6.8 47.4_30 47.4_10 10.4_33.1 10.4_6.8 48.5_33.1 51.5_33.1 53_33.1
endif
IR_OFFSETS ?= $(foreach dx,$(IR_X_STEPS),$(foreach dy,$(IR_Y_STEPS),$(dx)_$(dy))) $(IR_REFINE)
IR_JOBS ?= 2
IR_RUNS := $(addprefix $(IR_STUDY_DIR)/,$(addsuffix /report.json,$(IR_OFFSETS)))

.PHONY: ir-study bumps

ir-study: $(IR_STUDY_DIR)/study.txt

$(IR_STUDY_DIR)/%/report.json: scripts/bump_sources.py $(FINAL_DIR)/$(DESIGN).def
	@mkdir -p $(IR_STUDY_DIR)
	$(PYTHON_EXE) scripts/bump_sources.py --offset $(subst _, ,$*) $(FINAL_DIR)/$(DESIGN).def > $(IR_STUDY_DIR)/bumps_$*.toml
	@# a drop over the limit fails the run but still gives its figure, which the table reads
	-signoff run $(IR_CONFIG) -D build=$(BUILD_DIR) -D bumps=$(IR_STUDY_DIR)/bumps_$*.toml \
	  --only ir --out $(IR_STUDY_DIR)/$* -j $(IR_JOBS) > $(IR_STUDY_DIR)/$*.log 2>&1
	@test -f $@ || { tail -n 5 $(IR_STUDY_DIR)/$*.log; exit 1; }

$(IR_STUDY_DIR)/study.txt: scripts/ir_table.py $(IR_RUNS)
	$(PYTHON_EXE) scripts/ir_table.py $(IR_RUNS) | tee $@.new
	mv $@.new $@

# feed points of the worst offset for the sign-off configuration
bumps: $(IR_STUDY_DIR)/study.txt
	$(PYTHON_EXE) scripts/bump_sources.py --offset $$(awk '/^worst/ {print $$2, $$3}' $<) $(FINAL_DIR)/$(DESIGN).def \
	  > signoff/$(DESIGN).bumps.toml

# the 1.2 GHz grade: a grid set rebuilt on a routed block, and sign-off's ir check around the worst offset
# with the macro figures scaled to the clock; a study of the ir check, never a sign-off
IR_GRADE_DIR := $(BUILD_DIR)/grid_grade
IR_GRADE_SOURCE ?= $(FINAL_DIR)/$(DESIGN).odb
IR_GRADE_GRID ?= grade
IR_GRADE_SCALE ?= 1.2
IR_GRADE_THREADS ?= 2
IR_GRADE_RUN := $(PNR) -threads $(IR_GRADE_THREADS) -exit
# VSS is worst around 50 um by 33.1 um and VDD around 10.4 um by 33.1 um
IR_GRADE_OFFSETS ?= 45_30 45_33.1 45_35 47.4_30 47.4_33.1 48.5_33.1 50_30 50_33.1 50_35 51.5_33.1 53_33.1 \
  55_30 55_33.1 55_35 \
  10.4_30 10.4_33.1 10.4_35 12_30 12_33.1 12_35 15_30 15_33.1 15_35 10.4_6.8 10.4_10
IR_GRADE_DEF := $(IR_GRADE_DIR)/layout/final/$(DESIGN).def
IR_GRADE_REPORTS := $(addprefix $(IR_GRADE_DIR)/,$(addsuffix /report.json,$(IR_GRADE_OFFSETS)))

.PHONY: grade-grid grade-ir grade-ir-locked

grade-grid: $(IR_GRADE_DEF)
grade-ir: $(IR_GRADE_DIR)/study.txt
grade-ir-locked: $(IR_GRADE_DIR)/locked/report.json

# the source database has no rule here, so that a study never starts the flow that built it
$(IR_GRADE_DEF): flow/settings.tcl flow/pdn_grid.tcl flow/grid_trial.tcl
	@test -f $(IR_GRADE_SOURCE) || { echo "no routed database $(IR_GRADE_SOURCE)"; exit 1; }
	@mkdir -p $(IR_GRADE_DIR)/layout/synth
	cp $(NETLIST) $(IR_GRADE_DIR)/layout/synth/$(DESIGN).v
	GRID_SET=$(IR_GRADE_GRID) TRIAL_SOURCE=$(IR_GRADE_SOURCE) TRIAL_DIR=$(IR_GRADE_DIR)/layout \
	  $(IR_GRADE_RUN) flow/grid_trial.tcl > $(IR_GRADE_DIR)/grid_trial.log 2>&1 \
	  || { tail -n 20 $(IR_GRADE_DIR)/grid_trial.log; exit 1; }
	$(call check_grid_log,$(IR_GRADE_DIR)/grid_trial.log,$(IR_GRADE_GRID))

$(IR_GRADE_DIR)/grade_ir.toml: scripts/ir_grade_config.py signoff/bia_slice.limits.toml signoff/bia_slice.toml
	@mkdir -p $(IR_GRADE_DIR)
	$(PYTHON_EXE) scripts/ir_grade_config.py --scale $(IR_GRADE_SCALE) > $@.new
	mv $@.new $@

$(IR_GRADE_DIR)/%/report.json: scripts/bump_sources.py $(IR_GRADE_DIR)/grade_ir.toml $(IR_GRADE_DEF)
	$(PYTHON_EXE) scripts/bump_sources.py --offset $(subst _, ,$*) $(IR_GRADE_DEF) > $(IR_GRADE_DIR)/bumps_$*.toml
	-signoff run $(IR_GRADE_DIR)/grade_ir.toml -D build=$(IR_GRADE_DIR)/layout -D bumps=$(IR_GRADE_DIR)/bumps_$*.toml \
	  --only ir --out $(IR_GRADE_DIR)/$* -j $(IR_JOBS) > $(IR_GRADE_DIR)/$*.log 2>&1
	@test -f $@ || { tail -n 5 $(IR_GRADE_DIR)/$*.log; exit 1; }

$(IR_GRADE_DIR)/study.txt: scripts/ir_table.py $(IR_GRADE_REPORTS)
	$(PYTHON_EXE) scripts/ir_table.py $(IR_GRADE_REPORTS) | tee $@.new
	mv $@.new $@

# the locked macro figures at the worst offset of the sign-off configuration
$(IR_GRADE_DIR)/locked/report.json: signoff/bia_slice.bumps.toml $(IR_GRADE_DEF)
	-signoff run signoff/bia_slice.toml -D build=$(IR_GRADE_DIR)/layout --only ir --out $(IR_GRADE_DIR)/locked \
	  -j $(IR_JOBS) > $(IR_GRADE_DIR)/locked.log 2>&1
	@test -f $@ || { tail -n 5 $(IR_GRADE_DIR)/locked.log; exit 1; }

# the grade's own routed layout with the macro figures scaled to the clock: the worst offsets of both rails
# and their neighbours, those around 10.4 um by 6.8 um among them, each run held to the ir check's limit
IR_FINAL_DIR := $(BUILD_DIR)/ir_final
IR_FINAL_OFFSETS ?= $(IR_GRADE_OFFSETS) 9_6.8 12_6.8 15_6.8 10.4_5 10.4_8.5 12_5 12_8.5 9_5 9_8.5
IR_FINAL_REPORTS := $(addprefix $(IR_FINAL_DIR)/,$(addsuffix /report.json,$(IR_FINAL_OFFSETS)))

.PHONY: ir-final
ir-final: $(IR_FINAL_DIR)/study.txt

$(IR_FINAL_DIR)/%/report.json: scripts/bump_sources.py $(IR_GRADE_DIR)/grade_ir.toml $(FINAL_DIR)/$(DESIGN).def
	@mkdir -p $(IR_FINAL_DIR)
	$(PYTHON_EXE) scripts/bump_sources.py --offset $(subst _, ,$*) $(FINAL_DIR)/$(DESIGN).def > $(IR_FINAL_DIR)/bumps_$*.toml
	-signoff run $(IR_GRADE_DIR)/grade_ir.toml -D build=$(BUILD_DIR) -D bumps=$(IR_FINAL_DIR)/bumps_$*.toml \
	  --only ir --out $(IR_FINAL_DIR)/$* -j $(IR_JOBS) > $(IR_FINAL_DIR)/$*.log 2>&1
	@test -f $@ || { tail -n 5 $(IR_FINAL_DIR)/$*.log; exit 1; }

$(IR_FINAL_DIR)/study.txt: scripts/ir_table.py $(IR_FINAL_REPORTS)
	@$(PYTHON_EXE) scripts/ir_table.py $(IR_FINAL_REPORTS) > $@.new || { cat $@.new; exit 1; }
	@cat $@.new
	@failed=$$(awk 'NF >= 5 && $$5 == "fail"' $@.new | wc -l); \
	if [ $$failed != 0 ]; then echo "FAIL ir-final: $$failed of $(words $(IR_FINAL_OFFSETS)) offsets over the limit"; exit 1; fi; \
	echo "PASS ir-final: $(words $(IR_FINAL_OFFSETS)) offsets within the limit"; mv $@.new $@
