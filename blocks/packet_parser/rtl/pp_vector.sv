// =============================================================================
// pp_vector.sv — vector assembly and beat output
// =============================================================================

module pp_vector #(
  parameter int VECTOR_BUFFER = 1,
  parameter int HASH_WIDTH    = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Walk and class results
  input  logic                  finished,
  input  logic [15:0]           length,
  input  logic [3:0]            status,
  input  logic                  framing,
  input  logic                  checksum_good,
  input  logic                  checksum_bad,
  input  logic                  ipv4,
  input  logic                  ipv6,
  input  logic                  tcp,
  input  logic                  udp,
  input  logic [1:0]            tags,
  input  logic [2:0]            extensions,
  input  logic [3:0]            extension_kinds,
  input  logic [7:0]            l3_offset,
  input  logic [7:0]            l4_offset,
  input  logic [7:0]            payload_offset,
  input  logic [HASH_WIDTH-1:0] flow_hash,
  input  logic                  class_hit,
  input  logic [4:0]            class_entry,
  input  logic [15:0]           class_result,
  input  logic [7:0]            tcp_flags,
  input  logic [47:0]           destination_mac,
  input  logic [47:0]           source_mac,
  input  logic [15:0]           ethertype,
  input  logic [15:0]           outer_tci,
  input  logic [15:0]           inner_tci,
  input  logic [15:0]           ip_length,
  input  logic [15:0]           fragment,
  input  logic [7:0]            protocol,
  input  logic [7:0]            hop_limit,
  input  logic [15:0]           source_port,
  input  logic [15:0]           destination_port,
  input  logic [7:0]            traffic_class,
  input  logic [19:0]           flow_label,
  input  logic [127:0]          source_address,
  input  logic [127:0]          destination_address,

  // Walk registers free again
  output logic                  vector_taken,

  // Vector port
  output logic                  vector_valid,
  input  logic                  vector_ready,
  output logic [63:0]           vector_data,
  output logic                  vector_last
);

  // ---------------------------------------------------------------------------
  // Beats
  // ---------------------------------------------------------------------------

  logic [63:0] beats [10];

  assign beats[0] = {length, status, framing, checksum_good, checksum_bad,
                     ipv4, ipv6, tcp, udp, tags, extensions, extension_kinds, 4'd0,
                     l3_offset, l4_offset, payload_offset};
  assign beats[1] = {32'(flow_hash), class_hit, 2'd0, class_entry, tcp_flags, class_result};
  assign beats[2] = {destination_mac, ethertype};
  assign beats[3] = {source_mac, outer_tci};
  assign beats[4] = {inner_tci, ip_length, fragment, protocol, hop_limit};
  assign beats[5] = {source_port, destination_port, traffic_class, 4'd0, flow_label};
  assign beats[6] = source_address[127:64];
  assign beats[7] = source_address[63:0];
  assign beats[8] = destination_address[127:64];
  assign beats[9] = destination_address[63:0];

  // ---------------------------------------------------------------------------
  // Output
  // ---------------------------------------------------------------------------

  logic       waiting, sent;
  logic [3:0] beat;

  assign vector_last = beat == 4'd9;
  assign sent        = vector_valid && vector_ready;

  if (VECTOR_BUFFER != 0) begin : g_buffer

    // Second vector held while the walk registers take the next packet
    logic [63:0] held [10];
    logic        full, load;

    assign load         = waiting && !full;
    assign vector_taken = load;
    assign vector_valid = full;
    assign vector_data  = held[beat];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < 10; i++) held[i] <= '0;
        full    <= 1'b0;
        waiting <= 1'b0;
        beat    <= '0;
      end else begin
        if (finished) waiting <= 1'b1;
        else if (load) waiting <= 1'b0;

        if (load) begin
          for (int i = 0; i < 10; i++) held[i] <= beats[i];
          full <= 1'b1;
        end else if (sent && vector_last) begin
          full <= 1'b0;
        end

        if (sent) beat <= vector_last ? 4'd0 : beat + 4'd1;
      end
    end

  end else begin : g_direct

    // Beats come straight from the walk registers, which stay frozen until
    // the last beat has gone.
    logic taken;

    assign vector_taken = taken;
    assign vector_valid = waiting;
    assign vector_data  = beats[beat];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        waiting <= 1'b0;
        taken   <= 1'b0;
        beat    <= '0;
      end else begin
        taken <= sent && vector_last;
        if (finished) waiting <= 1'b1;
        else if (sent && vector_last) waiting <= 1'b0;

        if (sent) beat <= vector_last ? 4'd0 : beat + 4'd1;
      end
    end

  end

endmodule
