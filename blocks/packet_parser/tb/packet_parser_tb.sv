// =============================================================================
// packet_parser_tb.sv — self-checking testbench of the packet parser
// =============================================================================

`timescale 1ns/1ps

// Every delay in the bench is a fraction of +period_ns, which is never zero
// verilator lint_off ZERODLY

module packet_parser_tb;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

`ifdef SMALL
  localparam int          NUM_ENTRIES     = 2;
  localparam int          HASH_WIDTH      = 16;
  localparam logic [31:0] HASH_POLYNOMIAL = 32'h0000_1021;
  localparam int          MAX_EXT_HEADERS = 2;
  localparam int          VECTORS         = 1;
`else
  localparam int          NUM_ENTRIES     = 4;
  localparam int          HASH_WIDTH      = 32;
  localparam logic [31:0] HASH_POLYNOMIAL = 32'h04C1_1DB7;
  localparam int          MAX_EXT_HEADERS = 4;
  localparam int          VECTORS         = 2;
`endif

  localparam int BEATS      = 10;
  localparam int WALK_LIMIT = 254;

  // rst_n is released inside the block at the second edge after it rises,
  // so the first transfer moves at the third.
  localparam int RESET_EDGES = 2;

  // A write holds the input for at most this many cycles when the words
  // already taken can leave at once, two words of two cycles each and one
  // to take effect.
  localparam longint WRITE_HOLD = 5;

  localparam longint WATCHDOG_CYCLES = 400_000;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;

  logic        in_valid = 1'b0, in_sop = 1'b0, in_eop = 1'b0;
  logic [63:0] in_data = '0;
  logic [7:0]  in_keep = '0;
  logic        in_ready;

  logic        out_valid, out_sop, out_eop;
  logic [63:0] out_data;
  logic [7:0]  out_keep;
  logic        out_ready = 1'b0;

  logic        vector_valid, vector_last;
  logic [63:0] vector_data;
  logic        vector_ready = 1'b0;

  logic        cfg_valid = 1'b0, cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ready, cfg_rvalid;
  logic [31:0] cfg_rdata;

`ifdef SMALL
  packet_parser_small dut (.*);
`else
  packet_parser dut (.*);
