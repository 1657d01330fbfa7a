# ECO sources: the frozen RTL and testbench, copied under the ECO's build folder and patched there;
# a patch that does not apply exactly stops the build
ifneq ($(ECO),)
ECO_DIR := eco/$(ECO)
ECO_SRC := $(BUILD)/src
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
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

# The ECO's layout: its script patches the grade's routed layout, and its stitch lines give
# every chain's length for the scan flush. A grade's drop-in check reads the grade's own views.
ifneq ($(ECO),)
ECO_START := $(GRADE_BUILD)/pnr/6_final.odb
ECO_STITCH := $(GRADE_BUILD)/pnr/4_scan_stitch.log
SCAN_REPORT := $(PNR_DIR)/6_final.log
DROPIN_REFERENCE := $(GRADE_BUILD)/pnr/views/$(TOP).lef

$(PNR_STAMPS)/eco_layout.sum: $(ECO_START) $(ECO_STITCH) $(FLOW_CORNERS) flow/route_settings.tcl $(ECO_DIR)/layout.tcl \
  $(PNR_ECO_HOOK) FORCE ; $(stamp)
$(PNR_DIR)/6_final.odb: $(PNR_STAMPS)/eco_layout.sum
	@mkdir -p $(PNR_DIR) $(PNR_REPORTS)
	@echo "$(PNR_RUN) $(ECO_DIR)/layout.tcl"
	@$(FLOW_ENV) ECO_START=$(ECO_START) ECO_STITCH_REPORT=$(ECO_STITCH) STAGE_HOOK=$(PNR_ECO_HOOK) \
	  $(PNR_RUN) $(ECO_DIR)/layout.tcl > $(PNR_DIR)/6_final.log 2>&1 || { tail -20 $(PNR_DIR)/6_final.log; exit 1; }
	@grep -E '^eco1:' $(PNR_DIR)/6_final.log

# the grade's layout and views, which the ECO starts from and is held to
.PHONY: grade_layout
grade_layout:
	$(MAKE) --no-print-directory GRADE=$(GRADE) ECO= final views
$(ECO_START) $(ECO_STITCH) $(DROPIN_REFERENCE): | grade_layout
endif

# the ECO's final netlist against the patched RTL
ifneq ($(ECO),)
LAYOUT_NETLIST := $(PNR_DIR)/6_final.v
endif
