// =============================================================================
// pb_phase_check.sv — scheduler boundary phase rule in mode half
// =============================================================================

`timescale 1ns/1ps

module pb_phase_check #(
  parameter int QI        = 6,
  parameter int DEFICIT_W = 11
) (
  input logic                 clk_core,
  input logic                 rst_n,
  input logic                 mode_half,
  input logic                 phase,
  input logic                 dequeue_request,
  input logic [QI-1:0]        dequeue_queue,
  input logic                 read_done,
  input logic [DEFICIT_W-1:0] read_value
);

  bit          enabled = 1'b0;
  int          seed;
  int unsigned random_state = 32'h2545_F491;
  int          errors = 0;

  initial begin
    enabled = $test$plusargs("phase_check");
    if ($value$plusargs("seed=%d", seed)) random_state ^= 32'(seed) * 32'h0100_0193;
  end

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.1f ns: phase check: %s", $realtime, message);
    if (errors >= 10) begin
      $display("BENCH FAIL: phase check: %0d errors", errors);
      $finish;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Values seen by the core side
  // ---------------------------------------------------------------------------

  logic                 garbling = 1'b0;
  logic                 garbage_request, garbage_done;
  logic [QI-1:0]        garbage_queue;
  logic [DEFICIT_W-1:0] garbage_value;

  logic                 shown_request, shown_done;
  logic [QI-1:0]        shown_queue;
  logic [DEFICIT_W-1:0] shown_value;

  assign shown_request = garbling ? garbage_request : dequeue_request;
  assign shown_queue   = garbling ? garbage_queue   : dequeue_queue;
  assign shown_done    = garbling ? garbage_done    : read_done;
  assign shown_value   = garbling ? garbage_value   : read_value;

  // The simulator (Verilator 5.046) takes the value of a force once, and
  // keeps a released input port at its forced value until its driver
  // changes. The ports are therefore forced again on every change and never
  // released. The scheduler reads its own registers and is not affected.
  always @(shown_request) if (enabled) force u_queue_manager.dequeue_request = shown_request;
  always @(shown_queue)   if (enabled) force u_queue_manager.dequeue_queue   = shown_queue;
  always @(shown_done)    if (enabled) force u_config.scheduler_read_done    = shown_done;
  always @(shown_value)   if (enabled) force u_config.scheduler_read_value   = shown_value;

  // ---------------------------------------------------------------------------
  // Core side in mid-cycle, as the next edge samples it
  // ---------------------------------------------------------------------------

  logic was_low = 1'b0, took_dequeue = 1'b0, asking_scheduler = 1'b0;

  always @(negedge clk_core) if (enabled) begin
    was_low          = rst_n && mode_half && !phase;
    took_dequeue     = u_queue_manager.take_dequeue;
    asking_scheduler = u_config.scheduler_read_request && !u_config.answered;
    if (u_queue_manager.dequeue_request !== shown_request || u_queue_manager.dequeue_queue !== shown_queue
        || u_config.scheduler_read_done !== shown_done || u_config.scheduler_read_value !== shown_value)
      fail("the core side does not see the forced scheduler outputs");
  end

  // ---------------------------------------------------------------------------
  // Garbled cycles
  // ---------------------------------------------------------------------------

  // A register launched on a scheduler edge has two clk_core periods to reach
  // the core side, so at the edge that ends a cycle with phase low it may
  // still be in flight. The request, its queue and the read answer flag are
  // random in every such cycle. read_value is random only in the cycle after
  // it changes, because the configuration registers write the held value into
  // the response FIFO at the end of the cycle after the answer, whatever the
  // phase. read_value changes only on the scheduler edge that raises
  // read_done, three clk_core periods before that write.
  logic [DEFICIT_W-1:0] last_value;

  longint low_cycles = 0, garbled_value = 0;

  always @(posedge clk_core) if (enabled) begin
    #0.001;

    // Phase-low edge takes nothing
    if (was_low && took_dequeue)
      fail("a dequeue was taken at the end of a cycle with phase low");
    if (was_low && asking_scheduler && u_config.answered)
      fail("the scheduler's read answer was taken at the end of a cycle with phase low");

    // Next cycle
    garbling = 1'b0;
    if (rst_n && mode_half && !phase) begin
      low_cycles++;
      garbage_request = next_random() % 2 == 1;
      garbage_queue   = QI'(next_random());
      garbage_done    = next_random() % 2 == 1;
      garbage_value   = read_value;
      if (read_value != last_value) begin
        garbage_value = DEFICIT_W'(next_random());
        garbled_value++;
      end
      garbling = 1'b1;
    end
    last_value = read_value;
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  final if (enabled) begin
    $display("phase check: %0d cycles with phase low forced, read_value changed in %0d of them",
             low_cycles, garbled_value);
    if (low_cycles == 0)  $display("BENCH FAIL: phase check: no cycle was forced, so nothing was checked");
    else if (errors != 0) $display("BENCH FAIL: phase check: %0d errors", errors);
  end

endmodule

bind packet_buffer pb_phase_check #(.QI(QI), .DEFICIT_W(DEFICIT_W)) u_phase_check (
  .clk_core        (clk_core),
  .rst_n           (core_rst_n),
  .mode_half       (mode_half_core),
  .phase           (phase),
  .dequeue_request (dequeue_request),
  .dequeue_queue   (dequeue_queue),
  .read_done       (scheduler_read_done),
  .read_value      (scheduler_read_value)
);
