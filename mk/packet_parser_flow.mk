# =============================================================================
# packet_parser_flow.mk
# Stock-flow builds of the packet parser starts
# =============================================================================

# make packet-parser-start SIZE=full|small START=platform|floorplan [NUM_CORES=N]
#      [STAGE=synth|floorplan|place|cts|route|rounds|finish] [SOURCE=head]
#
# Judged full-size starts, pgstrap, the no-edit rerun and the baseline are the
# targets of fullsize.mk with FULL_BLOCK=packet_parser.

packet_parser_root = $(if $(filter head,$(SOURCE)),$(packet_buffer_source),$(ROOT))
packet_parser_work = $(BUILD)/packet_parser/$(or $(SIZE),small)/$(or $(START),floorplan)

.PHONY: packet-parser-start

# SOURCE=head builds from the same export of HEAD as the packet buffer
packet-parser-start: $(if $(filter head,$(SOURCE)),packet-buffer-source)
	@case "$(or $(SIZE),small)" in full|small) ;; *) echo "packet-parser-start: SIZE is full or small"; exit 2 ;; esac
	$(packet_parser_root)/scripts/run_flow.sh --source $(packet_parser_root) \
	  --block blocks/packet_parser --settings 2 \
	  --size $(or $(SIZE),small) --start $(or $(START),floorplan) \
	  --cores $(or $(NUM_CORES),4) --to $(or $(STAGE),finish) \
	  --work $(packet_parser_work)
