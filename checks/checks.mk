# targets of the specification that the sign-off command does not measure
CHECKS_DIR := $(BUILD)/checks
OWN_CHECKS := check_clock_tree check_slvt_share check_scan_flush check_reset_xcheck check_views_match check_abstract_match \
  check_top_trial

# a speed grade must fit the released part's slot, and an ECO its grade's, so their abstracts' pins
# are held to the released ones
ifneq ($(GRADE)$(ECO),)
OWN_CHECKS += check_dropin_match
endif

# the spare clusters and the taped-out base layers, in every layout from the spare cells on
ifneq ($(filter spares eco2,$(ECO)),)
OWN_CHECKS += check_spare_cells check_base_layers
endif

# a new part places its own clusters, and its signed-off layout is its taped-out base layers
ifneq ($(PART),)
OWN_CHECKS += check_spare_cells check_base_layers
endif

# Each check judges the final layout or netlist, or the latest stage until the flow has made
# one, and prints which it read. A layout or netlist can be named instead.
CLOCK_DEF ?=
SLVT_DEF ?=
CHECK_NETLIST ?=
SCAN_REPORT ?= $(PNR_DIR)/4_scan_stitch.log
check_netlist = $(or $(CHECK_NETLIST),$$(ls $(PNR_DIR)/6_final.v 2>/dev/null || echo $(PNR_DIR)/$(TOP).v))

.PHONY: own-checks $(OWN_CHECKS)

# every check runs, and any miss fails the group
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	echo "own checks failed:$${failed:- none}"; \
	test -z "$$failed"

# insertion delay, skew and port registers at every corner in both modes
check_clock_tree:
	TOP=$(TOP) RESULTS_DIR=$(PNR_DIR) CLOCK_DEF=$(CLOCK_DEF) CLOCK_RESULTS=$(CHECKS_DIR)/clock_tree CLK_PERIOD_NS=$(CLK_PERIOD_NS) \
	  SIGNOFF_PARASITICS=$(BUILD)/signoff/$(CONFIG)/parasitics TIMER=$(OPENROAD) \
	  $(OPENROAD) -no_splash -exit checks/clock_tree.tcl

# Liberty views against the routed block's own timing at every corner, in the views' constraints
# and again with the locked port drivers of the functional constraints
VIEWS_PARASITICS ?= $(BUILD)/signoff/$(CONFIG)/parasitics
check_views_match:
	TOP=$(TOP) VIEWS_DIR=$(VIEWS_DIR) VIEWS_RESULTS=$(CHECKS_DIR)/views_match VIEWS_LAYOUT=$(PNR_DIR)/6_final.def \
	  VIEWS_SDC=$(VIEWS_DIR)/$(TOP)_func.sdc VIEWS_LOCKED_SDC=constraints/$(TOP)_func.sdc VIEWS_SPEF=$(VIEWS_DIR)/$(TOP).spef \
	  SIGNOFF_PARASITICS=$(VIEWS_PARASITICS) TIMER=$(OPENROAD) \
	  $(OPENROAD) -no_splash -exit checks/views_match.tcl

# the LEF abstract against the final layout: outline, pins and their plan, obstructions
ABSTRACT_LEF ?= $(VIEWS_DIR)/$(TOP).lef
PIN_ORDER_SLICE := $(shell sed -n 's/^set pin_order_slice //p' $(FLOORPLAN_SETTINGS))
check_abstract_match:
	@test -n "$(PYTHON_EXE)" || { echo "abstract match: FAIL PYTHON_EXE names no Python with the klayout module"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/abstract_match
	@$(PYTHON_EXE) checks/abstract_match.py --top $(TOP) --lef $(ABSTRACT_LEF) --def $(PNR_DIR)/6_final.def \
	  --gds $(PNR_DIR)/6_final.gds --kit-lefs "$(KIT_LEFS)" --stream-map $(KIT_DIR)/KLayout/asap7.lyt \
	  --pin-order-slice $(PIN_ORDER_SLICE) \
	  > $(CHECKS_DIR)/abstract_match/run.log 2>&1; status=$$?; \
	cat $(CHECKS_DIR)/abstract_match/run.log; exit $$status

# The grade's LEF against the released grade's: size and every pin's direction, use, layer and
# shapes, exactly. The released grade's views come from its own build folder.
DROPIN_LEF ?= $(VIEWS_DIR)/$(TOP).lef
DROPIN_REFERENCE ?= build/pnr/views/$(TOP).lef
.PHONY: check_dropin_match
check_dropin_match:
	@mkdir -p $(CHECKS_DIR)/dropin_match
	@python3 checks/dropin_match.py --lef $(DROPIN_LEF) --reference $(DROPIN_REFERENCE) \
	  > $(CHECKS_DIR)/dropin_match/run.log 2>&1; status=$$?; \
	cat $(CHECKS_DIR)/dropin_match/run.log; exit $$status

# Count and mix of the clusters, the 15 um reach from every placed cell (but in the grade's
# waived boxes), unused inputs on their cluster's tie net and outputs open, and no spare pin on a
# clock net or scan chain. A cluster count can be required. A part has waivers of its own.
SPARE_MIN_CLUSTERS ?=
SPARE_WAIVERS ?= $(if $(PART),derivative/$(PART)/reach_waivers.txt,eco/spares/reach_waivers.txt)
SPARE_CONFIG ?= $(if $(PART),$(GRADE_CONFIG),$(GRADE_CONFIG)_spares)
.PHONY: check_spare_cells
check_spare_cells:
	@mkdir -p $(CHECKS_DIR)/spare_cells
	@python3 checks/spare_cells.py --def $(PNR_DIR)/6_final.def --lef $(KIT_LEFS) \
	  --waivers $(SPARE_WAIVERS) --config $(SPARE_CONFIG) \
	  $(if $(SPARE_MIN_CLUSTERS),--min-clusters $(SPARE_MIN_CLUSTERS)) \
	  > $(CHECKS_DIR)/spare_cells/run.log 2>&1; status=$$?; \
	cat $(CHECKS_DIR)/spare_cells/run.log; exit $$status

# SLVT share of the instances
check_slvt_share:
	TOP=$(TOP) RESULTS_DIR=$(PNR_DIR) SLVT_DEF=$(SLVT_DEF) $(OPENROAD) -no_splash -exit checks/slvt_share.tcl

# The kit ships models of its R flavour only, so the L and SL flavours are made from them by
# name. Their functions are the same in every flavour.
KIT_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS := $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)
CELL_MODELS := $(CHECKS_DIR)/cells/asap7_cells.v
MACRO_MODELS := macros/fakeregfile_128x64.sv macros/fakeram7_64x256.sv

