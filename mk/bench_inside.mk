# =============================================================================
# bench_inside.mk — packet buffer bench runs that reach inside the design
# =============================================================================

# The phase check and the skewed port reset force signals inside the design,
# which signoff's bench and gatesim do not allow, so they are built here on
# signoff's bench command line (blocks/packet_buffer/tb/faults.sh).
INSIDE_SIZE ?= small

.PHONY: test-bench-inside

test: test-bench-inside

test-bench-inside:
	blocks/packet_buffer/tb/faults.sh $(INSIDE_SIZE) inside
