# Project checks beside sign-off

CHECK_LOGS := $(BUILD)/checks
CHECK_TIMEOUT ?= 1800
CHECK_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Choose the layouts under check
CHECK_LAYOUT ?= $(BUILD)/8_final.odb
CHECK_DEF ?= $(BUILD)/8_final.def
CHECK_GDS ?= $(BUILD)/8_final.gds
CHECK_NETLIST ?= $(BUILD)/8_final.v

# Take the parasitics of the views where they exist
# A % in CHECK_SPEF stands for the corner. Build the views before the checks,
# because a SPEF older than the layout no longer matches its nets.
CHECK_SPEF ?= $(if $(wildcard $(BUILD)/views/mlsd_TT.spef),$(BUILD)/views/mlsd_%.spef)
CTS_LAYOUT ?= $(BUILD)/5_cts.odb
FLOORPLAN_LAYOUT ?= $(BUILD)/2_floorplan.odb
CLOCK_TREE_LAYOUT ?= $(CHECK_LAYOUT)
CLOCK_TREE_SPEF ?= $(CHECK_SPEF)
CLOCK_TREE_CORNERS ?= SS TT FF
CONTROL_X_RTL ?= rtl

# Hold the skew to the aim of release 1.1 at SS and to release 1.0's figures
# at TT and FF, all within the specification's 80 ps
CLOCK_TREE_SKEW_SS ?= 64
CLOCK_TREE_SKEW_TT ?= 51.3
CLOCK_TREE_SKEW_FF ?= 37.6

CHECKS := check-no-upper-metal check-vt-share check-utilization-floorplan check-utilization \
	check-clock-tree report-tracks check-scan-shift check-control-x check-control-x-netlist \
	check-sram-gates check-abstract

.PHONY: checks check-clock-tree-cts compare-build damage-sram-gates damage-port-buffer report-power check-sram-duty report-route-use report-drop $(CHECKS)

# Run a layout session, show its own lines as they come and fail where it
# ends without a verdict
# Arguments: script name, environment settings, log name
define check_session
	@mkdir -p $(CHECK_LOGS)
	@echo "$(1): log in $(CHECK_LOGS)/$(3).log"
	@$(2) timeout $(CHECK_TIMEOUT) $(PNR) scripts/$(1).tcl 2>&1 | tee $(CHECK_LOGS)/$(3).log \
		| grep --line-buffered '^$(1):'; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 0 ]; then \
		grep -q '^$(1): FAIL' $(CHECK_LOGS)/$(3).log \
			|| echo "$(1): FAIL the session ended with $$status (124 is the time limit), see $(CHECK_LOGS)/$(3).log"; \
		exit 1; \
	fi; \
	grep -q '^$(1): PASS' $(CHECK_LOGS)/$(3).log \
		|| { echo "$(1): FAIL the session gave no verdict, see $(CHECK_LOGS)/$(3).log"; exit 1; }
endef

# Run every check to its end, then give the verdict
checks:
	@failed=""; \
	for check in $(CHECKS); do \
		$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL$$failed"; exit 1; fi; \
	echo "checks: PASS $(words $(CHECKS)) checks"

# Check for shapes above M7
check-no-upper-metal:
	@mkdir -p $(CHECK_LOGS)
	@timeout $(CHECK_TIMEOUT) $(CHECK_PYTHON) scripts/check_no_upper_metal.py $(CHECK_GDS)

# Count the SLVT share
check-vt-share:
	@timeout $(CHECK_TIMEOUT) python3 scripts/check_vt_share.py $(CHECK_DEF)

# Check utilization at the floorplan and of the layout
check-utilization-floorplan:
	$(call check_session,check_utilization,LAYOUT=$(FLOORPLAN_LAYOUT) STAGE=floorplan,utilization_floorplan)

check-utilization:
	$(call check_session,check_utilization,LAYOUT=$(CHECK_LAYOUT) STAGE=placed,utilization)

# Check insertion delay and skew, one session per corner
check-clock-tree:
	@mkdir -p $(CHECK_LOGS)
	@failed=""; \
	for corner in $(CLOCK_TREE_CORNERS); do \
		$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-clock-tree-corner CORNER=$$corner || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "check_clock_tree: FAIL at$$failed"; exit 1; fi; \
	echo "check_clock_tree: PASS at $(CLOCK_TREE_CORNERS)"

.PHONY: check-clock-tree-corner
check-clock-tree-corner:
	$(call check_session,check_clock_tree,LAYOUT=$(CLOCK_TREE_LAYOUT) SPEF=$(subst %,$(CORNER),$(CLOCK_TREE_SPEF)) CORNER=$(CORNER) MAX_SKEW_PS=$(CLOCK_TREE_SKEW_$(CORNER)),clock_tree_$(CORNER))

# Check the tree right after its stage, with estimated parasitics
check-clock-tree-cts:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-clock-tree CLOCK_TREE_LAYOUT=$(CTS_LAYOUT) CLOCK_TREE_SPEF=

# Check the fan-in of every SRAM clock pin: buffers and the SRAM's own gate
check-sram-gates:
	$(call check_session,check_sram_gates,LAYOUT=$(CHECK_LAYOUT),sram_gates)

