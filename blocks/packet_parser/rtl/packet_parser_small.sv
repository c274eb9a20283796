// =============================================================================
// packet_parser_small.sv — reduced packet parser, 2 entries and CRC-16
// =============================================================================

module packet_parser_small (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic [7:0]  in_keep,
  input  logic        in_sop,
  input  logic        in_eop,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic [7:0]  out_keep,
  output logic        out_sop,
  output logic        out_eop,

  output logic        vector_valid,
  input  logic        vector_ready,
  output logic [63:0] vector_data,
  output logic        vector_last,

  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata
);

  packet_parser #(
    .NUM_ENTRIES     (2),
    .HASH_WIDTH      (16),
    .HASH_POLYNOMIAL (32'h00001021),
    .MAX_EXT_HEADERS (2),
    .VECTOR_BUFFER   (0)
  ) u_parser (
    .clk          (clk),          .rst_n        (rst_n),
    .in_valid     (in_valid),     .in_ready     (in_ready),     .in_data   (in_data),
    .in_keep      (in_keep),      .in_sop       (in_sop),       .in_eop    (in_eop),
    .out_valid    (out_valid),    .out_ready    (out_ready),    .out_data  (out_data),
    .out_keep     (out_keep),     .out_sop      (out_sop),      .out_eop   (out_eop),
    .vector_valid (vector_valid), .vector_ready (vector_ready),
    .vector_data  (vector_data),  .vector_last  (vector_last),
    .cfg_valid    (cfg_valid),    .cfg_ready    (cfg_ready),    .cfg_write (cfg_write),
    .cfg_addr     (cfg_addr),     .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid),   .cfg_rdata    (cfg_rdata)
  );

endmodule
