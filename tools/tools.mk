SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

SYNTH_THREADS ?= 4
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 3600

KIT_LIB_DIR := /opt/orfs/flow/platforms/asap7/lib/NLDM
KIT_LIBS := $(foreach vt,LVT SLVT RVT,\
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(KIT_LIB_DIR)/fakeregfile_128x64.lib $(KIT_LIB_DIR)/fakeram7_64x256.lib

# synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_SDC := constraints/velvetleaf_ime_func.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

.PHONY: synth equiv-synth
synth: $(SYNTH_NETLIST)

$(BUILD)/stamps/synth.sum: tools/synth.tcl $(wildcard constraints/*.sdc) $(DESIGN_FILE) FORCE ; $(stamp)

$(SYNTH_NETLIST): $(BUILD)/stamps/rtl.sum $(BUILD)/stamps/synth.sum
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl \
	  $(TOP) $(SYNTH_DIR) $(SYNTH_THREADS) $(SYNTH_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@! grep 'SDC-002' $(SYNTH_DIR)/synth.log || { echo "synthesis: FAIL a constraint was not read"; rm -f $@; exit 1; }
	grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log || true
	sed -n '1,/^total/p' $(SYNTH_DIR)/cells.rpt

# equivalence of a netlist with the RTL; the checker refuses linked paths and inputs in its own folder
EQUIV_DIR := $(BUILD)/equiv
EQUIV_JOB := tools/equiv.yaml.in
EQUIV_CLOCKS := 'clk', 'apb_clk'
tools_comma := ,
EQUIV_QUOTED_LIBS = $(subst ' ','$(tools_comma) ',$(strip $(patsubst %,'%',$(KIT_LIBS) $(MACRO_LIBS))))

# run folder, netlist, hints, held inputs, outputs taken off both sides
define equiv_run
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTH) ref --top $(TOP) $(foreach lib,$(KIT_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	  $(foreach port,$(5),--remove-port $(port)) \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
	$(if $(5),python3 tools/drop_outputs.py $(2) $(TOP) $(1)/in/net.v $(5),cp $(2) $(1)/in/net.v)
	cp -r $(3) $(1)/in/hints
	sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBS@|$(EQUIV_QUOTED_LIBS)|" -e "s|@CLOCKS@|$(EQUIV_CLOCKS)|" \
	  -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" \
	  -e "$(if $(4),s|@HOLD@|constants: {$(4)}|,/@HOLD@/d)" $(EQUIV_JOB) > $(1)/job.yaml
	run=$$(realpath $(1)); cd $$run && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -E 'Verdict|Found difference|diagnosis' $$run/run.log; exit $$status
	touch $(1)/passed
endef

equiv-synth: $(EQUIV_DIR)/synth/passed

$(EQUIV_DIR)/synth/passed: $(SYNTH_NETLIST) $(BUILD)/stamps/rtl.sum $(EQUIV_JOB)
	$(call equiv_run,$(EQUIV_DIR)/synth,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages,,)

# the layout netlist once scan is stitched: shift held off, scan outputs left out on both sides
LAYOUT_NETLIST ?= $(BUILD)/pnr/$(TOP).v

.PHONY: equiv-layout
equiv-layout: $(EQUIV_DIR)/layout/passed

$(EQUIV_DIR)/layout/passed: $(LAYOUT_NETLIST) $(BUILD)/stamps/rtl.sum $(EQUIV_JOB) tools/drop_outputs.py
	$(call equiv_run,$(EQUIV_DIR)/layout,$(LAYOUT_NETLIST),$(SYNTH_DIR)/stages,scan_en: 0,scan_out)

# place and route
PNR_RUN := $(PNR) -exit
PNR_PLACE_HOOK := tools/hooks/place_report.tcl
PNR_CTS_HOOK := tools/hooks/cts_tree.tcl
PNR_ROUTE_HOOK := tools/hooks/route.tcl
PNR_ECO_HOOK := tools/hooks/eco.tcl

# gate-level runs of the project's own checks: four states from an unknown start, timing off
GATE_SIM_THREADS ?= 3
# $(call gate_sim,TOP,FILES,PLUSARGS)
gate_sim = $(SIM) sim -nospecify --threads $(GATE_SIM_THREADS) --seed 1 --top $(1) $(2) $(3)
PNR_VIEWS_HOOK := tools/hooks/views.tcl
