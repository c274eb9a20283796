// =============================================================================
// pp_config.sv — configuration registers and table staging
// =============================================================================

module pp_config #(
  parameter int NUM_ENTRIES     = 4,
  parameter int HASH_WIDTH      = 32,
  parameter int MAX_EXT_HEADERS = 4,
  parameter int VECTOR_BUFFER   = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Configuration port
  input  logic                   cfg_valid,
  output logic                   cfg_ready,
  input  logic                   cfg_write,
  input  logic [11:0]            cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic                   cfg_rvalid,
  output logic [31:0]            cfg_rdata,

  // Write timing
  input  logic                   input_empty,
  output logic                   write_pending,

  // Table
  output logic                   commit,
  output logic [4:0]             commit_entry,
  output logic [127:0]           staging_value,
  output logic [127:0]           staging_mask,
  output logic [15:0]            staging_result,
  output logic                   staging_valid,
  output logic [15:0]            default_result,
  input  logic [NUM_ENTRIES-1:0] entry_valid,

  // Counter events
  input  logic                   finished,
  input  logic                   walk_error,
  input  logic                   checksum_failed
);

  // ---------------------------------------------------------------------------
  // Request
  // ---------------------------------------------------------------------------

  logic        accepted, apply;
  logic [11:0] pending_address;
  logic [31:0] pending_data;

  assign cfg_ready = rst_n && !write_pending && !cfg_rvalid;
  assign accepted  = cfg_valid && cfg_ready;

  // A write waits until every word accepted before it has left the input
  // buffer, so that it falls between the same two packets at the ports and
  // inside.
  assign apply        = write_pending && input_empty;
  assign commit       = apply && pending_address == 12'h011;
  assign commit_entry = pending_data[4:0];

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic [15:0] packets, walk_errors, checksum_errors;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending   <= 1'b0;
      pending_address <= '0;
      pending_data    <= '0;
      default_result  <= '0;
      staging_value   <= '0;
      staging_mask    <= '0;
      staging_result  <= '0;
      staging_valid   <= 1'b0;
    end else begin
      if (accepted && cfg_write) begin
        write_pending   <= 1'b1;
        pending_address <= cfg_addr;
        pending_data    <= cfg_wdata;
      end

      if (apply) begin
        write_pending <= 1'b0;
        case (pending_address)
          12'h000: default_result        <= pending_data[15:0];
          12'h008: staging_value[127:96] <= pending_data;
          12'h009: staging_value[95:64]  <= pending_data;
          12'h00A: staging_value[63:32]  <= pending_data;
          12'h00B: staging_value[31:0]   <= pending_data;
          12'h00C: staging_mask[127:96]  <= pending_data;
          12'h00D: staging_mask[95:64]   <= pending_data;
          12'h00E: staging_mask[63:32]   <= pending_data;
          12'h00F: staging_mask[31:0]    <= pending_data;
          12'h010: begin
            staging_result <= pending_data[15:0];
            staging_valid  <= pending_data[16];
          end
          default: ;
        endcase
      end
    end
  end

  // Counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packets         <= '0;
      walk_errors     <= '0;
      checksum_errors <= '0;
    end else begin
      if (finished)               packets         <= packets + 16'd1;
      if (finished && walk_error) walk_errors     <= walk_errors + 16'd1;
      if (checksum_failed)        checksum_errors <= checksum_errors + 16'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    case (cfg_addr)
      12'h000: read_value = 32'(default_result);
      12'h001: read_value = 32'(entry_valid);
      12'h002: read_value = 32'(packets);
      12'h003: read_value = 32'(walk_errors);
      12'h004: read_value = 32'(checksum_errors);
      12'h005: read_value = {8'd0, 4'(VECTOR_BUFFER + 1), 4'(MAX_EXT_HEADERS),
                             8'(HASH_WIDTH), 8'(NUM_ENTRIES)};
      12'h008: read_value = staging_value[127:96];
      12'h009: read_value = staging_value[95:64];
      12'h00A: read_value = staging_value[63:32];
      12'h00B: read_value = staging_value[31:0];
      12'h00C: read_value = staging_mask[127:96];
      12'h00D: read_value = staging_mask[95:64];
      12'h00E: read_value = staging_mask[63:32];
      12'h00F: read_value = staging_mask[31:0];
      12'h010: read_value = {15'd0, staging_valid, staging_result};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata  <= '0;
    end else begin
      cfg_rvalid <= accepted && !cfg_write;
      if (accepted && !cfg_write) cfg_rdata <= read_value;
    end
  end

endmodule
