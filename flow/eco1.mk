# ECO 1: status counters cleared by a write

ECO1 := build/eco1
ECO1_SOURCE := $(ECO1)/source
ECO1_PATCH := eco/eco1_clear_counters.patch
ECO1_START := build/flow/6_final.odb
ECO1_PARASITICS := build/signoff/carabid_pcr/parasitics
ECO1_SIGNOFF := build/signoff/carabid_pcr_eco1
ECO1_OPENROAD := FLOW_BUILD=$(ECO1) $(BACKEND_OPENROAD)
ECO1_LOGS := $(ECO1)/logs
ECO1_REPORTS := $(ECO1)/reports
RELEASE_COMMIT := 08805c1

.PHONY: eco1-source eco1-synth eco1 eco1-layout eco1-checks eco1-views signoff-eco1

eco1-source: $(ECO1)/design.json
eco1-synth: $(ECO1)/synth/1_synth.v
eco1: $(ECO1)/eco1_final.odb
eco1-layout: $(ECO1)/eco1_final.gds

# Patch a copy of the released sources. The copy's design description names
# its own files, so that sign-off and the bench read the patched ones.
$(ECO1)/source.hash: FORCE
	@mkdir -p $(ECO1)
	$(call hash_inputs,$(ECO1_PATCH) design.json $(wildcard rtl/*.sv) $(wildcard tb/*))

$(ECO1)/design.json: $(ECO1)/source.hash
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r rtl tb design.json $(ECO1_SOURCE)/
	patch -p1 -s -d $(ECO1_SOURCE) < $(ECO1_PATCH)
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  own = lambda name: sys.argv[2] + "/" + name; \
	  d["files"] = [own(f) for f in d["files"]]; d["bench"]["files"] = [own(f) for f in d["bench"]["files"]]; \
	  d["model"] = own(d["model"]); json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	  $(ECO1_SOURCE)/design.json $(ECO1_SOURCE) $@
	@echo "eco1: patched sources in $(ECO1_SOURCE), described by $@"

# Synthesize the patched sources with the released script, for equivalence,
# in a folder of its own, apart from the stage names of the released flow
$(ECO1)/synth/1_synth.v: $(ECO1)/design.json flow/synth.tcl flow/settings.tcl scripts/cell_count.tcl
	@mkdir -p $(ECO1_LOGS) $(ECO1)/synth
	FLOW_BUILD=$(ECO1)/synth RTL_FILES="$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$<"))["files"]))')" \
	  yosys -c flow/synth.tcl > $(ECO1_LOGS)/1_synth.log 2>&1 || { tail -30 $(ECO1_LOGS)/1_synth.log; exit 1; }
	@grep "^cell_count:" $(ECO1_LOGS)/1_synth.log

# The patch on the released database, read with sign-off's parasitics, then
# placed and routed around every start cell
$(ECO1)/patch.hash: FORCE
	@mkdir -p $(ECO1)
	$(call hash_inputs,flow/eco1_patch.tcl flow/eco1_steps.tcl flow/settings.tcl scripts/report_slack.tcl flow/repair.sdc)

$(ECO1)/eco1_3_route.odb: $(ECO1_START) $(ECO1)/patch.hash
	@test -f $(ECO1_PARASITICS)/$(SIGNOFF_CORNER_slow).spef -a -f $(ECO1_PARASITICS)/$(SIGNOFF_CORNER_fast).spef || \
	  { echo "eco1: sign-off's parasitics of the released layout are missing; run make signoff"; exit 1; }
	@mkdir -p $(ECO1_LOGS) $(ECO1_REPORTS)
	ECO_START=$(ECO1_START) ECO_SPEF_SLOW=$(ECO1_PARASITICS)/$(SIGNOFF_CORNER_slow).spef \
	  ECO_SPEF_FAST=$(ECO1_PARASITICS)/$(SIGNOFF_CORNER_fast).spef \
	  $(ECO1_OPENROAD) flow/eco1_patch.tcl 2>&1 | tee $(ECO1_LOGS)/eco1_patch.log \
	  | grep -E "^eco1_patch:|DPL-0|DRT-0199|ERROR"
	@test -f $@

# Repair what the routed patch misses, on its own extraction
$(ECO1)/repair.hash: FORCE
	@mkdir -p $(ECO1)
	$(call hash_inputs,flow/eco1_repair.tcl flow/eco1_steps.tcl flow/eco_extract.tcl scripts/scale_spef.py)

$(ECO1)/eco1_4_repair.odb: $(ECO1)/eco1_3_route.odb $(ECO1)/repair.hash
	ECO_IN=eco1_3_route ECO_OUT=eco1_4_repair $(ECO1_OPENROAD) flow/eco_extract.tcl 2>&1 \
	  | tee $(ECO1_LOGS)/eco1_extract.log | grep -E "^eco_extract:|ERROR"
	$(ECO1_OPENROAD) flow/eco1_repair.tcl 2>&1 | tee $(ECO1_LOGS)/eco1_repair.log \
	  | grep -E "^eco1_repair:|DRT-0199|ERROR"
	@test -f $@

# Fill and write the final database with the released finishing script
$(ECO1)/eco1_final.odb: $(ECO1)/eco1_4_repair.odb flow/finish.tcl
	FINISH_FROM=$< FINISH_STEM=eco1_final $(ECO1_OPENROAD) flow/finish.tcl 2>&1 | tee $(ECO1_LOGS)/eco1_finish.log \
	  | grep -E "^finish:|ERROR"
	@test -f $@

$(ECO1)/eco1_final.gds: $(ECO1)/eco1_final.odb scripts/stream_gds.py
	klayout -b -r scripts/stream_gds.py -rd def_file=$(ECO1)/eco1_final.def -rd gds_file=$@ 2>&1 \
	  | tee $(ECO1_LOGS)/eco1_gds.log | grep -E "^stream_gds:"
	@test -f $@

# The chains are the release's, so the stitcher's report is its
$(ECO1_REPORTS)/scan_chains.txt: build/flow/reports/scan_chains.txt
	@mkdir -p $(ECO1_REPORTS)
	cp $< $@

# Own checks and hand-off views on the ECO's final database, with the ECO's
# sign-off parasitics
ECO1_MAKE := $(MAKE) --no-print-directory BUILD=$(ECO1) SIGNOFF_OUT=$(ECO1_SIGNOFF) FINAL=eco1_final \
  VIEWS_COMMIT="$(VIEWS_COMMIT) (ECO carabid_pcr_eco1 on release 1.3, commit $(RELEASE_COMMIT))"

eco1-checks: $(ECO1)/eco1_final.gds $(ECO1_REPORTS)/scan_chains.txt
	@status=0; \
	ECO_SPEF_SLOW=$(ECO1_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_slow).spef \
	  ECO_SPEF_FAST=$(ECO1_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_fast).spef \
	  $(ECO1_OPENROAD) flow/eco1_hold_report.tcl > $(ECO1_LOGS)/eco1_hold_report.log 2>&1 || status=1; \
	grep -E "^eco1_hold_report:|Error" $(ECO1_LOGS)/eco1_hold_report.log; \
	$(ECO1_MAKE) backend-checks || status=1; \
	$(ECO1_MAKE) backend-cases || status=1; \
	CHECK_DB=$(ECO1)/eco1_final.odb $(BACKEND_OPENROAD) -python scripts/check_floorplan.py 2>&1 \
	  | tee $(ECO1_LOGS)/check_floorplan.log | grep -E "^check_floorplan:"; \
	grep -q "^check_floorplan: PASS" $(ECO1_LOGS)/check_floorplan.log || status=1; \
	exit $$status

eco1-views: $(ECO1)/eco1_final.gds $(ECO1_REPORTS)/scan_chains.txt
	$(ECO1_MAKE) views views-cases

# The released layout's views come with the ECO's, unless the caller
# builds those itself
ECO1_VIEWS ?= 1
ifeq ($(BUILD)$(ECO1_VIEWS),build/flow1)
views: eco1-views
endif

# Sign-off of the ECO on the released layout: its own configuration, then
# every own check and view on its final database. The sub-make reads the
# released database as a finished input, so that it never rebuilds it.
# ECO1_CPUS gives the ECO its own cores when it runs beside other work.
ECO1_CPUS ?= $(CPUS)
signoff-eco1:
	$(MAKE) --no-print-directory BUILD=$(ECO1) CPUS=$(ECO1_CPUS) eco1-synth eco1-layout
	@status=0; \
	$(if $(ECO1_CPUS),taskset -c $(ECO1_CPUS)) signoff run signoff/carabid_pcr_eco1.toml -j $(THREADS) $(SIGNOFF_FLAGS) \
	  || status=1; \
	for check in eco1-checks eco1-views; do \
	  $(MAKE) --no-print-directory BUILD=$(ECO1) CPUS=$(ECO1_CPUS) $$check || { echo "signoff: $$check FAILED"; status=1; }; \
	done; \
	exit $$status
