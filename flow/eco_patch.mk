# Functional ECOs: patched copies of the design, their synthesis and their change files

# ECO_PATCH names the change in eco/. Its patches go onto a copy of rtl/, tb/, model/, tests/ and
# design.json in the build folder, in the order of ECO_PATCHES, and the patched generator writes the
# copy's cases. The copy's signoff-design.json gives the same design with paths from the
# repository's root, for the ECO's sign-off configuration.
ECO_PATCH ?= map-saturation
ECO_PATCHES ?= rtl model tb
ECO_COPY = build/eco/$(ECO_PATCH)
ECO_COPY_FLOW = build/eco/$(ECO_PATCH)-flow

.PHONY: eco-copy eco-synth eco-change eco-bench
eco-copy:
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)
	cp -r rtl tb model tests design.json $(ECO_COPY)/
	@for part in $(ECO_PATCHES); do \
		if [ ! -f eco/$(ECO_PATCH)/$$part.patch ]; then echo "eco-copy: FAILED: eco/$(ECO_PATCH)/$$part.patch is missing"; exit 1; fi; \
		patch -p1 -s -N -d $(ECO_COPY) < eco/$(ECO_PATCH)/$$part.patch || { echo "eco-copy: FAILED: $$part.patch does not apply"; exit 1; }; \
	done
	cd $(ECO_COPY) && python3 model/test_model.py && python3 model/gen_cases.py
	python3 eco/$(ECO_PATCH)/design.py $(ECO_COPY)
	@echo "eco-copy: $(ECO_COPY) patched with $(ECO_PATCHES)"

# The patched RTL through the release's synthesis, for the ECO's equivalence check
eco-synth:
	@if [ ! -f $(ECO_COPY)/design.json ]; then echo "eco-synth: FAILED: no patched copy, run make eco-copy"; exit 1; fi
	$(MAKE) --no-print-directory synth FLOW_WORK=$(ECO_COPY_FLOW) HUB_DESIGN_ROOT=$(ECO_COPY)

# The patched copy's design and bench checks under the ECO's configuration
eco-bench:
	signoff run signoff/hubnerite-$(ECO_PATCH).toml --only design,bench

# The change file: the added logic mapped to the island kinds, its bindings checked on the released
# final netlist, then written as the stage's patch. ECO_CHANGE_CHECK=1 compares it with the
# committed file instead of writing it.
ECO_NETLIST ?= $(FLOW_RESULTS)/6_final.v
ECO_DELTA_TOP ?= map_saturation_delta
ECO_DELTA_WORK = build/eco/$(ECO_PATCH)-delta
eco-change:
	@if [ ! -f $(ECO_NETLIST) ]; then echo "eco-change: FAILED: $(ECO_NETLIST) is missing"; exit 1; fi
	scripts/eco_delta.sh eco/$(ECO_PATCH)/delta.sv $(ECO_DELTA_TOP) $(ECO_DELTA_WORK)
	python3 scripts/eco_nets.py $(ECO_NETLIST) check eco/$(ECO_PATCH)/bindings.txt
	python3 scripts/eco_change.py $(ECO_DELTA_WORK)/delta.json $(ECO_DELTA_TOP) eco/$(ECO_PATCH)/bindings.txt \
		eco/$(ECO_PATCH)/delta.sv $(ECO_DELTA_WORK)/change.eco
	@if [ "$(ECO_CHANGE_CHECK)" = 1 ]; then \
		cmp -s $(ECO_DELTA_WORK)/change.eco eco/$(ECO_PATCH)/change.eco \
		|| { echo "eco-change: FAILED: eco/$(ECO_PATCH)/change.eco differs from its generator"; exit 1; }; \
	else cp $(ECO_DELTA_WORK)/change.eco eco/$(ECO_PATCH)/change.eco; fi
	@echo "eco-change: eco/$(ECO_PATCH)/change.eco"
	$(MAKE) --no-print-directory eco-regs-equiv-change