`endif

  // ---------------------------------------------------------------------------
  // Run options
  // ---------------------------------------------------------------------------

  string  test = "smoke";
  real    period = 10.0;
  int     seed = 1;
  int     errors = 0;
  longint cycle = 0;

  // One xorshift stream for the whole bench, so that a run repeats exactly
  // whatever the simulator's own seed.
  logic [31:0] random_state = 32'h2545_F491;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("seed=%d", seed));
    random_state ^= 32'(seed) * 32'h0100_0193;
  end

  // ---------------------------------------------------------------------------
  // Clock and reset
  // ---------------------------------------------------------------------------

  // rst_n falls after time 0, so that its edge clears every register whatever
  // its starting value.
  initial begin
    #0.5;
    rst_n = 1'b0;
  end

  initial begin
    #0.1;
    forever #(period / 2.0) clk = ~clk;
  end

  // ---------------------------------------------------------------------------
  // Checks and random numbers
  // ---------------------------------------------------------------------------

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    if (errors >= 10) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    int unsigned span = high - low + 1;
    return low + int'(random32() % span);
  endfunction

  function automatic bit chance(int percent);
    return pick(1, 100) <= percent;
  endfunction

  // Tallies of the cases that a run reached, by name
  int tally [string];

  function automatic void note(string what);
    tally[what] = tally.exists(what) ? tally[what] + 1 : 1;
  endfunction

  function automatic void require(string what);
    if (!tally.exists(what)) fail($sformatf("case not reached: %s", what));
  endfunction

  // ===========================================================================
  // Reference model
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Header vector
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [15:0]  length;
    logic [3:0]   status;
    logic         framing;
    logic         checksum_good;
    logic         checksum_bad;
    logic         ipv4;
    logic         ipv6;
    logic         tcp;
    logic         udp;
    logic [1:0]   tags;
    logic [2:0]   extensions;
    logic [3:0]   extension_kinds;
    logic [7:0]   l3_offset;
    logic [7:0]   l4_offset;
    logic [7:0]   payload_offset;
    logic [31:0]  flow_hash;
    logic         class_hit;
    logic [4:0]   class_entry;
    logic [7:0]   tcp_flags;
    logic [15:0]  class_result;
    logic [47:0]  destination_mac;
    logic [15:0]  ethertype;
    logic [47:0]  source_mac;
    logic [15:0]  outer_tci;
    logic [15:0]  inner_tci;
    logic [15:0]  ip_length;
    logic [15:0]  fragment;
    logic [7:0]   protocol;
    logic [7:0]   hop_limit;
    logic [15:0]  source_port;
    logic [15:0]  destination_port;
    logic [7:0]   traffic_class;
    logic [19:0]  flow_label;
    logic [127:0] source_address;
    logic [127:0] destination_address;
  } fields_t;

  function automatic logic [BEATS*64-1:0] beats_of(fields_t f);
    return {f.length, f.status, f.framing, f.checksum_good, f.checksum_bad, f.ipv4, f.ipv6, f.tcp, f.udp,
              f.tags, f.extensions, f.extension_kinds, 4'd0, f.l3_offset, f.l4_offset, f.payload_offset,
            f.flow_hash, f.class_hit, 2'd0, f.class_entry, f.tcp_flags, f.class_result,
            f.destination_mac, f.ethertype,
            f.source_mac, f.outer_tci,
            f.inner_tci, f.ip_length, f.fragment, f.protocol, f.hop_limit,
            f.source_port, f.destination_port, f.traffic_class, 4'd0, f.flow_label,
            f.source_address,
            f.destination_address};
  endfunction

  // ---------------------------------------------------------------------------
  // Header walk
  // ---------------------------------------------------------------------------

  localparam int ETHERTYPE_IPV4 = 'h0800, ETHERTYPE_IPV6 = 'h86DD;

  localparam int ETHERNET = 0, VLAN = 1, IPV4 = 2, IPV6 = 3, EXTENSION = 4, TCP = 5, UDP = 6;

  // First bytes of the packet being received; the walk reads no further
  logic [7:0] head [256];
  int         walk_end = -1;

  function automatic logic [15:0] head16(int offset);
    return {head[offset], head[offset + 1]};
  endfunction

  function automatic logic [31:0] head32(int offset);
    return {head[offset], head[offset + 1], head[offset + 2], head[offset + 3]};
  endfunction

  function automatic logic [127:0] head128(int offset);
    return {head32(offset), head32(offset + 4), head32(offset + 8), head32(offset + 12)};
  endfunction

  function automatic bit is_tpid(logic [15:0] ethertype);
    return ethertype == 16'h8100 || ethertype == 16'h88A8;
  endfunction

  function automatic bit is_extension(logic [7:0] next_header);
    return next_header == 0 || next_header == 43 || next_header == 44 || next_header == 60;
  endfunction

  function automatic int after_ethertype(logic [15:0] ethertype, int tags, inout int status);
    if (is_tpid(ethertype)) begin
      if (tags == 2) status = 8;
      return VLAN;
    end
    if (ethertype == 16'h0800) return IPV4;
    if (ethertype == 16'h86DD) return IPV6;
    note($sformatf("unknown ethertype after %0d tags", tags));
    status = 3;
    return ETHERNET;
  endfunction

  function automatic int after_next_header(logic [7:0] next_header, int extensions, inout int status);
    string place = "ipv6";
    if (extensions != 0) place = "extension";
    if (next_header == 59) begin
      note({"59 after ", place});
      status = 1;
    end else if (next_header == 6) begin
      note({"tcp after ", place});
      return TCP;
    end else if (next_header == 17) begin
      note({"udp after ", place});
      return UDP;
    end else if (is_extension(next_header)) begin
      if (extensions == MAX_EXT_HEADERS) status = 9;
      return EXTENSION;
    end else begin
      note({"unknown after ", place});
      status = 4;
    end
    return ETHERNET;
  endfunction

  function automatic fields_t walk(int length, bit framing);
    fields_t     f;
    int          limit = length < WALK_LIMIT ? length : WALK_LIMIT;
    int          cut = length >= WALK_LIMIT ? 10 : 5;
    int          status = -1;
    int          header = ETHERNET;
    int          p = 0;
    int          size = 0;
    int          sum = 0;
    logic [7:0]  kind;
    logic [15:0] offset_word;

    f = '0;
    f.length  = length > 65535 ? 16'hFFFF : 16'(length);
    f.framing = framing;
    if (length > 65535) note("length over 65535");
    if (length < 14) note("shorter than 14");
    if (framing) note("framing");

    while (status < 0) begin
      case (header)

        ETHERNET: begin
          if (14 > limit) status = cut;
          else begin
            f.destination_mac = {head32(0), head16(4)};
            f.source_mac      = {head32(6), head16(10)};
            f.ethertype       = head16(12);
            p = 14;
            f.payload_offset = 8'(p);
            header = after_ethertype(f.ethertype, 0, status);
          end
        end

        VLAN: begin
          if (p + 4 > limit) status = cut;
          else begin
            note($sformatf("%0s %04h", f.tags == 0 ? "outer" : "inner", f.ethertype));
            if (f.tags == 0) f.outer_tci = head16(p);
            else             f.inner_tci = head16(p);
            f.ethertype = head16(p + 2);
            f.tags = f.tags + 2'd1;
            p += 4;
            f.payload_offset = 8'(p);
            header = after_ethertype(f.ethertype, int'(f.tags), status);
          end
        end

        IPV4: begin
          if (p + 4 > limit) status = cut;
          else if (head[p][7:4] != 4'd4) begin
            note("bad ipv4 version");
            status = 6;
          end else if (head[p][3:0] < 4'd5) begin
            note("bad ihl");
            status = 6;
          end else if (p + 4 * int'(head[p][3:0]) > limit) status = cut;
          else begin
            size = 4 * int'(head[p][3:0]);
            sum = 0;
            for (int i = 0; i < size; i += 2) sum += int'(head16(p + i));
            while (sum > 'hFFFF) sum = (sum & 'hFFFF) + (sum >> 16);
            f.ipv4                = 1'b1;
            f.checksum_good       = sum == 'hFFFF;
            f.checksum_bad        = sum != 'hFFFF;
            f.l3_offset           = 8'(p);
            f.traffic_class       = head[p + 1];
            f.ip_length           = head16(p + 2);
            f.fragment            = head16(p + 6) & 16'h7FFF;
            f.hop_limit           = head[p + 8];
            f.protocol            = head[p + 9];
            f.source_address      = {96'd0, head32(p + 12)};
            f.destination_address = {96'd0, head32(p + 16)};
            if (size > 20)       note("ipv4 options");
            else                 note("ipv4 plain");
            if (f.checksum_good) note("checksum good");
            else                 note("checksum bad");
            p += size;
            f.payload_offset = 8'(p);
            if (f.fragment[12:0] != 0) begin
              note("ipv4 later fragment");
              status = 2;
            end else begin
              if (f.fragment[13]) note("ipv4 first fragment");
              if (f.protocol == 6) begin
                note("tcp after ipv4");
                header = TCP;
              end else if (f.protocol == 17) begin
                note("udp after ipv4");
                header = UDP;
              end else begin
                note("unknown after ipv4");
                status = 4;
              end
            end
          end
        end

        IPV6: begin
          if (p + 4 > limit) status = cut;
          else if (head[p][7:4] != 4'd6) begin
            note("bad ipv6 version");
            status = 6;
          end else if (p + 40 > limit) status = cut;
          else begin
            f.ipv6                = 1'b1;
            f.l3_offset           = 8'(p);
            f.traffic_class       = {head[p][3:0], head[p + 1][7:4]};
            f.flow_label          = {head[p + 1][3:0], head[p + 2], head[p + 3]};
            f.ip_length           = head16(p + 4);
            f.protocol            = head[p + 6];
            f.hop_limit           = head[p + 7];
            f.source_address      = head128(p + 8);
            f.destination_address = head128(p + 24);
            p += 40;
            f.payload_offset = 8'(p);
            header = after_next_header(f.protocol, 0, status);
          end
        end

        EXTENSION: begin
          kind = f.protocol;
          if (p + 4 > limit) status = cut;
          else begin
            size = kind == 44 ? 8 : 8 * (int'(head[p + 1]) + 1);
            if (p + size > limit) status = cut;
            else begin
              case (kind)
                0:       f.extension_kinds[3] = 1'b1;
                43:      f.extension_kinds[2] = 1'b1;
                44:      f.extension_kinds[1] = 1'b1;
                default: f.extension_kinds[0] = 1'b1;
              endcase
              note($sformatf("extension %0d", kind));
              f.extensions = f.extensions + 3'd1;
              f.protocol = head[p];
              if (kind == 44) begin
                offset_word = head16(p + 2);
                f.fragment = {2'b00, offset_word[0], offset_word[15:3]};
              end
              p += size;
              f.payload_offset = 8'(p);
              if (kind == 44 && f.fragment[12:0] != 0) begin
                note("ipv6 later fragment");
                status = 2;
              end else begin
                if (kind == 44 && f.fragment[13]) note("ipv6 first fragment");
                header = after_next_header(f.protocol, int'(f.extensions), status);
              end
            end
          end
        end

        TCP: begin
          if (p + 16 > limit) status = cut;
          else if (head[p + 12][7:4] < 4'd5) begin
            note("bad data offset");
            status = 7;
          end else if (p + 4 * int'(head[p + 12][7:4]) > limit) status = cut;
          else begin
            f.tcp              = 1'b1;
            f.l4_offset        = 8'(p);
            f.source_port      = head16(p);
            f.destination_port = head16(p + 2);
            f.tcp_flags        = head[p + 13];
            p += 4 * int'(head[p + 12][7:4]);
            f.payload_offset = 8'(p);
            status = 0;
          end
        end

        default: begin
          if (p + 8 > limit) status = cut;
          else begin
            f.udp              = 1'b1;
            f.l4_offset        = 8'(p);
            f.source_port      = head16(p);
            f.destination_port = head16(p + 2);
            p += 8;
            f.payload_offset = 8'(p);
            status = 0;
          end
        end

      endcase
    end

    // Last byte that the walk needed, which sets the cycles of each word.
    // A cut walk may end at the packet's end or earlier, which the rate
    // rule leaves open.
    case (status)
      5, 10:   walk_end = -1;
      6:       walk_end = p + 3;
      7:       walk_end = p + 15;
      default: walk_end = p - 1;
    endcase

    f.status = 4'(status);
    note($sformatf("status %0d", status));
    note($sformatf("extensions %0d", f.extensions));
    if (p == WALK_LIMIT) note("complete at 254");
    return f;
  endfunction

  // ---------------------------------------------------------------------------
  // Key, flow hash and class
  // ---------------------------------------------------------------------------

  logic [15:0]            default_result = '0;
  logic [127:0]           entry_value  [NUM_ENTRIES];
  logic [127:0]           entry_mask   [NUM_ENTRIES];
  logic [15:0]            entry_result [NUM_ENTRIES];
  logic [NUM_ENTRIES-1:0] entry_valid = '0;
  logic [31:0]            staging [9];
  logic [127:0]           last_key = '0;

  function automatic logic [31:0] fold(logic [127:0] address);
    return address[127:96] ^ address[95:64] ^ address[63:32] ^ address[31:0];
  endfunction

  function automatic logic [127:0] key_of(fields_t f);
    return {f.ipv4, f.ipv6, f.status >= 4'd3, f.fragment[13] || f.fragment[12:0] != 0,
            f.outer_tci[11:0], f.protocol, f.tcp_flags,
            fold(f.source_address), fold(f.destination_address),
            f.source_port, f.destination_port};
  endfunction

  function automatic logic [31:0] hash_of(logic [127:0] key);
    logic [103:0] message = {key[95:64], key[63:32], key[111:104], key[31:0]};
    logic [31:0]  mask = HASH_WIDTH == 32 ? 32'hFFFF_FFFF : (32'd1 << HASH_WIDTH) - 1;
    logic [31:0]  crc = '0;
    logic         feedback;
    for (int i = 103; i >= 0; i--) begin
      feedback = message[i] ^ crc[HASH_WIDTH - 1];
      crc = (crc << 1) & mask;
      if (feedback) crc ^= HASH_POLYNOMIAL & mask;
    end
    return crc;
  endfunction

  function automatic void classify(inout fields_t f);
    logic [127:0] key = key_of(f);
    last_key = key;
    f.flow_hash    = hash_of(key);
    f.class_hit    = 1'b0;
    f.class_entry  = '0;
    f.class_result = default_result;
    for (int e = NUM_ENTRIES - 1; e >= 0; e--)
      if (entry_valid[e] && ((key ^ entry_value[e]) & entry_mask[e]) == '0) begin
        f.class_hit    = 1'b1;
        f.class_entry  = 5'(e);
        f.class_result = entry_result[e];
      end
    if (f.class_hit) note($sformatf("class hit %0d", f.class_entry));
    else             note("class miss");
  endfunction

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  localparam logic [11:0] DEFAULT_RESULT  = 12'h000;
  localparam logic [11:0] ENTRY_VALID     = 12'h001;
  localparam logic [11:0] PACKETS         = 12'h002;
  localparam logic [11:0] WALK_ERRORS     = 12'h003;
  localparam logic [11:0] CHECKSUM_ERRORS = 12'h004;
  localparam logic [11:0] SIZES           = 12'h005;
  localparam logic [11:0] STAGING_VALUE   = 12'h008;
  localparam logic [11:0] STAGING_MASK    = 12'h00C;
  localparam logic [11:0] STAGING_RESULT  = 12'h010;
  localparam logic [11:0] COMMIT          = 12'h011;

  localparam logic [31:0] SIZES_VALUE = {8'd0, 4'(VECTORS), 4'(MAX_EXT_HEADERS), 8'(HASH_WIDTH), 8'(NUM_ENTRIES)};

  // Counters as the model sees them, packets, walk errors and checksum errors
  logic [47:0] counts = '0;
  // Counts up to the last vector that the block has offered, so formed
  logic [47:0] formed_counts = '0;

  function automatic logic [31:0] register_value(logic [11:0] address);
    case (address)
      DEFAULT_RESULT:  return {16'd0, default_result};
      ENTRY_VALID:     return 32'(entry_valid);
      PACKETS:         return {16'd0, counts[47:32]};
      WALK_ERRORS:     return {16'd0, counts[31:16]};
      CHECKSUM_ERRORS: return {16'd0, counts[15:0]};
      SIZES:           return SIZES_VALUE;
      STAGING_RESULT:  return {15'd0, staging[8][16:0]};
      default:         return address >= STAGING_VALUE && address < STAGING_RESULT ? staging[4'(address - STAGING_VALUE)] : '0;
    endcase
  endfunction

  function automatic void register_write(logic [11:0] address, logic [31:0] data);
    int number = int'(data[4:0]);
    if (address == DEFAULT_RESULT) default_result = data[15:0];
    else if (address >= STAGING_VALUE && address < STAGING_RESULT) staging[4'(address - STAGING_VALUE)] = data;
    else if (address == STAGING_RESULT) staging[8] = {15'd0, data[16:0]};
    else if (address == COMMIT && number < NUM_ENTRIES) begin
      entry_value[number]  = {staging[0], staging[1], staging[2], staging[3]};
      entry_mask[number]   = {staging[4], staging[5], staging[6], staging[7]};
      entry_result[number] = staging[8][15:0];
      entry_valid[number]  = staging[8][16];
      note("commit");
    end else if (address == COMMIT) note("commit out of range");
  endfunction

  function automatic void reset_registers();
    default_result = '0;
    entry_valid    = '0;
    counts         = '0;
    formed_counts  = '0;
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      entry_value[e]  = '0;
      entry_mask[e]   = '0;
      entry_result[e] = '0;
    end
    for (int r = 0; r < 9; r++) staging[r] = '0;
  endfunction

  // ---------------------------------------------------------------------------
  // Packets as the block sees them
  // ---------------------------------------------------------------------------

  // Words taken and not yet sent, {data, keep, sop, eop}
  logic [73:0]          output_expected [$];
  // Vectors of the packets taken, oldest first, and the counts after each
  logic [BEATS*64-1:0]  vector_expected [$];
  logic [47:0]          vector_counts   [$];

  int     packet_bytes = 0;
  int     packet_words = 0;
  bit     packet_framing = 1'b0;
  // First-word flags of the last two words taken, newest in bit 0
  logic [1:0] recent_first = 2'b11;
  longint last_eop_cycle = -10;
  longint words_taken = 0;
  longint packets_taken = 0;
  longint words_checked = 0;
  longint vectors_checked = 0;

  // While a rate is measured, the edge at which each last word is taken,
  // the words of the packet and those that take two cycles (-1 if open)
  longint eop_cycles [$];
  int     eop_words [$];
  int     eop_double [$];
  bit     measuring = 1'b0;

  // Word j holds groups 2j and 2j + 1 of the stream realigned by two bytes,
  // and takes two cycles while the walk runs past group 2j.
  function automatic int words_walked(int words, int end_byte);
    int group = (end_byte + 2) / 4;
    int double = (group + 1) / 2;
    return double < words ? double : words;
  endfunction

  function automatic int leading_ones(logic [7:0] keep);
    int count = 0;
    while (count < 8 && keep[7 - count]) count++;
    return count;
  endfunction

  // The class is taken from the table as it stands when the last word is
  // accepted, before a write accepted at the same edge.
  function automatic void accept_word(logic [73:0] word);
    logic [63:0] data = word[73:10];
    logic [7:0]  keep = word[9:2];
    logic        sop  = word[1];
    logic        eop  = word[0];
    fields_t     f;

    output_expected.push_back(word);
    words_taken++;
    recent_first = {recent_first[0], packet_words == 0};
    if (packet_words == 0) packet_framing = !sop;
    else if (sop)          packet_framing = 1'b1;
    for (int i = 0; i < 8; i++)
      if (packet_bytes + i < 256) head[packet_bytes + i] = data[63 - 8 * i -: 8];

    if (eop) begin
      f = walk(packet_bytes + leading_ones(keep), packet_framing);
      classify(f);
      counts[47:32] += 16'd1;
      if (f.status >= 3) counts[31:16] += 16'd1;
      if (f.checksum_bad) counts[15:0] += 16'd1;
      vector_expected.push_back(beats_of(f));
      vector_counts.push_back(counts);
      packets_taken++;
      last_eop_cycle = cycle;
      if (measuring) begin
        eop_cycles.push_back(cycle);
        eop_words.push_back(packet_words + 1);
        eop_double.push_back(walk_end < 0 ? -1 : words_walked(packet_words + 1, walk_end));
      end
      packet_bytes = 0;
      packet_words = 0;
    end else begin
      packet_bytes += 8;
      packet_words++;
    end
  endfunction

  // Every fate of a reset in flight: words, vectors, the packet being
  // received, a pending request and every register
  function automatic void reset_model();
    output_expected.delete();
    vector_expected.delete();
    vector_counts.delete();
    packet_bytes   = 0;
    packet_words   = 0;
    packet_framing = 1'b0;
    recent_first   = 2'b11;
    reset_registers();
  endfunction

  initial reset_registers();

  // ===========================================================================
  // Frames
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Header builder
  // ---------------------------------------------------------------------------

  logic [7:0] frame [$];

  function automatic void put8(logic [7:0] value);
    frame.push_back(value);
  endfunction

  function automatic void put16(logic [15:0] value);
    frame.push_back(value[15:8]);
    frame.push_back(value[7:0]);
  endfunction

  function automatic void put_random(int count);
    for (int i = 0; i < count; i++) frame.push_back(8'(random32()));
  endfunction

  // Recipe of the next frame
  int          recipe_tags = 0;
  logic [15:0] recipe_ethertype = 16'h0800;
  int          recipe_version = 4;
  int          recipe_ihl = 5;
  bit          recipe_bad_checksum = 1'b0;
  logic [15:0] recipe_fragment = '0;
  int          recipe_extensions [$];
  int          recipe_extension_length = 0;
  int          recipe_later_pct = 0;
  int          recipe_protocol = 6;
  int          recipe_data_offset = 5;
  int          recipe_payload = 0;

  function automatic void build_frame();
    int start, header_bytes, sum;
    int next_header;
    logic [15:0] offset_word;

    frame.delete();
    put_random(12);
    for (int i = 0; i < recipe_tags; i++) begin
      put16(chance(50) ? 16'h8100 : 16'h88A8);
      put_random(2);
    end
    put16(recipe_ethertype);

    // IPv4
    if (recipe_ethertype == 16'h0800) begin
      start = frame.size();
      put8({4'(recipe_version), 4'(recipe_ihl)});
      put_random(5);
      put16(recipe_fragment);
      put_random(1);
      put8(8'(recipe_protocol));
      put16(16'd0);
      put_random(8);
      if (recipe_ihl > 5) put_random(4 * (recipe_ihl - 5));
      header_bytes = 4 * (recipe_ihl > 5 ? recipe_ihl : 5);
      sum = 0;
      for (int i = 0; i < header_bytes; i += 2) sum += int'({frame[start + i], frame[start + i + 1]});
      while (sum > 'hFFFF) sum = (sum & 'hFFFF) + (sum >> 16);
      sum = ~sum & 'hFFFF;
      if (recipe_bad_checksum) sum ^= pick(1, 'hFFFF);
      frame[start + 10] = 8'(sum >> 8);
      frame[start + 11] = 8'(sum);
    end

    // IPv6 and its extension headers
    if (recipe_ethertype == 16'h86DD) begin
      next_header = recipe_extensions.size() != 0 ? recipe_extensions[0] : recipe_protocol;
      put8({4'(recipe_version), 4'(random32())});
      put_random(5);
      put8(8'(next_header));
      put_random(33);
      foreach (recipe_extensions[i]) begin
        next_header = i + 1 < recipe_extensions.size() ? recipe_extensions[i + 1] : recipe_protocol;
        put8(8'(next_header));
        if (recipe_extensions[i] == 44) begin
          put_random(1);
          offset_word = {chance(recipe_later_pct) ? 13'(pick(1, 8191)) : 13'd0, 2'(random32()), 1'(random32())};
          put16(offset_word);
          put_random(4);
        end else begin
          put8(8'(recipe_extension_length));
          put_random(8 * (recipe_extension_length + 1) - 2);
        end
      end
    end

    // TCP or UDP
    if (recipe_ethertype == 16'h0800 || recipe_ethertype == 16'h86DD) begin
      if (recipe_protocol == 6) begin
        put_random(12);
        put8({4'(recipe_data_offset), 4'(random32())});
        put_random(7);
        if (recipe_data_offset > 5) put_random(4 * (recipe_data_offset - 5));
      end else if (recipe_protocol == 17) put_random(8);
    end

    put_random(recipe_payload);
  endfunction

  function automatic logic [15:0] other_ethertype();
    logic [15:0] value;
    case (pick(0, 5))
      0: return 16'h0806;
      1: return 16'h8847;
      2: return 16'h88CC;
      3: return 16'h0801;
      4: return 16'h86DC;
      default: begin
        do value = 16'(random32()); while (is_tpid(value) || value == 16'h0800 || value == 16'h86DD);
        return value;
      end
    endcase
  endfunction

  function automatic int extension_kind();
    case (pick(0, 3))
      0: return 0;
      1: return 43;
      2: return 44;
      default: return 60;
    endcase
  endfunction

  // A random frame, with each fault at error_pct of the headers it can hit
  // and an extension header too long for the walk at deep_pct
  function automatic void random_recipe(int error_pct, int deep_pct, int max_payload);
    int roll = pick(1, 100);
    int extensions;

    recipe_tags = chance(error_pct / 2 + 1) ? 3 : roll <= 45 ? 0 : roll <= 75 ? 1 : 2;

    roll = pick(1, 100);
    recipe_ethertype = roll <= 42 ? 16'h0800 : roll <= 88 ? 16'h86DD : other_ethertype();

    recipe_version = recipe_ethertype == 16'h86DD ? 6 : 4;
    if (chance(error_pct)) recipe_version = (recipe_version + pick(1, 15)) % 16;

    recipe_ihl = chance(error_pct) ? pick(0, 4) : chance(50) ? 5 : pick(6, 15);
    recipe_bad_checksum = chance(15);

    roll = pick(1, 100);
    recipe_fragment = roll <= 70 ? {1'(random32()), 1'(random32()), 1'b0, 13'd0} :
                      roll <= 85 ? {1'(random32()), 1'(random32()), 1'b1, 13'd0} :
                                   {1'(random32()), 1'(random32()), 1'(random32()), 13'(pick(1, 8191))};

    recipe_extensions.delete();
    extensions = chance(error_pct) ? MAX_EXT_HEADERS + 1 : pick(0, MAX_EXT_HEADERS);
    repeat (extensions) recipe_extensions.push_back(extension_kind());
    recipe_extension_length = chance(deep_pct) ? pick(20, 31) : pick(0, 3) == 0 ? pick(1, 3) : 0;
    recipe_later_pct = 20;

    roll = pick(1, 100);
    if (roll <= 42)      recipe_protocol = 6;
    else if (roll <= 80) recipe_protocol = 17;
    else if (roll <= 88) recipe_protocol = 59;
    else if (recipe_ethertype == 16'h0800)
      case (pick(0, 6))
        0: recipe_protocol = 1;
        1: recipe_protocol = 47;
        2: recipe_protocol = 50;
        3: recipe_protocol = 0;
        4: recipe_protocol = 44;
        5: recipe_protocol = 60;
        default: recipe_protocol = 43;
      endcase
    else
      case (pick(0, 4))
        0: recipe_protocol = 1;
        1: recipe_protocol = 58;
        2: recipe_protocol = 132;
        3: recipe_protocol = 2;
        default: recipe_protocol = 255;
      endcase

    recipe_data_offset = chance(error_pct) ? pick(0, 4) : chance(50) ? 5 : pick(6, 15);
    recipe_payload = pick(0, max_payload);
  endfunction

  // ---------------------------------------------------------------------------
  // Words
  // ---------------------------------------------------------------------------

  // Word options: sop faults, and the last word of a length that is a
  // multiple of 8, which is sent as an extra empty word at random otherwise
  localparam int SOP_MISSING = 1, SOP_EXTRA = 2, EMPTY_LAST = 4, FULL_LAST = 8;

  // Words waiting for the input port, {data, keep, sop, eop}
  logic [73:0] plan [$];

  // k valid bytes from bit 7, then a zero, then noise that must be ignored
  function automatic logic [7:0] keep_of(int count);
    logic [7:0] keep = 8'(random32());
    for (int i = 0; i < 8; i++)
      if (i < count)       keep[7 - i] = 1'b1;
      else if (i == count) keep[7 - i] = 1'b0;
    return keep;
  endfunction

  // The bytes of frame, cut or padded with noise to length, with the keep of
  // the other words and the bytes past the end as noise
  function automatic void queue_frame(int length, int options = 0);
    int          words, last, extra;
    logic [63:0] data;
    logic [7:0]  keep;
    logic        sop;

    if (length == 0)           begin words = 1;              last = 0;          end
    else if (length % 8 != 0)  begin words = length / 8 + 1; last = length % 8; end
    else if ((options & EMPTY_LAST) != 0 || ((options & FULL_LAST) == 0 && chance(15)))
                               begin words = length / 8 + 1; last = 0;          end
    else                       begin words = length / 8;     last = 8;          end
    extra = (options & SOP_EXTRA) != 0 && words > 1 ? pick(1, words - 1) : -1;

    for (int j = 0; j < words; j++) begin
      data = '0;
      for (int i = 0; i < 8; i++)
        data = {data[55:0], 8 * j + i < length && 8 * j + i < frame.size() ? frame[8 * j + i] : 8'(random32())};
      keep = j == words - 1 ? keep_of(last) : 8'(random32());
      sop  = j == 0 ? (options & SOP_MISSING) == 0 : j == extra;
      plan.push_back({data, keep, sop, 1'(j == words - 1)});
    end
  endfunction

  // A frame of known headers, with random fields
  function automatic void set_recipe(int tags, logic [15:0] ethertype, int ihl, int extensions, int protocol,
                                     int payload, int kind, int data_offset);
    recipe_tags = tags;
    recipe_ethertype = ethertype;
    recipe_version = ethertype == 16'h86DD ? 6 : 4;
    recipe_ihl = ihl;
    recipe_bad_checksum = 1'b0;
    recipe_fragment = '0;
    recipe_extensions.delete();
    for (int i = 0; i < extensions; i++) recipe_extensions.push_back(kind >= 0 ? kind : extension_kind());
    recipe_extension_length = pick(0, 2);
    recipe_later_pct = 0;
    recipe_protocol = protocol;
    recipe_data_offset = data_offset > 0 ? data_offset : pick(5, 8);
    recipe_payload = payload;
  endfunction

  // ---------------------------------------------------------------------------
  // Frame orders
  // ---------------------------------------------------------------------------

  // Tests place orders, and the edge process builds their frames before it
  // drives the input. Verilator inlines a function at each of its calls, and
  // the builders called from every test made the bench too large to compile
  // in reasonable time.

  localparam int MAKE_RANDOM = 0, MAKE_RECIPE = 1, MAKE_DEEP = 2, MAKE_NOISE = 3, MAKE_SWEEP = 4;

  typedef struct packed {
    int kind;
    int a0, a1, a2, a3, a4, a5, a6, a7;
    int length;
    int framing;
  } order_t;

  order_t orders [$];

  function automatic void make_frame(order_t order);
    int length = order.length;
    int framing = order.framing;
    int tags;

    case (order.kind)
      MAKE_RANDOM: random_recipe(order.a0, order.a1, order.a2);
      MAKE_DEEP: begin
        // IPv6, one destination options header and TCP, whose end lands on
        // the byte given (2 mod 4). The tag count makes the options a
        // multiple of 8 bytes.
        tags = (order.a0 - 74) % 8 == 0 ? 0 : 1;
        set_recipe(tags, 16'h86DD, 5, 1, 6, 0, 60, 5);
        recipe_extension_length = (order.a0 - 74 - 4 * tags) / 8 - 1;
      end
      MAKE_NOISE: begin
        frame.delete();
        put_random(order.a0);
      end
      default:
        set_recipe(order.a0, order.a1 < 0 ? other_ethertype() : 16'(order.a1), order.a2, order.a3, order.a4,
                   order.a5, order.a6, order.a7);
    endcase
    if (order.kind != MAKE_NOISE) build_frame();

    if (order.kind == MAKE_RANDOM) begin
      if (length < 0 && chance(order.a3)) length = pick(0, frame.size());
      if (chance(order.a4)) framing = pick(1, 3);
    end
    if (order.kind == MAKE_SWEEP)
      for (int cut = 0; cut <= frame.size(); cut++) queue_frame(cut, framing);
    else
      queue_frame(length < 0 ? frame.size() : length, framing);
  endfunction

  function automatic void place_order(int kind, int a0, int a1, int a2, int a3, int a4, int a5, int a6,
                                      int length, int framing, int a7 = 0);
    orders.push_back('{kind, a0, a1, a2, a3, a4, a5, a6, a7, length, framing});
  endfunction

  // Words planned, counting about 16 for each order not yet built
  function automatic int planned();
    return plan.size() + 16 * orders.size();
  endfunction

  // A random frame, sometimes cut short, sometimes with wrong sop flags
  function automatic void send_random(int error_pct, int deep_pct, int max_payload, int cut_pct = 0,
                                      int framing_pct = 0, int length = -1);
    place_order(MAKE_RANDOM, error_pct, deep_pct, max_payload, cut_pct, framing_pct, 0, 0, length, 0);
  endfunction

  // An EtherType of -1 stands for one that the walk does not know
  // A data offset of 0 stands for one of 5 to 8
  function automatic void send_recipe(int tags, int ethertype, int ihl, int extensions, int protocol,
                                      int payload, int kind = -1, int framing = 0, int length = -1,
                                      int data_offset = 0);
    place_order(MAKE_RECIPE, tags, ethertype, ihl, extensions, protocol, payload, kind, length, framing,
                data_offset);
  endfunction

  // A frame of known headers sent at every length from 0 to its own
  function automatic void send_sweep(int tags, int ethertype, int ihl, int extensions, int protocol,
                                     int kind = -1);
    place_order(MAKE_SWEEP, tags, ethertype, ihl, extensions, protocol, 0, kind, -1, 0);
  endfunction

  function automatic void send_deep(int end_byte, int length);
    place_order(MAKE_DEEP, end_byte, 0, 0, 0, 0, 0, 0, length, 0);
  endfunction

  function automatic void send_noise(int bytes, int length);
    place_order(MAKE_NOISE, bytes, 0, 0, 0, 0, 0, 0, length, 0);
  endfunction

  // ===========================================================================
  // Port process
  // ===========================================================================

  // One process samples and drives every port on the rising edge of clk, in
  // a fixed order: reset checks, outputs, frame orders, input, configuration.

  int  gap_pct = 0;
  int  withdraw_pct = 0;
  int  output_stall_pct = 0;
  int  vector_stall_pct = 0;
  bit  ingress_hold = 1'b0;
  bit  offering = 1'b0;

  bit          output_held = 1'b0;
  logic [74:0] output_seen = '0;
  bit          vector_held = 1'b0;
  logic [65:0] vector_seen = '0;
  int          beat = 0;
  logic [7:0]  out_ready_history = '0;

  // Configuration requests, and the read and write in flight
  logic        request_write   [$];
  logic [11:0] request_address [$];
  logic [31:0] request_data    [$];
  logic [31:0] responses       [$];
  int          requests_made  = 0;
  int          requests_taken = 0;

  bit          read_pending = 1'b0;
  longint      read_cycle = 0;
  logic [11:0] read_address = '0;
  logic [31:0] read_expected = '0;
  bit          read_bounded = 1'b0;
  logic [15:0] read_low = '0, read_span = '0;
  bit          read_idle = 1'b0;

  bit          hold_active = 1'b0;
  longint      hold_start = 0;
  bit          hold_bounded = 1'b0;
  int          holds_bounded = 0;

  int          edges_since_release = 0;
  bit          reset_seen = 1'b0;
  int          first_words = 0;
  int          first_requests = 0;

  // ---------------------------------------------------------------------------
  // Reset checks
  // ---------------------------------------------------------------------------

  task automatic reset_edge();
    if (!rst_n) edges_since_release = 0;
    else if (edges_since_release < 1000) edges_since_release++;
    if (!reset_seen) return;

    if (!rst_n || edges_since_release <= RESET_EDGES) begin
      if ({in_ready, out_valid, vector_valid, cfg_ready, cfg_rvalid} !== 5'b0)
        fail($sformatf("in reset: in_ready %b out_valid %b vector_valid %b cfg_ready %b cfg_rvalid %b",
                       in_ready, out_valid, vector_valid, cfg_ready, cfg_rvalid));
    end else if (edges_since_release == RESET_EDGES + 1) begin
      if (in_ready !== 1'b1 || cfg_ready !== 1'b1)
        fail($sformatf("first cycle after reset: in_ready %b cfg_ready %b", in_ready, cfg_ready));
      if (in_valid) first_words++;
      if (cfg_valid) first_requests++;
    end
  endtask

  // The block drops its outputs as soon as rst_n falls
  always @(negedge rst_n) begin
    reset_seen = 1'b1;
    reset_model();
    output_held  = 1'b0;
    vector_held  = 1'b0;
    beat         = 0;
    read_pending = 1'b0;
    hold_active  = 1'b0;
    #0.05;
    if ({in_ready, out_valid, vector_valid, cfg_ready, cfg_rvalid} !== 5'b0)
      fail("an output stayed high after rst_n fell");
  end

  // in_ready and cfg_ready come from registers. They may change at a rising
  // edge, or at once when rst_n falls, and never in mid-cycle, where the
  // glitch process below moves the valid inputs.
  realtime last_edge = 0;

  always @(posedge clk) last_edge = $realtime;

  always @(in_ready or cfg_ready)
    if (reset_seen && rst_n && $realtime != last_edge)
      fail($sformatf("in_ready %b cfg_ready %b changed in mid-cycle", in_ready, cfg_ready));

  int glitch_pct = 0;
  int glitches = 0;

  logic saved_in = 1'b0, saved_cfg = 1'b0;

  always @(negedge clk) begin
    if (glitch_pct != 0 && chance(glitch_pct)) begin
      saved_in  = in_valid;
      saved_cfg = cfg_valid;
      in_valid  = ~saved_in;
      cfg_valid = ~saved_cfg;
      glitches++;
      #(period / 4.0);
      in_valid  = saved_in;
      cfg_valid = saved_cfg;
    end
  end

  // ---------------------------------------------------------------------------
  // Output stream
  // ---------------------------------------------------------------------------

  task automatic output_edge();
    logic [73:0] wanted;
    if (output_held && {out_valid, out_data, out_keep, out_sop, out_eop} !== output_seen)
      fail($sformatf("output word changed before it was taken: %019h, then %019h", output_seen,
                     {out_valid, out_data, out_keep, out_sop, out_eop}));
    output_held = out_valid === 1'b1 && out_ready === 1'b0;
    output_seen = {out_valid, out_data, out_keep, out_sop, out_eop};

    if (out_valid === 1'b1 && output_expected.size() == 0) begin
      fail($sformatf("output word %016h that was never taken", out_data));
      output_held = 1'b0;
    end else if (out_valid === 1'b1 && out_ready === 1'b1) begin
      wanted = output_expected.pop_front();
      if ({out_data, out_keep, out_sop, out_eop} !== wanted)
        fail($sformatf("output word %0d: data %016h keep %02h sop %b eop %b, expected %016h %02h %b %b",
                       words_checked, out_data, out_keep, out_sop, out_eop,
                       wanted[73:10], wanted[9:2], wanted[1], wanted[0]));
      words_checked++;
    end else if (out_valid !== 1'b0 && out_valid !== 1'b1 && edges_since_release > RESET_EDGES) begin
      fail("out_valid unknown");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Vector port
  // ---------------------------------------------------------------------------

  // Beat names, for messages
  function automatic string beat_fields(int index);
    case (index)
      0: return "length, status, flags, counts and offsets";
      1: return "flow hash, class and TCP flags";
      2: return "destination MAC and EtherType";
      3: return "source MAC and outer TCI";
      4: return "inner TCI, IP length, fragment, protocol and hop limit";
      5: return "ports, traffic class and flow label";
      6, 7: return "source address";
      default: return "destination address";
    endcase
  endfunction

  task automatic vector_edge();
    logic [63:0] wanted;
    if (vector_held && {vector_valid, vector_last, vector_data} !== vector_seen)
      fail($sformatf("vector beat changed before it was taken: %017h, then %017h", vector_seen,
                     {vector_valid, vector_last, vector_data}));
    vector_held = vector_valid === 1'b1 && vector_ready === 1'b0;
    vector_seen = {vector_valid, vector_last, vector_data};

    if (vector_valid === 1'b1 && vector_expected.size() == 0) begin
      fail($sformatf("vector beat %016h before its packet's last word was taken", vector_data));
      vector_held = 1'b0;
    end else if (vector_valid === 1'b1) begin
      formed_counts = vector_counts[0];
      if (vector_ready === 1'b1) begin
        wanted = vector_expected[0][(BEATS - 1 - beat) * 64 +: 64];
        if (vector_data !== wanted)
          fail($sformatf("vector %0d beat %0d (%s): %016h, expected %016h, differing bits %016h",
                         vectors_checked, beat, beat_fields(beat), vector_data, wanted, vector_data ^ wanted));
        if (vector_last !== (beat == BEATS - 1))
          fail($sformatf("vector %0d beat %0d: vector_last %b", vectors_checked, beat, vector_last));
        beat++;
        if (beat == BEATS) begin
          beat = 0;
          void'(vector_expected.pop_front());
          void'(vector_counts.pop_front());
          vectors_checked++;
        end
      end
    end else if (vector_valid !== 1'b0 && edges_since_release > RESET_EDGES) begin
      fail("vector_valid unknown");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Packet input
  // ---------------------------------------------------------------------------

  // in_data and the flags carry noise while in_valid is low. A word that is
  // withdrawn stays first in the plan and is offered again later.
  task automatic ingress_edge();
    logic [73:0] word;
    if (in_valid && in_ready === 1'b1) begin
      word = {in_data, in_keep, in_sop, in_eop};
      if (plan.size() == 0 || word !== plan[0]) fail("a word was taken that the bench did not offer");
      else void'(plan.pop_front());
      accept_word(word);
      offering = 1'b0;
    end

    if (!ingress_hold) begin
      if (offering && chance(withdraw_pct)) offering = 1'b0;
      else if (!offering && plan.size() != 0 && !chance(gap_pct)) offering = 1'b1;
    end
    if (offering && plan.size() == 0) offering = 1'b0;

    if (offering) {in_valid, in_data, in_keep, in_sop, in_eop} <= {1'b1, plan[0]};
    else          {in_valid, in_data, in_keep, in_sop, in_eop} <= {1'b0, 74'({random32(), random32(), random32()})};
  endtask

  // ---------------------------------------------------------------------------
  // Configuration port
  // ---------------------------------------------------------------------------

  task automatic config_edge();
    logic [15:0] above;

    // Read data in the cycle after the read, and in no other
    if (read_pending && cycle == read_cycle + 1) begin
      read_pending = 1'b0;
      if (cfg_rvalid !== 1'b1) fail($sformatf("no cfg_rvalid in the cycle after the read of %03h", read_address));
      else begin
        above = cfg_rdata[15:0] - read_low;
        if (read_bounded ? cfg_rdata[31:16] != 0 || above > read_span : cfg_rdata !== read_expected)
          fail($sformatf("register %03h reads %08h, expected %s", read_address, cfg_rdata,
                         read_bounded ? $sformatf("%0d to %0d", read_low, read_low + read_span)
                                      : $sformatf("%08h", read_expected)));
        responses.push_back(cfg_rdata);
      end
      if (cfg_ready !== 1'b0) fail("cfg_ready high in the cycle after a read");
      if (read_idle && in_ready !== 1'b1) fail("a read held the packet input");
    end else if (cfg_rvalid !== 1'b0 && edges_since_release > RESET_EDGES) begin
      fail($sformatf("cfg_rvalid %b without a read", cfg_rvalid));
    end

    // Input held by a write, from the next cycle until the write takes effect
    if (hold_active) begin
      if (cycle == hold_start + 1 && (in_ready !== 1'b0 || cfg_ready !== 1'b0))
        fail($sformatf("in_ready %b cfg_ready %b in the cycle after a write", in_ready, cfg_ready));
      if (out_ready !== 1'b1) hold_bounded = 1'b0;
      if (in_ready === 1'b1) begin
        hold_active = 1'b0;
        if (hold_bounded) holds_bounded++;
        note($sformatf("write held the input %0d cycles", cycle - hold_start - 1));
      end else if (hold_bounded && cycle - hold_start > WRITE_HOLD) begin
        fail($sformatf("a write held the input %0d cycles with nothing stalled", cycle - hold_start));
        hold_bounded = 1'b0;
      end
    end

    // Request taken
    if (cfg_valid && cfg_ready === 1'b1) begin
      requests_taken++;
      if (cfg_write) begin
        register_write(cfg_addr, cfg_wdata);
        hold_active  = 1'b1;
        hold_start   = cycle;
        hold_bounded = out_ready_history == 8'hFF && (output_expected.size() == 0 || recent_first == 2'b00);
        if (last_eop_cycle == cycle)     note("write at the edge of a last word");
        if (last_eop_cycle == cycle - 1) note("write one edge after a last word");
      end else begin
        read_pending  = 1'b1;
        read_cycle    = cycle;
        read_address  = cfg_addr;
        read_expected = register_value(cfg_addr);
        read_idle     = output_expected.size() == 0 && !hold_active;
        read_bounded  = cfg_addr >= PACKETS && cfg_addr <= CHECKSUM_ERRORS && vector_expected.size() != 0;
        case (cfg_addr)
          PACKETS:     begin read_low = formed_counts[47:32]; read_span = counts[47:32] - read_low; end
          WALK_ERRORS: begin read_low = formed_counts[31:16]; read_span = counts[31:16] - read_low; end
          default:     begin read_low = formed_counts[15:0];  read_span = counts[15:0] - read_low;  end
        endcase
        if (read_bounded) note("counter read in traffic");
      end
      if (edges_since_release == RESET_EDGES + 1) note(cfg_write ? "write first after reset" : "read first after reset");
    end

    // Next request
    if ((!cfg_valid || cfg_ready === 1'b1) && request_write.size() != 0) begin
      cfg_valid <= 1'b1;
      cfg_write <= request_write.pop_front();
      cfg_addr  <= request_address.pop_front();
      cfg_wdata <= request_data.pop_front();
    end else if (!cfg_valid || cfg_ready === 1'b1) begin
      cfg_valid <= 1'b0;
      cfg_write <= 1'(random32());
      cfg_addr  <= 12'(random32());
      cfg_wdata <= random32();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Edge process
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL: watchdog at cycle %0d", cycle);
      $finish;
    end

    out_ready_history = {out_ready_history[6:0], out_ready === 1'b1};
    reset_edge();
    output_edge();
    vector_edge();
    while (orders.size() != 0) make_frame(orders.pop_front());
    ingress_edge();
    config_edge();

    out_ready    <= !chance(output_stall_pct);
    vector_ready <= !chance(vector_stall_pct);
  end

  // ===========================================================================
  // Sequencing
  // ===========================================================================

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // A point inside the cycle, away from both edges
  task automatic into_cycle(real fraction);
    @(posedge clk);
    #(period * fraction);
  endtask

  task automatic start_up();
    cycles(4);
    into_cycle(0.3);
    rst_n = 1'b1;
    cycles(6);
  endtask

  function automatic void post_write(logic [11:0] address, logic [31:0] data);
    request_write.push_back(1'b1);
    request_address.push_back(address);
    request_data.push_back(data);
    requests_made++;
  endfunction

  function automatic void post_read(logic [11:0] address);
    request_write.push_back(1'b0);
    request_address.push_back(address);
    request_data.push_back(32'(random32()));
    requests_made++;
  endfunction

  task automatic wait_requests(int limit = 20000);
    int waited = 0;
    while (requests_taken != requests_made || read_pending) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("configuration port stalled with %0d requests left", requests_made - requests_taken));
        break;
      end
    end
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    post_write(address, data);
    wait_requests();
  endtask

  // Every read is checked against the model when its data returns
  task automatic read_register(logic [11:0] address);
    post_read(address);
    wait_requests();
  endtask

  task automatic program_entry(int number, logic [127:0] value, logic [127:0] mask, logic [15:0] result, bit valid);
    for (int i = 0; i < 4; i++) post_write(STAGING_VALUE + 12'(i), value[127 - 32 * i -: 32]);
    for (int i = 0; i < 4; i++) post_write(STAGING_MASK + 12'(i), mask[127 - 32 * i -: 32]);
    post_write(STAGING_RESULT, {15'(random32()), valid, result});
    post_write(COMMIT, {27'(random32()), 5'(number)});
    wait_requests();
  endtask

  // An entry that matches the last key taken, under a mask of random bits,
  // nearly all of them among the flags, VLAN and protocol so that other
  // packets hit it as well
  task automatic program_from_last_key(int number, int mask_pct);
    logic [127:0] mask;
    for (int i = 0; i < 128; i++) mask[i] = chance(i >= 104 ? mask_pct : 1);
    program_entry(number, last_key ^ (chance(25) ? 128'(1) << pick(0, 127) : '0), mask, 16'(random32()),
                  !chance(10));
  endtask

  task automatic check_counters();
    read_register(PACKETS);
    read_register(WALK_ERRORS);
    read_register(CHECKSUM_ERRORS);
  endtask

  task automatic read_all_registers();
    for (int r = 0; r < 20; r++) read_register(12'(r));
  endtask

  function automatic bit quiet();
    return orders.size() == 0 && plan.size() == 0 && !offering && output_expected.size() == 0 && vector_expected.size() == 0
           && requests_taken == requests_made && !read_pending && !hold_active;
  endfunction

  task automatic wait_drained(int limit = 100000);
    int waited = 0;
    while (!quiet()) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("traffic did not drain: %0d words planned, %0d words and %0d vectors owed",
                       plan.size(), output_expected.size(), vector_expected.size()));
        break;
      end
    end
  endtask

  task automatic set_stalls(int output_pct, int vector_pct, int gap, int withdraw);
    output_stall_pct = output_pct;
    vector_stall_pct = vector_pct;
    gap_pct          = gap;
    withdraw_pct     = withdraw;
  endtask

  // Frames keep arriving for the time given, so that a few are always planned
  task automatic steady_traffic(int duration_ns, int error_pct, int max_payload, int cut_pct, int framing_pct);
    realtime finish = $realtime + duration_ns;
    while ($realtime < finish) begin
      if (planned() < 64) send_random(error_pct, 5, max_payload, cut_pct, framing_pct);
      @(posedge clk);
    end
  endtask

  // Reads of every kind and writes that change the class of the traffic
  task automatic register_traffic(int count, int gap_cycles);
    repeat (count) begin
      cycles(pick(0, gap_cycles));
      case (pick(0, 7))
        0, 1: read_register(12'(pick(PACKETS, CHECKSUM_ERRORS)));
        2:    read_register(12'(pick(0, 20)));
        3:    write_register(DEFAULT_RESULT, random32());
        4:    program_from_last_key(pick(0, NUM_ENTRIES - 1), pick(5, 60));
        5:    write_register(STAGING_RESULT, {15'd0, 1'(random32()), 16'(random32())});
        6:    write_register(12'(pick(6, 7)), random32());
        default: write_register(COMMIT, 32'(pick(0, NUM_ENTRIES - 1)));
      endcase
    end
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Smoke
  // ---------------------------------------------------------------------------

  task automatic run_smoke();
    logic [11:0] aliases [$];
    int kinds [4] = '{0, 43, 44, 60};

    // Registers after reset, and reserved numbers that alias nothing
    read_all_registers();
    aliases = '{12'h006, 12'h007, 12'h012, 12'h01F, 12'h020, 12'h100, 12'h105, 12'h111, 12'h200, 12'h408,
                12'h800, 12'h801, 12'h811, 12'hFF0, 12'hFFF};
    foreach (aliases[i]) read_register(aliases[i]);

    // Every bit written, then the aliases written with zeros
    for (int r = 0; r < 20; r++) write_register(12'(r), 32'hFFFF_FFFF);
    read_all_registers();
    foreach (aliases[i]) write_register(aliases[i], 32'h0000_0000);
    read_all_registers();
    foreach (aliases[i]) read_register(aliases[i]);

    // Commits with bits above the entry number, and out of range
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      program_entry(e, {4{random32()}}, '0, 16'(e + 1), 1'b1);
      read_register(ENTRY_VALID);
    end
    write_register(STAGING_RESULT, 32'h0000_1234);
    write_register(COMMIT, 32'h0000_001F);
    write_register(COMMIT, 32'(NUM_ENTRIES));
    read_register(ENTRY_VALID);
    for (int e = NUM_ENTRIES - 1; e >= 0; e--) begin
      write_register(COMMIT, {27'h7FF_FFFF, 5'(e)});
      read_register(ENTRY_VALID);
    end
    for (int r = 0; r < 20; r++) write_register(12'(r), 32'h0);
    read_all_registers();

    // One frame of each header stack, with both kinds of L4 and none
    set_stalls(0, 0, 0, 0);
    for (int tags = 0; tags <= 2; tags++) begin
      send_recipe(tags, ETHERTYPE_IPV4, 5, 0, 6, pick(0, 20));
      send_recipe(tags, ETHERTYPE_IPV4, 5, 0, 17, pick(0, 20));
      send_recipe(tags, ETHERTYPE_IPV4, pick(6, 15), 0, 6, pick(0, 20));
      send_recipe(tags, ETHERTYPE_IPV4, pick(6, 15), 0, 17, pick(0, 20));
      send_recipe(tags, ETHERTYPE_IPV4, 5, 0, 47, pick(0, 20));
      send_recipe(tags, ETHERTYPE_IPV6, 5, 0, 6, pick(0, 20));
      send_recipe(tags, ETHERTYPE_IPV6, 5, 0, 17, pick(0, 20));
      send_recipe(tags, ETHERTYPE_IPV6, 5, 0, 59, pick(0, 20));
      send_recipe(tags, ETHERTYPE_IPV6, 5, 0, 58, pick(0, 20));
      foreach (kinds[k]) begin
        send_recipe(tags, ETHERTYPE_IPV6, 5, 1, 6, pick(0, 20), kinds[k]);
        send_recipe(tags, ETHERTYPE_IPV6, 5, 1, 17, pick(0, 20), kinds[k]);
        send_recipe(tags, ETHERTYPE_IPV6, 5, MAX_EXT_HEADERS, 6, pick(0, 20), kinds[k]);
      end
      send_recipe(tags, ETHERTYPE_IPV6, 5, MAX_EXT_HEADERS, 17, pick(0, 20));
      send_recipe(tags, ETHERTYPE_IPV6, 5, MAX_EXT_HEADERS, 59, pick(0, 20));
      send_recipe(tags, -1, 5, 0, 6, pick(0, 20));
    end
    wait_drained();
    check_counters();

    // A short random mix, with entry 0 set for IPv6, entry 1 for protocol 6
    // and the others from the keys of the traffic
    program_entry(0, 128'(1) << 126, 128'(1) << 126, 16'hA0A0, 1'b1);
    program_entry(1, 128'(6) << 104, 128'(8'hFF) << 104, 16'hA1A1, 1'b1);
    for (int e = 2; e < NUM_ENTRIES; e++) program_from_last_key(e, 20);
    repeat (200) send_random(5, 2, 40, 5, 2);
    wait_drained();
    check_counters();
    read_all_registers();

    foreach (kinds[k]) require($sformatf("extension %0d", kinds[k]));
    require("status 0");
    require("status 1");
    require("status 3");
    require("status 4");
    require("class miss");
    require("class hit 0");
    require("class hit 1");
  endtask

  // ---------------------------------------------------------------------------
  // Header stacks
  // ---------------------------------------------------------------------------

  task automatic run_headers();
    set_stalls(10, 10, 5, 0);
    for (int e = 0; e < NUM_ENTRIES; e++) program_entry(e, {4{random32()}}, '0, 16'(random32()), 1'b0);

    // Random headers without faults, then with a few
    for (int round = 0; round < 8; round++) begin
      repeat (250) send_random(round < 4 ? 0 : 6, 0, 48);
      for (int e = 0; e < NUM_ENTRIES; e++) program_from_last_key(e, pick(5, 40));
      wait_drained();
      check_counters();
    end

    require("outer 8100");
    require("outer 88a8");
    require("inner 8100");
    require("inner 88a8");
    for (int tags = 0; tags <= 2; tags++) require($sformatf("unknown ethertype after %0d tags", tags));
    require("ipv4 plain");
    require("ipv4 options");
    require("ipv4 first fragment");
    require("ipv4 later fragment");
    require("ipv6 first fragment");
    require("ipv6 later fragment");
    require("checksum good");
    require("checksum bad");
    require("tcp after ipv4");
    require("udp after ipv4");
    require("tcp after ipv6");
    require("udp after ipv6");
    require("tcp after extension");
    require("udp after extension");
    require("59 after ipv6");
    require("59 after extension");
    require("unknown after ipv4");
    require("unknown after ipv6");
    require("unknown after extension");
    for (int n = 0; n <= MAX_EXT_HEADERS; n++) require($sformatf("extensions %0d", n));
    for (int s = 0; s <= 9; s++) if (s != 5) require($sformatf("status %0d", s));
    for (int e = 0; e < NUM_ENTRIES; e++) require($sformatf("class hit %0d", e));
    require("class miss");
  endtask

  // ---------------------------------------------------------------------------
  // Truncated and malformed packets
  // ---------------------------------------------------------------------------

  task automatic run_errors();
    int sizes [$];

    set_stalls(5, 5, 5, 0);
    for (int e = 0; e < NUM_ENTRIES; e++) program_entry(e, '0, '0, 16'(e + 100), e == NUM_ENTRIES - 1);

    // Full stacks cut at every length
    send_sweep(2, ETHERTYPE_IPV4, 15, 0, 6);
    send_sweep(1, ETHERTYPE_IPV6, 5, MAX_EXT_HEADERS, 6);
    send_sweep(0, ETHERTYPE_IPV6, 5, MAX_EXT_HEADERS, 17);
    send_sweep(2, ETHERTYPE_IPV6, 5, 1, 17, 44);
    send_sweep(1, ETHERTYPE_IPV4, 5, 0, 17);
    wait_drained();
    check_counters();

    // Header ends around the walk limit, in packets around its length
    sizes = '{246, 250, 254, 258, 262};
    foreach (sizes[i]) begin
      for (int length = sizes[i] - 6; length <= sizes[i] + 6; length++) send_deep(sizes[i], length);
      send_deep(sizes[i], 400);
    end
    wait_drained();

    // Each fault at a high rate, cut and wrongly framed packets among them
    repeat (1500) send_random(30, 10, 300, 25, 10);
    wait_drained();
    check_counters();

    // Framing faults alone
    repeat (100) send_recipe(pick(0, 2), ETHERTYPE_IPV4, 5, 0, 17, pick(0, 40), -1, pick(1, 3));
    wait_drained();
    check_counters();

    for (int s = 0; s <= 10; s++) require($sformatf("status %0d", s));
    require("bad ipv4 version");
    require("bad ihl");
    require("bad ipv6 version");
    require("bad data offset");
    require("framing");
    require("complete at 254");
    require("shorter than 14");
  endtask

  // ---------------------------------------------------------------------------
  // Frame lengths
  // ---------------------------------------------------------------------------

  task automatic run_lengths();
    int long_words [$];
    set_stalls(10, 10, 10, 5);

    // Every length up to 300 bytes, with real headers cut or padded
    for (int length = 0; length <= 300; length++) begin
      send_random(3, 3, 300, 0, 0, length);
      if (length % 50 == 0) wait_drained();
    end
    wait_drained();
    check_counters();

    // Frames far longer than the buffers, with the length field held at its
    // top value, and short frames between them
    long_words = '{80, 1000, 8191, 8192, 8192, 8193};
    foreach (long_words[i]) begin
      case (i)
        3:       send_random(0, 0, 0, 0, 0, 65535);
        4:       send_random(0, 0, 0, 0, 0, 65536);
        default: send_random(0, 0, 0, 0, 0, 8 * long_words[i] - pick(0, 7));
      endcase
      repeat (3) send_random(3, 0, 30);
      wait_drained(200000);
    end
    check_counters();

    require("length over 65535");
    require("shorter than 14");
  endtask

  // ---------------------------------------------------------------------------
  // Back-pressure and stalls
  // ---------------------------------------------------------------------------

  // With the output held, the output buffer takes two words and the input
  // buffer two more.
  task automatic check_output_capacity();
    longint start;
    wait_drained();
    set_stalls(100, 0, 0, 0);
    cycles(4);
    start = words_taken;
    send_recipe(0, ETHERTYPE_IPV4, 5, 0, 6, 100);
    cycles(60);
    if (words_taken - start != 4) fail($sformatf("%0d words taken with out_ready low, expected 4", words_taken - start));
    set_stalls(0, 0, 0, 0);
    wait_drained();
  endtask

  // With the vector port held, the buffered vectors and the two words of the
  // input buffer
  task automatic check_vector_capacity(int words);
    longint start;
    wait_drained();
    set_stalls(0, 100, 0, 0);
    cycles(4);
    start = words_taken;
    repeat (VECTORS + 4) begin
      send_random(0, 0, 0, 0, 0, 8 * words - pick(1, 7));
    end
    cycles(150);
    if (words_taken - start != VECTORS * words + 2)
      fail($sformatf("%0d words of %0d-word packets taken with vector_ready low, expected %0d",
                     words_taken - start, words, VECTORS * words + 2));
    set_stalls(0, 0, 0, 0);
    wait_drained();
  endtask

  task automatic run_stalls();
    int levels [$];

    check_output_capacity();
    check_vector_capacity(1);
    check_vector_capacity(3);
    check_vector_capacity(12);

    // Random stalls at several rates, with register traffic beside them
    glitch_pct = 30;
    levels = '{0, 30, 60, 90};
    foreach (levels[i]) begin
      set_stalls(levels[i], levels[(i + 2) % 4], 20, 10);
      fork
        repeat (300) begin
          send_random(8, 3, 120, 8, 3);
          while (planned() > 40) @(posedge clk);
        end
        register_traffic(40, 30);
      join
      wait_drained();
      check_counters();
    end

    // Long stalls on each output and on both
    for (int which = 0; which < 3; which++) begin
      set_stalls(0, 0, 10, 10);
      repeat (60) send_random(5, 2, 60, 5, 2);
      cycles(30);
      set_stalls(which != 1 ? 100 : 0, which != 0 ? 100 : 0, 10, 10);
      cycles(300);
      post_write(DEFAULT_RESULT, random32());
      cycles(100);
      set_stalls(20, 20, 10, 10);
      wait_drained();
    end
    check_counters();
    glitch_pct = 0;

    if (glitches == 0) fail("no mid-cycle glitch was made");
    require("counter read in traffic");
  endtask

  // ---------------------------------------------------------------------------
  // Table writes in traffic
  // ---------------------------------------------------------------------------

  // Short packets with a write in flight at every phase. Each write changes
  // the class of the packets around it, so a write that takes effect one
  // packet early or late is seen in class_hit, class_entry or class_result.
  task automatic run_table();
    int levels [$];
    levels = '{0, 0, 20, 50, 85};
    foreach (levels[i]) begin
      set_stalls(levels[i], levels[(i + 1) % 5], i == 0 ? 0 : 15, 0);
      fork
        repeat (500) begin
          if (chance(50)) send_random(5, 0, 24);
          else begin
            send_noise(16, pick(0, 16));
          end
          while (planned() > 24) @(posedge clk);
        end
        repeat (80) begin
          case (pick(0, 5))
            0, 1: post_write(DEFAULT_RESULT, random32());
            2: begin
              post_write(STAGING_VALUE, 32'h0);
              post_write(STAGING_MASK, 32'h0);
              post_write(STAGING_RESULT, {15'd0, 1'(random32()), 16'(random32())});
              post_write(COMMIT, 32'(pick(0, NUM_ENTRIES - 1)));
            end
            3: program_from_last_key(pick(0, NUM_ENTRIES - 1), pick(2, 20));
            4: post_read(ENTRY_VALID);
            default: post_write(COMMIT, 32'(pick(0, NUM_ENTRIES - 1)));
          endcase
          wait_requests();
          cycles(pick(0, 6));
        end
      join
      wait_drained();
      check_counters();
      read_all_registers();
    end

    require("write at the edge of a last word");
    require("write one edge after a last word");
    require("class miss");
    for (int e = 0; e < NUM_ENTRIES; e++) require($sformatf("class hit %0d", e));
    if (holds_bounded < 50) fail($sformatf("only %0d write holds were timed", holds_bounded));
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // rst_n falls at a point inside a cycle and rises inside a later one
  task automatic pulse_reset(int cycles_low, real fall, real rise);
    into_cycle(fall);
    rst_n = 1'b0;
    if (cycles_low == 0) #(period * (rise - fall));
    else begin
      cycles(cycles_low);
      #(period * rise);
    end
    rst_n = 1'b1;
  endtask

  task automatic run_reset();
    int first_words_before, first_requests_before;
    set_stalls(0, 0, 0, 0);

    // Reset alone, from a short pulse inside one cycle to several cycles,
    // with every register set beforehand
    for (int length = 0; length < 3; length++) begin
      write_register(DEFAULT_RESULT, random32());
      for (int e = 0; e < NUM_ENTRIES; e++) program_entry(e, {4{random32()}}, '0, 16'(random32()), 1'b1);
      repeat (3) send_recipe(1, ETHERTYPE_IPV4, 5, 0, 6, 10);
      wait_drained();
      pulse_reset(length * 3, 0.2, 0.6);
      cycles(4);
      read_all_registers();
      send_recipe(0, ETHERTYPE_IPV6, 5, 1, 17, 10);
      wait_drained();
    end

    // A request and a word offered through the reset must move at the first
    // edge after it, a read once and a write once
    for (int kind = 0; kind < 2; kind++) begin
      first_words_before = first_words;
      first_requests_before = first_requests;
      ingress_hold = 1'b1;
      offering = 1'b0;
      into_cycle(0.3);
      rst_n = 1'b0;
      send_recipe(0, ETHERTYPE_IPV4, 5, 0, 6, 4);
      offering = 1'b1;
      if (kind == 0) post_read(SIZES);
      else           post_write(DEFAULT_RESULT, 32'h0000_BEEF);
      cycles(3);
      #(period * 0.45);
      rst_n = 1'b1;
      cycles(RESET_EDGES + 2);
      ingress_hold = 1'b0;
      if (first_words != first_words_before + 1 || first_requests != first_requests_before + 1)
        fail("no word or request was offered in the first cycle after the reset");
      wait_drained();
      read_register(DEFAULT_RESULT);
    end

    // A read in flight is lost, and so is a write that waits for the input
    // buffer to empty
    repeat (4) begin
      responses.delete();
      post_read(PACKETS);
      do into_cycle(0.3); while (requests_taken != requests_made);
      if (!read_pending) fail("no read in flight for the reset");
      rst_n = 1'b0;
      cycles(2);
      #(period * 0.5);
      rst_n = 1'b1;
      cycles(8);
      if (responses.size() != 0) fail("a read in flight was answered across the reset");
      responses.delete();
    end
    set_stalls(100, 0, 0, 0);
    send_recipe(0, ETHERTYPE_IPV4, 5, 0, 6, 100);
    cycles(20);
    post_write(DEFAULT_RESULT, 32'h0000_5A5A);
    while (requests_taken != requests_made) @(posedge clk);
    cycles(10);
    if (!hold_active) fail("the write did not wait for the stalled output");
    pulse_reset(2, 0.6, 0.3);
    orders.delete();
    plan.delete();
    offering = 1'b0;
    set_stalls(0, 0, 0, 0);
    cycles(4);
    read_register(DEFAULT_RESULT);
    wait_drained();

    // Resets in mid-traffic, with words, a vector and a request in flight,
    // and the rest of the cut packet sent after the reset
    set_stalls(30, 30, 10, 0);
    for (int round = 0; round < 16; round++) begin
      int waited = 0;
      set_stalls(30, 30, 10, 0);
      fork
        steady_traffic(pick(1000, 4000), 8, 120, 5, 2);
        register_traffic(10, 20);
      join
      gap_pct = 0;
      if (round % 2 == 0) post_read(12'(pick(0, 20)));
      else                post_write(12'(pick(0, 20)), random32());
      do begin
        if (planned() < 16) send_random(5, 0, 200);
        into_cycle(0.25 + 0.25 * (round % 3));
        waited++;
      end while (!(packet_words > 0 && (round % 2 == 0 ? beat > 0 : output_expected.size() > 2)) && waited < 2000);
      if (!(packet_words > 0)) fail("the reset did not come in mid-packet");
      note(beat > 0 ? "reset in a vector" : "reset between vectors");
      note(output_expected.size() > 0 ? "reset with words owed" : "reset with no word owed");
      rst_n = 1'b0;
      withdraw_pct = 0;
      // The first word after the reset carries in_sop in half the rounds
      if (round % 4 < 2 && plan.size() != 0) plan[0][1] = 1'b1;
      cycles(pick(0, 6));
      #(period * (0.1 + 0.2 * (round % 4)));
      rst_n = 1'b1;
      cycles(RESET_EDGES + 1);
      set_stalls(30, 30, 10, 0);
    end
    set_stalls(0, 0, 0, 0);
    wait_drained();
    check_counters();

    require("reset in a vector");
    require("reset between vectors");
    require("reset with words owed");
    require("read first after reset");
    require("write first after reset");
    if (first_words < 10) fail($sformatf("only %0d words offered in the first cycle after a reset", first_words));
  endtask

  // ---------------------------------------------------------------------------
  // Rate
  // ---------------------------------------------------------------------------

  // Packets of one shape sent back to back, W words of which H take two
  // cycles, take max(W + H + 1, 11) cycles each in the full block and
  // W + H + 11 in the reduced one. H follows from the byte at which the walk
  // ends. A shape whose walk is cut leaves H open, and is timed only where
  // the rule gives the same figure for every H.
  function automatic int packet_cycles(int words, int double);
    if (VECTORS == 2) return words + double + 1 > 11 ? words + double + 1 : 11;
    return words + double + 11;
  endfunction

  task automatic run_rate();
    int measured, expected, low, high;

    set_stalls(0, 0, 0, 0);
    for (int shape = 0; shape < 12; shape++) begin
      wait_drained();
      eop_cycles.delete();
      eop_words.delete();
      eop_double.delete();
      measuring = 1'b1;
      repeat (30)
        case (shape)
          0:  send_noise(8, pick(1, 7));
          1:  send_recipe(0, -1, 5, 0, 6, 0, -1, FULL_LAST, 16);
          2:  send_recipe(0, -1, 5, 0, 6, 0, -1, FULL_LAST, 40);
          3:  send_recipe(0, ETHERTYPE_IPV4, 5, 0, 6, 0, -1, FULL_LAST, 64, 5);
          4:  send_recipe(0, ETHERTYPE_IPV4, 5, 0, 6, 0, -1, FULL_LAST, 96, 5);
          5:  send_recipe(0, ETHERTYPE_IPV4, 5, 0, 6, 0, -1, FULL_LAST, 320, 5);
          6:  send_recipe(0, ETHERTYPE_IPV6, 5, 0, 17, 0, -1, FULL_LAST, 72);
          7:  send_recipe(0, ETHERTYPE_IPV4, 15, 0, 6, 0, -1, FULL_LAST, 160, 15);
          8:  send_recipe(2, ETHERTYPE_IPV4, 5, 0, 17, 0, -1, FULL_LAST, 56);
          9:  send_recipe(0, ETHERTYPE_IPV4, 3, 0, 6, 0, -1, FULL_LAST, 48);
          10: send_recipe(1, ETHERTYPE_IPV6, 5, 0, 59, 0, -1, FULL_LAST, 200);
          default: send_recipe(2, ETHERTYPE_IPV4, 5, 0, 17, 0, -1, EMPTY_LAST, 56);
        endcase
      wait_drained();
      measuring = 1'b0;

      measured = int'(eop_cycles[26] - eop_cycles[10]);
      low = 0;
      high = 0;
      for (int i = 11; i <= 26; i++) begin
        low  += packet_cycles(eop_words[i], eop_double[i] < 0 ? 0 : eop_double[i]);
        high += packet_cycles(eop_words[i], eop_double[i] < 0 ? eop_words[i] : eop_double[i]);
      end
      if (low != high) begin
        $display("shape %0d: %0d cycles for 16 packets, not timed", shape, measured);
        continue;
      end
      expected = low;
      note("rate timed");
      $display("shape %0d: %0d words, %0d of two cycles: %0d cycles for 16 packets, expected %0d", shape,
               eop_words[26], eop_double[26], measured, expected);
      if (measured != expected)
        fail($sformatf("shape %0d (%0d words, %0d of two cycles) took %0d cycles for 16 packets, expected %0d",
                       shape, eop_words[26], eop_double[26], measured, expected));
    end
    check_counters();
    require("rate timed");
  endtask

  // ---------------------------------------------------------------------------
  // Workload
  // ---------------------------------------------------------------------------

  // Sign-off activity: mixed traffic with light stalls on both outputs, the
  // table rewritten and the counters read throughout
  task automatic run_workload();
    realtime start;
    set_stalls(15, 15, 10, 0);
    for (int e = 0; e < NUM_ENTRIES; e++) program_entry(e, {4{random32()}}, '0, 16'(random32()), 1'b0);
    repeat (4) send_random(0, 0, 60);
    wait_drained();
    for (int e = 0; e < NUM_ENTRIES; e++) program_from_last_key(e, 10);
    start = $realtime;
    $display("FIGURE steady_start_ns %0d", int'(start));
    fork
      steady_traffic(8000, 3, 200, 3, 1);
      while ($realtime < start + 7500) begin
        register_traffic(1, 100);
      end
    join
    $display("FIGURE steady_end_ns %0d", int'($realtime));
    wait_drained();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    start_up();
    case (test)
      "smoke":    run_smoke();
      "headers":  run_headers();
      "errors":   run_errors();
      "lengths":  run_lengths();
      "stalls":   run_stalls();
      "table":    run_table();
      "reset":    run_reset();
      "rate":     run_rate();
      "workload": run_workload();
      default:    fail($sformatf("unknown test %s", test));
    endcase
    wait_drained();
    cycles(20);
    $display("%0d words, %0d vectors and %0d requests checked in %0d cycles", words_checked, vectors_checked,
             requests_taken, cycle);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  initial begin
    #10ms;
    $display("BENCH FAIL: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
