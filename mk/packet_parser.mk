# =============================================================================
# packet_parser.mk
# Testbench runs of the reduced packet parser
# =============================================================================

# make test-parser [PARSER_RUNS="smoke reset"] [PARSER_CORES=N]

PARSER_DESIGN := designs/packet_parser_small.json
PARSER_BENCH  := $(BUILD)/packet_parser/bench
PARSER_CORES  ?= 3
PARSER_RUNS   ?= smoke headers errors lengths stalls table reset rate

.PHONY: test-parser parser-bench

test: test-parser

# The bench is built as signoff builds it, so warnings stop nothing
parser-bench:
	@for file in $(PARSER_DESIGN) $$(jq -r '.files[], .bench.files[]' $(PARSER_DESIGN)); do \
	  [ -f $$file ] || { echo "test-parser: missing $$file"; exit 1; }; \
	done
	rm -rf $(PARSER_BENCH)
	mkdir -p $(PARSER_BENCH)
	TMPDIR=/tmp verilator --binary --timing -j $(PARSER_CORES) --timescale 1ns/1ps -Wno-fatal \
	  $$(jq -r '.bench.defines[] | "-D" + .' $(PARSER_DESIGN)) --top-module $$(jq -r '.bench.top' $(PARSER_DESIGN)) \
	  --Mdir $(PARSER_BENCH)/obj -o bench $$(jq -r '.files[], .bench.files[]' $(PARSER_DESIGN)) \
	  > $(PARSER_BENCH)/build.log 2>&1 || { tail -n 30 $(PARSER_BENCH)/build.log; exit 1; }

# A run passes only when its last line, before the simulator's own report,
# is BENCH PASS
test-parser: parser-bench
	@period=$$(jq -r '.clocks[0].period_ns' $(PARSER_DESIGN)); failed=""; \
	for run in $(PARSER_RUNS); do \
	  timeout 120 $(PARSER_BENCH)/obj/bench +test=$$run +period_ns=$$period > $(PARSER_BENCH)/$$run.log 2>&1; \
	  last=$$(grep -v '^- ' $(PARSER_BENCH)/$$run.log | tail -n 1); \
	  printf '%-10s %s\n' $$run "$${last:-no output}"; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" $(PARSER_BENCH)/$$run.log; then failed="$$failed $$run"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "test-parser: failed:$$failed (logs in $(PARSER_BENCH))"; exit 1; fi; \
	echo "test-parser: $(words $(PARSER_RUNS)) runs passed"
