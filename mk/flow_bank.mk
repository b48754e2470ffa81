# Combining bank partition flow

BANK_THREADS ?= $(or $(NUM_CORES),4)
BANK_WORK := build/flow/scu_bank
BANK_RESULTS := $(BANK_WORK)/results/asap7/scu_bank/base
BANK_LOGS := $(BANK_WORK)/logs/asap7/scu_bank/base
BANK_REPORTS := $(BANK_WORK)/reports/asap7/scu_bank/base
BANK_STAMPS := $(BANK_WORK)/stamps
BANK_CONFIG := flow/scu_bank/config.mk

# DFFHQx4 has no scan twin. The ICG and SDFH cells that the platform bars
# are the RTL's clock gates and the flow's scan flops, so they stay usable.
# Synthesis maps to LVT alone, and repair takes SLVT only where timing needs
# it. The platform sets DONT_USE_CELLS after the design's configuration, so
# the list goes on the command line.
BANK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*
BANK_SYNTH_DONT_USE := $(BANK_DONT_USE) *_ASAP7_75t_SL

BANK_IMAGE_MODULES := u_input u_pipeline u_state u_victim u_sweep

BANK_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/$(BANK_CONFIG) \
	WORK_HOME=$(CURDIR)/$(BANK_WORK) \
	NUM_CORES=$(BANK_THREADS)

BANK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/scu_bank.json"))["files"]))')
BANK_BASE := $(BANK_CONFIG) designs/scu_bank.json constraints/scu_bank_func.sdc
BANK_FLOORPLAN_INPUTS := flow/scu_bank/floorplan.mk flow/scu_bank/pins.tcl flow/scu_bank/macros.tcl flow/scu_bank/pdn.tcl \
	flow/common/scan_replace.tcl flow/common/tapcell.tcl flow/common/check_macros.tcl flow/common/check_supplies.tcl
BANK_PLACE_INPUTS := flow/scu_bank/place.mk flow/scu_bank/global_place.tcl flow/common/scan_stitch.tcl \
	flow/common/check_constraints.tcl flow/common/check_placed.tcl flow/common/check_supplies.tcl
BANK_CTS_INPUTS := flow/scu_bank/cts.mk flow/common/cts_pre.tcl flow/common/cts_post.tcl \
	flow/common/scan_restitch.tcl flow/common/hold_repair.tcl

# Rewrite a stamp only when the hash of its inputs (files, then settings
# given on the command line) changes, so that a stage reruns on new content
# and never on a new date alone
define bank_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "bank: $(@F) inputs changed"; fi
endef

.PHONY: bank-synth bank-floorplan bank-place bank-early bank-check bank-check-bad bank-clean FORCE
FORCE:

bank-synth: $(BANK_RESULTS)/1_synth.odb
bank-floorplan: $(BANK_RESULTS)/2_floorplan.odb
bank-place: $(BANK_REPORTS)/place_summary.txt

# Synthesis, with a check that every constraint names an object
$(BANK_STAMPS)/synth: FORCE
	$(call bank_stamp,$(BANK_RTL) $(BANK_BASE) flow/scu_bank/synth.mk,$(BANK_SYNTH_DONT_USE))

$(BANK_RESULTS)/1_synth.odb: $(BANK_STAMPS)/synth
	@echo "bank: synthesis"
	$(BANK_ORFS) DONT_USE_CELLS='$(BANK_SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth
	tclsh flow/common/check_log.tcl $(BANK_LOGS)/1_synth.log

# Floorplan, scan flops, macros, taps and power grid
$(BANK_STAMPS)/floorplan: $(BANK_RESULTS)/1_synth.odb FORCE
	$(call bank_stamp,$(BANK_RESULTS)/1_2_yosys.v $(BANK_RESULTS)/1_synth.sdc $(BANK_BASE) $(BANK_FLOORPLAN_INPUTS),$(BANK_DONT_USE))

$(BANK_RESULTS)/2_floorplan.odb: $(BANK_STAMPS)/floorplan
	@echo "bank: floorplan"
	$(BANK_ORFS) DONT_USE_CELLS='$(BANK_DONT_USE)' do-floorplan

# Placement, with the scan chains stitched after global placement
$(BANK_STAMPS)/place: $(BANK_RESULTS)/2_floorplan.odb FORCE
	$(call bank_stamp,$(BANK_RESULTS)/2_floorplan.odb $(BANK_RESULTS)/2_floorplan.sdc $(BANK_BASE) $(BANK_PLACE_INPUTS),$(BANK_DONT_USE))

$(BANK_RESULTS)/3_place.odb: $(BANK_STAMPS)/place
	@echo "bank: placement"
	$(BANK_ORFS) DONT_USE_CELLS='$(BANK_DONT_USE)' do-place

