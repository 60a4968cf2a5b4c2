# Polydeuces-RPR build: RTL checks, synthesis, layout and sign-off for both levels
SHELL := /bin/bash
LEVELS := rpr_span polydeuces

.PHONY: all ci bench early check-targets signoff clean

all: ci

include tools/tools.mk
-include flow/flow.mk
-include model/model.mk

# bench, design and lock checks of each level (the partition is tested by the top's bench)
bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench || exit 1; \
	done

clean:
	rm -rf build/*
