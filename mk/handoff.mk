# Hand-off views for chip integration

HANDOFF := build/handoff
HANDOFF_TOP ?= $(TOP_ECO_RESULTS)
HANDOFF_BANK ?= $(BANK_ECO_RESULTS)
HANDOFF_BANK_VIEWS ?= $(BANK_VIEWS)
HANDOFF_TOP_VIEWS ?= $(TOP_BUILD)/views
HANDOFF_TOP_SIGNOFF ?= build/signoff/scu
HANDOFF_BANK_SIGNOFF ?= build/signoff/scu_bank

# Collect the views of the finished runs, with the bank's sign-off folder
# and the output folder as arguments
handoff_collect = python3 scripts/handoff.py --top $(HANDOFF_TOP) --bank $(HANDOFF_BANK) \
	--bank-views $(HANDOFF_BANK_VIEWS) --top-views $(HANDOFF_TOP_VIEWS) \
	--top-signoff $(HANDOFF_TOP_SIGNOFF) --bank-signoff $(1) --out $(2)

.PHONY: handoff handoff-bad

# The parasitics are sign-off's own extraction at each corner, which is
# what sign-off timed, so sign-off must have run on both final layouts
# first. The script stops when a sign-off folder holds another layout.
handoff: $(TOP_ECO_REPORTS)/eco_summary.txt bank-views $(HANDOFF_TOP_VIEWS)/scu_fast.lib
	$(call handoff_collect,$(HANDOFF_BANK_SIGNOFF),$(HANDOFF)) \
		--top-stamp $(TOP_ECO_WORK)/stamp --bank-stamp $(BANK_ECO_STAMPS)/round2

# Abstract and timing models of the whole unit for the router chip's
# floorplan and timing, one session for each corner
HANDOFF_VIEW_LIBS_slow = $$(SLOW_LIB_FILES)
HANDOFF_VIEW_LIBS_fast = $$(FAST_LIB_FILES)

$(TOP_BUILD)/views/scu_fast.lib: $(TOP_ECO_RESULTS)/6_final.gds flow/common/write_views.tcl
	rm -f $(@D)/scu.lef $(@D)/scu_slow.lib $(@D)/scu_fast.lib
	@for corner in slow fast; do \
		echo "handoff: top $$corner view"; \
		libs='$(HANDOFF_VIEW_LIBS_slow)'; \
		[ $$corner = fast ] && libs='$(HANDOFF_VIEW_LIBS_fast)'; \
		$(TOP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl \
			RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner VIEW_LIB_FILES="$$libs" \
			VIEW_DIR=$(CURDIR)/$(@D) || exit 1; \
	done

# Show the hand-off failing on a bank SPEF that stops before its first net,
# with the other inputs as for make handoff. The failure must name the view
# and leave no hand-off folder behind.
HANDOFF_BAD ?= build/handoff_bad
HANDOFF_BAD_SIGNOFF := $(HANDOFF_BAD)/scu_bank_signoff

handoff-bad:
	@rm -rf $(HANDOFF_BAD)
	@mkdir -p $(HANDOFF_BAD_SIGNOFF)/parasitics
	@ln -s $(abspath $(HANDOFF_BANK_SIGNOFF))/report.json $(HANDOFF_BAD_SIGNOFF)/report.json
	@ln -s $(abspath $(HANDOFF_BANK_SIGNOFF))/layout $(HANDOFF_BAD_SIGNOFF)/layout
	@ln -s $(abspath $(HANDOFF_BANK_SIGNOFF))/parasitics/SS.spef $(HANDOFF_BAD_SIGNOFF)/parasitics/SS.spef
	@ln -s $(abspath $(HANDOFF_BANK_SIGNOFF))/parasitics/FF.spef $(HANDOFF_BAD_SIGNOFF)/parasitics/FF.spef
	@cp tests/cases/handoff_no_nets.spef $(HANDOFF_BAD_SIGNOFF)/parasitics/TT.spef
	@if $(call handoff_collect,$(HANDOFF_BAD_SIGNOFF),$(HANDOFF_BAD)/views) > $(HANDOFF_BAD)/run.log 2>&1; then \
		cat $(HANDOFF_BAD)/run.log; \
		echo "handoff-bad: the hand-off passed a bank SPEF without nets"; exit 1; \
	elif ! grep -q "FAIL view scu_bank SPEF typical" $(HANDOFF_BAD)/run.log || [ -e $(HANDOFF_BAD)/views ]; then \
		cat $(HANDOFF_BAD)/run.log; \
		echo "handoff-bad: the hand-off did not stop at the bank's typical SPEF"; exit 1; \
	else \
		grep FAIL $(HANDOFF_BAD)/run.log; \
		echo "handoff-bad: the hand-off failed on the bank's typical SPEF, as it must"; \
	fi