# Check the abstract: M1 to M7 covered over the outline but for the pins'
# access, every listed port in place, the size of the die
ABSTRACT_LEF ?= $(BUILD)/views/mlsd.lef

check-abstract:
	@timeout $(CHECK_TIMEOUT) python3 scripts/check_abstract.py --lef $(ABSTRACT_LEF) \
		--pins $(BUILD)/views/mlsd.pins --def $(CHECK_DEF) --tech $(STACK)/asap7_tech_7m.lef \
		|| { status=$$?; [ $$status -ne 124 ] || echo "check_abstract: FAIL ran over $(CHECK_TIMEOUT) s"; exit 1; }

# Damage a copy of the final layout for the faults of the check above:
# DAMAGE=enable_moved or unit_gate
damage-sram-gates:
	DAMAGE=$(DAMAGE) LAYOUT=$(CHECK_LAYOUT) $(PNR) tests/faults/damage_sram_gates.tcl

# Compare this outline's build with another build of the same outline, byte
# for byte but for the dates in the GDS headers: REFERENCE_BUILD=folder
compare-build:
	@test -n "$(REFERENCE_BUILD)" || { echo "compare_builds: FAIL REFERENCE_BUILD is not set"; exit 1; }
	@python3 scripts/compare_builds.py $(BUILD) $(REFERENCE_BUILD)

# Leave a signal port of the routed layout bare, in place, with its net kept
# from repairs, for the fault of the ECO stage's port-buffer guard
damage-port-buffer:
	LAYOUT=$(BUILD)/6_route.odb $(PNR) tests/faults/bare_port.tcl

# Power at one corner (POWER_CORNER) with the activity of the level's
# sign-off run, for the top's budget; after the sign-off run
POWER_CORNER ?= TT
POWER_ACTIVITY ?= build/signoff/$(notdir $(BUILD))/activity/activity.tcl
# The specification's fixed SRAM power: 2 mW for each of the six reference
# SRAMs and 1 mW for each of the three others
POWER_MACRO_MW ?= 15.0

report-power:
	@mkdir -p $(CHECK_LOGS)
	@LAYOUT=$(CHECK_DEF) CORNER=$(POWER_CORNER) SPEF=$(BUILD)/views/mlsd_$(POWER_CORNER).spef \
		ACTIVITY=$(POWER_ACTIVITY) MACRO_MW=$(POWER_MACRO_MW) timeout $(CHECK_TIMEOUT) \
		$(OPENROAD) -no_splash -exit scripts/report_power.tcl > $(CHECK_LOGS)/power_$(POWER_CORNER).log 2>&1; \
		status=$$?; grep '^report_power:' $(CHECK_LOGS)/power_$(POWER_CORNER).log; \
		grep -q '^report_power: PASS' $(CHECK_LOGS)/power_$(POWER_CORNER).log && exit $$status; \
		echo "report_power: FAIL no figure, see $(CHECK_LOGS)/power_$(POWER_CORNER).log"; exit 1

# Each SRAM clock pin's toggle rate against its chip enable's duty, in the
# activity of the level's sign-off run
check-sram-duty:
	@python3 scripts/sram_duty.py $(POWER_ACTIVITY)

# Report the track use of the grid and the signals
report-tracks:
	$(call check_session,report_tracks,LAYOUT=$(CHECK_LAYOUT) TABLE=$(CHECK_LOGS)/tracks.txt,tracks)

# Global-route use by layer over the metric array's cells, of a placed
# (ROUTE_USE_LAYOUT=$(BUILD)/4_place.odb) or clock-tree layout; the log
# name keeps runs of several layouts apart
ROUTE_USE_LAYOUT ?= $(CTS_LAYOUT)
ROUTE_USE_NAME ?= route_use_$(basename $(notdir $(ROUTE_USE_LAYOUT)))

report-route-use:
	$(call check_session,report_route_use,LAYOUT=$(ROUTE_USE_LAYOUT) GUIDES=$(CHECK_LOGS)/$(ROUTE_USE_NAME).guide,$(ROUTE_USE_NAME))

# Static drop at SS of a placed or later layout, fed at the M7 strap ends, at
# a switching activity of 0.1, for comparing layouts
DROP_LAYOUT ?= $(BUILD)/4_place.odb
DROP_NAME ?= drop_$(basename $(notdir $(DROP_LAYOUT)))

report-drop:
	$(call check_session,report_drop,LAYOUT=$(DROP_LAYOUT) WORK=$(CHECK_LOGS)/$(DROP_NAME),$(DROP_NAME))

# Shift through every chain
check-scan-shift:
	@mkdir -p $(CHECK_LOGS)
	@PNR="$(PNR)" SIM="$(SIM)" python3 scripts/check_scan_shift.py $(CHECK_LAYOUT) --work $(CHECK_LOGS)/scan_shift

# Check the control outputs after reset
check-control-x:
	@mkdir -p $(CHECK_LOGS)
	@SIM="$(SIM)" python3 scripts/check_control_x.py --rtl $(CONTROL_X_RTL) --work $(CHECK_LOGS)/control_x

check-control-x-netlist:
	@mkdir -p $(CHECK_LOGS)
	@SIM="$(SIM)" python3 scripts/check_control_x.py --netlist $(CHECK_NETLIST) --work $(CHECK_LOGS)/control_x_netlist
