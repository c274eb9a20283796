// =============================================================================
// packet_buffer_tb.sv — self-checking testbench of the packet buffer
// =============================================================================

`timescale 1ns/1ps

module packet_buffer_tb;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

`ifdef SMALL
  localparam int NUM_QUEUES = 8;
  localparam int MAX_WORDS  = 64;
  localparam int NUM_CELLS  = 64;
  localparam int FIFO_DEPTH = 2;
`elsif DROP
  localparam int NUM_QUEUES = `DROP;
  localparam int MAX_WORDS  = 256;
  localparam int NUM_CELLS  = 512;
  localparam int FIFO_DEPTH = 8;
`else
  localparam int NUM_QUEUES = 64;
  localparam int MAX_WORDS  = 256;
  localparam int NUM_CELLS  = 512;
  localparam int FIFO_DEPTH = 8;
`endif

  // Cells that the sender lets into the buffer at once, so that no packet
  // meets a full buffer unless a test means it to.
  localparam int CELL_BUDGET = NUM_CELLS * 3 / 4;

  // After a reset input rises, no port moves a transfer for this many
  // clk_port edges.
  localparam int RESET_EDGES = 2;

  // A reset is applied while the packet on the egress port has more words
  // left than the egress FIFO holds, so that it is the packet being read.
  localparam int RESET_MARGIN = FIFO_DEPTH + 3;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic        clk_port = 1'b0, clk_core = 1'b0;
  logic        rst_port_n = 1'b1, rst_core_n = 1'b1;
  logic        mode_half = 1'b0;

  logic        in_valid = 1'b0, in_sop = 1'b0, in_eop = 1'b0;
  logic [31:0] in_data = '0;
  logic [6:0]  in_queue = '0;
  logic        in_ready;

  logic        out_valid, out_sop, out_eop;
  logic [31:0] out_data;
  logic [6:0]  out_queue;
  logic        out_ready = 1'b0;

  logic        cfg_valid = 1'b0, cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ready, cfg_rvalid;
  logic [31:0] cfg_rdata;

`ifdef SMALL
  packet_buffer_small dut (.*);
`elsif DROP
  packet_buffer_drop dut (.*);
