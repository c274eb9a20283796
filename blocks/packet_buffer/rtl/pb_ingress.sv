// =============================================================================
// pb_ingress.sv — writes received packets into linked cells
// =============================================================================

module pb_ingress #(
  parameter int NUM_QUEUES       = 64,
  parameter int QW               = 7,
  parameter int QI               = 6,
  parameter int CELL_W           = 9,
  parameter int LEN_W            = 9,
  parameter int MAX_PACKET_WORDS = 256,
  parameter int STAT_W           = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_in_reset,

  // Ingress FIFO read side
  input  logic              fifo_valid,
  output logic              fifo_ready,
  input  logic [31:0]       fifo_data,
  input  logic              fifo_sop,
  input  logic              fifo_eop,
  input  logic [QW-1:0]     fifo_queue,

  // Free cells
  input  logic              spare_valid,
  input  logic [CELL_W-1:0] spare_cell,
  output logic              spare_take,
  input  logic              out_of_cells,

  // Data memory write port
  output logic              data_request,
  output logic [CELL_W+1:0] data_address,
  output logic [31:0]       data_write,
  input  logic              data_grant,

  // Link table
  output logic              link_request,
  output logic [CELL_W-1:0] link_address,
  output logic [CELL_W-1:0] link_write_data,
  input  logic              link_grant,

  // Chain release of a dropped packet
  output logic              release_valid,
  input  logic              release_ready,
  output logic [CELL_W-1:0] release_first,
  output logic [CELL_W-1:0] release_last,
  output logic [CELL_W:0]   release_count,

  // Commit to the queue manager
  output logic              commit_valid,
  input  logic              commit_ready,
  output logic [QI-1:0]     commit_queue,
  output logic [CELL_W-1:0] commit_first,
  output logic [LEN_W-1:0]  commit_length,

  // Global counters
  output logic [STAT_W-1:0] stray_words,
  output logic [STAT_W-1:0] invalid_packets,
  output logic [STAT_W-1:0] dropped_packets
);

  // ---------------------------------------------------------------------------
  // Packet state
  // ---------------------------------------------------------------------------

  logic              in_packet, dropping;
  logic [QI-1:0]     queue;
  logic [CELL_W-1:0] first_cell, current_cell;
  logic [CELL_W:0]   cells;
  logic [LEN_W-1:0]  length;
  logic              commit_pending, release_pending;

  // Writes must reach the memories before the packet is committed or its
  // cells are released, or a reused cell could be overwritten late.
  assign commit_valid  = commit_pending && !data_request && !link_request;
  assign release_valid = release_pending && !data_request && !link_request;

  logic idle;
  assign idle = (!data_request || data_grant) && (!link_request || link_grant)
                && (!commit_pending || commit_ready) && (!release_pending || release_ready);

  // A port reset can be shorter than a wait for a grant, so it is kept until
  // the engine is idle and has dropped the packet in progress.
  logic reset_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) reset_pending <= 1'b0;
    else        reset_pending <= (reset_pending || port_in_reset) && !idle;
  end

  // ---------------------------------------------------------------------------
  // Word decisions
  // ---------------------------------------------------------------------------

  logic new_cell_needed, word_start, word_append, word_stray, word_invalid;
  logic start_drop, abort_packet, take_word;
  logic queue_valid;

  assign queue_valid     = 32'(fifo_queue) < NUM_QUEUES;
  assign new_cell_needed = !in_packet || length[1:0] == 2'b00;

  always_comb begin
    word_start     = 1'b0;
    word_append    = 1'b0;
    word_stray     = 1'b0;
    word_invalid   = 1'b0;
    start_drop     = 1'b0;
    abort_packet   = 1'b0;
    take_word      = 1'b0;

    if (port_in_reset || reset_pending) begin
      abort_packet = in_packet;
    end else if (fifo_valid) begin
      if (in_packet && fifo_sop) begin
        // The word is taken again next cycle as the start of a new packet.
        abort_packet = 1'b1;
      end else if (!in_packet && !fifo_sop) begin
        take_word  = 1'b1;
        word_stray = !dropping;
      end else if (!in_packet && !queue_valid) begin
        take_word    = 1'b1;
        word_invalid = 1'b1;
      end else if (in_packet && 32'(length) == MAX_PACKET_WORDS) begin
        take_word    = 1'b1;
        abort_packet = 1'b1;
      end else if (new_cell_needed && !spare_valid) begin
        // Without a spare cell the word waits, unless no cell is free at all.
        take_word    = out_of_cells;
        abort_packet = out_of_cells && in_packet;
        start_drop   = out_of_cells && !in_packet;
      end else begin
        take_word   = 1'b1;
        word_start  = !in_packet;
        word_append = in_packet;
      end
    end
  end

  assign fifo_ready = idle && take_word;
  assign spare_take = idle && (word_start || (word_append && new_cell_needed));

  // ---------------------------------------------------------------------------
  // State update
  // ---------------------------------------------------------------------------

  logic [LEN_W-1:0] length_next;
  assign length_next = word_start ? LEN_W'(1) : length + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet       <= 1'b0;
      dropping        <= 1'b0;
      queue           <= '0;
      first_cell      <= '0;
      current_cell            <= '0;
      cells           <= '0;
      length          <= '0;
      data_request    <= 1'b0;
      data_address    <= '0;
      data_write      <= '0;
      link_request    <= 1'b0;
      link_address    <= '0;
      link_write_data <= '0;
      commit_pending  <= 1'b0;
      commit_queue    <= '0;
      commit_first    <= '0;
      commit_length   <= '0;
      release_pending <= 1'b0;
      release_first   <= '0;
      release_last    <= '0;
      release_count   <= '0;
      stray_words     <= '0;
      dropped_packets <= '0;
      invalid_packets <= '0;
    end else begin
      if (data_grant)    data_request    <= 1'b0;
      if (link_grant)    link_request    <= 1'b0;
      if (commit_ready)  commit_pending  <= 1'b0;
      if (release_ready) release_pending <= 1'b0;

      if (idle) begin
        if (abort_packet) begin
          in_packet       <= 1'b0;
          dropping        <= take_word && !fifo_eop;
          release_pending <= 1'b1;
          release_first   <= first_cell;
          release_last    <= current_cell;
          release_count   <= cells;
        end

        if (abort_packet || start_drop) dropped_packets <= dropped_packets + 1'b1;
        if (start_drop) dropping <= !fifo_eop;

        if (word_stray) stray_words <= stray_words + 1'b1;
        if (take_word && !in_packet && !fifo_sop && fifo_eop) dropping <= 1'b0;
        if (port_in_reset || reset_pending) dropping <= 1'b0;

        if (word_invalid) begin
          invalid_packets <= invalid_packets + 1'b1;
          dropping        <= !fifo_eop;
        end

        if (word_start || word_append) begin
          data_request <= 1'b1;
          data_write   <= fifo_data;
          length       <= length_next;
          in_packet    <= !fifo_eop;
          dropping     <= 1'b0;

          if (new_cell_needed) begin
            data_address <= {spare_cell, 2'b00};
            current_cell         <= spare_cell;
          end else begin
            data_address <= {current_cell, length[1:0]};
          end

          if (word_start) begin
            queue      <= QI'(fifo_queue);
            first_cell <= spare_cell;
            cells      <= (CELL_W+1)'(1);
          end else if (new_cell_needed) begin
            cells           <= cells + 1'b1;
            link_request    <= 1'b1;
            link_address    <= current_cell;
            link_write_data <= spare_cell;
          end

          if (fifo_eop) begin
            commit_pending <= 1'b1;
            commit_queue   <= word_start ? QI'(fifo_queue) : queue;
            commit_first   <= word_start ? spare_cell : first_cell;
            commit_length  <= length_next;
          end
        end
      end
    end
  end

endmodule
