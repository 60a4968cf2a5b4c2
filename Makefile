# Polydeuces-RPR build: RTL checks, synthesis, layout and sign-off for both levels
SHELL := /bin/bash
LEVELS := rpr_span polydeuces

.PHONY: all ci ci-bench bench clean signoff signoff-layouts

all: ci

include tools/tools.mk
include tools/checks.mk
-include flow/flow.mk
-include model/model.mk
include checks/flat.mk
-include flow/handoff.mk
-include tools/cut_through.mk
-include tools/tester.mk
-include flow/bond.mk

# bench, design and lock checks of each level (the partition is tested by the top's bench)
bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench || exit 1; \
	done

# the test command of the README: the bench and its coverage of the partition where it stands and of the
# top, then the partition's flow with its checks and the early sign-off of both levels
ci: ci-bench ci-flow

ci-bench:
	signoff run signoff/rpr_span.toml --only lock,design,bench,coverage --out build/signoff/rpr_span.ci
	signoff run signoff/polydeuces.toml --only lock,design,bench,coverage --out build/signoff/polydeuces.ci

# Sign-off from the committed files: both levels to GDS, the sign-off command on each with its figures
# recorded, then the project's own checks on the final layouts and the hand-off views. Every step runs and
# the target fails if any did; a level whose verdict is OPEN has only listed misses. Layouts repeat exactly
# at a fixed thread count, so they are built at this one.
SIGNOFF_THREADS := 8

signoff-layouts:
	$(MAKE) FLOW_THREADS=$(SIGNOFF_THREADS) rpr_span-gds build/rpr_span/rpr_span.lef runs/rpr_span_route.png
	$(MAKE) FLOW_THREADS=$(SIGNOFF_THREADS) polydeuces-finish polydeuces-gds runs/polydeuces_route.png

signoff: signoff-layouts
	status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --record --out build/signoff/$$level || status=1; \
	done; \
	$(MAKE) flat-timing FLAT_TOP_DIR=build/signoff/polydeuces FLAT_SPAN_DIR=build/signoff/rpr_span || status=1; \
	$(MAKE) checks checks-selftest || status=1; \
	$(MAKE) cut-through-final cut-through-selftest || status=1; \
	$(MAKE) bond-list-check bond-list-selftest || status=1; \
	$(MAKE) tester-files tester-files-selftest || status=1; \
	$(MAKE) handoff handoff-selftest || status=1; \
	exit $$status

clean:
	rm -rf build/*