# Next states of the registers that the change adds (eco/$(ECO_PATCH)/registers.txt) and of those
# whose D input it moves, against the patched RTL's synthesized netlist, proved by SAT
# (scripts/eco_regs_equiv.py): eco-regs-equiv-change on the released final netlist with the change
# applied as the stage connects it (scripts/eco_apply.py), eco-regs-equiv on the ECO's final
# netlist with the spares of the stage's mapping.
ECO_GOLD = $(ECO_COPY_FLOW)/results/asap7/hubnerite/base/1_2_yosys.v
ECO_REGS_WORK = build/eco/$(ECO_PATCH)-regs
.PHONY: eco-regs-equiv-change eco-regs-equiv eco-regs-targets
eco-regs-targets:
	@mkdir -p $(ECO_REGS_WORK)
	@{ awk '!/^#/ && NF == 2 { print $$2 }' eco/$(ECO_PATCH)/registers.txt; \
	awk '$$1 == "move" { n = $$2; sub(/\/[^\/]*$$/, "", n); sub(/\$$.*/, "", n); gsub(/\\/, "", n); print n }' \
		eco/$(ECO_PATCH)/change.eco; } > $(ECO_REGS_WORK)/targets.txt
eco-regs-equiv-change: eco-regs-targets
	@if [ ! -f $(ECO_GOLD) ]; then echo "eco-regs-equiv-change: FAILED: $(ECO_GOLD) is missing, run make eco-synth"; exit 1; fi
	python3 scripts/eco_apply.py $(ECO_NETLIST) eco/$(ECO_PATCH)/change.eco $(ECO_REGS_WORK)/change/applied.v
	awk '!/^#/ && NF == 2' eco/$(ECO_PATCH)/registers.txt > $(ECO_REGS_WORK)/change/pairs.txt
	python3 scripts/eco_regs_equiv.py $(ECO_GOLD) $(ECO_REGS_WORK)/change/applied.v $(ECO_REGS_WORK)/change/pairs.txt \
		$(ECO_REGS_WORK)/targets.txt $(ECO_REGS_WORK)/change
eco-regs-equiv: eco-regs-targets
	@if [ ! -f $(ECO_GOLD) ]; then echo "eco-regs-equiv: FAILED: $(ECO_GOLD) is missing, run make eco-synth"; exit 1; fi
	@mkdir -p $(ECO_REGS_WORK)/layout
	awk 'NR == FNR { if (!/^#/ && NF == 2) rtl[$$1] = $$2; next } \
		$$1 == "mapped:" && ($$2 in rtl) { print $$5, rtl[$$2]; found++ } \
		END { if (found != length(rtl)) { print "eco-regs-equiv: FAILED: the stage report maps", found + 0, "of", length(rtl), "registers" > "/dev/stderr"; exit 1 } }' \
		eco/$(ECO_PATCH)/registers.txt $(ECO_VARIANT_REPORTS)/eco.txt > $(ECO_REGS_WORK)/layout/pairs.txt
	python3 scripts/eco_regs_equiv.py $(ECO_GOLD) $(ECO_VARIANT_RESULTS)/6_final.v $(ECO_REGS_WORK)/layout/pairs.txt \
		$(ECO_REGS_WORK)/targets.txt $(ECO_REGS_WORK)/layout

# The ECO's database: the stage on the release's final database with the committed change
ECO_VARIANT_RESULTS = $(FLOW_WORK)/results/asap7/hubnerite/$(ECO_PATCH)
ECO_VARIANT_REPORTS = $(FLOW_WORK)/reports/asap7/hubnerite/$(ECO_PATCH)
.PHONY: eco-layout eco-signoff eco-checks eco-handoff
eco-layout:
	$(MAKE) --no-print-directory metal-eco ECO=$(ECO_PATCH) ECO_CHANGE=eco/$(ECO_PATCH)/change.eco \
		ECO_AVOID=eco/$(ECO_PATCH)/avoid.txt ECO_REROUTE=eco/$(ECO_PATCH)/reroute.txt \
		ECO_KEEPOUT=eco/$(ECO_PATCH)/keepout.txt

