// =============================================================================
// sync_fanout.sv — first synchronizer stage also feeding logic
// =============================================================================

module port_reset_sync_fanout (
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
  logic port_meta, port_live;

  always_ff @(posedge clk_port or negedge rst_core_n) begin
    if (!rst_core_n) begin
      port_meta <= 1'b0;
      port_live <= 1'b0;
    end else begin
      port_meta <= pins_live[1];
      port_live <= port_meta;
    end
  end

  // Port logic
  assign in_ready = pins_live[1] && port_live;

  always_ff @(posedge clk_port or negedge rst_core_n) begin
    if (!rst_core_n)     count <= '0;
    else if (!port_live) count <= '0;
    else if (in_valid)   count <= count + port_meta;
  end

endmodule
