# =============================================================================
# packet_buffer.mk
# Stock-flow builds of the packet buffer starts
# =============================================================================

# make packet-buffer-start SIZE=full|small|drop START=platform|floorplan [SETTINGS=1|2]
#      [NUM_CORES=N] [STAGE=synth|floorplan|place|cts|route|rounds|finish] [SOURCE=head]
# make packet-buffer-all    every start, from the committed files of HEAD

PACKET_BUFFER_RUN    := blocks/packet_buffer/flow/run_flow.sh
PACKET_BUFFER_STARTS := full/platform full/floorplan small/floorplan

# Committed files of HEAD, exported once per commit, so that a long run never
# reads a file that is edited while it goes
packet_buffer_source = $(BUILD)/packet_buffer/source/$(shell git -C $(ROOT) rev-parse --short=12 HEAD)

.PHONY: packet-buffer-source packet-buffer-start packet-buffer-all

packet-buffer-source:
	@if [ ! -d $(packet_buffer_source) ]; then \
	  mkdir -p $(packet_buffer_source).tmp && \
	  git -C $(ROOT) archive HEAD blocks/packet_buffer $$(git -C $(ROOT) ls-tree --name-only HEAD scripts/rounds scripts/run_flow.sh blocks/packet_parser) | tar -x -C $(packet_buffer_source).tmp && \
	  mv $(packet_buffer_source).tmp $(packet_buffer_source); \
	fi
	@echo "source $(packet_buffer_source)"

# Second-release starts (SETTINGS=2) are built under build/packet_buffer2
packet_buffer_work = $(BUILD)/packet_buffer$(if $(filter 2,$(SETTINGS)),2)/$(or $(SIZE),small)$(WORK_TAG)/$(or $(START),floorplan)

packet-buffer-start: $(if $(filter head,$(SOURCE)),packet-buffer-source)
	$(if $(filter head,$(SOURCE)),$(packet_buffer_source),$(ROOT))/$(PACKET_BUFFER_RUN) \
	  --source $(if $(filter head,$(SOURCE)),$(packet_buffer_source),$(ROOT)) \
	  --size $(or $(SIZE),small) --start $(or $(START),floorplan) --settings $(or $(SETTINGS),1) \
	  --cores $(or $(NUM_CORES),4) --to $(or $(STAGE),finish) \
	  --work $(packet_buffer_work)

packet-buffer-all: $(addprefix packet-buffer-all/,$(PACKET_BUFFER_STARTS))

packet-buffer-all/%: packet-buffer-source
	$(packet_buffer_source)/$(PACKET_BUFFER_RUN) --source $(packet_buffer_source) \
	  --size $(word 1,$(subst /, ,$*)) --start $(word 2,$(subst /, ,$*)) \
	  --cores $(or $(NUM_CORES),4) --work $(BUILD)/packet_buffer/$*
