// =============================================================================
// pb_scheduler.sv — deficit round-robin over the queues
// =============================================================================

module pb_scheduler #(
  parameter int NUM_QUEUES = 64,
  parameter int QI         = 6,
  parameter int LEN_W      = 9,
  parameter int QUANTUM_W  = 12,
  parameter int DEFICIT_W  = 13,
  parameter int QUANTUM_RESET = 256
) (
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  mode_half,

  // Boundary with the queue side, all on clk_core
  output logic                  phase,
  output logic                  running,
  input  logic [NUM_QUEUES-1:0] queue_nonempty,
  input  logic [LEN_W-1:0]      head_length [NUM_QUEUES],
  input  logic                  egress_room,
  input  logic                  enable,
  output logic                  dequeue_request,
  output logic [QI-1:0]         dequeue_queue,
  input  logic                  dequeue_done,
  input  logic                  quantum_write,
  input  logic [QI-1:0]         quantum_queue,
  input  logic [QUANTUM_W-1:0]  quantum_value,

  // Configuration read, held until read_done
  input  logic                  read_request,
  input  logic [QI-1:0]         read_queue,
  input  logic                  read_deficit,
  output logic                  read_done,
  output logic [DEFICIT_W-1:0]  read_value
);

  // ---------------------------------------------------------------------------
  // Scheduler clock
  // ---------------------------------------------------------------------------

  logic clk_half, divided_level, clk_sched, rst_sched_n;
  logic half_request, half_enable;

  pb_clock_divider u_clock_divider (
    .clk_in(clk_core), .rst_n(rst_core_n), .clk_out(clk_half), .divided_level(divided_level)
  );

  pb_clock_mux u_clock_mux (
    .clk_full(clk_core), .clk_half(clk_half), .rst_n(rst_core_n),
    .select_half(mode_half), .clk_out(clk_sched),
    .half_request(half_request), .half_enable(half_enable)
  );

  pb_reset_sync u_reset_sync (.clk(clk_sched), .async_rst_n(rst_core_n), .sync_rst_n(rst_sched_n));

  // Marks the clk_core cycle that ends on a rising edge of clk_sched. A mux
  // side's request reaches its enable on the falling edge inside the cycle,
  // so the full side passes the edge that ends a cycle with its request high,
  // and the half side one that ends a cycle with its request and
  // divided_level high, also while the mux changes sides after a core reset.
  // Phase is the clk_core register that holds this for the cycle after each
  // edge: the full request's next value is the one its own register takes
  // from half_enable, and the half request keeps its value at an edge that
  // begins a cycle with divided_level high, since the divided clock does not
  // rise there. Its fan-out into the queue side is thus timed from clk_core
  // rather than from the divided clock's tree.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) phase <= 1'b0;
    else             phase <= (!mode_half && !half_enable) || (half_request && !divided_level);
  end

  // The core side holds its requests back until the scheduler has left its
  // own reset, two scheduler edges after the core.
  assign running = rst_sched_n;

  // ---------------------------------------------------------------------------
  // Per-queue state
  // ---------------------------------------------------------------------------

  logic [QUANTUM_W-1:0] quantum [NUM_QUEUES];
  logic [DEFICIT_W-1:0] deficit [NUM_QUEUES];

  typedef enum logic [1:0] {SEARCH, VISIT, SERVE, WAIT} state_t;
  state_t state;

  logic [QI-1:0] current, selected;
  logic          read_turn;

  // A pending read takes the queue mux for one scheduler cycle, in which a
  // visit in progress waits. SEARCH and WAIT do not use the mux and go on, so
  // that a done pulse, seen on one edge only, is never missed.
  logic stalled;

  assign read_turn = read_request && !read_done;
  assign selected  = read_turn ? read_queue : current;
  assign stalled   = read_turn && (state == VISIT || state == SERVE);

  logic [DEFICIT_W-1:0] current_deficit, deficit_next;
  logic [QUANTUM_W-1:0] current_quantum;
  logic [LEN_W-1:0]     current_length;
  logic                 current_nonempty;
  logic                 deficit_write;

  assign current_deficit  = deficit[selected];
  assign current_quantum  = quantum[selected];
  assign current_length   = head_length[current];
  assign current_nonempty = queue_nonempty[current];

  // ---------------------------------------------------------------------------
  // Next non-empty queue after the current one
  // ---------------------------------------------------------------------------

  logic [NUM_QUEUES-1:0] above_current;
  logic                  found_above, found_any;
  logic [QI-1:0]         index_above, index_any, next_queue;

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) above_current[q] = queue_nonempty[q] && (QI'(q) > current);
  end

  pb_first_set #(.WIDTH(NUM_QUEUES), .IW(QI)) u_first_above (
    .bits(above_current), .found(found_above), .index(index_above)
  );

  pb_first_set #(.WIDTH(NUM_QUEUES), .IW(QI)) u_first_any (
    .bits(queue_nonempty), .found(found_any), .index(index_any)
  );

  assign next_queue = found_above ? index_above : index_any;

  // ---------------------------------------------------------------------------
  // Service
  // ---------------------------------------------------------------------------

  always_comb begin
    deficit_write = 1'b0;
    deficit_next  = current_deficit;
    if (!stalled) case (state)
      VISIT: begin
        deficit_write = 1'b1;
        deficit_next  = current_deficit + DEFICIT_W'(current_quantum);
      end
      SERVE: begin
        if (!current_nonempty) begin
          deficit_write = 1'b1;
          deficit_next  = '0;
        end else if (enable && egress_room && DEFICIT_W'(current_length) <= current_deficit) begin
          deficit_write = 1'b1;
          deficit_next  = current_deficit - DEFICIT_W'(current_length);
        end
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk_sched or negedge rst_sched_n) begin
    if (!rst_sched_n) begin
      state           <= SEARCH;
      current         <= QI'(NUM_QUEUES - 1);
      dequeue_request <= 1'b0;
      dequeue_queue   <= '0;
      read_done       <= 1'b0;
      read_value      <= '0;
    end else begin
      read_done <= read_turn;
      if (read_turn) read_value <= read_deficit ? current_deficit : DEFICIT_W'(current_quantum);

      if (!stalled) case (state)
        SEARCH:
          if (enable && found_any) begin
            current <= next_queue;
            state   <= VISIT;
          end
        VISIT:
          state <= SERVE;
        SERVE:
          if (!current_nonempty) begin
            state <= SEARCH;
          end else if (DEFICIT_W'(current_length) > current_deficit) begin
            state <= SEARCH;
          end else if (enable && egress_room) begin
            dequeue_request <= 1'b1;
            dequeue_queue   <= current;
            state           <= WAIT;
          end
        WAIT:
          if (dequeue_done) begin
            dequeue_request <= 1'b0;
            state           <= SERVE;
          end
        default:
          state <= SEARCH;
      endcase
    end
  end

  always_ff @(posedge clk_sched or negedge rst_sched_n) begin
    if (!rst_sched_n) begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        quantum[q] <= QUANTUM_W'(QUANTUM_RESET);
        deficit[q] <= '0;
      end
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (deficit_write && current == QI'(q)) deficit[q] <= deficit_next;
        if (quantum_write && quantum_queue == QI'(q)) quantum[q] <= quantum_value;
      end
    end
  end

endmodule
