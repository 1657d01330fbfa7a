# Each ECO starts from the routed layout of the step before it: ECO1 from the grade's own, the
# spare cells from ECO1 and ECO2 from the spare layout. The spare cells change no RTL.
ECO_BEFORE_eco1 :=
ECO_BEFORE_spares := eco1
ECO_BEFORE_eco2 := spares
ECO_PATCH_DIRS_eco1 := eco/eco1
ECO_PATCH_DIRS_spares := eco/eco1
ECO_PATCH_DIRS_eco2 := eco/eco1 eco/eco2

# ECO sources: the frozen RTL and testbench, copied under the ECO's build folder and patched there
# in order; a patch that does not apply exactly stops the build
ifneq ($(ECO),)
ECO_DIR := eco/$(ECO)
ECO_SRC := $(BUILD)/src
ECO_PATCHES := $(foreach dir,$(ECO_PATCH_DIRS_$(ECO)),$(sort $(wildcard $(dir)/*.patch)))
ECO_BEFORE := $(ECO_BEFORE_$(ECO))
ECO_BEFORE_BUILD := $(GRADE_BUILD)$(ECO_BEFORE:%=/%)
FROZEN_SOURCES := $(wildcard rtl/*.sv) tb/velvetleaf_ime_tb.sv

.PHONY: eco_sources
eco_sources: $(ECO_SRC)/patched.sum

$(BUILD)/stamps/eco_sources.sum: $(FROZEN_SOURCES) $(ECO_PATCHES) FORCE ; $(stamp)

$(ECO_SRC)/patched.sum: $(BUILD)/stamps/eco_sources.sum
	@test -n "$(ECO_PATCHES)" || { echo "eco sources: FAIL no patches in $(ECO_DIR)"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp rtl/*.sv $(ECO_SRC)/rtl/
	cp tb/velvetleaf_ime_tb.sv $(ECO_SRC)/tb/
	for patch in $(ECO_PATCHES); do \
	  echo "eco sources: $$patch"; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || { rm -rf $(ECO_SRC); exit 1; }; \
	done
	cd $(ECO_SRC) && sha256sum rtl/*.sv tb/*.sv > patched.sum

$(filter $(ECO_SRC)/%,$(RTL_FILES)): $(ECO_SRC)/patched.sum ;
endif

# The ECO's layout: its script patches the routed layout of the step before, and its stitch lines
# give every chain's length for the scan flush. The drop-in check reads the grade's own views.
ifneq ($(ECO),)
ECO_START := $(ECO_BEFORE_BUILD)/pnr/6_final.odb
ECO_STITCH := $(if $(ECO_BEFORE),$(ECO_BEFORE_BUILD)/pnr/6_final.log,$(GRADE_BUILD)/pnr/4_scan_stitch.log)
SCAN_REPORT := $(PNR_DIR)/6_final.log
DROPIN_REFERENCE := $(GRADE_BUILD)/pnr/views/$(TOP).lef

$(PNR_STAMPS)/eco_layout.sum: $(ECO_START) $(ECO_STITCH) $(FLOW_CORNERS) flow/route_settings.tcl $(ECO_DIR)/layout.tcl \
  $(wildcard $(ECO_DIR)/settings.tcl) \
  $(PNR_ECO_HOOK) FORCE ; $(stamp)
$(PNR_DIR)/6_final.odb: $(PNR_STAMPS)/eco_layout.sum
	$(if $(filter spares,$(ECO_BEFORE)),@$(MAKE) --no-print-directory GRADE=$(GRADE) ECO=spares check_base_layers)
	@mkdir -p $(PNR_DIR) $(PNR_REPORTS)
	@echo "$(PNR_RUN) $(ECO_DIR)/layout.tcl"
	@$(FLOW_ENV) ECO_CONFIG=$(CONFIG) ECO_START=$(ECO_START) ECO_STITCH_REPORT=$(ECO_STITCH) STAGE_HOOK=$(PNR_ECO_HOOK) \
	  $(PNR_RUN) $(ECO_DIR)/layout.tcl > $(PNR_DIR)/6_final.log 2>&1 || { tail -20 $(PNR_DIR)/6_final.log; exit 1; }
	@grep -E '^$(ECO):' $(PNR_DIR)/6_final.log
	$(if $(filter spares,$(ECO)),@$(MAKE) --no-print-directory GRADE=$(GRADE) ECO=spares check_base_layers \
	  || { rm -f $(PNR_DIR)/6_final.odb; exit 1; })

# the grade's layout and views, which the ECO is held to, and the layout of the step before
.PHONY: grade_layout
grade_layout:
	$(MAKE) --no-print-directory GRADE=$(GRADE) ECO= final views
	$(if $(ECO_BEFORE),$(MAKE) --no-print-directory GRADE=$(GRADE) ECO=$(ECO_BEFORE) final views)
$(ECO_START) $(ECO_STITCH) $(DROPIN_REFERENCE): | grade_layout
endif

# The spare layout's base layers are the taped-out ones. A rebuilt spare DEF must equal the one
# that was signed off, whose SHA-256 is committed, or the spare stage fails and nothing after it
# reads the layout.
BASE_LAYERS_SUMS := eco/spares/base_layers.sha256
SPARES_CONFIG := $(GRADE_CONFIG)_spares
SPARES_DEF := $(GRADE_BUILD)/spares/pnr/6_final.def
.PHONY: check_base_layers
check_base_layers:
	@expected=$$(awk '$$2 == "$(SPARES_CONFIG)" { print $$1 }' $(BASE_LAYERS_SUMS)); \
	test -n "$$expected" || { echo "base layers: FAIL $(BASE_LAYERS_SUMS) has no SHA-256 for $(SPARES_CONFIG)"; exit 1; }; \
	test -f $(SPARES_DEF) || { echo "base layers: FAIL no $(SPARES_DEF)"; exit 1; }; \
	actual=$$(sha256sum < $(SPARES_DEF) | cut -d' ' -f1); \
	if [ "$$actual" != "$$expected" ]; then \
	  echo "base layers: FAIL $(SPARES_DEF) is $$actual, not the taped-out $$expected"; exit 1; \
	fi; \
	echo "base layers: $(SPARES_DEF) is the taped-out spare layout $$expected"

# the spare clusters' sites alone, as the spare script plans them before it places anything
ifeq ($(ECO),spares)
.PHONY: spare_plan
spare_plan: | grade_layout
	@$(FLOW_ENV) ECO_CONFIG=$(CONFIG) ECO_START=$(ECO_START) ECO_STITCH_REPORT=$(ECO_STITCH) STAGE_HOOK=$(PNR_ECO_HOOK) SPARES_PLAN_ONLY=1 \
	  $(PNR_RUN) $(ECO_DIR)/layout.tcl > $(BUILD)/spare_plan.log 2>&1 || { tail -20 $(BUILD)/spare_plan.log; exit 1; }
	@grep -E '^spares:' $(BUILD)/spare_plan.log
endif
