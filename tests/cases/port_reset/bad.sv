// =============================================================================
// bad.sv — core counter fed from an asynchronously cleared flop
// =============================================================================

module port_reset_bad (
  input  logic       clk_port,
  input  logic       rst_port_n,
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       in_valid,
  output logic [3:0] count
);

  // Port side
  logic port_valid;

  always_ff @(posedge clk_port or negedge rst_port_n) begin
    if (!rst_port_n) port_valid <= 1'b0;
    else             port_valid <= in_valid;
  end

  // Port reset at the core, asserted at once
  logic [1:0] port_live;

  always_ff @(posedge clk_core or negedge rst_port_n) begin
    if (!rst_port_n) port_live <= '0;
    else             port_live <= {port_live[0], 1'b1};
  end

  // Crossing, cleared with the port
  logic valid_at_core;

  always_ff @(posedge clk_core) begin
    if (!port_live[1]) valid_at_core <= 1'b0;
    else               valid_at_core <= port_valid;
  end

  // Core
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)                       count <= '0;
    else if (valid_at_core && port_live[1]) count <= count + 1'b1;
  end

endmodule
