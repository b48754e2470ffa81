# Own checks beside sign-off

FLOW_HOME ?= /opt/orfs/flow
CHECKS_OUT := build/checks
CHECKS_THREADS ?= 4
# The bank's final layout is the result of its ECO's second round, whose
# scan chains are those that the clock tree stage wrote
CHECKS_BANK := build/flow/scu_bank/eco/results/asap7/scu_bank/round2
CHECKS_BANK_FLOW := build/flow/scu_bank/results/asap7/scu_bank/base
# The top's final layout is the result of its ECO, whose scan chains and
# placement before the clock tree are those of the top's flow
CHECKS_TOP := build/flow/scu/eco/results/asap7/scu/eco
CHECKS_TOP_FLOW := build/flow/scu/results/asap7/scu/base
CHECKS_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECKS_TT_LIBS := $(foreach lib,$(wildcard $(CHECKS_LIB_DIR)/asap7sc7p5t_*_TT_*.lib*),$(if $(findstring _SRAM_,$(lib)),,$(lib)))
CHECKS_SS_LIBS := $(foreach lib,$(wildcard $(CHECKS_LIB_DIR)/asap7sc7p5t_*_SS_*.lib*),$(if $(findstring _SRAM_,$(lib)),,$(lib)))
CHECKS_MACRO_LIB := $(CHECKS_LIB_DIR)/fakeregfile_128x64.lib
CHECKS_SCU_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/scu.json"))["files"]))')
CHECKS_SPINE_RTL := $(filter-out rtl/scu_bank% rtl/lib/scu_sram%,$(CHECKS_SCU_RTL))
CHECKS_RTL_CELLS := ICGx2_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L
CHECKS_BENCH := tb/scu_ref_pkg.sv tb/scu_tb.sv
CHECKS_MACRO_MODEL := models/scu_sram_trace_pkg.sv models/fakeregfile_128x64.sv

# The testbench's reference model reads the way count from the bank's
# package, which no netlist carries. When the netlists were built at another
# way count than the RTL, name a package with their count on the command
# line. The power checks stop when the package and the bank's macros disagree.
CHECKS_BANK_PACKAGE ?= rtl/scu_bank_pkg.sv

# Final views of both levels. Name other views on the command line, for
# example
# CHECKS_BANK_DB=$(CHECKS_BANK)/3_place.odb before the bank is routed.
CHECKS_BANK_DB ?= $(CHECKS_BANK)/6_final.odb
CHECKS_BANK_NETLIST ?= $(CHECKS_BANK)/6_final.v
CHECKS_BANK_SPEF ?= $(CHECKS_BANK)/6_final.spef
CHECKS_BANK_CHAINS ?= $(CHECKS_BANK_FLOW)/scan_chains.tsv
CHECKS_TOP_DB ?= $(CHECKS_TOP)/6_final.odb
CHECKS_TOP_NETLIST ?= $(CHECKS_TOP)/6_final.v
CHECKS_TOP_SPEF ?= $(CHECKS_TOP)/6_final.spef
CHECKS_TOP_CHAINS ?= $(CHECKS_TOP_FLOW)/scan_chains.tsv
CHECKS_TOP_PLACED ?= $(CHECKS_TOP_FLOW)/3_place.odb

.PHONY: checks check-four-state check-four-state-gates check-scan check-scan-bank check-scan-top \
	check-slvt check-idle-power check-idle-power-bank check-bad-inputs check-top-floorplan check-top-floorplan-bad

checks: check-four-state check-four-state-gates check-scan check-slvt check-idle-power

# Four-state reset run of the RTL, with models of the two kit cells that it instantiates
check-four-state:
	python3 scripts/four_state_sim.py --out $(CHECKS_OUT)/four_state \
		--sources tests/checks/asap7_cells.v tests/checks/fakeregfile_128x64.v $(CHECKS_SCU_RTL)

# The same on the final netlists. scan_out carries the last flop of each
# chain, which holds datapath state without a reset, and the tester reads it
# only in shift, so it is left out here.
check-four-state-gates:
	python3 scripts/four_state_sim.py --out $(CHECKS_OUT)/four_state_gates \
		--netlist $(CHECKS_TOP_NETLIST) $(CHECKS_BANK_NETLIST) --liberty $(CHECKS_TT_LIBS) \
		--unchecked scan_out --sources tests/checks/fakeregfile_128x64.v

# Scan shift through every chain, the bank first and then the top through the banks
check-scan: check-scan-bank check-scan-top

