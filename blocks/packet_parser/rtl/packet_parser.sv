// =============================================================================
// packet_parser.sv — header parser with classification table
// =============================================================================

module packet_parser #(
  parameter int          NUM_ENTRIES     = 4,
  parameter int          HASH_WIDTH      = 32,
  parameter logic [31:0] HASH_POLYNOMIAL = 32'h04C11DB7,
  parameter int          MAX_EXT_HEADERS = 4,
  parameter int          VECTOR_BUFFER   = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  // Input stream
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic [7:0]  in_keep,
  input  logic        in_sop,
  input  logic        in_eop,

  // Output stream
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic [7:0]  out_keep,
  output logic        out_sop,
  output logic        out_eop,

  // Header vector
  output logic        vector_valid,
  input  logic        vector_ready,
  output logic [63:0] vector_data,
  output logic        vector_last,

  // Configuration
  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata
);

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  logic reset_n;

  pp_reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (reset_n)
  );

  // ---------------------------------------------------------------------------
  // Word buffers
  // ---------------------------------------------------------------------------

  logic        input_room, head_valid, output_room, write_pending, step, pop, walk_ready;
  logic [73:0] head;

  assign in_ready = reset_n && input_room && !write_pending;
  assign step     = head_valid && output_room && walk_ready;

  pp_skid #(.WIDTH(74)) u_input_buffer (
    .clk       (clk),
    .rst_n     (reset_n),
    .push      (in_valid && in_ready),
    .push_data ({in_data, in_keep, in_sop, in_eop}),
    .room      (input_room),
    .pop       (pop),
    .valid     (head_valid),
    .data      (head)
  );

  pp_skid #(.WIDTH(74)) u_output_buffer (
    .clk       (clk),
    .rst_n     (reset_n),
    .push      (pop),
    .push_data (head),
    .room      (output_room),
    .pop       (out_valid && out_ready),
    .valid     (out_valid),
    .data      ({out_data, out_keep, out_sop, out_eop})
  );

  // ---------------------------------------------------------------------------
  // Header walk
  // ---------------------------------------------------------------------------

  logic         finished, vector_taken;
  logic [15:0]  length;
  logic [3:0]   status;
  logic         framing, ipv4, ipv6, tcp, udp;
  logic [1:0]   tags;
  logic [2:0]   extensions;
  logic [3:0]   extension_kinds;
  logic [7:0]   l3_offset, l4_offset, payload_offset;
  logic [47:0]  destination_mac, source_mac;
  logic [15:0]  ethertype, outer_tci, inner_tci, ip_length, fragment;
  logic [7:0]   protocol, hop_limit, traffic_class, tcp_flags;
  logic [19:0]  flow_label;
  logic [127:0] source_address, destination_address;
  logic [15:0]  source_port, destination_port;
  logic [20:0]  checksum_sum;

  pp_walk #(.MAX_EXT_HEADERS(MAX_EXT_HEADERS)) u_walk (
    .clk                 (clk),
    .rst_n               (reset_n),
    .step                (step),
    .data                (head[73:10]),
    .keep                (head[9:2]),
    .sop                 (head[1]),
    .eop                 (head[0]),
    .ready               (walk_ready),
    .pop                 (pop),
    .vector_taken        (vector_taken),
    .finished            (finished),
    .length              (length),
    .status              (status),
    .framing             (framing),
    .ipv4                (ipv4),
    .ipv6                (ipv6),
    .tcp                 (tcp),
    .udp                 (udp),
    .tags                (tags),
    .extensions          (extensions),
    .extension_kinds     (extension_kinds),
    .l3_offset           (l3_offset),
    .l4_offset           (l4_offset),
    .payload_offset      (payload_offset),
    .destination_mac     (destination_mac),
    .source_mac          (source_mac),
    .ethertype           (ethertype),
    .outer_tci           (outer_tci),
    .inner_tci           (inner_tci),
    .ip_length           (ip_length),
    .fragment            (fragment),
    .protocol            (protocol),
    .hop_limit           (hop_limit),
    .traffic_class       (traffic_class),
    .flow_label          (flow_label),
    .source_address      (source_address),
    .destination_address (destination_address),
    .source_port         (source_port),
    .destination_port    (destination_port),
    .tcp_flags           (tcp_flags),
    .checksum_sum        (checksum_sum)
  );

  // ---------------------------------------------------------------------------
  // Classification
  // ---------------------------------------------------------------------------

  logic                   commit, staging_valid, class_hit;
  logic                   checksum_good, checksum_bad, checksum_failed;
  logic [4:0]             commit_entry, class_entry;
  logic [127:0]           staging_value, staging_mask;
  logic [15:0]            staging_result, default_result, class_result;
  logic [NUM_ENTRIES-1:0] entry_valid;
  logic [HASH_WIDTH-1:0]  flow_hash;

  pp_classify #(
    .NUM_ENTRIES     (NUM_ENTRIES),
    .HASH_WIDTH      (HASH_WIDTH),
    .HASH_POLYNOMIAL (HASH_POLYNOMIAL)
  ) u_classify (
    .clk                 (clk),
    .rst_n               (reset_n),
    .finished            (finished),
    .ipv4                (ipv4),
    .ipv6                (ipv6),
    .status              (status),
    .fragmented          (fragment[13] || fragment[12:0] != 13'd0),
    .vlan_id             (outer_tci[11:0]),
    .protocol            (protocol),
    .tcp_flags           (tcp_flags),
    .source_address      (source_address),
    .destination_address (destination_address),
    .source_port         (source_port),
    .destination_port    (destination_port),
    .checksum_sum        (checksum_sum),
    .commit              (commit),
    .commit_entry        (commit_entry),
    .staging_value       (staging_value),
    .staging_mask        (staging_mask),
    .staging_result      (staging_result),
    .staging_valid       (staging_valid),
    .default_result      (default_result),
    .entry_valid         (entry_valid),
    .class_hit           (class_hit),
    .class_entry         (class_entry),
    .class_result        (class_result),
    .flow_hash           (flow_hash),
    .checksum_good       (checksum_good),
    .checksum_bad        (checksum_bad),
    .checksum_failed     (checksum_failed)
  );

  // ---------------------------------------------------------------------------
  // Header vector
  // ---------------------------------------------------------------------------

  pp_vector #(
    .VECTOR_BUFFER (VECTOR_BUFFER),
    .HASH_WIDTH    (HASH_WIDTH)
  ) u_vector (
    .clk                 (clk),
    .rst_n               (reset_n),
    .finished            (finished),
    .length              (length),
    .status              (status),
    .framing             (framing),
    .checksum_good       (checksum_good),
    .checksum_bad        (checksum_bad),
    .ipv4                (ipv4),
    .ipv6                (ipv6),
    .tcp                 (tcp),
    .udp                 (udp),
    .tags                (tags),
    .extensions          (extensions),
    .extension_kinds     (extension_kinds),
    .l3_offset           (l3_offset),
    .l4_offset           (l4_offset),
    .payload_offset      (payload_offset),
    .flow_hash           (flow_hash),
    .class_hit           (class_hit),
    .class_entry         (class_entry),
    .class_result        (class_result),
    .tcp_flags           (tcp_flags),
    .destination_mac     (destination_mac),
    .source_mac          (source_mac),
    .ethertype           (ethertype),
    .outer_tci           (outer_tci),
    .inner_tci           (inner_tci),
    .ip_length           (ip_length),
    .fragment            (fragment),
    .protocol            (protocol),
    .hop_limit           (hop_limit),
    .source_port         (source_port),
    .destination_port    (destination_port),
    .traffic_class       (traffic_class),
    .flow_label          (flow_label),
    .source_address      (source_address),
    .destination_address (destination_address),
    .vector_taken        (vector_taken),
    .vector_valid        (vector_valid),
    .vector_ready        (vector_ready),
    .vector_data         (vector_data),
    .vector_last         (vector_last)
  );

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  pp_config #(
    .NUM_ENTRIES     (NUM_ENTRIES),
    .HASH_WIDTH      (HASH_WIDTH),
    .MAX_EXT_HEADERS (MAX_EXT_HEADERS),
    .VECTOR_BUFFER   (VECTOR_BUFFER)
  ) u_config (
    .clk             (clk),
    .rst_n           (reset_n),
    .cfg_valid       (cfg_valid),
    .cfg_ready       (cfg_ready),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .input_empty     (!head_valid),
    .write_pending   (write_pending),
    .commit          (commit),
    .commit_entry    (commit_entry),
    .staging_value   (staging_value),
    .staging_mask    (staging_mask),
    .staging_result  (staging_result),
    .staging_valid   (staging_valid),
    .default_result  (default_result),
    .entry_valid     (entry_valid),
    .finished        (finished),
    .walk_error      (status >= 4'd3),
    .checksum_failed (checksum_failed)
  );

endmodule
