// =============================================================================
// packet_buffer.sv — two-clock packet buffer with DRR scheduler
// =============================================================================

module packet_buffer #(
  parameter int NUM_QUEUES       = 64,
  parameter int NUM_SRAMS        = 12,
  parameter int MAX_PACKET_WORDS = 256,
  parameter int QUEUE_ID_WIDTH   = 7
) (
  input  logic                      clk_port,
  // Also data into the synchronizer u_port_at_core
  /* verilator lint_off SYNCASYNCNET */
  input  logic                      rst_port_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                      clk_core,
  input  logic                      rst_core_n,
  input  logic                      mode_half,

  // Ingress
  input  logic                      in_valid,
  output logic                      in_ready,
  input  logic [31:0]               in_data,
  input  logic                      in_sop,
  input  logic                      in_eop,
  input  logic [QUEUE_ID_WIDTH-1:0] in_queue,

  // Egress
  output logic                      out_valid,
  input  logic                      out_ready,
  output logic [31:0]               out_data,
  output logic                      out_sop,
  output logic                      out_eop,
  output logic [QUEUE_ID_WIDTH-1:0] out_queue,

  // Configuration
  input  logic                      cfg_valid,
  output logic                      cfg_ready,
  input  logic                      cfg_write,
  input  logic [11:0]               cfg_addr,
  input  logic [31:0]               cfg_wdata,
  output logic                      cfg_rvalid,
  output logic [31:0]               cfg_rdata
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam bit FULL       = NUM_SRAMS == 12;
  localparam int DATA_SRAMS = FULL ? 8 : 1;
  localparam int NUM_CELLS  = FULL ? 512 : 64;
  localparam int CELL_W     = $clog2(NUM_CELLS);
  localparam int LEN_W      = $clog2(MAX_PACKET_WORDS + 1);
  localparam int QI         = $clog2(NUM_QUEUES);
  localparam int QW         = QUEUE_ID_WIDTH;
  localparam int QUANTUM_W  = 10;
  localparam int DEFICIT_W  = 11;
  localparam int STAT_W     = 16;
  localparam int FIFO_LOG2  = FULL ? 3 : 1;

  if (NUM_SRAMS != 12 && NUM_SRAMS != 2) begin : g_bad_srams
    $error("NUM_SRAMS must be 12 or 2");
  end
  if (NUM_QUEUES < 2 || NUM_QUEUES > (1 << QW)) begin : g_bad_queues
    $error("NUM_QUEUES must lie between 2 and 2**QUEUE_ID_WIDTH");
  end
  if (MAX_PACKET_WORDS < 1 || MAX_PACKET_WORDS > NUM_CELLS * 4 || MAX_PACKET_WORDS > 1023) begin : g_bad_length
    $error("MAX_PACKET_WORDS out of range");
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic port_rst_n, port_clear_n, core_at_port_rst_n, port_live_n, pins_live_n;
  logic core_rst_n, port_at_core_rst_n, core_live_n;

  pb_reset_sync u_port_reset      (.clk(clk_port), .async_rst_n(rst_port_n), .sync_rst_n(port_rst_n));
  pb_reset_sync u_core_at_port    (.clk(clk_port), .async_rst_n(rst_core_n), .sync_rst_n(core_at_port_rst_n));
  pb_reset_sync u_core_reset      (.clk(clk_core), .async_rst_n(rst_core_n), .sync_rst_n(core_rst_n));

  // The port logic leaves a port reset through u_port_clear, which takes the
  // pins' reset port_rst_n as data. The logic therefore never runs while the
  // pins are held, whatever the time at which the rise of rst_port_n reaches
  // u_port_reset, and its FIFO storage, which has no reset, never sees a
  // pointer or enable change between edges. Only the port pins follow
  // rst_port_n at once, through u_port_reset.
  pb_sync u_port_clear (.clk(clk_port), .rst_n(core_at_port_rst_n), .d(port_rst_n), .q(port_clear_n));

  // The core runs through a port reset, so it takes rst_port_n as data and
  // sees it assert and release on clk_core edges alone. Cleared by the core
  // reset, the synchronizer also holds the core side of the FIFOs in reset
  // with the rest of the core.
  pb_sync u_port_at_core (.clk(clk_core), .rst_n(core_rst_n), .d(rst_port_n), .q(port_at_core_rst_n));

  // Either reset clears both sides of every crossing FIFO.
  assign port_live_n = port_clear_n && core_at_port_rst_n;
  assign pins_live_n = port_rst_n && core_at_port_rst_n;
  assign core_live_n = port_at_core_rst_n;

  logic port_in_reset;
  assign port_in_reset = !port_at_core_rst_n;

  logic mode_half_core;
  pb_sync u_mode_sync (.clk(clk_core), .rst_n(core_rst_n), .d(mode_half), .q(mode_half_core));

  // ---------------------------------------------------------------------------
  // Crossing FIFOs
  // ---------------------------------------------------------------------------

  logic              ingress_valid, ingress_ready, ingress_room;
  logic [32+2+QW-1:0] ingress_word;

  // Words that the FIFO takes once the pins are held low are never read
  // before the core side's reset (pb_async_fifo), so the FIFO runs ungated.
  assign in_ready = ingress_room && pins_live_n;

  pb_async_fifo #(.WIDTH(32 + 2 + QW), .DEPTH_LOG2(FIFO_LOG2), .READ_SYNC_STAGES(3)) u_ingress_fifo (
    .wr_clk(clk_port), .wr_rst_n(port_live_n),
    .wr_valid(in_valid), .wr_ready(ingress_room), .wr_data({in_queue, in_sop, in_eop, in_data}),
    .wr_used(),
    .rd_clk(clk_core), .rd_rst_n(core_live_n),
    .rd_valid(ingress_valid), .rd_ready(ingress_ready), .rd_data(ingress_word)
  );

  logic                 egress_valid, egress_ready, egress_sop, egress_eop;
  logic [31:0]          egress_data;
  logic [QI-1:0]        egress_queue;
  logic [FIFO_LOG2:0]   egress_used;
  logic                 egress_offered;

  assign out_valid = egress_offered && pins_live_n;

  pb_async_fifo #(.WIDTH(32 + 2 + QW), .DEPTH_LOG2(FIFO_LOG2)) u_egress_fifo (
    .wr_clk(clk_core), .wr_rst_n(core_live_n),
    .wr_valid(egress_valid), .wr_ready(egress_ready),
    .wr_data({QW'(egress_queue), egress_sop, egress_eop, egress_data}),
    .wr_used(egress_used),
    .rd_clk(clk_port), .rd_rst_n(port_live_n),
    .rd_valid(egress_offered), .rd_ready(out_ready), .rd_data({out_queue, out_sop, out_eop, out_data})
  );

  // Only one configuration read is outstanding at a time.
  logic cfg_request_ready, cfg_read_waiting, cfg_answer;

  assign cfg_ready  = cfg_request_ready && !cfg_read_waiting && pins_live_n;
  assign cfg_rvalid = cfg_answer && pins_live_n;

  always_ff @(posedge clk_port or negedge port_live_n) begin
    if (!port_live_n)                                                  cfg_read_waiting <= 1'b0;
    else if (cfg_valid && cfg_request_ready && !cfg_read_waiting && !cfg_write) cfg_read_waiting <= 1'b1;
    else if (cfg_answer)                                               cfg_read_waiting <= 1'b0;
  end

  logic        config_valid, config_ready, config_write;
  logic [11:0] config_address;
  logic [31:0] config_data;

  // Four stages at the core, so that a request accepted less than two
  // clk_core periods before a port reset is lost with it.
  pb_async_fifo #(.WIDTH(1 + 12 + 32), .DEPTH_LOG2(1), .READ_SYNC_STAGES(4)) u_config_fifo (
    .wr_clk(clk_port), .wr_rst_n(port_live_n),
    .wr_valid(cfg_valid && !cfg_read_waiting), .wr_ready(cfg_request_ready),
    .wr_data({cfg_write, cfg_addr, cfg_wdata}), .wr_used(),
    .rd_clk(clk_core), .rd_rst_n(core_live_n),
    .rd_valid(config_valid), .rd_ready(config_ready),
    .rd_data({config_write, config_address, config_data})
  );

  logic        response_valid, response_ready;
  logic [31:0] response_data;

  pb_async_fifo #(.WIDTH(32), .DEPTH_LOG2(1)) u_response_fifo (
    .wr_clk(clk_core), .wr_rst_n(core_live_n),
    .wr_valid(response_valid), .wr_ready(response_ready), .wr_data(response_data), .wr_used(),
    .rd_clk(clk_port), .rd_rst_n(port_live_n),
    .rd_valid(cfg_answer), .rd_ready(1'b1), .rd_data(cfg_rdata)
  );

  // ---------------------------------------------------------------------------
  // Core
  // ---------------------------------------------------------------------------

  // Allocator
  logic              spare_valid, spare_take, out_of_cells;
  logic [CELL_W-1:0] spare_cell;
  logic [CELL_W:0]   free_cells;
  logic [1:0]        release_valid, release_ready;
  logic [CELL_W-1:0] release_first [2];
  logic [CELL_W-1:0] release_last  [2];
  logic [CELL_W:0]   release_count [2];

  // Link table clients: 0 allocator, 1 ingress, 2 egress
  logic [2:0]        link_request, link_write, link_grant, link_read_valid;
  logic [CELL_W-1:0] link_address    [3];
  logic [CELL_W-1:0] link_write_data [3];
  logic [CELL_W-1:0] link_read_data;

  // Descriptor table
  logic              desc_request, desc_write, desc_grant, desc_read_valid;
  logic [CELL_W-1:0] desc_address, desc_write_next, desc_read_next;
  logic [LEN_W-1:0]  desc_write_length, desc_read_length;

  // Data memory
  logic              data_write_request, data_write_grant;
  logic              data_read_request, data_read_grant, data_read_valid;
  logic [CELL_W+1:0] data_write_address, data_read_address;
  logic [31:0]       data_write, data_read;

  // Queue manager
  logic              commit_valid, commit_ready;
  logic [QI-1:0]     commit_queue;
  logic [CELL_W-1:0] commit_first;
  logic [LEN_W-1:0]  commit_length;
  logic              command_valid;
  logic [QI-1:0]     command_queue;
  logic [CELL_W-1:0] command_first;
  logic [LEN_W-1:0]  command_length;
  logic              command_room;

  // Scheduler boundary
  logic                  phase, scheduler_running, scheduler_enable;
  logic                  dequeue_request, dequeue_done;
  logic [QI-1:0]         dequeue_queue;
  logic [NUM_QUEUES-1:0] queue_nonempty;
  logic [LEN_W-1:0]      head_length [NUM_QUEUES];
  logic                  quantum_write;
  logic [QI-1:0]         quantum_queue;
  logic [QUANTUM_W-1:0]  quantum_value;

  // Status
  logic [QI-1:0]        read_queue;
  logic                 scheduler_read_request, scheduler_read_deficit, scheduler_read_done;
  logic [DEFICIT_W-1:0] scheduler_read_value;
  logic                 queue_read_request, queue_read_done;
  logic [2:0]           queue_read_register;
  logic [STAT_W-1:0]    queue_read_value;
  logic [STAT_W-1:0]    stray_words, invalid_packets, dropped_packets, discarded_packets;

  pb_ingress #(
    .NUM_QUEUES(NUM_QUEUES), .QW(QW), .QI(QI), .CELL_W(CELL_W), .LEN_W(LEN_W),
    .MAX_PACKET_WORDS(MAX_PACKET_WORDS), .STAT_W(STAT_W)
  ) u_ingress (
    .clk(clk_core), .rst_n(core_rst_n), .port_in_reset(port_in_reset),
    .fifo_valid(ingress_valid), .fifo_ready(ingress_ready),
    .fifo_data(ingress_word[31:0]), .fifo_eop(ingress_word[32]), .fifo_sop(ingress_word[33]),
    .fifo_queue(ingress_word[34 +: QW]),
    .spare_valid(spare_valid), .spare_cell(spare_cell), .spare_take(spare_take),
    .out_of_cells(out_of_cells),
    .data_request(data_write_request), .data_address(data_write_address),
    .data_write(data_write), .data_grant(data_write_grant),
    .link_request(link_request[1]), .link_address(link_address[1]),
    .link_write_data(link_write_data[1]), .link_grant(link_grant[1]),
    .release_valid(release_valid[0]), .release_ready(release_ready[0]),
    .release_first(release_first[0]), .release_last(release_last[0]),
    .release_count(release_count[0]),
    .commit_valid(commit_valid), .commit_ready(commit_ready), .commit_queue(commit_queue),
    .commit_first(commit_first), .commit_length(commit_length),
    .stray_words(stray_words), .invalid_packets(invalid_packets),
    .dropped_packets(dropped_packets)
  );

  assign link_write[1] = 1'b1;

  pb_allocator #(.NUM_CELLS(NUM_CELLS), .CELL_W(CELL_W)) u_allocator (
    .clk(clk_core), .rst_n(core_rst_n),
    .spare_valid(spare_valid), .spare_cell(spare_cell), .spare_take(spare_take),
    .out_of_cells(out_of_cells), .free_cells(free_cells),
    .release_valid(release_valid), .release_ready(release_ready),
    .release_first(release_first), .release_last(release_last), .release_count(release_count),
    .link_request(link_request[0]), .link_write(link_write[0]), .link_address(link_address[0]),
    .link_write_data(link_write_data[0]), .link_grant(link_grant[0]),
    .link_read_valid(link_read_valid[0]), .link_read_data(link_read_data)
  );

  pb_queue_manager #(
    .NUM_QUEUES(NUM_QUEUES), .QI(QI), .CELL_W(CELL_W), .LEN_W(LEN_W), .STAT_W(STAT_W)
  ) u_queue_manager (
    .clk(clk_core), .rst_n(core_rst_n),
    .commit_valid(commit_valid), .commit_ready(commit_ready), .commit_queue(commit_queue),
    .commit_first(commit_first), .commit_length(commit_length),
    .phase(phase), .dequeue_request(dequeue_request), .dequeue_queue(dequeue_queue),
    .dequeue_done(dequeue_done), .queue_nonempty(queue_nonempty), .head_length(head_length),
    .egress_valid(command_valid), .egress_queue(command_queue),
    .egress_first(command_first), .egress_length(command_length),
    .desc_request(desc_request), .desc_write(desc_write), .desc_address(desc_address),
    .desc_write_next(desc_write_next), .desc_write_length(desc_write_length),
    .desc_grant(desc_grant), .desc_read_valid(desc_read_valid),
    .desc_read_next(desc_read_next), .desc_read_length(desc_read_length),
    .read_request(queue_read_request), .read_queue(read_queue),
    .read_register(queue_read_register), .read_done(queue_read_done),
    .read_value(queue_read_value)
  );

  pb_scheduler #(
    .NUM_QUEUES(NUM_QUEUES), .QI(QI), .LEN_W(LEN_W), .QUANTUM_W(QUANTUM_W),
    .DEFICIT_W(DEFICIT_W), .QUANTUM_RESET(MAX_PACKET_WORDS)
  ) u_scheduler (
    .clk_core(clk_core), .rst_core_n(core_rst_n), .mode_half(mode_half_core),
    .phase(phase), .running(scheduler_running),
    .queue_nonempty(queue_nonempty), .head_length(head_length),
    .egress_room(command_room), .enable(scheduler_enable),
    .dequeue_request(dequeue_request), .dequeue_queue(dequeue_queue), .dequeue_done(dequeue_done),
    .quantum_write(quantum_write), .quantum_queue(quantum_queue), .quantum_value(quantum_value),
    .read_request(scheduler_read_request), .read_queue(read_queue),
    .read_deficit(scheduler_read_deficit), .read_done(scheduler_read_done),
    .read_value(scheduler_read_value)
  );

  pb_egress #(
    .QI(QI), .CELL_W(CELL_W), .LEN_W(LEN_W), .FIFO_DEPTH(1 << FIFO_LOG2), .FIFO_USED_W(FIFO_LOG2 + 1),
    .STAT_W(STAT_W)
  ) u_egress (
    .clk(clk_core), .rst_n(core_rst_n), .port_in_reset(port_in_reset),
    .command_valid(command_valid), .command_queue(command_queue),
    .command_first(command_first), .command_length(command_length), .room(command_room),
    .data_request(data_read_request), .data_address(data_read_address),
    .data_grant(data_read_grant), .data_read_valid(data_read_valid), .data_read(data_read),
    .link_request(link_request[2]), .link_address(link_address[2]),
    .link_grant(link_grant[2]), .link_read_valid(link_read_valid[2]),
    .link_read_data(link_read_data),
    .release_valid(release_valid[1]), .release_ready(release_ready[1]),
    .release_first(release_first[1]), .release_last(release_last[1]),
    .release_count(release_count[1]),
    .fifo_valid(egress_valid), .fifo_ready(egress_ready), .fifo_used(egress_used),
    .fifo_data(egress_data), .fifo_sop(egress_sop), .fifo_eop(egress_eop),
    .fifo_queue(egress_queue), .discarded_packets(discarded_packets)
  );

  assign link_write[2]      = 1'b0;
  assign link_write_data[2] = '0;

  pb_config #(
    .NUM_QUEUES(NUM_QUEUES), .QI(QI), .NUM_CELLS(NUM_CELLS), .CELL_W(CELL_W),
    .MAX_PACKET_WORDS(MAX_PACKET_WORDS), .QUANTUM_W(QUANTUM_W), .DEFICIT_W(DEFICIT_W),
    .STAT_W(STAT_W)
  ) u_config (
    .clk(clk_core), .rst_n(core_rst_n), .port_in_reset(port_in_reset),
    .request_valid(config_valid), .request_ready(config_ready), .request_write(config_write),
    .request_address(config_address), .request_data(config_data),
    .response_valid(response_valid), .response_ready(response_ready),
    .response_data(response_data),
    .phase(phase), .scheduler_running(scheduler_running), .scheduler_enable(scheduler_enable),
    .quantum_write(quantum_write), .quantum_queue(quantum_queue), .quantum_value(quantum_value),
    .read_queue(read_queue),
    .scheduler_read_request(scheduler_read_request), .scheduler_read_deficit(scheduler_read_deficit),
    .scheduler_read_done(scheduler_read_done), .scheduler_read_value(scheduler_read_value),
    .queue_read_request(queue_read_request), .queue_read_register(queue_read_register),
    .queue_read_done(queue_read_done), .queue_read_value(queue_read_value),
    .free_cells(free_cells), .stray_words(stray_words), .invalid_packets(invalid_packets),
    .dropped_packets(dropped_packets), .discarded_packets(discarded_packets),
    .mode_half(mode_half_core)
  );

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------

  logic        data_men  [DATA_SRAMS];
  logic        data_wen  [DATA_SRAMS];
  logic        data_ren  [DATA_SRAMS];
  logic [8:0]  data_addr [DATA_SRAMS];
  logic [15:0] data_din  [DATA_SRAMS];
  logic [15:0] data_dout [DATA_SRAMS];

  pb_data_memory #(.DATA_SRAMS(DATA_SRAMS), .CELL_W(CELL_W)) u_data_memory (
    .clk(clk_core), .rst_n(core_rst_n),
    .write_request(data_write_request), .write_address(data_write_address),
    .write_data(data_write), .write_grant(data_write_grant),
    .read_request(data_read_request), .read_address(data_read_address),
    .read_grant(data_read_grant), .read_valid(data_read_valid), .read_data(data_read),
    .sram_men(data_men), .sram_wen(data_wen), .sram_ren(data_ren),
    .sram_addr(data_addr), .sram_din(data_din), .sram_dout(data_dout)
  );

  logic        link_men, link_wen, link_ren;
  logic [8:0]  link_addr;
  logic [15:0] link_din, link_dout;
  logic        desc_men, desc_wen, desc_ren;
  logic [8:0]  desc_addr;
  logic [31:0] desc_din, desc_dout;

  pb_table_memory #(.SHARED(!FULL), .CELL_W(CELL_W), .LEN_W(LEN_W)) u_table_memory (
    .clk(clk_core), .rst_n(core_rst_n),
    .link_request(link_request), .link_write(link_write), .link_address(link_address),
    .link_write_data(link_write_data), .link_grant(link_grant),
    .link_read_valid(link_read_valid), .link_read_data(link_read_data),
    .desc_request(desc_request), .desc_write(desc_write), .desc_address(desc_address),
    .desc_write_next(desc_write_next), .desc_write_length(desc_write_length),
    .desc_grant(desc_grant), .desc_read_valid(desc_read_valid),
    .desc_read_next(desc_read_next), .desc_read_length(desc_read_length),
    .link_men(link_men), .link_wen(link_wen), .link_ren(link_ren), .link_addr(link_addr),
    .link_din(link_din), .link_dout(link_dout),
    .desc_men(desc_men), .desc_wen(desc_wen), .desc_ren(desc_ren), .desc_addr(desc_addr),
    .desc_din(desc_din), .desc_dout(desc_dout)
  );

  // Macros are instantiated here, in one generate block named alike for both
  // sizes, so that their flattened names stay short and stable.
  if (FULL) begin : g_sram

    // Data: bank b holds word b of every cell, low half in u_data_(2b)

    RM_IHPSG13_1P_512x16_c2_bm_bist u_data_0 (
      .A_CLK(clk_core), .A_MEN(data_men[0]), .A_WEN(data_wen[0]), .A_REN(data_ren[0]), .A_ADDR(data_addr[0]),
      .A_DIN(data_din[0]), .A_BM('1), .A_DOUT(data_dout[0]), .A_DLY(1'b1),
      .A_BIST_EN(1'b0), .A_BIST_CLK(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0), .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0)
    );

    RM_IHPSG13_1P_512x16_c2_bm_bist u_data_1 (
      .A_CLK(clk_core), .A_MEN(data_men[1]), .A_WEN(data_wen[1]), .A_REN(data_ren[1]), .A_ADDR(data_addr[1]),
      .A_DIN(data_din[1]), .A_BM('1), .A_DOUT(data_dout[1]), .A_DLY(1'b1),
      .A_BIST_EN(1'b0), .A_BIST_CLK(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0), .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0)
    );

    RM_IHPSG13_1P_512x16_c2_bm_bist u_data_2 (
      .A_CLK(clk_core), .A_MEN(data_men[2]), .A_WEN(data_wen[2]), .A_REN(data_ren[2]), .A_ADDR(data_addr[2]),
      .A_DIN(data_din[2]), .A_BM('1), .A_DOUT(data_dout[2]), .A_DLY(1'b1),
      .A_BIST_EN(1'b0), .A_BIST_CLK(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0), .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0)
    );

    RM_IHPSG13_1P_512x16_c2_bm_bist u_data_3 (
      .A_CLK(clk_core), .A_MEN(data_men[3]), .A_WEN(data_wen[3]), .A_REN(data_ren[3]), .A_ADDR(data_addr[3]),
      .A_DIN(data_din[3]), .A_BM('1), .A_DOUT(data_dout[3]), .A_DLY(1'b1),
      .A_BIST_EN(1'b0), .A_BIST_CLK(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0), .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0)
    );

    RM_IHPSG13_1P_512x16_c2_bm_bist u_data_4 (
      .A_CLK(clk_core), .A_MEN(data_men[4]), .A_WEN(data_wen[4]), .A_REN(data_ren[4]), .A_ADDR(data_addr[4]),
      .A_DIN(data_din[4]), .A_BM('1), .A_DOUT(data_dout[4]), .A_DLY(1'b1),
      .A_BIST_EN(1'b0), .A_BIST_CLK(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0), .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0)
    );

    RM_IHPSG13_1P_512x16_c2_bm_bist u_data_5 (
      .A_CLK(clk_core), .A_MEN(data_men[5]), .A_WEN(data_wen[5]), .A_REN(data_ren[5]), .A_ADDR(data_addr[5]),
      .A_DIN(data_din[5]), .A_BM('1), .A_DOUT(data_dout[5]), .A_DLY(1'b1),
      .A_BIST_EN(1'b0), .A_BIST_CLK(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0), .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0)
    );

    RM_IHPSG13_1P_512x16_c2_bm_bist u_data_6 (
      .A_CLK(clk_core), .A_MEN(data_men[6]), .A_WEN(data_wen[6]), .A_REN(data_ren[6]), .A_ADDR(data_addr[6]),
      .A_DIN(data_din[6]), .A_BM('1), .A_DOUT(data_dout[6]), .A_DLY(1'b1),
      .A_BIST_EN(1'b0), .A_BIST_CLK(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0), .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0)
    );

    RM_IHPSG13_1P_512x16_c2_bm_bist u_data_7 (
      .A_CLK(clk_core), .A_MEN(data_men[7]), .A_WEN(data_wen[7]), .A_REN(data_ren[7]), .A_ADDR(data_addr[7]),
      .A_DIN(data_din[7]), .A_BM('1), .A_DOUT(data_dout[7]), .A_DLY(1'b1),
      .A_BIST_EN(1'b0), .A_BIST_CLK(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0), .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0)
    );


    // Link table, one byte per macro

    RM_IHPSG13_1P_512x8_c3_bm_bist u_link_0 (
      .A_CLK(clk_core), .A_MEN(link_men), .A_WEN(link_wen), .A_REN(link_ren), .A_ADDR(link_addr),
      .A_DIN(link_din[7:0]), .A_BM('1), .A_DOUT(link_dout[7:0]), .A_DLY(1'b1),
      .A_BIST_EN(1'b0), .A_BIST_CLK(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0), .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0)
    );

    RM_IHPSG13_1P_512x8_c3_bm_bist u_link_1 (
      .A_CLK(clk_core), .A_MEN(link_men), .A_WEN(link_wen), .A_REN(link_ren), .A_ADDR(link_addr),
      .A_DIN(link_din[15:8]), .A_BM('1), .A_DOUT(link_dout[15:8]), .A_DLY(1'b1),
      .A_BIST_EN(1'b0), .A_BIST_CLK(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0), .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0)
    );


    // Descriptor table: next packet in u_desc_0, its length in u_desc_1

    RM_IHPSG13_1P_512x16_c2_bm_bist u_desc_0 (
      .A_CLK(clk_core), .A_MEN(desc_men), .A_WEN(desc_wen), .A_REN(desc_ren), .A_ADDR(desc_addr),
      .A_DIN(desc_din[15:0]), .A_BM('1), .A_DOUT(desc_dout[15:0]), .A_DLY(1'b1),
      .A_BIST_EN(1'b0), .A_BIST_CLK(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0), .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0)
    );

    RM_IHPSG13_1P_512x16_c2_bm_bist u_desc_1 (
      .A_CLK(clk_core), .A_MEN(desc_men), .A_WEN(desc_wen), .A_REN(desc_ren), .A_ADDR(desc_addr),
      .A_DIN(desc_din[31:16]), .A_BM('1), .A_DOUT(desc_dout[31:16]), .A_DLY(1'b1),
      .A_BIST_EN(1'b0), .A_BIST_CLK(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0), .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0)
    );

  end else begin : g_sram

    RM_IHPSG13_1P_512x16_c2_bm_bist u_data_0 (
      .A_CLK(clk_core), .A_MEN(data_men[0]), .A_WEN(data_wen[0]), .A_REN(data_ren[0]), .A_ADDR(data_addr[0]),
      .A_DIN(data_din[0]), .A_BM('1), .A_DOUT(data_dout[0]), .A_DLY(1'b1),
      .A_BIST_EN(1'b0), .A_BIST_CLK(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0), .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0)
    );


    // Link entries from word 0, descriptors from word 64

    RM_IHPSG13_1P_256x16_c2_bm_bist u_link_0 (
      .A_CLK(clk_core), .A_MEN(link_men), .A_WEN(link_wen), .A_REN(link_ren), .A_ADDR(link_addr[7:0]),
      .A_DIN(link_din), .A_BM('1), .A_DOUT(link_dout), .A_DLY(1'b1),
      .A_BIST_EN(1'b0), .A_BIST_CLK(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0), .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0)
    );


    assign desc_dout = '0;

  end

endmodule
