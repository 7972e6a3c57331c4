# Carabid-PCR flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FIFO_DEPTH ?= 16
THREADS ?= 8
BUILD ?= build/flow
PYTHON ?= python3

# Sources come from design.json when it exists, packages first otherwise
ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES ?= $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
endif

export FLOW_BUILD := $(BUILD)
export THREADS FIFO_DEPTH RTL_FILES
export YOSYS_MAX_THREADS := $(THREADS)

OPENROAD := openroad -no_init -exit
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs

.PHONY: synth floorplan pdn place ci flow-ci check-constraints check-constraints-cases check-floorplan \
  check-floorplan-cases signoff-early cell-counts picture clean FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb

# Stage inputs by content: a hash file is rewritten only when it changes,
# so a stage reruns when its sources or settings change, and not otherwise
define hash_inputs
	@mkdir -p $(BUILD) $(REPORTS) $(LOGS)
	@{ echo "$(2)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

$(BUILD)/synth.hash: FORCE
	$(call hash_inputs,$(RTL_FILES) flow/synth.tcl flow/settings.tcl scripts/cell_count.tcl,FIFO_DEPTH=$(FIFO_DEPTH))
$(BUILD)/floorplan.hash: FORCE
	$(call hash_inputs,flow/floorplan.tcl flow/settings.tcl constraints/func.sdc)
$(BUILD)/pdn.hash: FORCE
	$(call hash_inputs,flow/pdn.tcl flow/settings.tcl)
$(BUILD)/place.hash: FORCE
	$(call hash_inputs,flow/place.tcl flow/spare_cells.tcl flow/settings.tcl constraints/func.sdc)

# Stages
$(BUILD)/1_synth.v: $(BUILD)/synth.hash
	yosys -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -30 $(LOGS)/1_synth.log; exit 1; }
	@grep "^cell_count:" $(LOGS)/1_synth.log

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(BUILD)/floorplan.hash
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log | grep -E "^floorplan:|ERROR"

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb $(BUILD)/pdn.hash
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log | grep -E "PDN-|ERROR"

$(BUILD)/4_place.odb: $(BUILD)/3_pdn.odb $(BUILD)/place.hash
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/4_place.log | grep -E "^place:|GPL-100[0-9]|RSZ-00|DPL-0|ERROR"

# CI: the sources against the lock and the bench, the flow through
# placement, then its checks
# The test command: sign-off's source checks, the four-state check and the flow to placement
ci:
	THREADS=$(THREADS) BUILD=$(BUILD) scripts/ci.sh

flow-ci: place check-constraints check-constraints-cases signoff-early check-floorplan check-floorplan-cases

UNMATCHED := STA-[0-9]+.*not found|\[ERROR

# Constraints in both modes, macros and supplies. OpenSTA only warns about a
# name that matches nothing, so its log is searched for that warning.
check-constraints: $(BUILD)/4_place.odb
	@for mode in func shift; do \
	  CHECK_MODE=$$mode CHECK_DB=$(BUILD)/4_place.odb $(OPENROAD) flow/check.tcl > $(LOGS)/check_$$mode.log 2>&1; \
	  status=$$?; grep -E "^check:" $(LOGS)/check_$$mode.log; \
	  if grep -E "$(UNMATCHED)" $(LOGS)/check_$$mode.log; then \
	    echo "check: FAIL $$mode: a constraint matches nothing or the tool stopped"; exit 1; fi; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# Each bad constraint file must make the constraint check fail
check-constraints-cases: $(BUILD)/4_place.odb
	@for case in tests/cases/constraints_*.sdc; do \
	  echo "case $$case"; \
	  log=$(LOGS)/$$(basename $$case .sdc).log; \
	  CHECK_MODE=func CHECK_SDC=$$case CHECK_DB=$(BUILD)/4_place.odb $(OPENROAD) flow/check.tcl > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && ! grep -qE "$(UNMATCHED)" $$log; then \
	    echo "case $$case: the check passed a bad input"; exit 1; \
	  fi; \
	  grep -E "^check: FAIL|$(UNMATCHED)" $$log | head -3; \
	done

# Judge the constraints on the placed database with its scan chains stitched,
# so that the scan ports' exceptions find their paths
signoff-early: $(BUILD)/4_scan.odb
	signoff run signoff/carabid_pcr.toml --early $(BUILD)/4_scan.odb --out $(BUILD)/signoff_early -j $(THREADS)

check-floorplan: $(BUILD)/4_place.odb
	CHECK_DB=$(BUILD)/4_place.odb $(OPENROAD) -python scripts/check_floorplan.py 2>&1 | tee $(LOGS)/check_floorplan.log | grep -E "^check_floorplan:"

# Each bad case must make the floorplan check fail
check-floorplan-cases: $(BUILD)/4_place.odb
	@for case in tests/cases/floorplan_*.py; do \
	  echo "case $$case"; \
	  log=$(LOGS)/$$(basename $$case .py).log; \
	  if CHECK_DB=$(BUILD)/4_place.odb CHECK_CASE=$$case $(OPENROAD) -python scripts/check_floorplan.py > $$log 2>&1; then \
	    echo "case $$case: the check passed a bad input"; exit 1; \
	  fi; \
	  grep -E "^check_floorplan: FAIL" $$log | head -3; \
	done

# Cell counts by unit at three FIFO depths, recorded in runs/
cell-counts:
	@for depth in 8 16 24; do \
	  $(MAKE) --no-print-directory synth FIFO_DEPTH=$$depth BUILD=$(BUILD)/depth$$depth || exit 1; \
	done
	$(PYTHON) scripts/cell_count_table.py $(BUILD)/depth8 $(BUILD)/depth16 $(BUILD)/depth24 > runs/cell_count.csv

# Placed layout picture
picture: $(BUILD)/4_place.odb
	$(OPENROAD) scripts/write_def.tcl > $(LOGS)/write_def.log 2>&1
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(BUILD)/4_place.def -rd png=runs/placed.png

clean:
	rm -rf $(BUILD)/*.odb $(BUILD)/*.v $(BUILD)/*.def $(BUILD)/*.hash $(BUILD)/abc.constr \
	  $(REPORTS) $(LOGS) $(BUILD)/signoff_early $(BUILD)/depth* \
	  $(BUILD)/views $(BUILD)/views_cases $(BUILD)/timing_model_*.sdc

FORCE:

# Back-end stages (clock tree, routing, finishing, ECO) and sign-off
-include flow/backend.mk
