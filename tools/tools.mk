TOP ?= $(or $(DESIGN),bia_slice)
BUILD_DIR ?= build/$(TOP)
THREADS ?= 4
DESIGN_JSON ?= design.json

DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
RTL_FILES ?= $(if $(DESIGN_FILES),$(DESIGN_FILES),$(wildcard rtl/*.sv))

LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach flavour,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*)))
MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_128x64.lib

# synthesis
SYNTH_DIR ?= $(BUILD_DIR)/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC ?= constraints/func.sdc

.PHONY: synth
synth: $(SYNTH_NETLIST)

# synthesis reruns when the content of its inputs changes, not their dates
$(SYNTH_DIR)/synth.sum: $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl FORCE
	@mkdir -p $(SYNTH_DIR)
	@{ sha256sum $(filter-out FORCE,$^); echo 'top $(TOP) core period $(CORE_PERIOD)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of synthesis changed"; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.sum
	mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/rtl.f
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_DIR)/rtl.f $(SYNTH_SDC) $(TOP) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/results.rpt

# equivalence, in the real folder because the checker refuses paths through a link
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_HINTS ?= $(SYNTH_DIR)/stages
EQ_DIR ?= $(shell mkdir -p $(BUILD_DIR) && readlink -f $(BUILD_DIR))/eqcheck
EQ_SCAN_OUTPUTS ?= scan_out
EQ_BUDGET_S ?= 1200
EQ_LIBS := $(SLOW_LIBS) $(MACRO_LIBS)
comma := ,

.PHONY: eqcheck
eqcheck: $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBS)) $(addprefix --remove-port ,$(EQ_SCAN_OUTPUTS)) \
	  --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	python3 tools/eqcheck_netlist.py $(TOP) $(EQ_NETLIST) $(EQ_DIR)/in/net.v $(EQ_SCAN_OUTPUTS)
	cp -r $(EQ_HINTS) $(EQ_DIR)/in/stages
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/ref.findings; then echo dont_care; else echo free; fi > $(EQ_DIR)/golden_x
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst ' ','$(comma) ',$(patsubst %,'%',$(EQ_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$(cat $(EQ_DIR)/golden_x)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core', 'clk_det', 'clk_ring', 'clk_scan']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQ_BUDGET_S)"; } > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; grep 'Verdict' $(EQ_DIR)/eqcheck.log; exit $$status

# simulator, with the kit's cell models copied for every flavour, since the kit has RVT models only
BENCH_TOP ?= $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])' 2>/dev/null)
BENCH_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))' 2>/dev/null)
SIM_SEED ?= 1
SIM_THREADS ?= 1
SIM_FLAGS ?=
MACRO_MODELS ?= $(wildcard rtl/macro_models/*.sv)
CELL_MODELS := $(BUILD_DIR)/models/asap7_cells.v
SIM_MODELS ?= $(CELL_MODELS) $(MACRO_MODELS)
KIT_MODELS := $(filter-out %/dff.v %/empty.v,$(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v))

$(CELL_MODELS): $(KIT_MODELS)
	mkdir -p $(dir $@)
	cat $(KIT_MODELS) > $@.tmp
	for flavour in L SL; do sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(KIT_MODELS) >> $@.tmp; done
	mv $@.tmp $@

.PHONY: sim gatesim
sim: $(CELL_MODELS)
	poppy sim --top $(BENCH_TOP) --seed $(SIM_SEED) --threads $(SIM_THREADS) $(SIM_FLAGS) $(addprefix -v ,$(SIM_MODELS)) $(RTL_FILES) $(BENCH_FILES)

# flags of a run whose module $(1) starts from a random two-state value of its registers and memories,
# drawn from SIM_SEED
random_start = --two-state=random:$(SIM_SEED) --two-state-module $(1)

# flag of a run that sets the define $(1)
sim_define = +define+$(1)

GATESIM_NETLIST ?= $(SYNTH_NETLIST)
gatesim: $(CELL_MODELS) $(GATESIM_NETLIST)
	poppy sim --top $(BENCH_TOP) --seed $(SIM_SEED) --threads $(SIM_THREADS) -nospecify $(SIM_FLAGS) $(addprefix -v ,$(SIM_MODELS)) $(GATESIM_NETLIST) $(BENCH_FILES)

# the name that the rest of the project uses
.PHONY: equivalence
equivalence: eqcheck

# equivalence of the level's netlist with the RTL of its current release (RELEASE), whose commit
# releases/RELEASE/commit names. The check runs on copies of the netlist and its stages, because the
# synthesized netlist's own rule would resynthesize it from the release's files.
RELEASE_REVISION ?= $(shell cat releases/$(RELEASE)/commit 2>/dev/null)
RELEASE_RTL_DIR ?= $(shell mkdir -p $(BUILD_DIR) && readlink -f $(BUILD_DIR))/release_rtl

.PHONY: equivalence-release
equivalence-release: $(SYNTH_NETLIST)
	@if [ -z "$(RELEASE_REVISION)" ]; then echo "equivalence-release: FAIL, releases/$(RELEASE)/commit names no commit"; exit 1; fi
	rm -rf $(RELEASE_RTL_DIR)
	mkdir -p $(RELEASE_RTL_DIR)/net
	git show $(RELEASE_REVISION):$(DESIGN_JSON) > $(RELEASE_RTL_DIR)/design.json
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(RELEASE_RTL_DIR)/design.json > $(RELEASE_RTL_DIR)/rtl.f
	while read -r file; do mkdir -p $(RELEASE_RTL_DIR)/$$(dirname $$file); git show $(RELEASE_REVISION):$$file > $(RELEASE_RTL_DIR)/$$file || exit 1; done < $(RELEASE_RTL_DIR)/rtl.f
	cp $(SYNTH_NETLIST) $(RELEASE_RTL_DIR)/net/$(TOP).v
	cp -r $(SYNTH_DIR)/stages $(RELEASE_RTL_DIR)/net/stages
	start=$$(date +%s); \
	$(MAKE) --no-print-directory eqcheck RTL_FILES="$$(sed 's|^|$(RELEASE_RTL_DIR)/|' $(RELEASE_RTL_DIR)/rtl.f | tr '\n' ' ')" \
	  EQ_NETLIST=$(RELEASE_RTL_DIR)/net/$(TOP).v EQ_HINTS=$(RELEASE_RTL_DIR)/net/stages EQ_DIR=$(RELEASE_RTL_DIR)/eqcheck; \
	status=$$?; if [ $$status = 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "equivalence-release: $$verdict after $$(( $$(date +%s) - start )) s against release $(RELEASE), $(RELEASE_REVISION)"; exit $$status
