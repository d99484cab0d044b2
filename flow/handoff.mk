# Hand-off views of the final block, their manifest and the checks of the views

HANDOFF := $(FLOW_WORK)/handoff
HUB_RUN ?= unnamed

# Every session here runs on two threads, beside the flow. The two corners run at once.
HANDOFF_ORFS = $(ORFS) NUM_CORES=2

# Timing model tolerance, in ps
# The guard bands are whole ps, and the check reads them back through the model's tables, so
# 1 ps covers the rounding and the table interpolation. A model more optimistic than this fails.
MODEL_TOLERANCE := 1

# Raw timing model of one corner ($(1) is slow or fast), its flat block and their comparison
# write_timing_model leaves the SDC's derates out, so its model reads the block optimistic. The
# raw model stays in margin/, out of the manifest, and scripts/handoff_margin.py shifts the tables
# of every pin by what the comparison found.
raw_view = $(HANDOFF_ORFS) CORNERS=$(1) run RUN_SCRIPT=scripts/handoff_timing.tcl HUB_CORNER=$(1) \
		HUB_VIEW_SDC=$(FLOW_WORK)/objects/hubnerite_views.sdc HUB_HANDOFF=$(HANDOFF) \
		RUN_LOG_NAME_STEM=handoff_$(1)
raw_margin = $(HANDOFF_ORFS) CORNERS=$(1) run RUN_SCRIPT=scripts/check_timing_flat.tcl HUB_CORNER=$(1) \
		HUB_HANDOFF=$(HANDOFF) HUB_CHECKS=$(HANDOFF)/margin RUN_LOG_NAME_STEM=margin_flat_$(1) \
	&& HUB_HANDOFF=$(HANDOFF) HUB_CORNER=$(1) HUB_MODEL_VIEW=raw HUB_MODEL_TOLERANCE=$(MODEL_TOLERANCE) \
		sta -no_splash -exit -threads 1 scripts/check_timing_model.tcl

# Delivered timing model of one corner against the flat block
model_check = $(HANDOFF_ORFS) CORNERS=$(1) run RUN_SCRIPT=scripts/check_timing_flat.tcl HUB_CORNER=$(1) \
		HUB_HANDOFF=$(HANDOFF) RUN_LOG_NAME_STEM=check_timing_flat_$(1) \
		> $(HANDOFF)/checks/timing_flat_$(1).log 2>&1 \
	&& HUB_HANDOFF=$(HANDOFF) HUB_CORNER=$(1) HUB_MODEL_TOLERANCE=$(MODEL_TOLERANCE) \
		sta -no_splash -exit -threads 1 scripts/check_timing_model.tcl > $(HANDOFF)/checks/timing_model_$(1).log 2>&1

.PHONY: handoff-views handoff-checks

handoff: $(FLOW_RESULTS)/6_final.gds
	@$(MAKE) --no-print-directory handoff-views
	@$(MAKE) --no-print-directory handoff-checks

# The views come from the final database alone, so handoff-views can also run on a copy of a
# finished build (FLOW_WORK=...) without starting a stage.
handoff-views:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/margin
	cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF)/hubnerite.gds
	cp $(FLOW_RESULTS)/6_final.v $(HANDOFF)/hubnerite.v
	cp $(FLOW_RESULTS)/scan_chains.tsv $(HANDOFF)/hubnerite_scan_chains.tsv
# Timing views and parasitics, one session for each corner
# The views SDC has neither driving cells nor port loads. write_timing_model would add the clock
# driver to every arc, and it bakes the output load into the clock-to-output delay, which the chip
# then adds again.
	grep -v -e '^set_driving_cell' -e '^set_load' constraints/func.sdc > $(FLOW_WORK)/objects/hubnerite_views.sdc
	@( $(call raw_view,slow) ) > $(HANDOFF)/margin/slow.log 2>&1 & slow=$$!; \
	( $(call raw_view,fast) ) > $(HANDOFF)/margin/fast.log 2>&1 & fast=$$!; \
	status=0; wait $$slow || status=1; wait $$fast || status=1; \
	grep -h -e '^handoff:' -e '^FAIL' -e '^Error' $(HANDOFF)/margin/slow.log $(HANDOFF)/margin/fast.log; \
	exit $$status
# Delivered SDCs, one session for each mode with both corners loaded
# The flow's SDCs source the sign-off command's helper, which the chip's sessions don't have, and
# count the port budgets from the mean arrival of whatever registers a session holds. The
# delivered copies name the register that the helper picks on the final layout instead.
	@( $(HANDOFF_ORFS) run RUN_SCRIPT=scripts/handoff_sdc.tcl HUB_MODE=func HUB_SDC=$(abspath constraints/func.sdc) \
		HUB_HANDOFF=$(abspath $(HANDOFF)) RUN_LOG_NAME_STEM=handoff_sdc_func ) > $(HANDOFF)/margin/sdc_func.log 2>&1 & func=$$!; \
	( $(HANDOFF_ORFS) run RUN_SCRIPT=scripts/handoff_sdc.tcl HUB_MODE=shift HUB_SDC=$(abspath constraints/shift.sdc) \
		HUB_HANDOFF=$(abspath $(HANDOFF)) RUN_LOG_NAME_STEM=handoff_sdc_shift ) > $(HANDOFF)/margin/sdc_shift.log 2>&1 & shift=$$!; \
	status=0; wait $$func || status=1; wait $$shift || status=1; \
	grep -h -e '^handoff_sdc:' -e '^Error' $(HANDOFF)/margin/sdc_func.log $(HANDOFF)/margin/sdc_shift.log; \
	exit $$status
