# =============================================================================
# release.mk — full-size release runs from a clean build folder
# =============================================================================

# make release [RELEASE_JOBS=8] [FULL_CORES=4]    second release, to build/fullsize2/release
# make release1 [RELEASE_JOBS=8] [FULL_CORES=6]   first release, to build/fullsize/release
#
# Stages run side by side where their inputs allow. The commit, stage times,
# pictures and every judged figure go to the release folder.

RELEASE_JOBS ?= 8

# RELEASE_BLOCKS=packet_buffer leaves the parser's stages out of make release,
# for a change that only the packet buffer takes
RELEASE_BLOCKS ?= packet_buffer packet_parser

# Each stage is a make of its own without the jobserver, because the stock
# flow's steps do not run side by side
release_stage = scripts/stage_time.sh $(1) $(2) \
                env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory FULL_START_READY=1 $(3)

# A release is built from committed files only
release_clean = [ -z "$$(git -C $(ROOT) status --porcelain --untracked-files=no)" ] \
                || { echo "$@: the checkout has uncommitted changes"; exit 2; }

.PHONY: release release1 release-source release-folder

# The source is exported once, ahead of the flows that read it
release-source:
	$(MAKE) --no-print-directory packet-buffer-source

# The run folder of the block that the FULL_ variables choose
release-folder:
	@echo $(FULL_DIR)

# The metal that a tool run added, over its layout
release-picture-of/%:
	klayout -zz -r scripts/picture.py \
	  -rd gds=$(FULL_DIR)/$*$(full_tag)/pgstrap/result/6_final.gds \
	  -rd added=$(FULL_DIR)/$*$(full_tag)/pgstrap/result/changes \
	  -rd out=$(PICTURE)

# -----------------------------------------------------------------------------
# Second release
# -----------------------------------------------------------------------------

RELEASE2_DIR   := $(BUILD)/fullsize2/release
# Eight stages of four cores oversubscribe the 15 cores on purpose. The six
# starts run at once, and a flow, a tool run or a judging keeps its cores
# busy for only part of its time. FULL_CORES given to make overrides the four.
RELEASE2_CORES  = $(if $(filter file,$(origin FULL_CORES)),4,$(FULL_CORES))
release2_stage  = $(call release_stage,$(RELEASE2_DIR),$(1),FULL_CORES=$(RELEASE2_CORES) $(2))

# Runs are named BLOCK-GRID, and each block has its own make variables
release2_first   := FULL_RELEASE=1 FULL_SIZE=full
release2_predrop := FULL_RELEASE=2 FULL_SIZE=full
release2_drop    := FULL_RELEASE=2 FULL_SIZE=drop
release2_parser  := FULL_BLOCK=packet_parser
release2_vars     = $(release2_$(firstword $(subst -, ,$(1))))
release2_grid     = $(lastword $(subst -, ,$(1)))
release2_folder   = $$(env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -s release-folder $(release2_$(1)))

release2_starts   := first-floorplan predrop-floorplan drop-floorplan drop-platform parser-floorplan parser-platform
release2_noedit   := first-floorplan predrop-floorplan drop-floorplan drop-platform parser-floorplan parser-platform
release2_share1   := first-floorplan predrop-floorplan drop-floorplan
release2_share0.6 := predrop-floorplan drop-floorplan drop-platform parser-floorplan parser-platform

# Every start, tool result, replay and baseline gets the decks, and each
# run folder's decks are compared with its start's, rule by rule. A run
# folder is named START-SHARE[SUFFIX], as FULL_SHARE and FULL_SUFFIX name it.
release2_results1   := first-floorplan predrop-floorplan drop-floorplan
release2_results0.6 := predrop-floorplan drop-floorplan drop-platform parser-floorplan parser-platform
release2_compare    := first-floorplan-1 predrop-floorplan-1 predrop-floorplan-0.6 drop-floorplan-1 drop-floorplan-0.6 \
  drop-platform-0.6 parser-floorplan-0.6 parser-platform-0.6 drop-floorplan-1-replay-predrop \
  drop-floorplan-1-replay-first drop-floorplan-1-share1 drop-floorplan-0.6-share0.6

release2_targets := $(addprefix release2-start/,$(release2_starts)) \
  $(addprefix release2-noedit/,$(release2_noedit)) \
  $(addprefix release2-pgstrap1/,$(release2_share1)) \
  $(addprefix release2-pgstrap0.6/,$(release2_share0.6)) \
  release2-replay/predrop release2-replay/first \
  release2-baseline1/drop-floorplan release2-baseline0.6/drop-floorplan release2-baseline0.6/parser-floorplan \
  $(addprefix release2-decks-start/,$(release2_noedit)) \
  $(addprefix release2-decks-result1/,$(release2_results1)) \
  $(addprefix release2-decks-result0.6/,$(release2_results0.6)) \
  release2-decks-replay/predrop release2-decks-replay/first \
  release2-decks-baseline1/drop-floorplan release2-decks-baseline0.6/drop-floorplan \
  release2-decks-baseline0.6/parser-floorplan \
  $(addprefix release2-compare/,$(release2_compare)) \
  $(addprefix release2-picture1/,first-floorplan drop-floorplan predrop-floorplan) \
  $(addprefix release2-picture0.6/,drop-floorplan parser-floorplan)

