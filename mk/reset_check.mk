# =============================================================================
# reset_check.mk — port reset structure of the synthesized packet buffer
# =============================================================================

# make test-reset [RESET_TOP=packet_buffer|packet_buffer_drop] [RESET_SOURCE=DIR]
#
# CI runs the reduced top. The full and drop tops take about half a minute
# each. RESET_SOURCE is a tree that holds blocks/packet_buffer, whose files
# are listed in designs/RESET_TOP.json of this checkout.

RESET_TOP    ?= packet_buffer_small
RESET_SOURCE ?= $(ROOT)
RESET_OUT    ?= $(BUILD)/reset_check
RESET_CASES  := tests/cases/port_reset
RESET_KIT     = $(PDK_ROOT)/ihp-sg13g2/libs.ref
RESET_CHECK   = tclsh $(ROOT)/tests/rtl/port_reset.tcl \
                -cells $(RESET_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# reset_case NAME STATUS WANTED UNWANTED: a case of RESET_CASES must exit
# with STATUS, and its log must match WANTED and not UNWANTED
define reset_case
	@$(RESET_CHECK) -top port_reset_$(1) -out $(RESET_OUT)/$(1) $(RESET_CASES)/$(1).sv > $(RESET_OUT)/$(1).log 2>&1; \
	status=$$?; cat $(RESET_OUT)/$(1).log; \
	if [ $$status -ne $(2) ] || ! grep -Eq '$(3)' $(RESET_OUT)/$(1).log || grep -Eq '$(4)' $(RESET_OUT)/$(1).log; then \
	  echo "test-reset: the $(1) case must exit $(2) with '$(3)' and without '$(4)' in its log (exit $$status)"; exit 1; \
	fi
endef

.PHONY: test-reset

test: test-reset

test-reset:
	@rm -rf $(RESET_OUT) && mkdir -p $(RESET_OUT)

	@$(RESET_CHECK) -top port_reset_bad -out $(RESET_OUT)/bad $(RESET_CASES)/bad.sv > $(RESET_OUT)/bad.log 2>&1; \
	status=$$?; cat $(RESET_OUT)/bad.log; \
	if [ $$status -ne 1 ] || ! grep -Eq '^  count\[3:0\] +4 ' $(RESET_OUT)/bad.log; then \
	  echo "test-reset: the bad case must fail with count[3:0] listed (exit $$status)"; exit 1; \
	fi

	@$(RESET_CHECK) -top port_reset_good -out $(RESET_OUT)/good $(RESET_CASES)/good.sv > $(RESET_OUT)/good.log 2>&1; \
	status=$$?; cat $(RESET_OUT)/good.log; \
	if [ $$status -ne 0 ]; then echo "test-reset: the good case must pass (exit $$status)"; exit 1; fi

	$(call reset_case,sync,0,^port reset: synchronizer: port_meta -> port_live,FAIL)
	$(call reset_case,sync_fanout,1,^  port_meta +1 +sync_fanout +D ,synchronizer:)
	$(call reset_case,sync_enable,1,^  port_meta +1 +sync_enable +D ,synchronizer:)
	$(call reset_case,sync_logic,1,^  port_meta +1 +sync_logic +D ,synchronizer:)
	$(call reset_case,sync_clock,1,^  port_meta +1 +sync_clock +D ,synchronizer:)
	$(call reset_case,sync_bus,1,^  port_meta\[1:0\] +2 +sync_bus +D ,synchronizer:)

	@design=$(ROOT)/designs/$(RESET_TOP).json; \
	[ -f $$design ] || { echo "test-reset: missing $$design"; exit 1; }; \
	files=$$(jq -r '.files[]' $$design | sed 's|^|$(RESET_SOURCE)/|') && \
	macros=$$(jq -r '.macros[]' $$design | sed 's|.*|-macro $(RESET_KIT)/sg13g2_sram/lib/&_typ_1p20V_25C.lib|') && \
	[ -n "$$files" ] || { echo "test-reset: no files read from $$design"; exit 1; }; \
	$(RESET_CHECK) -top $$(jq -r .top $$design) -out $(RESET_OUT)/$(RESET_TOP) $$macros $$files \
	  > $(RESET_OUT)/$(RESET_TOP).log 2>&1; \
	status=$$?; cat $(RESET_OUT)/$(RESET_TOP).log; \
	if [ $$status -ne 0 ]; then echo "test-reset: $(RESET_TOP) fails (exit $$status), see $(RESET_OUT)"; exit 1; fi; \
	echo "test-reset: the bad case and the five near-misses fail, the good and sync cases and $(RESET_TOP) pass"
