# =============================================================================
# decks.mk — density, extra DRC rules and equivalence of full layouts
# =============================================================================

# make fullsize-decks/START                         the start
# make fullsize-decks-result/START FULL_SHARE=N     pgstrap's result on it
# make fullsize-decks-baseline/START FULL_SHARE=N   a baseline on it [DECKS_VARIANT=baselineN]
# make fullsize-decks-compare/START FULL_SHARE=N    rule by rule against the start
# make fullsize-decks-all/START FULL_SHARE=N        all four above
#
# Each layout gets signoff's drc with density and the extra rules, and
# signoff's equiv against the start's synthesized netlist. The block and
# release are chosen as in fullsize.mk (FULL_RELEASE, FULL_SIZE, FULL_BLOCK),
# and results go to the run folder there: START/decks_extra for the start,
# START-shareN/result_decks_extra and START-shareN/VARIANT_decks_extra for
# the others. Each run takes DECKS_CORES cores and about 70 minutes.

DECKS_CORES   ?= 2
DECKS_VARIANT ?= baseline$(FULL_SUFFIX)
DECKS_CONFIG   = signoff/$(FULL_BLOCK)_decks.toml
decks_judged   = $(notdir $(FULL_CONFIG))
decks_base     = $(call full_work,$(1))/results/ihp-sg13g2/$(FULL_BLOCK)/$(2)

# FULL_VARS also holds judge.sh's own flags (--modes), and signoff takes
# only its -D settings
decks_vars     = $(foreach word,$(FULL_VARS),$(if $(findstring =,$(word)),-D $(word)))

# One layout: $(1) judged configuration, $(2) output folder, $(3) GDS, $(4) signoff variables
define decks_run
	@[ -f $(3) ] || { echo "decks: no $(3)"; exit 2; }
	mkdir -p $(2)
	-signoff run $(DECKS_CONFIG) -D judged=$(1) $(4) -j $(DECKS_CORES) --only equiv \
	  --out $(2)/equiv > $(2)/equiv.log 2>&1
	-signoff run $(DECKS_CONFIG) -D judged=$(1) $(4) -j $(DECKS_CORES) --only drc \
	  --out $(2)/drc > $(2)/drc.log 2>&1
	set -o pipefail; tclsh scripts/decks_rules.tcl $(2) | tee $(2)/rules.txt
endef

fullsize-decks/%:
	$(call decks_run,$(decks_judged),$(FULL_DIR)/$*/decks_extra,$(call decks_base,$*,base)/6_final.gds, \
	  -D start=$* $(decks_vars))

fullsize-decks-result/%:
	$(call decks_run,$(decks_judged)_result,$(FULL_DIR)/$*$(full_tag)/result_decks_extra, \
	  $(FULL_DIR)/$*$(full_tag)/pgstrap/result/6_final.gds, \
	  -D start=$* -D share=$(FULL_SHARE) -D start_db=$(call decks_base,$*,base) \
	  -D result=$(FULL_DIR)/$*$(full_tag)/pgstrap/result -D tag=pgstrap$(full_tag) $(decks_vars))

fullsize-decks-baseline/%:
	$(call decks_run,$(decks_judged)_baseline,$(FULL_DIR)/$*$(full_tag)/$(DECKS_VARIANT)_decks_extra, \
	  $(call decks_base,$*,$(DECKS_VARIANT))/6_final.gds, \
	  -D start=$* -D share=$(FULL_SHARE) -D start_db=$(call decks_base,$*,base) \
	  -D result=$(call decks_base,$*,$(DECKS_VARIANT)) -D tag=$(DECKS_VARIANT) $(decks_vars))

fullsize-decks-compare/%:
	tclsh scripts/decks_rules.tcl --start $(FULL_DIR)/$*/decks_extra \
	  $(wildcard $(FULL_DIR)/$*$(full_tag)/*_decks_extra)

fullsize-decks-all/%: fullsize-decks/% fullsize-decks-result/% fullsize-decks-baseline/%
	$(MAKE) --no-print-directory fullsize-decks-compare/$*
