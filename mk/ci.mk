# =============================================================================
# ci.mk — reduced packet buffer end to end, and planted faults
# =============================================================================

CI_CORES  ?= 3
CI_DIR    := $(BUILD)/ci
CI_BLOCK  := $(CI_DIR)/block
CI_CONFIG := signoff/packet_buffer_small.toml
CI_RESULT := signoff/packet_buffer_small_result.toml
CI_DESIGN := designs/packet_buffer_small.json
CI_SDC    := blocks/packet_buffer/flow/packet_buffer.sdc
CI_START  := $(BUILD)/packet_buffer/small/floorplan/results/ihp-sg13g2/packet_buffer/base
CI_TOOL   := $(CI_BLOCK)/pgstrap
CI_SRAM   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CI_MODES  := full half

# The reduced block meets the whole 5% with a wide margin, so it is judged as
# a lower level of a hierarchy with 0.45% of VDD as its drop share, which its
# start fails on both nets (the README gives the figures). The engine aims at
# 97% of the share (pgstrap specification, section 2.8).
CI_SHARE  := 0.45
CI_AIM    := 0.97
CI_LIMIT  := $(shell awk 'BEGIN { print $(CI_SHARE) * $(CI_AIM) }')

.PHONY: test-early test-block test-faults test-floorplan ci-block-inputs ci-block-flow ci-block-start ci-block-judge-start ci-block-power \
        ci-start-check ci-block-tool ci-block-result ci-result-check

test: test-early test-block test-faults test-floorplan

# -----------------------------------------------------------------------------
# Constraints, judged on the synthesized netlist
# -----------------------------------------------------------------------------

# signoff holds the uncertainties only to their least values, so the clock
# figures are also held to the datasheet's (test-sdc).
test-early:
	@$(call ci_need,test-early,mk/packet_buffer.mk blocks/packet_buffer/flow/run_flow.sh $(CI_SDC) $(CI_CONFIG) $(CI_DESIGN))
	$(MAKE) --no-print-directory packet-buffer-start SIZE=small START=floorplan STAGE=synth NUM_CORES=$(CI_CORES)
	signoff run $(CI_CONFIG) -j $(CI_CORES) --early $(CI_START)/1_2_yosys.v --out $(CI_DIR)/early
	$(MAKE) --no-print-directory test-sdc

# -----------------------------------------------------------------------------
# Floorplan check
# -----------------------------------------------------------------------------

# On the reduced block's routed layout, against itself and changed copies. It
# needs the flow that test-block builds.
test-floorplan:
	@$(call ci_need,test-floorplan,$(CI_START)/6_final.odb scripts/floorplan_compare.sh scripts/floorplan.tcl)
	tests/scripts/test_floorplan_compare.sh $(CI_START)/6_final.odb $(CI_DIR)/floorplan

# -----------------------------------------------------------------------------
# Reduced block end to end
# -----------------------------------------------------------------------------

test-block: ci-block-result

# $(call ci_need,TARGET,FILES): fails with the files that are missing
ci_need = missing=""; for file in $(2); do [ -f $$file ] || missing="$$missing $$file"; done; \
  if [ -n "$$missing" ]; then echo "$(1): missing$$missing"; exit 1; fi

ci-block-inputs:
	@$(call ci_need,test-block,mk/packet_buffer.mk blocks/packet_buffer/flow/run_flow.sh $(CI_SDC) $(CI_CONFIG) \
	  $(CI_RESULT) $(CI_DESIGN) mk/pgcheck.mk mk/pgstrap.mk scripts/judge.sh scripts/figures.tcl \
	  scripts/pgstrap_run.sh tcl/pgstrap.tcl)
	@$(call ci_need,test-block,$$(jq -r '.bench.files[]' $(CI_DESIGN)))

# CI_FLOW_DONE is touched once the flow is built and checked. After it no
# step of test-block runs the flow again, so .ci/run starts test-early and
# test-sdc, which run the flow's synth stage under its lock, and the faults'
# flow checks, which copy the flow, beside the rest of test-block.
CI_FLOW_DONE := $(CI_DIR)/block_flow.done

ci-block-flow: ci-block-inputs
	@rm -f $(CI_FLOW_DONE)
	$(MAKE) --no-print-directory packet-buffer-start SIZE=small START=floorplan NUM_CORES=$(CI_CORES)
	@for file in 1_2_yosys.v 6_final.odb 6_final.gds; do \
	  [ -f $(CI_START)/$$file ] || { echo "test-block: the flow left no $(CI_START)/$$file"; exit 1; }; \
	done
	@mkdir -p $(CI_DIR) && touch $(CI_FLOW_DONE)

# The start must fail the drop bar at the share, or the run shows nothing.
ci-block-start: ci-block-flow
	$(MAKE) --no-print-directory ci-block-judge-start

