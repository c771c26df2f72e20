# Suleja-JD

# Physical flow
# Each stage has a stamp that holds the hashes of its inputs. The stamp is rewritten only when a hash
# changes, so a stage reruns when the content of its inputs changes and not when a file is only touched.

FLOW_BLOCK := suleja_jd
FLOW_BUILD ?= build/$(FLOW_BLOCK)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
# Placement, clock trees and global routing run on 6 threads and routing on 12. Each stage repeats exactly only at
# the thread count it ran with.
PLACE_THREADS ?= 6
FLOW_THREADS ?= 12
FLOW_OPENROAD := FLOW_BLOCK=$(FLOW_BLOCK) FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) openroad -threads $(FLOW_THREADS) -no_init -exit
PLACE_OPENROAD := FLOW_BLOCK=$(FLOW_BLOCK) FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(PLACE_THREADS) openroad -threads $(PLACE_THREADS) -no_init -exit
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
KIT_LIBERTY := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(KIT_CELLS)/lib/sg13g2_stdcell_$(corner).lib)
FLOW_COMMON := flow/lib/flow.tcl flow/$(FLOW_BLOCK)/setup.tcl constraints/$(FLOW_BLOCK)_func.sdc

define flow_stamp
	@mkdir -p $(FLOW_BUILD)/reports
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(@F) changed"; fi
endef

define flow_run
	@echo "flow: $(1) started, log in $(FLOW_BUILD)/$(1).log"
	@$(2) > $(FLOW_BUILD)/$(1).log 2>&1 || { tail -40 $(FLOW_BUILD)/$(1).log; echo "flow: $(1) FAILED"; exit 1; }
	@grep -E '^(flow|synth|stage|eco)' $(FLOW_BUILD)/$(1).log
endef

.PHONY: cells synth floorplan place early flow-check flow-force
flow-force:

cells: $(FLOW_BUILD)/approved_cells.txt
synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
place: $(FLOW_BUILD)/place.odb

$(FLOW_BUILD)/cells.stamp: flow-force
	$(call flow_stamp,scripts/approved_cells.tcl flow/$(FLOW_BLOCK)/dont_use.txt $(KIT_LIBERTY))

$(FLOW_BUILD)/approved_cells.txt: $(FLOW_BUILD)/cells.stamp
	tclsh scripts/approved_cells.tcl $(FLOW_BUILD) flow/$(FLOW_BLOCK)/dont_use.txt

$(FLOW_BUILD)/synth.stamp: $(FLOW_BUILD)/approved_cells.txt flow-force
	@test -n "$(strip $(RTL_FILES))" || { echo "flow: no RTL files, design.json lists none"; exit 1; }
	$(call flow_stamp,$(RTL_FILES) flow/lib/synth.tcl flow/lib/abc.script flow/$(FLOW_BLOCK)/setup.tcl $(FLOW_BUILD)/approved_cells.txt $(FLOW_BUILD)/dont_use.txt)

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.stamp
	$(call flow_run,synth,FLOW_BLOCK=$(FLOW_BLOCK) FLOW_BUILD=$(FLOW_BUILD) RTL_FILES="$(RTL_FILES)" yosys -c flow/lib/synth.tcl)
	tclsh scripts/check_netlist_cells.tcl $@ $(FLOW_BUILD)/approved_cells.txt

$(FLOW_BUILD)/floorplan.stamp: $(FLOW_BUILD)/synth.v flow-force
	$(call flow_stamp,$< $(FLOW_COMMON) flow/lib/floorplan.tcl flow/$(FLOW_BLOCK)/floorplan.tcl $(FLOW_BUILD)/dont_use.txt)

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.stamp
	$(call flow_run,floorplan,$(PLACE_OPENROAD) flow/lib/floorplan.tcl)

$(FLOW_BUILD)/place.stamp: $(FLOW_BUILD)/floorplan.odb flow-force
	$(call flow_stamp,$< $(FLOW_COMMON) flow/lib/place.tcl flow/lib/scan.tcl flow/lib/channels.tcl)

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/place.stamp
	$(call flow_run,place,$(PLACE_OPENROAD) flow/lib/place.tcl)

$(FLOW_BUILD)/cts.stamp: $(FLOW_BUILD)/place.odb flow-force
	$(call flow_stamp,$< $(FLOW_COMMON) flow/lib/cts.tcl flow/lib/channels.tcl flow/$(FLOW_BLOCK)/clock.tcl)

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.stamp
	$(call flow_run,cts,$(PLACE_OPENROAD) flow/lib/cts.tcl)

