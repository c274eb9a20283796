# =============================================================================
# fullsize.mk — full-size blocks: starts, pgstrap, baseline, judging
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
# FULL_BLOCK=packet_parser takes the packet parser's starts, which have the
# second release's settings only, with results under build/fullsize2/parser.
#
# FULL_REPLAY=CHANGES makes the tool's first round replay a list made on
# another database and select on top of it (user guide, section 6).
#
# START is platform or floorplan. Results go to build/fullsize/START, or to
# build/fullsize/START-shareN for FULL_SHARE=N below 5, the block's share of a
# hierarchy's drop budget in percent of VDD, with FULL_SUFFIX appended to keep
# the results of another try. The engine aims at FULL_AIM of the share
# (pgstrap specification, section 2.8). FULL_START_READY=1 takes the judged
# starts as they are, so that runs beside each other never rebuild them.

FULL_STARTS  := platform floorplan
FULL_CORES   ?= 6
FULL_BLOCK   ?= packet_buffer
FULL_RELEASE ?= 1
FULL_SIZE    ?= full
ifeq ($(FULL_BLOCK),packet_parser)
# judge.sh runs modes full and half unless told the block's own
FULL_RELEASE := 2
FULL_SIZE    := full
FULL_DIR     := $(BUILD)/fullsize2/parser
FULL_DESIGN  := designs/packet_parser.json
FULL_CONFIG  := signoff/packet_parser
FULL_VARS    := --modes func
full_work     = $(BUILD)/packet_parser/full/$(1)
FULL_SDC     := blocks/packet_parser/flow/packet_parser.sdc
FULL_MODES   := func
FULL_PREFIX  := PACKET_PARSER
FULL_TOP     := packet_parser
else ifeq ($(FULL_RELEASE),2)
full_name     = packet_buffer$(if $(filter drop,$(FULL_SIZE)),_drop)
# The drop's builds are named by its queue count, since a first drop of 72
# queues placed over 35,000 cells (packet buffer physical datasheet, 11.2)
FULL_WORK_TAG := $(if $(filter drop,$(FULL_SIZE)),-q68)
FULL_DIR     := $(BUILD)/fullsize2/$(FULL_SIZE)$(FULL_WORK_TAG)
FULL_DESIGN  := designs/$(full_name).json
FULL_CONFIG  := signoff/packet_buffer2
FULL_VARS    := -D size=$(FULL_SIZE)$(FULL_WORK_TAG) -D design=$(full_name)
full_work     = $(BUILD)/packet_buffer2/$(FULL_SIZE)$(FULL_WORK_TAG)/$(1)
else
FULL_DIR     := $(BUILD)/fullsize
FULL_DESIGN  := designs/packet_buffer.json
FULL_CONFIG  := signoff/packet_buffer
FULL_VARS    :=
full_work     = $(BUILD)/packet_buffer/full/$(1)
endif
ifneq ($(FULL_BLOCK),packet_parser)
FULL_SDC     := blocks/packet_buffer/flow/packet_buffer.sdc
FULL_MODES   := full half
FULL_PREFIX  := PACKET_BUFFER
# The drop's top is packet_buffer_drop, and an empty change list names it
FULL_TOP     := packet_buffer$(if $(and $(filter 2,$(FULL_RELEASE)),$(filter drop,$(FULL_SIZE))),_drop)
endif
FULL_FLOW    := $(subst _,-,$(FULL_BLOCK))-start
FULL_SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FULL_SHARE   ?= 5
FULL_AIM     ?= 0.97
full_limit    = $(shell echo "$(FULL_SHARE) * $(FULL_AIM)" | bc -l | sed 's/^\./0./')
full_tag      = $(if $(filter 5,$(FULL_SHARE)),,-share$(FULL_SHARE))$(FULL_SUFFIX)
full_start    = $(if $(FULL_START_READY),,fullsize-start/%)
full_base     = $(call full_work,$(1))/results/ihp-sg13g2/$(FULL_BLOCK)/base
full_tables   = $(subst ] [,] && [,$(foreach mode,$(FULL_MODES),[ -f $(FULL_DIR)/$(1)/start/$(mode)/power/instances.tsv ]))
full_in_modes = $(if $(word 2,$(FULL_MODES)),both modes,mode $(FULL_MODES))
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
	$(MAKE) --no-print-directory $(FULL_FLOW) SOURCE=head SIZE=$(FULL_SIZE) START=$* WORK_TAG=$(FULL_WORK_TAG) \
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
	    --odb $(call full_base,$*)/6_final.odb --out $(FULL_DIR)/$*/start \
	    || { echo "fullsize: the judging of the $* start is incomplete"; exit 1; }; \
	  echo "$$stamp" > $(FULL_DIR)/$*/start/inputs.md5; \
	fi
	@$(call full_tables,$*) \
	  || { echo "fullsize: no power table of the start in $(full_in_modes)"; exit 1; }

