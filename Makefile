# Suleja-JD

# Physical flow
# Each stage has a stamp that holds the hashes of its inputs. The stamp is rewritten only when a hash
# changes, so a stage reruns when the content of its inputs changes and not when a file is only touched.

FLOW_BLOCK := suleja_jd
FLOW_BUILD := build/$(FLOW_BLOCK)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
FLOW_OPENROAD := FLOW_BLOCK=$(FLOW_BLOCK) openroad -threads 6 -no_init -exit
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
	@grep -E '^(flow|synth|stage)' $(FLOW_BUILD)/$(1).log
endef

.PHONY: cells synth floorplan place early flow-check flow-force
flow-force:

cells: $(FLOW_BUILD)/approved_cells.txt
synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
place: $(FLOW_BUILD)/place.odb

$(FLOW_BUILD)/cells.stamp: flow-force
	$(call flow_stamp,scripts/approved_cells.tcl $(KIT_LIBERTY))

$(FLOW_BUILD)/approved_cells.txt: $(FLOW_BUILD)/cells.stamp
	tclsh scripts/approved_cells.tcl $(FLOW_BUILD)

$(FLOW_BUILD)/synth.stamp: $(FLOW_BUILD)/approved_cells.txt flow-force
	@test -n "$(strip $(RTL_FILES))" || { echo "flow: no RTL files, design.json lists none"; exit 1; }
	$(call flow_stamp,$(RTL_FILES) flow/lib/synth.tcl flow/lib/abc.script flow/$(FLOW_BLOCK)/setup.tcl $(FLOW_BUILD)/approved_cells.txt $(FLOW_BUILD)/dont_use.txt)

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.stamp
	$(call flow_run,synth,FLOW_BLOCK=$(FLOW_BLOCK) RTL_FILES="$(RTL_FILES)" yosys -c flow/lib/synth.tcl)
	tclsh scripts/check_netlist_cells.tcl $@ $(FLOW_BUILD)/approved_cells.txt

$(FLOW_BUILD)/floorplan.stamp: $(FLOW_BUILD)/synth.v flow-force
	$(call flow_stamp,$< $(FLOW_COMMON) flow/lib/floorplan.tcl flow/$(FLOW_BLOCK)/floorplan.tcl $(FLOW_BUILD)/dont_use.txt)

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.stamp
	$(call flow_run,floorplan,$(FLOW_OPENROAD) flow/lib/floorplan.tcl)

$(FLOW_BUILD)/place.stamp: $(FLOW_BUILD)/floorplan.odb flow-force
	$(call flow_stamp,$< $(FLOW_COMMON) flow/lib/place.tcl)

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/place.stamp
	$(call flow_run,place,$(FLOW_OPENROAD) flow/lib/place.tcl)

early: $(FLOW_BUILD)/place.odb
	signoff run signoff/$(FLOW_BLOCK).toml --early $<

flow-check: $(FLOW_BUILD)/place.odb
	$(FLOW_OPENROAD) scripts/check_floorplan.tcl

# Project checks
# CI runs `make ci`: the sign-off command's lock, design, bench and mutant checks, the unit tests, the flow through
# placement with its own checks, and the early sign-off run on the placed database.

SIGNOFF_CONFIG := signoff/$(FLOW_BLOCK).toml
UNIT_TESTS := $(sort $(wildcard tests/unit/*/run.sh))

.PHONY: ci bench mutants unit cases picture

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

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
	python3 model/make_job_table.py --check

picture: $(FLOW_BUILD)/place.odb
	echo "read_db $<" > $(FLOW_BUILD)/picture.tcl
	echo "write_def $(FLOW_BUILD)/place.def" >> $(FLOW_BUILD)/picture.tcl
	$(FLOW_OPENROAD) $(FLOW_BUILD)/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_BUILD)/place.def $(FLOW_BUILD)/place.png

ci: bench mutants unit place flow-check early
