// =============================================================================
// pb_config.sv — configuration and status registers
// =============================================================================

module pb_config #(
  parameter int NUM_QUEUES       = 64,
  parameter int QI               = 6,
  parameter int NUM_CELLS        = 512,
  parameter int CELL_W           = 9,
  parameter int MAX_PACKET_WORDS = 256,
  parameter int QUANTUM_W        = 12,
  parameter int DEFICIT_W        = 13,
  parameter int STAT_W           = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_in_reset,

  // Request FIFO read side
  input  logic                 request_valid,
  output logic                 request_ready,
  input  logic                 request_write,
  input  logic [11:0]          request_address,
  input  logic [31:0]          request_data,

  // Response FIFO write side
  output logic                 response_valid,
  input  logic                 response_ready,
  output logic [31:0]          response_data,

  // Scheduler boundary
  input  logic                 phase,
  input  logic                 scheduler_running,
  output logic                 scheduler_enable,
  output logic                 quantum_write,
  output logic [QI-1:0]        quantum_queue,
  output logic [QUANTUM_W-1:0] quantum_value,

  // Status sources
  output logic [QI-1:0]        read_queue,
  output logic                 scheduler_read_request,
  output logic                 scheduler_read_deficit,
  input  logic                 scheduler_read_done,
  input  logic [DEFICIT_W-1:0] scheduler_read_value,
  output logic                 queue_read_request,
  output logic [2:0]           queue_read_register,
  input  logic                 queue_read_done,
  input  logic [STAT_W-1:0]    queue_read_value,
  input  logic [CELL_W:0]      free_cells,
  input  logic [STAT_W-1:0]    stray_words,
  input  logic [STAT_W-1:0]    invalid_packets,
  input  logic [STAT_W-1:0]    dropped_packets,
  input  logic [STAT_W-1:0]    discarded_packets,
  input  logic                 mode_half
);

  // ---------------------------------------------------------------------------
  // Request decode
  // ---------------------------------------------------------------------------

  logic       global_space, queue_in_range;
  logic [3:0] register;

  assign global_space   = request_address[11];
  assign register       = request_address[3:0];
  assign queue_in_range = 32'(request_address[10:4]) < NUM_QUEUES;

  // A quantum write is held until the scheduler has sampled it, and no other
  // request is taken meanwhile. No request is taken before the scheduler has
  // left its reset, which ends a few cycles after the core's.
  logic read_waiting;
  assign request_ready = scheduler_running && !quantum_write && !read_waiting;

  logic [3:0] read_register;
  logic       read_global, read_in_range;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scheduler_enable <= 1'b1;
      quantum_write    <= 1'b0;
      quantum_queue    <= '0;
      quantum_value    <= '0;
      read_waiting     <= 1'b0;
      read_queue       <= '0;
      read_register    <= '0;
      read_global      <= 1'b0;
      read_in_range    <= 1'b0;
    end else begin
      if (quantum_write && phase) quantum_write <= 1'b0;
      if (response_valid && response_ready) read_waiting <= 1'b0;

      // The reader has gone with the port reset, so its answer is dropped.
      if (port_in_reset) read_waiting <= 1'b0;

      if (request_valid && request_ready) begin
        if (request_write) begin
          if (global_space && register == 4'd0) scheduler_enable <= request_data[0];
          if (!global_space && queue_in_range && register == 4'd0) begin
            quantum_write <= 1'b1;
            quantum_queue <= QI'(request_address[10:4]);
            quantum_value <= request_data[QUANTUM_W-1:0];
          end
        end else begin
          read_waiting  <= 1'b1;
          read_queue    <= QI'(request_address[10:4]);
          read_register <= register;
          read_global   <= global_space;
          read_in_range <= queue_in_range;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  // Per-queue fields are read through the queue mux of their owner, the
  // scheduler or the queue manager, which holds the value once it answers.
  logic queue_field, scheduler_field, answered;

  assign scheduler_field        = !read_global && read_in_range && read_register <= 4'd1;
  assign queue_field            = !read_global && read_in_range && (read_register == 4'd2 || read_register == 4'd3);
  assign queue_read_request     = read_waiting && queue_field && !answered;
  assign queue_read_register    = read_register[2:0];
  assign scheduler_read_request = read_waiting && scheduler_field && !answered;
  assign scheduler_read_deficit = read_register[0];

  // The scheduler's answer counts only in a phase cycle, like every signal
  // that it drives.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                                  answered <= 1'b0;
    else if (response_valid && response_ready)   answered <= 1'b0;
    else if (port_in_reset)                      answered <= 1'b0;
    else if (queue_read_done)                    answered <= 1'b1;
    else if (scheduler_read_done && phase && scheduler_read_request) answered <= 1'b1;
  end

  always_comb begin
    response_data = '0;
    if (read_global) begin
      case (read_register)
        4'd0: response_data = {30'd0, mode_half, scheduler_enable};
        4'd1: response_data = 32'(free_cells);
        4'd2: response_data = 32'(stray_words);
        4'd3: response_data = 32'(invalid_packets);
        4'd4: response_data = 32'(dropped_packets);
        4'd5: response_data = 32'(discarded_packets);
        4'd6: response_data = {12'(MAX_PACKET_WORDS), 12'(NUM_CELLS), 8'(NUM_QUEUES)};
        default: ;
      endcase
    end else if (read_in_range) begin
      case (read_register)
        4'd0, 4'd1: response_data = 32'(scheduler_read_value);
        4'd2, 4'd3: response_data = 32'(queue_read_value);
        default: ;
      endcase
    end
  end

  assign response_valid = read_waiting && (!(queue_field || scheduler_field) || answered);

endmodule
