# mlsd build
#
# make            synthesis through placement
# make ci         the checks of continuous integration
# make test       model self-test and testbench through the sign-off command
# make signoff    every level from a clean checkout to GDS, then the own
#                 checks, equivalence and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := place
THREADS ?= 4
BUILD := build/mlsd

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk

.PHONY: model-test bench test ci early function signoff

model-test:
	python3 model/selftest.py

bench:
	signoff run signoff/mlsd.toml --only lock,design,bench --out build/signoff/bench

test: model-test bench

early: $(BUILD)/4_place.def
	signoff run signoff/mlsd.toml --early $(BUILD)/4_place.def --out build/signoff/early

# Each step runs even when an earlier one failed, and the last line counts them
CI_STEPS := model-test function check-floorplan equiv early

function:
	signoff run signoff/mlsd.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "ci: $$step"; \
		if $(MAKE) --no-print-directory $$step; then \
			passed=$$((passed + 1)); echo "ci: $$step passed"; \
		else \
			failed=$$((failed + 1)); echo "ci: $$step FAILED"; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Whole sign-off, after the layout, the views, the project's own checks and
# the equivalence of the routed netlist
# Every part runs even when an earlier one failed, and the target fails when
# any of them failed. Only a last line of SIGNOFF PASS passes, because an open
# item leaves the command's exit status at 0. SIGNOFF_ARGS adds options such
# as --record or --release.
SIGNOFF_ARGS ?=
SIGNOFF_OUT ?= build/signoff/mlsd

signoff: finish views
	@failed=""; \
	$(MAKE) --no-print-directory checks || failed="$$failed checks"; \
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(BUILD)/8_final.odb || failed="$$failed equivalence"; \
	mkdir -p $(dir $(SIGNOFF_OUT)); \
	signoff run signoff/mlsd.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) 2>&1 | tee $(SIGNOFF_OUT).log; \
	tail -1 $(SIGNOFF_OUT).log | grep -q '^SIGNOFF PASS' || failed="$$failed sign-off"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: PASS own checks, equivalence and sign-off"
