# =============================================================================
# packet_buffer.sdc
# Clocks, modes and port budgets of the packet buffer
# =============================================================================

source /opt/signoff/sdc.tcl

# Mode
# signoff names the mode (full or half) in SIGNOFF_MODE. The flow gives none
# and repairs mode full alone. With both corners in one session the divided
# clock takes the slow corner's latency at the fast one too, so hold repair of
# mode half chased misses of up to 3 ns that no single corner shows.
set mode full
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {full half}} {
  error "packet_buffer.sdc: unknown mode $mode"
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

set port_period 10.4
set core_period 10.4

# Clock network cells
# The reduced top wraps the block in u_buffer.
set hier ""
if {[llength [get_cells -quiet u_buffer.*]] > 0} {
  set hier u_buffer.
}
set divider_cell ${hier}u_scheduler.u_clock_divider.u_clock_gate
set divider_gate $divider_cell/X
set mux_full     ${hier}u_scheduler.u_clock_mux.u_full_gate
set mux_half     ${hier}u_scheduler.u_clock_mux.u_half_gate
set mux_out      ${hier}u_scheduler.u_clock_mux.u_clock_or/X

# =============================================================================
# Clocks
# =============================================================================
create_clock -name clk_port -period $port_period [get_ports clk_port]
create_clock -name clk_core -period $core_period [get_ports clk_core]

# The enables of the three clock gates change only while their clock is low
# (falling-edge registers), so a clock edge passes each gate through its
# clock input alone. The timer would otherwise carry the latency through the
# enable register, and the tree builder would balance the core against that.
set_disable_timing -from B -to X \
  [get_cells [list $divider_cell $mux_full $mux_half]]

# The divided clock is clk_core gated by a falling-edge copy of the divider
# flop, so it is high for the first half of every other period. It is defined
# on the gate, because a generated clock on a flop's own output crashes the
# tree builder.
create_generated_clock -name clk_div -edges {1 2 5} \
  -source [get_ports clk_core] [get_pins $divider_gate]

# The gated mux inputs get combinational clocks, so that their latency is not
# traced through the enable registers of the mux. They are made once the tree
# is built, like the mux output clocks: made before it, they hide the
# scheduler's registers from the tree builder's balancing against clk_core,
# which then clocked them 2 ns after the rest of the core.
if {$tree_built && $mode eq "full"} {
  create_generated_clock -name clk_full_gated -combinational \
    -source [get_ports clk_core] [get_pins $mux_full/X]
}
if {$tree_built && $mode eq "half"} {
  create_generated_clock -name clk_half_gated -combinational \
    -source [get_pins $divider_gate] -master_clock clk_div [get_pins $mux_half/X]
}

# Two generated clocks on the mux output stop the tree builder, so they are
# made once the tree is built.
if {$tree_built} {
  if {$mode eq "full"} {
    create_generated_clock -name clk_sched_full -combinational \
      -source [get_pins $mux_full/X] -master_clock clk_full_gated [get_pins $mux_out]
  }
  if {$mode eq "half"} {
    create_generated_clock -name clk_sched_half -combinational -add \
      -source [get_pins $mux_half/X] -master_clock clk_half_gated [get_pins $mux_out]
  }
}

set_clock_uncertainty -setup 0.15 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# =============================================================================
# Mode select
# =============================================================================
# mode_half is static while the block runs. The mux enables follow it through
# the mux's handshake registers, which carry no constant in the timer, so the
# clock input of the unused gate is cut as well. A constant on that gate's
# enable pin would not pass the disabled enable arc, and report_power then
# crashes on it.
if {$mode eq "full"} {
  set_case_analysis 0 [get_ports mode_half]
  set_disable_timing -from A -to X [get_cells $mux_half]
} else {
  set_case_analysis 1 [get_ports mode_half]
  set_disable_timing -from A -to X [get_cells $mux_full]
}

# =============================================================================
# Scheduler boundary, mode half
# =============================================================================
# In mode half the core side acts on the scheduler's dequeue request and read
# answer only at the end of a cycle with phase high, which ends on the
# scheduler edge after the one that launched them (packet buffer datasheet,
# section 6.2), so these paths have two clk_core periods. The hold check stays
# on the launching edge. The bench's phase check fails a run in which the core
# side takes any of these signals at the end of a cycle with phase low.
if {$mode eq "half"} {
  set boundary {}
  foreach signal {dequeue_request dequeue_queue read_done read_value} {
    set found [get_cells -quiet ${hier}u_scheduler.${signal}*]
    if {[llength $found] == 0} {
      error "packet_buffer.sdc: no register ${hier}u_scheduler.$signal"
    }
    lappend boundary {*}$found
  }
  set_multicycle_path -setup 2 -end -from $boundary -to [get_clocks clk_core]
  set_multicycle_path -hold  1 -end -from $boundary -to [get_clocks clk_core]
}

# =============================================================================
# Port interface (clk_port)
# =============================================================================
set inputs  [get_ports -filter "direction == input"  {in_* out_* cfg_*}]
set outputs [get_ports -filter "direction == output" {in_* out_* cfg_*}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 $outputs

set outside [at_mean_arrival clk_port]
set_input_delay  {*}$outside -max [expr {0.4 * $port_period}] $inputs
set_input_delay  {*}$outside -min 0.1 $inputs
set_output_delay {*}$outside -max [expr {0.4 * $port_period}] $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# =============================================================================
# Asynchronous inputs
# =============================================================================
# Each reset reaches only its synchronizers, and mode_half only its own.
# rst_port_n is also data into u_port_clear and u_port_at_core, so those
# paths end on a D pin rather than a clear pin. The bound of half a port period keeps those
# wires short, and an asynchronous input has no hold relation to any clock.
set async_bound [expr {$port_period / 2}]
set_max_delay -ignore_clock_latency $async_bound -from [get_ports {rst_port_n rst_core_n}]
set_false_path -hold -from [get_ports {rst_port_n rst_core_n}]

# =============================================================================
# Clock crossings (clk_port and clk_core)
# =============================================================================
# The two clocks are asynchronous. Every crossing goes through a synchronizer
# or an asynchronous FIFO, so its delay is bounded to the shorter period and
# its hold check is dropped.
set crossing_bound [expr {min($port_period, $core_period)}]
set core_clocks [get_clocks {clk_core clk_div clk_*_gated clk_sched_*}]
set_max_delay -ignore_clock_latency $crossing_bound \
  -from [get_clocks clk_port] -to $core_clocks
set_max_delay -ignore_clock_latency $crossing_bound \
  -from $core_clocks -to [get_clocks clk_port]
set_false_path -hold -from [get_clocks clk_port] -to $core_clocks
set_false_path -hold -from $core_clocks -to [get_clocks clk_port]
