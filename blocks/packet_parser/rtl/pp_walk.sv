// =============================================================================
// pp_walk.sv — header walk and field capture
// =============================================================================

module pp_walk #(
  parameter int MAX_EXT_HEADERS = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // Word at the head of the input buffer
  input  logic         step,
  input  logic [63:0]  data,
  input  logic [7:0]   keep,
  input  logic         sop,
  input  logic         eop,
  output logic         ready,
  output logic         pop,
  input  logic         vector_taken,
  output logic         finished,

  // Walk results, cleared where their header is not complete
  output logic [15:0]  length,
  output logic [3:0]   status,
  output logic         framing,
  output logic         ipv4,
  output logic         ipv6,
  output logic         tcp,
  output logic         udp,
  output logic [1:0]   tags,
  output logic [2:0]   extensions,
  output logic [3:0]   extension_kinds,
  output logic [7:0]   l3_offset,
  output logic [7:0]   l4_offset,
  output logic [7:0]   payload_offset,
  output logic [47:0]  destination_mac,
  output logic [47:0]  source_mac,
  output logic [15:0]  ethertype,
  output logic [15:0]  outer_tci,
  output logic [15:0]  inner_tci,
  output logic [15:0]  ip_length,
  output logic [15:0]  fragment,
  output logic [7:0]   protocol,
  output logic [7:0]   hop_limit,
  output logic [7:0]   traffic_class,
  output logic [19:0]  flow_label,
  output logic [127:0] source_address,
  output logic [127:0] destination_address,
  output logic [15:0]  source_port,
  output logic [15:0]  destination_port,
  output logic [7:0]   tcp_flags,
  output logic [20:0]  checksum_sum
);

  // ---------------------------------------------------------------------------
  // Codes
  // ---------------------------------------------------------------------------

  localparam logic [3:0] KIND_ETHERNET  = 4'd0;
  localparam logic [3:0] KIND_TAG       = 4'd1;
  localparam logic [3:0] KIND_IPV4      = 4'd2;
  localparam logic [3:0] KIND_IPV6      = 4'd3;
  localparam logic [3:0] KIND_EXTENSION = 4'd4;
  localparam logic [3:0] KIND_FRAGMENT  = 4'd5;
  localparam logic [3:0] KIND_TCP       = 4'd6;
  localparam logic [3:0] KIND_UDP       = 4'd7;
  localparam logic [3:0] KIND_DONE      = 4'd8;

  localparam logic [3:0] STATUS_COMPLETE          = 4'd0;
  localparam logic [3:0] STATUS_NO_NEXT_HEADER    = 4'd1;
  localparam logic [3:0] STATUS_LATER_FRAGMENT    = 4'd2;
  localparam logic [3:0] STATUS_UNKNOWN_ETHERTYPE = 4'd3;
  localparam logic [3:0] STATUS_UNKNOWN_NEXT      = 4'd4;
  localparam logic [3:0] STATUS_TRUNCATED         = 4'd5;
  localparam logic [3:0] STATUS_BAD_IP            = 4'd6;
  localparam logic [3:0] STATUS_BAD_TCP           = 4'd7;
  localparam logic [3:0] STATUS_TOO_MANY_TAGS     = 4'd8;
  localparam logic [3:0] STATUS_TOO_MANY_EXT      = 4'd9;
  localparam logic [3:0] STATUS_TOO_DEEP          = 4'd10;

  localparam logic [2:0] EXT_LIMIT = 3'(MAX_EXT_HEADERS);

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic         in_packet, second, busy;
  logic [5:0]   word_index;
  logic [15:0]  saved;
  // Kept binary, since one-hot recoding by synthesis only adds cells here
  (* fsm_encoding = "none" *)
  logic [3:0]   kind;
  logic [5:0]   position, last_position;
  logic [7:0]   next_header;
  logic [3:0]   extension_pending;
  logic [13:0]  fragment_pending;

  logic         ethernet_done, ipv4_done, ipv6_done, tcp_done, udp_done, fragment_done;
  logic [1:0]   tag_count;
  logic [2:0]   extension_count;
  logic [3:0]   kinds_done;
  logic [3:0]   status_reg;
  logic         framing_reg;
  logic [15:0]  length_reg;
  logic [7:0]   l3_reg, l4_reg, payload_reg;
  logic [20:0]  sum_reg;

  logic [63:0]  words [3];
  logic [63:0]  l3_chunks [5];
  logic [31:0]  ports;
  logic [7:0]   protocol_reg, tcp_flags_reg;
  logic [13:0]  fragment_header;

  // ---------------------------------------------------------------------------
  // Word decode
  // ---------------------------------------------------------------------------

  logic        first_word, first_group;
  logic [5:0]  current_word;
  logic [63:0] realigned;
  logic [31:0] group;
  logic [3:0]  bytes;
  logic        present;
  logic [7:0]  after;

  assign first_word   = !in_packet;
  assign first_group  = first_word && !second;
  assign current_word = first_word ? 6'd0 : word_index;
  assign realigned    = {saved, data[63:16]};
  assign group        = second ? realigned[31:0] : realigned[63:32];
  assign after        = {current_word[4:0], second, 2'b10};

  always_comb begin
    bytes = 4'd8;
    for (int lane = 0; lane < 8; lane++) begin
      if (!keep[7-lane] && bytes == 4'd8) bytes = 4'(lane);
    end
  end

  assign present = !eop || (second ? bytes >= 4'd6 : bytes >= 4'd2);

  // Bytes 0 to 23 of the packet, and bytes 0 to 39 of the IPv4 or IPv6 header
  logic [191:0] head_bytes;
  logic [319:0] l3_header;

  assign head_bytes = {words[0], words[1], words[2]};
  assign l3_header  = {l3_chunks[0], l3_chunks[1], l3_chunks[2], l3_chunks[3], l3_chunks[4]};

  // The IPv4 or IPv6 header starts at byte 14, 18 or 22, so its 8-byte chunks
  // are the realigned words from word 2 or 3 on. With one tag a chunk takes
  // six bytes of one word and two of the next, and each part is written with
  // its own word, because the next word may not come. Word 2 is written as if
  // one tag came, and a second tag rewrites it with word 3.
  logic       tags_none, tags_one;
  logic [2:0] upper_index, lower_index;

  assign tags_none   = tag_count == 2'd0;
  assign tags_one    = tag_count == 2'd1;
  assign upper_index = 3'(current_word - (tags_none || tags_one ? 6'd2 : 6'd3));
  assign lower_index = 3'(current_word - (tags_none ? 6'd2 : 6'd3));

  // ---------------------------------------------------------------------------
  // Walk of one group
  // ---------------------------------------------------------------------------

  logic [3:0]   kind_n;
  logic [5:0]   position_n, last_position_n;
  logic [7:0]   next_header_n;
  logic [3:0]   extension_pending_n;
  logic [13:0]  fragment_pending_n;
  logic         ethernet_done_n, ipv4_done_n, ipv6_done_n, tcp_done_n, udp_done_n, fragment_done_n;
  logic [1:0]   tag_count_n;
  logic [2:0]   extension_count_n;
  logic [3:0]   kinds_done_n;
  logic [3:0]   status_n;
  logic [7:0]   l3_n, l4_n, payload_n;
  logic         sum_group;
  logic [31:0]  ports_n;
  logic [7:0]   protocol_n, tcp_flags_n;
  logic [13:0]  fragment_header_n;
  logic         header_end, end_l2, end_l3, end_l4, word_done;

  always_comb begin
    // Start of packet
    kind_n              = first_group ? KIND_ETHERNET : kind;
    position_n          = first_group ? 6'd0 : position;
    last_position_n     = first_group ? 6'd3 : last_position;
    next_header_n       = next_header;
    extension_pending_n = extension_pending;
    fragment_pending_n  = fragment_pending;
    ethernet_done_n     = first_group ? 1'b0 : ethernet_done;
    ipv4_done_n         = first_group ? 1'b0 : ipv4_done;
    ipv6_done_n         = first_group ? 1'b0 : ipv6_done;
    tcp_done_n          = first_group ? 1'b0 : tcp_done;
    udp_done_n          = first_group ? 1'b0 : udp_done;
    fragment_done_n     = first_group ? 1'b0 : fragment_done;
    tag_count_n         = first_group ? 2'd0 : tag_count;
    extension_count_n   = first_group ? 3'd0 : extension_count;
    kinds_done_n        = first_group ? 4'd0 : kinds_done;
    status_n            = first_group ? STATUS_COMPLETE : status_reg;
    l3_n                = l3_reg;
    l4_n                = l4_reg;
    payload_n           = first_group ? 8'd0 : payload_reg;
    ports_n             = ports;
    protocol_n          = protocol_reg;
    tcp_flags_n         = tcp_flags_reg;
    fragment_header_n   = fragment_header;
    sum_group           = 1'b0;

    header_end = position_n == last_position_n;
    end_l2     = 1'b0;
    end_l3     = 1'b0;
    end_l4     = 1'b0;

    if (kind_n != KIND_DONE) begin
      if (current_word[5]) begin
        status_n = STATUS_TOO_DEEP;
        kind_n   = KIND_DONE;
      end else if (!present) begin
        status_n = STATUS_TRUNCATED;
        kind_n   = KIND_DONE;
      end else begin

        // Fields and checks
        case (kind_n)
          KIND_ETHERNET: begin
            if (header_end) begin
              ethernet_done_n = 1'b1;
              end_l2          = 1'b1;
            end
          end

          KIND_TAG: begin
            tag_count_n = tag_count_n + 2'd1;
            end_l2      = 1'b1;
          end

          KIND_IPV4: begin
            sum_group = 1'b1;
            if (position_n == 6'd0) begin
              if (group[31:28] != 4'd4 || group[27:24] < 4'd5) begin
                status_n = STATUS_BAD_IP;
                kind_n   = KIND_DONE;
              end
              last_position_n = 6'(group[27:24]) - 6'd1;
            end
            if (position_n == 6'd2) next_header_n = group[23:16];
            if (header_end) begin
              ipv4_done_n = 1'b1;
              end_l3      = 1'b1;
            end
          end

          KIND_IPV6: begin
            if (position_n == 6'd0 && group[31:28] != 4'd6) begin
              status_n = STATUS_BAD_IP;
              kind_n   = KIND_DONE;
            end
            if (position_n == 6'd1) next_header_n = group[15:8];
            if (header_end) begin
              ipv6_done_n = 1'b1;
              end_l3      = 1'b1;
            end
          end

          KIND_EXTENSION: begin
            if (position_n == 6'd0) begin
              next_header_n   = group[31:24];
              last_position_n = group[23:21] != 3'd0 ? 6'd63 : {group[20:16], 1'b1};
            end
            if (header_end) end_l3 = 1'b1;
          end

          KIND_FRAGMENT: begin
            if (position_n == 6'd0) begin
              next_header_n      = group[31:24];
              fragment_pending_n = {group[0], group[15:3]};
            end
            if (header_end) begin
              fragment_done_n   = 1'b1;
              fragment_header_n = fragment_pending_n;
              end_l3            = 1'b1;
            end
          end

          KIND_TCP: begin
            if (position_n == 6'd0) ports_n = group;
            if (position_n == 6'd3) begin
              if (group[31:28] < 4'd5) begin
                status_n = STATUS_BAD_TCP;
                kind_n   = KIND_DONE;
              end
              last_position_n = 6'(group[31:28]) - 6'd1;
              tcp_flags_n     = group[23:16];
            end
            if (header_end) begin
              tcp_done_n = 1'b1;
              end_l4     = 1'b1;
            end
          end

          KIND_UDP: begin
            if (position_n == 6'd0) ports_n = group;
            if (header_end) begin
              udp_done_n = 1'b1;
              end_l4     = 1'b1;
            end
          end

          default: ;
        endcase

        // Next header
        if (end_l2 || end_l3 || end_l4) begin
          payload_n  = after;
          position_n = 6'd0;
        end else begin
          position_n = position_n + 6'd1;
        end

        if (end_l2) begin
          if (group[15:0] == 16'h8100 || group[15:0] == 16'h88A8) begin
            if (tag_count_n == 2'd2) begin
              status_n = STATUS_TOO_MANY_TAGS;
              kind_n   = KIND_DONE;
            end else begin
              kind_n          = KIND_TAG;
              last_position_n = 6'd0;
            end
          end else if (group[15:0] == 16'h0800) begin
            kind_n          = KIND_IPV4;
            last_position_n = 6'd63;
            l3_n            = after;
          end else if (group[15:0] == 16'h86DD) begin
            kind_n          = KIND_IPV6;
            last_position_n = 6'd9;
            l3_n            = after;
          end else begin
            status_n = STATUS_UNKNOWN_ETHERTYPE;
            kind_n   = KIND_DONE;
          end
        end

        if (end_l3) begin
          protocol_n = next_header_n;
          if (kind_n == KIND_EXTENSION || kind_n == KIND_FRAGMENT) begin
            extension_count_n = extension_count_n + 3'd1;
            kinds_done_n      = kinds_done_n | extension_pending_n;
          end

          if ((kind_n == KIND_IPV4 && l3_header[268:256] != 13'd0) ||
              (kind_n == KIND_FRAGMENT && fragment_pending_n[12:0] != 13'd0)) begin
            status_n = STATUS_LATER_FRAGMENT;
            kind_n   = KIND_DONE;
          end else if (next_header_n == 8'd6) begin
            kind_n          = KIND_TCP;
            last_position_n = 6'd63;
            l4_n            = after;
          end else if (next_header_n == 8'd17) begin
            kind_n          = KIND_UDP;
            last_position_n = 6'd1;
            l4_n            = after;
          end else if (kind_n != KIND_IPV4 && (next_header_n == 8'd0 || next_header_n == 8'd43 ||
                                               next_header_n == 8'd44 || next_header_n == 8'd60)) begin
            if (extension_count_n == EXT_LIMIT) begin
              status_n = STATUS_TOO_MANY_EXT;
              kind_n   = KIND_DONE;
            end else if (next_header_n == 8'd44) begin
              kind_n              = KIND_FRAGMENT;
              last_position_n     = 6'd1;
              extension_pending_n = 4'b0010;
            end else begin
              kind_n              = KIND_EXTENSION;
              last_position_n     = 6'd63;
              extension_pending_n = next_header_n == 8'd0  ? 4'b1000 :
                                    next_header_n == 8'd43 ? 4'b0100 : 4'b0001;
            end
          end else if (kind_n != KIND_IPV4 && next_header_n == 8'd59) begin
            status_n = STATUS_NO_NEXT_HEADER;
            kind_n   = KIND_DONE;
          end else begin
            status_n = STATUS_UNKNOWN_NEXT;
            kind_n   = KIND_DONE;
          end
        end

        if (end_l4) begin
          status_n = STATUS_COMPLETE;
          kind_n   = KIND_DONE;
        end
      end
    end

    // The word leaves after its second group, or as soon as the walk is over
    word_done = second || kind_n == KIND_DONE;

    // Packet ends inside a header
    if (word_done && eop && kind_n != KIND_DONE) begin
      status_n = current_word >= 6'd31 ? STATUS_TOO_DEEP : STATUS_TRUNCATED;
      kind_n   = KIND_DONE;
    end
  end

  // ---------------------------------------------------------------------------
  // Checksum sum
  // ---------------------------------------------------------------------------

  logic [20:0] sum_n;

  assign sum_n = (first_group ? 21'd0 : sum_reg)
               + (sum_group ? 21'(group[31:16]) + 21'(group[15:0]) : 21'd0);

  // ---------------------------------------------------------------------------
  // Packet length
  // ---------------------------------------------------------------------------

  logic [16:0] length_sum;

  assign length_sum = (first_word ? 17'd0 : 17'(length_reg)) + (eop ? 17'(bytes) : 17'd8);

  // ---------------------------------------------------------------------------
  // State update
  // ---------------------------------------------------------------------------

  assign ready = in_packet || second || !busy || vector_taken;
  assign pop   = step && word_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet         <= 1'b0;
      second            <= 1'b0;
      busy              <= 1'b0;
      finished          <= 1'b0;
      word_index        <= '0;
      saved             <= '0;
      kind              <= KIND_DONE;
      position          <= '0;
      last_position     <= '0;
      next_header       <= '0;
      extension_pending <= '0;
      fragment_pending  <= '0;
      ethernet_done     <= 1'b0;
      ipv4_done         <= 1'b0;
      ipv6_done         <= 1'b0;
      tcp_done          <= 1'b0;
      udp_done          <= 1'b0;
      fragment_done     <= 1'b0;
      tag_count         <= '0;
      extension_count   <= '0;
      kinds_done        <= '0;
      status_reg        <= '0;
      framing_reg       <= 1'b0;
      length_reg        <= '0;
      l3_reg            <= '0;
      l4_reg            <= '0;
      payload_reg       <= '0;
      sum_reg           <= '0;
      ports             <= '0;
      protocol_reg      <= '0;
      tcp_flags_reg     <= '0;
      fragment_header   <= '0;
    end else begin
      finished <= pop && eop;
      if (vector_taken) busy <= 1'b0;

      if (step) begin
        second            <= !word_done;
        kind              <= kind_n;
        position          <= position_n;
        last_position     <= last_position_n;
        next_header       <= next_header_n;
        extension_pending <= extension_pending_n;
        fragment_pending  <= fragment_pending_n;
        ethernet_done     <= ethernet_done_n;
        ipv4_done         <= ipv4_done_n;
        ipv6_done         <= ipv6_done_n;
        tcp_done          <= tcp_done_n;
        udp_done          <= udp_done_n;
        fragment_done     <= fragment_done_n;
        tag_count         <= tag_count_n;
        extension_count   <= extension_count_n;
        kinds_done        <= kinds_done_n;
        status_reg        <= status_n;
        l3_reg            <= l3_n;
        l4_reg            <= l4_n;
        payload_reg       <= payload_n;
        sum_reg           <= sum_n;
        ports             <= ports_n;
        protocol_reg      <= protocol_n;
        tcp_flags_reg     <= tcp_flags_n;
        fragment_header   <= fragment_header_n;
      end

      if (pop) begin
        in_packet   <= !eop;
        if (eop) busy <= 1'b1;
        word_index  <= current_word[5] ? current_word : current_word + 6'd1;
        saved       <= data[15:0];
        framing_reg <= first_word ? !sop : framing_reg || sop;
        length_reg  <= length_sum[16] ? 16'hFFFF : length_sum[15:0];
      end
    end
  end

  // Header bytes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) words[i] <= '0;
      for (int i = 0; i < 5; i++) l3_chunks[i] <= '0;
    end else if (pop) begin
      for (int i = 0; i < 3; i++) begin
        if (current_word == 6'(i)) words[i] <= data;
      end
      for (int i = 0; i < 5; i++) begin
        if (current_word >= 6'd2 && current_word < 6'd9 && upper_index == 3'(i))
          l3_chunks[i][63:16] <= tags_one ? data[47:0] : realigned[63:16];
        if (current_word >= 6'd2 && current_word < 6'd9 && lower_index == 3'(i))
          l3_chunks[i][15:0] <= tags_one ? data[63:48] : realigned[15:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  logic l3_done, l4_done;

  assign l3_done = ipv4_done || ipv6_done;
  assign l4_done = tcp_done || udp_done;

  assign length          = length_reg;
  assign status          = status_reg;
  assign framing         = framing_reg;
  assign ipv4            = ipv4_done;
  assign ipv6            = ipv6_done;
  assign tcp             = tcp_done;
  assign udp             = udp_done;
  assign tags            = tag_count;
  assign extensions      = extension_count;
  assign extension_kinds = kinds_done;
  assign l3_offset       = l3_done ? l3_reg : 8'd0;
  assign l4_offset       = l4_done ? l4_reg : 8'd0;
  assign payload_offset  = payload_reg;
  assign checksum_sum    = sum_reg;

  // Ethernet and tags lie at fixed places in the first three words
  assign destination_mac = ethernet_done ? head_bytes[191:144] : '0;
  assign source_mac      = ethernet_done ? head_bytes[143:96] : '0;
  assign ethertype       = !ethernet_done     ? 16'd0 :
                           tag_count == 2'd0 ? head_bytes[95:80] :
                           tag_count == 2'd1 ? head_bytes[63:48] : head_bytes[31:16];
  assign outer_tci       = tag_count != 2'd0 ? head_bytes[79:64] : '0;
  assign inner_tci       = tag_count == 2'd2 ? head_bytes[47:32] : '0;

  // IPv4 and IPv6 fields, by their byte in the header
  assign ip_length     = ipv4_done ? l3_header[303:288] : ipv6_done ? l3_header[287:272] : '0;
  assign traffic_class = ipv4_done ? l3_header[311:304] : ipv6_done ? l3_header[315:308] : '0;
  assign hop_limit     = ipv4_done ? l3_header[255:248] : ipv6_done ? l3_header[263:256] : '0;
  assign flow_label    = ipv6_done ? l3_header[307:288] : '0;
  assign protocol      = l3_done ? protocol_reg : '0;
  assign fragment      = ipv4_done     ? {1'b0, l3_header[270:256]} :
                         fragment_done ? {2'b00, fragment_header}  : '0;

  assign source_address      = ipv4_done ? {96'd0, l3_header[223:192]} :
                               ipv6_done ? l3_header[255:128] : '0;
  assign destination_address = ipv4_done ? {96'd0, l3_header[191:160]} :
                               ipv6_done ? l3_header[127:0] : '0;

  assign source_port      = l4_done ? ports[31:16] : '0;
  assign destination_port = l4_done ? ports[15:0] : '0;
  assign tcp_flags        = tcp_done ? tcp_flags_reg : '0;

endmodule