$(FLOW_BUILD)/grt.stamp: $(FLOW_BUILD)/cts.odb flow-force
	$(call flow_stamp,$< $(FLOW_COMMON) flow/lib/grt.tcl)

$(FLOW_BUILD)/grt.odb: $(FLOW_BUILD)/grt.stamp
	$(call flow_run,grt,$(PLACE_OPENROAD) flow/lib/grt.tcl)

$(FLOW_BUILD)/route.stamp: $(FLOW_BUILD)/grt.odb flow-force
	$(call flow_stamp,$< $(FLOW_COMMON) flow/lib/route.tcl)

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/route.stamp
	$(call flow_run,route,$(FLOW_OPENROAD) flow/lib/route.tcl)

$(FLOW_BUILD)/eco.stamp: $(FLOW_BUILD)/route.odb flow-force
	$(call flow_stamp,$< $(FLOW_COMMON) flow/lib/eco.tcl flow/$(FLOW_BLOCK)/eco.tcl)

$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco.stamp
	$(call flow_run,eco,$(FLOW_OPENROAD) flow/lib/eco.tcl)

$(FLOW_BUILD)/final.stamp: $(FLOW_BUILD)/eco.odb flow-force
	$(call flow_stamp,$< $(FLOW_COMMON) flow/lib/final.tcl scripts/write_gds.py)

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.stamp
	$(call flow_run,final,$(FLOW_OPENROAD) flow/lib/final.tcl)
	$(PYTHON_EXE) scripts/write_gds.py $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds $(FLOW_BLOCK)
	tclsh scripts/check_netlist_cells.tcl $(FLOW_BUILD)/final.v $(FLOW_BUILD)/approved_cells.txt

.PHONY: cts grt route eco final
cts: $(FLOW_BUILD)/cts.odb
grt: $(FLOW_BUILD)/grt.odb
route: $(FLOW_BUILD)/route.odb
eco: $(FLOW_BUILD)/eco.odb
final: $(FLOW_BUILD)/final.odb

early: $(FLOW_BUILD)/place.odb
	signoff run signoff/$(FLOW_BLOCK).toml --early $<

flow-check: $(FLOW_BUILD)/place.odb
	$(FLOW_OPENROAD) scripts/check_floorplan.tcl

# Project checks
# CI runs `make ci`: the sign-off command's lock, design, bench and mutant checks, the unit tests, the flow through
# placement with its own checks, and the early sign-off run on the placed database.

