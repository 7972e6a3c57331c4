# ECO 2: ID version, in metal on ECO 1's layout

ECO2 := build/eco2
ECO2_SOURCE := $(ECO2)/source
ECO2_PATCH := eco/eco2_id_version.patch
ECO2_START := $(ECO1)/eco1_final.odb
ECO2_START_PARASITICS := $(ECO1_SIGNOFF)/parasitics
ECO2_SIGNOFF := build/signoff/carabid_pcr_eco2
ECO2_OPENROAD := FLOW_BUILD=$(ECO2) $(BACKEND_OPENROAD)
ECO2_LOGS := $(ECO2)/logs
ECO2_REPORTS := $(ECO2)/reports
ECO1_COMMIT := c134fec

.PHONY: eco2-source eco2-synth eco2 eco2-layout eco2-checks eco2-views signoff-eco2

eco2-source: $(ECO2)/design.json
eco2-synth: $(ECO2)/synth/1_synth.v
eco2: $(ECO2)/eco2_final.odb
eco2-layout: $(ECO2)/eco2_final.gds

# Patch a copy of ECO 1's patched sources
$(ECO2)/source.hash: FORCE
	@mkdir -p $(ECO2)
	$(call hash_inputs,$(ECO2_PATCH) $(ECO1_PATCH) design.json $(wildcard rtl/*.sv) $(wildcard tb/*))

$(ECO2)/design.json: $(ECO2)/source.hash $(ECO1)/design.json
	rm -rf $(ECO2_SOURCE)
	mkdir -p $(ECO2_SOURCE)
	cp -r $(ECO1_SOURCE)/rtl $(ECO1_SOURCE)/tb $(ECO1_SOURCE)/design.json $(ECO2_SOURCE)/
	patch -p1 -s -d $(ECO2_SOURCE) < $(ECO2_PATCH)
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  own = lambda name: sys.argv[2] + "/" + name; \
	  d["files"] = [own(f) for f in d["files"]]; d["bench"]["files"] = [own(f) for f in d["bench"]["files"]]; \
	  d["model"] = own(d["model"]); json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	  $(ECO2_SOURCE)/design.json $(ECO2_SOURCE) $@
	@echo "eco2: patched sources in $(ECO2_SOURCE), described by $@"

# Synthesize the patched sources with the released script, for equivalence
$(ECO2)/synth/1_synth.v: $(ECO2)/design.json flow/synth.tcl flow/settings.tcl scripts/cell_count.tcl
	@mkdir -p $(ECO2_LOGS) $(ECO2)/synth
	FLOW_BUILD=$(ECO2)/synth RTL_FILES="$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$<"))["files"]))')" \
	  yosys -c flow/synth.tcl > $(ECO2_LOGS)/1_synth.log 2>&1 || { tail -30 $(ECO2_LOGS)/1_synth.log; exit 1; }
	@grep "^cell_count:" $(ECO2_LOGS)/1_synth.log

# Join the spares on ECO 1's database, read with sign-off's parasitics
$(ECO2)/patch.hash: FORCE
	@mkdir -p $(ECO2)
	$(call hash_inputs,flow/eco2_patch.tcl flow/settings.tcl scripts/report_slack.tcl flow/repair.sdc)

$(ECO2)/eco2_1_patch.odb: $(ECO2_START) $(ECO2)/patch.hash
	@test -f $(ECO2_START_PARASITICS)/$(SIGNOFF_CORNER_slow).spef -a -f $(ECO2_START_PARASITICS)/$(SIGNOFF_CORNER_fast).spef || \
	  { echo "eco2: sign-off's parasitics of ECO 1's layout are missing; run make signoff-eco1"; exit 1; }
	@mkdir -p $(ECO2_LOGS) $(ECO2_REPORTS)
	ECO_START=$(ECO2_START) ECO_SPEF_SLOW=$(ECO2_START_PARASITICS)/$(SIGNOFF_CORNER_slow).spef \
	  ECO_SPEF_FAST=$(ECO2_START_PARASITICS)/$(SIGNOFF_CORNER_fast).spef \
	  $(ECO2_OPENROAD) flow/eco2_patch.tcl 2>&1 | tee $(ECO2_LOGS)/eco2_patch.log | grep -E "^eco2_patch:|ERROR"
	@test -f $@

# Route the changed nets alone, with every other wire held
$(ECO2)/eco2_route_scratch.odb: $(ECO2)/eco2_1_patch.odb flow/eco2_route.tcl flow/eco2_def.py
	$(ECO2_OPENROAD) flow/eco2_route.tcl 2>&1 | tee $(ECO2_LOGS)/eco2_route.log \
	  | grep -E "^eco2_route:|DRT-0199|ERROR"
	@test -f $@

$(ECO2)/eco2_2_route.odb: $(ECO2)/eco2_route_scratch.odb flow/eco2_splice.py flow/eco2_def.py
	ECO_START=$(ECO2_START) FLOW_BUILD=$(ECO2) $(PIN) openroad -python -no_init -exit flow/eco2_splice.py 2>&1 \
	  | tee $(ECO2_LOGS)/eco2_splice.log | grep -E "^eco2_splice:|Error"
	@test -f $@

$(ECO2)/eco2_final.odb: $(ECO2)/eco2_2_route.odb flow/eco2_finish.tcl scripts/scale_spef.py
	$(ECO2_OPENROAD) flow/eco2_finish.tcl 2>&1 | tee $(ECO2_LOGS)/eco2_finish.log | grep -E "^eco2_finish:|ERROR"
	@test -f $@

$(ECO2)/eco2_final.gds: $(ECO2)/eco2_final.odb scripts/stream_gds.py
	klayout -b -r scripts/stream_gds.py -rd def_file=$(ECO2)/eco2_final.def -rd gds_file=$@ 2>&1 \
	  | tee $(ECO2_LOGS)/eco2_gds.log | grep -E "^stream_gds:"
	@test -f $@

# The chains are the release's, so the stitcher's report is its
$(ECO2_REPORTS)/scan_chains.txt: build/flow/reports/scan_chains.txt
	@mkdir -p $(ECO2_REPORTS)
	cp $< $@

# Own checks and hand-off views on the ECO's final database, with the ECO's
# sign-off parasitics
ECO2_MAKE := $(MAKE) --no-print-directory BUILD=$(ECO2) SIGNOFF_OUT=$(ECO2_SIGNOFF) FINAL=eco2_final \
  VIEWS_COMMIT="$(VIEWS_COMMIT) (ECO carabid_pcr_eco2 on release 1.4, commit $(ECO1_COMMIT))"

eco2-checks: $(ECO2)/eco2_final.gds $(ECO2_REPORTS)/scan_chains.txt
	@status=0; \
	for stage in start final; do \
	  if [ $$stage = start ]; then db=$(ECO2_START); spef=$(ECO2_START_PARASITICS); else db=$(ECO2)/eco2_final.odb; spef=$(ECO2_SIGNOFF)/parasitics; fi; \
	  TIMING_DB=$$db TIMING_STAGE=$$stage ECO_SPEF_SLOW=$$spef/$(SIGNOFF_CORNER_slow).spef \
	    ECO_SPEF_FAST=$$spef/$(SIGNOFF_CORNER_fast).spef \
	    $(ECO2_OPENROAD) flow/eco2_timing_report.tcl > $(ECO2_LOGS)/eco2_timing_$$stage.log 2>&1 || status=1; \
	  grep -E "^eco2_timing:|Error" $(ECO2_LOGS)/eco2_timing_$$stage.log; \
	done; \
	$(ECO2_MAKE) backend-checks || status=1; \
	$(ECO2_MAKE) backend-cases || status=1; \
	CHECK_DB=$(ECO2)/eco2_final.odb $(BACKEND_OPENROAD) -python scripts/check_floorplan.py 2>&1 \
	  | tee $(ECO2_LOGS)/check_floorplan.log | grep -E "^check_floorplan:"; \
	grep -q "^check_floorplan: PASS" $(ECO2_LOGS)/check_floorplan.log || status=1; \
	exit $$status

eco2-views: $(ECO2)/eco2_final.gds $(ECO2_REPORTS)/scan_chains.txt
	$(ECO2_MAKE) views views-cases

# The released layout's views come with ECO 2's too, unless the caller
# builds those itself
ECO2_VIEWS ?= 1
ifeq ($(BUILD)$(ECO2_VIEWS),build/flow1)
views: eco2-views
endif

# Sign-off of the ECO on ECO 1's layout: its own configuration, then every
# own check and view on its final database. ECO 1's final database and
# sign-off parasitics are finished inputs here, so that the sub-make never
# rebuilds them. ECO2_CPUS gives the ECO its own cores beside other work.
ECO2_CPUS ?= $(CPUS)
signoff-eco2:
	$(MAKE) --no-print-directory BUILD=$(ECO2) CPUS=$(ECO2_CPUS) eco2-synth eco2-layout
	@status=0; \
	$(if $(ECO2_CPUS),taskset -c $(ECO2_CPUS)) signoff run signoff/carabid_pcr_eco2.toml -j $(THREADS) $(SIGNOFF_FLAGS) \
	  || status=1; \
	for check in eco2-checks eco2-views; do \
	  $(MAKE) --no-print-directory BUILD=$(ECO2) CPUS=$(ECO2_CPUS) $$check || { echo "signoff: $$check FAILED"; status=1; }; \
	done; \
	exit $$status