$(CELL_MODELS): $(KIT_MODELS) $(KIT_MODEL_DIR)/empty.v
	@test -n "$(KIT_MODELS)" || { echo "no cell models in $(KIT_MODEL_DIR)"; exit 1; }
	@mkdir -p $(dir $@)
	for flavour in R L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $^; \
	done > $@.new
	mv $@.new $@

# a pattern through every chain in shift mode, against the stitch's chain lengths
check_scan_flush: $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/scan_flush
	sed -n 's/^scan stitch: chain \([0-9]*\) of \([0-9]*\) flops$$/\1 \2/p' $(SCAN_REPORT) > $(CHECKS_DIR)/scan_flush/lengths.txt
	@netlist=$(check_netlist); echo "scan flush: netlist $$netlist, chains from $(SCAN_REPORT)"; \
	test -f $$netlist || { echo "scan flush: FAIL no netlist"; exit 1; }; \
	$(call gate_sim,scan_flush,$(CELL_MODELS) $(MACRO_MODELS) $$netlist checks/scan_flush.sv,+lengths=$(CHECKS_DIR)/scan_flush/lengths.txt) \
	  > $(CHECKS_DIR)/scan_flush/run.log 2>&1; status=$$?; \
	grep '^scan flush:' $(CHECKS_DIR)/scan_flush/run.log; \
	if [ $$status -ne 0 ] || ! grep -q '^scan flush: [0-9]* passed, 0 failed$$' $(CHECKS_DIR)/scan_flush/run.log; then \
	  grep -v '^scan flush:' $(CHECKS_DIR)/scan_flush/run.log | tail -5; echo "scan flush: FAIL"; exit 1; \
	fi

# control outputs after both resets at their minimum lengths for the grade's clk period, from an unknown start
check_reset_xcheck: $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/reset_xcheck
	@netlist=$(check_netlist); echo "reset xcheck: netlist $$netlist"; \
	test -f $$netlist || { echo "reset xcheck: FAIL no netlist"; exit 1; }; \
	$(call gate_sim,reset_xcheck,$(CELL_MODELS) $(MACRO_MODELS) $$netlist checks/reset_xcheck.sv,+period_ns=$(CLK_PERIOD_NS)) \
	  > $(CHECKS_DIR)/reset_xcheck/run.log 2>&1; status=$$?; \
	grep '^reset xcheck:' $(CHECKS_DIR)/reset_xcheck/run.log; \
	if [ $$status -ne 0 ] || ! grep -q '^reset xcheck: 0 unknown samples' $(CHECKS_DIR)/reset_xcheck/run.log; then \
	  grep -v '^reset xcheck:' $(CHECKS_DIR)/reset_xcheck/run.log | tail -5; echo "reset xcheck: FAIL"; exit 1; \
	fi

# a trial top of four instances built from the LEF abstract and the kit's technology LEF alone,
# routed by the router in the channels, with the chip's M8 straps over the blocks
TRIAL_LEF ?= $(VIEWS_DIR)/$(TOP).lef
TRIAL_SETTINGS ?= $(if $(PART),derivative/$(PART)/top_trial_settings.tcl,checks/top_trial_settings.tcl)
.PHONY: check_top_trial
check_top_trial:
	@mkdir -p $(CHECKS_DIR)/top_trial
	@TOP=$(TOP) TRIAL_LEF=$(TRIAL_LEF) TRIAL_RESULTS=$(CHECKS_DIR)/top_trial TRIAL_SETTINGS=$(TRIAL_SETTINGS) \
	  $(PNR_RUN) checks/top_trial.tcl > $(CHECKS_DIR)/top_trial/run.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ]; then grep -v '^top trial:' $(CHECKS_DIR)/top_trial/run.log | tail -5; fi; \
	grep '^top trial:' $(CHECKS_DIR)/top_trial/run.log; \
	if [ $$status -ne 0 ] || ! grep -q '^top trial: 0 failed$$' $(CHECKS_DIR)/top_trial/run.log; then \
	  grep -q '^top trial: [0-9]* failed$$' $(CHECKS_DIR)/top_trial/run.log \
	    || echo "top trial: FAIL, stopped with status $$status before its count"; \
	  exit 1; \
	fi
