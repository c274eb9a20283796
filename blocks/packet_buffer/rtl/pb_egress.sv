// =============================================================================
// pb_egress.sv — reads dequeued packets out of the cell buffer
// =============================================================================

module pb_egress #(
  parameter int QI          = 6,
  parameter int CELL_W      = 9,
  parameter int LEN_W       = 9,
  parameter int FIFO_DEPTH  = 8,
  parameter int FIFO_USED_W = 4,
  parameter int STAT_W      = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_in_reset,

  // Packets from the queue manager
  input  logic                   command_valid,
  input  logic [QI-1:0]          command_queue,
  input  logic [CELL_W-1:0]      command_first,
  input  logic [LEN_W-1:0]       command_length,
  output logic                   room,

  // Data memory read port
  output logic                   data_request,
  output logic [CELL_W+1:0]      data_address,
  input  logic                   data_grant,
  input  logic                   data_read_valid,
  input  logic [31:0]            data_read,

  // Link table
  output logic                   link_request,
  output logic [CELL_W-1:0]      link_address,
  input  logic                   link_grant,
  input  logic                   link_read_valid,
  input  logic [CELL_W-1:0]      link_read_data,

  // Chain release
  output logic                   release_valid,
  input  logic                   release_ready,
  output logic [CELL_W-1:0]      release_first,
  output logic [CELL_W-1:0]      release_last,
  output logic [CELL_W:0]        release_count,

  // Egress FIFO write side
  output logic                   fifo_valid,
  input  logic                   fifo_ready,
  input  logic [FIFO_USED_W-1:0] fifo_used,
  output logic [31:0]            fifo_data,
  output logic                   fifo_sop,
  output logic                   fifo_eop,
  output logic [QI-1:0]          fifo_queue,

  output logic [STAT_W-1:0]      discarded_packets
);

  // ---------------------------------------------------------------------------
  // Command buffer
  // ---------------------------------------------------------------------------

  logic [QI+CELL_W+LEN_W-1:0] command_slot [2];
  logic [1:0]                 command_count;
  logic                       command_pop;
  logic [QI-1:0]              next_queue;
  logic [CELL_W-1:0]          next_first;
  logic [LEN_W-1:0]           next_length;

  assign room = command_count != 2'd2;
  assign {next_queue, next_first, next_length} = command_slot[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_count   <= '0;
      command_slot[0] <= '0;
      command_slot[1] <= '0;
    end else begin
      if (command_pop) begin
        command_slot[0] <= command_slot[1];
        if (command_valid) begin
          if (command_count == 2'd2) command_slot[1] <= {command_queue, command_first, command_length};
          else                       command_slot[0] <= {command_queue, command_first, command_length};
        end
        command_count <= command_count - 1'b1 + 2'(command_valid);
      end else if (command_valid) begin
        command_slot[command_count[0]] <= {command_queue, command_first, command_length};
        command_count <= command_count + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Packet walk
  // ---------------------------------------------------------------------------

  logic              active, discard, finishing;
  logic [QI-1:0]     queue;
  logic [CELL_W-1:0] first_cell, current_cell, next_cell;
  logic [CELL_W:0]   cells;
  logic [LEN_W-1:0]  words_left;
  logic [1:0]        offset;
  logic              cell_ready, next_ready, link_issued, sop_pending;
  logic [1:0]        in_flight;
  logic              space;
  logic              issue;

  // Commands wait while the port is in reset, so the packets stay queued.
  assign command_pop = !active && command_count != '0 && !port_in_reset;

  // Reads are issued only while the FIFO can take every word in flight.
  assign space = discard || (fifo_ready && (32'(fifo_used) + 32'(in_flight) < FIFO_DEPTH));
  assign data_request = active && !finishing && cell_ready && words_left != '0 && space;
  assign data_address = {current_cell, offset};
  assign issue        = data_request && data_grant;

  assign link_request = active && cell_ready && !link_issued && !next_ready
                        && 32'(words_left) > 32'(4 - offset);
  assign link_address = current_cell;

  assign release_valid = active && finishing;
  assign release_first = first_cell;
  assign release_last  = current_cell;
  assign release_count = cells;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active      <= 1'b0;
      discard     <= 1'b0;
      finishing   <= 1'b0;
      discarded_packets <= '0;
      queue       <= '0;
      first_cell  <= '0;
      current_cell        <= '0;
      next_cell   <= '0;
      cells       <= '0;
      words_left  <= '0;
      offset      <= '0;
      cell_ready  <= 1'b0;
      next_ready  <= 1'b0;
      link_issued <= 1'b0;
      sop_pending <= 1'b0;
    end else begin
      if (command_pop) begin
        active      <= 1'b1;
        discard     <= 1'b0;
        finishing   <= 1'b0;
        queue       <= next_queue;
        first_cell  <= next_first;
        current_cell        <= next_first;
        cells       <= (CELL_W+1)'(1);
        words_left  <= next_length;
        offset      <= '0;
        cell_ready  <= 1'b1;
        next_ready  <= 1'b0;
        link_issued <= 1'b0;
        sop_pending <= 1'b1;
      end

      // A packet is cut short only while a read of it is still to be issued.
      if (active && port_in_reset) discard <= 1'b1;
      if (active && !finishing && port_in_reset && !discard) discarded_packets <= discarded_packets + 1'b1;

      if (link_request && link_grant) link_issued <= 1'b1;
      if (link_read_valid) begin
        next_cell  <= link_read_data;
        next_ready <= 1'b1;
      end

      if (issue) begin
        words_left  <= words_left - 1'b1;
        offset      <= offset + 1'b1;
        sop_pending <= 1'b0;
        if (words_left == LEN_W'(1)) finishing <= 1'b1;
        else if (offset == 2'd3)     cell_ready <= 1'b0;
      end

      if (active && !cell_ready && next_ready) begin
        current_cell        <= next_cell;
        cells       <= cells + 1'b1;
        cell_ready  <= 1'b1;
        next_ready  <= 1'b0;
        link_issued <= 1'b0;
      end

      if (release_valid && release_ready) begin
        active    <= 1'b0;
        finishing <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read return
  // ---------------------------------------------------------------------------

  // Tags follow each read through the two-cycle memory latency.
  logic [QI+2:0] tag [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag[0]    <= '0;
      tag[1]    <= '0;
      in_flight <= '0;
    end else begin
      tag[0]    <= {queue, sop_pending, words_left == LEN_W'(1), discard || port_in_reset};
      tag[1]    <= tag[0];
      in_flight <= in_flight + 2'(issue) - 2'(data_read_valid);
    end
  end

  assign {fifo_queue, fifo_sop, fifo_eop} = tag[1][QI+2:1];
  assign fifo_valid = data_read_valid && !tag[1][0];
  assign fifo_data  = data_read;

endmodule
