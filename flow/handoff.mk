# hand-off to chip integration: the final layout, its abstract and timing views, sign-off's reports
# of that layout, and a manifest; build/handoff/$(TOP)/ is what integration receives
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_PACKAGE := $(HANDOFF_DIR)/$(TOP)
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_LIST := $(HANDOFF_WORK)/contents.tsv
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/$(TOP)
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF

HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF)/parasitics/$(corner).spef)
HANDOFF_TIMING := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_SIGNOFF)/timing/$(mode)/$(corner)/setup.rpt $(HANDOFF_SIGNOFF)/timing/$(mode)/$(corner)/hold.rpt))
HANDOFF_IR := $(foreach net,VDD VSS,$(HANDOFF_SIGNOFF)/ir/$(net).log $(HANDOFF_SIGNOFF)/ir/$(net).voltage.csv)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(TOP)_$(mode).sdc)
handoff_comma := ,

.PHONY: handoff handoff_signed_inputs

# sign-off makes these; the hand-off never runs it
$(HANDOFF_SIGNOFF)/%:
	@echo "handoff: FAIL no $@, so sign-off has not run on this layout"; exit 1

# sign-off's reports describe this layout, netlist and constraints only if it read these very files
handoff_signed_inputs: $(HANDOFF_SIGNOFF)/report.json | $(HANDOFF_WORK)
	@python3 -c "import json; [print(digest + '  ' + path) for path, digest in json.load(open('$<'))['inputs'].items()]" \
	  > $(HANDOFF_WORK)/signoff_inputs.sha256
	@sha256sum --check --quiet $(HANDOFF_WORK)/signoff_inputs.sha256 || { \
	  echo "handoff: FAIL these files differ from the ones that sign-off in $(HANDOFF_SIGNOFF) judged"; exit 1; }

# Each mode's constraints resolved by the timer on the final layout with sign-off's parasitics
# at all three corners, so that the port budgets name the register nearest the mean clock
# arrival at every corner and integration needs no sign-off helper to read them.
define handoff_sdc_script
source flow/corners.tcl
set_thread_count 1
define_corners {*}$$corner_names
foreach corner $$corner_names {
  foreach lib [corner_libraries [dict get $$corner_tags $$corner]] { read_liberty -corner $$corner $$lib }
}
read_lef $$tech_lef
foreach lef $$cell_lefs { read_lef $$lef }
foreach macro $$macro_masters { read_lef $$platform/lef/$$macro.lef }
read_def $$::env(HANDOFF_LAYOUT)
foreach corner $$corner_names { read_spef -corner $$corner $$::env(HANDOFF_SPEF_[string toupper $$corner]) }

set ::clock_tree_built 1
read_sdc $$::env(HANDOFF_MODE_SDC)
if {![array exists ::clock_arrival::chosen]} { error "no port budget was resolved to a register" }

# The reference registers, and the mean register arrival that sign-off measured in the same
# mode. Stock timing views stop the clock at a gate whose test enable is held at 1, so a mean
# without the gated registers would shift every port budget.
package require json
set in [open $$::env(HANDOFF_SIGNOFF_REPORT)]
set figures [dict get [json::json2dict [read $$in]] figures]
close $$in
set notes {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $$key ,] clock label
  lassign [::clock_arrival::measure $$clock] name pins means
  set arrivals {}
  dict for {corner time} [dict get $$pins $$::clock_arrival::chosen($$key)] {
    set mean [expr {1e12 * [dict get $$means $$corner]}]
    set figure clock_arrival_$${clock}_$$::env(HANDOFF_MODE)_[string toupper $$corner]_ns
    if {![dict exists $$figures $$figure]} { error "sign-off has no figure $$figure" }
    set signed [expr {1e3 * [dict get $$figures $$figure]}]
    if {abs($$mean - $$signed) > 1.0} {
      error [format "mean arrival of %s at %s is %.1f ps here, %.1f ps in sign-off" $$clock $$corner $$mean $$signed]
    }
    lappend arrivals [format "%s %.1f ps (register %+.1f)" $$corner $$mean [expr {1e12 * $$time - $$mean}]]
  }
  lappend notes "$$clock budgets from $$label, mean register arrival [join $$arrivals {, }]"
}