# Sign-off of the ECO and every project check on its database. Every part runs, and the target
# fails if any part failed. ECO_SIGNOFF_ARGS=--record renews the ECO's rows of runs/signoff.csv.
ECO_SIGNOFF_ARGS ?=
eco-checks:
	@status=0; \
	$(MAKE) --no-print-directory eco-crossing-check || status=1; \
	$(MAKE) --no-print-directory eco-regs-equiv || status=1; \
	signoff run signoff/hubnerite-$(ECO_PATCH).toml $(ECO_SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory check-slices SLICES_ODB=$(ECO_VARIANT_RESULTS)/6_final.odb \
		SLICES_TABLE=$(ECO_VARIANT_RESULTS)/slices.tsv || status=1; \
	$(MAKE) --no-print-directory ci-check CHECK_ODB=$(ECO_VARIANT_RESULTS)/6_final.odb \
		SPARES_TABLE=$(ECO_VARIANT_RESULTS)/spares.tsv FLOW_REPORTS=$(ECO_VARIANT_REPORTS) HUB_SPARE_USED=1 || status=1; \
	scripts/four_state.sh $(ECO_VARIANT_RESULTS)/6_final.odb $(FLOW_WORK)/gate/$(ECO_PATCH)_four_state || status=1; \
	scripts/scan_shift.sh $(ECO_VARIANT_RESULTS)/6_final.odb $(ECO_VARIANT_RESULTS)/scan_chains.tsv \
		$(FLOW_WORK)/gate/$(ECO_PATCH)_scan_shift || status=1; \
	python3 scripts/check_scan_chains.py $(ECO_VARIANT_RESULTS)/6_final.v $(ECO_VARIANT_RESULTS)/scan_chains.tsv \
		$(ECO_VARIANT_REPORTS)/scan_chains.txt || status=1; \
	python3 scripts/check_targets.py $(ECO_VARIANT_REPORTS)/6_final_summary.txt \
		$(ECO_VARIANT_REPORTS)/6_clock_tree.txt || status=1; \
	$(MAKE) --no-print-directory power-table FLOW_RESULTS=$(ECO_VARIANT_RESULTS) FLOW_REPORTS=$(ECO_VARIANT_REPORTS) \
		POWER_SIGNOFF=build/signoff/hubnerite-$(ECO_PATCH) FLOW_VARIANT=$(ECO_PATCH) || status=1; \
	$(MAKE) --no-print-directory eco-handoff || status=1; \
	if [ $$status != 0 ]; then echo "eco-checks: FAILED"; exit 1; fi; echo "eco-checks: passed"

# The sign-off configuration names the spare flop that holds the mailbox's new payload bit in a
# crossing entry of its own; the stage's mapping (its report) must give that bit the same spare.
ECO_CROSSING_CELL ?= snapshot_saturated_q
.PHONY: eco-crossing-check
eco-crossing-check:
	@spare=$$(awk '$$1 == "mapped:" && $$2 == "$(ECO_CROSSING_CELL)" { print $$5 }' $(ECO_VARIANT_REPORTS)/eco.txt); \
	if [ -z "$$spare" ]; then echo "eco-crossing-check: FAILED: $(ECO_VARIANT_REPORTS)/eco.txt maps no $(ECO_CROSSING_CELL)"; exit 1; fi; \
	if ! grep -q "^from = \[\"$$spare\"\]" signoff/hubnerite-$(ECO_PATCH).toml; then \
		echo "eco-crossing-check: FAILED: $(ECO_CROSSING_CELL) is on $$spare, which no crossing entry of signoff/hubnerite-$(ECO_PATCH).toml names"; exit 1; fi; \
	echo "eco-crossing-check: $(ECO_CROSSING_CELL) is on $$spare, as the crossing entry names"

# Picture of the ECO's routed block, with the used spares (from the stage's report) drawn where
# the release's picture draws the slice registers
ECO_PICTURE ?= runs/eco.png
.PHONY: eco-picture
eco-picture:
	@mkdir -p $(FLOW_WORK)/eco
	awk 'BEGIN { OFS = "\t"; print "instance", "x_um", "y_um" } $$1 == "mapped:" { print $$5, $$8, $$9 }' \
		$(ECO_VARIANT_REPORTS)/eco.txt > $(FLOW_WORK)/eco/$(ECO_PATCH)_used.tsv
	@test $$(wc -l < $(FLOW_WORK)/eco/$(ECO_PATCH)_used.tsv) -gt 1 || { echo "eco-picture: FAILED: no mapped cell"; exit 1; }
	$(PYTHON_EXE) flow/picture.py $(ECO_VARIANT_RESULTS)/6_final.def $(FLOW_WORK)/eco/$(ECO_PATCH)_used.tsv \
		$(ECO_PICTURE) routed

# Hand-off views of the ECO's database, beside the release's own. A metal-only change keeps the
# abstract, the pin order and the base-layer reference of the release's views.
eco-handoff:
	$(MAKE) --no-print-directory handoff-views handoff-checks FLOW_VARIANT=$(ECO_PATCH) \
		FLOW_RESULTS=$(ECO_VARIANT_RESULTS) HANDOFF=$(FLOW_WORK)/handoff-$(ECO_PATCH)
	$(MAKE) --no-print-directory eco-handoff-compare
.PHONY: eco-handoff-compare
eco-handoff-compare:
	@status=0; for view in hubnerite.lef hubnerite_pins.txt hubnerite_base_layers.ref; do \
		if [ ! -f $(FLOW_WORK)/handoff/$$view ] || [ ! -f $(FLOW_WORK)/handoff-$(ECO_PATCH)/$$view ]; then \
			echo "eco-handoff-compare: FAILED: $$view is missing from one of the two hand-offs"; status=1; \
		elif ! cmp -s $(FLOW_WORK)/handoff/$$view $(FLOW_WORK)/handoff-$(ECO_PATCH)/$$view; then \
			echo "eco-handoff-compare: FAILED: $$view differs from the release's"; status=1; \
		else echo "eco-handoff-compare: $$view as the release's"; fi; done; exit $$status

# The whole ECO from the release's final database: patched copy, its synthesis, the change file
# against the committed one, the stage, and eco-checks
eco-signoff:
	$(MAKE) --no-print-directory eco-copy
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eco-change ECO_CHANGE_CHECK=1
	$(MAKE) --no-print-directory eco-layout
	$(MAKE) --no-print-directory eco-checks

# Driver, loads and slack at SS and FF of every released net that the change taps, on a database
# and its parasitics (by default the release's; TAP_ODB and TAP_SPEF for the ECO's), one corner a
# session
TAP_ODB ?= $(FLOW_RESULTS)/6_final.odb
TAP_SPEF ?= $(FLOW_RESULTS)/6_final.spef
TAP_REPORT ?= build/eco/$(ECO_PATCH)-taps/base
.PHONY: eco-taps
eco-taps:
	@mkdir -p $(dir $(TAP_REPORT))
	awk '$$1 == "bind" { net = $$3; sub(/^~/, "", net); sub(/^\\/, "", net); print net }' \
		eco/$(ECO_PATCH)/bindings.txt | sort -u > $(TAP_REPORT)_nets.txt
	@status=0; for corner in SS FF; do \
		HUB_FLOW_DIR=flow HUB_CHECK_ODB=$(TAP_ODB) HUB_SPEF=$(TAP_SPEF) HUB_CORNER=$$corner \
		HUB_NETS=$(TAP_REPORT)_nets.txt HUB_REPORT=$(TAP_REPORT)_$$corner.tsv FLOW_HOME=$(FLOW_HOME) \
		timeout 1800 openroad -exit -no_splash -threads 2 scripts/tap_timing.tcl < /dev/null || status=1; \
	done; exit $$status