check-scan-bank:
	python3 scripts/scan_shift_sim.py --out $(CHECKS_OUT)/scan_bank --top scu_bank \
		--netlist $(CHECKS_BANK_DB) --report $(CHECKS_BANK_CHAINS) --chains 4 --clock clk --hold rst_n=1 \
		--liberty $(CHECKS_TT_LIBS) --model tests/checks/fakeregfile_128x64.v

check-scan-top:
	python3 scripts/scan_shift_sim.py --out $(CHECKS_OUT)/scan_top --top scu \
		--netlist $(CHECKS_TOP_DB) $(CHECKS_BANK_NETLIST) --report $(CHECKS_TOP_CHAINS) --chains 25 \
		--clock clk pclk --hold rst_n=1 presetn=1 \
		--liberty $(CHECKS_TT_LIBS) --model tests/checks/fakeregfile_128x64.v

# SLVT share of the unit, each bank counted once for each of its four copies
check-slvt:
	python3 scripts/slvt_share.py $(CHECKS_TOP_DB) $(CHECKS_BANK_DB):4

# Idle against full-load power of the whole unit, from the testbench's
# workload run on both final netlists with their parasitics. One simulation
# serves both corners. The slow corner gives the verdict and the typical
# corner is reported beside it. The register-file macro has a typical view
# only, so that view is read at both corners. Its own power is left out of
# the ratio, and only its pin capacitance loads the nets that drive it. The
# Verilator build takes minutes, so it is reused while its inputs stay the
# same.
CHECKS_POWER_CORNERS = --corner ss $(CHECKS_SS_LIBS) $(CHECKS_MACRO_LIB) --corner tt $(CHECKS_TT_LIBS) $(CHECKS_MACRO_LIB)

check-idle-power:
	python3 scripts/idle_power.py --out $(CHECKS_OUT)/idle_power --threads $(CHECKS_THREADS) \
		--package $(CHECKS_BANK_PACKAGE) --design $(CHECKS_MACRO_MODEL) $(CHECKS_TOP_NETLIST) $(CHECKS_BANK_NETLIST) \
		--netlist $(CHECKS_TOP_NETLIST) $(CHECKS_BANK_NETLIST) --model-liberty $(CHECKS_TT_LIBS) \
		--bench $(CHECKS_BENCH) --include tb --period 0.941 \
		--power-top scu --power-netlist $(CHECKS_TOP_NETLIST) $(CHECKS_BANK_NETLIST) \
		$(CHECKS_POWER_CORNERS) --sdc constraints/scu_func.sdc \
		--spef $(CHECKS_TOP_SPEF) $(foreach bank,0 1 2 3,u_bank$(bank)=$(CHECKS_BANK_SPEF))

# The same for bank 0 alone, with the spine as RTL
check-idle-power-bank:
	python3 scripts/idle_power.py --out $(CHECKS_OUT)/idle_power_bank --threads $(CHECKS_THREADS) \
		--package $(CHECKS_BANK_PACKAGE) --design $(CHECKS_MACRO_MODEL) $(CHECKS_BANK_NETLIST) $(CHECKS_SPINE_RTL) \
		--netlist $(CHECKS_BANK_NETLIST) --cells $(CHECKS_RTL_CELLS) --model-liberty $(CHECKS_TT_LIBS) \
		--bench $(CHECKS_BENCH) --include tb --period 0.941 \
		--power-top scu_bank --scope u_bank0 --power-netlist $(CHECKS_BANK_NETLIST) \
		$(CHECKS_POWER_CORNERS) --sdc constraints/scu_bank_func.sdc --spef $(CHECKS_BANK_SPEF)

# Run a check on its bad input. It must fail with its own verdict, and not
# because it could not run.
define checks_expect_fail
	@mkdir -p $(CHECKS_OUT)
	@echo "check-bad-inputs: $(1)"
	@if $(2) > $(CHECKS_OUT)/bad_$(1).log 2>&1; then \
		echo "check-bad-inputs: $(1) passed its bad input"; exit 1; \
	elif ! tail -n 1 $(CHECKS_OUT)/bad_$(1).log | grep -q '^FAIL' \
		|| tail -n 1 $(CHECKS_OUT)/bad_$(1).log | grep -q 'could not run'; then \
		echo "check-bad-inputs: $(1) did not reach a verdict"; tail -n 5 $(CHECKS_OUT)/bad_$(1).log; exit 1; \
	else \
		echo "check-bad-inputs: $(1) failed, as it must: $$(tail -n 1 $(CHECKS_OUT)/bad_$(1).log)"; \
	fi
