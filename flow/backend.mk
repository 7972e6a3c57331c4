# Back-end stages and sign-off

# Pin OpenROAD to a set of cores when CPUS is given, as in CPUS=0-5
CPUS ?=
PIN := $(if $(CPUS),taskset -c $(CPUS))
BACKEND_OPENROAD := $(PIN) openroad -no_init -exit
SIGNOFF_OUT := build/signoff/carabid_pcr
CORNERS := slow fast
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_fast := fast_1p32V_m40C
# The final database's stem; an ECO supplies its own, as in FINAL=eco1_final
FINAL ?= 6_final

.PHONY: scan cts global-route route finish layout eco backend-checks backend-cases signoff power-sources port-table \
  spare-table

scan: $(BUILD)/4_scan.odb
cts: $(BUILD)/5_cts.odb
route: $(BUILD)/6_route.odb
finish: $(BUILD)/6_final.odb
layout: $(BUILD)/6_final.gds
eco: $(BUILD)/6_eco.odb

# Stages
$(BUILD)/4_scan.odb: $(BUILD)/4_place.odb flow/scan_stitch.tcl
	@mkdir -p $(LOGS)
	$(BACKEND_OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(LOGS)/4_scan.log | grep -E "^scan:|RSZ-00|DPL-0|ERROR"
	@test -f $@

$(BUILD)/5_cts.odb: $(BUILD)/4_scan.odb flow/cts.tcl flow/balance_gates.tcl flow/clock_buffer.tcl scripts/report_slack.tcl constraints/func.sdc flow/repair.sdc
	$(BACKEND_OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/5_cts.log | grep -E "^cts:|^balance_gates:|CTS-0098|CTS-0102|RSZ-00|ERROR"
	@test -f $@

$(BUILD)/6_route.odb: $(BUILD)/5_cts.odb flow/route.tcl flow/repair.sdc
	$(BACKEND_OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/6_route.log | grep -E "^route:|GRT-0096|GRT-0229|DRT-0199|ERROR"
	@test -f $@

# Global routing and its repair alone, to judge a change before detailed
# routing
global-route: $(BUILD)/5_cts.odb flow/route.tcl flow/repair.sdc
	GLOBAL_ROUTE_ONLY=1 $(BACKEND_OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/6_global_route.log \
	  | grep -E "^route:|GRT-0096|GRT-0229|ERROR"
	@test -f $(BUILD)/6_1_global_route.odb

$(BUILD)/6_final.odb: $(BUILD)/6_eco.odb flow/finish.tcl
	$(BACKEND_OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/6_finish.log | grep -E "^finish:|ERROR"
	@test -f $@

$(BUILD)/%_final.gds: $(BUILD)/%_final.odb scripts/stream_gds.py
	klayout -b -r scripts/stream_gds.py -rd def_file=$(BUILD)/$*_final.def -rd gds_file=$@ 2>&1 \
	  | tee $(LOGS)/$*_gds.log | grep -E "^stream_gds:"
	@test -f $@

# The timing and electrical ECO on the routed database, on its own
# extraction, in three rounds: each judges the one before's new routes, and
# the last may delay a register's clock where sizing falls short
define eco_round
	ECO_IN=$(1) ECO_OUT=$(2) $(BACKEND_OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(LOGS)/$(2)_extract.log | grep -E "^eco_extract:|ERROR"
	$(3) ECO_IN=$(1) ECO_OUT=$(2) $(BACKEND_OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/$(2).log | grep -E "^eco:|RSZ-00|ERROR"
	@test -f $(BUILD)/$(2).odb
endef
$(BUILD)/6_eco1.odb: $(BUILD)/6_route.odb flow/eco_extract.tcl flow/eco.tcl flow/clock_buffer.tcl scripts/report_slack.tcl \
  scripts/path_classes.tcl scripts/scale_spef.py flow/repair.sdc
	$(call eco_round,6_route,6_eco1)
$(BUILD)/6_eco2.odb: $(BUILD)/6_eco1.odb
	$(call eco_round,6_eco1,6_eco2)
$(BUILD)/6_eco.odb: $(BUILD)/6_eco2.odb
	$(call eco_round,6_eco2,6_eco,ECO_LAST_ROUND=1)

# Own checks on the final layout. The parasitics are sign-off's extraction,
# so they run after it; every check runs, and any failure fails the target.
backend-checks: $(BUILD)/$(FINAL).gds
	@status=0; \
	for corner in $(CORNERS); do \
	  spef=$(SIGNOFF_OUT)/parasitics/$$([ $$corner = slow ] && echo $(SIGNOFF_CORNER_slow) || echo $(SIGNOFF_CORNER_fast)).spef; \
	  for check in clock_tree gray_buses; do \
	    CHECK_CORNER=$$corner CHECK_DB=$(BUILD)/$(FINAL).odb CHECK_SPEF=$$spef CHECK_REPORT=$(REPORTS)/$${check}_$$corner.txt \
	      $(BACKEND_OPENROAD) scripts/check_$$check.tcl > $(LOGS)/check_$${check}_$$corner.log 2>&1 || status=1; \
	    grep -E "^check_$$check:|Error" $(LOGS)/check_$${check}_$$corner.log; \
	  done; \
	done; \
	klayout -b -r scripts/check_topmetal2.py -rd gds=$(BUILD)/$(FINAL).gds || status=1; \
	$(PYTHON) scripts/scan_shift.py $(BUILD)/$(FINAL).v $(REPORTS)/scan_chains.txt $(BUILD)/scan_shift || status=1; \
	exit $$status

# Each bad case must make its check fail
backend-cases: $(BUILD)/$(FINAL).gds
	@fails() { if "$$@" > $(LOGS)/case.log 2>&1; then echo "case passed a bad input: $$*"; exit 1; fi; \
	  grep -m2 -E "FAIL" $(LOGS)/case.log; }; \
	fails env CHECK_CORNER=slow CHECK_DB=$(BUILD)/$(FINAL).odb CHECK_CASE=tests/cases/clock_tree_lane_limit.tcl \
	  $(BACKEND_OPENROAD) scripts/check_clock_tree.tcl; \
	fails env CHECK_CORNER=slow CHECK_DB=$(BUILD)/$(FINAL).odb CHECK_SPEF=$(BUILD)/missing.spef \
	  $(BACKEND_OPENROAD) scripts/check_clock_tree.tcl; \
	fails env CHECK_CORNER=fast CHECK_DB=$(BUILD)/$(FINAL).odb CHECK_CASE=tests/cases/gray_bus_spread_limit.tcl \
	  $(BACKEND_OPENROAD) scripts/check_gray_buses.tcl; \
	fails env CHECK_CORNER=slow CHECK_DB=$(BUILD)/$(FINAL).odb CHECK_CASE=tests/cases/gray_bus_renamed.tcl \
	  $(BACKEND_OPENROAD) scripts/check_gray_buses.tcl; \
	grep -q "not found" $(LOGS)/case.log || { echo "case gray_bus_renamed failed for another reason"; exit 1; }; \
	fails env CHECK_CORNER=slow CHECK_DB=$(BUILD)/$(FINAL).odb CHECK_CASE=tests/cases/gray_bus_missing_spef.tcl \
	  $(BACKEND_OPENROAD) scripts/check_gray_buses.tcl; \
	fails env CHECK_CORNER=fast CHECK_DB=$(BUILD)/$(FINAL).odb CHECK_CASE=tests/cases/gray_bus_unconstrained.tcl \
	  $(BACKEND_OPENROAD) scripts/check_gray_buses.tcl; \
	fails klayout -b -r scripts/check_topmetal2.py -rd gds=$(BUILD)/$(FINAL).gds -rd case=tests/cases/gds_topmetal2_straps.py; \
	$(PYTHON) tests/cases/scan_cut_chain.py $(BUILD)/$(FINAL).v $(BUILD)/scan_cut_chain.v; \
	fails $(PYTHON) scripts/scan_shift.py $(BUILD)/scan_cut_chain.v $(REPORTS)/scan_chains.txt $(BUILD)/scan_cut_chain; \
	echo "backend-cases: every check failed its bad case"

# Sign-off from a clean build: every stage to GDS, sign-off in both modes
# at both corners, each own check on its own so that one failure hides no
# other, then the hand-off views.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
# KEEP_BUILD=1 keeps the build folder, so that only the stages whose inputs
# changed run again.
SIGNOFF_FLAGS ?=
KEEP_BUILD ?=
signoff:
	$(if $(KEEP_BUILD),,rm -rf $(BUILD))
	$(MAKE) --no-print-directory layout
	@status=0; \
	signoff run signoff/carabid_pcr.toml -j $(THREADS) $(SIGNOFF_FLAGS) > $(LOGS)/signoff.log 2>&1 || status=1; \
	cat $(LOGS)/signoff.log; \
	for check in backend-checks backend-cases check-floorplan views views-cases; do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check FAILED"; status=1; }; \
	done; \
	exit $$status

# Pin positions for the integration notes, from the final layout
port-table: $(BUILD)/6_final.odb scripts/port_table.tcl
	LAYOUT_DB=$< PORT_TABLE=doc/port_positions.rst $(BACKEND_OPENROAD) scripts/port_table.tcl 2>&1 \
	  | grep -E "^port_table:|Error"

# Spare cell clusters for the integration notes, from the final layout
spare-table: $(BUILD)/6_final.odb scripts/spare_table.py
	LAYOUT_DB=$< SPARE_TABLE=doc/spare_cells.rst \
	  $(BACKEND_OPENROAD) -python scripts/spare_table.py 2>&1 | grep -E "^spare_table:|Error"

# Feed points where the chip's TopMetal2 straps cross the block's TopMetal1,
# written as sign-off's [power] sources
FEED_PITCH_UM ?= 100
power-sources: $(BUILD)/6_final.odb
	CHECK_DB=$< FEED_PITCH_UM=$(FEED_PITCH_UM) FEED_FILE=$(REPORTS)/power_sources.toml \
	  $(BACKEND_OPENROAD) scripts/power_sources.tcl 2>&1 | grep -E "^power_sources:|ERROR"

-include flow/views.mk
