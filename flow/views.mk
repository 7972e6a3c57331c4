# Hand-off views

VIEWS := $(BUILD)/views
VIEW := $(VIEWS)/carabid_pcr
VIEWS_CASES := $(BUILD)/views_cases
VIEWS_SIGNOFF ?= $(SIGNOFF_OUT)
MODES := func shift
KIT_LIBRARY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(SIGNOFF_CORNER_$(1)).lib
export VIEWS_COMMIT := $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- || echo -dirty)

VIEW_FILES := $(VIEW).gds $(VIEW).lef $(VIEW).v $(VIEW)_scan_chains.txt \
  $(foreach corner,$(CORNERS),$(VIEW)_$(corner).spef) \
  $(foreach mode,$(MODES),$(VIEW)_$(mode).sdc $(foreach corner,$(CORNERS),$(VIEW)_$(mode)_$(corner).lib))

.PHONY: views views-check views-cases

# Every view, then its checks
views: views-check

$(VIEW).gds: $(BUILD)/$(FINAL).gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEW).lef: $(BUILD)/$(FINAL).odb flow/views_lef.tcl signoff/carabid_pcr.limits.toml
	@mkdir -p $(VIEWS) $(LOGS)
	VIEWS_DB=$< VIEWS_LEF=$@ $(BACKEND_OPENROAD) flow/views_lef.tcl 2>&1 | tee $(LOGS)/views_lef.log \
	  | grep -E "^views_lef:|ERROR"
	@test -f $@

# The final netlist has the scan chains stitched
$(VIEW).v: $(BUILD)/$(FINAL).v
	@mkdir -p $(VIEWS)
	{ echo "// Scan netlist of carabid_pcr with its 8 scan chains stitched"; \
	  echo "// Written by flow/finish.tcl as $(FINAL).v, copied by flow/views.mk at commit $(VIEWS_COMMIT)"; \
	  cat $<; } > $@

$(VIEW)_scan_chains.txt: $(VIEW).v scripts/write_chain_description.py
	$(PIN) $(PYTHON) scripts/write_chain_description.py $< --output $@ --report $(REPORTS)/scan_chains.txt

# Sign-off's parasitics when it judged this database, the flow's own
# extraction otherwise
$(VIEW)_%.spef: $(BUILD)/$(FINAL).odb flow/views_spef.tcl
	@mkdir -p $(VIEWS) $(LOGS)
	VIEWS_CORNER=$* VIEWS_CORNER_NAME=$(SIGNOFF_CORNER_$*) VIEWS_DB=$< VIEWS_SPEF=$@ VIEWS_SIGNOFF=$(VIEWS_SIGNOFF) \
	  $(BACKEND_OPENROAD) flow/views_spef.tcl 2>&1 | tee $(LOGS)/views_spef_$*.log | grep -E "^views_spef:|ERROR"
	@test -f $@

$(VIEW)_%.sdc: constraints/%.sdc
	@mkdir -p $(VIEWS)
	{ echo "# Constraints of carabid_pcr in the $* mode, for the chip top"; \
	  echo "# Copied from constraints/$*.sdc by flow/views.mk at commit $(VIEWS_COMMIT)"; \
	  cat $<; } > $@

# One session a corner, so that each model holds only its own corner's
# delays
define timing_model
	@mkdir -p $(LOGS)
	MODEL_MODE=$(1) MODEL_CORNER=$* MODEL_DB=$< MODEL_SDC=$(VIEW)_$(1).sdc MODEL_SPEF=$(VIEW)_$*.spef MODEL_LIB=$@ \
	  $(BACKEND_OPENROAD) flow/timing_model.tcl 2>&1 | tee $(LOGS)/views_model_$(1)_$*.log \
	  | grep -E "^timing_model:|ERROR"
	@test -f $@
endef

$(VIEW)_func_%.lib: $(BUILD)/$(FINAL).odb $(VIEW)_func.sdc $(VIEW)_%.spef flow/timing_model.tcl
	$(call timing_model,func)

$(VIEW)_shift_%.lib: $(BUILD)/$(FINAL).odb $(VIEW)_shift.sdc $(VIEW)_%.spef flow/timing_model.tcl
	$(call timing_model,shift)

