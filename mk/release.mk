# =============================================================================
# release.mk — full-size release run from a clean build folder
# =============================================================================

# make release [RELEASE_JOBS=8] [FULL_CORES=6]
#
# Builds and judges both full starts, then runs pgstrap at the 1% share on
# both, the reach run at 0.6% on the floorplan start, the no-edit rerun of
# both, the owner's baseline on the floorplan start, and the density,
# extra-rule and equivalence decks of the floorplan start, result and
# baseline. Stages run side by side where their inputs allow. The commit,
# stage times, picture and every judged figure go to build/fullsize/release.

RELEASE_DIR    := $(FULL_DIR)/release
RELEASE_JOBS   ?= 8
RELEASE_SHARE  := 1
RELEASE_REACH  := 0.6
# Each stage is a make of its own without the jobserver, because the stock
# flow's steps do not run side by side
release_stage   = scripts/stage_time.sh $(RELEASE_DIR) $(1) \
                  env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory FULL_START_READY=1 $(2)

.PHONY: release release-stages release-source release-baseline release-reach release-picture
.PHONY: release-decks/start release-decks/result release-decks/baseline

release:
	@[ -z "$$(git -C $(ROOT) status --porcelain --untracked-files=no)" ] \
	  || { echo "release: the checkout has uncommitted changes"; exit 2; }
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)
	git -C $(ROOT) rev-parse HEAD > $(RELEASE_DIR)/commit.txt
	status=0; \
	$(MAKE) --no-print-directory -k -j$(RELEASE_JOBS) release-stages || status=$$?; \
	set -o pipefail; scripts/release_summary.sh $(RELEASE_DIR) | tee $(RELEASE_DIR)/summary.txt || status=1; \
	exit $$status

release-stages: release-pgstrap/platform release-pgstrap/floorplan release-reach \
  release-noedit/platform release-noedit/floorplan release-baseline \
  release-decks/start release-decks/result release-decks/baseline release-picture

# The source is exported once, ahead of the two flows that read it
release-source:
	$(MAKE) --no-print-directory packet-buffer-source

release-start/%: release-source
	$(call release_stage,start-$*,fullsize-start/$* FULL_START_READY=)

release-pgstrap/%: release-start/%
	$(call release_stage,pgstrap-$*,fullsize-pgstrap/$* FULL_SHARE=$(RELEASE_SHARE))

release-noedit/%: release-start/%
	$(call release_stage,noedit-$*,fullsize-noedit/$*)

release-baseline: release-start/floorplan
	$(call release_stage,baseline-floorplan,fullsize-baseline/floorplan FULL_SHARE=$(RELEASE_SHARE))

release-reach: release-start/floorplan
	$(call release_stage,reach-floorplan,fullsize-pgstrap/floorplan FULL_SHARE=$(RELEASE_REACH))

release-decks/start: release-start/floorplan
	$(call release_stage,decks-start,fullsize-decks/floorplan)

release-decks/result: release-pgstrap/floorplan
	$(call release_stage,decks-result,fullsize-decks-result/floorplan FULL_SHARE=$(RELEASE_SHARE))

release-decks/baseline: release-baseline
	$(call release_stage,decks-baseline,fullsize-decks-baseline/floorplan FULL_SHARE=$(RELEASE_SHARE))

release-picture: release-pgstrap/floorplan
	klayout -zz -r scripts/picture.py \
	  -rd gds=$(FULL_DIR)/floorplan-share$(RELEASE_SHARE)/pgstrap/result/6_final.gds \
	  -rd added=$(FULL_DIR)/floorplan-share$(RELEASE_SHARE)/pgstrap/result/changes \
	  -rd out=$(RELEASE_DIR)/floorplan_share$(RELEASE_SHARE).png

# The stages are no files, and make must not try to remove them
.SECONDARY: release-start/platform release-start/floorplan release-pgstrap/platform release-pgstrap/floorplan \
  release-noedit/platform release-noedit/floorplan