$(BANK_REPORTS)/place_summary.txt: $(BANK_RESULTS)/3_place.odb flow/common/report_stage.tcl
	@echo "bank: placement reports"
	$(BANK_ORFS) DONT_USE_CELLS='$(BANK_DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/common/report_stage.tcl \
		RUN_LOG_NAME_STEM=place_report REPORT_ODB=3_place.odb REPORT_STAGE=place \
		IMAGE_MODULES="$(BANK_IMAGE_MODULES)" QT_QPA_PLATFORM=offscreen

# Constraints and taps of the placed bank against the limits
bank-early: $(BANK_REPORTS)/place_summary.txt
	signoff run signoff/scu_bank.toml --early $(BANK_RESULTS)/3_place.odb --out $(BANK_WORK)/early

# Floorplan and scan targets of the placed bank
BANK_CHECK = openroad -python -no_init -exit scripts/check_floorplan.py --odb $(BANK_RESULTS)/3_place.odb

bank-check: $(BANK_REPORTS)/place_summary.txt
	$(BANK_CHECK) --settings $(BANK_CONFIG)

# Show the check failing on settings that route above M6
bank-check-bad: $(BANK_REPORTS)/place_summary.txt
	@if $(BANK_CHECK) --settings $(BANK_CONFIG) tests/cases/floorplan_bad_layers.mk; then \
		echo "bank-check-bad: the check passed a bank routed up to M7"; exit 1; \
	else \
		echo "bank-check-bad: the check failed on routing above M6, as it must"; \
	fi

# Clock tree, with timing repair against the port budgets
.PHONY: bank-cts
bank-cts: $(BANK_REPORTS)/cts_summary.txt

$(BANK_STAMPS)/cts: $(BANK_RESULTS)/3_place.odb FORCE
	$(call bank_stamp,$(BANK_RESULTS)/3_place.odb $(BANK_RESULTS)/3_place.sdc $(BANK_BASE) $(BANK_CTS_INPUTS),$(BANK_DONT_USE))

$(BANK_RESULTS)/4_cts.odb: $(BANK_STAMPS)/cts
	@echo "bank: clock tree"
	$(BANK_ORFS) DONT_USE_CELLS='$(BANK_DONT_USE)' do-cts

$(BANK_REPORTS)/cts_summary.txt: $(BANK_RESULTS)/4_cts.odb flow/common/report_stage.tcl
	@echo "bank: clock tree reports"
	$(BANK_ORFS) DONT_USE_CELLS='$(BANK_DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/common/report_stage.tcl \
		RUN_LOG_NAME_STEM=cts_report REPORT_ODB=4_cts.odb REPORT_STAGE=cts REPORT_PROPAGATED=1 \
		IMAGE_MODULES="$(BANK_IMAGE_MODULES)" QT_QPA_PLATFORM=offscreen

# Global and detailed routing
.PHONY: bank-route bank-final
bank-route: $(BANK_RESULTS)/5_route.odb
bank-final: $(BANK_REPORTS)/final_summary.txt

$(BANK_STAMPS)/route: $(BANK_RESULTS)/4_cts.odb FORCE
	$(call bank_stamp,$(BANK_RESULTS)/4_cts.odb $(BANK_RESULTS)/4_cts.sdc $(BANK_BASE) flow/scu_bank/route.mk flow/common/hold_repair.tcl,$(BANK_DONT_USE))

$(BANK_RESULTS)/5_route.odb: $(BANK_STAMPS)/route
	@echo "bank: routing"
	$(BANK_ORFS) DONT_USE_CELLS='$(BANK_DONT_USE)' do-route

# Fill, final report and GDS
$(BANK_STAMPS)/final: $(BANK_RESULTS)/5_route.odb FORCE
	$(call bank_stamp,$(BANK_RESULTS)/5_route.odb $(BANK_RESULTS)/5_route.sdc $(BANK_BASE),$(BANK_DONT_USE))

$(BANK_RESULTS)/6_final.gds: $(BANK_STAMPS)/final
	@echo "bank: final views"
	$(BANK_ORFS) DONT_USE_CELLS='$(BANK_DONT_USE)' do-finish do-gds

$(BANK_REPORTS)/final_summary.txt: $(BANK_RESULTS)/6_final.gds flow/common/report_stage.tcl
	@echo "bank: final reports"
	$(BANK_ORFS) DONT_USE_CELLS='$(BANK_DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/common/report_stage.tcl \
		RUN_LOG_NAME_STEM=final_report REPORT_ODB=6_final.odb REPORT_SPEF=6_final.spef REPORT_STAGE=final \
		REPORT_PROPAGATED=1 IMAGE_MODULES="$(BANK_IMAGE_MODULES)" QT_QPA_PLATFORM=offscreen

