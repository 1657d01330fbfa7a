# hand-off to chip integration: the final layout, its abstract and timing views, sign-off's reports
# of that layout, and a manifest; $(BUILD)/handoff/$(CONFIG)/ is what integration receives. Files
# are named by the grade, and the cell in each of them is $(TOP) in every grade.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_PACKAGE := $(HANDOFF_DIR)/$(CONFIG)
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_LIST := $(HANDOFF_WORK)/contents.tsv
HANDOFF_SIGNOFF ?= $(BUILD)/signoff_release
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF

HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF)/parasitics/$(corner).spef)
HANDOFF_TIMING := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_SIGNOFF)/timing/$(mode)/$(corner)/setup.rpt $(HANDOFF_SIGNOFF)/timing/$(mode)/$(corner)/hold.rpt))
HANDOFF_IR := $(foreach net,VDD VSS,$(HANDOFF_SIGNOFF)/ir/$(net).log $(HANDOFF_SIGNOFF)/ir/$(net).voltage.csv)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(TOP)_$(mode).sdc)
handoff_comma := ,

.PHONY: handoff handoff_config handoff_signed_inputs

# The released part of each grade is its latest ECO, followed by the derivatives. GRADE= or
# GRADE=1200 picks one grade, ECO= the grade's own layout, and PART=lanes2 the derivative alone.
HANDOFF_ECO = $(if $(filter file,$(origin ECO)),$(lastword $(ECOS)),$(or $(ECO),-))
handoff:
	@for grade in $(SIGNOFF_GRADES); do \
	  $(MAKE) --no-print-directory GRADE=$${grade#-} ECO=$(patsubst -,,$(HANDOFF_ECO)) handoff_config || exit 1; \
	done
	@for part in $(SIGNOFF_PARTS); do \
	  $(MAKE) --no-print-directory PART=$$part handoff_config || exit 1; \
	done

# sign-off makes these; the hand-off never runs it
$(HANDOFF_SIGNOFF)/%:
	@echo "handoff: FAIL no $@, so sign-off has not run on this layout"; exit 1

# sign-off's reports describe this layout, netlist and constraints only if it read these very files
handoff_signed_inputs: $(HANDOFF_SIGNOFF)/report.json | $(HANDOFF_WORK)
	@python3 -c "import json; [print(digest + '  ' + path) for path, digest in json.load(open('$<'))['inputs'].items()]" \
	  > $(HANDOFF_WORK)/signoff_inputs.sha256
	@sha256sum --check --quiet $(HANDOFF_WORK)/signoff_inputs.sha256 || { \
	  echo "handoff: FAIL these files differ from the ones that sign-off in $(HANDOFF_SIGNOFF) judged"; exit 1; }


$(HANDOFF_WORK):
	mkdir -p $@

# Each mode's constraints resolved by the timer on the final layout with sign-off's parasitics
# at all three corners, so that the port budgets name the register nearest the mean clock
# arrival at every corner and integration needs no sign-off helper to read them.
$(HANDOFF_WORK)/$(TOP)_%.sdc: $(PNR_DIR)/6_final.def constraints/$(TOP)_%.sdc constraints/$(TOP)_common.sdc \
  $(FLOW_CORNERS) $(HANDOFF_SPEFS) $(HANDOFF_SIGNOFF)/report.json flow/handoff_sdc.tcl | handoff_signed_inputs $(HANDOFF_WORK)
	TOP=$(TOP) HANDOFF_MODE=$* HANDOFF_LAYOUT=$(PNR_DIR)/6_final.def HANDOFF_MODE_SDC=constraints/$(TOP)_$*.sdc \
	  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_SPEF_$(corner)=$(HANDOFF_SIGNOFF)/parasitics/$(corner).spef) \
	  HANDOFF_SIGNOFF_REPORT=$(HANDOFF_SIGNOFF)/report.json HANDOFF_OUT=$@ $(OPENROAD) -no_splash -exit flow/handoff_sdc.tcl > $(HANDOFF_WORK)/$*_sdc.log 2>&1 \
	  || { rm -f $@; tail -20 $(HANDOFF_WORK)/$*_sdc.log; exit 1; }
	@grep '^handoff sdc:' $(HANDOFF_WORK)/$*_sdc.log

# $(call handoff_put,FILE,PATH IN THE PACKAGE,CONTENT)
handoff_put = install -D -m 0644 $(1) $(HANDOFF_PACKAGE)/$(2) && printf '%s\t%s\n' '$(2)' '$(3)' >> $(HANDOFF_LIST)

handoff_config: $(PNR_DIR)/6_final.gds views $(HANDOFF_SDCS) $(HANDOFF_TIMING) $(HANDOFF_IR) | handoff_signed_inputs
	@test -f $(VIEWS_DIR)/$(TOP).lef || { echo "handoff: FAIL no $(VIEWS_DIR)/$(TOP).lef"; exit 1; }

	rm -rf $(HANDOFF_PACKAGE)
	@rm -f $(HANDOFF_LIST)

# layout, abstract, views and netlist
	@$(call handoff_put,$(PNR_DIR)/6_final.gds,gds/$(CONFIG).gds,routed layout; the SRAM macros are empty cells to be merged from the kit)
	@$(call handoff_put,$(VIEWS_DIR)/$(TOP).lef,lef/$(CONFIG).lef,LEF abstract)
	@$(foreach corner,$(VIEW_CORNERS),$(call handoff_put,$(VIEWS_DIR)/$(TOP)_$(corner).lib,lib/$(CONFIG)_$(corner).lib,Liberty view at $(corner)) && ) true
	@$(call handoff_put,$(VIEWS_DIR)/$(TOP).v,netlist/$(CONFIG).v,final netlist with scan stitched)