# -----------------------------------------------------------------------------
# pgstrap and its no-edit rerun
# -----------------------------------------------------------------------------

fullsize-pgstrap/%: $(full_start)
	rm -rf $(FULL_DIR)/$*$(full_tag)/pgstrap $(FULL_DIR)/$*$(full_tag)/result
	$(MAKE) --no-print-directory pgstrap-run PGSTRAP_CORES=$(FULL_CORES) \
	  ODB=$(call full_base,$*)/6_final.odb OUT=$(FULL_DIR)/$*$(full_tag)/pgstrap \
	  MODES="$(foreach mode,$(FULL_MODES),$(mode):$(FULL_SDC))" \
	  POWER="$(foreach mode,$(FULL_MODES),$(mode):$(FULL_DIR)/$*/start/$(mode)/power/instances.tsv)" \
	  RUN_ARGS="--drop-limit-pct $(full_limit) $(full_macros) $(if $(FULL_REPLAY),--replay $(abspath $(FULL_REPLAY)))"
	-tclsh scripts/timing_agreement.tcl --timing $(FULL_DIR)/$*$(full_tag)/pgstrap/start/timing \
	  --report $(FULL_DIR)/$*/start/$(firstword $(FULL_MODES))/report.json | tee $(FULL_DIR)/$*$(full_tag)/pgstrap/timing_agreement.txt
	scripts/judge.sh --config $(FULL_CONFIG)_result.toml $(FULL_VARS) --frozen -D start=$* -D share=$(FULL_SHARE) \
	  -D start_db=$(call full_base,$*) \
	  -D result=$(FULL_DIR)/$*$(full_tag)/pgstrap/result -D tag=pgstrap$(full_tag) \
	  --odb $(FULL_DIR)/$*$(full_tag)/pgstrap/result/6_final.odb --out $(FULL_DIR)/$*$(full_tag)/result

# The timing noise of a rerun: an empty change list through export, apply and judging
fullsize-noedit/%: $(full_start)
	rm -rf $(FULL_DIR)/$*/noedit $(FULL_DIR)/$*/noedit_judge
	mkdir -p $(FULL_DIR)/$*
	printf 'PGSTRAP_CHANGES 1\nUNITS 1000\nDESIGN $(FULL_TOP)\n' > $(FULL_DIR)/$*/empty.changes
	$(MAKE) --no-print-directory pgstrap-run PGSTRAP_CORES=$(FULL_CORES) \
	  ODB=$(call full_base,$*)/6_final.odb OUT=$(FULL_DIR)/$*/noedit \
	  MODES="$(foreach mode,$(FULL_MODES),$(mode):$(FULL_SDC))" \
	  POWER="$(foreach mode,$(FULL_MODES),$(mode):$(FULL_DIR)/$*/start/$(mode)/power/instances.tsv)" \
	  RUN_ARGS="--changes $(FULL_DIR)/$*/empty.changes $(full_macros)"
	scripts/judge.sh --config $(FULL_CONFIG)_result.toml $(FULL_VARS) --frozen --no-decks -D start=$* \
	  -D start_db=$(call full_base,$*) \
	  -D result=$(FULL_DIR)/$*/noedit/result -D tag=noedit \
	  --odb $(FULL_DIR)/$*/noedit/result/6_final.odb --out $(FULL_DIR)/$*/noedit_judge

# -----------------------------------------------------------------------------
# Baseline
# -----------------------------------------------------------------------------

