# =============================================================================
# packet_parser.sdc
# Clock and port budgets of the packet parser
# =============================================================================

source /opt/signoff/sdc.tcl

# The block has one mode, func. signoff and the repair rounds name it in
# SIGNOFF_MODE, and the flow gives none.
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne "func"} {
  error "packet_parser.sdc: unknown mode $::env(SIGNOFF_MODE)"
}

# The reduced top wraps the block in u_parser. Its table and beat paths came
# out longer in the floorplan estimate, so it runs at a period of its own.
set period 8.9
if {[llength [get_cells -quiet u_parser.*]] > 0} {
  set period 10.1
}

# =============================================================================
# Clock
# =============================================================================
create_clock -name clk -period $period [get_ports clk]

set_clock_uncertainty -setup 0.15 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# =============================================================================
# Stream and configuration ports
# =============================================================================
set inputs  [get_ports -filter "direction == input"  {in_* out_* vector_* cfg_*}]
set outputs [get_ports -filter "direction == output" {in_* out_* vector_* cfg_*}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 $outputs

set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max [expr {0.4 * $period}] $inputs
set_input_delay  {*}$outside -min 0.1 $inputs
set_output_delay {*}$outside -max [expr {0.4 * $period}] $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# =============================================================================
# Reset
# =============================================================================
# rst_n reaches only the reset synchronizer. The bound of half a period keeps
# that wire short, and an asynchronous input has no hold relation to clk.
set_max_delay -ignore_clock_latency [expr {$period / 2}] -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