# Margins of the raw views against the flat block with the delivered SDC
	@( $(call raw_margin,slow) ) >> $(HANDOFF)/margin/slow.log 2>&1 & slow=$$!; \
	( $(call raw_margin,fast) ) >> $(HANDOFF)/margin/fast.log 2>&1 & fast=$$!; \
	status=0; wait $$slow || status=1; wait $$fast || status=1; \
	grep -h -e '^timing model' -e '^FAIL' -e '^Error' $(HANDOFF)/margin/slow.log $(HANDOFF)/margin/fast.log; \
	exit $$status
	python3 scripts/handoff_margin.py $(HANDOFF) $(MODEL_TOLERANCE)
	$(HANDOFF_ORFS) run RUN_SCRIPT=scripts/handoff_abstract.tcl HUB_HANDOFF=$(HANDOFF) RUN_LOG_NAME_STEM=handoff_abstract
	$(MAKE) --no-print-directory base-reference BASE_REFERENCE=$(HANDOFF)/hubnerite_base_layers.ref
	python3 scripts/handoff_manifest.py $(HANDOFF) $(HUB_RUN)

# The kit's Liberty at SS, as the chip's own sessions read it
HANDOFF_LIBS = $(shell $(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')

# Checks of the views
# Every check runs, each report goes to $(HANDOFF)/checks, and the target fails if any failed.
handoff-checks:
	@mkdir -p $(HANDOFF)/checks
	@failed=""; \
	$(HANDOFF_ORFS) run RUN_SCRIPT=scripts/check_abstract.tcl HUB_HANDOFF=$(HANDOFF) \
		RUN_LOG_NAME_STEM=check_abstract > $(HANDOFF)/checks/abstract.log 2>&1 || failed="$$failed abstract"; \
	grep -h -e '^FAIL' -e '^Error' -e '^abstract:' $(HANDOFF)/checks/abstract.log; \
	( $(call model_check,slow) ) & slow=$$!; \
	( $(call model_check,fast) ) & fast=$$!; \
	wait $$slow || failed="$$failed timing_slow"; \
	wait $$fast || failed="$$failed timing_fast"; \
	for corner in slow fast; do \
		grep -h -e '^FAIL' -e '^Error' $(HANDOFF)/checks/timing_flat_$$corner.log \
			$(HANDOFF)/checks/timing_model_$$corner.log | head -5; \
		grep -h -e '^largest' -e '^timing model' $(HANDOFF)/checks/timing_model_$$corner.log; \
	done; \
	scripts/check_handoff_sdc.sh $(HANDOFF) $(HANDOFF_LIBS) || failed="$$failed sdc"; \
	python3 scripts/check_scan_chains.py $(HANDOFF)/hubnerite.v $(HANDOFF)/hubnerite_scan_chains.tsv \
		$(HANDOFF)/checks/scan_chains.txt > $(HANDOFF)/checks/scan_chains.log 2>&1 || failed="$$failed scan_chains"; \
	grep -h -e '^FAIL' -e '^scan chains:' -e 'chains traced' -e 'Error' $(HANDOFF)/checks/scan_chains.log; \
	if [ -n "$$failed" ]; then echo "handoff checks: FAILED:$$failed"; exit 1; fi; \
	echo "handoff checks: passed"

# The SDC check on a copy of the hand-off with the flow's own SDCs in place of the delivered ones,
# which it must fail
.PHONY: check-handoff-sdc-damage
check-handoff-sdc-damage:
	rm -rf $(FLOW_WORK)/damage/handoff
	mkdir -p $(FLOW_WORK)/damage/handoff
	cp $(HANDOFF)/hubnerite.v $(HANDOFF)/hubnerite_ss.spef $(FLOW_WORK)/damage/handoff/
	cp constraints/func.sdc $(FLOW_WORK)/damage/handoff/hubnerite_func.sdc
	cp constraints/shift.sdc $(FLOW_WORK)/damage/handoff/hubnerite_shift.sdc
	@if scripts/check_handoff_sdc.sh $(FLOW_WORK)/damage/handoff $(HANDOFF_LIBS); then \
		echo "check-handoff-sdc-damage: FAILED: the check passed the flow's own SDCs"; exit 1; fi
	@echo "check-handoff-sdc-damage: the check failed the flow's own SDCs, as it must"
