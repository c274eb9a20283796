# =============================================================================
# config.mk
# ORFS settings of the packet parser
# =============================================================================

PACKET_PARSER_SIZE  ?= full
PACKET_PARSER_START ?= floorplan

FLOW_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BLOCK_DIR := $(abspath $(FLOW_DIR)/..)

export PLATFORM        = ihp-sg13g2
export DESIGN_NICKNAME = packet_parser
ifeq ($(PACKET_PARSER_SIZE),small)
export DESIGN_NAME     = packet_parser_small
else
export DESIGN_NAME     = packet_parser
endif

# Corners and margins
# Setup is repaired at the slow corner alone up to routing. Hold is repaired
# after routing at the fast corner, one corner per session (repair rounds
# below), so the hold margin only covers what the later setup round and ECO
# routes take.
export CORNERS            = slow
export SETUP_SLACK_MARGIN = 0.2
export HOLD_SLACK_MARGIN  = 0.02

# The packet buffer's capacitance and slew margins, which its SRAM pins set,
# stand until the parser's own sign-off shows what extraction adds here.
export CAP_MARGIN         = 35
export SLEW_MARGIN        = 35

# Constraints
# ORFS unsets SDC_FILE before the clock tree, so the tree hook reads it again
# under a name of its own.
export SDC_FILE          = $(FLOW_DIR)/packet_parser.sdc
export PACKET_PARSER_SDC = $(SDC_FILE)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
export VERILOG_FILES          = $(addprefix $(BLOCK_DIR)/rtl/,$(shell cat $(BLOCK_DIR)/rtl/sources.f))
export SYNTH_HDL_FRONTEND     = slang
export ABC_AREA               = 1
ifeq ($(PACKET_PARSER_SIZE),small)
export ABC_CLOCK_PERIOD_IN_PS = 10100
else
export ABC_CLOCK_PERIOD_IN_PS = 8900
endif

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
export REMOVE_ABC_BUFFERS = 1

# Rows for 65% of the synthesized cells once ABC's buffers are removed
ifeq ($(PACKET_PARSER_SIZE),small)
export DIE_AREA  = 0 0 565.92 567.00
export CORE_AREA = 17.76 18.90 548.16 548.10
else
export DIE_AREA  = 0 0 685.92 687.96
export CORE_AREA = 17.76 18.90 668.16 669.06
endif

export MAKE_TRACKS    = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL  = $(FLOW_DIR)/fastroute.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/io.tcl
export TAPCELL_TCL    = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL        = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL   = $(FLOW_DIR)/feed.tcl

# The platform start keeps the platform's pitch. The floorplan start takes the
# widest pitch whose floorplan drop estimate stays within 2.5% of VDD.
ifeq ($(PACKET_PARSER_START),platform)
export PDN_PITCH = 75.6
else ifeq ($(PACKET_PARSER_SIZE),small)
export PDN_PITCH = 120.96
else
export PDN_PITCH = 173.88
endif

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# Global placement counts the cells at 0.71 of the rows with their pin density,
# and repair_design then adds about 6% of cell area.
export PLACE_DENSITY = 0.76

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# Liberty's fanout limit of 8 binds the tree too.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export SKIP_ANTENNA_REPAIR  = 0
export FILL_CELLS           = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# -----------------------------------------------------------------------------
# Repair rounds
# -----------------------------------------------------------------------------
# After routing, a hold round at the fast corner and then a setup round at the
# slow corner, each timed on the extracted block with signoff's constraints
# and capacitance scale. Both sets are then timed again, and one that still
# fails gets another round.
export ROUND_SDC          = $(PACKET_PARSER_SDC)
export ROUND_MODES        = func
export ROUND_SETUP_MARGIN = 0.02
export ROUND_HOLD_MARGIN  = $(HOLD_SLACK_MARGIN)
export ROUND_EXTRA_PASSES = 2

# -----------------------------------------------------------------------------
# Finishing
# -----------------------------------------------------------------------------