`else
  packet_buffer dut (.*);
`endif

  // ---------------------------------------------------------------------------
  // Run options
  // ---------------------------------------------------------------------------

  string       test = "smoke";
  real         core_period = 10.0;
  real         port_period;
  int          seed = 1;
  int          errors = 0;
  longint      core_cycles = 0;

  // One xorshift stream for the whole bench, so that a run repeats exactly
  // whatever the simulator's own seed.
  int unsigned random_state = 32'h1234_5678;

  initial begin
    string mode;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("mode=%s", mode)) mode_half = mode == "half";
    random_state ^= 32'(seed) * 32'h0100_0193;

    // The port clock runs 0.73% slower than the core clock, so that the two
    // drift through every phase during a run.
    port_period = core_period * 1.0073;
  end

  // ---------------------------------------------------------------------------
  // Clocks and reset
  // ---------------------------------------------------------------------------

  // The resets fall after time 0, so that their edge clears every register
  // whatever its starting value.
  initial begin
    #0.5;
    rst_port_n = 1'b0;
    rst_core_n = 1'b0;
  end

  initial begin
    #0.1;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #1.7;
    forever #(port_period / 2.0) clk_port = ~clk_port;
  end

  always @(posedge clk_core) core_cycles <= core_cycles + 1;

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

  function automatic void expect_value(string what, logic [31:0] seen, logic [31:0] wanted);
    if (seen !== wanted) fail($sformatf("%s is %0d (%08h), expected %0d", what, seen, seen, wanted));
  endfunction

  function automatic int pick(int low, int high);
    int unsigned span = high - low + 1;
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return low + int'(random_state % span);
  endfunction

  function automatic logic [31:0] word_of(int id, int index);
    logic [31:0] x;
    x = 32'(id) * 32'h9E37_79B1 ^ 32'(index) * 32'h85EB_CA77;
    x ^= x >> 15;
    x *= 32'h2C1B_3C6D;
    x ^= x >> 12;
    return x;
  endfunction

  function automatic int cells_of(int words);
    return (words + 3) / 4;
  endfunction

  // ===========================================================================
  // Reference model
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Packets
  // ---------------------------------------------------------------------------

  // BROKEN is a good packet that a reset cuts, whose rest is sent after it
  typedef enum {NORMAL, STRAY, INVALID, LONG, CUT, BROKEN} kind_t;

  int    packet_queue  [int];
  int    packet_length [int];
  kind_t packet_kind   [int];
  int    next_id = 1;

  // Packets planned, then queued in the buffer by queue, then in the order
  // that the scheduler must send them while a batch drains. The lists by
  // queue are associative, because Verilator 5.046 corrupts a push or pop on
  // a fixed array of queues whose size is not a power of two.
  int plan [$];
  int expected [int][$];
  int order [$];
  bit order_active = 1'b0;
  bit batch_sent = 1'b0;

  int cells_outstanding = 0;
  int delivered = 0;
  int last_delivered_queue = NUM_QUEUES - 1;

  // Registers as the model sees them
  int quantum_model  [NUM_QUEUES];
  int stray_model = 0, invalid_model = 0, dropped_model = 0, discarded_model = 0;
  int last_served = NUM_QUEUES - 1;
  bit enable_model = 1'b1;

  function automatic void reset_model();
    for (int q = 0; q < NUM_QUEUES; q++) begin
      expected[q].delete();
      quantum_model[q]  = MAX_WORDS;
    end
    order.delete();
    order_active      = 1'b0;
    batch_sent        = 1'b0;
    cells_outstanding = 0;
    stray_model       = 0;
    invalid_model     = 0;
    dropped_model     = 0;
    discarded_model   = 0;
    last_served       = NUM_QUEUES - 1;
    last_delivered_queue = NUM_QUEUES - 1;
    enable_model      = 1'b1;
  endfunction

  initial reset_model();

  function automatic int add_packet(int queue, int length, kind_t kind = NORMAL);
    int id = next_id++;
    packet_queue[id]   = queue;
    packet_length[id]  = length;
    packet_kind[id]    = kind;
    plan.push_back(id);
    case (kind)
      STRAY:     stray_model += length;
      INVALID:   invalid_model++;
      LONG, CUT: dropped_model++;
      default: ;
    endcase
    return id;
  endfunction

  function automatic int backlog();
    int total = 0;
    for (int q = 0; q < NUM_QUEUES; q++) total += expected[q].size();
    return total;
  endfunction

  function automatic int queued_cells(int queue);
    int total = 0;
    foreach (expected[queue][i]) total += cells_of(packet_length[expected[queue][i]]);
    return total;
  endfunction

  // ---------------------------------------------------------------------------
  // Deficit round robin
  // ---------------------------------------------------------------------------

  // From a drained scheduler (every deficit zero) and a fixed set of queued
  // packets, the order of service is exact: the next non-empty queue after
  // the last one visited takes its quantum, sends head packets while the head
  // fits the deficit, and loses its deficit when it empties. A queue with a
  // quantum of 0 is visited but never served, so the batch ends when only
  // such queues hold packets.
  function automatic void predict_order();
    int pending [int][$];   // associative, as expected is
    int deficit [NUM_QUEUES];
    int queue = last_served;
    int left = 0, stuck = 0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      pending[q] = expected[q];
      deficit[q] = 0;
      left += pending[q].size();
      if (quantum_model[q] == 0) stuck += pending[q].size();
    end
    order.delete();
    while (left != stuck) begin
      do queue = (queue + 1) % NUM_QUEUES; while (pending[queue].size() == 0);
      deficit[queue] += quantum_model[queue];
      while (pending[queue].size() != 0 && packet_length[pending[queue][0]] <= deficit[queue]) begin
        deficit[queue] -= packet_length[pending[queue][0]];
        order.push_back(pending[queue].pop_front());
        left--;
      end
      if (pending[queue].size() == 0) deficit[queue] = 0;
    end
    if (order.size() != 0) last_served = packet_queue[order[order.size() - 1]];
    for (int q = 0; q < NUM_QUEUES; q++)
      if (pending[q].size() != 0) last_served = q;
    order_active = order.size() != 0;
    batch_sent   = 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Egress matching
  // ---------------------------------------------------------------------------

  // The packet that a start of packet on out_queue must be
  function automatic int match_packet(int queue);
    int id;
    if (queue >= NUM_QUEUES) begin
      fail($sformatf("out_queue %0d out of range", queue));
      return 0;
    end
    if (order_active) begin
      if (order.size() == 0) begin
        fail($sformatf("packet on queue %0d after the batch ended", queue));
        return 0;
      end
      id = order.pop_front();
      order_active = order.size() != 0;
      if (packet_queue[id] != queue) fail($sformatf("order: queue %0d sent, expected packet %0d of queue %0d",
                                                    queue, id, packet_queue[id]));
      void'(expected[packet_queue[id]].pop_front());
      return id;
    end
    if (expected[queue].size() == 0) begin
      fail($sformatf("packet on queue %0d, which holds none", queue));
      return 0;
    end
    return expected[queue].pop_front();
  endfunction

  // In the reset_skew run every packet is one word, which names it. Packets
  // passed over in their queue's list are taken as lost in a port reset and
  // are settled after the drain, so a packet that leaves twice, or after a
  // later one of its queue, is still seen.
  bit skip_lost = 1'b0;
  int trial_ids [$];
  bit packet_delivered [int];

  function automatic int match_word(int queue, logic [31:0] data);
    int places [$];
    if (queue >= NUM_QUEUES) begin
      fail($sformatf("out_queue %0d out of range", queue));
      return 0;
    end
    places = expected[queue].find_first_index(id) with (word_of(id, 0) == data);
    if (places.size() == 0) begin
      places = trial_ids.find_first(id) with (word_of(id, 0) == data);
      if (places.size() == 0)
        fail($sformatf("word %08h on queue %0d names no packet sent", data, queue));
      else if (packet_delivered.exists(places[0]))
        fail($sformatf("packet %0d of queue %0d sent twice", places[0], queue));
      else
        fail($sformatf("packet %0d of queue %0d sent after a later packet of its queue", places[0], queue));
      return 0;
    end
    repeat (places[0]) void'(expected[queue].pop_front());
    return expected[queue].pop_front();
  endfunction

  // ===========================================================================
  // Port processes
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Ingress driver
  // ---------------------------------------------------------------------------

  int ingress_gap_pct = 0;
  int ingress_withdraw_pct = 0;
  int ingress_id = 0;
  int ingress_index = 0;
  int ingress_need;
  bit ingress_hold = 1'b0;
  bit budget_off = 1'b0;
  int words_taken = 0;

  // in_queue counts on the first word only, and nothing counts while in_valid
  // is low, so both carry noise there.
  always @(posedge clk_port) begin
    if (in_valid && in_ready) begin
      words_taken++;

      // A packet that joins a batch while it drains makes its order unknown,
      // and only the order within each queue is checked from then on.
      if (in_eop && packet_kind[ingress_id] == NORMAL) begin
        expected[packet_queue[ingress_id]].push_back(ingress_id);
        order_active = 1'b0;
        batch_sent   = 1'b0;
        order.delete();
      end
      ingress_index++;
      if (ingress_index == packet_length[ingress_id]) ingress_id = 0;
      in_valid <= 1'b0;
    end

    if ((!in_valid || in_ready || pick(1, 100) <= ingress_withdraw_pct) && !ingress_hold) begin
      if (ingress_id == 0 && plan.size() != 0) begin
        ingress_need = packet_kind[plan[0]] == NORMAL ? cells_of(packet_length[plan[0]]) : 0;
        if (budget_off || cells_outstanding + ingress_need <= CELL_BUDGET) begin
          ingress_id    = plan.pop_front();
          ingress_index = 0;
          cells_outstanding += ingress_need;
        end
      end
      if (ingress_id != 0 && pick(1, 100) > ingress_gap_pct) begin
        in_valid <= 1'b1;
        in_data  <= word_of(ingress_id, ingress_index);
        in_sop   <= ingress_index == 0 && packet_kind[ingress_id] != STRAY;
        in_eop   <= ingress_index == packet_length[ingress_id] - 1 && packet_kind[ingress_id] != CUT;
        in_queue <= ingress_index == 0 ? 7'(packet_queue[ingress_id]) : 7'(pick(0, 127));
      end else begin
        in_valid <= 1'b0;
        in_data  <= 32'(pick(0, 32'h7FFF_FFFF));
        in_sop   <= 1'(pick(0, 1));
        in_eop   <= 1'(pick(0, 1));
        in_queue <= 7'(pick(0, 127));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Egress monitor
  // ---------------------------------------------------------------------------

  int egress_stall_pct = 0;
  int egress_id = 0;
  int egress_index = 0;
  bit egress_held = 1'b0;
  logic [41:0] egress_word;

  always @(posedge clk_port) begin
    if (egress_held && rst_port_n && rst_core_n && {out_valid, out_queue, out_sop, out_eop, out_data} !== egress_word)
      fail($sformatf("egress word changed before it was taken: %011h, then %011h", egress_word,
                     {out_valid, out_queue, out_sop, out_eop, out_data}));
    egress_held = out_valid && !out_ready;
    egress_word = {out_valid, out_queue, out_sop, out_eop, out_data};

    if (out_valid && out_ready) begin
      if (out_sop) begin
        if (egress_id > 0) fail($sformatf("packet %0d ended without eop", egress_id));
        egress_id    = skip_lost ? match_word(int'(out_queue), out_data) : match_packet(int'(out_queue));
        egress_index = 0;
      end else if (egress_id == 0) begin
        fail($sformatf("word %08h without sop on queue %0d", out_data, out_queue));
        egress_id = -1;
      end

      if (egress_id > 0) begin
        if (int'(out_queue) != packet_queue[egress_id])
          fail($sformatf("packet %0d word %0d: out_queue %0d, expected %0d", egress_id, egress_index,
                         out_queue, packet_queue[egress_id]));
        if (out_data !== word_of(egress_id, egress_index))
          fail($sformatf("packet %0d word %0d: %08h, expected %08h", egress_id, egress_index,
                         out_data, word_of(egress_id, egress_index)));
        if (out_eop !== (egress_index == packet_length[egress_id] - 1))
          fail($sformatf("packet %0d word %0d: eop %0b", egress_id, egress_index, out_eop));
        egress_index++;
      end

      if (out_eop) begin
        if (egress_id > 0) begin
          cells_outstanding -= cells_of(packet_length[egress_id]);
          packet_delivered[egress_id] = 1'b1;
          delivered++;
          last_delivered_queue = packet_queue[egress_id];
        end
        egress_id = 0;
      end
    end

    out_ready <= pick(1, 100) > egress_stall_pct;
  end

  // ---------------------------------------------------------------------------
  // Configuration port
  // ---------------------------------------------------------------------------

  localparam logic [11:0] GLOBAL = 12'h800;

  localparam int CONTROL   = 0;
  localparam int FREE      = 1;
  localparam int STRAYS    = 2;
  localparam int INVALIDS  = 3;
  localparam int DROPS     = 4;
  localparam int DISCARDS  = 5;
  localparam int SIZES     = 6;

  localparam int QUANTUM   = 0;
  localparam int DEFICIT   = 1;
  localparam int PACKETS   = 2;
  localparam int HEAD      = 3;

  localparam logic [31:0] SIZES_VALUE = {12'(MAX_WORDS), 12'(NUM_CELLS), 8'(NUM_QUEUES)};

  function automatic logic [11:0] queue_register(int queue, int register);
    return 12'(queue << 4 | register);
  endfunction

  // Requests wait in a list and one process makes the handshakes, so that
  // the ports are sampled on the clock edge exactly as the design samples them.
  logic        request_write   [$];
  logic [11:0] request_address [$];
  logic [31:0] request_data    [$];
  logic [31:0] responses       [$];
  int          requests_made  = 0;
  int          requests_taken = 0;

  bit read_outstanding = 1'b0;

  always @(posedge clk_port) begin
    if (read_outstanding && cfg_ready) fail("cfg_ready high while a read is outstanding");
    if (cfg_rvalid && !read_outstanding) fail("cfg_rvalid without a read");
    if (cfg_rvalid) read_outstanding = 1'b0;
    if (!rst_port_n || !rst_core_n) read_outstanding = 1'b0;

    if (cfg_valid && cfg_ready) begin
      requests_taken++;
      if (!cfg_write) read_outstanding = 1'b1;
      cfg_valid <= 1'b0;
    end
    if (cfg_rvalid) responses.push_back(cfg_rdata);

    if ((!cfg_valid || cfg_ready) && request_write.size() != 0) begin
      cfg_valid <= 1'b1;
      cfg_write <= request_write.pop_front();
      cfg_addr  <= request_address.pop_front();
      cfg_wdata <= request_data.pop_front();
    end
  end

  task automatic cfg_write_register(logic [11:0] address, logic [31:0] value);
    request_write.push_back(1'b1);
    request_address.push_back(address);
    request_data.push_back(value);
    requests_made++;
    while (requests_taken != requests_made) @(posedge clk_port);
  endtask

  task automatic cfg_read_register(logic [11:0] address, output logic [31:0] value);
    int wait_cycles = 0;
    request_write.push_back(1'b0);
    request_address.push_back(address);
    request_data.push_back('0);
    requests_made++;
    while (responses.size() == 0) begin
      @(posedge clk_port);
      if (++wait_cycles > 500) begin
        fail($sformatf("no response to the read of %03h", address));
        value = 'x;
        return;
      end
    end
    value = responses.pop_front();
  endtask

  function automatic void cfg_post_write(logic [11:0] address, logic [31:0] value);
    request_write.push_back(1'b1);
    request_address.push_back(address);
    request_data.push_back(value);
    requests_made++;
  endfunction

  function automatic void cfg_post_read(logic [11:0] address);
    request_write.push_back(1'b0);
    request_address.push_back(address);
    request_data.push_back('0);
    requests_made++;
  endfunction

  task automatic check_register(logic [11:0] address, logic [31:0] wanted, string what);
    logic [31:0] value;
    cfg_read_register(address, value);
    expect_value(what, value, wanted);
  endtask

  task automatic set_quantum(int queue, int value);
    cfg_write_register(queue_register(queue, QUANTUM), 32'(value));
    quantum_model[queue] = value;
  endtask

  task automatic set_enable(bit enable);
    cfg_write_register(GLOBAL | CONTROL, 32'(enable));
    enable_model = enable;
  endtask

  // ---------------------------------------------------------------------------
  // Ports in reset
  // ---------------------------------------------------------------------------

  // Edges of clk_port since each reset input last rose
  int port_reset_edges = 100;
  int core_reset_edges = 100;

  always @(posedge clk_port) begin
    port_reset_edges <= rst_port_n ? port_reset_edges + 1 : 0;
    core_reset_edges <= rst_core_n ? core_reset_edges + 1 : 0;
    if (!rst_port_n || !rst_core_n || port_reset_edges < RESET_EDGES || core_reset_edges < RESET_EDGES) begin
      if (in_ready !== 1'b0)  fail($sformatf("in_ready %b in reset", in_ready));
      if (out_valid !== 1'b0) fail($sformatf("out_valid %b in reset", out_valid));
      if (cfg_ready !== 1'b0) fail($sformatf("cfg_ready %b in reset", cfg_ready));
      if (cfg_rvalid !== 1'b0) fail($sformatf("cfg_rvalid %b in reset", cfg_rvalid));
    end
  end

  // ===========================================================================
  // Sequencing
  // ===========================================================================

  task automatic port_cycles(int count);
    repeat (count) @(posedge clk_port);
  endtask

  task automatic start_up();
    port_cycles(4);
    rst_core_n <= 1'b1;
    rst_port_n <= 1'b1;
    port_cycles(8);
  endtask

  task automatic wait_sent(int limit_cycles = 20000);
    int cycles = 0;
    while (plan.size() != 0 || ingress_id != 0 || in_valid) begin
      @(posedge clk_port);
      if (++cycles > limit_cycles) begin
        fail($sformatf("ingress stalled with %0d packets planned", plan.size()));
        break;
      end
    end
  endtask

  task automatic wait_drained(int limit_cycles = 40000);
    int cycles = 0;
    wait_sent(limit_cycles);
    while (backlog() != 0 || egress_id > 0) begin
      @(posedge clk_port);
      if (++cycles > limit_cycles) begin
        fail($sformatf("traffic did not drain: %0d packets queued", backlog()));
        break;
      end
    end
    if (!batch_sent) last_served = last_delivered_queue;
    batch_sent = 1'b0;
  endtask

  // Until every packet of the batch's order has left, with packets of stopped
  // queues still queued
  task automatic wait_batch(int limit_cycles = 40000);
    int cycles = 0;
    while (order.size() != 0 || egress_id > 0) begin
      @(posedge clk_port);
      if (++cycles > limit_cycles) begin
        fail($sformatf("batch did not drain: %0d packets left", order.size()));
        break;
      end
    end
  endtask

  // Committed packets are seen in the queue registers a few cycles after
  // their last word, so each queue is polled until its count is reached.
  task automatic wait_committed(int queue);
    logic [31:0] value;
    int tries = 0;
    do begin
      cfg_read_register(queue_register(queue, PACKETS), value);
      if (++tries > 50) begin
        fail($sformatf("queue %0d holds %0d packets, expected %0d", queue, value, expected[queue].size()));
        break;
      end
    end while (value != expected[queue].size());
  endtask

  // Only with the scheduler stopped between batches, when every deficit is 0
  task automatic check_queue(int queue);
    int head = expected[queue].size() != 0 ? packet_length[expected[queue][0]] : 0;
    check_register(queue_register(queue, QUANTUM), quantum_model[queue], $sformatf("quantum of queue %0d", queue));
    check_register(queue_register(queue, DEFICIT), 0, $sformatf("deficit of queue %0d", queue));
    check_register(queue_register(queue, PACKETS), expected[queue].size(), $sformatf("packets of queue %0d", queue));
    check_register(queue_register(queue, HEAD), head, $sformatf("head length of queue %0d", queue));
  endtask

  task automatic check_counters();
    int used = 0;
    for (int q = 0; q < NUM_QUEUES; q++) used += queued_cells(q);
    check_register(GLOBAL | FREE, NUM_CELLS - used, "free cells");
    check_register(GLOBAL | STRAYS, stray_model, "stray words");
    check_register(GLOBAL | INVALIDS, invalid_model, "invalid packets");
    check_register(GLOBAL | DROPS, dropped_model, "dropped packets");
    check_register(GLOBAL | DISCARDS, discarded_model, "discarded packets");
  endtask

  // A batch is queued with the scheduler stopped, checked in the queue
  // registers, and then sent in the order that the model predicts. Its
  // packets take at most three quarters of the cells.
  task automatic load_batch(int queues [$], int packets, int min_words, int max_words,
                            int cell_limit = CELL_BUDGET);
    int cells = 0;
    set_enable(1'b0);
    budget_off = 1'b1;
    repeat (packets) begin
      int length = pick(min_words, max_words);
      if (cells + cells_of(length) > cell_limit) break;
      cells += cells_of(length);
      void'(add_packet(queues[pick(0, queues.size() - 1)], length));
    end
    wait_sent();
    foreach (queues[i]) wait_committed(queues[i]);
  endtask

  task automatic release_batch();
    budget_off = 1'b0;
    predict_order();
    set_enable(1'b1);
  endtask

  // With out_ready held low the egress FIFO fills, and the scheduler takes
  // only the packets in it, the one being read and two more.
  task automatic release_held(int queues [$]);
    int words = 0, fitted = 0, queued = 0, held = 0;
    int stall = egress_stall_pct;
    logic [31:0] value;
    egress_stall_pct = 100;
    release_batch();
    port_cycles(200);
    foreach (order[i]) begin
      words += packet_length[order[i]];
      if (words > FIFO_DEPTH) break;
      fitted++;
    end
    foreach (queues[i]) begin
      queued += expected[queues[i]].size();
      cfg_read_register(queue_register(queues[i], PACKETS), value);
      held += value;
    end
    expect_value("packets taken with out_ready low", queued - held, fitted + 3 < queued ? fitted + 3 : queued);
    egress_stall_pct = stall;
    wait_drained();
  endtask

  // Trains of packets go to a window of eight queues, which slides over all
  // of them, so that queues hold several packets and the descriptor table is
  // used.
  task automatic steady_traffic(int duration_ns, int min_words, int max_words, real step_ns = 300.0);
    realtime start = $realtime;
    int window = 8;
    while ($realtime < start + duration_ns) begin
      if (plan.size() < 4) begin
        int base = int'(($realtime - start) / step_ns) * window / 2;
        int queue = (base + pick(0, window - 1)) % NUM_QUEUES;
        repeat (pick(2, 4)) void'(add_packet(queue, pick(min_words, max_words)));
      end
      @(posedge clk_port);
    end
  endtask

  task automatic set_quanta(int low, int high);
    for (int q = 0; q < NUM_QUEUES; q++) set_quantum(q, pick(low, high));
  endtask

  function automatic void pick_queues(output int queues [$], input int count);
    queues.delete();
    while (queues.size() < count) begin
      int queue = pick(0, NUM_QUEUES - 1);
      bit taken = 1'b0;
      foreach (queues[i]) taken |= queues[i] == queue;
      if (!taken) queues.push_back(queue);
    end
  endfunction

  // ===========================================================================
  // Tests
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Smoke
  // ---------------------------------------------------------------------------

  task automatic run_smoke();
    int queues [$];

    // Registers after reset
    check_register(GLOBAL | SIZES, SIZES_VALUE, "sizes");
    check_register(GLOBAL | 12'h050 | SIZES, SIZES_VALUE, "sizes with queue bits set");
    check_register(GLOBAL | CONTROL, {30'd0, mode_half, 1'b1}, "control");
    check_counters();
    check_queue(0);
    check_queue(NUM_QUEUES - 1);

    // Reserved registers, queues out of range and bits beyond a field
    for (int r = SIZES + 1; r < 16; r++) check_register(GLOBAL | 12'(r), 0, $sformatf("global register %0d", r));
    for (int r = HEAD + 1; r < 16; r++) check_register(queue_register(1, r), 0, $sformatf("queue register %0d", r));
    for (int r = QUANTUM; r <= HEAD; r++) begin
      check_register(queue_register(NUM_QUEUES, r), 0, $sformatf("register %0d of queue %0d", r, NUM_QUEUES));
      check_register(queue_register(127, r), 0, $sformatf("register %0d of queue 127", r));
    end
    cfg_write_register(queue_register(NUM_QUEUES, QUANTUM), 32'd5);
    cfg_write_register(queue_register(127, QUANTUM), 32'd6);
    cfg_write_register(queue_register(0, DEFICIT), 32'd7);
    cfg_write_register(queue_register(0, 8), 32'd8);
    cfg_write_register(GLOBAL | FREE, 32'd9);
    cfg_write_register(GLOBAL | 12'd8, 32'd0);
    cfg_post_write(queue_register(2, QUANTUM), 32'd11);
    cfg_post_write(queue_register(2, QUANTUM), 32'hFFFF_FC00 | 32'd37);
    set_quantum(2, 37);
    check_queue(0);
    check_queue(2);
    check_register(queue_register(NUM_QUEUES - 1, QUANTUM), MAX_WORDS, "quantum of the last queue");
    check_register(GLOBAL | FREE, NUM_CELLS, "free cells");
    cfg_write_register(GLOBAL | CONTROL, 32'hFFFF_FFFE);
    check_register(GLOBAL | CONTROL, {30'd0, mode_half, 1'b0}, "control with the scheduler stopped");
    set_enable(1'b1);

    // One packet through
    void'(add_packet(0, 1));
    wait_drained();
    check_queue(0);

    // Two packets in every queue, each with its own quantum, some of them
    // below the packet lengths
    set_enable(1'b0);
    budget_off = 1'b1;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      set_quantum(q, pick(0, 3) == 0 ? pick(1, 8) : pick(9, 1023));
      repeat (2) void'(add_packet(q, pick(1, 12)));
    end
    wait_sent();
    for (int q = 0; q < NUM_QUEUES; q++) begin
      wait_committed(q);
      check_register(queue_register(q, QUANTUM), quantum_model[q], $sformatf("quantum of queue %0d", q));
      check_register(queue_register(q, HEAD), packet_length[expected[q][0]], $sformatf("head length of queue %0d", q));
    end
    check_counters();
    release_batch();
    wait_drained();

    // Lengths around the cell size, on the first and last queues
    queues = '{0, 1, 2, NUM_QUEUES - 1};
    set_enable(1'b0);
    budget_off = 1'b1;
    foreach (queues[i]) set_quantum(queues[i], 8 + 4 * i);
    foreach (queues[i]) foreach (queues[j]) void'(add_packet(queues[i], 1 + 4 * j + i));
    void'(add_packet(1, MAX_WORDS));
    void'(add_packet(NUM_QUEUES - 1, 4));
    wait_sent();
    foreach (queues[i]) wait_committed(queues[i]);
    foreach (queues[i]) check_queue(queues[i]);
    check_counters();

    release_held(queues);
    set_enable(1'b0);
    foreach (queues[i]) check_queue(queues[i]);
    check_counters();

    // Two rounds of one-word packets, a little over one egress FIFO apart
    repeat (2) begin
      load_batch(queues, FIFO_DEPTH + 4, 1, 1);
      release_held(queues);
    end

    // One short packet at a time in each queue, with a quantum of 1, so that
    // the search wraps around to every queue in turn
    for (int q = 0; q < NUM_QUEUES; q++) set_quantum(q, 1);
    set_enable(1'b1);
    for (int q = 0; q < NUM_QUEUES; q++) begin
      void'(add_packet(q, pick(2, 5)));
      wait_drained(2000);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Stalls, errors and a full buffer
  // ---------------------------------------------------------------------------

  task automatic run_stalls();
    int queues [$];
    int stopped, free;

    ingress_gap_pct      = 30;
    ingress_withdraw_pct = 10;
    egress_stall_pct     = 40;

    // Batches with quanta below and above the packet lengths, and the
    // scheduler stopped and started while they drain
    repeat (3) begin
      pick_queues(queues, pick(3, 6));
      foreach (queues[i]) set_quantum(queues[i], pick(1, 3) * pick(4, 40));
      load_batch(queues, pick(10, 20), 1, 48);
      foreach (queues[i]) check_queue(queues[i]);
      release_batch();
      repeat (4) begin
        port_cycles(pick(20, 80));
        cfg_write_register(GLOBAL | CONTROL, 32'd0);
        port_cycles(pick(5, 40));
        cfg_write_register(GLOBAL | CONTROL, 32'd1);
      end
      wait_drained();
    end

    // A queue with a quantum of 0 is passed over until it gets a quantum
    pick_queues(queues, 4);
    stopped = queues[0];
    set_quantum(stopped, 0);
    foreach (queues[i]) if (i != 0) set_quantum(queues[i], pick(4, 40));
    load_batch(queues, 16, 1, 24);
    if (expected[stopped].size() == 0) void'(add_packet(stopped, 3));
    wait_sent();
    wait_committed(stopped);
    release_batch();
    wait_batch();
    set_enable(1'b0);
    foreach (queues[i]) check_queue(queues[i]);
    set_quantum(stopped, pick(1, 8));
    release_batch();
    wait_drained();

    // Packets that must be dropped, between good ones
    void'(add_packet(3 % NUM_QUEUES, 5));
    void'(add_packet(0, 3, STRAY));
    void'(add_packet(1, 6));
    void'(add_packet(NUM_QUEUES, 4, INVALID));
    void'(add_packet(127, 2, INVALID));
    void'(add_packet(2, 9, CUT));
    void'(add_packet(2, 7));
    void'(add_packet(4 % NUM_QUEUES, MAX_WORDS + 3, LONG));
    void'(add_packet(4 % NUM_QUEUES, MAX_WORDS));
    void'(add_packet(5 % NUM_QUEUES, 1, STRAY));
    void'(add_packet(5 % NUM_QUEUES, MAX_WORDS + 1, LONG));
    void'(add_packet(6 % NUM_QUEUES, 1));
    wait_drained();
    check_counters();

    // Full buffer: a packet that runs out of cells part way is dropped and
    // frees its cell for the next, and one that finds no cell at all is
    // dropped too
    ingress_gap_pct = 0;
    set_enable(1'b0);
    budget_off = 1'b1;
    pick_queues(queues, 4);
    free = NUM_CELLS - 1;
    while (free != 0) begin
      int length = free >= MAX_WORDS / 4 ? MAX_WORDS : 4 * free;
      void'(add_packet(queues[pick(0, 3)], length));
      free -= cells_of(length);
    end
    void'(add_packet(queues[1], 9, LONG));
    void'(add_packet(queues[2], 4));
    void'(add_packet(queues[3], 2, LONG));
    wait_sent();
    foreach (queues[i]) wait_committed(queues[i]);
    check_counters();
    release_batch();
    wait_drained();
    check_counters();

    // Random traffic with the scheduler running, and reads of the scheduler's
    // registers meanwhile. The quanta hold still, and a deficit stays below
    // the quantum plus the longest packet.
    ingress_gap_pct = 30;
    fork
      steady_traffic(3000, 1, MAX_WORDS / 4, 150.0);
      repeat (60) begin
        int queue = pick(0, NUM_QUEUES - 1);
        logic [31:0] value;
        cfg_read_register(queue_register(queue, QUANTUM), value);
        expect_value($sformatf("quantum of queue %0d", queue), value, quantum_model[queue]);
        cfg_read_register(queue_register(queue, DEFICIT), value);
        if (value >= quantum_model[queue] + MAX_WORDS)
          fail($sformatf("deficit of queue %0d is %0d with a quantum of %0d", queue, value, quantum_model[queue]));
      end
    join
    wait_drained();
    set_enable(1'b0);
    for (int q = 0; q < NUM_QUEUES; q += NUM_QUEUES / 8) check_queue(q);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Reset of one domain in mid-traffic
  // ---------------------------------------------------------------------------

  // The reset comes while a long packet is arriving on the ingress port and
  // a batch is leaving on the egress port, with a configuration read in
  // flight. The rest of the long packet is sent after the reset, and its
  // first word, a read and a new packet are offered from the first cycle.
  task automatic run_reset(bit port_side);
    int queues [$];
    int long_id, first_id, taken, left, edges;

    ingress_gap_pct  = 10;
    egress_stall_pct = 30;

    // The batch opens with a longest packet, and the long packet on the
    // ingress port starts once that one is going out, with two more packets
    // chosen behind it.
    pick_queues(queues, 5);
    queues.sort() with ((item - last_served - 1 + NUM_QUEUES) % NUM_QUEUES);
    set_enable(1'b0);
    foreach (queues[i]) set_quantum(queues[i], i == 0 ? MAX_WORDS : pick(8, 64));
    budget_off = 1'b1;
    void'(add_packet(queues[0], MAX_WORDS));
    load_batch(queues, 16, 2, 16, CELL_BUDGET - MAX_WORDS / 2);
    foreach (queues[i]) check_queue(queues[i]);
    release_batch();

    while (!(egress_id > 0 && packet_length[egress_id] - egress_index > RESET_MARGIN + 30
             && order.size() >= 2)) @(posedge clk_port);
    long_id = add_packet(queues[1], MAX_WORDS);
    packet_kind[long_id] = BROKEN;
    while (!(ingress_id == long_id && ingress_index > RESET_MARGIN)) @(posedge clk_port);

    // The scheduler is stopped just before the reset, which tells a port
    // reset (the enable is kept) from a core reset (it returns to 1). A
    // quantum write and a read are still in the configuration FIFO when the
    // reset comes, and both must be lost.
    set_enable(1'b0);
    port_cycles(8);
    cfg_post_write(queue_register(queues[3], QUANTUM), 32'(quantum_model[queues[3]] + 1));
    cfg_post_read(GLOBAL | SIZES);
    do begin
      @(posedge clk_port);
      #0.1;
    end while (requests_taken != requests_made);
    #(port_period / 4.0);
    if (!(egress_id > 0 && packet_length[egress_id] - egress_index > RESET_MARGIN && ingress_id == long_id
          && order.size() >= 2))
      fail("the reset did not come in mid-packet on both ports with packets chosen");

    if (port_side) rst_port_n = 1'b0;
    else           rst_core_n = 1'b0;

    // Fate of the traffic in flight
    ingress_hold = 1'b1;
    in_valid     = 1'b0;
    cells_outstanding -= cells_of(packet_length[egress_id]);
    left = packet_length[egress_id] - egress_index;
    egress_id = 0;
    if (port_side) begin
      dropped_model++;
      discarded_model++;
    end else begin
      reset_model();
    end

    // A port reset outlasts the discarded packet's reads, after which the
    // egress engine must still leave the chosen packets alone.
    port_cycles(port_side ? 3 * left + pick(10, 20) : pick(3, 8));
    #(port_period / 4.0);
    left = packet_length[long_id] - ingress_index;
    stray_model += left;
    first_id = add_packet(queues[2], 5);
    ingress_hold = 1'b0;
    cfg_post_read(GLOBAL | CONTROL);
    @(posedge clk_port);
    #(port_period / 2.0);
    taken = words_taken;
    if (responses.size() != 0) fail("a read in flight was answered across the reset");
    if (port_side) rst_port_n = 1'b1;
    else           rst_core_n = 1'b1;

    // Nothing moves until the second edge after the release, and the offered
    // word and read go at some edge after it.
    repeat (RESET_EDGES) @(posedge clk_port);
    #(port_period / 4.0);
    if (words_taken != taken) fail("a word was taken before in_ready could rise");
    edges = RESET_EDGES;
    while (words_taken == taken || requests_taken != requests_made) begin
      @(posedge clk_port);
      #(port_period / 4.0);
      if (++edges > 50) begin
        fail("the word or read offered in the first cycle after the reset was never taken");
        break;
      end
    end
    $display("first word and read after the reset taken by edge %0d", edges);
    while (responses.size() == 0) @(posedge clk_port);
    expect_value("control after the reset", responses.pop_front(), {30'd0, mode_half, enable_model});
    foreach (queues[i]) check_register(queue_register(queues[i], QUANTUM), quantum_model[queues[i]],
                                       $sformatf("quantum of queue %0d after the reset", queues[i]));
    set_enable(1'b1);

    wait_drained();
    set_enable(1'b0);
    check_counters();
    foreach (queues[i]) check_queue(queues[i]);

    // A second batch and random traffic after the reset
    load_batch(queues, 12, 1, 30);
    release_batch();
    wait_drained();
    steady_traffic(2000, 1, 24);
    wait_drained();
    set_enable(1'b0);
    check_counters();
    foreach (queues[i]) check_queue(queues[i]);

    // Short resets while a read of a queue register is inside the core. A
    // read answered before the reset is taken, and none may be answered after.
    for (int wait_edges = 0; wait_edges < 8; wait_edges++) begin
      cfg_post_read(queue_register(queues[wait_edges % 5], wait_edges % 2 ? QUANTUM : PACKETS));
      while (requests_taken != requests_made) @(posedge clk_port);
      repeat (wait_edges) @(posedge clk_port);
      #(port_period / 4.0);
      if (port_side) rst_port_n = 1'b0;
      else           rst_core_n = 1'b0;
      port_cycles(3);
      if (port_side) rst_port_n = 1'b1;
      else           rst_core_n = 1'b1;
      if (!port_side) reset_model();
      port_cycles(20);
      responses.delete();
    end
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Configuration write at the release of a reset
  // ---------------------------------------------------------------------------

  // A quantum write and a control write are offered through each reset, so
  // that they are taken at the first edges that allow them. The port clock
  // is changed inside the core resets, because the ratio of the two clocks
  // sets where the write meets the start of the scheduler. The last ratio is
  // the usual one, so the run ends on it.
  task automatic run_reset_quantum();
    real ratios [6] = '{1.0 / 3.0, 0.5, 1.0, 1.5, 3.0, 1.0073};
    int resets = 0, lost = 0;

    foreach (ratios[r]) begin
      for (int trial = 0; trial < 8; trial++) begin
        bit port_side = trial == 7;
        int queue = pick(0, NUM_QUEUES - 1);
        int value = pick(1, MAX_WORDS - 1);
        logic [31:0] seen;

        @(posedge clk_port);
        #(port_period * pick(10, 90) / 100.0);
        if (port_side) begin
          rst_port_n = 1'b0;
        end else begin
          rst_core_n = 1'b0;
          reset_model();
          port_period = core_period * ratios[r];
        end
        cfg_post_write(queue_register(queue, QUANTUM), 32'(value));
        cfg_post_write(GLOBAL | CONTROL, 32'd1);
        quantum_model[queue] = value;
        enable_model = 1'b1;

        repeat (pick(3, 8)) @(posedge clk_core);
        #(core_period * pick(5, 95) / 100.0);
        if (port_side) rst_port_n = 1'b1;
        else           rst_core_n = 1'b1;
        resets++;

        cfg_read_register(queue_register(queue, QUANTUM), seen);
        if (seen !== 32'(value)) begin
          lost++;
          $display("quantum of queue %0d is %0d after a %s reset with clk_port at %0.3f ns, expected the %0d written at the release",
                   queue, seen, port_side ? "port" : "core", port_period, value);
        end
        check_register(GLOBAL | CONTROL, {30'd0, mode_half, 1'b1}, "control after the reset");
      end
    end
    if (lost != 0) fail($sformatf("quantum write lost after %0d of %0d resets", lost, resets));
  endtask

  // ---------------------------------------------------------------------------
  // Packet right behind a dropped one
  // ---------------------------------------------------------------------------

  // A filler queue with a quantum of 0 holds every cell but those of one
  // longest packet, and a top-up packet then leaves exactly the free cells
  // that the dropped packet takes. The next packet starts in the cycle after
  // the dropped one ends and must wait for those cells to return.
  task automatic run_drop_next();
    int spare = MAX_WORDS / 4;
    int filler = 0;
    int trials = 0, failures = 0;
    int sizes [$];

    ingress_gap_pct  = 0;
    egress_stall_pct = 0;

    // Filler
    set_enable(1'b0);
    set_quantum(filler, 0);
    budget_off = 1'b1;
    repeat ((NUM_CELLS - spare) / spare) void'(add_packet(filler, MAX_WORDS));
    wait_sent();
    wait_committed(filler);
    check_counters();

    for (int free = 1; free <= spare; free += free < 8 ? 1 : spare / 16) sizes.push_back(free);

    for (int shape = 0; shape < 2; shape++) begin
      foreach (sizes[i]) begin
        int free = sizes[i];
        int queue = pick(1, NUM_QUEUES - 1);
        int length = i % 3 == 0 ? 4 * free : i % 3 == 1 ? 1 : pick(1, 4 * free);
        string how = shape == 0 ? "last word beyond the free cells" : "cut short by the next in_sop";
        int dropped_id, next_packet, tries = 0;
        logic [31:0] held, drops;

        if (shape == 0 && 4 * free + 1 > MAX_WORDS) continue;

        // Top-up
        if (free < spare) void'(add_packet(queue, 4 * (spare - free) - pick(0, 3)));
        wait_sent();
        wait_committed(queue);
        check_register(GLOBAL | FREE, free, "free cells before the dropped packet");

        // Dropped packet and the next one, with no gap
        if (shape == 0) dropped_id = add_packet(pick(0, NUM_QUEUES - 1), 4 * free + 1, LONG);
        else            dropped_id = add_packet(pick(0, NUM_QUEUES - 1), 4 * free - pick(0, 3), CUT);
        next_packet = add_packet(queue, length);
        wait_sent();

        do begin
          cfg_read_register(queue_register(queue, PACKETS), held);
          tries++;
        end while (held != expected[queue].size() && tries < 50);
        cfg_read_register(GLOBAL | DROPS, drops);
        trials++;

        // A packet dropped with room for it is logged and taken out of the
        // model, so that the sweep goes on and the run names every case.
        if (held == expected[queue].size() - 1 && drops == dropped_model + 1) begin
          $display("packet %0d of %0d words right behind dropped packet %0d (%s, %0d cells free) was dropped too",
                   next_packet, length, dropped_id, how, free);
          void'(expected[queue].pop_back());
          dropped_model++;
          failures++;
        end else if (held != expected[queue].size() || drops != dropped_model) begin
          fail($sformatf("queue %0d holds %0d packets, expected %0d, with %0d dropped packets, expected %0d",
                         queue, held, expected[queue].size(), drops, dropped_model));
          return;
        end
        check_counters();

        // Drain all but the filler
        predict_order();
        set_enable(1'b1);
        wait_batch();
        set_enable(1'b0);
        check_counters();
      end
    end

    set_quantum(filler, MAX_WORDS);
    release_batch();
    wait_drained();
    check_counters();
    if (failures != 0) fail($sformatf("%0d of %0d packets right behind a dropped one were dropped with room for them",
                                      failures, trials));
  endtask

  // ---------------------------------------------------------------------------
  // Port reset just after a packet has left
  // ---------------------------------------------------------------------------

  // A short packet leaves with three more arriving right behind it, and the
  // port reset falls 0 to 2 cycles after its last word. Where each word of
  // the packets behind it was at that moment does not show at the ports, so
  // the counters may rise only as far as the packets that never left allow.
  // Every tenth trial resets in the middle of a long packet instead, which
  // must count exactly one discarded packet.
  localparam int AFTER_EOP_TRIALS = 300;

  task automatic run_reset_after_eop();
    int clean = 0, cut_trials = 0;

    ingress_gap_pct  = 0;
    egress_stall_pct = 0;
    budget_off       = 1'b1;

    for (int trial = 0; trial < AFTER_EOP_TRIALS; trial++) begin
      bit cut = trial % 10 == 9;
      int delay = pick(0, 2);
      int queues [$];
      int ids [$];
      int first, broken = 0, lost = 0, cycles = 0, tries = 0, words_left = 0;
      int discard_rise, drop_rise;
      real offset;
      logic [31:0] free, discards, drops, strays;

      // First packet and three behind it
      pick_queues(queues, 4);
      first = add_packet(queues[0], cut ? pick(RESET_MARGIN + 8, MAX_WORDS) : 4);
      ids.push_back(first);
      for (int i = 1; i < 4; i++) ids.push_back(add_packet(queues[i], pick(1, 8)));

      // Reset point
      if (cut) begin
        int index = pick(1, packet_length[first] - RESET_MARGIN - 1);
        do begin
          @(posedge clk_port);
          #0.1;
          if (++cycles > 5000) break;
        end while (!(egress_id == first && egress_index >= index));
        words_left = packet_length[first] - egress_index;
      end else begin
        do begin
          @(posedge clk_port);
          #0.1;
          if (++cycles > 5000) break;
        end while (!packet_delivered.exists(first));
        repeat (delay) @(posedge clk_port);
      end
      if (cycles > 5000) begin
        fail($sformatf("packet %0d did not leave", first));
        return;
      end
      offset = port_period * pick(10, 80) / 100.0;
      #(offset);

      rst_port_n   = 1'b0;
      ingress_hold = 1'b1;
      in_valid     = 1'b0;
      if (ingress_id != 0 && ingress_index > 0) begin
        broken = ingress_id;
        packet_kind[broken] = BROKEN;
        stray_model += packet_length[broken] - ingress_index;
      end
      egress_id = 0;

      port_cycles(pick(2, 8));
      #(offset);
      rst_port_n   = 1'b1;
      ingress_hold = 1'b0;

      // Drain, then settle the fates
      wait_sent();
      do begin
        cfg_read_register(GLOBAL | FREE, free);
        if (++tries > 100) begin
          fail($sformatf("free cells stay at %0d after a port reset, expected %0d", free, NUM_CELLS));
          return;
        end
      end while (free != NUM_CELLS);
      port_cycles(4 * FIFO_DEPTH + 10);
      if (egress_id != 0) fail($sformatf("packet %0d still leaving after the drain", egress_id));

      foreach (ids[i]) begin
        int queue = packet_queue[ids[i]];
        int places [$];
        if (ids[i] == broken || packet_delivered.exists(ids[i])) continue;
        lost++;
        places = expected[queue].find_first_index(id) with (id == ids[i]);
        if (places.size() != 0) expected[queue].delete(places[0]);
      end
      if (backlog() != 0) fail($sformatf("%0d packets still queued after the drain", backlog()));

      cfg_read_register(GLOBAL | DISCARDS, discards);
      cfg_read_register(GLOBAL | DROPS, drops);
      cfg_read_register(GLOBAL | STRAYS, strays);
      discard_rise = int'(discards) - discarded_model;
      drop_rise    = int'(drops) - dropped_model;
      expect_value("stray words", strays, stray_model);

      if (cut && discard_rise != 1)
        fail($sformatf("port reset with %0d words of packet %0d still to leave raised the discarded packets by %0d, expected 1",
                       words_left, first, discard_rise));
      else if (!cut && discard_rise > lost)
        fail($sformatf("port reset %0d cycles after packet %0d left whole raised the discarded packets by %0d, with %0d packets lost",
                       delay, first, discard_rise, lost));
      else if (discard_rise < 0 || discard_rise > 1 || drop_rise < 0 || drop_rise > 1
          || discard_rise + drop_rise > lost + (broken != 0))
        fail($sformatf("port reset raised the discarded packets by %0d and the dropped packets by %0d, with %0d packets lost and %0d cut on the ingress port",
                       discard_rise, drop_rise, lost, broken != 0));
      discarded_model += discard_rise;
      dropped_model   += drop_rise;

      if (cut) cut_trials++;
      else if (lost == 0 && broken == 0) clean++;
    end

    $display("%0d port resets after a last word, %0d of them with every packet delivered, %0d in mid-packet",
             AFTER_EOP_TRIALS - cut_trials, clean, cut_trials);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Port reset released late at the pins
  // ---------------------------------------------------------------------------

  // The input of u_port_reset is forced low until just after the first
  // clk_port edge that follows each rise of rst_port_n, so that the pins leave
  // a port reset one edge after the rest of the block sees its release. A
  // one-word packet and a read are offered through the release, and each must
  // be taken once. Packets lost in each reset are settled after a drain, as in
  // reset_after_eop. The port clock is changed inside core resets, as in
  // reset_quantum.
  localparam int SKEW_TRIALS = 12;

  // Packets that one port reset may lose: both ingress FIFO and egress FIFO
  // contents, the word in the ingress engine, and the egress engine's packet
  // and two reads in flight
  localparam int SKEW_LOST_LIMIT = 2 * FIFO_DEPTH + 4;

  // The force reaches inside dut, where the netlists have no such port, so it
  // is compiled only with PORT_RESET_SKEW defined.
`ifdef PORT_RESET_SKEW
`ifdef SMALL
  `define PORT_RESET dut.u_buffer.u_port_reset
`elsif DROP
  `define PORT_RESET dut.u_buffer.u_port_reset
`else
  `define PORT_RESET dut.u_port_reset
`endif

  task automatic release_port_late();
    bit late;
    force `PORT_RESET.async_rst_n = 1'b0;
    rst_port_n = 1'b1;
    @(posedge clk_port);
    #0.1;
    if (rst_port_n !== 1'b1 || `PORT_RESET.async_rst_n !== 1'b0)
      fail("the force did not hold u_port_reset alone in reset");
    release `PORT_RESET.async_rst_n;

    // Released on the third edge instead of the second
    @(posedge clk_port);
    #0.1;
    late = `PORT_RESET.sync_rst_n === 1'b0;
    @(posedge clk_port);
    #0.1;
    if (!late || `PORT_RESET.sync_rst_n !== 1'b1)
      fail("u_port_reset did not release at the third clk_port edge after rst_port_n rose");
  endtask

`undef PORT_RESET
`endif

  task automatic run_reset_skew();
    real ratios [6] = '{1.0 / 3.0, 0.5, 1.0, 1.5, 3.0, 1.0073};
    int resets = 0, lost_total = 0, lost_most = 0;

`ifndef PORT_RESET_SKEW
    fail("reset_skew needs the bench built with PORT_RESET_SKEW defined");
    return;
`endif

    skip_lost        = 1'b1;
    budget_off       = 1'b1;
    ingress_gap_pct  = 0;
    egress_stall_pct = 30;

    foreach (ratios[r]) begin
      // Clock ratio
      @(posedge clk_port);
      #(port_period / 2.0);
      rst_core_n = 1'b0;
      reset_model();
      port_period = core_period * ratios[r];
      repeat (pick(3, 8)) @(posedge clk_core);
      #(core_period * pick(5, 95) / 100.0);
      rst_core_n = 1'b1;
      port_cycles(RESET_EDGES + 8);

      for (int trial = 0; trial < SKEW_TRIALS; trial++) begin
        int count = pick(16, 40);
        int reset_after = pick(4, count / 2);
        int start_taken = words_taken;
        int lost = 0, tries = 0, cycles = 0, discard_rise, drop_rise;
        bit reading = 1'b1;
        logic [31:0] free, discards, drops, strays;

        trial_ids.delete();
        repeat (count) trial_ids.push_back(add_packet(pick(0, NUM_QUEUES - 1), 1));

        fork
          begin
            // Port reset in mid-traffic
            while (words_taken - start_taken < reset_after) @(posedge clk_port);
            #(port_period * pick(10, 90) / 100.0);
            rst_port_n = 1'b0;

            // A port reset shorter than three cycles of the slower clock can
            // pass the core unseen and is not allowed.
            #(3.0 * (port_period > core_period ? port_period : core_period));
            port_cycles(pick(1, 6));

            // Packet and read held at the pins
            if (!cfg_valid && request_write.size() == 0) cfg_post_read(GLOBAL | SIZES);
            @(posedge clk_port);
            #(port_period * pick(10, 90) / 100.0);
            if (!(in_valid && in_sop && in_eop && int'(in_queue) < NUM_QUEUES && cfg_valid && !cfg_write))
              fail("no one-word packet and read offered through the release");

`ifdef PORT_RESET_SKEW
            release_port_late();
`endif
            wait_sent();
            reading = 1'b0;
          end

          // Reads throughout
          while (reading) begin
            if (!cfg_valid && request_write.size() == 0) cfg_post_read(GLOBAL | SIZES);
            port_cycles(pick(1, 8));
          end
        join

        // Drain
        while (requests_taken != requests_made || read_outstanding) begin
          @(posedge clk_port);
          if (++cycles > 500) begin
            fail("reads still waiting 500 cycles after the traffic");
            return;
          end
        end
        foreach (responses[i]) expect_value("sizes", responses[i], SIZES_VALUE);
        responses.delete();

        // The last words must reach the core before the free cells are read.
        port_cycles(40);
        do begin
          cfg_read_register(GLOBAL | FREE, free);
          if (++tries > 100) begin
            fail($sformatf("free cells stay at %0d after a port reset, expected %0d", free, NUM_CELLS));
            return;
          end
        end while (free != NUM_CELLS);
        port_cycles(4 * FIFO_DEPTH + 10);

        // Packets lost in the reset
        foreach (trial_ids[i]) begin
          int queue = packet_queue[trial_ids[i]];
          int places [$];
          if (packet_delivered.exists(trial_ids[i])) continue;
          lost++;
          cells_outstanding--;
          places = expected[queue].find_first_index(id) with (id == trial_ids[i]);
          if (places.size() != 0) expected[queue].delete(places[0]);
        end
        if (backlog() != 0) fail($sformatf("%0d packets still queued after the drain", backlog()));
        if (lost > SKEW_LOST_LIMIT)
          fail($sformatf("port reset lost %0d packets, at most %0d expected", lost, SKEW_LOST_LIMIT));

        // Counters
        cfg_read_register(GLOBAL | DISCARDS, discards);
        cfg_read_register(GLOBAL | DROPS, drops);
        cfg_read_register(GLOBAL | STRAYS, strays);
        discard_rise = int'(discards) - discarded_model;
        drop_rise    = int'(drops) - dropped_model;
        expect_value("stray words", strays, stray_model);
        if (discard_rise < 0 || discard_rise > 1 || drop_rise < 0 || drop_rise > 1 || discard_rise + drop_rise > lost)
          fail($sformatf("port reset raised the discarded packets by %0d and the dropped packets by %0d, with %0d packets lost",
                         discard_rise, drop_rise, lost));
        discarded_model += discard_rise;
        dropped_model   += drop_rise;

        resets++;
        lost_total += lost;
        if (lost > lost_most) lost_most = lost;
      end
    end

    trial_ids.delete();
    check_counters();
    $display("%0d port resets released late at the pins, %0d packets lost in them, at most %0d in one",
             resets, lost_total, lost_most);
  endtask

  // ---------------------------------------------------------------------------
  // Workload
  // ---------------------------------------------------------------------------

  // Sign-off activity of each mode: steady traffic over every queue with all
  // SRAMs in use, and the quanta and status registers in use as well.
  task automatic run_workload();
    logic [31:0] value;
    realtime start;
    ingress_gap_pct  = 5;
    egress_stall_pct = 45;
    set_quanta(16, 300);
    start = $realtime;
    $display("FIGURE steady_start_ns %0d", int'(start));
    fork
      steady_traffic(8000, 1, 16);
      begin
        port_cycles(300);
        set_quanta(16, 300);
      end
      while ($realtime < start + 7000) begin
        port_cycles(pick(50, 150));
        cfg_read_register(pick(0, 1) ? GLOBAL | 12'(pick(0, 5)) : queue_register(pick(0, NUM_QUEUES - 1), pick(0, 5)), value);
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
      "smoke":                          run_smoke();
      "stalls":                         run_stalls();
      "reset_port":                     run_reset(1'b1);
      "reset_core":                     run_reset(1'b0);
      "workload_full", "workload_half": run_workload();
      "reset_quantum":                  run_reset_quantum();
      "drop_next":                      run_drop_next();
      "reset_after_eop":                run_reset_after_eop();
      "reset_skew":                     run_reset_skew();
      default: fail($sformatf("unknown test %s", test));
    endcase
    port_cycles(20);
    $display("%0d packets delivered in %0d core cycles", delivered, core_cycles);
    $display("FIGURE cycles %0d", core_cycles);
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  initial begin
    #1ms;
    $display("BENCH FAIL: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
