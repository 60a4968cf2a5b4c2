# Polydeuces-RPR build: RTL checks, synthesis, layout and sign-off for both levels
SHELL := /bin/bash
LEVELS := rpr_span polydeuces

.PHONY: all ci ci-bench bench clean

all: ci

include tools/tools.mk
include tools/checks.mk
-include flow/flow.mk
-include model/model.mk
include checks/flat.mk

# bench, design and lock checks of each level (the partition is tested by the top's bench)
bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench || exit 1; \
	done

# the test command of the README: the bench of the top, the bench of the partition where it stands,
# then the partition's flow through placement with its checks and the early sign-off of both levels
ci: ci-bench ci-flow

ci-bench:
	signoff run signoff/rpr_span.toml --only lock,design,bench --out build/signoff/rpr_span.ci
	signoff run signoff/polydeuces.toml --only lock,design,bench --out build/signoff/polydeuces.ci

clean:
	rm -rf build/*
