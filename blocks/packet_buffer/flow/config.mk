# =============================================================================
# config.mk
# ORFS settings of the packet buffer
# =============================================================================

PACKET_BUFFER_SIZE     ?= full
PACKET_BUFFER_START    ?= floorplan
PACKET_BUFFER_SETTINGS ?= 1

FLOW_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BLOCK_DIR := $(abspath $(FLOW_DIR)/..)
SRAM_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export PLATFORM        = ihp-sg13g2
export DESIGN_NICKNAME = packet_buffer
ifeq ($(PACKET_BUFFER_SIZE),small)
export DESIGN_NAME     = packet_buffer_small
else ifeq ($(PACKET_BUFFER_SIZE),drop)
export DESIGN_NAME     = packet_buffer_drop
else
export DESIGN_NAME     = packet_buffer
endif

# SRAM views
SRAM_MACROS = RM_IHPSG13_1P_256x8_c3_bm_bist \
              RM_IHPSG13_1P_512x8_c3_bm_bist \
              RM_IHPSG13_1P_256x16_c2_bm_bist \
              RM_IHPSG13_1P_512x16_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# Corners and margins
# The margins cover what sign-off's extraction adds to the flow's estimate on
# the reduced block: 0.09 ns of hold at an SRAM address pin, and about 35%
# more capacitance and slew on the wires to and from the SRAM pins (69 fF
# against the macros' 64, 0.64 ns against 0.595). Hold repair also keeps the
# setup margin, which its buffers on shared paths had eaten (0.11 ns short
# without one).
export SETUP_SLACK_MARGIN = 0.2
export CAP_MARGIN         = 35
export SLEW_MARGIN        = 35
ifeq ($(PACKET_BUFFER_SETTINGS),2)
# Second-release starts. The stages up to routing repair setup of mode full
# at the slow corner alone. Hold is repaired after routing at the fast corner,
# one mode and one corner per session (repair rounds below), so the hold
# margin only covers what the later setup rounds and ECO routes take.
export CORNERS            = slow
export HOLD_SLACK_MARGIN  = 0.02
else
# First-release starts and the reduced block repair hold after the clock tree
# at both corners. The scheduler's registers are clocked up to 1.1 ns after
# the core's at the fast corner, so hundreds of paths into them need delay
# cells. With a hold margin of 0.15 ns some of those paths cannot reach the
# margin, and the repair then went on adding delay cells elsewhere until its
# limit (759 on the reduced block, where 0.10 ns takes 153), which the rows
# could not hold. 0.10 ns still covers the 0.09 ns above.
export CORNERS            = slow fast
export HOLD_SLACK_MARGIN  = 0.10
endif

# Constraints
# ORFS unsets SDC_FILE before the clock tree, so the tree hook reads it again
# under a name of its own.
export SDC_FILE          = $(FLOW_DIR)/packet_buffer.sdc
export PACKET_BUFFER_SDC = $(SDC_FILE)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
export VERILOG_FILES          = $(addprefix $(BLOCK_DIR)/rtl/,$(shell cat $(BLOCK_DIR)/rtl/sources.f))
ifeq ($(PACKET_BUFFER_SIZE),drop)
export VERILOG_FILES         += $(BLOCK_DIR)/drop/packet_buffer_drop.sv
endif
export SYNTH_HDL_FRONTEND     = slang
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 10400

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
export REMOVE_ABC_BUFFERS = 1

ifeq ($(PACKET_BUFFER_SIZE),small)
export DIE_AREA  = 0 0 600.00 525.42
export CORE_AREA = 17.76 18.90 582.24 506.52
else
export DIE_AREA  = 0 0 1586.88 903.42
export CORE_AREA = 17.76 18.90 1569.12 884.52
endif

export MAKE_TRACKS         = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/fastroute.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/io.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 40 40
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/feed.tcl

# The platform start keeps the platform's pitch. The floorplan start takes the
# widest pitch whose floorplan drop estimate stays within 2.5% of VDD
# (floorplan_estimate.tcl).
ifeq ($(PACKET_BUFFER_START),platform)
export PDN_PITCH = 75.6
else ifeq ($(PACKET_BUFFER_SIZE),small)
export PDN_PITCH = 257.04
else
export PDN_PITCH = 128.52
endif

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
ifeq ($(PACKET_BUFFER_SETTINGS),2)
# Holds the netlist drop's cells in the same rows (physical datasheet)
export PLACE_DENSITY = 0.76
else
export PLACE_DENSITY = 0.70
endif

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
# Second-release starts, and the first release's floorplan start of the full
# block (run_flow.sh gives it --rounds): after routing, a hold round of each
# mode at the fast corner, then a setup round of each mode at the slow corner,
# each timed on the extracted block with signoff's constraints and capacitance
# scale.
# Every set is then timed again, and one that still fails gets another round.
export ROUND_SDC          = $(PACKET_BUFFER_SDC)
export ROUND_MODES        = full half
export ROUND_HOLD_MARGIN  = $(HOLD_SLACK_MARGIN)
export ROUND_EXTRA_PASSES = 2

# A setup round times its resized cells on the nets' parasitics before its
# ECO route, and the route then took 0.08 to 0.12 ns from the slack that the
# rounds of the 68-queue drop had read.
export ROUND_SETUP_MARGIN = 0.12

# In mode half the scheduler's clock lags clk_core's by more at the slow
# corner than at the fast one, so its hold is repaired and checked at both.
export ROUND_SLOW_HOLD_MODES = half

# The hold rounds add the shortest delay cell. The scheduler's clock reaches
# its registers about 0.3 ns after clk_core's at the fast corner in mode half,
# so paths from the core side into the scheduler need hold delay there, while
# the same paths have one clk_core period in mode full. A dlygate4sd3 adds
# 0.24 ns at the fast corner and 0.54 to 0.68 ns at the slow one, more than
# such a path can spare in mode full; a dlygate4sd1 adds 0.08 and 0.18 ns.
export ROUND_HOLD_CELL     = sg13g2_dlygate4sd1_1
export ROUND_HOLD_DONT_USE = sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1

# -----------------------------------------------------------------------------
# Finishing
# -----------------------------------------------------------------------------
