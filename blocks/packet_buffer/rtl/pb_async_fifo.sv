// =============================================================================
// pb_async_fifo.sv — Gray-pointer FIFO between two clocks
// =============================================================================

module pb_async_fifo #(
  parameter int WIDTH            = 32,
  parameter int DEPTH_LOG2       = 3,
  parameter int READ_SYNC_STAGES = 2
) (
  input  logic                wr_clk,
  input  logic                wr_rst_n,
  input  logic                wr_valid,
  output logic                wr_ready,
  input  logic [WIDTH-1:0]    wr_data,
  output logic [DEPTH_LOG2:0] wr_used,

  input  logic                rd_clk,
  input  logic                rd_rst_n,
  output logic                rd_valid,
  input  logic                rd_ready,
  output logic [WIDTH-1:0]    rd_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PW    = DEPTH_LOG2 + 1;

  if (READ_SYNC_STAGES < 2 || READ_SYNC_STAGES > 4) begin : g_bad_stages
    $error("READ_SYNC_STAGES must lie between 2 and 4");
  end

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [PW-1:0] from_gray(input logic [PW-1:0] g);
    logic [PW-1:0] b;
    b[PW-1] = g[PW-1];
    for (int i = PW - 2; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];
  logic [PW-1:0]    wr_bin, wr_gray, rd_gray_at_wr;
  logic [PW-1:0]    rd_bin, rd_gray, wr_gray_at_rd;
  logic             full;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  pb_sync #(.WIDTH(PW)) u_rd_gray_sync (
    .clk(wr_clk), .rst_n(wr_rst_n), .d(rd_gray), .q(rd_gray_at_wr)
  );

  // Full when the Gray pointers differ in exactly their two top bits.
  assign full     = wr_gray == (rd_gray_at_wr ^ (PW'(2'b11) << (PW - 2)));
  assign wr_ready = wr_rst_n && !full;
  assign wr_used  = wr_bin - from_gray(rd_gray_at_wr);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_valid && wr_ready) begin
      wr_bin  <= wr_bin + 1'b1;
      wr_gray <= to_gray(wr_bin + 1'b1);
    end
  end

  // Storage has no reset, since the pointers qualify every entry.
  always_ff @(posedge wr_clk) begin
    if (wr_valid && wr_ready) storage[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
  end

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  logic [PW-1:0] wr_gray_synced;

  pb_sync #(.WIDTH(PW)) u_wr_gray_sync (
    .clk(rd_clk), .rst_n(rd_rst_n), .d(wr_gray), .q(wr_gray_synced)
  );

  // Extra stages for a port reset, which both sides take through two-flop
  // synchronizers. With three stages an entry written once the reset input
  // has fallen reaches the compare no earlier than the read side's reset,
  // and each further stage widens the window in which an entry written just
  // before the reset is lost with it.
  logic [PW-1:0] wr_gray_stages [READ_SYNC_STAGES-1];

  assign wr_gray_stages[0] = wr_gray_synced;

  for (genvar i = 1; i < READ_SYNC_STAGES - 1; i++) begin : g_extra_stage
    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
      if (!rd_rst_n) wr_gray_stages[i] <= '0;
      else           wr_gray_stages[i] <= wr_gray_stages[i-1];
    end
  end

  assign wr_gray_at_rd = wr_gray_stages[READ_SYNC_STAGES-2];

  assign rd_valid = rd_rst_n && (rd_gray != wr_gray_at_rd);
  assign rd_data  = storage[rd_bin[DEPTH_LOG2-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_valid && rd_ready) begin
      rd_bin  <= rd_bin + 1'b1;
      rd_gray <= to_gray(rd_bin + 1'b1);
    end
  end

endmodule
