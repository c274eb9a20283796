// =============================================================================
// pp_classify.sv — key, flow hash and classification table
// =============================================================================

module pp_classify #(
  parameter int          NUM_ENTRIES     = 4,
  parameter int          HASH_WIDTH      = 32,
  parameter logic [31:0] HASH_POLYNOMIAL = 32'h04C11DB7
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Walk results
  input  logic                   finished,
  input  logic                   ipv4,
  input  logic                   ipv6,
  input  logic [3:0]             status,
  input  logic                   fragmented,
  input  logic [11:0]            vlan_id,
  input  logic [7:0]             protocol,
  input  logic [7:0]             tcp_flags,
  input  logic [127:0]           source_address,
  input  logic [127:0]           destination_address,
  input  logic [15:0]            source_port,
  input  logic [15:0]            destination_port,
  input  logic [20:0]            checksum_sum,

  // Table writes
  input  logic                   commit,
  input  logic [4:0]             commit_entry,
  input  logic [127:0]           staging_value,
  input  logic [127:0]           staging_mask,
  input  logic [15:0]            staging_result,
  input  logic                   staging_valid,
  input  logic [15:0]            default_result,
  output logic [NUM_ENTRIES-1:0] entry_valid,

  // Results of the last packet
  output logic                   class_hit,
  output logic [4:0]             class_entry,
  output logic [15:0]            class_result,
  output logic [HASH_WIDTH-1:0]  flow_hash,
  output logic                   checksum_good,
  output logic                   checksum_bad,
  output logic                   checksum_failed
);

  // ---------------------------------------------------------------------------
  // Key
  // ---------------------------------------------------------------------------

  logic [31:0]  source_fold, destination_fold;
  logic [127:0] key;

  assign source_fold      = source_address[127:96] ^ source_address[95:64]
                          ^ source_address[63:32]  ^ source_address[31:0];
  assign destination_fold = destination_address[127:96] ^ destination_address[95:64]
                          ^ destination_address[63:32]  ^ destination_address[31:0];

  assign key = {ipv4, ipv6, status >= 4'd3, fragmented, vlan_id, protocol, tcp_flags,
                source_fold, destination_fold, source_port, destination_port};

  // ---------------------------------------------------------------------------
  // Flow hash
  // ---------------------------------------------------------------------------

  // The CRC is linear, so each hash bit is the parity of a fixed set of
  // message bits. The sets are found at elaboration and each bit is built as
  // a balanced XOR tree, because the bit-serial form maps to a chain about
  // 50 gates deep.
  localparam int MESSAGE_BITS = 104;

  function automatic logic [HASH_WIDTH*MESSAGE_BITS-1:0] hash_rows();
    logic [HASH_WIDTH*MESSAGE_BITS-1:0] rows;
    logic [HASH_WIDTH-1:0]              value;
    logic                               feedback;
    rows = '0;
    for (int position = 0; position < MESSAGE_BITS; position++) begin
      value = '0;
      for (int i = MESSAGE_BITS - 1; i >= 0; i--) begin
        feedback = (i == position) ^ value[HASH_WIDTH-1];
        value    = {value[HASH_WIDTH-2:0], 1'b0};
        if (feedback) value = value ^ HASH_POLYNOMIAL[HASH_WIDTH-1:0];
      end
      for (int b = 0; b < HASH_WIDTH; b++) rows[b*MESSAGE_BITS + position] = value[b];
    end
    return rows;
  endfunction

  localparam logic [HASH_WIDTH*MESSAGE_BITS-1:0] HASH_ROWS = hash_rows();

  logic [MESSAGE_BITS-1:0] message;
  logic [HASH_WIDTH-1:0]   hash_n;

  assign message = {key[95:64], key[63:32], key[111:104], key[31:0]};

  always_comb begin
    for (int b = 0; b < HASH_WIDTH; b++) hash_n[b] = ^(message & HASH_ROWS[b*MESSAGE_BITS +: MESSAGE_BITS]);
  end

  // ---------------------------------------------------------------------------
  // IPv4 checksum
  // ---------------------------------------------------------------------------

  // The sum is folded once only. At most 30 words make it, so a fold that
  // still carries ends below 0x20 and can never reach 0xFFFF.
  logic [16:0] folded;
  logic        good_n;

  assign folded = 17'(checksum_sum[15:0]) + 17'(checksum_sum[20:16]);
  assign good_n = folded == 17'h0FFFF;

  assign checksum_failed = finished && ipv4 && !good_n;

  // ---------------------------------------------------------------------------
  // Table
  // ---------------------------------------------------------------------------

  // An entry is kept as the two key values that each bit accepts, so the
  // compare is one mux a bit.
  logic [127:0]     accept_one  [NUM_ENTRIES];
  logic [127:0]     accept_zero [NUM_ENTRIES];
  logic [15:0]      results     [NUM_ENTRIES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < NUM_ENTRIES; i++) begin
        accept_one[i]  <= '0;
        accept_zero[i] <= '0;
        results[i]     <= '0;
      end
      entry_valid <= '0;
    end else if (commit) begin
      for (int i = 0; i < NUM_ENTRIES; i++) begin
        if (32'(commit_entry) == i) begin
          accept_one[i]  <= ~staging_mask | staging_value;
          accept_zero[i] <= ~staging_mask | ~staging_value;
          results[i]     <= staging_result;
          entry_valid[i] <= staging_valid;
        end
      end
    end
  end

  // Compare
  logic [NUM_ENTRIES-1:0] match;

  always_comb begin
    for (int i = 0; i < NUM_ENTRIES; i++) begin
      match[i] = entry_valid[i] && &((key & accept_one[i]) | (~key & accept_zero[i]));
    end
  end

  // Lowest match
  logic        hit_n;
  logic [4:0]  entry_n;
  logic [15:0] result_n;

  always_comb begin
    hit_n    = 1'b0;
    entry_n  = '0;
    result_n = default_result;
    for (int i = NUM_ENTRIES - 1; i >= 0; i--) begin
      if (match[i]) begin
        hit_n    = 1'b1;
        entry_n  = 5'(i);
        result_n = results[i];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Result registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      class_hit     <= 1'b0;
      class_entry   <= '0;
      class_result  <= '0;
      flow_hash     <= '0;
      checksum_good <= 1'b0;
      checksum_bad  <= 1'b0;
    end else if (finished) begin
      class_hit     <= hit_n;
      class_entry   <= entry_n;
      class_result  <= result_n;
      flow_hash     <= hash_n;
      checksum_good <= ipv4 && good_n;
      checksum_bad  <= ipv4 && !good_n;
    end
  end

endmodule