ci-block-judge-start:
	rm -rf $(CI_BLOCK)/start
	scripts/judge.sh --config $(CI_CONFIG) --out $(CI_BLOCK)/start --odb $(CI_START)/6_final.odb --no-decks \
	  -D share=$(CI_SHARE)
	$(MAKE) --no-print-directory ci-start-check

# The tool needs only the start's instance powers, so the rest of the start's
# judging runs beside it.
ci-block-power: ci-block-flow
	rm -rf $(CI_BLOCK)/start_power
	scripts/judge.sh --config $(CI_CONFIG) --power-only --out $(CI_BLOCK)/start_power --odb $(CI_START)/6_final.odb \
	  -D share=$(CI_SHARE)

# The checks of the judged start and result read only CI_BLOCK.
ci-start-check:
	@bars=0; \
	for mode in $(CI_MODES); do \
	  $(call ci_bars,start,$${mode}) || exit 1; \
	  bars=$$((bars + dropping)); \
	done; \
	if [ $$bars -eq 0 ]; then echo "test-block: the start meets the drop bar at a share of $(CI_SHARE)%, so the run shows nothing"; exit 1; fi; \
	echo "test-block: the start fails $$bars drop bars at a share of $(CI_SHARE)%"
	@$(call ci_items,start,$(ci_beside))

ci-block-tool: ci-block-power
	rm -rf $(CI_TOOL)
	mkdir -p $(CI_BLOCK)
	$(MAKE) --no-print-directory ci-block-judge-start > $(CI_BLOCK)/start_judge.log 2>&1 & judge=$$!; \
	$(MAKE) --no-print-directory pgstrap-run PGSTRAP_CORES=$(CI_CORES) ODB=$(CI_START)/6_final.odb OUT=$(CI_TOOL) \
	  MODES="$(foreach mode,$(CI_MODES),$(mode):$(CI_SDC))" \
	  POWER="$(foreach mode,$(CI_MODES),$(mode):$(CI_BLOCK)/start_power/$(mode)/power/instances.tsv)" \
	  RUN_ARGS="--drop-limit-pct $(CI_LIMIT) $$(for macro in $$(jq -r '.macros[]' $(CI_DESIGN)); do \
	    printf -- '--macro-lef %s --macro-gds %s --macro-lib-slow %s --macro-lib-fast %s ' \
	      $(CI_SRAM)/lef/$$macro.lef $(CI_SRAM)/gds/$$macro.gds \
	      $(CI_SRAM)/lib/$${macro}_slow_1p08V_125C.lib $(CI_SRAM)/lib/$${macro}_fast_1p32V_m55C.lib; done)"; \
	tool=$$?; \
	wait $$judge; judged=$$?; \
	cat $(CI_BLOCK)/start_judge.log; \
	[ $$judged -eq 0 ] || { echo "test-block: the start's judging or its check failed"; exit 1; }; \
	[ $$tool -eq 0 ] || { echo "test-block: pgstrap_run.sh failed"; exit 1; }
	@[ -f $(CI_TOOL)/result/6_final.odb ] && [ -f $(CI_TOOL)/result/6_final.gds ] \
	  || { echo "test-block: pgstrap_run.sh left no result in $(CI_TOOL)/result"; exit 1; }
	tclsh scripts/timing_agreement.tcl --timing $(CI_TOOL)/start/timing --report $(CI_BLOCK)/start/full/report.json

# The result is held to the bars, to the start's items and slack, and to
# the start's cells and pins.
ci-block-result: ci-block-tool
	rm -rf $(CI_BLOCK)/result
	scripts/judge.sh --config $(CI_RESULT) --out $(CI_BLOCK)/result --odb $(CI_TOOL)/result/6_final.odb --no-decks \
	  --frozen -D share=$(CI_SHARE) -D result=$(CI_TOOL)/result -D tag=ci
	$(MAKE) --no-print-directory ci-result-check

# A drop bar may stay failed only at instances inside hot spots that the
# tool's probe shows to have no legal site (pgstrap specification, section 2.9).
ci-result-check:
	@for mode in $(CI_MODES); do \
	  $(call ci_bars,result,$${mode}) || exit 1; \
	  if [ $$failing -gt $$dropping ]; then echo "test-block: the result fails the current bar in mode $$mode"; exit 1; fi; \
	  if [ $$dropping -ne 0 ]; then \
	    tclsh scripts/open_spots.tcl --probe $(CI_TOOL)/probe/report --ir $(CI_BLOCK)/result/$$mode/ir \
	      --mode $$mode --share $(CI_SHARE) || exit 1; \
	  fi; \
	done
	@$(call ci_items,result,$(ci_beside))
	@for mode in $(CI_MODES); do \
	  lost=$$(jq -r -n --slurpfile start $(CI_BLOCK)/start/$$mode/report.json \
	    --slurpfile result $(CI_BLOCK)/result/$$mode/report.json '$(ci_lost)'); \
	  if [ -n "$$lost" ]; then echo "test-block: items that pass at the start and not after the tool, mode $$mode:"; \
	    echo "$$lost"; exit 1; fi; \
	done
	@worse=$$(jq -r -n --slurpfile start $(CI_BLOCK)/start/full/report.json \
	  --slurpfile result $(CI_BLOCK)/result/full/report.json '$(ci_worse)'); \
	if [ -n "$$worse" ]; then echo "test-block: slack below the start's:"; echo "$$worse"; exit 1; fi
	@echo "test-block: the result meets the drop bar at a share of $(CI_SHARE)% outside the hot spots that the probe shows unfixable, and the current bars, with no new violation"