with_output_to_variable units { report_units }
if {![regexp {time 1(\S+)} $$units -> time_unit] || ![regexp {capacitance 1(\S+)} $$units -> load_unit]} {
  error "units not found in: $$units"
}
set body $$::env(HANDOFF_OUT).body
write_sdc -digits 3 $$body
set in [open $$body]
set text [read $$in]
close $$in
set out [open $$::env(HANDOFF_OUT) w]
puts $$out "# mode $$::env(HANDOFF_MODE) of $$::env(TOP), from $$::env(HANDOFF_MODE_SDC) on $$::env(HANDOFF_LAYOUT)"
foreach note $$notes { puts $$out "# $$note" }
puts $$out "set_units -time $$time_unit -capacitance $$load_unit"
puts -nonewline $$out $$text
close $$out
file delete $$body
puts "handoff sdc: $$::env(HANDOFF_MODE) [join $$notes {; }]"
endef

$(HANDOFF_WORK):
	mkdir -p $@

$(HANDOFF_WORK)/write_sdc.tcl: export HANDOFF_SDC_SCRIPT = $(handoff_sdc_script)
$(HANDOFF_WORK)/write_sdc.tcl: flow/handoff.mk | $(HANDOFF_WORK)
	printenv HANDOFF_SDC_SCRIPT > $@

$(HANDOFF_WORK)/$(TOP)_%.sdc: $(PNR_DIR)/6_final.def constraints/$(TOP)_%.sdc constraints/$(TOP)_common.sdc \
  $(FLOW_CORNERS) $(HANDOFF_SPEFS) $(HANDOFF_SIGNOFF)/report.json $(HANDOFF_WORK)/write_sdc.tcl | handoff_signed_inputs
	TOP=$(TOP) HANDOFF_MODE=$* HANDOFF_LAYOUT=$(PNR_DIR)/6_final.def HANDOFF_MODE_SDC=constraints/$(TOP)_$*.sdc \
	  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_SPEF_$(corner)=$(HANDOFF_SIGNOFF)/parasitics/$(corner).spef) \
	  HANDOFF_SIGNOFF_REPORT=$(HANDOFF_SIGNOFF)/report.json HANDOFF_OUT=$@ $(OPENROAD) -no_splash -exit $(HANDOFF_WORK)/write_sdc.tcl > $(HANDOFF_WORK)/$*_sdc.log 2>&1 \
	  || { rm -f $@; tail -20 $(HANDOFF_WORK)/$*_sdc.log; exit 1; }
	@grep '^handoff sdc:' $(HANDOFF_WORK)/$*_sdc.log

# $(call handoff_put,FILE,PATH IN THE PACKAGE,CONTENT)
handoff_put = install -D -m 0644 $(1) $(HANDOFF_PACKAGE)/$(2) && printf '%s\t%s\n' '$(2)' '$(3)' >> $(HANDOFF_LIST)

handoff: $(PNR_DIR)/6_final.gds views $(HANDOFF_SDCS) $(HANDOFF_TIMING) $(HANDOFF_IR) | handoff_signed_inputs
	@test -f $(VIEWS_DIR)/$(TOP).lef || { echo "handoff: FAIL no $(VIEWS_DIR)/$(TOP).lef"; exit 1; }

	rm -rf $(HANDOFF_PACKAGE)
	@rm -f $(HANDOFF_LIST)

# layout, abstract, views and netlist
	@$(call handoff_put,$(PNR_DIR)/6_final.gds,gds/$(TOP).gds,routed layout; the SRAM macros are empty cells to be merged from the kit)
	@$(call handoff_put,$(VIEWS_DIR)/$(TOP).lef,lef/$(TOP).lef,LEF abstract)
	@$(foreach corner,$(VIEW_CORNERS),$(call handoff_put,$(VIEWS_DIR)/$(TOP)_$(corner).lib,lib/$(TOP)_$(corner).lib,Liberty view at $(corner)) && ) true
	@$(call handoff_put,$(VIEWS_DIR)/$(TOP).v,netlist/$(TOP).v,final netlist with scan stitched)

# one SPEF serves every corner whose extraction is the same file
	@if cmp -s $(word 1,$(HANDOFF_SPEFS)) $(word 2,$(HANDOFF_SPEFS)) && cmp -s $(word 1,$(HANDOFF_SPEFS)) $(word 3,$(HANDOFF_SPEFS)); then \
	  $(call handoff_put,$(word 1,$(HANDOFF_SPEFS)),spef/$(TOP).spef,sign-off extraction for SS$(handoff_comma) TT and FF (one file$(handoff_comma) the three extractions are equal)); \
	else \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_put,$(HANDOFF_SIGNOFF)/parasitics/$(corner).spef,spef/$(TOP)_$(corner).spef,sign-off extraction for $(corner)) && ) true; \
	fi

# constraints by mode
	@$(foreach mode,$(HANDOFF_MODES),$(call handoff_put,$(HANDOFF_WORK)/$(TOP)_$(mode).sdc,sdc/$(TOP)_$(mode).sdc,constraints of mode $(mode) resolved on the final layout) && ) true

