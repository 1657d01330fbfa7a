# layout flow to placement; each stage saves its database and reruns only when what it reads changes
PNR_DIR := $(BUILD)/pnr
PNR_REPORTS := $(PNR_DIR)/reports
PNR_STAMPS := $(BUILD)/stamps/pnr
FLOW_SDC := constraints/$(TOP)_flow.sdc
FLOW_SDC_FILES := $(FLOW_SDC) constraints/$(TOP)_func.sdc constraints/$(TOP)_common.sdc
FLOW_COMMON := flow/libraries.tcl $(FLOW_SDC_FILES) $(DESIGN_FILE)
OPENROAD ?= openroad

# the router runs each stage script; the place stage also sources a report hook if one is named
FLOW_ENV = TOP=$(TOP) NETLIST=$(SYNTH_NETLIST) SDC=$(FLOW_SDC) RESULTS_DIR=$(PNR_DIR) \
  REPORTS_DIR=$(PNR_REPORTS) RTL_FILES="$(RTL_FILES)" PLACE_HOOK=$(PNR_PLACE_HOOK) FLOORPLAN_SETTINGS=$(FLOORPLAN_SETTINGS) \
  SPARES_SETTINGS=$(SPARES_SETTINGS) CTS_START=$(CTS_START) PLACE_SETTINGS=$(PLACE_SETTINGS) CTS_SETTINGS=$(CTS_SETTINGS)

define pnr_stage
	@mkdir -p $(PNR_DIR) $(PNR_REPORTS)
	@echo "$(PNR_RUN) $(or $(2),flow/$(1).tcl)"
	@$(FLOW_ENV) $(PNR_RUN) $(or $(2),flow/$(1).tcl) > $(PNR_DIR)/$(notdir $(basename $@)).log 2>&1 \
	  || { tail -20 $(PNR_DIR)/$(notdir $(basename $@)).log; exit 1; }
	@grep -E '^(floorplan|scan swap|scan stitch|place|spares):' $(PNR_DIR)/$(notdir $(basename $@)).log || true
endef

.PHONY: floorplan scan_swap global_place scan_stitch place layout_picture check_floorplan

floorplan: $(PNR_DIR)/1_floorplan.odb
scan_swap: $(PNR_DIR)/2_scan_swap.odb
global_place: $(PNR_DIR)/3_global_place.odb
scan_stitch: $(PNR_DIR)/4_scan_stitch.odb
place: $(PNR_DIR)/5_place.odb

# the floorplan's own script and settings; a derivative has its own
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
FLOORPLAN_SETTINGS ?= flow/floorplan_settings.tcl
FLOORPLAN_PARTS := flow/floorplan_outline.tcl flow/floorplan_grid.tcl flow/floorplan_pins.tcl
$(PNR_STAMPS)/floorplan.sum: $(SYNTH_NETLIST) $(FLOW_COMMON) $(FLOORPLAN_SETTINGS) $(FLOORPLAN_SCRIPT) $(FLOORPLAN_PARTS) FORCE ; $(stamp)
$(PNR_DIR)/1_floorplan.odb: $(PNR_STAMPS)/floorplan.sum
	$(call pnr_stage,floorplan,$(FLOORPLAN_SCRIPT))

$(PNR_STAMPS)/scan_swap.sum: $(PNR_DIR)/1_floorplan.odb $(FLOW_COMMON) flow/scan_settings.tcl flow/scan_swap.tcl FORCE ; $(stamp)
$(PNR_DIR)/2_scan_swap.odb: $(PNR_STAMPS)/scan_swap.sum
	$(call pnr_stage,scan_swap)

$(PNR_STAMPS)/global_place.sum: $(PNR_DIR)/2_scan_swap.odb $(FLOW_COMMON) flow/place_settings.tcl flow/global_place.tcl FORCE ; $(stamp)
$(PNR_DIR)/3_global_place.odb: $(PNR_STAMPS)/global_place.sum
	$(call pnr_stage,global_place)

