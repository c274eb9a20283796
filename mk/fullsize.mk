# =============================================================================
# fullsize.mk — full packet buffer: starts, pgstrap, baseline, judging
# =============================================================================

# make fullsize                    every result below, for both starts
# make fullsize-start/START        the start's stock flow, judged
# make fullsize-pgstrap/START      pgstrap on the start, judged
# make fullsize-noedit/START       an empty change list through the same steps
# make fullsize-baseline/START     the owner's baseline on the start, judged
#
# FULL_RELEASE=2 takes the second release's starts, built with its settings:
# FULL_SIZE=full is the 64-queue pre-drop start and FULL_SIZE=drop the
# netlist drop, with results under build/fullsize2/SIZE in place of
# build/fullsize.
#
# START is platform or floorplan. Results go to build/fullsize/START, or to
# build/fullsize/START-shareN for FULL_SHARE=N below 5, the block's share of a
# hierarchy's drop budget in percent of VDD, with FULL_SUFFIX appended to keep
# the results of another try. The engine aims at FULL_AIM of the share
# (pgstrap specification, section 2.8). FULL_START_READY=1 takes the judged
# starts as they are, so that runs beside each other never rebuild them.

FULL_STARTS  := platform floorplan
FULL_CORES   ?= 6
FULL_RELEASE ?= 1
FULL_SIZE    ?= full
ifeq ($(FULL_RELEASE),2)
full_name     = packet_buffer$(if $(filter drop,$(FULL_SIZE)),_drop)
FULL_DIR     := $(BUILD)/fullsize2/$(FULL_SIZE)
FULL_DESIGN  := designs/$(full_name).json
FULL_CONFIG  := signoff/packet_buffer2
FULL_VARS    := -D size=$(FULL_SIZE) -D design=$(full_name)
full_work     = $(BUILD)/packet_buffer2/$(FULL_SIZE)/$(1)
else
FULL_DIR     := $(BUILD)/fullsize
FULL_DESIGN  := designs/packet_buffer.json
FULL_CONFIG  := signoff/packet_buffer
FULL_VARS    :=
full_work     = $(BUILD)/packet_buffer/full/$(1)
endif
FULL_SDC     := blocks/packet_buffer/flow/packet_buffer.sdc
FULL_SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FULL_MODES   := full half
FULL_SHARE   ?= 5
FULL_AIM     ?= 0.97
full_limit    = $(shell echo "$(FULL_SHARE) * $(FULL_AIM)" | bc -l | sed 's/^\./0./')
full_tag      = $(if $(filter 5,$(FULL_SHARE)),,-share$(FULL_SHARE))$(FULL_SUFFIX)
full_start    = $(if $(FULL_START_READY),,fullsize-start/%)
full_base     = $(call full_work,$(1))/results/ihp-sg13g2/packet_buffer/base
full_macros   = $$(for macro in $$(jq -r '.macros[]' $(FULL_DESIGN)); do \
  printf -- '--macro-lef %s --macro-gds %s --macro-lib-slow %s --macro-lib-fast %s ' \
    $(FULL_SRAM)/lef/$$macro.lef $(FULL_SRAM)/gds/$$macro.gds \
    $(FULL_SRAM)/lib/$${macro}_slow_1p08V_125C.lib $(FULL_SRAM)/lib/$${macro}_fast_1p32V_m55C.lib; done)

.PHONY: fullsize
fullsize: $(foreach start,$(FULL_STARTS),fullsize-pgstrap/$(start) fullsize-noedit/$(start) fullsize-baseline/$(start))

# -----------------------------------------------------------------------------
# Start
# -----------------------------------------------------------------------------

fullsize-flow/%:
	$(MAKE) --no-print-directory packet-buffer-start SOURCE=head SIZE=$(FULL_SIZE) START=$* \
	  SETTINGS=$(FULL_RELEASE) NUM_CORES=$(FULL_CORES)
	@[ -f $(call full_base,$*)/6_final.odb ] || { echo "fullsize: the flow left no 6_final.odb for $*"; exit 1; }

# The judged start is kept while the database and the judge's files are the
# same, because the results below all read it and judging takes a quarter hour.
full_judge_inputs = $(call full_base,$(1))/6_final.odb $(FULL_CONFIG).toml signoff/share_*.toml \
  scripts/judge.sh scripts/figures.tcl

fullsize-start/%: fullsize-flow/%
	@stamp=$$(cat $(call full_judge_inputs,$*) | md5sum | cut -d' ' -f1); \
	if [ "$$(cat $(FULL_DIR)/$*/start/inputs.md5 2> /dev/null)" = "$$stamp" ]; then \
	  echo "fullsize: the $* start is judged already"; \
	else \
	  rm -rf $(FULL_DIR)/$*/start; \
	  scripts/judge.sh --config $(FULL_CONFIG).toml $(FULL_VARS) -D start=$* \
	    --odb $(call full_base,$*)/6_final.odb --out $(FULL_DIR)/$*/start; \
	  echo "$$stamp" > $(FULL_DIR)/$*/start/inputs.md5; \
	fi
	@[ -f $(FULL_DIR)/$*/start/full/power/instances.tsv ] && [ -f $(FULL_DIR)/$*/start/half/power/instances.tsv ] \
	  || { echo "fullsize: no power table of the start in both modes"; exit 1; }

