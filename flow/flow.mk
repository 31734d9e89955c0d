# Layout stages

STACK := build/stack
STACK_FILES := $(STACK)/asap7_tech_7m.lef $(STACK)/asap7_7m_rc.tcl $(STACK)/asap7_7m_layers.tcl
OUTLINE_TARGETS := flow/outlines/$(OUTLINE).tcl
FLOW_COMMON := flow/platform.tcl flow/targets.tcl $(OUTLINE_TARGETS) $(STACK_FILES)
FLOW_SDC := $(wildcard constraints/*.sdc)
PNR_TOOL = $(firstword $(PNR))
LOGS := $(BUILD)/logs

.PHONY: stack floorplan pdn place check-floorplan

# Seven-layer stack
$(STACK)/stack.hash: FORCE
	$(call update_stamp,$@,$(call content_hash,flow/stack/make_stack.tcl,true))

$(STACK_FILES) &: $(STACK)/stack.hash
	@echo "stack: deriving the seven-layer technology"
	tclsh flow/stack/make_stack.tcl
	@touch $(STACK_FILES)

stack: $(STACK_FILES)

# Floorplan, scan swap and taps
# Each stamp holds the hash of the stage's inputs, the previous database
# among them, and the thread count, because placement differs with it.
FLOORPLAN_INPUTS = flow/floorplan.tcl flow/scan.tcl $(FLOW_COMMON) $(FLOW_SDC) \
	$(BUILD)/1_synth.v $(wildcard tools/hooks/floorplan.tcl)

$(BUILD)/2_floorplan.hash: FORCE $(BUILD)/1_synth.v $(STACK_FILES)
	$(call update_stamp,$@,$(call content_hash,$(FLOORPLAN_INPUTS),$(PNR_TOOL)) threads $(THREADS))

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.hash
	@mkdir -p $(LOGS)
	@rm -f $@
	@echo "floorplan: $(LOGS)/2_floorplan.log"
	BUILD=$(BUILD) THREADS=$(THREADS) $(PNR) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 \
		|| { tail -20 $(LOGS)/2_floorplan.log; exit 1; }
	@grep -E '^(floorplan|scan):' $(LOGS)/2_floorplan.log
	@echo $(OUTLINE) > $(BUILD)/outline

floorplan: $(BUILD)/2_floorplan.odb

# Power grid
PDN_INPUTS = flow/pdn.tcl $(FLOW_COMMON) $(BUILD)/2_floorplan.odb $(wildcard tools/hooks/pdn.tcl)

$(BUILD)/3_pdn.hash: FORCE $(BUILD)/2_floorplan.odb
	$(call update_stamp,$@,$(call content_hash,$(PDN_INPUTS),$(PNR_TOOL)) threads $(THREADS))

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.hash
	@mkdir -p $(LOGS)
	@rm -f $@
	@echo "pdn: $(LOGS)/3_pdn.log"
	BUILD=$(BUILD) THREADS=$(THREADS) $(PNR) flow/pdn.tcl > $(LOGS)/3_pdn.log 2>&1 \
		|| { tail -20 $(LOGS)/3_pdn.log; exit 1; }
	@grep -E '^pdn:|PSM-0040' $(LOGS)/3_pdn.log

pdn: $(BUILD)/3_pdn.odb

# Placement, scan stitch and repair
PLACE_INPUTS = flow/place.tcl flow/scan.tcl $(FLOW_COMMON) $(FLOW_SDC) \
	$(BUILD)/3_pdn.odb $(wildcard tools/hooks/place.tcl)

$(BUILD)/4_place.hash: FORCE $(BUILD)/3_pdn.odb
	$(call update_stamp,$@,$(call content_hash,$(PLACE_INPUTS),$(PNR_TOOL)) threads $(THREADS))

$(BUILD)/4_place.odb $(BUILD)/4_place.def &: $(BUILD)/4_place.hash
	@mkdir -p $(LOGS)
	@rm -f $(BUILD)/4_place.odb $(BUILD)/4_place.def
	@echo "place: $(LOGS)/4_place.log"
	BUILD=$(BUILD) THREADS=$(THREADS) $(PNR) flow/place.tcl > $(LOGS)/4_place.log 2>&1 \
		|| { tail -20 $(LOGS)/4_place.log; exit 1; }
	@grep -E '^(place|scan):' $(LOGS)/4_place.log

place: $(BUILD)/4_place.odb

# Floorplan and scan targets on the placed design
# PLACED_LAYOUT names another placement, such as the other outline's, to
# judge against this outline's targets.
PLACED_LAYOUT ?= $(BUILD)/4_place.odb

check-floorplan: $(PLACED_LAYOUT)
	@mkdir -p $(LOGS)
	LAYOUT=$(PLACED_LAYOUT) $(PNR) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1; \
		status=$$?; grep '^check_floorplan:' $(LOGS)/check_floorplan.log; exit $$status

# Clock tree, routing, ECO and finish
# Detailed routing runs on its own pinned thread count.
ROUTE_THREADS ?= 8
KLAYOUT := klayout
OPENROAD := openroad
VIEW_CORNERS := SS TT FF
KLAYOUT_VERSION = $(shell $(KLAYOUT) -v 2>/dev/null)
OPENROAD_VERSION = $(shell $(OPENROAD) -version 2>/dev/null)
FLOW_HOME ?= /opt/orfs/flow
CELL_GDS = $(foreach tag,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

.PHONY: cts route eco finish views

# Clock tree and repair at SS and FF
CTS_INPUTS = flow/cts.tcl flow/modes.tcl scripts/sram_gate_rules.tcl $(FLOW_COMMON) $(FLOW_SDC) \
	$(BUILD)/4_place.odb $(wildcard tools/hooks/cts.tcl)

$(BUILD)/5_cts.hash: FORCE $(BUILD)/4_place.odb
	$(call update_stamp,$@,$(call content_hash,$(CTS_INPUTS),$(PNR_TOOL)) threads $(THREADS))

$(BUILD)/5_cts.odb: $(BUILD)/5_cts.hash
	@mkdir -p $(LOGS)
	@rm -f $@
	@echo "cts: $(LOGS)/5_cts.log"
	BUILD=$(BUILD) THREADS=$(THREADS) $(PNR) flow/cts.tcl > $(LOGS)/5_cts.log 2>&1 \
		|| { tail -20 $(LOGS)/5_cts.log; exit 1; }
	@grep -E '^cts:' $(LOGS)/5_cts.log
	@$(MAKE) --no-print-directory check-clock-tree-cts || { rm -f $@; exit 1; }

cts: $(BUILD)/5_cts.odb

# Global and detailed routing
ROUTE_INPUTS = flow/route.tcl flow/route_layers.tcl flow/modes.tcl $(FLOW_COMMON) $(FLOW_SDC) \
	$(BUILD)/5_cts.odb $(wildcard tools/hooks/route.tcl)

$(BUILD)/6_route.hash: FORCE $(BUILD)/5_cts.odb
	$(call update_stamp,$@,$(call content_hash,$(ROUTE_INPUTS),$(PNR_TOOL)) threads $(THREADS) $(ROUTE_THREADS))

$(BUILD)/6_route.odb $(BUILD)/6_route.def &: $(BUILD)/6_route.hash
	@mkdir -p $(LOGS)
	@rm -f $(BUILD)/6_route.odb $(BUILD)/6_route.def
	@echo "route: $(LOGS)/6_route.log"
	BUILD=$(BUILD) THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS) $(PNR) flow/route.tcl \
		> $(LOGS)/6_route.log 2>&1 || { tail -20 $(LOGS)/6_route.log; exit 1; }
	@grep -E '^route:' $(LOGS)/6_route.log

route: $(BUILD)/6_route.odb

# Timing ECO on the routed layout
ECO_INPUTS = flow/eco.tcl flow/modes.tcl $(FLOW_COMMON) $(FLOW_SDC) \
	$(BUILD)/6_route.odb $(wildcard tools/hooks/eco.tcl)

$(BUILD)/7_eco.hash: FORCE $(BUILD)/6_route.odb
	$(call update_stamp,$@,$(call content_hash,$(ECO_INPUTS),$(PNR_TOOL)) threads $(THREADS) $(ROUTE_THREADS))

$(BUILD)/7_eco.odb $(BUILD)/7_eco.def &: $(BUILD)/7_eco.hash
	@mkdir -p $(LOGS)
	@rm -f $(BUILD)/7_eco.odb $(BUILD)/7_eco.def
	@echo "eco: $(LOGS)/7_eco.log"
	BUILD=$(BUILD) THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS) $(PNR) flow/eco.tcl \
		> $(LOGS)/7_eco.log 2>&1 || { tail -20 $(LOGS)/7_eco.log; exit 1; }
	@grep -E '^eco:' $(LOGS)/7_eco.log

eco: $(BUILD)/7_eco.odb

# The ECO stage's script on the routed layout as it stands, without make's
# checks of the stages before it, for the faults of the ECO stage
.PHONY: eco-script
eco-script:
	@mkdir -p $(LOGS)
	@echo "eco-script: $(LOGS)/7_eco_script.log"
	@BUILD=$(BUILD) THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS) $(PNR) flow/eco.tcl \
		> $(LOGS)/7_eco_script.log 2>&1; status=$$?; \
		grep -E '^(eco:|Error)' $(LOGS)/7_eco_script.log; exit $$status

# Fill, checks, GDS and picture
FINISH_INPUTS = flow/finish.tcl flow/picture.tcl flow/klayout/def2gds.py \
	$(FLOW_COMMON) $(FLOW_SDC) $(STACK)/asap7_7m.lyt $(STACK)/asap7_7m.lyp \
	$(BUILD)/7_eco.odb $(wildcard tools/hooks/finish.tcl)
FINAL := $(BUILD)/8_final.odb $(BUILD)/8_final.def $(BUILD)/8_final.v $(BUILD)/8_final.gds

$(BUILD)/8_final.hash: FORCE $(BUILD)/7_eco.odb
	$(call update_stamp,$@,$(call content_hash,$(FINISH_INPUTS),$(PNR_TOOL)) threads $(THREADS) $(KLAYOUT_VERSION) $(OPENROAD_VERSION))

$(FINAL) &: $(BUILD)/8_final.hash
	@mkdir -p $(LOGS) $(BUILD)/reports
	@rm -f $(FINAL)
	@echo "finish: $(LOGS)/8_final.log"
	BUILD=$(BUILD) THREADS=$(THREADS) $(PNR) flow/finish.tcl > $(LOGS)/8_final.log 2>&1 \
		|| { tail -20 $(LOGS)/8_final.log; exit 1; }
	@grep -E '^finish:' $(LOGS)/8_final.log
	@echo "gds: $(LOGS)/8_gds.log"
	$(KLAYOUT) -zz -r flow/klayout/def2gds.py -rd def_file=$(BUILD)/8_final.def \
		-rd out_file=$(BUILD)/8_final.gds -rd lyt_file=$(STACK)/asap7_7m.lyt -rd top=mlsd \
		-rd cell_gds="$(CELL_GDS)" > $(LOGS)/8_gds.log 2>&1 \
		|| { rm -f $(BUILD)/8_final.gds; tail -20 $(LOGS)/8_gds.log; exit 1; }
	@grep '^def2gds:' $(LOGS)/8_gds.log
	QT_QPA_PLATFORM=offscreen LAYOUT=$(BUILD)/8_final.def IMAGE=$(BUILD)/reports/layout.png \
		$(OPENROAD) -no_splash -exit flow/picture.tcl > $(LOGS)/8_picture.log 2>&1 \
		|| { tail -20 $(LOGS)/8_picture.log; exit 1; }
	@grep '^picture:' $(LOGS)/8_picture.log

finish: $(BUILD)/8_final.gds

# Hand-off views, one session for each corner and mode
VIEWS_DIR := $(BUILD)/views
VIEWS_INPUTS = flow/views.tcl $(FLOW_COMMON) $(FLOW_SDC) $(BUILD)/8_final.odb $(BUILD)/8_final.v \
	$(BUILD)/8_final.gds $(wildcard tools/hooks/views.tcl)
VIEW_FILES := $(VIEWS_DIR)/mlsd.gds $(VIEWS_DIR)/mlsd.lef $(VIEWS_DIR)/mlsd.v $(VIEWS_DIR)/mlsd.pins \
	$(foreach mode,func shift,$(VIEWS_DIR)/mlsd_$(mode).sdc) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/mlsd_$(corner).lib $(VIEWS_DIR)/mlsd_$(corner).spef)

$(BUILD)/views.hash: FORCE $(BUILD)/8_final.odb
	$(call update_stamp,$@,$(call content_hash,$(VIEWS_INPUTS),$(PNR_TOOL)) threads $(THREADS))

$(VIEW_FILES) &: $(BUILD)/views.hash
	@mkdir -p $(LOGS) $(VIEWS_DIR)
	@rm -f $(VIEW_FILES)
	@set -e; for view in layout mode:func mode:shift $(addprefix corner:,$(VIEW_CORNERS)); do \
		kind=$${view%%:*}; value=$${view#*:}; log=$(LOGS)/views_$${view/:/_}.log; \
		echo "views: $$log"; \
		BUILD=$(BUILD) THREADS=$(THREADS) VIEW=$$kind MODE=$$value CORNER=$$value \
			$(PNR) flow/views.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		grep '^views:' $$log; \
	done
	cp $(BUILD)/8_final.gds $(VIEWS_DIR)/mlsd.gds
	@# Drop the writer's banner, so that the views name no tool
	@sed -i -e '1{/generated-by/d}' $(VIEWS_DIR)/mlsd.lef $(foreach mode,func shift,$(VIEWS_DIR)/mlsd_$(mode).sdc) \
		$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/mlsd_$(corner).lib)
	@# Say in each timing model that the SRAM arcs rest on typical-only views
	@sed -i -e '0,/^  comment : "";/s//  comment : "Arcs through the SRAMs rest on their typical-only models, derated by 10%, and are estimates.";/' \
		$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/mlsd_$(corner).lib)
	@# Date every view now, because a copied netlist keeps the date of its source
	@touch $(VIEW_FILES)

views: $(VIEW_FILES)
