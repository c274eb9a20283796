# =============================================================================
# baseline.mk — owner's baseline: straps over failing regions, then repair
# =============================================================================

# make baseline BASELINE_CONFIG=config.mk BASELINE_WORK=DIR BASELINE_VARIANT=NAME
#      BASELINE_ODB=6_final.odb BASELINE_SDC=6_final.sdc
#      BASELINE_REGIONS=FILE | BASELINE_VOLTAGE="ir/VDD.voltage.csv ir/VSS.voltage.csv"
#      [BASELINE_DROP_PCT=5] [BASELINE_SUPPLY_V=1.2] [BASELINE_TM1_PITCH=25.2] [BASELINE_TM2_PITCH=25.2]
#      [BASELINE_MODES="full half" BASELINE_MODE_SDC=signoff.sdc [BASELINE_ROUND_MARGIN=0.02]]
#
# The result is the flow variant BASELINE_VARIANT of the design under
# BASELINE_WORK, with 6_final.odb, .def, .v, .spef, .sdc and .gds written by
# the stock final steps. The straps, the extraction and the repair round run
# in three sessions, logged as logs/PLATFORM/DESIGN/VARIANT/6_0_baseline*.log.
# Each mode of BASELINE_MODES then gets a setup round on the rerouted block,
# timed at the slow corner alone with BASELINE_MODE_SDC, which must read its
# mode from SIGNOFF_MODE.

BASELINE_CORES ?= 2
BASELINE_ORFS   = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(abspath $(BASELINE_CONFIG)) WORK_HOME=$(abspath $(BASELINE_WORK)) \
                  FLOW_VARIANT=$(BASELINE_VARIANT) NUM_CORES=$(BASELINE_CORES)
BASELINE_INPUTS = BASELINE_REGIONS="$(if $(BASELINE_REGIONS),$(abspath $(BASELINE_REGIONS)))" \
                  BASELINE_VOLTAGE="$(abspath $(BASELINE_VOLTAGE))" \
                  BASELINE_DROP_PCT="$(BASELINE_DROP_PCT)" BASELINE_SUPPLY_V="$(BASELINE_SUPPLY_V)" \
                  BASELINE_TM1_PITCH="$(BASELINE_TM1_PITCH)" BASELINE_TM1_WIDTH="$(BASELINE_TM1_WIDTH)" \
                  BASELINE_TM2_PITCH="$(BASELINE_TM2_PITCH)" BASELINE_TM2_WIDTH="$(BASELINE_TM2_WIDTH)" \
                  BASELINE_STACKS="$(BASELINE_STACKS)" BASELINE_STACK_COLUMNS="$(BASELINE_STACK_COLUMNS)" \
                  BASELINE_STACK_SLACK="$(BASELINE_STACK_SLACK)" BASELINE_SPEF="$(abspath $(dir $(BASELINE_ODB))6_final.spef)" \
                  BASELINE_REPAIR_DESIGN="$(BASELINE_REPAIR_DESIGN)" BASELINE_ROUND_MARGIN="$(BASELINE_ROUND_MARGIN)"

# signoff's timing scales the nominal extraction's capacitance at the slow corner
BASELINE_SLOW_CAP ?= 1.12

.PHONY: baseline baseline-gcd