$(PNR_STAMPS)/scan_stitch.sum: $(PNR_DIR)/3_global_place.odb $(FLOW_COMMON) $(RTL_FILES) flow/scan_settings.tcl flow/scan_stitch.tcl FORCE ; $(stamp)
$(PNR_DIR)/4_scan_stitch.odb: $(PNR_STAMPS)/scan_stitch.sum
	$(call pnr_stage,scan_stitch)

PLACE_SETTINGS ?= flow/place_settings.tcl
$(PNR_STAMPS)/place.sum: $(PNR_DIR)/4_scan_stitch.odb $(FLOW_COMMON) $(sort flow/place_settings.tcl $(PLACE_SETTINGS)) flow/place.tcl $(PNR_PLACE_HOOK) FORCE ; $(stamp)
$(PNR_DIR)/5_place.odb: $(PNR_STAMPS)/place.sum
	$(call pnr_stage,place)

# each stage writes its DEF beside its database
$(PNR_DIR)/%.def: $(PNR_DIR)/%.odb ;
$(PNR_DIR)/$(TOP).v: $(PNR_DIR)/5_place.odb ;

# pictures of the placed layout, drawn from its DEF
layout_picture: $(PNR_REPORTS)/place.png
$(PNR_REPORTS)/place.png: $(PNR_DIR)/5_place.def flow/picture.tcl
	TOP=$(TOP) DEF=$< IMAGE=$@ CONGESTION_IMAGE=$(PNR_REPORTS)/place_congestion.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 || { tail -20 $(PNR_DIR)/picture.log; exit 1; }

# floorplan and scan targets on the placed layout and the flow's settings
check_floorplan: $(PNR_DIR)/2_scan_swap.def $(PNR_DIR)/5_place.def
	TOP=$(TOP) FLOORPLAN_DEF=$(PNR_DIR)/2_scan_swap.def PLACED_DEF=$(PNR_DIR)/5_place.def RTL_FILES="$(RTL_FILES)" \
	  FLOORPLAN_SETTINGS=$(FLOORPLAN_SETTINGS) \
	  $(OPENROAD) -no_splash -exit checks/floorplan_targets.tcl

# clock tree to GDS; the router's own commands for these stages come from hooks named in tools/
.PHONY: cts route eco final gds views final_picture pd_signoff
cts: $(PNR_DIR)/6_1_cts.odb
route: $(PNR_DIR)/6_2_route.odb
eco: $(PNR_DIR)/6_3_eco.odb
final: $(PNR_DIR)/6_final.odb
gds: $(PNR_DIR)/6_final.gds

FLOW_CORNERS := flow/corners.tcl $(FLOW_COMMON)

define pnr_hooked_stage
	@mkdir -p $(PNR_DIR) $(PNR_REPORTS)
	@echo "$(PNR_RUN) flow/$(1).tcl"
	@$(FLOW_ENV) STAGE_HOOK=$(2) $(PNR_RUN) flow/$(1).tcl > $(PNR_DIR)/$(notdir $(basename $@)).log 2>&1 \
	  || { tail -20 $(PNR_DIR)/$(notdir $(basename $@)).log; exit 1; }
	@grep -E '^$(1):' $(PNR_DIR)/$(notdir $(basename $@)).log || true
endef

# A new part places its spare cells after detailed placement, ahead of the clock tree, by a stage
# of its own; the tree then starts from that stage.
SPARES_SETTINGS ?=
CTS_START := $(if $(SPARES_SETTINGS),5_1_spares,5_place)
.PHONY: spares
spares: $(PNR_DIR)/5_1_spares.odb
$(PNR_STAMPS)/spares.sum: $(PNR_DIR)/5_place.odb flow/libraries.tcl $(FLOW_SDC_FILES) $(DESIGN_FILE) $(SPARES_SETTINGS) flow/spares.tcl FORCE ; $(stamp)
$(PNR_DIR)/5_1_spares.odb: $(PNR_STAMPS)/spares.sum
	$(call pnr_stage,spares)
$(PNR_DIR)/5_1_spares.def: $(PNR_DIR)/5_1_spares.odb ;

