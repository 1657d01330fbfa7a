# velvetleaf_ime build; tool commands and options come from tools/tools.mk
TOP := velvetleaf_ime
BUILD := build
THREADS ?= 8

# the kit's platform, from the environment where it is set
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

RTL_FILES := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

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

# reference model's own tests
model-test:
	python3 -m unittest discover -s model -v

# sign-off's function group on the sources: bench, mutants and coverage
CI_DIR := $(BUILD)/ci
function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage -j 8 --out $(CI_DIR)/function

# constraints and taps on the placed layout
early: $(PNR_DIR)/5_place.def
	signoff run signoff/$(TOP).toml --early $(PNR_DIR)/5_place.def --out $(CI_DIR)/early

# the landing test: model, bench, synthesis, placement, equivalence of the placed netlist,
# early sign-off and the floorplan targets; each step counts, and any miss fails the run
CI_STEPS := model-test function synth equiv-synth place equiv-layout early check_floorplan
ci:
	@passed=0; failed=0; missed=""; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	echo "ci missed:$${missed:- none}"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the whole sign-off: every stage to GDS and the views, the sign-off command, then the project's own
# checks of the targets that the command does not measure
SIGNOFF_DIR := $(BUILD)/signoff/$(TOP)
# feed points of the IR-drop analysis follow the M7 supply straps of the final layout
signoff/$(TOP).power.toml: $(PNR_DIR)/6_final.def checks/power_sources.py
	python3 checks/power_sources.py $< $@

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv, --release applies the release bars
SIGNOFF_ARGS ?=
signoff: gds views final_picture signoff/$(TOP).power.toml
	signoff run signoff/$(TOP).toml -j 4 --out $(SIGNOFF_DIR) $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) --no-print-directory own-checks check_floorplan || status=1; \
	exit $$status

# the small layout picture of the README, from the final layout's picture
doc/layout.png: $(PNR_REPORTS)/final.png
	convert $< -resize 800x -colors 64 PNG8:$@
