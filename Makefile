# velvetleaf_ime build; tool commands and options come from tools/tools.mk
TOP := velvetleaf_ime
THREADS ?= 8

# speed grade: empty for the released 1.0625 GHz part, 1200 for the 1.2 GHz one; each grade has its
# own design description (which holds the core period), sign-off configuration and build folder
GRADE ?=

# the two-lane derivative: PART=lanes2 builds velvetleaf_ime_lanes2, a part of its own at the
# released clock, from the frozen sources with ECO1's, ECO2's and its own patches, in its own
# outline, layout and build folder; it takes no GRADE and no ECO
PART ?=
GRADE_CONFIG := $(TOP)$(GRADE:%=_%)$(PART:%=_%)
GRADE_BUILD := build$(if $(GRADE)$(PART),/$(GRADE_CONFIG))

# a functional ECO on the grade's routed layout (ECO=eco1), built in a folder of its own under the
# grade's, from the grade's sources with the ECO's patches applied
ECO ?=
ifneq ($(PART),)
ifneq ($(GRADE)$(ECO),)
$(error PART=$(PART) takes no GRADE or ECO)
endif
endif
CONFIG := $(GRADE_CONFIG)$(ECO:%=_%)
export DESIGN_FILE := design$(GRADE:%=_%)$(PART:%=_%)$(ECO:%=_%).json
BUILD := $(GRADE_BUILD)$(ECO:%=/%)
CLK_PERIOD_NS := $(shell python3 -c "import json;print([c['period_ns'] for c in json.load(open('$(DESIGN_FILE)'))['clocks'] if c['port'] == 'clk'][0])")

# the kit's platform, from the environment where it is set
export FLOW_HOME ?= /opt/orfs/flow

# An ECO has no placed stages of its own, so the netlist that the layout's equivalence proof reads
# is its final one. It is set here, ahead of the rule that depends on it.
ifneq ($(ECO),)
LAYOUT_NETLIST := $(BUILD)/pnr/6_final.v
endif

# the derivative's floorplan is designed for its own outline
ifneq ($(PART),)
FLOORPLAN_SCRIPT := flow/floorplan_$(PART).tcl
FLOORPLAN_SETTINGS := derivative/$(PART)/floorplan_settings.tcl
SPARES_SETTINGS := derivative/$(PART)/spares_settings.tcl
PLACE_SETTINGS := derivative/$(PART)/place_settings.tcl
CTS_SETTINGS := derivative/$(PART)/cts_settings.tcl
ABSTRACT_OPTIONS := --widen-line-ends
endif

include tools/tools.mk

RTL_FILES := $(shell python3 -c "import json;print(' '.join(json.load(open('$(DESIGN_FILE)'))['files']))")

.PHONY: all ci signoff model-test function early FORCE
all: place

# content stamps, so a stage reruns when what it reads changes, not its date
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/stamps/rtl.sum: $(RTL_FILES) FORCE ; $(stamp)

include flow/flow.mk
include checks/checks.mk
include flow/handoff.mk
include eco/eco.mk
include derivative/derivative.mk

# reference model's own tests
model-test:
	python3 -m unittest discover -s model -v

# sign-off's function group on the sources: bench, mutants and coverage
CI_DIR := $(BUILD)/ci
function: $(if $(PART),part_sources)
	signoff run signoff/$(CONFIG).toml --only lock,design,bench,mutants,coverage -j 8 --out $(CI_DIR)/function

# an ECO's patched RTL and testbench, on every landing
.PHONY: eco-function
eco-function: eco_sources
	signoff run signoff/$(CONFIG).toml --only lock,design,bench -j 8 --out $(CI_DIR)/eco-function

# constraints and taps on the placed layout
early: $(PNR_DIR)/5_place.def
	signoff run signoff/$(CONFIG).toml --early $(PNR_DIR)/5_place.def --out $(CI_DIR)/early

# the derivative's bench, on its patched sources
.PHONY: part-function
part-function: part_sources
	signoff run signoff/$(CONFIG).toml --only lock,design,bench -j 8 --out $(CI_DIR)/part-function

