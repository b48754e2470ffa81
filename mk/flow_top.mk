# Top level flow

TOP_THREADS := 12
TOP_BUILD := build/flow/scu
TOP_RESULTS := $(TOP_BUILD)/results/asap7/scu/base
TOP_STAMPS := $(TOP_BUILD)/stamps

# Keep DFFHQx4 out, because it has no scan twin, and map synthesis to LVT
# alone. The ICG and SDFH cells that the platform bars are the RTL's clock
# gates and the flow's scan flops, so they stay usable. The platform sets
# DONT_USE_CELLS after the design's configuration, so the list goes on the
# command line.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*
TOP_SYNTH_DONT_USE := $(TOP_DONT_USE) *_ASAP7_75t_SL
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/scu/config.mk \
	WORK_HOME=$(CURDIR)/$(TOP_BUILD) NUM_CORES=$(TOP_THREADS) BANK_VIEWS=$(abspath $(BANK_VIEWS))

# Bank views, from the partition build unless named on the command line
BANK_VIEWS ?= build/flow/scu_bank

# Hash the content of files (1) and settings (2). A missing file changes the
# hash, and the stage that needs it then fails.
top_hash = $(firstword $(shell (echo '$(2)'; cat $(1) 2>&1) | sha256sum))

# Stage inputs
TOP_RTL := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("designs/scu.json"))["files"] if not f.startswith(("rtl/scu_bank_", "rtl/lib/scu_sram"))))')
TOP_BANK_VIEWS := $(addprefix $(BANK_VIEWS)/,scu_bank.lef scu_bank_slow.lib scu_bank_fast.lib scu_bank_slow_clock.tcl)
# The common scripts that the floorplan and placement stages may source; the
# ECO's own script is read only by the top's ECO
TOP_COMMON := $(filter-out flow/common/eco.tcl,$(sort $(wildcard flow/common/*.tcl)))
TOP_SYNTH_HASH := $(call top_hash,$(TOP_RTL) flow/scu/config.mk constraints/scu_func.sdc,$(TOP_SYNTH_DONT_USE))
TOP_FLOORPLAN_HASH := $(call top_hash,$(TOP_BANK_VIEWS) $(addprefix flow/scu/,pins.tcl banks.tcl pdn.tcl pdn_post.tcl) $(TOP_COMMON),$(TOP_SYNTH_HASH) $(TOP_DONT_USE))
TOP_PLACE_HASH := $(call top_hash,flow/scu/global_place.tcl $(TOP_COMMON),$(TOP_FLOORPLAN_HASH))
TOP_CTS_HASH := $(call top_hash,flow/scu/cts.mk flow/scu/cts_pre.tcl flow/scu/cts_post.tcl constraints/scu_func.sdc,$(TOP_PLACE_HASH))
TOP_GRT_HASH := $(call top_hash,flow/scu/route.mk,$(TOP_CTS_HASH))
TOP_FINAL_HASH := $(call top_hash,flow/scu/final.mk flow/scu/final_pre.tcl $(BANK_VIEWS)/scu_bank.gds,$(TOP_GRT_HASH))
TOP_REPORT = $(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/common/report_stage.tcl \
	CLOCK_WIRE_LAYER=M5 IMAGE_MODULES='u_ingress u_fold u_queue* u_port* u_packer u_regs' QT_QPA_PLATFORM=offscreen

# Synthesis of the spine, banks as black boxes
top-synth: $(TOP_STAMPS)/synth-$(TOP_SYNTH_HASH)

$(TOP_STAMPS)/synth-%:
	@echo "top-synth: inputs changed, synthesizing the spine"
	mkdir -p $(TOP_STAMPS)
	rm -f $(TOP_STAMPS)/synth-*
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_SYNTH_DONT_USE)' clean_synth
	sed -n '/^module scu_bank/,/^);/p' rtl/scu_bank.sv > $(TOP_BUILD)/scu_bank_ports.sv
	echo endmodule >> $(TOP_BUILD)/scu_bank_ports.sv
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/scu_synth.v
	awk '/design hierarchy/ { found = 1 } found && $$3 == "scu" { print "top-synth: " $$1 " cells, " $$2 " um2, the four bank instances included"; exit }' \
		$(TOP_BUILD)/reports/asap7/scu/base/synth_stat.txt
	touch $@

# Floorplan: banks, pins, scan flops, taps and power grid
top-floorplan: $(TOP_STAMPS)/floorplan-$(TOP_FLOORPLAN_HASH)

$(TOP_STAMPS)/floorplan-%: $(TOP_STAMPS)/synth-$(TOP_SYNTH_HASH)
	@echo "top-floorplan: inputs changed, building the floorplan"
	rm -f $(TOP_STAMPS)/floorplan-*
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-1_synth
	tclsh flow/common/check_log.tcl $(TOP_BUILD)/logs/asap7/scu/base/1_synth.log
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-floorplan
	touch $@

# Placement and its timing report
top-place: $(TOP_STAMPS)/place-$(TOP_PLACE_HASH)

$(TOP_STAMPS)/place-%: $(TOP_STAMPS)/floorplan-$(TOP_FLOORPLAN_HASH)
	@echo "top-place: inputs changed, placing the spine"
	rm -f $(TOP_STAMPS)/place-*
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-place
	$(TOP_REPORT) RUN_LOG_NAME_STEM=place_report REPORT_ODB=3_place.odb REPORT_STAGE=place
	cat $(TOP_BUILD)/reports/asap7/scu/base/place_summary.txt
	touch $@

# Early sign-off on the synthesized netlist
top-early: top-synth
	signoff run signoff/scu.toml --early $(TOP_BUILD)/scu_synth.v --out $(TOP_BUILD)/early

# Clock tree, with timing repair against the port budgets
top-cts: $(TOP_STAMPS)/cts-$(TOP_CTS_HASH)

$(TOP_STAMPS)/cts-%: $(TOP_STAMPS)/place-$(TOP_PLACE_HASH)
	@echo "top-cts: inputs changed, building the clock tree"
	rm -f $(TOP_STAMPS)/cts-*
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-cts
	$(TOP_REPORT) RUN_LOG_NAME_STEM=cts_report REPORT_ODB=4_cts.odb REPORT_STAGE=cts REPORT_PROPAGATED=1
	cat $(TOP_BUILD)/reports/asap7/scu/base/cts_summary.txt
	touch $@

# Global route, which must leave no overflow before detailed routing starts
top-grt: $(TOP_STAMPS)/grt-$(TOP_GRT_HASH)

$(TOP_STAMPS)/grt-%: $(TOP_STAMPS)/cts-$(TOP_CTS_HASH)
	@echo "top-grt: inputs changed, routing globally"
	rm -f $(TOP_STAMPS)/grt-* $(TOP_STAMPS)/route-*
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-grt
	grep -E "overflow|finish__|globalroute__timing" $(TOP_BUILD)/logs/asap7/scu/base/5_1_grt.log | tail -20
	touch $@

# Detailed route and fill
top-route: $(TOP_STAMPS)/route-$(TOP_GRT_HASH)

$(TOP_STAMPS)/route-%: $(TOP_STAMPS)/grt-$(TOP_GRT_HASH)
	@echo "top-route: inputs changed, routing in detail"
	rm -f $(TOP_STAMPS)/route-*
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Final database, extraction, reports and GDS with the bank's merged in
top-final: $(TOP_STAMPS)/final-$(TOP_FINAL_HASH)

$(TOP_STAMPS)/final-%: $(TOP_STAMPS)/route-$(TOP_GRT_HASH)
	@echo "top-final: inputs changed, writing the final views"
	rm -f $(TOP_STAMPS)/final-*
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-finish do-gds
	$(TOP_REPORT) RUN_LOG_NAME_STEM=final_report REPORT_ODB=6_final.odb REPORT_SPEF=6_final.spef \
		REPORT_STAGE=final REPORT_PROPAGATED=1
	cp $(TOP_BUILD)/reports/asap7/scu/base/final.png $(TOP_BUILD)/top.png
	cat $(TOP_BUILD)/reports/asap7/scu/base/final_summary.txt
	touch $@

# Flat timing of the spine and four banks on their extracted parasitics, in
# one sta session for each mode and corner, the four sessions side by side
TOP_FLAT_OUT := $(TOP_BUILD)/flat_timing
TOP_BANK_RESULTS := $(BANK_ECO_RESULTS)
TOP_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
top_flat_libs = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT SLVT,$(wildcard $(TOP_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))) \
	$(TOP_LIB_DIR)/fakeregfile_128x64.lib
TOP_FLAT_LIBS_slow := $(call top_flat_libs,SS)
TOP_FLAT_LIBS_fast := $(call top_flat_libs,FF)

# Clock limits at the slow corner: the span over every register and macro
# clock pin, and each register group against its bank's input registers
export FLAT_SPAN_LIMIT := 100
export FLAT_GROUP_LIMIT := 30

# Timing ECO on the routed top, in a work folder of its own. First the
# spine's clock delay is set on the routed unit: flat sta reads the clock
# span and the register groups in both modes at the slow corner with each
# candidate cell after the delay's first buffer, eight sessions side by
# side, and the pick keeps both limits with the largest margin ("none"
# first, so a tie keeps the spine as routed). Then eco.tcl adds the pick,
# repairs hold and setup to the ECO's margins (flow/scu/eco.mk) and routes
# what changed. Its result is the top's final layout: flat timing, sign-off,
# the hand-off and the own checks read it.
.PHONY: top-eco
TOP_ECO_CONFIG := flow/scu/eco.mk
TOP_ECO_WORK := $(TOP_BUILD)/eco
TOP_ECO_RESULTS := $(TOP_ECO_WORK)/results/asap7/scu/eco
TOP_ECO_REPORTS := $(TOP_ECO_WORK)/reports/asap7/scu/eco
TOP_ECO_INPUTS := $(addprefix $(TOP_RESULTS)/6_final.,odb spef sdc v) $(addprefix $(BANK_ECO_RESULTS)/6_final.,v spef) \
	$(TOP_ECO_CONFIG) flow/scu/eco_edit.tcl flow/scu/config.mk flow/scu/cts.mk flow/common/eco.tcl flow/common/hold_repair.tcl \
	flow/common/clock_latency.tcl scripts/flat_load.tcl scripts/spine_delay_choice.tcl scripts/spine_delay_pick.py \
	constraints/scu_func.sdc constraints/scu_shift.sdc
TOP_ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(TOP_ECO_CONFIG) \
	WORK_HOME=$(CURDIR)/$(TOP_ECO_WORK) NUM_CORES=$(TOP_THREADS) BANK_VIEWS=$(abspath $(BANK_VIEWS)) \
	DONT_USE_CELLS='$(TOP_DONT_USE)' FLOW_VARIANT=eco
TOP_SPINE_CANDIDATES := none BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L BUFx4_ASAP7_75t_L
TOP_SPINE_OUT := $(TOP_ECO_WORK)/spine_delay

top-eco: $(TOP_ECO_REPORTS)/eco_summary.txt

$(TOP_ECO_WORK)/stamp: $(TOP_STAMPS)/final-$(TOP_FINAL_HASH) FORCE
	$(call bank_stamp,$(TOP_ECO_INPUTS),$(TOP_DONT_USE) $(TOP_SPINE_CANDIDATES) $(FLAT_SPAN_LIMIT) $(FLAT_GROUP_LIMIT))

$(TOP_ECO_WORK)/spine_delay.txt: $(TOP_ECO_WORK)/stamp
	@echo "top-eco: the spine's delay candidates on the routed unit"
	@rm -rf $(TOP_SPINE_OUT) $@
	@mkdir -p $(TOP_SPINE_OUT)
	@for candidate in $(TOP_SPINE_CANDIDATES); do \
		for mode in func shift; do \
			SPINE_CANDIDATE=$$candidate SPINE_OUT=$(TOP_SPINE_OUT) FLAT_MODE=$$mode FLAT_CORNER=slow \
			FLAT_LIBS="$(TOP_FLAT_LIBS_slow)" FLAT_SDC=constraints/scu_$$mode.sdc \
			FLAT_TOP_NETLIST=$(TOP_RESULTS)/6_final.v FLAT_TOP_SPEF=$(TOP_RESULTS)/6_final.spef \
			FLAT_BANK_NETLIST=$(BANK_ECO_RESULTS)/6_final.v FLAT_BANK_SPEF=$(BANK_ECO_RESULTS)/6_final.spef \
			sta -no_splash -exit scripts/spine_delay_choice.tcl > $(TOP_SPINE_OUT)/$${mode}_$$candidate.log 2>&1 & \
		done; \
	done; \
	wait
	python3 scripts/spine_delay_pick.py --results $(TOP_SPINE_OUT) --candidates $(TOP_SPINE_CANDIDATES) \
		--span-limit $(FLAT_SPAN_LIMIT) --group-limit $(FLAT_GROUP_LIMIT) --out $@

.PRECIOUS: $(TOP_ECO_RESULTS)/5_route.odb $(TOP_ECO_RESULTS)/6_final.gds

$(TOP_ECO_RESULTS)/5_route.odb: $(TOP_ECO_WORK)/spine_delay.txt
	@echo "top-eco: the ECO on the routed top"
	$(TOP_ECO_ORFS) ECO_SOURCE=$(CURDIR)/$(TOP_RESULTS) SPINE_DELAY_PICK=$(CURDIR)/$< \
		run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_eco

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/5_route.odb
	@echo "top-eco: final views"
	$(TOP_ECO_ORFS) do-finish do-gds

$(TOP_ECO_REPORTS)/eco_summary.txt: $(TOP_ECO_RESULTS)/6_final.gds flow/common/report_stage.tcl
	@echo "top-eco: reports"
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_stage.tcl CLOCK_WIRE_LAYER=M5 \
		IMAGE_MODULES='u_ingress u_fold u_queue* u_port* u_packer u_regs' QT_QPA_PLATFORM=offscreen \
		RUN_LOG_NAME_STEM=eco_report REPORT_ODB=6_final.odb REPORT_SPEF=6_final.spef REPORT_STAGE=eco REPORT_PROPAGATED=1
	cp $(TOP_ECO_REPORTS)/eco.png $(TOP_BUILD)/top_eco.png
	cat $@

top-flat-timing:
	@mkdir -p $(TOP_FLAT_OUT)
	@rm -f $(TOP_FLAT_OUT)/*.txt
	@for mode in func shift; do \
		for corner in slow fast; do \
			libs='$(TOP_FLAT_LIBS_slow)'; \
			[ $$corner = fast ] && libs='$(TOP_FLAT_LIBS_fast)'; \
			echo "top-flat-timing: starting $$mode at the $$corner corner"; \
			FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" FLAT_SDC=constraints/scu_$$mode.sdc \
			FLAT_TOP_NETLIST=$(TOP_ECO_RESULTS)/6_final.v FLAT_TOP_SPEF=$(TOP_ECO_RESULTS)/6_final.spef \
			FLAT_BANK_NETLIST=$(TOP_BANK_RESULTS)/6_final.v FLAT_BANK_SPEF=$(TOP_BANK_RESULTS)/6_final.spef \
			FLAT_OUT=$(TOP_FLAT_OUT) sta -no_splash -exit scripts/flat_timing.tcl \
				> $(TOP_FLAT_OUT)/$${mode}_$$corner.log 2>&1 & \
		done; \
	done; \
	wait
	@status=0; \
	for mode in func shift; do \
		for corner in slow fast; do \
			if [ -s $(TOP_FLAT_OUT)/$${mode}_$$corner.txt ]; then \
				cat $(TOP_FLAT_OUT)/$${mode}_$$corner.txt; \
			else \
				tail -3 $(TOP_FLAT_OUT)/$${mode}_$$corner.log; \
				echo "top-flat-timing: $$mode at the $$corner corner did not finish"; \
				status=1; \
			fi; \
		done; \
	done; \
	if [ $$status -ne 0 ] || grep -q FAIL $(TOP_FLAT_OUT)/*.txt; then \
		echo "top-flat-timing: FAIL"; exit 1; \
	fi; \
	echo "top-flat-timing: PASS"

# Show flat timing failing on the functional constraints with the core
# clock cut to 600 ps
top-flat-timing-bad:
	@mkdir -p $(TOP_FLAT_OUT)/bad
	@if FLAT_MODE=func FLAT_CORNER=slow FLAT_LIBS="$(TOP_FLAT_LIBS_slow)" FLAT_SDC=tests/cases/flat_timing_short_period.sdc \
		FLAT_TOP_NETLIST=$(TOP_ECO_RESULTS)/6_final.v FLAT_TOP_SPEF=$(TOP_ECO_RESULTS)/6_final.spef \
		FLAT_BANK_NETLIST=$(TOP_BANK_RESULTS)/6_final.v FLAT_BANK_SPEF=$(TOP_BANK_RESULTS)/6_final.spef \
		FLAT_OUT=$(TOP_FLAT_OUT)/bad sta -no_splash -exit scripts/flat_timing.tcl > $(TOP_FLAT_OUT)/bad/run.log 2>&1; then \
		echo "top-flat-timing-bad: flat timing passed a 600 ps clock"; exit 1; \
	elif ! grep -q "flat_timing: FAIL func slow  setup" $(TOP_FLAT_OUT)/bad/run.log; then \
		echo "top-flat-timing-bad: flat timing did not reach a verdict"; tail -5 $(TOP_FLAT_OUT)/bad/run.log; exit 1; \
	else \
		grep "flat_timing: FAIL" $(TOP_FLAT_OUT)/bad/run.log; \
		echo "top-flat-timing-bad: flat timing failed on the short period, as it must"; \
	fi

.PHONY: top-synth top-floorplan top-place top-early top-cts top-grt top-route top-final top-flat-timing top-flat-timing-bad
