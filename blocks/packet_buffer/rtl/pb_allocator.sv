// =============================================================================
// pb_allocator.sv — free cell list in the link table
// =============================================================================

module pb_allocator #(
  parameter int NUM_CELLS = 512,
  parameter int CELL_W    = 9
) (
  input  logic              clk,
  input  logic              rst_n,

  // Spare cell for the ingress engine
  output logic              spare_valid,
  output logic [CELL_W-1:0] spare_cell,
  input  logic              spare_take,
  output logic              out_of_cells,
  output logic [CELL_W:0]   free_cells,

  // Chains returned by the ingress (0) and egress (1) engines
  input  logic [1:0]        release_valid,
  output logic [1:0]        release_ready,
  input  logic [CELL_W-1:0] release_first [2],
  input  logic [CELL_W-1:0] release_last  [2],
  input  logic [CELL_W:0]   release_count [2],

  // Link table
  output logic              link_request,
  output logic              link_write,
  output logic [CELL_W-1:0] link_address,
  output logic [CELL_W-1:0] link_write_data,
  input  logic              link_grant,
  input  logic              link_read_valid,
  input  logic [CELL_W-1:0] link_read_data
);

  // Cells at and above the watermark have never been used, so the list needs
  // no initialization pass after reset.
  logic [CELL_W:0]   watermark;
  logic [CELL_W-1:0] list_head;
  logic [CELL_W:0]   list_count;

  typedef enum logic [1:0] {IDLE, POP_REQUEST, POP_WAIT, PUSH_REQUEST} state_t;
  state_t state;

  logic          push_source;
  logic          refill_from_list, refill_from_watermark;
  logic          start_push;

  // A chain offered or being pushed refills the list, so the ingress engine
  // waits for it rather than dropping.
  assign out_of_cells = !spare_valid && list_count == '0 && watermark == (CELL_W+1)'(NUM_CELLS)
                        && release_valid == 2'b00 && state != PUSH_REQUEST;
  assign free_cells   = list_count + ((CELL_W+1)'(NUM_CELLS) - watermark) + (CELL_W+1)'(spare_valid);

  assign refill_from_list      = state == IDLE && !spare_valid && list_count != '0;
  assign refill_from_watermark = state == IDLE && !spare_valid && list_count == '0
                                 && watermark != (CELL_W+1)'(NUM_CELLS);
  assign start_push            = state == IDLE && !refill_from_list && !refill_from_watermark
                                 && release_valid != 2'b00;

  always_comb begin
    release_ready = 2'b00;
    if (state == PUSH_REQUEST && link_grant) release_ready[push_source] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      watermark       <= '0;
      list_head       <= '0;
      list_count      <= '0;
      spare_valid     <= 1'b0;
      spare_cell      <= '0;
      push_source     <= 1'b0;
      link_request    <= 1'b0;
      link_write      <= 1'b0;
      link_address    <= '0;
      link_write_data <= '0;
    end else begin
      if (spare_take) spare_valid <= 1'b0;

      case (state)
        IDLE:
          if (refill_from_list) begin
            link_request <= 1'b1;
            link_write   <= 1'b0;
            link_address <= list_head;
            state        <= POP_REQUEST;
          end else if (refill_from_watermark) begin
            spare_cell  <= watermark[CELL_W-1:0];
            spare_valid <= 1'b1;
            watermark   <= watermark + 1'b1;
          end else if (start_push) begin
            push_source     <= release_valid[1];
            link_request    <= 1'b1;
            link_write      <= 1'b1;
            link_address    <= release_last[release_valid[1]];
            link_write_data <= list_head;
            state           <= PUSH_REQUEST;
          end
        POP_REQUEST:
          if (link_grant) begin
            link_request <= 1'b0;
            state        <= POP_WAIT;
          end
        POP_WAIT:
          if (link_read_valid) begin
            spare_cell  <= list_head;
            spare_valid <= 1'b1;
            list_head   <= link_read_data;
            list_count  <= list_count - 1'b1;
            state       <= IDLE;
          end
        PUSH_REQUEST:
          if (link_grant) begin
            link_request <= 1'b0;
            list_head    <= release_first[push_source];
            list_count   <= list_count + release_count[push_source];
            state        <= IDLE;
          end
        default:
          state <= IDLE;
      endcase
    end
  end

endmodule
