# Hubnerite-LA: simulation, flow and sign-off entry points
SIGNOFF_CONFIG := signoff/hubnerite.toml

.PHONY: all test cases bench mutants early signoff clean

all: test

include flow/flow.mk

# the test command that CI runs
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants
	$(MAKE) reset-stream-bench
	$(MAKE) ci-place
	$(MAKE) ci-check
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb

# stimulus and expected output of every bench run, from the reference model
cases:
	python3 model/test_model.py
	python3 model/gen_cases.py

bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants

# core resets at every phase of a full-rate input stream, at 16 and 32 lanes
.PHONY: reset-stream-bench
reset-stream-bench:
	scripts/reset_stream_bench.sh build/reset_stream

early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb

clean:
	rm -rf build/flow build/signoff
