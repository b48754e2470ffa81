# Hand-off views for chip integration

HANDOFF := build/handoff
HANDOFF_TOP := $(TOP_RESULTS)
HANDOFF_BANK := $(BANK_RESULTS)
HANDOFF_VIEW_LIBS_slow = $$(SLOW_LIB_FILES)
HANDOFF_VIEW_LIBS_fast = $$(FAST_LIB_FILES)

.PHONY: handoff

handoff: $(TOP_STAMPS)/final-$(TOP_FINAL_HASH) bank-views
	@mkdir -p $(HANDOFF)
	@echo "handoff: layout, netlists and parasitics"
	cp $(HANDOFF_TOP)/6_final.gds $(HANDOFF)/scu.gds
	cat $(HANDOFF_TOP)/6_final.v $(HANDOFF_BANK)/6_final.v > $(HANDOFF)/scu.v
	cp $(HANDOFF_TOP)/6_final.spef $(HANDOFF)/scu.spef
	cp $(HANDOFF_BANK)/6_final.spef $(HANDOFF)/scu_bank.spef
	@echo "handoff: bank abstract and timing models"
	cp $(BANK_VIEWS)/scu_bank.lef $(BANK_VIEWS)/scu_bank_slow.lib $(BANK_VIEWS)/scu_bank_fast.lib $(HANDOFF)/
	@echo "handoff: constraints"
	cp constraints/scu_func.sdc constraints/scu_shift.sdc constraints/scu_bank_func.sdc constraints/scu_bank_shift.sdc $(HANDOFF)/
	@for corner in slow fast; do \
		echo "handoff: top $$corner view"; \
		libs='$(HANDOFF_VIEW_LIBS_slow)'; \
		[ $$corner = fast ] && libs='$(HANDOFF_VIEW_LIBS_fast)'; \
		$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl \
			RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner VIEW_LIB_FILES="$$libs" \
			VIEW_DIR=$(CURDIR)/$(HANDOFF) || exit 1; \
	done
	@ls -l $(HANDOFF)
