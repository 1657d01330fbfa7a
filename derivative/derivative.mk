# The derivative's sources: the frozen RTL and testbench, copied under its build folder and patched
# there in order, by ECO1's and ECO2's patches and then its own; a patch that does not apply exactly
# stops the build. rtl/ and tb/ are never changed for a derivative.
ifneq ($(PART),)
PART_DIR := derivative/$(PART)
PART_SRC := $(BUILD)/src
PART_PATCHES := $(foreach dir,eco/eco1 eco/eco2 $(PART_DIR),$(sort $(wildcard $(dir)/*.patch)))
PART_FROZEN_SOURCES := $(wildcard rtl/*.sv) tb/velvetleaf_ime_tb.sv

.PHONY: part_sources
part_sources: $(PART_SRC)/patched.sum

$(BUILD)/stamps/part_sources.sum: $(PART_FROZEN_SOURCES) $(PART_PATCHES) FORCE ; $(stamp)

$(PART_SRC)/patched.sum: $(BUILD)/stamps/part_sources.sum
	rm -rf $(PART_SRC)
	mkdir -p $(PART_SRC)/rtl $(PART_SRC)/tb
	cp rtl/*.sv $(PART_SRC)/rtl/
	cp tb/velvetleaf_ime_tb.sv $(PART_SRC)/tb/
	for patch in $(PART_PATCHES); do \
	  echo "part sources: $$patch"; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(PART_SRC) < $$patch || { rm -rf $(PART_SRC); exit 1; }; \
	done
	cd $(PART_SRC) && sha256sum rtl/*.sv tb/*.sv > patched.sum

$(filter $(PART_SRC)/%,$(RTL_FILES)): $(PART_SRC)/patched.sum ;

# The signed-off layout's base layers are taped out. A rebuilt final DEF must equal it, or the
# final stage fails and nothing after it reads the layout.
BASE_LAYERS_SUMS := $(PART_DIR)/base_layers.sha256
SPARES_CONFIG := $(CONFIG)
SPARES_DEF := $(PNR_DIR)/6_final.def
endif