.PHONY: release2-stages $(release2_targets)

# The stages' make is the only line that runs under make -n, so a dry run
# leaves the release folder alone
release:
	@$(release_clean)
	rm -rf $(RELEASE2_DIR)
	mkdir -p $(RELEASE2_DIR)
	git -C $(ROOT) rev-parse HEAD > $(RELEASE2_DIR)/commit.txt
	$(MAKE) --no-print-directory -k -j$(RELEASE_JOBS) release2-stages || touch $(RELEASE2_DIR)/stages.failed
	echo "$(RELEASE_BLOCKS)" > $(RELEASE2_DIR)/blocks.txt
	set -o pipefail; scripts/release_summary.sh $(RELEASE2_DIR) 2 \
	  $(foreach block,first predrop drop,$(call release2_folder,$(block))) \
	  $(if $(filter packet_parser,$(RELEASE_BLOCKS)),$(call release2_folder,parser),-) | tee $(RELEASE2_DIR)/summary.txt
	@[ ! -e $(RELEASE2_DIR)/stages.failed ] || { echo "$@: a stage failed, see $(RELEASE2_DIR)/times.txt"; exit 1; }

# make starts the stages that are ready in this order, so the longest chains
# are listed first
release2_stages := release2-compare/drop-floorplan-1-share1 release2-compare/drop-floorplan-0.6-share0.6 \
  release2-replay/first release2-compare/parser-floorplan-0.6 \
  $(addprefix release2-compare/,$(release2_compare)) \
  $(addprefix release2-pgstrap0.6/,$(release2_share0.6)) \
  $(filter release2-picture%,$(release2_targets)) \
  $(addprefix release2-noedit/,$(release2_noedit))

release2-stages: $(if $(filter packet_parser,$(RELEASE_BLOCKS)),$(release2_stages),$(foreach stage,$(release2_stages),$(if $(findstring parser,$(stage)),,$(stage))))

# Starts
$(addprefix release2-start/,$(release2_starts)): release2-start/%: release-source
	$(call release2_stage,start-$*,$(call release2_vars,$*) fullsize-start/$(call release2_grid,$*) FULL_START_READY=)

# Tool runs and no-edit reruns
$(addprefix release2-pgstrap1/,$(release2_share1)): release2-pgstrap1/%: release2-start/%
	$(call release2_stage,pgstrap1-$*,$(call release2_vars,$*) fullsize-pgstrap/$(call release2_grid,$*) FULL_SHARE=1)

$(addprefix release2-pgstrap0.6/,$(release2_share0.6)): release2-pgstrap0.6/%: release2-start/%
	$(call release2_stage,pgstrap0.6-$*,$(call release2_vars,$*) fullsize-pgstrap/$(call release2_grid,$*) FULL_SHARE=0.6)

$(addprefix release2-noedit/,$(release2_noedit)): release2-noedit/%: release2-start/%
	$(call release2_stage,noedit-$*,$(call release2_vars,$*) fullsize-noedit/$(call release2_grid,$*))

# Replays on the drop's floorplan start
release2-replay/predrop: release2-start/drop-floorplan release2-pgstrap1/predrop-floorplan
	$(call release2_stage,replay-predrop,$(release2_drop) fullsize-pgstrap/floorplan FULL_SHARE=1 \
	  FULL_SUFFIX=-replay-predrop FULL_REPLAY=$(BUILD)/fullsize2/full/floorplan-share1/pgstrap/result/changes)

release2-replay/first: release2-start/drop-floorplan release2-pgstrap1/first-floorplan
	$(call release2_stage,replay-first,$(release2_drop) fullsize-pgstrap/floorplan FULL_SHARE=1 \
	  FULL_SUFFIX=-replay-r1 FULL_REPLAY=$(BUILD)/fullsize/floorplan-share1/pgstrap/result/changes)

# Baselines
# The drop's two baselines carry their share in the flow variant's name,
# because both are built in the start's own flow folder.
release2-baseline1/drop-floorplan: release2-start/drop-floorplan
	$(call release2_stage,baseline1-drop-floorplan,$(release2_drop) fullsize-baseline/floorplan \
	  FULL_SHARE=1 FULL_SUFFIX=-share1)

