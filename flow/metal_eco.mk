# Metal-only ECO stage and the base-layer reference of a release

# Reference of a release's base layers, written from its final database at hand-off
BASE_REFERENCE ?= $(FLOW_WORK)/handoff/hubnerite_base_layers.ref
.PHONY: base-reference metal-eco
base-reference:
	$(ORFS) NUM_CORES=2 run RUN_SCRIPT=scripts/base_reference.tcl HUB_CHECK_ODB=$(FLOW_RESULTS)/6_final.odb \
		HUB_BASE_REFERENCE=$(BASE_REFERENCE) RUN_LOG_NAME_STEM=base_reference

# ECO names the change. ECO_CHANGE is its netlist patch, ECO_REFERENCE the released base's
# reference, ECO_BASE the results folder of the released build. The stage works in a flow
# variant of the ECO's name and leaves 6_final.odb, its SPEF and GDS there.
ECO ?=
ECO_CHANGE ?= eco/$(ECO).eco
ECO_REFERENCE ?= runs/release-1.4-base.ref
# spares that the change leaves aside, a name a line (optional)
ECO_AVOID ?=
# pins whose nets lose their wires before the first route, and cut keep-outs for the router,
# a line each (optional; flow/metal_eco.tcl)
ECO_REROUTE ?=
ECO_KEEPOUT ?=
# ECO_PREVIEW=1 maps the change and reports its setup paths with placement parasitics, without
# routing (flow/metal_eco.tcl)
ECO_PREVIEW ?=
ECO_BASE ?= $(FLOW_RESULTS)
ECO_SYNTH ?= $(ECO_BASE)/1_2_yosys.v
ECO_RESULTS = $(FLOW_WORK)/results/asap7/hubnerite/$(ECO)
ECO_REPORTS = $(FLOW_WORK)/reports/asap7/hubnerite/$(ECO)
ECO_LOGS = $(FLOW_WORK)/logs/asap7/hubnerite/$(ECO)
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO) DONT_USE_CELLS='$(FLOW_DONT_USE)'
ECO_FILES = HUB_ECO_REPORT=$(ECO_REPORTS)/eco.txt HUB_ECO_HOLD=$(ECO_RESULTS)/eco_hold.txt

metal-eco:
	@if [ -z "$(ECO)" ] || [ "$(ECO)" = base ]; then echo "metal-eco: FAILED: name the change with ECO=..."; exit 1; fi
	@for file in $(ECO_CHANGE) $(ECO_REFERENCE) $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.sdc \
		$(ECO_BASE)/scan_chains.tsv $(ECO_BASE)/spares.tsv; do \
		if [ ! -f $$file ]; then echo "metal-eco: FAILED: $$file is missing"; exit 1; fi; done
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cp $(ECO_BASE)/6_final.odb $(ECO_RESULTS)/eco_start.odb
	cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc
	cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(ECO_BASE)/scan_chains.tsv $(ECO_BASE)/spares.tsv $(ECO_BASE)/slices.tsv $(ECO_RESULTS)/
	cp $(ECO_SYNTH) $(ECO_RESULTS)/1_2_yosys.v
	$(ECO_ORFS) run RUN_SCRIPT=flow/metal_eco.tcl HUB_ECO_PHASE=change HUB_ECO_CHANGE=$(abspath $(ECO_CHANGE)) \
		HUB_ECO_AVOID=$(if $(ECO_AVOID),$(abspath $(ECO_AVOID))) \
		HUB_ECO_REROUTE=$(if $(ECO_REROUTE),$(abspath $(ECO_REROUTE))) \
		HUB_ECO_KEEPOUT=$(if $(ECO_KEEPOUT),$(abspath $(ECO_KEEPOUT))) HUB_ECO_PREVIEW=$(ECO_PREVIEW) \
		HUB_ECO_REFERENCE=$(abspath $(ECO_REFERENCE)) $(ECO_FILES) RUN_LOG_NAME_STEM=eco_1_change
	$(if $(filter 1,$(ECO_PREVIEW)),@echo "metal-eco: preview of $(ECO) only",$(MAKE) --no-print-directory metal-eco-finish ECO=$(ECO))

# The stage after the change phase: report, timing, hold repair with spare delay cells, GDS and
# the spare check. It restarts an ECO whose change phase has run. The timing runs one corner a
# session, FF first; ECO_HOLD_MARGIN is raised only to try the repair on a scratch copy.
ECO_HOLD_MARGIN ?= 5.0
eco_timing = $(ECO_ORFS) CORNERS=fast run RUN_SCRIPT=flow/metal_eco_timing.tcl HUB_ECO_CORNER=fast $(1) \
		HUB_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) $(ECO_FILES) RUN_LOG_NAME_STEM=$(2)_fast \
	&& $(ECO_ORFS) CORNERS=slow run RUN_SCRIPT=flow/metal_eco_timing.tcl HUB_ECO_CORNER=slow $(1) \
		HUB_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) $(ECO_FILES) RUN_LOG_NAME_STEM=$(2)_slow
