# mlsd build
#
# make                    synthesis through placement
# make ci                 the checks of continuous integration
# make test               model self-test and testbench through the sign-off command
# make signoff            the standard outline from a clean checkout to GDS, with
#                         the own checks, equivalence and sign-off of mlsd
# make signoff-compact    the same for the compact outline, a candidate that is
#                         not signed off, against mlsd_compact
#
# OUTLINE selects the outline: standard (the default, release 2.0's, signed
# off) or compact (release 2.1's). Each has its targets file in
# flow/outlines/, its build folder and its sign-off configuration.

SHELL := /bin/bash
.DEFAULT_GOAL := place
THREADS ?= 4
OUTLINE ?= standard
CONFIG_standard := mlsd
CONFIG_compact := mlsd_compact
CONFIG := $(CONFIG_$(OUTLINE))
ifeq ($(CONFIG),)
$(error OUTLINE is "$(OUTLINE)": standard or compact)
endif
BUILD := build/$(CONFIG)
export OUTLINE

# A build folder holds one outline, named in its outline file at the floorplan
BUILT_OUTLINE := $(strip $(shell cat $(BUILD)/outline 2>/dev/null))
ifneq ($(BUILT_OUTLINE),)
ifneq ($(BUILT_OUTLINE),$(OUTLINE))
$(error $(BUILD) holds the $(BUILT_OUTLINE) outline, not $(OUTLINE))
endif
endif

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk

.PHONY: model-test bench test ci early function signoff check-port-sets check-sram-test-mode bench-eight-lanes

model-test:
	python3 model/selftest.py

bench:
	signoff run signoff/mlsd.toml --only lock,design,bench --out build/signoff/bench

test: model-test bench

early: $(BUILD)/4_place.def
	signoff run signoff/$(CONFIG).toml -D build=$(BUILD) --early $(BUILD)/4_place.def --out build/signoff/early_$(CONFIG)

# The compact outline's placement, floorplan check and early sign-off
.PHONY: place-compact check-floorplan-compact early-compact
place-compact check-floorplan-compact early-compact:
	@$(MAKE) --no-print-directory $(patsubst %-compact,%,$@) OUTLINE=compact

# Metric-array port sets against the schedule model, at twelve and eight lanes
check-port-sets:
	@SIM="$(SIM)" python3 scripts/check_port_sets.py --work $(BUILD)/checks/port_sets

# Each SRAM wrapper's enable in test mode, counted in an RTL run of the
# bench's test-mode sequence; SRAM_TEST_PLUSARGS runs another entry
SRAM_TEST_PLUSARGS ?=

check-sram-test-mode:
	@SIM="$(SIM)" python3 scripts/check_sram_test_mode.py --work $(BUILD)/checks/sram_test_mode \
		$(if $(SRAM_TEST_PLUSARGS),--plusargs "$(SRAM_TEST_PLUSARGS)")

# The bench at eight lanes, on a copy of the RTL whose top defaults to eight
EIGHT_LANES := $(BUILD)/eight_lanes
EIGHT_LANES_TESTS ?= workload lengths b2b512 overflow core_reset table_period stall_release

