# velvetleaf_ime build; tool commands and options come from tools/tools.mk
TOP := velvetleaf_ime
BUILD := build
THREADS ?= 8

include tools/tools.mk

RTL_FILES := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all ci signoff FORCE
all: place

# content stamps, so a stage reruns when what it reads changes, not its date
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/stamps/rtl.sum: design.json $(RTL_FILES) FORCE ; $(stamp)

include flow/flow.mk