map_write = HUB_CHECK_ODB=$(ECO_RESULTS)/6_final.odb HUB_SPEF=$(ECO_RESULTS)/6_final.spef \
	HUB_REPORT=$(ECO_REPORTS)/eco_map_write_$(1).txt openroad -exit -no_splash -threads 2 \
	scripts/map_write_timing.tcl < /dev/null

.PHONY: metal-eco-finish
metal-eco-finish:
	@if [ -z "$(ECO)" ] || [ ! -f $(ECO_RESULTS)/6_1_fill.odb ]; then \
		echo "metal-eco-finish: FAILED: no change phase result for ECO=$(ECO)"; exit 1; fi
	$(ECO_ORFS) do-6_final.sdc do-6_report
	$(call eco_timing,,eco_2_timing)
	$(call map_write,first)
	@if grep -q '^hold' $(ECO_RESULTS)/eco_hold.txt; then \
		$(ECO_ORFS) run RUN_SCRIPT=flow/metal_eco.tcl HUB_ECO_PHASE=repair $(ECO_FILES) RUN_LOG_NAME_STEM=eco_3_repair \
		&& $(ECO_ORFS) do-6_final.sdc do-6_report \
		&& $(call eco_timing,HUB_ECO_FINAL=1,eco_4_timing) \
		&& $(call map_write,final) || exit 1; \
	else \
		cp $(ECO_REPORTS)/eco_map_write_first.txt $(ECO_REPORTS)/eco_map_write_final.txt; \
	fi
	$(ECO_ORFS) do-gds
	$(ORFS) run RUN_SCRIPT=flow/final_timing.tcl FLOW_VARIANT=$(ECO) RUN_LOG_NAME_STEM=6_timing
	$(MAKE) --no-print-directory check-spares CHECK_ODB=$(ECO_RESULTS)/6_final.odb SPARES_TABLE=$(ECO_RESULTS)/spares.tsv \
		FLOW_REPORTS=$(ECO_REPORTS) HUB_SPARE_USED=1
	@echo "metal-eco: $(ECO) done"; cat $(ECO_REPORTS)/eco.txt | grep -v '^  net'
	@tail -n 2 $(ECO_REPORTS)/eco_map_write_first.txt $(ECO_REPORTS)/eco_map_write_final.txt

# Map macro write data pins of a database and its SPEF (scripts/map_write_timing.tcl)
MAP_ODB ?= $(FLOW_RESULTS)/6_final.odb
MAP_SPEF ?= $(basename $(MAP_ODB)).spef
MAP_REPORT ?= $(FLOW_REPORTS)/map_write.txt
.PHONY: map-write-timing
map-write-timing:
	HUB_CHECK_ODB=$(MAP_ODB) HUB_SPEF=$(MAP_SPEF) HUB_REPORT=$(MAP_REPORT) \
		openroad -exit -no_splash -threads 2 scripts/map_write_timing.tcl < /dev/null

# Dry run on the released database: two register clones, a gate copy and a chain of two inverters
# that keep the function, then sign-off with the frozen base, the shift simulation and the chain
# check on the result
ECO_DRYRUN := eco-1
ECO_DRYRUN_RESULTS := $(FLOW_WORK)/results/asap7/hubnerite/$(ECO_DRYRUN)
.PHONY: eco-dryrun
eco-dryrun:
	$(MAKE) --no-print-directory metal-eco ECO=$(ECO_DRYRUN) ECO_CHANGE=runs/$(ECO_DRYRUN)/change.eco
	$(MAKE) --no-print-directory eco-dryrun-checks

# The dry run's sign-off, shift simulation and chain check on the stage's result
.PHONY: eco-dryrun-checks
eco-dryrun-checks:
	@status=0; \
	signoff run runs/$(ECO_DRYRUN)/hubnerite-$(ECO_DRYRUN).toml -D results=$(ECO_DRYRUN_RESULTS) || status=1; \
	scripts/scan_shift.sh $(ECO_DRYRUN_RESULTS)/6_final.odb $(ECO_DRYRUN_RESULTS)/scan_chains.tsv \
		$(FLOW_WORK)/gate/$(ECO_DRYRUN)_scan_shift || status=1; \
	python3 scripts/check_scan_chains.py $(ECO_DRYRUN_RESULTS)/6_final.v $(ECO_DRYRUN_RESULTS)/scan_chains.tsv \
		$(FLOW_WORK)/reports/asap7/hubnerite/$(ECO_DRYRUN)/scan_chains.txt || status=1; \
	if [ $$status != 0 ]; then echo "eco-dryrun: FAILED"; exit 1; fi; echo "eco-dryrun: passed"

# Test of the stage's split of the router's markers (flow/eco_markers.tcl), on copied markers
.PHONY: eco-markers-test
eco-markers-test:
	tclsh tests/eco_markers/test.tcl

# Test of the change file's reading, checks and mapping order (flow/metal_eco_change.tcl)
.PHONY: eco-stage-test
eco-stage-test:
	tclsh tests/eco_stage/test.tcl

# Spare-cell sizing: the representative change mapped to the island kinds (not merged)
.PHONY: spare-sizing
spare-sizing:
	bash spares/size.sh $(abspath build/spares)
