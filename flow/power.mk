# Power table of the final block and the open fractions of its clock gates

POWER_SIGNOFF ?= build/signoff/hubnerite
POWER_INSTANCES ?= $(POWER_SIGNOFF)/power/instances.tsv
POWER_ACTIVITY ?= $(POWER_SIGNOFF)/activity/activity.tcl
POWER_REPORT ?= $(POWER_SIGNOFF)/report.json
POWER_LOG = $(FLOW_WORK)/logs/asap7/hubnerite/base/power_groups.log

.PHONY: power-table

# The table has no stage prerequisite, so it can also run on a copy of a finished build
# (FLOW_WORK=... POWER_SIGNOFF=...) without starting a stage. The slow corner's leakage comes
# from a session on two threads with SLOW_LIB_FILES alone.
power-table:
	@mkdir -p $(FLOW_REPORTS)
	@rm -f $(POWER_LOG) $(addprefix $(FLOW_REPORTS)/,power_groups.tsv power_table.rst power_table.tsv \
		clock_gates.rst clock_gates.tsv)
	@$(ORFS) NUM_CORES=2 run RUN_SCRIPT=scripts/power_groups.tcl RUN_LOG_NAME_STEM=power_groups \
		HUB_POWER_ODB=$(FLOW_RESULTS)/6_final.odb HUB_POWER_ACTIVITY=$(POWER_ACTIVITY) \
		HUB_POWER_GROUPS=$(FLOW_REPORTS)/power_groups.tsv > /dev/null 2>&1; \
	status=$$?; grep -h -s -e '^power_groups' -e '^FAIL' -e '^Error' $(POWER_LOG); exit $$status
	python3 scripts/power_table.py --instances $(POWER_INSTANCES) --groups $(FLOW_REPORTS)/power_groups.tsv \
		--activity $(POWER_ACTIVITY) --limits signoff/hubnerite.limits.toml --report $(POWER_REPORT) \
		--out-rst $(FLOW_REPORTS)/power_table.rst --out-tsv $(FLOW_REPORTS)/power_table.tsv \
		--gates-rst $(FLOW_REPORTS)/clock_gates.rst --gates-tsv $(FLOW_REPORTS)/clock_gates.tsv
