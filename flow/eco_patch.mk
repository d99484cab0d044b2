# Functional ECOs: patched copies of the design, their synthesis and their change files

# ECO_PATCH names the change in eco/. Its patches go onto a copy of rtl/, tb/, model/, tests/ and
# design.json in the build folder, in the order of ECO_PATCHES, and the patched generator writes the
# copy's cases. The copy's signoff-design.json gives the same design with paths from the
# repository's root, for the ECO's sign-off configuration.
ECO_PATCH ?= map-saturation
ECO_PATCHES ?= rtl model tb
ECO_COPY = build/eco/$(ECO_PATCH)
ECO_COPY_FLOW = $(ECO_COPY)/flow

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