# Timing ECO on the routed bank, in a work folder of its own and in two
# rounds of the same script. The first repairs the routed bank on its
# extracted parasitics to the ECO's margins (eco.mk), since flat timing of
# the unit reads paths inside a block a few ps worse than the block alone;
# the second repairs again on the first round's extraction what the first
# round's own cells and wires left. The second round's result is the
# bank's final layout: its views, its sign-off, flat timing and the own
# checks read it. A round reruns only when its source or the ECO's own
# files change.
.PHONY: bank-eco
BANK_ECO_CONFIG := flow/scu_bank/eco.mk
BANK_ECO_INPUTS := $(BANK_BASE) $(BANK_ECO_CONFIG) flow/common/eco.tcl flow/scu_bank/cts.mk
BANK_ECO_WORK := $(BANK_WORK)/eco
BANK_ECO_STAMPS := $(BANK_ECO_WORK)/stamps
BANK_ECO_ROUND = $(BANK_ECO_WORK)/results/asap7/scu_bank/$(1)
BANK_ECO_SOURCE_round1 := $(BANK_RESULTS)
BANK_ECO_SOURCE_round2 := $(call BANK_ECO_ROUND,round1)
BANK_ECO_RESULTS := $(call BANK_ECO_ROUND,round2)
BANK_ECO_REPORTS := $(BANK_ECO_WORK)/reports/asap7/scu_bank/round2
BANK_ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/$(BANK_ECO_CONFIG) \
	WORK_HOME=$(CURDIR)/$(BANK_ECO_WORK) \
	NUM_CORES=$(BANK_THREADS) \
	DONT_USE_CELLS='$(BANK_DONT_USE)'

bank-eco: $(BANK_ECO_REPORTS)/eco_summary.txt

$(BANK_ECO_STAMPS)/round1: $(BANK_RESULTS)/6_final.gds FORCE
	$(call bank_stamp,$(addprefix $(BANK_RESULTS)/6_final.,odb spef sdc) $(BANK_ECO_INPUTS),$(BANK_DONT_USE))

$(BANK_ECO_STAMPS)/round2: $(BANK_ECO_SOURCE_round2)/6_final.gds FORCE
	$(call bank_stamp,$(addprefix $(BANK_ECO_SOURCE_round2)/6_final.,odb spef sdc) $(BANK_ECO_INPUTS),$(BANK_DONT_USE))

.PRECIOUS: $(call BANK_ECO_ROUND,%)/5_route.odb $(call BANK_ECO_ROUND,%)/6_final.gds

$(call BANK_ECO_ROUND,%)/5_route.odb: $(BANK_ECO_STAMPS)/%
	@echo "bank: ECO $*"
	$(BANK_ECO_ORFS) FLOW_VARIANT=$* ECO_SOURCE=$(CURDIR)/$(BANK_ECO_SOURCE_$*) \
		run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_eco

# Extraction, final netlist and GDS of each round
$(call BANK_ECO_ROUND,%)/6_final.gds: $(call BANK_ECO_ROUND,%)/5_route.odb
	@echo "bank: ECO $* final views"
	$(BANK_ECO_ORFS) FLOW_VARIANT=$* do-finish do-gds

$(BANK_ECO_REPORTS)/eco_summary.txt: $(BANK_ECO_RESULTS)/6_final.gds flow/common/report_stage.tcl
	@echo "bank: ECO reports"
	$(BANK_ECO_ORFS) FLOW_VARIANT=round2 run RUN_SCRIPT=$(CURDIR)/flow/common/report_stage.tcl \
		RUN_LOG_NAME_STEM=eco_report REPORT_ODB=6_final.odb REPORT_SPEF=6_final.spef REPORT_STAGE=eco \
		REPORT_PROPAGATED=1 IMAGE_MODULES="$(BANK_IMAGE_MODULES)" QT_QPA_PLATFORM=offscreen

# Views for the top from the bank after its ECO: LEF, GDS and a Liberty
# model for each corner, each model written in a session of its own
.PHONY: bank-views
BANK_VIEW_LIBS_slow = $$(SLOW_LIB_FILES)
BANK_VIEW_LIBS_typical = $$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)
BANK_VIEW_LIBS_fast = $$(FAST_LIB_FILES)

bank-views: $(BANK_WORK)/scu_bank.gds

$(BANK_WORK)/scu_bank.gds: $(BANK_ECO_RESULTS)/6_final.gds flow/common/write_views.tcl flow/common/clock_latency.tcl
	@for corner in slow typical fast; do \
		echo "bank: $$corner view"; \
		libs='$(BANK_VIEW_LIBS_slow)'; \
		[ $$corner = typical ] && libs='$(BANK_VIEW_LIBS_typical)'; \
		[ $$corner = fast ] && libs='$(BANK_VIEW_LIBS_fast)'; \
		$(BANK_ECO_ORFS) FLOW_VARIANT=round2 run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl \
			RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner VIEW_LIB_FILES="$$libs" \
			VIEW_DIR=$(CURDIR)/$(BANK_WORK) || exit 1; \
	done
	cp $(BANK_ECO_RESULTS)/6_final.gds $@

bank-clean:
	rm -rf $(BANK_WORK)