bench-eight-lanes:
	@rm -rf $(EIGHT_LANES) && mkdir -p $(EIGHT_LANES)/rtl
	@cp rtl/*.sv $(EIGHT_LANES)/rtl/
	@sed -i 's/parameter int LANES = 12/parameter int LANES = 8/' $(EIGHT_LANES)/rtl/mlsd.sv
	@grep -q 'parameter int LANES = 8' $(EIGHT_LANES)/rtl/mlsd.sv || { echo "bench-eight-lanes: FAIL no LANES default in the top"; exit 1; }
	@ls $(EIGHT_LANES)/rtl/*.sv tb/macros/*.sv tb/mlsd_tb_pkg.sv tb/mlsd_tb.sv > $(EIGHT_LANES)/files.f
	@failed=""; for test in $(EIGHT_LANES_TESTS); do \
		$(call sim_bench,$(EIGHT_LANES)/files.f,8,+test=$$test) > $(EIGHT_LANES)/$$test.log 2>&1; status=$$?; \
		if [ $$status -eq 0 ] && tail -1 $(EIGHT_LANES)/$$test.log | grep -q 'BENCH PASS'; then \
			echo "bench-eight-lanes: $$test passed"; \
		else echo "bench-eight-lanes: $$test FAILED, see $(EIGHT_LANES)/$$test.log"; failed="$$failed $$test"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-eight-lanes: FAIL$$failed"; exit 1; fi; \
	echo "bench-eight-lanes: PASS $(words $(EIGHT_LANES_TESTS)) runs at eight lanes"

# Each step runs even when an earlier one failed, and the last line counts them
CI_STEPS := model-test check-port-sets check-sram-test-mode bench-eight-lanes function check-floorplan equiv early \
	check-floorplan-compact early-compact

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

# Whole sign-off: the layout and views, the own checks, the equivalence of
# the routed netlist with the RTL and the sign-off configuration, then each
# SRAM clock pin's toggle rate in that run's activity against its chip
# enable's duty, and the power at TT for the top's budget
# Every part runs even when an earlier one failed, and the target fails when
# any of them failed. An open item leaves the command's exit status at 0, so
# the verdict is read from its report: the standard outline passes only on
# SIGNOFF PASS; the compact outline, a candidate with its die-area and power
# goals open, passes only on SIGNOFF OPEN with those goals as its open items
# and its rows in signoff/pending, so that any other failure fails the target.
# SIGNOFF_ARGS adds options such as --record or --release to the sign-off run.
SIGNOFF_ARGS ?=
SIGNOFF_OUT ?= build/signoff/$(CONFIG)
SIGNOFF_EXPECT_standard := --verdict PASS
SIGNOFF_EXPECT_compact := --verdict OPEN --open goals:die_area_um2 --open goals:power_mw
SIGNOFF_DONE_standard := signoff: PASS own checks, equivalence, sign-off, SRAM duty and power; mlsd, the standard outline, is signed off
SIGNOFF_DONE_compact := signoff: PASS as a candidate: own checks, equivalence, SRAM duty and power pass, and sign-off is OPEN on the die-area and power goals alone; mlsd_compact, the compact outline, is NOT signed off

.PHONY: signoff-layout signoff-compact

signoff:
	@$(MAKE) --no-print-directory finish views || { echo "signoff: FAIL in the layout of the $(OUTLINE) outline"; exit 1; }
	@$(MAKE) --no-print-directory signoff-layout

signoff-compact:
	@$(MAKE) --no-print-directory signoff OUTLINE=compact

# The same on a layout already built
signoff-layout:
	@failed=""; \
	$(MAKE) --no-print-directory checks || failed="$$failed checks"; \
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(BUILD)/8_final.odb || failed="$$failed equivalence"; \
	mkdir -p $(dir $(SIGNOFF_OUT)); \
	signoff run signoff/$(CONFIG).toml -D build=$(BUILD) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) 2>&1 | tee $(SIGNOFF_OUT).log; \
	python3 scripts/signoff_verdict.py --log $(SIGNOFF_OUT).log --report $(SIGNOFF_OUT)/report.json \
		--pending signoff/pending --config $(CONFIG) $(SIGNOFF_EXPECT_$(OUTLINE)) || failed="$$failed sign-off"; \
	for after in check-sram-duty report-power; do \
		$(MAKE) --no-print-directory $$after POWER_ACTIVITY=$(SIGNOFF_OUT)/activity/activity.tcl || failed="$$failed $$after"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed ($(OUTLINE) outline, $(CONFIG))"; exit 1; fi; \
	echo "$(SIGNOFF_DONE_$(OUTLINE))"