release2-baseline0.6/drop-floorplan: release2-start/drop-floorplan
	$(call release2_stage,baseline0.6-drop-floorplan,$(release2_drop) fullsize-baseline/floorplan \
	  FULL_SHARE=0.6 FULL_SUFFIX=-share0.6)

release2-baseline0.6/parser-floorplan: release2-start/parser-floorplan
	$(call release2_stage,baseline0.6-parser-floorplan,$(release2_parser) fullsize-baseline/floorplan FULL_SHARE=0.6)

# Decks
$(addprefix release2-decks-start/,$(release2_noedit)): release2-decks-start/%: release2-start/%
	$(call release2_stage,decks-start-$*,$(call release2_vars,$*) fullsize-decks/$(call release2_grid,$*))

$(addprefix release2-decks-result1/,$(release2_results1)): release2-decks-result1/%: release2-pgstrap1/%
	$(call release2_stage,decks-result1-$*,$(call release2_vars,$*) fullsize-decks-result/$(call release2_grid,$*) FULL_SHARE=1)

$(addprefix release2-decks-result0.6/,$(release2_results0.6)): release2-decks-result0.6/%: release2-pgstrap0.6/%
	$(call release2_stage,decks-result0.6-$*,$(call release2_vars,$*) fullsize-decks-result/$(call release2_grid,$*) FULL_SHARE=0.6)

release2-decks-replay/predrop: release2-replay/predrop
	$(call release2_stage,decks-replay-predrop,$(release2_drop) fullsize-decks-result/floorplan \
	  FULL_SHARE=1 FULL_SUFFIX=-replay-predrop)

release2-decks-replay/first: release2-replay/first
	$(call release2_stage,decks-replay-first,$(release2_drop) fullsize-decks-result/floorplan \
	  FULL_SHARE=1 FULL_SUFFIX=-replay-r1)

release2-decks-baseline1/drop-floorplan: release2-baseline1/drop-floorplan
	$(call release2_stage,decks-baseline1-drop-floorplan,$(release2_drop) fullsize-decks-baseline/floorplan \
	  FULL_SHARE=1 FULL_SUFFIX=-share1)

release2-decks-baseline0.6/drop-floorplan: release2-baseline0.6/drop-floorplan
	$(call release2_stage,decks-baseline0.6-drop-floorplan,$(release2_drop) fullsize-decks-baseline/floorplan \
	  FULL_SHARE=0.6 FULL_SUFFIX=-share0.6)

release2-decks-baseline0.6/parser-floorplan: release2-baseline0.6/parser-floorplan
	$(call release2_stage,decks-baseline0.6-parser-floorplan,$(release2_parser) fullsize-decks-baseline/floorplan FULL_SHARE=0.6)

# Decks against the start, rule by rule: one stage a run folder, named
# START-SHARE[SUFFIX], after the start's decks and every deck of that folder
release2_compare_start  = $(word 1,$(subst -, ,$(1)))-$(word 2,$(subst -, ,$(1)))
release2_compare_share  = $(word 3,$(subst -, ,$(1)))
release2_compare_suffix = $(subst $(release2_compare_start)-$(release2_compare_share),,$(1))
release2_compare_first  = $(if $(filter -replay-first,$(1)),-replay-r1,$(1))

release2-compare/first-floorplan-1: release2-decks-start/first-floorplan release2-decks-result1/first-floorplan
release2-compare/predrop-floorplan-1: release2-decks-start/predrop-floorplan release2-decks-result1/predrop-floorplan
release2-compare/predrop-floorplan-0.6: release2-decks-start/predrop-floorplan release2-decks-result0.6/predrop-floorplan
release2-compare/drop-floorplan-1: release2-decks-start/drop-floorplan release2-decks-result1/drop-floorplan
release2-compare/drop-floorplan-0.6: release2-decks-start/drop-floorplan release2-decks-result0.6/drop-floorplan
release2-compare/drop-platform-0.6: release2-decks-start/drop-platform release2-decks-result0.6/drop-platform
release2-compare/parser-floorplan-0.6: release2-decks-start/parser-floorplan release2-decks-result0.6/parser-floorplan release2-decks-baseline0.6/parser-floorplan
release2-compare/parser-platform-0.6: release2-decks-start/parser-platform release2-decks-result0.6/parser-platform
release2-compare/drop-floorplan-1-replay-predrop: release2-decks-start/drop-floorplan release2-decks-replay/predrop
release2-compare/drop-floorplan-1-replay-first: release2-decks-start/drop-floorplan release2-decks-replay/first
release2-compare/drop-floorplan-1-share1: release2-decks-start/drop-floorplan release2-decks-baseline1/drop-floorplan
release2-compare/drop-floorplan-0.6-share0.6: release2-decks-start/drop-floorplan release2-decks-baseline0.6/drop-floorplan