# sign-off's timing and IR-drop reports
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(foreach check,setup hold,\
	  $(call handoff_put,$(HANDOFF_SIGNOFF)/timing/$(mode)/$(corner)/$(check).rpt,reports/timing/$(mode)_$(corner)_$(check).rpt,worst $(check) paths in mode $(mode) at $(corner)) && ))) true
	@python3 -c "import json; report = json.load(open('$(HANDOFF_SIGNOFF)/report.json')); \
	  print('check\titem\tstatus\ttext'); \
	  [print(check, item['name'], item['status'], item['text'], sep='\t') for check in ('slack', 'clocks', 'sdc', 'electrical', 'ir') for item in report['checks'][check]['items']]; \
	  [print('figure', name, '', value, sep='\t') for name, value in report['figures'].items() if name.split('_')[0] in ('setup', 'hold', 'clock', 'port', 'period', 'ir')]" \
	  > $(HANDOFF_WORK)/signoff_summary.tsv
	@$(call handoff_put,$(HANDOFF_WORK)/signoff_summary.tsv,reports/signoff_summary.tsv,sign-off items of slack$(handoff_comma) clocks$(handoff_comma) port budgets (sdc)$(handoff_comma) electrical and IR drop$(handoff_comma) with their figures)
	@$(call handoff_put,$(HANDOFF_SIGNOFF)/report.json,reports/signoff_report.json,sign-off report of this layout)
	@$(foreach net,VDD VSS,$(call handoff_put,$(HANDOFF_SIGNOFF)/ir/$(net).log,reports/ir/$(net).log,static IR drop of $(net)) && \
	  $(call handoff_put,$(HANDOFF_SIGNOFF)/ir/$(net).voltage.csv,reports/ir/$(net).voltage.csv,voltage at the $(net) pin of each cell) && ) true

# the packaged abstract against the layout it stands for
	@$(MAKE) --no-print-directory check_abstract_match ABSTRACT_LEF=$(HANDOFF_PACKAGE)/lef/$(TOP).lef
	@$(call handoff_put,$(CHECKS_DIR)/abstract_match/run.log,reports/abstract_match.log,the LEF abstract checked against the final DEF and GDS)

# manifest: every file with its digest, the commit and the state of the work tree
	@tab=$$(printf '\t'); commit=$$(git rev-parse HEAD) || exit 1; changed=$$(git status --porcelain | wc -l); \
	verdict=$$(python3 -c "import json; report = json.load(open('$(HANDOFF_SIGNOFF)/report.json')); print(report['verdict'], 'release' if report['release'] else 'not release')"); \
	flow_spef=$$(cmp -s $(PNR_DIR)/6_final.spef $(word 1,$(HANDOFF_SPEFS)) && echo "equal to" || echo "differs from"); \
	{ echo "# $(TOP) hand-off, built $$(date -u +%Y-%m-%dT%H:%M:%SZ)"; \
	  echo "# commit $$commit, work tree $$([ $$changed -eq 0 ] && echo clean || echo "with $$changed changed or untracked paths")"; \
	  git status --porcelain | sed 's/^/#   /'; \
	  echo "# sign-off $(HANDOFF_SIGNOFF): $$verdict, of this layout, netlist and constraints"; \
	  echo "# the Liberty views were written from the flow's extraction ($(PNR_DIR)/6_final.spef), which $$flow_spef sign-off's"; \
	  sed 's/^/# open: /' signoff/pending; \
	  echo "file$${tab}sha256$${tab}bytes$${tab}content"; \
	  while IFS="$$tab" read -r path content; do \
	    echo "$$path$$tab$$(sha256sum < $(HANDOFF_PACKAGE)/$$path | cut -c1-64)$$tab$$(stat -c %s $(HANDOFF_PACKAGE)/$$path)$$tab$$content"; \
	  done < $(HANDOFF_LIST); } > $(HANDOFF_PACKAGE)/MANIFEST.tsv
	@listed=$$(cut -f1 $(HANDOFF_LIST) | sort); found=$$(cd $(HANDOFF_PACKAGE) && find . -type f ! -name MANIFEST.tsv | sed 's|^\./||' | sort); \
	  [ "$$listed" = "$$found" ] || { echo "handoff: FAIL the package and its list differ"; exit 1; }
	@echo "handoff: $(HANDOFF_PACKAGE), $$(wc -l < $(HANDOFF_LIST)) files, commit $$(git rev-parse --short HEAD)"
	@grep -v '^#' $(HANDOFF_PACKAGE)/MANIFEST.tsv | cut -f1,4
