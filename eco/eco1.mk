# ECO 1 (release 1.2): STATUS.dropped, a metal-only functional ECO on release 1.1's routed database.
#
# The frozen RTL, bench, model and flow stay as release 1.1 has them. The functional change is a set of
# patches in eco/eco1/, applied in name order to a copy of rtl/, tb/, model/ and design.json in
# $(ECO1_SRC); the copy's design.json names the copied files, so that the ECO's sign-off configuration
# (signoff/bia_slice_eco1.toml) judges the patched RTL, bench and model.

ECO1_DIR := build/bia_slice_eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_SOURCES := design.json $(wildcard rtl/*.sv rtl/*/*.sv rtl/*/*.v tb/*.sv model/*.py)

.PHONY: eco-src eco-synth

eco-src: $(ECO1_SRC)/design.json

$(ECO1_DIR)/src.sum: $(ECO1_PATCHES) $(ECO1_SOURCES) eco/eco1.mk eco/copy_design.py FORCE
	@mkdir -p $(ECO1_DIR)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of the patched copy changed"; fi

# a fresh copy each time, so that a patch never meets a copy that it has already changed
$(ECO1_SRC)/design.json: $(ECO1_DIR)/src.sum
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model $(ECO1_SRC)/
	rm -rf $(ECO1_SRC)/model/__pycache__
	for patch in $(ECO1_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(ECO1_SRC) < $$patch || exit 1; done
	python3 eco/copy_design.py design.json $(ECO1_SRC) > $@.tmp
	mv $@.tmp $@

# the patched RTL's synthesis, the ECO's files.synth
ECO1_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_SRC)/design.json"))["files"]))')

eco-synth: $(ECO1_SRC)/design.json
	$(MAKE) --no-print-directory synth BUILD_DIR=$(ECO1_DIR) RTL_FILES="$(ECO1_RTL_FILES)"

# the layout: the spares connected on release 1.1's final database, the changed nets routed in a scratch
# session that holds every other wire, their wiring spliced into the connected DEF, then the views
ECO1_RELEASE := build/$(DESIGN)
ECO1_FINAL := $(ECO1_DIR)/final
ECO1_LOGS := $(ECO1_DIR)/logs
ECO1_ENV := RELEASE_DIR=$(ECO1_RELEASE) ECO_DIR=$(ECO1_DIR)
ECO1_INPUTS := flow/settings.tcl flow/stage_report.tcl eco/eco1.tcl eco/eco1_route.tcl eco/splice_nets.py eco/eco1_finish.tcl \
  $(CONSTRAINTS) $(ECO1_RELEASE)/final/$(DESIGN).def $(ECO1_RELEASE)/cts_scan_chains.txt $(ECO1_RELEASE)/eco_hold_buffers.txt

.PHONY: eco eco-layout

# a sub-make on the ECO's folder (BUILD_DIR) takes these files as they are
ifneq ($(BUILD_DIR),$(ECO1_DIR))

eco: eco-layout eco-synth

eco-layout: $(ECO1_FINAL)/$(DESIGN).def $(ECO1_FINAL)/$(DESIGN).gds

$(ECO1_DIR)/stamps/eco1.sum: $(ECO1_INPUTS) FORCE
	@mkdir -p $(ECO1_DIR)/stamps
	@{ sha256sum $(filter-out FORCE,$^); echo '$(PNR) $(THREADS)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of the ECO changed"; fi

$(ECO1_DIR)/eco1.odb: $(ECO1_DIR)/stamps/eco1.sum
	@mkdir -p $(ECO1_LOGS) $(ECO1_FINAL)
	@echo "stage eco1"
	$(ECO1_ENV) $(PNR) -exit eco/eco1.tcl > $(ECO1_LOGS)/eco1_connect.log 2>&1 || { tail -20 $(ECO1_LOGS)/eco1_connect.log; exit 1; }
	$(ECO1_ENV) $(PNR_RUN) eco/eco1_route.tcl > $(ECO1_LOGS)/eco1_route.log 2>&1 || { tail -20 $(ECO1_LOGS)/eco1_route.log; exit 1; }
	python3 eco/splice_nets.py $(ECO1_DIR)/connect.def $(ECO1_DIR)/route_M3.def $(ECO1_DIR)/changed_nets.txt $(ECO1_FINAL)/$(DESIGN).def
	$(ECO1_ENV) $(PNR_RUN) eco/eco1_finish.tcl > $(ECO1_LOGS)/eco1_finish.log 2>&1 || { tail -20 $(ECO1_LOGS)/eco1_finish.log; exit 1; }
	cp $(ECO1_RELEASE)/eco_hold_buffers.txt $(ECO1_DIR)/eco1_hold_buffers.txt
	@cat $(ECO1_DIR)/reports/eco1.txt | head -8

$(ECO1_FINAL)/$(DESIGN).def $(ECO1_FINAL)/$(DESIGN).v $(ECO1_FINAL)/$(DESIGN).spef $(ECO1_DIR)/eco1.spef \
  $(ECO1_DIR)/cts_scan_chains.txt $(ECO1_DIR)/eco1_hold_buffers.txt: $(ECO1_DIR)/eco1.odb ;

$(ECO1_DIR)/stamps/gds.sum: flow/gds.py $(ECO1_FINAL)/$(DESIGN).def FORCE
	@mkdir -p $(ECO1_DIR)/stamps
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(ECO1_FINAL)/$(DESIGN).gds: $(ECO1_DIR)/stamps/gds.sum
	BUILD_DIR=$(ECO1_DIR) $(PYTHON_EXE) flow/gds.py > $(ECO1_LOGS)/eco1_gds.log 2>&1 || { tail -20 $(ECO1_LOGS)/eco1_gds.log; exit 1; }

# the hand-off views of release 1.2 come with release 1.1's
handoff: eco-handoff

endif

# the project's own checks on the ECO'd layout. A sub-make on the ECO's folder takes its final views as
# they are (-o), so that it never reaches for the release flow's stages there.
ECO1_MAKE := $(MAKE) --no-print-directory BUILD_DIR=$(ECO1_DIR) -o $(ECO1_FINAL)/$(DESIGN).def -o $(ECO1_FINAL)/$(DESIGN).gds
ECO1_OWN_CHECKS := eco-unit eco-unit-faults eco-bench-faults eco-clocks eco-check-shares eco-scan-shift eco-scan-shift-selftest eco-flat-timing eco-xcheck eco-handoff

.PHONY: eco-own-checks $(ECO1_OWN_CHECKS)

eco-clocks: $(ECO1_DIR)/eco1.odb
	$(ECO1_MAKE) $(ECO1_DIR)/reports/eco1_clocks.txt

eco-check-shares: $(ECO1_DIR)/eco1.odb
	BUILD_DIR=$(ECO1_DIR) SHARES_STAGE=eco1 $(PNR_RUN) flow/check_shares.tcl

eco-scan-shift: $(ECO1_DIR)/eco1.odb
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO1_FINAL)/$(DESIGN).v SCAN_CHAINS=$(ECO1_DIR)/cts_scan_chains.txt \
	  SCAN_SIM_DIR=$(ECO1_DIR)/scan_sim

# the check must fail on chains that leave the flag out
eco-scan-shift-selftest: $(ECO1_DIR)/eco1.odb $(CELL_MODELS)
	@mkdir -p $(ECO1_DIR)/scan_sim_selftest
	awk '$$2 == "spare_lane1_2_sdfh_4" { next } $$1 == "chain" && $$2 == 4 { $$4 -= 1; $$5 -= 1 } { print }' \
	  $(ECO1_DIR)/cts_scan_chains.txt | awk '$$1 == "chain" { position = 0; print; next } $$1 ~ /^[0-9]+$$/ { print "  " position " " $$2; position++; next } { print }' \
	  > $(ECO1_DIR)/scan_sim_selftest/scan_chains.txt
	@if $(SCAN_SHIFT) --netlist $(ECO1_FINAL)/$(DESIGN).v --chains $(ECO1_DIR)/scan_sim_selftest/scan_chains.txt \
	  --work $(ECO1_DIR)/scan_sim_selftest > $(ECO1_DIR)/scan_sim_selftest/check.log 2>&1; then \
	  echo "selftest: the check passed chains without the flag"; exit 1; fi
	@grep -q '^FAIL report: scan flop spare_lane1_2_sdfh_4 is in no chain' $(ECO1_DIR)/scan_sim_selftest/check.log \
	  && grep -q '^FAIL chain 4 ' $(ECO1_DIR)/scan_sim_selftest/check.log \
	  || { grep '^FAIL' $(ECO1_DIR)/scan_sim_selftest/check.log; echo "selftest: not the planted failures"; exit 1; }
	@echo "selftest: the scan shift failed on chains without the flag, as it must"

eco-flat-timing: $(ECO1_DIR)/eco1.odb
	$(ECO1_MAKE) flat-timing

eco-xcheck: $(ECO1_SRC)/design.json
	XCHECK_SOURCES=$(ECO1_SRC) XCHECK_WORK=$(CURDIR)/$(ECO1_DIR)/xcheck $(MAKE) --no-print-directory xcheck

eco-handoff: $(ECO1_DIR)/eco1.odb $(ECO1_FINAL)/$(DESIGN).gds
	$(ECO1_MAKE) handoff

eco-own-checks: eco-layout
	@mkdir -p $(ECO1_LOGS)
	@status=0; for check in $(ECO1_OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(ECO1_LOGS)/own_$$check.log 2>&1; then echo "PASS $$check"; \
	  else echo "FAIL $$check (see $(ECO1_LOGS)/own_$$check.log)"; status=1; fi; \
	done; exit $$status

# the ECO's whole sign-off: its layout and patched sources from release 1.1's, the project's checks and
# sign-off's run of the ECO's configuration
.PHONY: eco-signoff
eco-signoff: eco
	@status=0; $(MAKE) --no-print-directory eco-own-checks || status=1; \
	signoff run signoff/bia_slice_eco1.toml -j $(THREADS) || status=1; \
	exit $$status

# the picture of the ECO's region for runs/eco1.rst: cells, the changed nets' wires kept from release
# 1.1, added and taken away, and the spares in use
.PHONY: eco-picture
eco-picture: $(ECO1_DIR)/eco1.odb
	SHAPES_DB=$(ECO1_RELEASE)/final/$(DESIGN).odb SHAPES_FILE=$(ECO1_DIR)/reports/eco1_release_shapes.txt \
	  $(ECO1_ENV) $(PNR) -exit eco/eco1_shapes.tcl > $(ECO1_LOGS)/eco1_shapes_release.log 2>&1
	$(ECO1_ENV) $(PNR) -exit eco/eco1_shapes.tcl > $(ECO1_LOGS)/eco1_shapes.log 2>&1
	$(PYTHON_EXE) eco/eco1_picture.py $(ECO1_DIR)/reports/eco1_release_shapes.txt $(ECO1_DIR)/reports/eco1_shapes.txt \
	  $(ECO1_DIR)/reports/eco1_spares.txt $(ECO1_DIR)/reports/eco1.png 58 34 94 62
	cp $(ECO1_DIR)/reports/eco1.png doc/images/eco1.png