$(addprefix release2-compare/,$(release2_compare)): release2-compare/%:
	$(call release2_stage,compare-$*,$(call release2_vars,$(call release2_compare_start,$*)) \
	  fullsize-decks-compare/$(call release2_grid,$(call release2_compare_start,$*)) \
	  FULL_SHARE=$(call release2_compare_share,$*) \
	  FULL_SUFFIX=$(call release2_compare_first,$(call release2_compare_suffix,$*)))

# Pictures
$(addprefix release2-picture1/,first-floorplan drop-floorplan predrop-floorplan): release2-picture1/%: release2-pgstrap1/%
	$(call release2_stage,picture1-$*,$(call release2_vars,$*) release-picture-of/$(call release2_grid,$*) \
	  FULL_SHARE=1 PICTURE=$(RELEASE2_DIR)/$*-share1.png)

$(addprefix release2-picture0.6/,drop-floorplan parser-floorplan): release2-picture0.6/%: release2-pgstrap0.6/%
	$(call release2_stage,picture0.6-$*,$(call release2_vars,$*) release-picture-of/$(call release2_grid,$*) \
	  FULL_SHARE=0.6 PICTURE=$(RELEASE2_DIR)/$*-share0.6.png)

# -----------------------------------------------------------------------------
# First release
# -----------------------------------------------------------------------------

RELEASE1_DIR  := $(BUILD)/fullsize/release
RELEASE_SHARE := 1
RELEASE_REACH := 0.6
release1_stage = $(call release_stage,$(RELEASE1_DIR),$(1),$(2))

.PHONY: release1-stages release1-baseline release1-reach release1-picture
.PHONY: release1-decks/start release1-decks/result release1-decks/baseline

release1:
	@$(release_clean)
	rm -rf $(RELEASE1_DIR)
	mkdir -p $(RELEASE1_DIR)
	git -C $(ROOT) rev-parse HEAD > $(RELEASE1_DIR)/commit.txt
	$(MAKE) --no-print-directory -k -j$(RELEASE_JOBS) release1-stages || touch $(RELEASE1_DIR)/stages.failed
	set -o pipefail; scripts/release_summary.sh $(RELEASE1_DIR) | tee $(RELEASE1_DIR)/summary.txt
	@[ ! -e $(RELEASE1_DIR)/stages.failed ] || { echo "$@: a stage failed, see $(RELEASE1_DIR)/times.txt"; exit 1; }

release1-stages: release1-pgstrap/platform release1-pgstrap/floorplan release1-reach \
  release1-noedit/platform release1-noedit/floorplan release1-baseline \
  release1-decks/start release1-decks/result release1-decks/baseline release1-picture

release1-start/%: release-source
	$(call release1_stage,start-$*,fullsize-start/$* FULL_START_READY=)

release1-pgstrap/%: release1-start/%
	$(call release1_stage,pgstrap-$*,fullsize-pgstrap/$* FULL_SHARE=$(RELEASE_SHARE))

release1-noedit/%: release1-start/%
	$(call release1_stage,noedit-$*,fullsize-noedit/$*)

release1-baseline: release1-start/floorplan
	$(call release1_stage,baseline-floorplan,fullsize-baseline/floorplan FULL_SHARE=$(RELEASE_SHARE))

release1-reach: release1-start/floorplan
	$(call release1_stage,reach-floorplan,fullsize-pgstrap/floorplan FULL_SHARE=$(RELEASE_REACH))

release1-decks/start: release1-start/floorplan
	$(call release1_stage,decks-start,fullsize-decks/floorplan)

release1-decks/result: release1-pgstrap/floorplan
	$(call release1_stage,decks-result,fullsize-decks-result/floorplan FULL_SHARE=$(RELEASE_SHARE))

release1-decks/baseline: release1-baseline
	$(call release1_stage,decks-baseline,fullsize-decks-baseline/floorplan FULL_SHARE=$(RELEASE_SHARE))

release1-picture: release1-pgstrap/floorplan
	klayout -zz -r scripts/picture.py \
	  -rd gds=$(FULL_DIR)/floorplan-share$(RELEASE_SHARE)/pgstrap/result/6_final.gds \
	  -rd added=$(FULL_DIR)/floorplan-share$(RELEASE_SHARE)/pgstrap/result/changes \
	  -rd out=$(RELEASE1_DIR)/floorplan_share$(RELEASE_SHARE).png

# The stages are no files, and make must not try to remove them
.SECONDARY: release1-start/platform release1-start/floorplan release1-pgstrap/platform release1-pgstrap/floorplan \
  release1-noedit/platform release1-noedit/floorplan