# -----------------------------------------------------------------------------
# pgstrap and its no-edit rerun
# -----------------------------------------------------------------------------

fullsize-pgstrap/%: $(full_start)
	rm -rf $(FULL_DIR)/$*$(full_tag)/pgstrap $(FULL_DIR)/$*$(full_tag)/result
	$(MAKE) --no-print-directory pgstrap-run PGSTRAP_CORES=$(FULL_CORES) \
	  ODB=$(call full_base,$*)/6_final.odb OUT=$(FULL_DIR)/$*$(full_tag)/pgstrap \
	  MODES="$(foreach mode,$(FULL_MODES),$(mode):$(FULL_SDC))" \
	  POWER="$(foreach mode,$(FULL_MODES),$(mode):$(FULL_DIR)/$*/start/$(mode)/power/instances.tsv)" \
	  RUN_ARGS="--drop-limit-pct $(full_limit) $(full_macros)"
	-tclsh scripts/timing_agreement.tcl --timing $(FULL_DIR)/$*$(full_tag)/pgstrap/start/timing \
	  --report $(FULL_DIR)/$*/start/full/report.json | tee $(FULL_DIR)/$*$(full_tag)/pgstrap/timing_agreement.txt
	-scripts/judge.sh --config $(FULL_CONFIG)_result.toml $(FULL_VARS) --frozen -D start=$* -D share=$(FULL_SHARE) \
	  -D start_db=$(call full_base,$*) \
	  -D result=$(FULL_DIR)/$*$(full_tag)/pgstrap/result -D tag=pgstrap$(full_tag) \
	  --odb $(FULL_DIR)/$*$(full_tag)/pgstrap/result/6_final.odb --out $(FULL_DIR)/$*$(full_tag)/result

# The timing noise of a rerun: an empty change list through export, apply and judging
fullsize-noedit/%: $(full_start)
	rm -rf $(FULL_DIR)/$*/noedit $(FULL_DIR)/$*/noedit_judge
	mkdir -p $(FULL_DIR)/$*
	printf 'PGSTRAP_CHANGES 1\nUNITS 1000\nDESIGN packet_buffer\n' > $(FULL_DIR)/$*/empty.changes
	$(MAKE) --no-print-directory pgstrap-run PGSTRAP_CORES=$(FULL_CORES) \
	  ODB=$(call full_base,$*)/6_final.odb OUT=$(FULL_DIR)/$*/noedit \
	  MODES="$(foreach mode,$(FULL_MODES),$(mode):$(FULL_SDC))" \
	  POWER="$(foreach mode,$(FULL_MODES),$(mode):$(FULL_DIR)/$*/start/$(mode)/power/instances.tsv)" \
	  RUN_ARGS="--changes $(FULL_DIR)/$*/empty.changes $(full_macros)"
	-scripts/judge.sh --config $(FULL_CONFIG)_result.toml $(FULL_VARS) --frozen --no-decks -D start=$* \
	  -D start_db=$(call full_base,$*) \
	  -D result=$(FULL_DIR)/$*/noedit/result -D tag=noedit \
	  --odb $(FULL_DIR)/$*/noedit/result/6_final.odb --out $(FULL_DIR)/$*/noedit_judge

# -----------------------------------------------------------------------------
# Baseline
# -----------------------------------------------------------------------------

fullsize-baseline/%: $(full_start)
	PACKET_BUFFER_SIZE=$(FULL_SIZE) PACKET_BUFFER_START=$* PACKET_BUFFER_SETTINGS=$(FULL_RELEASE) \
	  $(MAKE) --no-print-directory baseline \
	  BASELINE_CORES=$(FULL_CORES) BASELINE_CONFIG=blocks/packet_buffer/flow/config.mk \
	  BASELINE_WORK=$(call full_work,$*) BASELINE_VARIANT=baseline$(FULL_SUFFIX) \
	  BASELINE_ODB=$(call full_base,$*)/6_final.odb BASELINE_SDC=$(call full_base,$*)/6_final.sdc \
	  BASELINE_DROP_PCT=$(FULL_SHARE) BASELINE_MODES="$(FULL_MODES)" BASELINE_MODE_SDC=$(FULL_SDC) \
	  BASELINE_VOLTAGE="$(wildcard $(foreach mode,$(FULL_MODES),$(FULL_DIR)/$*/start/$(mode)/ir/*.voltage.csv))"
	-scripts/judge.sh --config $(FULL_CONFIG)_baseline.toml $(FULL_VARS) -D start=$* -D share=$(FULL_SHARE) \
	  -D start_db=$(call full_base,$*) \
	  -D result=$(call full_work,$*)/results/ihp-sg13g2/packet_buffer/baseline$(FULL_SUFFIX) \
	  -D tag=baseline$(FULL_SUFFIX) \
	  --odb $(call full_work,$*)/results/ihp-sg13g2/packet_buffer/baseline$(FULL_SUFFIX)/6_final.odb \
	  --out $(FULL_DIR)/$*$(full_tag)/baseline_judge
	-tclsh scripts/baseline/compare.tcl $(FULL_DIR)/$*/start $(FULL_DIR)/$*$(full_tag)/baseline_judge \
	  > $(FULL_DIR)/$*$(full_tag)/baseline_judge/slack_against_start.txt; \
	  status=$$?; cat $(FULL_DIR)/$*$(full_tag)/baseline_judge/slack_against_start.txt; exit $$status
