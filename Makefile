# Polydeuces-RPR build: RTL checks, synthesis, layout and sign-off for both levels
SHELL := /bin/bash
LEVELS := rpr_span polydeuces

.PHONY: all ci ci-bench ci-cases $(addprefix ci-bench-,$(LEVELS)) bench clean signoff signoff-layouts \
  signoff-layout-rpr_span signoff-layout-polydeuces signoff-release \
  $(addprefix signoff-release-,$(LEVELS))

all: ci

include tools/tools.mk
include tools/checks.mk
-include flow/flow.mk
-include model/model.mk
include checks/flat.mk
include checks/chip_id.mk
-include checks/power.mk
-include tools/power_trace.mk
-include checks/power_duty.mk
-include checks/drc_extra.mk
-include checks/eco_checks.mk
-include flow/handoff.mk
-include tools/cut_through.mk
-include tools/tester.mk
-include flow/bond.mk
-include flow/eco.mk

# bench, design and lock checks of each level (the partition is tested by the top's bench)
bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench || exit 1; \
	done

# CI runs the sign-off command's RTL checks of each level, mutants included, and the protocol models beside
# the layout flow. The machine's 15 cores are split 6 + 6 + 3 + 2 between the four parts by default, and the
# cases at the chip's pins run once a part's slot is free. A part that fails does not stop the others, and
# make fails if any of them failed.
CI_JOBS ?= 6
CI_FLOW_THREADS ?= 3
CI_CHECKS ?= lock,design,bench,coverage,mutants

CI_MODEL_THREADS ?= 2

ci:
	$(MAKE) -k -j 4 --output-sync=line ci-bench ci-flow model chip-id ci-cases \
	  FLOW_THREADS=$(CI_FLOW_THREADS) SYNTH_THREADS=$(CI_FLOW_THREADS) CHECKS_THREADS=$(CI_FLOW_THREADS) \
	  MODEL_THREADS=$(CI_MODEL_THREADS)

ci-bench: $(addprefix ci-bench-,$(LEVELS))

# the cases at the chip's pins and their negative tests, one after another, then the negative test of the
# wide-line space deck
ci-cases:
	$(MAKE) cases cases-selftest tm2-space-selftest

$(addprefix ci-bench-,$(LEVELS)): ci-bench-%:
	time signoff run signoff/$*.toml -j $(CI_JOBS) --only $(CI_CHECKS) --out build/signoff/$*.ci

# Sign-off from the committed files: both levels to GDS, the sign-off command on each with its figures
# recorded, then the project's own checks on the final layouts, the hand-off views and the spare maps. The
# partition's sign-off runs while the top is laid out, since the top reads only the partition's own views.
# Every step runs and the target fails if any did; a level whose verdict is OPEN has only listed misses.
# Layouts repeat exactly at a fixed thread count, so they are built at this one.
SIGNOFF_THREADS := 8
SIGNOFF_SPAN_JOBS ?= 6

signoff-layouts: signoff-layout-rpr_span signoff-layout-polydeuces

signoff-layout-rpr_span:
	$(MAKE) FLOW_THREADS=$(SIGNOFF_THREADS) rpr_span-gds build/rpr_span/rpr_span.lef runs/rpr_span_route.png

signoff-layout-polydeuces:
	$(MAKE) FLOW_THREADS=$(SIGNOFF_THREADS) polydeuces-finish polydeuces-gds runs/polydeuces_route.png

signoff: signoff-layout-rpr_span
	mkdir -p build/signoff
	status=0; \
	signoff run signoff/rpr_span.toml --record -j $(SIGNOFF_SPAN_JOBS) --out build/signoff/rpr_span \
	  > build/signoff/rpr_span.log 2>&1 & span=$$!; \
	$(MAKE) signoff-layout-polydeuces || status=1; \
	wait $$span || status=1; \
	cat build/signoff/rpr_span.log; \
	[ $$status = 0 ] || exit 1; \
	signoff run signoff/polydeuces.toml --record --out build/signoff/polydeuces || status=1; \
	$(MAKE) flat-timing FLAT_TOP_DIR=build/signoff/polydeuces FLAT_SPAN_DIR=build/signoff/rpr_span || status=1; \
	$(MAKE) checks checks-selftest chip-id chip-id-selftest || status=1; \
	$(MAKE) cut-through-final cut-through-selftest || status=1; \
	$(MAKE) bond-list-check bond-list-selftest || status=1; \
	$(MAKE) tester-files tester-files-selftest || status=1; \
	$(MAKE) handoff handoff-selftest || status=1; \
	$(MAKE) spare-map-rpr_span spare-map-polydeuces spare-map-selftest gds-base-compare-selftest || status=1; \
	$(MAKE) revision-cells revision-cells-selftest || status=1; \
	$(MAKE) tm2-space-selftest || status=1; \
	exit $$status

# The release bars on the layouts that make signoff built, each level in its own folder, side by side with
# make -j 2. The kit's extra rules on the top's GDS are make drc-extra.
RELEASE_JOBS ?= 6

signoff-release: $(addprefix signoff-release-,$(LEVELS))

$(addprefix signoff-release-,$(LEVELS)): signoff-release-%:
	time signoff run signoff/$*.toml --release -j $(RELEASE_JOBS) --out build/signoff/$*.release

clean:
	rm -rf build/*