baseline:
	@for name in BASELINE_CONFIG BASELINE_WORK BASELINE_VARIANT BASELINE_ODB BASELINE_SDC; do \
	  eval value=\$$$$name; [ -n "$$value" ] || { echo "baseline: $$name is not set"; exit 2; }; done
	@[ -f "$(BASELINE_ODB)" ] && [ -f "$(BASELINE_SDC)" ] || { echo "baseline: no $(BASELINE_ODB) or $(BASELINE_SDC)"; exit 2; }
	@[ -n "$(BASELINE_REGIONS)$(BASELINE_VOLTAGE)" ] || { echo "baseline: give BASELINE_REGIONS or BASELINE_VOLTAGE"; exit 2; }
	set -e; \
	results=$$($(BASELINE_ORFS) -s print-RESULTS_DIR | sed -n 's/^RESULTS_DIR: //p'); \
	[ -n "$$results" ]; \
	mkdir -p $$results; \
	rm -f $$results/baseline_edit.* $$results/baseline_round* $$results/baseline_mode.sdc $$results/6_1_fill.odb $$results/6_final.*; \
	cp $(BASELINE_ODB) $$results/baseline_in.odb; \
	cp $(BASELINE_SDC) $$results/baseline_in.sdc; \
	$(BASELINE_INPUTS) $(BASELINE_ORFS) run RUN_SCRIPT=$(ROOT)/scripts/baseline/baseline.tcl RUN_LOG_NAME_STEM=6_0_baseline; \
	[ -f $$results/baseline_edit.odb ] || { echo "baseline: the straps failed, see 6_0_baseline.log"; exit 1; }; \
	$(BASELINE_ORFS) run RUN_SCRIPT=$(ROOT)/scripts/baseline/extract.tcl RUN_LOG_NAME_STEM=6_0_baseline_extract; \
	[ -f $$results/baseline_edit.spef ] || { echo "baseline: extraction failed, see 6_0_baseline_extract.log"; exit 1; }; \
	$(BASELINE_INPUTS) $(BASELINE_ORFS) run RUN_SCRIPT=$(ROOT)/scripts/baseline/repair.tcl RUN_LOG_NAME_STEM=6_0_baseline_repair; \
	[ -f $$results/6_1_fill.odb ] || { echo "baseline: the repair round failed, see 6_0_baseline_repair.log"; exit 1; }; \
	for mode in $(BASELINE_MODES); do \
	  [ -f "$(BASELINE_MODE_SDC)" ] || { echo "baseline: BASELINE_MODES needs BASELINE_MODE_SDC"; exit 2; }; \
	  mv $$results/6_1_fill.odb $$results/baseline_round.odb; \
	  cp $(BASELINE_MODE_SDC) $$results/baseline_mode.sdc; \
	  BASELINE_EXTRACT_STEM=baseline_round $(BASELINE_ORFS) run RUN_SCRIPT=$(ROOT)/scripts/baseline/extract.tcl \
	    RUN_LOG_NAME_STEM=6_0_baseline_extract_$$mode; \
	  grep -q '^\*C_UNIT 1 PF' $$results/baseline_round.spef || { echo "baseline: no '*C_UNIT 1 PF' in baseline_round.spef"; exit 1; }; \
	  sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT $(BASELINE_SLOW_CAP) PF/' $$results/baseline_round.spef > $$results/baseline_round_slow.spef; \
	  SIGNOFF_MODE=$$mode BASELINE_ROUND_MODE=$$mode $(BASELINE_INPUTS) $(BASELINE_ORFS) CORNERS=slow run \
	    RUN_SCRIPT=$(ROOT)/scripts/baseline/repair.tcl RUN_LOG_NAME_STEM=6_0_baseline_round_$$mode; \
	  [ -f $$results/6_1_fill.odb ] || { echo "baseline: the setup round of mode $$mode failed, see 6_0_baseline_round_$$mode.log"; exit 1; }; \
	done; \
	cp $$results/6_1_fill.sdc $$results/6_final.sdc; \
	$(BASELINE_ORFS) do-6_report do-gds

# Smoke run on the stock flow's gcd example with a made-up failing region
BASELINE_GCD_WORK   := $(BUILD)/baseline/gcd
BASELINE_GCD_CONFIG := $(FLOW_HOME)/designs/ihp-sg13g2/gcd/config.mk
BASELINE_GCD_BASE   := $(BASELINE_GCD_WORK)/results/ihp-sg13g2/gcd/base

baseline-gcd:
	[ -f $(BASELINE_GCD_BASE)/6_final.odb ] || $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(BASELINE_GCD_CONFIG) WORK_HOME=$(BASELINE_GCD_WORK) NUM_CORES=$(BASELINE_CORES)
	mkdir -p $(BASELINE_GCD_WORK)
	echo "60 60 100 100" > $(BASELINE_GCD_WORK)/regions.txt
	$(MAKE) --no-print-directory baseline BASELINE_CONFIG=$(BASELINE_GCD_CONFIG) BASELINE_WORK=$(BASELINE_GCD_WORK) \
	  BASELINE_VARIANT=baseline BASELINE_ODB=$(BASELINE_GCD_BASE)/6_final.odb \
	  BASELINE_SDC=$(BASELINE_GCD_BASE)/6_final.sdc BASELINE_REGIONS=$(BASELINE_GCD_WORK)/regions.txt
