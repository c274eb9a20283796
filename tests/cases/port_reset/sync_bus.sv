// =============================================================================
// sync_bus.sv — two reset bits synchronized bit by bit
// =============================================================================

module port_reset_sync_bus (
  input  logic       clk_port,
  input  logic       rst_port_n,
  input  logic       rst_core_n,
  input  logic       in_valid,
  output logic       in_ready,
  output logic [3:0] count
);

  // Pins' reset, asserted at once
  logic [1:0] pins_live;

  always_ff @(posedge clk_port or negedge rst_port_n) begin
    if (!rst_port_n) pins_live <= '0;
    else             pins_live <= {pins_live[0], 1'b1};
  end

  // Port logic reset, taken as data
  logic [1:0] port_meta, port_live;

  always_ff @(posedge clk_port or negedge rst_core_n) begin
    if (!rst_core_n) begin
      port_meta <= '0;
      port_live <= '0;
    end else begin
      port_meta <= pins_live;
      port_live <= port_meta;
    end
  end

  // Port logic
  assign in_ready = pins_live[1] && port_live[1];

  always_ff @(posedge clk_port or negedge rst_core_n) begin
    if (!rst_core_n)             count <= '0;
    else if (port_live != 2'b11) count <= '0;
    else if (in_valid)           count <= count + 1'b1;
  end

endmodule