fullsize-baseline/%: $(full_start)
	$(FULL_PREFIX)_SIZE=$(FULL_SIZE) $(FULL_PREFIX)_START=$* $(FULL_PREFIX)_SETTINGS=$(FULL_RELEASE) \
	  $(MAKE) --no-print-directory baseline \
	  BASELINE_CORES=$(FULL_CORES) BASELINE_CONFIG=blocks/$(FULL_BLOCK)/flow/config.mk \
	  BASELINE_WORK=$(call full_work,$*) BASELINE_VARIANT=baseline$(FULL_SUFFIX) \
	  BASELINE_ODB=$(call full_base,$*)/6_final.odb BASELINE_SDC=$(call full_base,$*)/6_final.sdc \
	  BASELINE_DROP_PCT=$(FULL_SHARE) BASELINE_MODES="$(FULL_MODES)" BASELINE_MODE_SDC=$(FULL_SDC) \
	  BASELINE_VOLTAGE="$(wildcard $(foreach mode,$(FULL_MODES),$(FULL_DIR)/$*/start/$(mode)/ir/*.voltage.csv))"
	scripts/judge.sh --config $(FULL_CONFIG)_baseline.toml $(FULL_VARS) -D start=$* -D share=$(FULL_SHARE) \
	  -D start_db=$(call full_base,$*) \
	  -D result=$(call full_work,$*)/results/ihp-sg13g2/$(FULL_BLOCK)/baseline$(FULL_SUFFIX) \
	  -D tag=baseline$(FULL_SUFFIX) \
	  --odb $(call full_work,$*)/results/ihp-sg13g2/$(FULL_BLOCK)/baseline$(FULL_SUFFIX)/6_final.odb \
	  --out $(FULL_DIR)/$*$(full_tag)/baseline_judge; judged=$$?; \
	tclsh scripts/baseline/compare.tcl $(FULL_DIR)/$*/start $(FULL_DIR)/$*$(full_tag)/baseline_judge $(firstword $(FULL_MODES)) \
	  > $(FULL_DIR)/$*$(full_tag)/baseline_judge/slack_against_start.txt; \
	  status=$$?; cat $(FULL_DIR)/$*$(full_tag)/baseline_judge/slack_against_start.txt; \
	  [ $$judged -eq 0 ] || { echo "fullsize: the judging of the baseline is incomplete"; exit 1; }; exit $$status

# -----------------------------------------------------------------------------
# Second release
# -----------------------------------------------------------------------------

# make fullsize2: the packet buffer's pre-drop start and its tool runs, the
# netlist drop on both grids with its tool runs, replays, no-edit reruns and
# baselines, and the packet parser's starts and tool runs, one after another.
# The first release's list that the drop replays is the 1% run of the first
# release's floorplan start, made here with this commit's tool.
FULL2        = $(MAKE) --no-print-directory FULL_CORES=$(FULL_CORES)
FULL2_BUFFER = FULL_RELEASE=2
FULL2_PARSER = FULL_BLOCK=packet_parser
FULL2_SHARES = 1 0.6

.PHONY: fullsize2
fullsize2:
	$(FULL2) fullsize-start/floorplan $(FULL2_BUFFER) FULL_SIZE=full
	set -e; $(foreach share,$(FULL2_SHARES),$(FULL2) fullsize-pgstrap/floorplan $(FULL2_BUFFER) FULL_SIZE=full \
	  FULL_SHARE=$(share) FULL_START_READY=1;)
	$(FULL2) fullsize-pgstrap/floorplan FULL_SHARE=1
	set -e; $(foreach start,$(FULL_STARTS),$(FULL2) fullsize-start/$(start) $(FULL2_BUFFER) FULL_SIZE=drop;)
	set -e; $(foreach start,$(FULL_STARTS),$(foreach share,$(FULL2_SHARES),$(FULL2) fullsize-pgstrap/$(start) \
	  $(FULL2_BUFFER) FULL_SIZE=drop FULL_SHARE=$(share) FULL_START_READY=1;))
	$(FULL2) fullsize-pgstrap/floorplan $(FULL2_BUFFER) FULL_SIZE=drop FULL_SHARE=1 FULL_START_READY=1 \
	  FULL_SUFFIX=-replay-predrop FULL_REPLAY=$(BUILD)/fullsize2/full/floorplan-share1/pgstrap/result/changes
	$(FULL2) fullsize-pgstrap/floorplan $(FULL2_BUFFER) FULL_SIZE=drop FULL_SHARE=1 FULL_START_READY=1 \
	  FULL_SUFFIX=-replay-r1 FULL_REPLAY=$(BUILD)/fullsize/floorplan-share1/pgstrap/result/changes
	set -e; $(foreach start,$(FULL_STARTS),$(FULL2) fullsize-noedit/$(start) $(FULL2_BUFFER) FULL_SIZE=drop FULL_START_READY=1;)
	set -e; $(foreach share,$(FULL2_SHARES),$(FULL2) fullsize-baseline/floorplan $(FULL2_BUFFER) FULL_SIZE=drop \
	  FULL_SHARE=$(share) FULL_START_READY=1 FULL_SUFFIX=-share$(share);)
	set -e; $(foreach start,$(FULL_STARTS),$(FULL2) fullsize-start/$(start) $(FULL2_PARSER);)
	set -e; $(foreach start,$(FULL_STARTS),$(FULL2) fullsize-pgstrap/$(start) $(FULL2_PARSER) FULL_SHARE=0.6 FULL_START_READY=1;)
