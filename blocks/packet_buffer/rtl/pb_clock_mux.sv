// =============================================================================
// pb_clock_mux.sv — glitch-free select of full or half clock
// =============================================================================

module pb_clock_mux (
  input  logic clk_full,
  input  logic clk_half,
  input  logic rst_n,
  input  logic select_half,
  output logic clk_out,
  output logic half_request,
  output logic half_enable
);

  logic full_request, full_enable;
  logic full_gated, half_gated;

  // Full side
  always_ff @(posedge clk_full or negedge rst_n) begin
    if (!rst_n) full_request <= 1'b0;
    else        full_request <= !select_half && !half_enable;
  end

  always_ff @(negedge clk_full or negedge rst_n) begin
    if (!rst_n) full_enable <= 1'b0;
    else        full_enable <= full_request;
  end

  // Half side
  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) half_request <= 1'b0;
    else        half_request <= select_half && !full_enable;
  end

  always_ff @(negedge clk_half or negedge rst_n) begin
    if (!rst_n) half_enable <= 1'b0;
    else        half_enable <= half_request;
  end

  // Gates are kit cells so that synthesis keeps them and the constraints can
  // name the output pin of u_clock_or.
  sg13g2_and2_1 u_full_gate (.A(clk_full), .B(full_enable), .X(full_gated));
  sg13g2_and2_1 u_half_gate (.A(clk_half), .B(half_enable), .X(half_gated));
  sg13g2_or2_1  u_clock_or  (.A(full_gated), .B(half_gated), .X(clk_out));

endmodule
