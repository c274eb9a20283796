// =============================================================================
// packet_buffer_drop.sv — packet buffer after the netlist drop, 68 queues
// =============================================================================

module packet_buffer_drop (
  input  logic        clk_port,
  // Also data into the synchronizer u_port_at_core
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_port_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        mode_half,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic        in_sop,
  input  logic        in_eop,
  input  logic [6:0]  in_queue,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_sop,
  output logic        out_eop,
  output logic [6:0]  out_queue,

  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata
);

  packet_buffer #(
    .NUM_QUEUES       (68),
    .NUM_SRAMS        (12),
    .MAX_PACKET_WORDS (256),
    .QUEUE_ID_WIDTH   (7)
  ) u_buffer (
    .clk_port   (clk_port),   .rst_port_n (rst_port_n),
    .clk_core   (clk_core),   .rst_core_n (rst_core_n),
    .mode_half  (mode_half),
    .in_valid   (in_valid),   .in_ready   (in_ready),   .in_data   (in_data),
    .in_sop     (in_sop),     .in_eop     (in_eop),     .in_queue  (in_queue),
    .out_valid  (out_valid),  .out_ready  (out_ready),  .out_data  (out_data),
    .out_sop    (out_sop),    .out_eop    (out_eop),    .out_queue (out_queue),
    .cfg_valid  (cfg_valid),  .cfg_ready  (cfg_ready),  .cfg_write (cfg_write),
    .cfg_addr   (cfg_addr),   .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid), .cfg_rdata  (cfg_rdata)
  );

endmodule