endef

# The gated register of the second power case is under the limit at the
# typical corner and over it at the slow corner, where its SLVT enable buffers
# leak about seven times as much.
check-bad-inputs:
	$(call checks_expect_fail,four_state,python3 scripts/four_state_sim.py --out $(CHECKS_OUT)/bad_four_state \
		--sources tests/cases/checks_four_state_unreset.sv)
	$(call checks_expect_fail,scan,python3 scripts/scan_shift_sim.py --out $(CHECKS_OUT)/bad_scan \
		--top checks_scan_tiny --netlist tests/cases/checks_scan_gated.v --chains 2 --clock clk \
		--liberty $(CHECKS_TT_LIBS) --check-bits 64)
	$(call checks_expect_fail,slvt,python3 scripts/slvt_share.py tests/cases/checks_slvt_heavy.v)
	$(call checks_expect_fail,idle_power,python3 scripts/idle_power.py --out $(CHECKS_OUT)/bad_idle_power \
		--threads 2 --design tests/cases/checks_idle_power_free.v --netlist tests/cases/checks_idle_power_free.v \
		--model-liberty $(CHECKS_TT_LIBS) --bench tests/cases/checks_idle_power_bench.sv \
		--bench-top checks_idle_bench --period 0.941 --power-top checks_idle_free \
		--power-netlist tests/cases/checks_idle_power_free.v --corner ss $(CHECKS_SS_LIBS) \
		--corner tt $(CHECKS_TT_LIBS) --sdc tests/cases/checks_idle_power.sdc)
	$(call checks_expect_fail,idle_power_slow,python3 scripts/idle_power.py --out $(CHECKS_OUT)/bad_idle_power_slow \
		--threads 2 --design tests/cases/checks_idle_power_gated.v --netlist tests/cases/checks_idle_power_gated.v \
		--model-liberty $(CHECKS_TT_LIBS) --bench tests/cases/checks_idle_power_gated_bench.sv \
		--bench-top checks_idle_gated_bench --period 0.941 --power-top checks_idle_gated \
		--power-netlist tests/cases/checks_idle_power_gated.v --corner ss $(CHECKS_SS_LIBS) \
		--corner tt $(CHECKS_TT_LIBS) --sdc tests/cases/checks_idle_power_gated.sdc)
	$(call checks_expect_fail,spine_delay_missing,python3 scripts/spine_delay_pick.py --results tests/cases/spine_delay_missing \
		--candidates none --span-limit 100 --group-limit 30 --out $(CHECKS_OUT)/bad_spine_delay_missing.txt)
	$(call checks_expect_fail,spine_delay_limits,python3 scripts/spine_delay_pick.py --results tests/cases/spine_delay_limits \
		--candidates none BUFx4_ASAP7_75t_L --span-limit 100 --group-limit 30 --out $(CHECKS_OUT)/bad_spine_delay_limits.txt)

# Floorplan of the routed top: banks, channels, pin edges and layers. Leave
# CHECKS_TOP_ROUTED empty to check a placed database, whose wires are then
# not checked.
CHECKS_TOP_FLOORPLAN = openroad -python -no_init -exit scripts/check_top_floorplan.py --settings flow/scu/config.mk
CHECKS_TOP_ROUTED ?= --routed

check-top-floorplan:
	$(CHECKS_TOP_FLOORPLAN) --odb $(CHECKS_TOP_DB) $(CHECKS_TOP_ROUTED)

# Run the top floorplan check on a copy of the placed top with u_bank2 8 um
# lower and u_bank1 mirrored. The orientation, pin edge and channel items
# must each fail, because the placed top may already fail other items.
check-top-floorplan-bad:
	@mkdir -p $(CHECKS_OUT)
	openroad -python -no_init -exit tests/cases/top_floorplan_bad.py $(CHECKS_TOP_PLACED) $(CHECKS_OUT)/bad_top_floorplan.odb
	$(call checks_expect_fail,top_floorplan,$(CHECKS_TOP_FLOORPLAN) --odb $(CHECKS_OUT)/bad_top_floorplan.odb)
	@for item in orientation "pin edges" channels; do \
		if ! grep -q "^FAIL  $$item " $(CHECKS_OUT)/bad_top_floorplan.log; then \
			echo "check-top-floorplan-bad: the $$item check passed the bad floorplan"; exit 1; \
		fi; \
		echo "check-top-floorplan-bad: $$(grep "^FAIL  $$item " $(CHECKS_OUT)/bad_top_floorplan.log)"; \
	done
