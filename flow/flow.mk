# layout flow to placement; each stage saves its database and reruns only when what it reads changes
PNR_DIR := $(BUILD)/pnr
PNR_REPORTS := $(PNR_DIR)/reports
PNR_STAMPS := $(BUILD)/stamps/pnr
FLOW_SDC := constraints/$(TOP)_flow.sdc
FLOW_SDC_FILES := $(FLOW_SDC) constraints/$(TOP)_func.sdc constraints/$(TOP)_common.sdc
FLOW_COMMON := flow/libraries.tcl $(FLOW_SDC_FILES)
OPENROAD ?= openroad

# the router runs each stage script; the place stage also sources a report hook if one is named
FLOW_ENV = TOP=$(TOP) NETLIST=$(SYNTH_NETLIST) SDC=$(FLOW_SDC) RESULTS_DIR=$(PNR_DIR) \
  REPORTS_DIR=$(PNR_REPORTS) RTL_FILES="$(RTL_FILES)" PLACE_HOOK=$(PNR_PLACE_HOOK)

define pnr_stage
	@mkdir -p $(PNR_DIR) $(PNR_REPORTS)
	@echo "$(PNR_RUN) flow/$(1).tcl"
	@$(FLOW_ENV) $(PNR_RUN) flow/$(1).tcl > $(PNR_DIR)/$(notdir $(basename $@)).log 2>&1 \
	  || { tail -20 $(PNR_DIR)/$(notdir $(basename $@)).log; exit 1; }
	@grep -E '^(floorplan|scan swap|scan stitch|place):' $(PNR_DIR)/$(notdir $(basename $@)).log || true
endef

.PHONY: floorplan scan_swap global_place scan_stitch place layout_picture check_floorplan

floorplan: $(PNR_DIR)/1_floorplan.odb
scan_swap: $(PNR_DIR)/2_scan_swap.odb
global_place: $(PNR_DIR)/3_global_place.odb
scan_stitch: $(PNR_DIR)/4_scan_stitch.odb
place: $(PNR_DIR)/5_place.odb

$(PNR_STAMPS)/floorplan.sum: $(SYNTH_NETLIST) $(FLOW_COMMON) flow/floorplan_settings.tcl flow/floorplan.tcl FORCE ; $(stamp)
$(PNR_DIR)/1_floorplan.odb: $(PNR_STAMPS)/floorplan.sum
	$(call pnr_stage,floorplan)

$(PNR_STAMPS)/scan_swap.sum: $(PNR_DIR)/1_floorplan.odb $(FLOW_COMMON) flow/scan_settings.tcl flow/scan_swap.tcl FORCE ; $(stamp)
$(PNR_DIR)/2_scan_swap.odb: $(PNR_STAMPS)/scan_swap.sum
	$(call pnr_stage,scan_swap)

$(PNR_STAMPS)/global_place.sum: $(PNR_DIR)/2_scan_swap.odb $(FLOW_COMMON) flow/place_settings.tcl flow/global_place.tcl FORCE ; $(stamp)
$(PNR_DIR)/3_global_place.odb: $(PNR_STAMPS)/global_place.sum
	$(call pnr_stage,global_place)

$(PNR_STAMPS)/scan_stitch.sum: $(PNR_DIR)/3_global_place.odb $(FLOW_COMMON) $(RTL_FILES) flow/scan_settings.tcl flow/scan_stitch.tcl FORCE ; $(stamp)
$(PNR_DIR)/4_scan_stitch.odb: $(PNR_STAMPS)/scan_stitch.sum
	$(call pnr_stage,scan_stitch)

$(PNR_STAMPS)/place.sum: $(PNR_DIR)/4_scan_stitch.odb $(FLOW_COMMON) flow/place_settings.tcl flow/place.tcl $(PNR_PLACE_HOOK) FORCE ; $(stamp)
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
	  $(OPENROAD) -no_splash -exit checks/floorplan_targets.tcl

# clock tree to GDS; the router's own commands for these stages come from hooks named in tools/
.PHONY: cts route eco final gds views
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

$(PNR_STAMPS)/cts.sum: $(PNR_DIR)/5_place.odb $(FLOW_CORNERS) flow/cts_settings.tcl flow/cts.tcl $(PNR_CTS_HOOK) FORCE ; $(stamp)
$(PNR_DIR)/6_1_cts.odb: $(PNR_STAMPS)/cts.sum
	$(call pnr_hooked_stage,cts,$(PNR_CTS_HOOK))
