// =============================================================================
// pp_reset_sync.sv — asynchronous assert, synchronous release
// =============================================================================

module pp_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) stages <= '0;
    else              stages <= {stages[0], 1'b1};
  end

  assign sync_rst_n = stages[1];

endmodule