CTS_SETTINGS ?= flow/cts_settings.tcl
$(PNR_STAMPS)/cts.sum: $(PNR_DIR)/$(CTS_START).odb $(FLOW_CORNERS) $(sort flow/cts_settings.tcl $(CTS_SETTINGS)) flow/cts.tcl $(PNR_CTS_HOOK) FORCE ; $(stamp)
$(PNR_DIR)/6_1_cts.odb: $(PNR_STAMPS)/cts.sum
	$(call pnr_hooked_stage,cts,$(PNR_CTS_HOOK))

$(PNR_STAMPS)/route.sum: $(PNR_DIR)/6_1_cts.odb $(FLOW_CORNERS) flow/route_settings.tcl flow/route.tcl $(PNR_ROUTE_HOOK) FORCE ; $(stamp)
$(PNR_DIR)/6_2_route.odb: $(PNR_STAMPS)/route.sum
	$(call pnr_hooked_stage,route,$(PNR_ROUTE_HOOK))

$(PNR_STAMPS)/eco.sum: $(PNR_DIR)/6_2_route.odb $(FLOW_CORNERS) flow/route_settings.tcl flow/eco.tcl $(PNR_ROUTE_HOOK) FORCE ; $(stamp)
$(PNR_DIR)/6_3_eco.odb: $(PNR_STAMPS)/eco.sum
	$(call pnr_hooked_stage,eco,$(PNR_ROUTE_HOOK))

# a functional ECO makes its final layout from the grade's own, by the ECO's script
ifeq ($(ECO),)
$(PNR_STAMPS)/final.sum: $(PNR_DIR)/6_3_eco.odb $(FLOW_CORNERS) flow/route_settings.tcl flow/finish.tcl $(PNR_ROUTE_HOOK) FORCE ; $(stamp)
$(PNR_DIR)/6_final.odb: $(PNR_STAMPS)/final.sum
	$(call pnr_hooked_stage,finish,$(PNR_ROUTE_HOOK))
	$(if $(PART),@$(MAKE) --no-print-directory PART=$(PART) check_base_layers || { rm -f $@; exit 1; })
endif
$(PNR_DIR)/6_final.v $(PNR_DIR)/6_final.spef: $(PNR_DIR)/6_final.odb ;

# GDS from the final DEF and the kit's cells; the SRAM macros have no layout and stay black boxes
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L SL R,$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(KIT_DIR)/lef/fakeregfile_128x64.lef $(KIT_DIR)/lef/fakeram7_64x256.lef
KIT_GDS := $(foreach flavour,L SL R,$(KIT_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$< -rd out_file=$@ -rd top_name=$(TOP) \
	  -rd tech_file=$(KIT_DIR)/KLayout/asap7.lyt -rd lef_files="$(KIT_LEFS)" -rd gds_files="$(KIT_GDS)" \
	  -rd black_boxes="fakeram* fakeregfile*" > $(PNR_DIR)/gds.log 2>&1 || { tail -20 $(PNR_DIR)/gds.log; exit 1; }
	@grep '^gds:' $(PNR_DIR)/gds.log

# hand-off views: LEF abstract, Liberty at each corner in a session of its own, netlist, SPEF and SDC;
# the views time the ports from an SDC without driving cells, so that the top counts its own drivers once
VIEWS_DIR := $(PNR_DIR)/views
VIEW_CORNERS := ss tt ff
views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib) $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v \
  $(VIEWS_DIR)/$(TOP).spef

$(VIEWS_DIR)/$(TOP)_func.sdc: constraints/$(TOP)_func.sdc constraints/$(TOP)_common.sdc
	@mkdir -p $(VIEWS_DIR)
	cp constraints/$(TOP)_common.sdc $(VIEWS_DIR)/
	sed '/set_driving_cell/d' $< > $@

# The views are written from the extraction that sign-off makes of the final layout, by OpenROAD
# with the platform's cut resistance; the router's own extraction has none and came out faster.
$(VIEWS_DIR)/$(TOP).spef: $(PNR_DIR)/6_final.def flow/extract.tcl flow/libraries.tcl
	@mkdir -p $(VIEWS_DIR)
	TOP=$(TOP) DEF=$< SPEF=$@ $(OPENROAD) -no_splash -exit flow/extract.tcl > $(VIEWS_DIR)/extract.log 2>&1 \
	  || { rm -f $@; tail -20 $(VIEWS_DIR)/extract.log; exit 1; }
	@grep '^extract:' $(VIEWS_DIR)/extract.log

$(VIEWS_DIR)/$(TOP)_%.lib: $(PNR_DIR)/6_final.odb $(VIEWS_DIR)/$(TOP).spef $(VIEWS_DIR)/$(TOP)_func.sdc $(FLOW_CORNERS) flow/views.tcl $(PNR_VIEWS_HOOK)
	$(FLOW_ENV) SDC=$(VIEWS_DIR)/$(TOP)_func.sdc CORNER=$* VIEWS_DIR=$(VIEWS_DIR) STAGE_HOOK=$(PNR_VIEWS_HOOK) \
	  $(PNR_RUN) flow/views.tcl > $(VIEWS_DIR)/$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/$*.log; exit 1; }