# one SPEF serves every corner whose extraction is the same file
	@if cmp -s $(word 1,$(HANDOFF_SPEFS)) $(word 2,$(HANDOFF_SPEFS)) && cmp -s $(word 1,$(HANDOFF_SPEFS)) $(word 3,$(HANDOFF_SPEFS)); then \
	  $(call handoff_put,$(word 1,$(HANDOFF_SPEFS)),spef/$(CONFIG).spef,sign-off extraction for SS$(handoff_comma) TT and FF (one file$(handoff_comma) the three extractions are equal)); \
	else \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_put,$(HANDOFF_SIGNOFF)/parasitics/$(corner).spef,spef/$(CONFIG)_$(corner).spef,sign-off extraction for $(corner)) && ) true; \
	fi

# constraints by mode
	@$(foreach mode,$(HANDOFF_MODES),$(call handoff_put,$(HANDOFF_WORK)/$(TOP)_$(mode).sdc,sdc/$(CONFIG)_$(mode).sdc,constraints of mode $(mode) resolved on the final layout) && ) true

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

# the views against the routed block with the release run's extraction, and the notes that say
# how the views were checked and how the block is integrated
	@$(MAKE) --no-print-directory check_views_match VIEWS_PARASITICS=$(HANDOFF_SIGNOFF)/parasitics > $(HANDOFF_WORK)/views_match.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/views_match.log; echo "handoff: FAIL the views check"; exit 1; }
	@grep '^views match: [0-9]* failed' $(HANDOFF_WORK)/views_match.log
	@$(call handoff_put,$(HANDOFF_WORK)/views_match.log,reports/views_match.log,the Liberty views against the routed block at SS$(handoff_comma) TT and FF)
	@$(call handoff_put,doc/handoff.rst,doc/handoff.rst,how the views$(handoff_comma) the abstract and the drop-in part were checked)
	@$(call handoff_put,doc/integration.rst,doc/integration.rst,integration notes of every part)

# the packaged abstract against the layout it stands for
	@$(MAKE) --no-print-directory check_abstract_match ABSTRACT_LEF=$(HANDOFF_PACKAGE)/lef/$(CONFIG).lef
	@$(call handoff_put,$(CHECKS_DIR)/abstract_match/run.log,reports/abstract_match.log,the LEF abstract checked against the final DEF and GDS)
	@$(MAKE) --no-print-directory check_top_trial TRIAL_LEF=$(HANDOFF_PACKAGE)/lef/$(CONFIG).lef
	@grep '^top trial:' $(CHECKS_DIR)/top_trial/run.log > $(HANDOFF_WORK)/top_trial.txt
	@$(call handoff_put,$(HANDOFF_WORK)/top_trial.txt,reports/top_trial.txt,routing trial of four instances from the packaged LEF at the documented pitch)
ifneq ($(GRADE)$(ECO),)
	@$(MAKE) --no-print-directory check_dropin_match DROPIN_LEF=$(HANDOFF_PACKAGE)/lef/$(CONFIG).lef
	@$(call handoff_put,$(CHECKS_DIR)/dropin_match/run.log,reports/dropin_match.log,size and pins of the packaged LEF against those of $(if $(ECO),the release 1.2 LEF of its grade,the released $(TOP)))
endif

# manifest: every file with its digest, the commit and the state of the work tree
	@tab=$$(printf '\t'); commit=$$(git rev-parse HEAD) || exit 1; changed=$$(git status --porcelain | wc -l); \
	verdict=$$(python3 -c "import json; report = json.load(open('$(HANDOFF_SIGNOFF)/report.json')); print(report['verdict'], 'release' if report['release'] else 'not release')"); \
	views_spef=$$(diff -I '^\*DATE' $(VIEWS_DIR)/$(TOP).spef $(word 1,$(HANDOFF_SPEFS)) > /dev/null && echo "is equal to" || echo "differs from"); \
	{ echo "# $(CONFIG) hand-off, built $$(date -u +%Y-%m-%dT%H:%M:%SZ)"; \
	  echo "# commit $$commit, work tree $$([ $$changed -eq 0 ] && echo clean || echo "with $$changed changed or untracked paths")"; \
	  git status --porcelain | sed 's/^/#   /'; \
	  echo "# sign-off $(HANDOFF_SIGNOFF): $$verdict, of this layout, netlist and constraints"; \
	  echo "# the Liberty views were written from $(VIEWS_DIR)/$(TOP).spef, which apart from its date $$views_spef sign-off's extraction"; \
	  sed 's/^/# open: /' signoff/pending; \
	  echo "file$${tab}sha256$${tab}bytes$${tab}content"; \
	  while IFS="$$tab" read -r path content; do \
	    echo "$$path$$tab$$(sha256sum < $(HANDOFF_PACKAGE)/$$path | cut -c1-64)$$tab$$(stat -c %s $(HANDOFF_PACKAGE)/$$path)$$tab$$content"; \
	  done < $(HANDOFF_LIST); } > $(HANDOFF_PACKAGE)/MANIFEST.tsv
	@listed=$$(cut -f1 $(HANDOFF_LIST) | sort); found=$$(cd $(HANDOFF_PACKAGE) && find . -type f ! -name MANIFEST.tsv | sed 's|^\./||' | sort); \
	  [ "$$listed" = "$$found" ] || { echo "handoff: FAIL the package and its list differ"; exit 1; }
	@echo "handoff: $(HANDOFF_PACKAGE), $$(wc -l < $(HANDOFF_LIST)) files, commit $$(git rev-parse --short HEAD)"
	@grep -v '^#' $(HANDOFF_PACKAGE)/MANIFEST.tsv | cut -f1,4