# The landing test: the model, then for each grade the bench, synthesis, placement, equivalence of
# the placed netlist, early sign-off and the floorplan targets, and the bench of the grade's ECO1
# and ECO2 (the spare layout runs ECO1's sources); for the derivative its bench, synthesis,
# placement, early sign-off and floorplan targets. The three build folders run side by side, each
# step after step with a log of its own. Each step counts, and any miss fails the run.
CI_LOG_DIR := build/ci_logs
CI_STEPS := function synth equiv-synth place equiv-layout early check_floorplan
CI_STREAM_velvetleaf_ime := -:model-test $(CI_STEPS:%=-:%) ECO=eco1:eco-function ECO=eco2:eco-function
CI_STREAM_velvetleaf_ime_1200 := $(CI_STEPS:%=GRADE=1200:%) GRADE=1200,ECO=eco1:eco-function GRADE=1200,ECO=eco2:eco-function
CI_STREAM_velvetleaf_ime_lanes2 := $(addprefix PART=lanes2:,part-function synth equiv-synth place early check_floorplan)
CI_STREAMS := velvetleaf_ime velvetleaf_ime_1200 velvetleaf_ime_lanes2

# $(call ci_stream,NAME): each SETTINGS:TARGET of the stream, its lines in the stream's log and
# its verdict in the stream's result file
define ci_stream
( for step in $(CI_STREAM_$(1)); do \
    settings=$$(echo "$${step%%:*}" | tr , ' ' | sed 's/^-$$//'); target=$${step#*:}; \
    echo "== $(1) $$target"; \
    if $(MAKE) --no-print-directory $$settings $$target; then verdict=passed; else verdict=missed; fi; \
    echo "$$verdict $(1):$$target" >> $(CI_LOG_DIR)/$(1).result; \
  done > $(CI_LOG_DIR)/$(1).log 2>&1 ) &
endef

ci:
	@rm -rf $(CI_LOG_DIR); mkdir -p $(CI_LOG_DIR); \
	$(foreach stream,$(CI_STREAMS),$(call ci_stream,$(stream))) wait; \
	for stream in $(CI_STREAMS); do cat $(CI_LOG_DIR)/$$stream.log; done; \
	cat $(CI_LOG_DIR)/*.result > $(CI_LOG_DIR)/all.result; \
	passed=$$(grep -c '^passed ' $(CI_LOG_DIR)/all.result); failed=$$(grep -c '^missed ' $(CI_LOG_DIR)/all.result); \
	expected=$(words $(foreach stream,$(CI_STREAMS),$(CI_STREAM_$(stream)))); \
	missed=$$(sed -n 's/^missed //p' $(CI_LOG_DIR)/all.result | tr '\n' ' '); \
	echo "ci missed: $${missed:-none}"; \
	echo "$$passed passed, $$failed failed, of $$expected steps"; \
	test $$failed -eq 0 -a $$passed -eq $$expected

# the whole sign-off: every stage to GDS and the views, the sign-off command, then the project's own
# checks of the targets that the command does not measure
SIGNOFF_DIR := $(BUILD)/signoff/$(CONFIG)
# feed points of the IR-drop analysis follow the M7 supply straps of the final layout
signoff/$(CONFIG).power.toml: $(PNR_DIR)/6_final.def checks/power_sources.py
	python3 checks/power_sources.py $< $@

# One configuration: SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv, --release
# applies the release bars. An ECO has no placed stages of its own, so its floorplan is its grade's.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 4
.PHONY: signoff_config
signoff_config: gds views final_picture signoff/$(CONFIG).power.toml $(if $(GRADE),released_views) \
  $(if $(ECO),eco_sources synth grade_layout)
	signoff run signoff/$(CONFIG).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR) $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) --no-print-directory own-checks $(if $(ECO),,check_floorplan) || status=1; \
	exit $$status

# The release: each grade's layout, then its ECO1, spare and ECO2 layouts, one after the other, then the
# derivative. GRADE= or GRADE=1200 picks one grade, and ECO= with eco1, spares or eco2 one of its
# configurations.
ECOS := eco1 spares eco2
SIGNOFF_GRADES := $(if $(filter file,$(origin GRADE)),- 1200,$(or $(GRADE),-))
SIGNOFF_ECOS := $(if $(filter file,$(origin ECO)),- $(ECOS),$(or $(ECO),-))

# The derivatives follow the grades, unless GRADE or ECO picks one configuration; PART=lanes2
# signs off the derivative alone, and a derivative's sign-off is followed by its release run.
PARTS := lanes2
SIGNOFF_PARTS := $(or $(PART),$(if $(filter file,$(origin GRADE)),$(if $(filter file,$(origin ECO)),$(PARTS))))
ifneq ($(PART),)
SIGNOFF_GRADES :=
endif

# Each grade and each derivative is a stream of its own, and the streams run side by side with
# SIGNOFF_JOBS checks each, every stream into its log. The released grade's views come first,
# since the other grade's drop-in check reads them.
SIGNOFF_LOG_DIR := build/signoff_logs
signoff:
	@rm -rf $(SIGNOFF_LOG_DIR); mkdir -p $(SIGNOFF_LOG_DIR); status=0; \
	$(if $(filter 1200,$(SIGNOFF_GRADES)),$(MAKE) --no-print-directory released_views > $(SIGNOFF_LOG_DIR)/released_views.log 2>&1 \
	  || { tail -20 $(SIGNOFF_LOG_DIR)/released_views.log; exit 1; };) \
	for grade in $(SIGNOFF_GRADES); do \
	  ( for eco in $(SIGNOFF_ECOS); do \
	      echo "== signoff GRADE=$${grade#-} ECO=$${eco#-}"; \
	      if $(MAKE) --no-print-directory GRADE=$${grade#-} ECO=$${eco#-} signoff_config; then verdict=passed; else verdict=failed; fi; \
	      echo "$$verdict GRADE=$${grade#-} ECO=$${eco#-}" >> $(SIGNOFF_LOG_DIR)/grade$${grade#-}.result; \
	    done > $(SIGNOFF_LOG_DIR)/grade$${grade#-}.log 2>&1 ) & \
	done; \
	for part in $(SIGNOFF_PARTS); do \
	  ( echo "== signoff PART=$$part"; \
	    if $(MAKE) --no-print-directory PART=$$part signoff_config && $(MAKE) --no-print-directory PART=$$part release_config; \
	    then verdict=passed; else verdict=failed; fi; \
	    echo "$$verdict PART=$$part" > $(SIGNOFF_LOG_DIR)/part_$$part.result ) > $(SIGNOFF_LOG_DIR)/part_$$part.log 2>&1 & \
	done; \
	wait; \
	for log in $(SIGNOFF_LOG_DIR)/*.log; do cat $$log; done; \
	cat $(SIGNOFF_LOG_DIR)/*.result; \
	expected=$$(( $(words $(SIGNOFF_GRADES)) * $(words $(SIGNOFF_ECOS)) + $(words $(SIGNOFF_PARTS)) )); \
	passed=$$(cat $(SIGNOFF_LOG_DIR)/*.result | grep -c '^passed '); \
	echo "signoff: $$passed of $$expected configurations passed"; \
	test $$passed -eq $$expected

# a derivative's release run, with the release bars, into the folder that its hand-off reads
.PHONY: release_config
release_config: signoff/$(CONFIG).power.toml
	signoff run signoff/$(CONFIG).toml --release -j $(SIGNOFF_JOBS) --out $(HANDOFF_SIGNOFF)

# a grade's drop-in check reads the released grade's abstract
.PHONY: released_views
released_views:
	$(MAKE) --no-print-directory GRADE= ECO= views

# the small layout picture of the README, from the final layout's picture (PART=lanes2 draws the
# derivative's)
doc/layout$(PART:%=_%).png: $(PNR_REPORTS)/final.png
	convert $< -resize 800x -colors 64 PNG8:$@