# The GDS carries no comment, so this list gives its origin with the others
$(VIEWS)/manifest.txt: $(VIEW_FILES)
	{ echo "# Hand-off views of carabid_pcr from $(FINAL), built by flow/views.mk at commit $(VIEWS_COMMIT)"; \
	  echo "# carabid_pcr.gds is $(FINAL).gds, streamed by scripts/stream_gds.py"; \
	  echo "# bytes sha256 file"; \
	  cd $(VIEWS) && for file in $(notdir $(VIEW_FILES)); do \
	    echo "$$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1) $$file"; \
	  done; } > $@

# A header line that ends in a backslash would swallow the next line of
# the constraints, since Tcl continues a comment there
SDC_HEADER := sdc_header() { if head -n 2 "$$1" | grep -Ev '^\#.*[^\\]$$'; then \
  echo "views-check: FAIL the header of $$1 is no plain Tcl comment"; return 1; fi; }

# Checks on the views: the abstract against the database, the chains
# traced in the netlist, the models of each mode and the constraints'
# headers. Every check runs, and any failure fails the target.
views-check: $(VIEW_FILES) $(VIEWS)/manifest.txt
	@$(SDC_HEADER); \
	status=0; \
	CHECK_DB=$(BUILD)/$(FINAL).odb CHECK_LEF=$(VIEW).lef $(PIN) openroad -python -no_init -exit \
	  scripts/check_views_lef.py > $(LOGS)/views_check_lef.log 2>&1 || status=1; \
	grep -E "^check_views_lef:" $(LOGS)/views_check_lef.log; \
	if grep -E "\[(ERROR|WARNING)|Error" $(LOGS)/views_check_lef.log; then \
	  echo "check_views_lef: FAIL the abstract does not read back cleanly"; status=1; fi; \
	$(PIN) $(PYTHON) scripts/write_chain_description.py $(VIEW).v --report $(REPORTS)/scan_chains.txt || status=1; \
	for mode in $(MODES); do \
	  $(PIN) $(PYTHON) scripts/check_views_liberty.py $$mode $(VIEW).v $(VIEW)_$${mode}_slow.lib \
	    $(VIEW)_$${mode}_fast.lib $(call KIT_LIBRARY,slow) $(call KIT_LIBRARY,fast) || status=1; \
	  sdc_header $(VIEW)_$$mode.sdc || status=1; \
	done; \
	[ $$status -eq 0 ] && echo "views-check: PASS every view in $(VIEWS)"; \
	exit $$status

# Each check must fail its bad input: an obstruction in the notch, a cut
# chain, a fast model that is the slow one, functional arcs asked of the
# shift models, and a constraints header continued by a backslash
views-cases: $(VIEW_FILES)
	@mkdir -p $(VIEWS_CASES)
	@$(SDC_HEADER); \
	fails() { if "$$@" > $(VIEWS_CASES)/case.log 2>&1; then echo "case passed a bad input: $$*"; exit 1; fi; \
	  grep -m2 -E "FAIL" $(VIEWS_CASES)/case.log; }; \
	$(PYTHON) tests/cases/lef_obstruction_in_notch.py $(VIEW).lef $(VIEWS_CASES)/lef_obstruction_in_notch.lef; \
	fails env CHECK_DB=$(BUILD)/$(FINAL).odb CHECK_LEF=$(VIEWS_CASES)/lef_obstruction_in_notch.lef \
	  $(PIN) openroad -python -no_init -exit scripts/check_views_lef.py; \
	$(PYTHON) tests/cases/scan_cut_chain.py $(VIEW).v $(VIEWS_CASES)/scan_cut_chain.v; \
	fails $(PIN) $(PYTHON) scripts/write_chain_description.py $(VIEWS_CASES)/scan_cut_chain.v; \
	fails $(PIN) $(PYTHON) scripts/check_views_liberty.py func $(VIEW).v $(VIEW)_func_slow.lib $(VIEW)_func_slow.lib \
	  $(call KIT_LIBRARY,slow) $(call KIT_LIBRARY,fast); \
	fails $(PIN) $(PYTHON) scripts/check_views_liberty.py func $(VIEW).v $(VIEW)_shift_slow.lib $(VIEW)_shift_fast.lib \
	  $(call KIT_LIBRARY,slow) $(call KIT_LIBRARY,fast); \
	sed '2s/$$/ \\/' $(VIEW)_func.sdc > $(VIEWS_CASES)/sdc_header_continued.sdc; \
	fails sdc_header $(VIEWS_CASES)/sdc_header_continued.sdc; \
	echo "views-cases: every check failed its bad input"