# The abstract writer takes each pin's own wiring as an obstruction and its bloat joins those of
# neighbouring pins, so every pin lay under one, whatever its bloat factor.
# A router that takes an obstruction as another net's metal cannot reach such a pin.
ABSTRACT_OPTIONS ?=
$(PNR_STAMPS)/abstract_options.txt: FORCE
	@mkdir -p $(dir $@)
	@echo '$(ABSTRACT_OPTIONS)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_DIR)/$(TOP)_tt.lib $(PNR_DIR)/6_final.def flow/abstract_pins.py $(PNR_STAMPS)/abstract_options.txt
	@test -n "$(PYTHON_EXE)" || { echo "abstract pins: FAIL PYTHON_EXE names no Python with the klayout module"; exit 1; }
	$(PYTHON_EXE) flow/abstract_pins.py --lef $(VIEWS_DIR)/$(TOP)_raw.lef --tech-lef $(firstword $(KIT_LEFS)) \
	  --def $(PNR_DIR)/6_final.def --lefs "$(KIT_LEFS)" --out $@ $(ABSTRACT_OPTIONS)

$(VIEWS_DIR)/$(TOP).v: $(PNR_DIR)/6_final.v
	cp $< $@

# picture of the final layout
final_picture: $(PNR_REPORTS)/final.png
$(PNR_REPORTS)/final.png: $(PNR_DIR)/6_final.def flow/picture.tcl
	TOP=$(TOP) DEF=$< IMAGE=$@ CONGESTION_IMAGE=$(PNR_REPORTS)/final_congestion.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(PNR_DIR)/final_picture.log 2>&1 || { tail -20 $(PNR_DIR)/final_picture.log; exit 1; }

# timing and layout groups of sign-off on the final layout
PD_SIGNOFF_DIR := $(BUILD)/pd_signoff
pd_signoff: $(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.gds
	signoff run signoff/$(CONFIG).toml --only slack,clocks,electrical,placement,routing --out $(PD_SIGNOFF_DIR)

# the worst setup path of each part of the design at SS, on sign-off's extraction of the final layout
PATHS_SPEF ?= $(BUILD)/signoff/$(CONFIG)/parasitics/SS.spef
.PHONY: path_groups
path_groups: $(PNR_DIR)/6_final.def
	@test -f $(PATHS_SPEF) || { echo "path groups: FAIL no extraction $(PATHS_SPEF)"; exit 1; }
	$(FLOW_ENV) SDC=constraints/$(TOP)_func.sdc PATHS_SPEF=$(PATHS_SPEF) $(OPENROAD) -no_splash -exit flow/path_groups.tcl \
	  > $(PNR_REPORTS)/path_groups.log 2>&1 || { tail -20 $(PNR_REPORTS)/path_groups.log; exit 1; }
	cat $(PNR_REPORTS)/path_groups_SS.rpt