# $(call ci_bars,STAGE,MODE): prints the drop and current bars of one mode
# and sets failing to the number that fail, dropping to the drop bars among
# them; false when one was not judged
ci_bars = report=$(CI_BLOCK)/$(1)/$(2)/report.json; \
  drops=$$(jq -r '$(ci_drops)' $$report 2>/dev/null); \
  violations=$$(sed -n 's/^Violations (\([0-9]*\))$$/\1/p' $(CI_BLOCK)/$(1)/em_$(2)/em.rpt 2>/dev/null); \
  echo "$$drops" | sed "s/^/$(1) $(2) drop /"; \
  echo "$(1) $(2) current density: $${violations:-not judged} violations"; \
  dropping=$$(echo "$$drops" | grep -c '^[^ ]* fail'); \
  failing=$$dropping; \
  if [ "$${violations:-0}" -gt 0 ]; then failing=$$((failing + 1)); fi; \
  [ $$(echo "$$drops" | grep -c '^[^ ]* \(pass\|fail\)') -eq 2 ] && [ -n "$$violations" ] \
    || { echo "test-block: the $(1) was not judged in mode $(2), see $(CI_BLOCK)/$(1)/$(2).log and em_$(2).log"; false; }

ci_drops = ["VDD", "VSS"][] as $$net | ([.checks.ir.items[]? | select(.name == "drop/" + $$net)][0] \
  // {status: "missing", text: ""}) | "\($$net) \(.status) \(.text)"

# $(call ci_items,STAGE,FILTER): fails with the items of either mode that
# the filter prints
ci_items = for mode in $(CI_MODES); do \
    listed=$$(jq -r '$(2)' $(CI_BLOCK)/$(1)/$$mode/report.json); \
    if [ -n "$$listed" ]; then echo "test-block: the $(1) fails, mode $$mode:"; echo "$$listed"; exit 1; fi; \
  done

# Items that fail or can't run and are not on signoff's pending list, with
# or without the drop
ci_failed = .checks | to_entries[] | .key as $$check | .value.items[] | select(.status == "fail" or .status == "error") \
  | select(has("pending") | not) | "  \($$check)/\(.name): \(.text)"
ci_beside = $(ci_failed) | select(test("^  ir/drop/") | not)

# Items that pass in $$start and not in $$result
ci_lost = [$$start[0].checks | to_entries[] | .key as $$check | .value.items[] | select(.status == "pass") \
  | "\($$check)/\(.name)"] - [$$result[0].checks | to_entries[] | .key as $$check | .value.items[] \
  | select(.status == "pass") | "\($$check)/\(.name)"] | .[] | "  \(.)"

# Slack figures that fall below zero, or below the start's where it was
# negative
ci_worse = $$start[0].figures | to_entries[] | select(.key | test("^(setup|hold)_slack_.*ns$$")) \
  | .key as $$name | .value as $$before | $$result[0].figures[$$name] as $$after \
  | select($$after == null or $$after < ([$$before, 0] | min)) | "  \($$name): \($$before) to \($$after)"

# -----------------------------------------------------------------------------
# Planted faults
# -----------------------------------------------------------------------------

# Each row runs its check in a copy of the committed tree. The copies share
# one cargo folder, which keeps the faulty engines apart from this build's,
# and the Tcl tests' gcd fixture.
#
# .ci/run runs this group beside the groups that build what it shares. It
# names in CI_FIXTURE_GATE a file that it makes once the tcl groups have
# built the fixture, or have failed to, and the fixture is then not built
# here; a check that reads the fixture waits for the file. It names in
# CI_FLOW_GATE a file that it makes once test-block no longer runs the
# reduced block's flow; a check that copies this build's flow waits for it.
test-faults:
	$(if $(CI_FIXTURE_GATE),,$(MAKE) --no-print-directory pgstrap-fixture)
	tclsh tests/faults/run.tcl --table tests/faults/faults.tsv --work $(CI_DIR)/faults \
	  $(if $(CI_FIXTURE_GATE),--fixture-gate $(CI_FIXTURE_GATE)) $(if $(CI_FLOW_GATE),--flow-gate $(CI_FLOW_GATE)) \
	  --make "ENGINE_TARGET=$(CI_DIR)/faults/cargo PGSTRAP_FIXTURE=$(PGSTRAP_FIXTURE) CI_CORES=$(CI_CORES)"