SIGNOFF_CONFIG := signoff/$(FLOW_BLOCK).toml
UNIT_TESTS := $(sort $(wildcard tests/unit/*/run.sh))

.PHONY: ci bench coverage mutants unit cases rebuilt picture reset-sim scan-sim signoff

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

# Netlist simulations of the project's own
# The reset simulation runs on the newest netlist that the flow has written, the scan shift simulation on the
# newest one with chains.
SIM_NETLIST = $(firstword $(wildcard $(FLOW_BUILD)/final.v $(FLOW_BUILD)/place.v $(FLOW_BUILD)/synth.v))
SCAN_NETLIST = $(firstword $(wildcard $(FLOW_BUILD)/final.v $(FLOW_BUILD)/place.v))

reset-sim:
	@test -n "$(SIM_NETLIST)" || { echo "reset_sim: FAIL: no netlist"; exit 1; }
	tclsh scripts/reset_sim/run.tcl $(SIM_NETLIST) build/reset_sim

scan-sim:
	@test -n "$(SCAN_NETLIST)" || { echo "scan_sim: FAIL: no placed or final netlist"; exit 1; }
	tclsh scripts/scan_sim/run.tcl $(SCAN_NETLIST) $(FLOW_BUILD)/reports/scan_chains.txt build/scan_sim

unit:
	@mkdir -p build/unit
	@failed=0; for test in $(UNIT_TESTS); do \
	  name=$$(basename $$(dirname $$test)); \
	  echo "unit: $$name"; \
	  if bash $$test > build/unit/$$name.log 2>&1; then grep -E '[0-9]+ passed' build/unit/$$name.log | tail -1; \
	  else tail -5 build/unit/$$name.log; echo "unit: $$name FAILED"; failed=1; fi; \
	done; test $$failed = 0

cases:
	python3 model/gen_cases.py
	python3 model/gen_extra_cases.py
	python3 model/gen_clamp_case.py
	python3 model/make_job_table.py --check

# Generated files
# The sign-off command compares each generated file under build/rebuilt with its committed copy.
REBUILT := build/rebuilt

rebuilt:
	rm -rf $(REBUILT)
	mkdir -p $(REBUILT)/rtl $(REBUILT)/tests/cases
	python3 model/make_job_table.py --table $(REBUILT)/rtl/jd_job_table.sv
	python3 model/gen_cases.py --out $(REBUILT)/tests/cases
	python3 model/gen_extra_cases.py --out $(REBUILT)/tests/cases
	python3 model/gen_clamp_case.py --out $(REBUILT)/tests/cases

picture: $(FLOW_BUILD)/place.odb
	echo "read_db $<" > $(FLOW_BUILD)/picture.tcl
	echo "write_def $(FLOW_BUILD)/place.def" >> $(FLOW_BUILD)/picture.tcl
	$(FLOW_OPENROAD) $(FLOW_BUILD)/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_BUILD)/place.def $(FLOW_BUILD)/place.png

# Sign-off
# The command judges the routed database in both modes, and the project's own scripts measure what it does not.
# Every script runs even when an earlier one fails, and the target fails at the end if any did.
SIGNOFF_OUT := build/signoff/$(FLOW_BLOCK)
SIGNOFF_FLAGS ?=
SIGNOFF_SPEF := $(SIGNOFF_OUT)/parasitics
OWN_CHECKS := own-cells own-floorplan own-loop own-clock-tree own-timing-revisions reset-sim scan-sim

.PHONY: own-checks clock-tree cells-by-kind $(OWN_CHECKS)

signoff: $(FLOW_BUILD)/final.odb rebuilt
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

own-checks: $(OWN_CHECKS)

own-cells: $(FLOW_BUILD)/final.odb
	tclsh scripts/check_netlist_cells.tcl $(FLOW_BUILD)/final.v $(FLOW_BUILD)/approved_cells.txt
	FLOW_DB=$(FLOW_BUILD)/final.odb $(FLOW_OPENROAD) scripts/check_db_cells.tcl

own-floorplan: $(FLOW_BUILD)/final.odb
	FLOW_DB=$(FLOW_BUILD)/final.odb $(FLOW_OPENROAD) scripts/check_floorplan.tcl

own-loop:
	bash scripts/check_decision_loop.sh

own-clock-tree: $(FLOW_BUILD)/final.odb
	FLOW_DB=$(FLOW_BUILD)/final.odb FLOW_SDC=constraints/$(FLOW_BLOCK)_func.sdc FLOW_SPEF=$(SIGNOFF_SPEF) \
	  $(FLOW_OPENROAD) scripts/report_clock_tree.tcl

# Setup and hold on the flow platform's cell Liberty (revision 0.1.3), as the command times, and on the kit's (0.1.4),
# as the chip integrator times, from the command's own parasitics
TIMING_DATA_MAX_TRANSITION ?= 1.0

own-timing-revisions: $(FLOW_BUILD)/final.odb
	@test -d $(SIGNOFF_SPEF) || { echo "timing_revisions: FAIL  no sign-off parasitics in $(SIGNOFF_SPEF)"; exit 1; }
	FLOW_DB=$(FLOW_BUILD)/final.odb TIMING_SPEF_DIR=$(SIGNOFF_SPEF) TIMING_DIR=build/checks/timing_revisions \
	  TIMING_DATA_MAX_TRANSITION=$(TIMING_DATA_MAX_TRANSITION) bash scripts/timing_revisions.sh

clock-tree: $(FLOW_BUILD)/cts.odb
	FLOW_DB=$< FLOW_SDC=constraints/$(FLOW_BLOCK)_func.sdc $(FLOW_OPENROAD) scripts/report_clock_tree.tcl

# Cells of a stage by kind, the routed database unless CELLS_DB names another
CELLS_DB ?= $(FLOW_BUILD)/final.odb
cells-by-kind:
	FLOW_DB=$(CELLS_DB) $(FLOW_OPENROAD) scripts/report_cells_by_kind.tcl

ci: bench coverage mutants unit place flow-check early

# Hand-off views
# Each timing model is written in an openroad session of its own, one corner a session. The parasitics are the
# sign-off command's when `make signoff` has written them, and are extracted otherwise.
.PHONY: views check-views

views: $(FLOW_BUILD)/final.odb
	$(FLOW_OPENROAD) scripts/write_views.tcl
	VIEWS_SPEF=$(SIGNOFF_SPEF) $(FLOW_OPENROAD) scripts/write_views_timing.tcl

check-views:
	FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) tclsh scripts/check_views.tcl
