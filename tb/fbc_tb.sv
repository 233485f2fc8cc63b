// ----------------------------------------------------------------------------
// fbc_tb.sv: self-checking top-level testbench of fbc
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module fbc_tb #(
  parameter int NUM_ENGINES = 3
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  CASE_TILES      = 514;
  localparam int  DIRECTED_TILES  = 16;
  localparam int  LIBRARY_END     = 512;
  localparam int  ALPHA_DIAGONAL  = 512;
  localparam int  RED_DIAGONAL    = 513;
  localparam int  MAX_TILES       = 8192;
  localparam int  WINDOW_FIRST    = 64;
  localparam int  STRIDE_WINDOW   = 512;
  localparam int  BURSTS          = 1024;
  localparam real REG_PERIOD      = 4.0;
  localparam int  CORE_RESET_MIN  = 4;
  localparam int  REG_RESET_MIN   = 4;
  localparam int  IDLE_SLACK      = 24;
  localparam int  FAILURE_LINES   = 40;
  localparam int  FAILURE_STOP    = 200;
  localparam int  STALL_LIMIT     = 8000;
  localparam int  PROGRESS_LIMIT  = 5000;

  localparam logic [7:0] CTRL            = 8'h00;
  localparam logic [7:0] STATUS          = 8'h04;
  localparam logic [7:0] PAYLOAD_BASE_LO = 8'h08;
  localparam logic [7:0] PAYLOAD_BASE_HI = 8'h0C;
  localparam logic [7:0] HEADER_BASE_LO  = 8'h10;
  localparam logic [7:0] HEADER_BASE_HI  = 8'h14;
  localparam logic [7:0] PASS_COUNT      = 8'h18;
  localparam logic [7:0] RAW_COUNT       = 8'h1C;
  localparam logic [7:0] ERROR_COUNT     = 8'h20;

  // Tile progress through the block
  typedef enum int {
    RECEIVING,
    RECEIVED,
    PAYLOAD_ISSUED,
    PAYLOAD_DONE,
    HEADER_ISSUED,
    DONE,
    ABANDONED
  } tile_state_t;

  typedef enum int {
    TARGET_NONE,
    TARGET_PAYLOAD,
    TARGET_HEADER
  } target_t;

  // ==========================================================================
  // Run selection, clocks and resets
  // ==========================================================================

  string       test_name   = "workload";
  int unsigned seed        = 1;
  real         core_period = 1.0;
  real         reg_phase   = 0.137;
  int          failures    = 0;
  string       index_rule  = "";
  bit          low_index   = 1'b0;
  int          fault_tile  = -1;

  logic core_clk   = 1'b0;
  logic reg_clk    = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_rst_n  = 1'b1;

  longint core_cycle = 0;
  longint reg_cycle  = 0;

  function automatic int test_number(string name);
    case (name)
      "workload":    return 0;
      "six_pass":    return 1;
      "alternate":   return 2;
      "axi_stress":  return 3;
      "pix_stall":   return 4;
      "registers":   return 5;
      "directed":    return 6;
      "core_reset":  return 7;
      "reg_reset":   return 8;
      "both_resets": return 9;
      "reenable":    return 10;
      "random":      return 11;
      default:       return -1;
    endcase
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 32'd7919 * unsigned'(test_number(test_name) + 2);
    end
    void'($value$plusargs("period_ns=%f", core_period));
    if ($value$plusargs("busy_index=%s", index_rule)) begin
      low_index = (index_rule == "low");
      if (!low_index) fail($sformatf("unknown busy table index %s, only low is known", index_rule));
    end
    if ($test$plusargs("beat_address_fault")) fault_tile = 3;
  end

  // Core clock from +period_ns
  initial begin
    #0.001;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The register clock phase is never a multiple of 0.25 ns, so its edges never meet core edges
  initial begin
    #0.001;
    reg_phase = 0.137 + 0.25 * real'((test_number(test_name) + int'(seed % 7)) % 12);
    #(reg_phase);
    forever begin
      #(REG_PERIOD / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge reg_clk)  reg_cycle  <= reg_cycle + 1;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         pix_valid;
  logic         pix_ready;
  logic [255:0] pix_data;
  logic [17:0]  pix_tile;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  // Inputs change a fixed delay after the edge that launched them. Driving them at the edge itself
  // races the flops behind the block's clock gates, which see the edge a few deltas later.
  localparam real INPUT_DELAY = 0.1;

  logic         source_valid    = 1'b0;
  logic [255:0] source_data     = '0;
  logic [17:0]  source_tile     = '0;
  logic         request_valid   = 1'b0;
  logic         request_write   = 1'b0;
  logic [7:0]   request_address = '0;
  logic [31:0]  request_data    = '0;
  logic         slave_awready;
  logic         slave_wready;
  logic         slave_bvalid;
  logic [1:0]   slave_bresp;

  assign #(INPUT_DELAY) pix_valid   = source_valid;
  assign #(INPUT_DELAY) pix_data    = source_data;
  assign #(INPUT_DELAY) pix_tile    = source_tile;
  assign #(INPUT_DELAY) reg_req     = request_valid;
  assign #(INPUT_DELAY) reg_write   = request_write;
  assign #(INPUT_DELAY) reg_addr    = request_address;
  assign #(INPUT_DELAY) reg_wdata   = request_data;
  assign #(INPUT_DELAY) axi_awready = slave_awready;
  assign #(INPUT_DELAY) axi_wready  = slave_wready;
  assign #(INPUT_DELAY) axi_bvalid  = slave_bvalid;
  assign #(INPUT_DELAY) axi_bresp   = slave_bresp;

  fbc dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_data    (pix_data),
    .pix_tile    (pix_tile),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (16'h0000),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Memory fabric
  // ==========================================================================

  int unsigned aw_stall_percent = 0;
  int unsigned w_stall_percent  = 0;
  int unsigned b_delay_max      = 0;
  int unsigned error_percent    = 0;

  fbc_tb_axi_slave u_axi_slave (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .seed             (32'(seed) ^ 32'h5A5A_0F0F),
    .aw_stall_percent (int'(aw_stall_percent)),
    .w_stall_percent  (int'(w_stall_percent)),
    .b_delay_max      (int'(b_delay_max)),
    .error_percent    (int'(error_percent)),
    .awvalid          (axi_awvalid),
    .awready          (slave_awready),
    .wvalid           (axi_wvalid),
    .wready           (slave_wready),
    .wlast            (axi_wlast),
    .bvalid           (slave_bvalid),
    .bready           (axi_bready),
    .bresp            (slave_bresp)
  );

  task automatic configure_fabric(int aw_stall, int w_stall, int b_delay, int errors);
    aw_stall_percent = aw_stall;
    w_stall_percent  = w_stall;
    b_delay_max      = b_delay;
    error_percent    = errors;
  endtask

  // ==========================================================================
  // Failure reporting and end of run
  // ==========================================================================

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
      return;
    end

    // The simulator stops at the first $error, so the verdict line goes out first
    $display("BENCH FAIL");
    $error("%0d failed checks in run %s", failures, test_name);
    $finish;
  endtask

  function automatic void fail(string message);
    failures++;
    if (failures <= FAILURE_LINES) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end else if (failures == FAILURE_LINES + 1) begin
      $display("ERROR further failures not printed");
    end
  endfunction

  always @(posedge core_clk) begin
    if (failures >= FAILURE_STOP) begin
      $display("ERROR %0d failures, run stopped", failures);
      finish_run();
    end
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  logic [31:0] random_state = 32'h1;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random_word() % unsigned'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic real random_fraction();
    return 0.1 + 0.8 * real'(random_below(1000)) / 1000.0;
  endfunction

  function automatic logic [255:0] random_row();
    logic [255:0] row;
    for (int i = 0; i < 8; i++) begin
      row[32 * i +: 32] = random_word();
    end
    return row;
  endfunction

  // ==========================================================================
  // Case tiles
  // ==========================================================================

  logic [255:0] case_pixels  [CASE_TILES * 8];
  logic [255:0] case_payload [CASE_TILES * 4];
  logic [31:0]  case_result  [CASE_TILES];
  int           case_passes  [CASE_TILES];
  int           case_words   [CASE_TILES];
  int           library_tiles      [7][CASE_TILES];
  int           library_size [7];

  task automatic load_cases();
    int length;
    int q;

    for (int i = 0; i < CASE_TILES; i++) begin
      case_result[i] = 32'hFFFF_FFFF;
    end
    $readmemh("tests/cases/tile_pixels.hex", case_pixels);
    $readmemh("tests/cases/tile_payload.hex", case_payload);
    $readmemh("tests/cases/tile_result.hex", case_result);

    // Wide-row tiles after the library
    $readmemh("tests/cases/wide_row_pixels.hex", case_pixels, 8 * LIBRARY_END);
    $readmemh("tests/cases/wide_row_payload.hex", case_payload, 4 * LIBRARY_END);
    $readmemh("tests/cases/wide_row_result.hex", case_result, LIBRARY_END);

    for (int passes = 0; passes < 7; passes++) begin
      library_size[passes] = 0;
    end

    for (int i = 0; i < CASE_TILES; i++) begin
      length = int'(case_result[i][10:0]);
      q      = int'(case_result[i][13:11]);
      if (case_result[i][31:14] != 0 || length < 256 || length > 1024 || q > 5 || (q == 5 && length != 1024)) begin
        fail($sformatf("case file tile_result.hex line %0d unreadable: %h", i, case_result[i]));
        q      = 0;
        length = 256;
      end
      case_passes[i] = q + 1;
      case_words[i]  = (length + 255) / 256;
      for (int k = case_words[i]; k < 4; k++) begin
        if (case_payload[4 * i + k] != 0) begin
          fail($sformatf("case file tile_payload.hex: tile %0d word %0d past its length is not zero", i, k));
        end
      end
      if (i >= DIRECTED_TILES && i < LIBRARY_END) begin
        library_tiles[case_passes[i]][library_size[case_passes[i]]] = i;
        library_size[case_passes[i]]++;
      end
    end

    for (int passes = 1; passes <= 6; passes++) begin
      if (library_size[passes] == 0) begin
        fail($sformatf("case library_tiles holds no tile of %0d passes", passes));
      end
    end
  endtask

  function automatic int library_tile(int passes);
    return library_tiles[passes][random_below(library_size[passes])];
  endfunction

  function automatic logic [31:0] header_word(int content, logic [17:0] address);
    return {address, case_result[content][13:0]};
  endfunction

  // ==========================================================================
  // Register shadows and enable periods
  // ==========================================================================

  // A period spans the cycles in which the core can see ENABLE at 1. A tile waiting in the
  // input buffer across a fall and a rise can belong to either period, so a tile carries a
  // range of periods until its write addresses show which bases it took.
  localparam int     MAX_PERIODS = 256;
  localparam int     SYNC_CYCLES = 4;
  localparam longint NEVER       = 64'h3FFF_FFFF_FFFF_FFFF;

  logic [39:0] shadow_payload_base = '0;
  logic [39:0] shadow_header_base  = '0;
  logic        shadow_enable       = 1'b0;
  int          period_count        = 0;
  bit          period_open         = 1'b0;
  logic [39:0] period_payload_base [MAX_PERIODS];
  logic [39:0] period_header_base  [MAX_PERIODS];
  longint      period_rise         [MAX_PERIODS];
  longint      period_fall         [MAX_PERIODS];

  function automatic void open_period();
    if (period_count + 1 >= MAX_PERIODS) begin
      fail("too many enable periods");
      return;
    end
    period_count++;
    period_payload_base[period_count] = shadow_payload_base;
    period_header_base[period_count]  = shadow_header_base;
    period_rise[period_count]         = core_cycle;
    period_fall[period_count]         = NEVER;
    period_open                       = 1'b1;
  endfunction

  function automatic void close_period(longint last_cycle);
    if (period_open) begin
      period_fall[period_count] = last_cycle;
      period_open               = 1'b0;
    end
  endfunction

  // Periods open at the request, so a tile transferred while the write crosses is covered
  function automatic void shadow_register_write(logic [7:0] address, logic [31:0] data);
    case ({address[7:2], 2'b00})
      CTRL: begin
        if (data[0] && !shadow_enable && core_rst_n) begin
          open_period();
        end
        shadow_enable = data[0];
      end
      PAYLOAD_BASE_LO: shadow_payload_base[31:0]  = {data[31:7], 7'b0};
      PAYLOAD_BASE_HI: shadow_payload_base[39:32] = data[7:0];
      HEADER_BASE_LO:  shadow_header_base[31:0]   = {data[31:2], 2'b0};
      HEADER_BASE_HI:  shadow_header_base[39:32]  = data[7:0];
      default: ;
    endcase
  endfunction

  // Periods close once the acknowledge shows the register changed, plus the synchronizer
  function automatic void shadow_register_acknowledge(logic [7:0] address, logic [31:0] data);
    if ({address[7:2], 2'b00} == CTRL && !data[0]) begin
      close_period(core_cycle + SYNC_CYCLES);
    end
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  int          tile_count = 0;
  int          tile_content          [MAX_TILES];
  logic [17:0] tile_address          [MAX_TILES];
  bit          tile_payload_known    [MAX_TILES];
  bit          tile_header_known     [MAX_TILES];
  logic [39:0] tile_payload_address  [MAX_TILES];
  logic [39:0] tile_header_address   [MAX_TILES];
  tile_state_t tile_state            [MAX_TILES];
  int          tile_low              [MAX_TILES];
  int          tile_high             [MAX_TILES];
  int          tile_beats            [MAX_TILES];
  longint      tile_first_beat_cycle [MAX_TILES];
  longint      tile_accept_cycle     [MAX_TILES];
  longint      tile_last_beat_cycle  [MAX_TILES];
  longint      tile_first_stall      [MAX_TILES];
  longint      tile_last_stall       [MAX_TILES];
  longint      tile_close_cycle      [MAX_TILES];
  bit          tile_index_hit        [MAX_TILES];
  int          open_tiles [$];
  int          era_first = 0;

  // Strided sequence in progress, 0 outside one
  int          stride_now   = 0;
  int          stride_first = 0;

  // Totals since the last core reset
  longint accepted_passes  = 0;
  longint accepted_raw     = 0;
  longint committed_passes = 0;
  longint committed_raw    = 0;
  longint error_responses  = 0;
  longint beats_taken      = 0;
  longint stall_cycles     = 0;

  // Core reset bookkeeping for counter reads
  int     core_reset_count      = 0;
  longint core_reset_cycle      = -1000;
  longint core_release_cycle    = -1000;
  realtime core_release_time    = -1000.0;
  realtime reg_release_time     = -1000.0;
  longint reg_release_cycle     = -1000;
  longint pre_reset_passes      = 0;
  longint pre_reset_raw         = 0;
  longint pre_reset_errors      = 0;
  bit     reset_seen            = 1'b0;

  // Accepted-set history for STATUS.IDLE
  longint open_change_cycle = 0;
  longint last_accept_cycle = -1000;

  // Longest burst seen at every payload address
  int most_words_at [logic [39:0]];

  logic [31:0] memory [logic [37:0]];

  function automatic string tile_text(int seq);
    return $sformatf("tile #%0d (address 0x%05h, case %0d, %0d passes)", seq, tile_address[seq], tile_content[seq],
                     case_passes[tile_content[seq]]);
  endfunction

  function automatic string period_text(int seq);
    return (tile_low[seq] == tile_high[seq]) ? $sformatf("period %0d", tile_low[seq]) :
                                               $sformatf("periods %0d to %0d", tile_low[seq], tile_high[seq]);
  endfunction

  function automatic void close_tile(int seq, tile_state_t state);
    tile_state[seq]       = state;
    tile_close_cycle[seq] = core_cycle;
    for (int i = 0; i < open_tiles.size(); i++) begin
      if (open_tiles[i] == seq) begin
        open_tiles.delete(i);
        break;
      end
    end
    open_change_cycle = core_cycle;
  endfunction

  function automatic void open_tile(int content, logic [17:0] address);
    int seq;

    if (tile_count >= MAX_TILES) begin
      fail("scoreboard full");
      return;
    end
    seq = tile_count;
    tile_count++;

    tile_content[seq]          = content;
    tile_address[seq]          = address;
    tile_payload_known[seq]    = 1'b0;
    tile_header_known[seq]     = 1'b0;
    tile_payload_address[seq]  = '0;
    tile_header_address[seq]   = '0;
    tile_state[seq]            = RECEIVING;
    tile_low[seq]              = 0;
    tile_high[seq]             = 0;
    tile_beats[seq]            = 1;
    tile_first_beat_cycle[seq] = core_cycle;
    tile_accept_cycle[seq]     = NEVER;
    tile_last_beat_cycle[seq]  = core_cycle;
    tile_close_cycle[seq]      = NEVER;
    tile_first_stall[seq]      = stall_cycles;
    tile_last_stall[seq]       = stall_cycles;

    open_tiles.push_back(seq);
    accepted_passes += case_passes[content];
    if (case_passes[content] == 6) begin
      accepted_raw++;
    end
  endfunction

  function automatic void abandon_tiles();
    while (open_tiles.size() != 0) begin
      tile_state[open_tiles[0]]       = ABANDONED;
      tile_close_cycle[open_tiles[0]] = core_cycle;
      void'(open_tiles.pop_front());
    end
    open_change_cycle = core_cycle;
    era_first         = tile_count;
  endfunction

  function automatic int accepted_open_count();
    int count = 0;
    foreach (open_tiles[i]) begin
      if (tile_accept_cycle[open_tiles[i]] != NEVER) count++;
    end
    return count;
  endfunction

  function automatic int accepted_count();
    int count = 0;
    for (int i = 0; i < tile_count; i++) begin
      if (tile_accept_cycle[i] != NEVER) count++;
    end
    return count;
  endfunction

  // Open at the latest acceptance of a later tile
  function automatic bit open_at(int seq, longint cycle);
    return tile_state[seq] != ABANDONED && tile_close_cycle[seq] > cycle;
  endfunction

  // Busy table entry, or the Release 1.1 entry under +busy_index=low
  function automatic logic [5:0] busy_index(logic [17:0] address);
    if (low_index) return address[5:0];
    return address[5:0] + 6'd3 * (address[11:6] + address[17:12]);
  endfunction

  // Oldest open tile before seq on the entry of address, -1 if none
  function automatic int index_holder(logic [17:0] address, int seq);
    foreach (open_tiles[i]) begin
      if (open_tiles[i] < seq && busy_index(tile_address[open_tiles[i]]) == busy_index(address)) return open_tiles[i];
    end
    return -1;
  endfunction

  // A tile of a later period is never accepted while one of an earlier period is open
  function automatic void check_period_order(int seq);
    for (int earlier = era_first; earlier < seq; earlier++) begin
      if (tile_high[earlier] < tile_low[seq] && open_at(earlier, tile_accept_cycle[seq])) begin
        fail($sformatf("%s of %s accepted while %s of %s was open", tile_text(seq), period_text(seq),
                       tile_text(earlier), period_text(earlier)));
        return;
      end
    end
    for (int later = seq + 1; later < tile_count; later++) begin
      if (tile_accept_cycle[later] != NEVER && tile_high[seq] < tile_low[later] &&
          open_at(seq, tile_accept_cycle[later])) begin
        fail($sformatf("%s of %s accepted while %s of %s was open", tile_text(later), period_text(later),
                       tile_text(seq), period_text(seq)));
        return;
      end
    end
  endfunction

  // Periods follow stream order, so a resolved tile bounds its neighbours
  function automatic void narrow_periods(int seq, int low, int high);
    if (low > tile_low[seq]) tile_low[seq] = low;
    if (high < tile_high[seq]) tile_high[seq] = high;
    for (int later = seq + 1; later < tile_count; later++) begin
      if (tile_accept_cycle[later] != NEVER && tile_low[later] < tile_low[seq]) tile_low[later] = tile_low[seq];
    end
    for (int earlier = era_first; earlier < seq; earlier++) begin
      if (tile_high[earlier] > tile_high[seq]) tile_high[earlier] = tile_high[seq];
      if (tile_state[earlier] != ABANDONED && tile_high[earlier] < tile_low[earlier]) begin
        fail($sformatf("%s of %s written with older bases than the earlier %s", tile_text(seq), period_text(seq),
                       tile_text(earlier)));
        tile_high[earlier] = tile_low[earlier];
      end
    end
    check_period_order(seq);
  endfunction

  // The fourth beat can only enter once the first has left the three-beat input buffer
  function automatic void accept_tile(int seq);
    int holder;

    tile_accept_cycle[seq] = core_cycle;
    open_change_cycle      = core_cycle;
    last_accept_cycle      = core_cycle;

    tile_low[seq]  = 0;
    tile_high[seq] = -1;
    for (int period = 1; period <= period_count; period++) begin
      if (period_rise[period] <= core_cycle && period_fall[period] >= tile_first_beat_cycle[seq]) begin
        if (tile_low[seq] == 0) tile_low[seq] = period;
        tile_high[seq] = period;
      end
    end
    if (tile_high[seq] < 0) begin
      fail($sformatf("%s accepted while the core could not see ENABLE at 1", tile_text(seq)));
      tile_low[seq]  = period_count;
      tile_high[seq] = period_count;
    end
    if (seq > era_first && tile_low[seq] < tile_low[seq - 1]) begin
      tile_low[seq] = tile_low[seq - 1];
    end

    holder = index_holder(tile_address[seq], seq);
    if (holder >= 0) begin
      fail($sformatf("%s accepted while %s on the same busy table index %0d was open", tile_text(seq),
                     tile_text(holder), busy_index(tile_address[seq])));
    end
    check_period_order(seq);

    if (stride_now != 0 && seq >= stride_first) begin
      $display("INFO stride %0d tile %0d oldest %0d wait %0d", stride_now, seq - stride_first + 1, seq - open_tiles[0],
               tile_index_hit[seq]);
    end
  endfunction

  // ==========================================================================
  // Pixel stream source
  // ==========================================================================

  int          send_content [$];
  logic [17:0] send_address [$];
  int          gap_percent      = 0;
  int          gap_max          = 1;
  bit          source_busy      = 1'b0;
  int          source_tiles     = 0;
  int          source_content   = 0;
  int          source_beat      = 0;
  int          presented_content;
  int          presented_beat;

  assign #(INPUT_DELAY) presented_content = source_content;
  assign #(INPUT_DELAY) presented_beat    = source_beat;

  function automatic void queue_tile(int content, logic [17:0] address);
    send_content.push_back(content);
    send_address.push_back(address);
  endfunction

  task automatic present_idle();
    source_valid <= 1'b0;
    source_data  <= random_row();
    source_tile  <= 18'(random_word());
  endtask

  // The handshake is sampled at the falling edge, clear of the updates at the rising one
  task automatic wait_pixel_transfer();
    bit taken;

    do begin
      @(negedge core_clk or negedge core_rst_n);
      if (!core_rst_n) return;
      taken = pix_valid && pix_ready;
      @(posedge core_clk or negedge core_rst_n);
    end while (core_rst_n && !taken);
  endtask

  // Valid drops while the core reset is asserted, and a fresh tile is offered in the first cycle after it
  initial begin : pixel_source
    int          content;
    logic [17:0] address;

    forever begin
      if (!core_rst_n || !reset_seen) begin
        source_busy = 1'b0;
        present_idle();
        @(posedge core_rst_n);
        continue;
      end

      if (send_content.size() == 0) begin
        present_idle();
        @(posedge core_clk or negedge core_rst_n);
        continue;
      end

      content     = send_content.pop_front();
      address     = send_address.pop_front();
      source_busy = 1'b1;
      source_tiles++;

      for (int beat = 0; beat < 8; beat++) begin
        if (gap_percent > 0 && chance(gap_percent)) begin
          present_idle();
          repeat (1 + random_below(gap_max)) begin
            @(posedge core_clk or negedge core_rst_n);
            if (!core_rst_n) break;
          end
        end
        if (!core_rst_n) break;

        // +beat_address_fault moves beat 5 of the third tile to another address. The block reads only the
        // first and last beats' addresses, so the bench's beat check alone sees it.
        source_valid   <= 1'b1;
        source_data    <= case_pixels[8 * content + beat];
        source_tile    <= (source_tiles == fault_tile && beat == 5) ? address ^ 18'h00040 : address;
        source_content <= content;
        source_beat    <= beat;

        wait_pixel_transfer();
        if (!core_rst_n) break;
      end

      source_busy = 1'b0;
    end
  end

  // ==========================================================================
  // Port monitor
  // ==========================================================================

  // Bursts in address order
  int          burst_seq     [BURSTS];
  target_t     burst_target  [BURSTS];
  logic [39:0] burst_address [BURSTS];
  int          burst_length  [BURSTS];
  int          burst_size    [BURSTS];
  int          burst_beats   [BURSTS];
  int          aw_count = 0;
  int          w_count  = 0;
  int          b_count  = 0;

  logic [255:0] early_data [$];
  logic [31:0]  early_strb [$];
  logic         early_last [$];

  bit          aw_waiting = 1'b0;
  logic [39:0] aw_held_address;
  logic [7:0]  aw_held_length;
  logic [2:0]  aw_held_size;
  int          aw_class_seq;
  target_t     aw_class_target;
  bit          w_waiting = 1'b0;
  logic [255:0] w_held_data;
  logic [31:0]  w_held_strb;
  logic         w_held_last;

  int          receiving_seq = -1;
  longint      last_progress_cycle = 0;
  bit          offer_pending = 1'b0;
  bit          offer_hit     = 1'b0;

  function automatic void reset_monitor();
    aw_count   = 0;
    w_count    = 0;
    b_count    = 0;
    aw_waiting = 1'b0;
    w_waiting  = 1'b0;
    early_data.delete();
    early_strb.delete();
    early_last.delete();
    receiving_seq = -1;
    offer_pending = 1'b0;
  endfunction

  function automatic void memory_write(logic [39:0] line, logic [255:0] data, logic [31:0] strobe);
    logic [37:0] word;
    logic [31:0] value;

    for (int j = 0; j < 8; j++) begin
      if (strobe[4 * j +: 4] != 0) begin
        word  = line[39:2] + 38'(j);
        value = memory.exists(word) ? memory[word] : 32'h0;
        for (int b = 0; b < 4; b++) begin
          if (strobe[4 * j + b]) begin
            value[8 * b +: 8] = data[32 * j + 8 * b +: 8];
          end
        end
        memory[word] = value;
      end
    end
  endfunction

  // Classify a new write address against the open tiles and their possible periods
  function automatic void classify_address(logic [39:0] address, logic [7:0] length, logic [2:0] size);
    int seq;
    int content;
    int low;
    int high;
    int holder;

    aw_class_seq    = -1;
    aw_class_target = TARGET_NONE;

    if (size == 3'd5) begin
      seq = -1;
      foreach (open_tiles[i]) begin
        if (tile_state[open_tiles[i]] <= RECEIVED && tile_accept_cycle[open_tiles[i]] != NEVER) begin
          for (int period = tile_low[open_tiles[i]]; period <= tile_high[open_tiles[i]]; period++) begin
            if (period_payload_base[period] + {15'b0, tile_address[open_tiles[i]], 7'b0} == address) begin
              seq = open_tiles[i];
              break;
            end
          end
        end
        if (seq >= 0) break;
      end
      if (seq < 0) begin
        fail($sformatf("payload write at 0x%010h (AWLEN %0d) matches no open tile", address, length));
        foreach (open_tiles[i]) begin
          if (tile_address[open_tiles[i]] == address[24:7]) begin
            $display("INFO   open %s, %s, first beat at cycle %0d, fourth at %0d", tile_text(open_tiles[i]),
                     period_text(open_tiles[i]), tile_first_beat_cycle[open_tiles[i]], tile_accept_cycle[open_tiles[i]]);
          end
        end
        for (int period = 1; period <= period_count; period++) begin
          $display("INFO   period %0d: cycles %0d to %0d, payload base 0x%010h", period, period_rise[period],
                   period_fall[period], period_payload_base[period]);
        end
        return;
      end

      low  = 0;
      high = -1;
      for (int period = tile_low[seq]; period <= tile_high[seq]; period++) begin
        if (period_payload_base[period] + {15'b0, tile_address[seq], 7'b0} == address) begin
          if (low == 0) low = period;
          high = period;
        end
      end
      tile_payload_known[seq]   = 1'b1;
      tile_payload_address[seq] = address;
      narrow_periods(seq, low, high);

      content = tile_content[seq];
      if (tile_state[seq] == RECEIVING) begin
        fail($sformatf("payload write at 0x%010h for %s before its eighth beat", address, tile_text(seq)));
      end
      holder = index_holder(tile_address[seq], seq);
      if (holder >= 0) begin
        fail($sformatf("payload write at 0x%010h for %s while the earlier %s on the same busy table index is open",
                       address, tile_text(seq), tile_text(holder)));
      end
      if (int'(length) != case_words[content] - 1) begin
        fail($sformatf("payload write at 0x%010h for %s: AWLEN %0d, expected %0d", address, tile_text(seq), length,
                       case_words[content] - 1));
      end
      if (!most_words_at.exists(address) || most_words_at[address] < int'(length) + 1) begin
        most_words_at[address] = int'(length) + 1;
      end
      tile_state[seq] = PAYLOAD_ISSUED;
      committed_passes += case_passes[content];
      if (case_passes[content] == 6) begin
        committed_raw++;
      end
      aw_class_seq    = seq;
      aw_class_target = TARGET_PAYLOAD;
    end else if (size == 3'd2) begin
      seq = -1;
      foreach (open_tiles[i]) begin
        if (tile_state[open_tiles[i]] < HEADER_ISSUED && tile_payload_known[open_tiles[i]]) begin
          for (int period = tile_low[open_tiles[i]]; period <= tile_high[open_tiles[i]]; period++) begin
            if (period_header_base[period] + {20'b0, tile_address[open_tiles[i]], 2'b0} == address) begin
              seq = open_tiles[i];
              break;
            end
          end
        end
        if (seq >= 0) break;
      end
      if (seq < 0) begin
        fail($sformatf("header write at 0x%010h matches no open tile with its payload issued", address));
        return;
      end

      low  = 0;
      high = -1;
      for (int period = tile_low[seq]; period <= tile_high[seq]; period++) begin
        if (period_header_base[period] + {20'b0, tile_address[seq], 2'b0} == address) begin
          if (low == 0) low = period;
          high = period;
        end
      end
      tile_header_address[seq] = address;
      tile_header_known[seq]   = 1'b1;
      narrow_periods(seq, low, high);

      if (tile_state[seq] != PAYLOAD_DONE) begin
        fail($sformatf("header write at 0x%010h for %s issued before its payload response", address,
                       tile_text(seq)));
      end
      if (length != 8'd0) begin
        fail($sformatf("header write at 0x%010h: AWLEN %0d, expected 0", address, length));
      end
      tile_state[seq] = HEADER_ISSUED;
      aw_class_seq    = seq;
      aw_class_target = TARGET_HEADER;
    end else begin
      fail($sformatf("write at 0x%010h with AWSIZE %0d", address, size));
    end
  endfunction

  function automatic void take_beat(logic [255:0] data, logic [31:0] strobe, logic last);
    int           index;
    int           beat;
    int           seq;
    logic [39:0]  line;
    logic [255:0] expected;
    logic [31:0]  expected_strobe;

    index = w_count % BURSTS;
    beat  = burst_beats[index];
    seq   = burst_seq[index];
    burst_beats[index]++;

    if (burst_size[index] == 5) begin
      line = burst_address[index] + 40'(32 * beat);
    end else begin
      line = burst_address[index];
    end
    line[4:0] = 5'b0;

    if (beat >= burst_length[index]) begin
      fail($sformatf("write beat %0d past the end of the %0d-beat burst at 0x%010h", beat, burst_length[index],
                     burst_address[index]));
    end else begin
      if (last != (beat == burst_length[index] - 1)) begin
        fail($sformatf("WLAST %0d on beat %0d of the %0d-beat burst at 0x%010h", last, beat, burst_length[index],
                       burst_address[index]));
      end

      if (burst_target[index] == TARGET_PAYLOAD) begin
        expected = case_payload[4 * tile_content[seq] + beat];
        if (strobe != 32'hFFFF_FFFF) begin
          fail($sformatf("payload beat %0d at 0x%010h of %s: WSTRB %h, expected all ones", beat, line,
                         tile_text(seq), strobe));
        end
        if (data != expected) begin
          fail($sformatf("payload beat %0d at 0x%010h of %s: expected %h seen %h", beat, line, tile_text(seq),
                         expected, data));
        end
      end else if (burst_target[index] == TARGET_HEADER) begin
        expected        = {8{header_word(tile_content[seq], tile_address[seq])}};
        expected_strobe = 32'hF << (4 * burst_address[index][4:2]);
        if (strobe != expected_strobe) begin
          fail($sformatf("header at 0x%010h of %s: WSTRB %h, expected %h", burst_address[index], tile_text(seq),
                         strobe, expected_strobe));
        end
        if (data != expected) begin
          fail($sformatf("header at 0x%010h of %s: expected %h seen %h", burst_address[index], tile_text(seq),
                         expected[31:0], data));
        end
      end
      memory_write(line, data, strobe);
    end

    if (last) begin
      if (beat < burst_length[index] - 1) begin
        fail($sformatf("burst at 0x%010h ended after %0d of %0d beats", burst_address[index], beat + 1,
                       burst_length[index]));
      end
      w_count++;
    end
  endfunction

  function automatic void take_response(logic [1:0] response);
    int index;
    int seq;

    if (b_count >= aw_count || b_count >= w_count) begin
      fail("write response with no complete burst");
      return;
    end
    index = b_count % BURSTS;
    seq   = burst_seq[index];
    b_count++;

    if (response[1]) begin
      error_responses++;
    end

    if (burst_target[index] == TARGET_PAYLOAD) begin
      tile_state[seq] = PAYLOAD_DONE;
    end else if (burst_target[index] == TARGET_HEADER) begin
      close_tile(seq, DONE);
    end
  endfunction

  always @(posedge core_clk) begin
    if (reset_seen && core_rst_n) begin

      // Write responses first, so a header may be issued in the cycle its payload response completes
      if (axi_bvalid && axi_bready) begin
        take_response(axi_bresp);
        last_progress_cycle = core_cycle;
      end

      // Address channel
      if (aw_waiting) begin
        if (!axi_awvalid) begin
          fail($sformatf("AWVALID dropped before AWREADY, address 0x%010h", aw_held_address));
        end else if (axi_awaddr != aw_held_address || axi_awlen != aw_held_length || axi_awsize != aw_held_size) begin
          fail($sformatf("AW changed while waiting: 0x%010h/%0d/%0d became 0x%010h/%0d/%0d", aw_held_address,
                         aw_held_length, aw_held_size, axi_awaddr, axi_awlen, axi_awsize));
        end
      end else if (axi_awvalid) begin
        classify_address(axi_awaddr, axi_awlen, axi_awsize);
      end

      if (axi_awvalid && axi_awready) begin
        if (aw_count - b_count >= BURSTS) begin
          fail("more than 1024 bursts outstanding");
        end
        burst_seq[aw_count % BURSTS]     = aw_class_seq;
        burst_target[aw_count % BURSTS]  = aw_class_target;
        burst_address[aw_count % BURSTS] = axi_awaddr;
        burst_length[aw_count % BURSTS]  = int'(axi_awlen) + 1;
        burst_size[aw_count % BURSTS]    = int'(axi_awsize);
        burst_beats[aw_count % BURSTS]   = 0;
        aw_count++;
        aw_waiting = 1'b0;
        last_progress_cycle = core_cycle;
      end else if (axi_awvalid) begin
        aw_waiting      = 1'b1;
        aw_held_address = axi_awaddr;
        aw_held_length  = axi_awlen;
        aw_held_size    = axi_awsize;
      end

      // Data channel, beats may lead their address
      if (w_waiting) begin
        if (!axi_wvalid) begin
          fail("WVALID dropped before WREADY");
        end else if (axi_wdata != w_held_data || axi_wstrb != w_held_strb || axi_wlast != w_held_last) begin
          fail("W beat changed while waiting for WREADY");
        end
      end

      if (axi_wvalid && axi_wready) begin
        early_data.push_back(axi_wdata);
        early_strb.push_back(axi_wstrb);
        early_last.push_back(axi_wlast);
        w_waiting = 1'b0;
        last_progress_cycle = core_cycle;
      end else if (axi_wvalid) begin
        w_waiting   = 1'b1;
        w_held_data = axi_wdata;
        w_held_strb = axi_wstrb;
        w_held_last = axi_wlast;
      end

      while (early_data.size() != 0 && w_count < aw_count) begin
        take_beat(early_data.pop_front(), early_strb.pop_front(), early_last.pop_front());
      end
      if (early_data.size() > 64) begin
        fail("more than 64 write beats ahead of their address");
        early_data.delete();
        early_strb.delete();
        early_last.delete();
      end

      // Pixel beats, with the index hit judged when a first beat is offered
      if (pix_valid && !pix_ready) begin
        stall_cycles++;
      end
      if (pix_valid && presented_beat == 0 && !offer_pending) begin
        offer_pending = 1'b1;
        offer_hit     = index_holder(pix_tile, tile_count) >= 0;
      end
      if (pix_valid && pix_ready) begin
        last_progress_cycle = core_cycle;
        beats_taken++;
        if (presented_beat == 0) begin
          if (receiving_seq >= 0 && tile_state[receiving_seq] == RECEIVING) begin
            fail($sformatf("%s: new tile began after %0d beats", tile_text(receiving_seq), tile_beats[receiving_seq]));
          end
          open_tile(presented_content, pix_tile);
          receiving_seq                 = tile_count - 1;
          tile_index_hit[receiving_seq] = offer_hit;
          offer_pending                 = 1'b0;
        end else if (receiving_seq < 0 || tile_beats[receiving_seq] != presented_beat) begin
          fail($sformatf("pixel beat %0d accepted out of order", presented_beat));
        end else begin
          if (pix_tile != tile_address[receiving_seq]) begin
            fail($sformatf("%s: beat %0d carries tile address 0x%05h, its first beat 0x%05h", tile_text(receiving_seq),
                           presented_beat, pix_tile, tile_address[receiving_seq]));
          end
          if (presented_beat == 3) begin
            accept_tile(receiving_seq);
          end
          tile_beats[receiving_seq]++;
          tile_last_beat_cycle[receiving_seq] = core_cycle;
          tile_last_stall[receiving_seq]      = stall_cycles;
          if (tile_beats[receiving_seq] == 8) begin
            tile_state[receiving_seq] = RECEIVED;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Outputs held low in reset
  // ==========================================================================

  function automatic void check_core_outputs_quiet(string where);
    if (pix_ready || axi_awvalid || axi_wvalid || axi_bready) begin
      fail($sformatf("core reset asserted (%s): pix_ready %0d axi_awvalid %0d axi_wvalid %0d axi_bready %0d", where,
                     pix_ready, axi_awvalid, axi_wvalid, axi_bready));
    end
  endfunction

  function automatic void check_register_outputs_quiet(string where);
    if (reg_ack) begin
      fail($sformatf("register reset asserted (%s): reg_ack high", where));
    end
  endfunction

  // The synchronizer keeps each reset active inside the block up to the second rising edge after release.
  // Flops reset at that edge still hold 0 when sampled at the third, so three edges are checked.
  int core_quiet_edges = 0;
  int reg_quiet_edges  = 0;

  always @(posedge core_clk) begin
    if (reset_seen && (!core_rst_n || core_quiet_edges > 0)) begin
      check_core_outputs_quiet(core_rst_n ? "core_clk rise after release" : "core_clk rise");
    end
    if (core_rst_n && core_quiet_edges > 0) core_quiet_edges--;
  end
  always @(negedge core_clk) begin
    if (reset_seen && (!core_rst_n || core_quiet_edges > 0)) check_core_outputs_quiet("core_clk fall");
  end
  always @(negedge core_rst_n) begin
    #0.001;
    if (reset_seen && !core_rst_n) check_core_outputs_quiet("assertion");
  end
  always @(posedge reg_clk) begin
    if (reset_seen && (!reg_rst_n || reg_quiet_edges > 0)) begin
      check_register_outputs_quiet(reg_rst_n ? "reg_clk rise after release" : "reg_clk rise");
    end
    if (reg_rst_n && reg_quiet_edges > 0) reg_quiet_edges--;
  end
  always @(negedge reg_clk) begin
    if (reset_seen && (!reg_rst_n || reg_quiet_edges > 0)) check_register_outputs_quiet("reg_clk fall");
  end
  always @(negedge reg_rst_n) begin
    #0.001;
    if (reset_seen && !reg_rst_n) check_register_outputs_quiet("assertion");
  end

  // ==========================================================================
  // Register port protocol
  // ==========================================================================

  logic        sampled_req   = 1'b0;
  logic        sampled_ack   = 1'b0;
  logic [31:0] sampled_rdata = '0;
  bit          sampled_valid = 1'b0;

  always @(posedge reg_clk) begin
    if (reset_seen && reg_rst_n) begin
      if (sampled_valid) begin
        if (reg_ack && !sampled_ack && !sampled_req) begin
          fail("reg_ack rose with no request");
        end
        if (sampled_ack && sampled_req && !reg_ack) begin
          fail("reg_ack fell while reg_req was still high");
        end
        if (sampled_ack && reg_ack && reg_rdata != sampled_rdata) begin
          fail($sformatf("reg_rdata changed while acknowledged: %h to %h", sampled_rdata, reg_rdata));
        end
      end
      sampled_req   = reg_req;
      sampled_ack   = reg_ack;
      sampled_rdata = reg_rdata;
      sampled_valid = 1'b1;
    end else begin
      sampled_valid = 1'b0;
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  bit register_lock = 1'b0;

  // Launch at once when asked, so a request can meet the first edge after a reset
  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] rdata, output bit acknowledged, input bit launch_now = 1'b0);
    int waited;
    int limit;
    bit counter;

    acknowledged = 1'b0;
    rdata        = '0;

    while (register_lock || !reg_rst_n || !reset_seen) begin
      @(posedge reg_clk);
      launch_now = 1'b0;
    end
    register_lock = 1'b1;

    if (!launch_now) begin
      @(posedge reg_clk);
    end
    if (reg_rst_n) begin
      request_valid   <= 1'b1;
      request_write   <= write;
      request_address <= address;
      request_data    <= data;
      if (write) begin
        shadow_register_write(address, data);
      end

      // Acknowledge bounds, a counter read that meets a core reset counts from its release
      counter = ({address[7:2], 2'b00} == PASS_COUNT || {address[7:2], 2'b00} == RAW_COUNT ||
                 {address[7:2], 2'b00} == ERROR_COUNT);
      limit   = counter ? 13 : 5;
      if (reg_release_time > $realtime - 2.0 * REG_PERIOD) begin
        limit += 2;
      end
      waited  = 0;
      forever begin
        @(posedge reg_clk or negedge reg_rst_n);
        if (!reg_rst_n) break;
        if (counter && (!core_rst_n || core_release_time > $realtime - REG_PERIOD)) begin
          limit = waited + 13;
        end
        if (reg_ack) begin
          acknowledged        = 1'b1;
          last_progress_cycle = core_cycle;
          rdata        = reg_rdata;
          if (write) begin
            shadow_register_acknowledge(address, data);
          end
          break;
        end
        waited++;
        if (waited > limit) begin
          fail($sformatf("register %s at 0x%02h not acknowledged in %0d reg_clk cycles", write ? "write" : "read",
                         address, limit - 1));
          break;
        end
      end

      request_valid   <= 1'b0;
      request_write   <= 1'b0;
      request_address <= 8'(random_word());
      request_data    <= random_word();

      if (acknowledged) begin
        if (write && rdata != 0) begin
          fail($sformatf("register write at 0x%02h acknowledged with reg_rdata %h", address, rdata));
        end
        waited = 0;
        do begin
          @(posedge reg_clk or negedge reg_rst_n);
          waited++;
        end while (reg_rst_n && reg_ack && waited <= 4);
        if (reg_rst_n && reg_ack) begin
          fail($sformatf("reg_ack still high 3 reg_clk cycles after the request at 0x%02h fell", address));
          while (reg_rst_n && reg_ack) @(posedge reg_clk or negedge reg_rst_n);
        end
      end
    end

    register_lock = 1'b0;
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data, input bit launch_now = 1'b0);
    logic [31:0] rdata;
    bit          acknowledged;
    register_access(1'b1, address, data, rdata, acknowledged, launch_now);
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data, input bit launch_now = 1'b0);
    bit acknowledged;
    register_access(1'b0, address, 32'h0, data, acknowledged, launch_now);
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, string what, input bit launch_now = 1'b0);
    logic [31:0] value;
    bit          acknowledged;

    register_access(1'b0, address, 32'h0, value, acknowledged, launch_now);
    if (acknowledged && value != expected) begin
      fail($sformatf("register 0x%02h (%s): expected %h seen %h", address, what, expected, value));
    end
  endtask

  task automatic program_bases(logic [39:0] payload_base, logic [39:0] header_base);
    write_register(PAYLOAD_BASE_LO, payload_base[31:0]);
    write_register(PAYLOAD_BASE_HI, {24'h0, payload_base[39:32]});
    write_register(HEADER_BASE_LO, header_base[31:0]);
    write_register(HEADER_BASE_HI, {24'h0, header_base[39:32]});
  endtask

  // ==========================================================================
  // Counter and status reads
  // ==========================================================================

  function automatic longint counter_floor(logic [7:0] address);
    case (address)
      PASS_COUNT: return committed_passes;
      RAW_COUNT:  return committed_raw;
      default:    return error_responses;
    endcase
  endfunction

  function automatic longint counter_ceiling(logic [7:0] address);
    case (address)
      PASS_COUNT: return accepted_passes;
      RAW_COUNT:  return accepted_raw;
      default:    return error_responses;
    endcase
  endfunction

  function automatic longint counter_view(logic [7:0] address, longint count);
    if (address == ERROR_COUNT) begin
      return (count > 64'hFFFF) ? 64'hFFFF : count;
    end
    return count & 64'hFFFF_FFFF;
  endfunction

  // A read that meets a core reset may return 0 or the count from before it
  task automatic check_counter(logic [7:0] address, input bit launch_now = 1'b0);
    logic [31:0] value;
    bit          acknowledged;
    int          resets_before;
    longint      floor_before;
    longint      launch_cycle;
    longint      ceiling;
    bit          met_reset;

    resets_before = core_reset_count;
    floor_before  = counter_floor(address);
    launch_cycle  = core_cycle;

    register_access(1'b0, address, 32'h0, value, acknowledged, launch_now);
    if (!acknowledged) return;

    ceiling   = counter_ceiling(address);
    met_reset = (core_reset_count != resets_before) || !core_rst_n || (launch_cycle - core_release_cycle < 8);

    if (!met_reset) begin
      if (longint'(value) < counter_view(address, floor_before) || longint'(value) > counter_view(address, ceiling)) begin
        fail($sformatf("counter 0x%02h read %0d, expected %0d to %0d", address, value,
                       counter_view(address, floor_before), counter_view(address, ceiling)));
      end
    end else if (longint'(value) > counter_view(address, ceiling)) begin
      case (address)
        PASS_COUNT: ceiling = pre_reset_passes;
        RAW_COUNT:  ceiling = pre_reset_raw;
        default:    ceiling = pre_reset_errors;
      endcase
      if (longint'(value) > counter_view(address, ceiling)) begin
        fail($sformatf("counter 0x%02h read %0d across a core reset, count before it at most %0d", address, value,
                       counter_view(address, ceiling)));
      end
    end
  endtask

  task automatic expect_counters();
    expect_register(PASS_COUNT, 32'(counter_view(PASS_COUNT, accepted_passes)), "PASS_COUNT");
    expect_register(RAW_COUNT, 32'(counter_view(RAW_COUNT, accepted_raw)), "RAW_COUNT");
    expect_register(ERROR_COUNT, 32'(counter_view(ERROR_COUNT, error_responses)), "ERROR_COUNT");
  endtask

  // IDLE is judged only where the open set held still for the synchronizer's delay
  task automatic check_status(output logic [31:0] value, input bit launch_now = 1'b0);
    bit     acknowledged;
    longint launch_cycle;
    bit     settled;
    int     accepted;
    bit     buffered_only;

    launch_cycle = core_cycle;
    register_access(1'b0, STATUS, 32'h0, value, acknowledged, launch_now);
    if (!acknowledged) begin
      value = 32'h0;
      return;
    end

    if (value[31:1] != 0) begin
      fail($sformatf("STATUS unused bits read %h", value));
    end

    settled = (open_change_cycle <= launch_cycle - IDLE_SLACK) && (core_release_cycle <= launch_cycle - 2 * IDLE_SLACK) &&
              (reg_release_cycle <= launch_cycle - 2 * IDLE_SLACK) && (core_reset_cycle <= launch_cycle - 2 * IDLE_SLACK) &&
              core_rst_n && reg_rst_n;
    if (settled) begin
      accepted = 0;
      foreach (open_tiles[i]) begin
        if (tile_accept_cycle[open_tiles[i]] != NEVER) accepted++;
      end
      buffered_only = (open_tiles.size() != 0) && (accepted == 0) && !period_open &&
                      (period_count == 0 || period_fall[period_count] <= launch_cycle - IDLE_SLACK);
      if (accepted != 0 && value[0]) begin
        fail($sformatf("STATUS.IDLE is 1 while %0d accepted tiles are open, the oldest %s", accepted,
                       tile_text(open_tiles[0])));
      end
      if ((open_tiles.size() == 0 || buffered_only) && last_accept_cycle <= launch_cycle - IDLE_SLACK && !value[0]) begin
        fail($sformatf("STATUS.IDLE is 0 while the block holds no accepted tile (%0d beats waiting)",
                       buffered_only ? tile_beats[open_tiles[0]] : 0));
      end
    end
  endtask

  task automatic wait_status_idle();
    logic [31:0] value;

    for (int i = 0; i < 40; i++) begin
      check_status(value);
      if (value[0]) return;
      repeat (4) @(posedge reg_clk);
    end
    fail("STATUS.IDLE never read 1");
  endtask

  // Background reads in mid-traffic
  bit poll_enable   = 1'b0;
  int poll_interval = 300;

  initial begin : register_poller
    logic [31:0] value;
    int          choice;

    forever begin
      wait (poll_enable);
      repeat (poll_interval / 2 + random_below(poll_interval)) @(posedge core_clk);
      if (poll_enable && reg_rst_n && !register_lock) begin
        choice = random_below(4);
        case (choice)
          0: check_counter(PASS_COUNT);
          1: check_counter(RAW_COUNT);
          2: check_counter(ERROR_COUNT);
          default: check_status(value);
        endcase
      end
    end
  end

  task automatic stop_polling();
    poll_enable = 1'b0;
    while (register_lock) @(posedge reg_clk);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    core_reset_count++;
    core_reset_cycle = core_cycle;
    pre_reset_passes = accepted_passes;
    pre_reset_raw    = accepted_raw;
    pre_reset_errors = error_responses;
    close_period(core_cycle);
    abandon_tiles();
    reset_monitor();
    accepted_passes  = 0;
    accepted_raw     = 0;
    committed_passes = 0;
    committed_raw    = 0;
    error_responses  = 0;
  endtask

  // The core sees an enable rise after its reset and captures the register bases again
  task automatic release_core_reset();
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
    core_release_time  = $realtime;
    core_quiet_edges = 3;
    if (shadow_enable && !period_open) begin
      open_period();
    end
  endtask

  task automatic assert_reg_reset();
    reg_rst_n           = 1'b0;
    request_valid       <= 1'b0;
    shadow_enable       = 1'b0;
    close_period(core_cycle + longint'(2.0 * REG_PERIOD / core_period) + SYNC_CYCLES);
    shadow_payload_base = '0;
    shadow_header_base  = '0;
  endtask

  task automatic release_reg_reset();
    reg_rst_n = 1'b1;
    reg_release_cycle = core_cycle;
    reg_release_time  = $realtime;
    reg_quiet_edges   = 3;
  endtask

  // Asserted off the clock edge, held for the given number of rising edges
  task automatic core_reset_pulse(int cycles);
    @(posedge core_clk);
    #(core_period * random_fraction());
    assert_core_reset();
    #(core_period * real'(cycles));
    release_core_reset();
  endtask

  task automatic reg_reset_pulse(int cycles);
    @(posedge reg_clk);
    #(REG_PERIOD * random_fraction());
    assert_reg_reset();
    #(REG_PERIOD * real'(cycles));
    release_reg_reset();
  endtask

  task automatic power_on_reset();
    #0.05;
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    reset_seen = 1'b1;
    #(20.0 + core_period * 8.0);
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    core_quiet_edges   = 3;
    reg_quiet_edges    = 3;
    core_release_cycle = core_cycle;
    reg_release_cycle  = core_cycle;
    repeat (4) @(posedge reg_clk);
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  task automatic wait_sent(int limit);
    int waited = 0;
    while ((send_content.size() != 0 || source_busy) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (send_content.size() != 0 || source_busy) begin
      fail($sformatf("pixel stream stalled: %0d tiles unsent after %0d cycles", send_content.size(), limit));
    end
  endtask

  task automatic wait_open_empty(int limit);
    int waited = 0;
    while (open_tiles.size() != 0 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (open_tiles.size() != 0) begin
      fail($sformatf("%0d tiles never completed, the oldest %s in state %s", open_tiles.size(),
                     tile_text(open_tiles[0]), tile_state[open_tiles[0]].name()));
    end
  endtask

  task automatic wait_tiles(int count, int limit);
    int waited = 0;
    while (tile_count < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (tile_count < count) begin
      fail($sformatf("only %0d of %0d tiles accepted", tile_count, count));
    end
  endtask

  // wait_sent can return at the edge of a tile's last beat before the monitor has counted that beat,
  // so a report on the run's last tile waits here for the monitor first.
  task automatic wait_received(int seq, int limit);
    int waited = 0;
    while (seq < tile_count && tile_state[seq] == RECEIVING && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (seq < tile_count && tile_state[seq] == RECEIVING) begin
      fail($sformatf("%s holds %0d of 8 beats after %0d cycles", tile_text(seq), tile_beats[seq], limit));
    end
  endtask

  task automatic enable_block(logic [39:0] payload_base, logic [39:0] header_base);
    program_bases(payload_base, header_base);
    write_register(CTRL, 32'h1);
  endtask

  task automatic check_memory();
    int          latest_payload [logic [39:0]];
    int          latest_header  [logic [39:0]];
    int          seq;
    int          content;
    int          checked = 0;
    logic [37:0] word;
    logic [31:0] expected;

    // Memory ends with the later tile wherever two tiles share an address
    for (int i = 0; i < tile_count; i++) begin
      if (tile_state[i] != ABANDONED && tile_state[i] != DONE) begin
        fail($sformatf("%s not written by the end of the run", tile_text(i)));
      end
      if (tile_payload_known[i]) latest_payload[tile_payload_address[i]] = i;
      if (tile_header_known[i]) latest_header[tile_header_address[i]] = i;
    end

    foreach (latest_payload[address]) begin
      seq     = latest_payload[address];
      content = tile_content[seq];
      if (tile_state[seq] != DONE) continue;
      checked++;

      for (int k = 0; k < 4; k++) begin
        for (int j = 0; j < 8; j++) begin
          word = address[39:2] + 38'(8 * k + j);
          if (k < case_words[content]) begin
            expected = case_payload[4 * content + k][32 * j +: 32];
            if (!memory.exists(word) || memory[word] != expected) begin
              fail($sformatf("memory at 0x%010h (%s, word %0d): expected %h seen %h", {word, 2'b00}, tile_text(seq),
                             k, expected, memory.exists(word) ? memory[word] : 32'hx));
              break;
            end
          end else if (k >= most_words_at[address] && memory.exists(word)) begin
            fail($sformatf("memory at 0x%010h past the payload of %s was written", {word, 2'b00}, tile_text(seq)));
            break;
          end
        end
      end
    end

    foreach (latest_header[address]) begin
      seq = latest_header[address];
      if (tile_state[seq] != DONE) continue;
      word     = address[39:2];
      expected = header_word(tile_content[seq], tile_address[seq]);
      if (!memory.exists(word) || memory[word] != expected) begin
        fail($sformatf("header at 0x%010h of %s: expected %h seen %h", address, tile_text(seq), expected,
                       memory.exists(word) ? memory[word] : 32'hx));
      end
    end
    $display("INFO memory image of %0d tiles checked, %0d tiles accepted", checked, tile_count);
  endtask

  // Drain, then counters, IDLE and the memory image
  task automatic final_checks();
    stop_polling();
    wait_sent(STALL_LIMIT);
    wait_open_empty(STALL_LIMIT);
    repeat (8) @(posedge core_clk);
    if (aw_waiting || w_waiting || aw_count != b_count || early_data.size() != 0) begin
      fail($sformatf("AXI not quiet at the end: %0d addresses, %0d bursts, %0d responses, %0d early beats",
                     aw_count, w_count, b_count, early_data.size()));
    end
    wait_status_idle();
    expect_counters();
    check_memory();
  endtask

  // Hang detection besides the absolute watchdog
  always @(posedge core_clk) begin
    if (reset_seen && core_cycle - last_progress_cycle > PROGRESS_LIMIT) begin
      fail($sformatf("no pixel, AXI or register transfer for %0d cycles", PROGRESS_LIMIT));
      finish_run();
    end
  end

  // Under the low index each stride-64 tile waits for the one before it, and the alternate run takes about 65 us
  initial begin : watchdog
    realtime limit;

    #0.01;
    limit = (low_index && test_name == "alternate") ? 200000.0 : 60000.0;
    #(limit - 0.01);
    fail($sformatf("watchdog expired at %0.0f us", limit / 1000.0));
    finish_run();
  end

  // ==========================================================================
  // Tile mixes
  // ==========================================================================

  logic [17:0] next_address = '0;

  // 64 tiles averaging NUM_ENGINES / 2 passes, spread from one to six passes
  task automatic queue_workload_block(int stride = 1);
    int block  [64];
    int passes [64];
    int extra;
    int pick;

    for (int i = 0; i < 64; i++) begin
      passes[i] = 1;
    end
    extra = 32 * NUM_ENGINES - 64;
    while (extra > 0) begin
      pick = random_below(64);
      if (passes[pick] < 6) begin
        passes[pick]++;
        extra--;
      end
    end
    for (int i = 0; i < 64; i++) begin
      block[i] = library_tile(passes[i]);
    end
    for (int i = 0; i < 64; i++) begin
      queue_tile(block[i], next_address);
      next_address = next_address + 18'(stride);
    end
  endtask

  // Weights of one to six passes in percent
  task automatic queue_mix(int count, int w1, int w2, int w3, int w4, int w5, int w6);
    int weights [7] = '{0, w1, w2, w3, w4, w5, w6};
    int roll;
    int passes;

    for (int i = 0; i < count; i++) begin
      roll   = random_below(w1 + w2 + w3 + w4 + w5 + w6);
      passes = 1;
      while (roll >= weights[passes]) begin
        roll -= weights[passes];
        passes++;
      end
      queue_tile(library_tile(passes), next_address);
      next_address++;
    end
  endtask

  function automatic int window_last(int first, int window);
    return first + WINDOW_FIRST + window - 1;
  endfunction

  // Window tiles count from first, the first tile of the sequence
  task automatic report_interval(string label, int window, real limit, bit figure, int first = 0, bit bounded = 1'b1);
    longint cycles;
    real    interval;
    int     first_tile;
    int     last_tile;

    first_tile = first + WINDOW_FIRST;
    last_tile  = window_last(first, window);
    if (tile_count <= last_tile) begin
      fail($sformatf("%s: only %0d tiles accepted, the window needs %0d", label, tile_count - first,
                     WINDOW_FIRST + window));
      return;
    end
    if (tile_beats[last_tile] != 8 || tile_state[last_tile] == RECEIVING) begin
      fail($sformatf("%s: the window ends at %s, which holds %0d of 8 beats, no figure taken", label,
                     tile_text(last_tile), tile_beats[last_tile]));
      return;
    end
    cycles   = tile_last_beat_cycle[last_tile] - tile_first_beat_cycle[first_tile];
    interval = real'(cycles) / real'(window);
    $display("INFO %s window: %0d cycles with pix_valid high and pix_ready low", label,
             tile_last_stall[last_tile] - tile_first_stall[first_tile]);
    if (figure) begin
      $display("FIGURE %s %0.3f", label, interval);
    end else begin
      $display("INFO %s %0.3f", label, interval);
    end
    if (bounded && interval > limit) begin
      fail($sformatf("%s %0.3f over %0.1f (%0d cycles for %0d tiles from tile %0d)", label, interval, limit, cycles,
                     window, WINDOW_FIRST + 1));
    end
  endtask

  function automatic logic [39:0] random_base(int alignment_bits);
    logic [39:0] base;
    base[39:32] = 8'(random_word());
    base[31:0]  = random_word();
    return (base >> alignment_bits) << alignment_bits;
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    configure_fabric(0, 0, 0, 0);
    next_address = 18'(random_word());
    repeat (9) queue_workload_block();
    enable_block(40'h00_4000_0000, 40'h00_8000_0000);
    poll_interval = 500;
    poll_enable   = 1'b1;
    wait_sent(STALL_LIMIT);
    final_checks();
    report_interval("tile_interval_cycles", 512, 8.0, 1'b1);
  endtask

  task automatic run_six_pass();
    configure_fabric(0, 0, 0, 0);
    next_address = 18'h10000;
    for (int i = 0; i < WINDOW_FIRST + 256; i++) begin
      queue_tile((i % 16 == 5) ? 7 : library_tile(6), next_address);
      next_address++;
    end
    enable_block(40'h12_0000_0000, 40'h13_0000_0000);
    poll_interval = 600;
    poll_enable   = 1'b1;
    wait_sent(4 * STALL_LIMIT);
    final_checks();
    report_interval("six_pass_interval_cycles", 256, 26.0, 1'b1);
  endtask

  // Tiles of one and NUM_ENGINES - 1 passes alternate. The mix averages NUM_ENGINES / 2 passes,
  // the highest load at which full rate is required, at any engine count.
  task automatic run_alternate();
    configure_fabric(0, 0, 0, 0);
    next_address = 18'h2F000;
    for (int i = 0; i < WINDOW_FIRST + 256; i++) begin
      queue_tile(library_tile((i % 2 == 0) ? 1 : NUM_ENGINES - 1), next_address);
      next_address++;
    end
    enable_block(40'h00_0100_0000, 40'h00_0900_0000);
    wait_sent(STALL_LIMIT);
    final_checks();
    report_interval("alternate_interval_cycles", 256, 8.0, 1'b0);

    // Workload content at strided addresses
    run_stride(2);
    run_stride(8);
    run_stride(64);
    run_stride(49);
    run_stride(63);

    // Wide rows after the strides
    run_wide_rows();
    final_checks();
  endtask

  // The base is a constant rather than a draw from the seed, so that every seed and both index rules
  // meet the same addresses and the figures compare. It lies high enough for the long strides to wrap.
  localparam logic [17:0] STRIDE_BASE = 18'h3B6A5;

  // Strides 2, 8 and 64 must keep full rate on the new index; 49 and 63 may lose some
  task automatic run_stride(int stride);
    int waits = 0;
    bit bounded;

    wait_sent(STALL_LIMIT);
    wait_open_empty(STALL_LIMIT);
    stride_now   = stride;
    stride_first = tile_count;
    next_address = STRIDE_BASE;
    repeat ((WINDOW_FIRST + STRIDE_WINDOW) / 64) queue_workload_block(stride);

    // Stride 64 takes about 40,000 cycles under the low index
    wait_sent(8 * STALL_LIMIT);
    wait_received(window_last(stride_first, STRIDE_WINDOW), STALL_LIMIT);
    stride_now = 0;

    for (int seq = stride_first; seq < tile_count; seq++) begin
      if (tile_index_hit[seq]) waits++;
    end
    $display("INFO stride %0d: %0d of %0d tiles waited on an index hit", stride, waits, tile_count - stride_first);
    bounded = !low_index && (stride == 2 || stride == 8 || stride == 64);
    report_interval($sformatf("stride%0d_interval", stride), STRIDE_WINDOW, 8.0, 1'b1, stride_first, bounded);
  endtask

  // Every row of the alpha diagonal holds a group of width 9 in 68 or 104 bits, and the red diagonal
  // codes in two passes
  task automatic run_wide_rows();
    int first;

    // Alpha and red diagonals in turn
    wait_sent(STALL_LIMIT);
    wait_open_empty(STALL_LIMIT);
    first        = tile_count;
    next_address = 18'h0C000;
    for (int i = 0; i < WINDOW_FIRST + 512; i++) begin
      queue_tile((i % 2 == 0) ? ALPHA_DIAGONAL : RED_DIAGONAL, next_address);
      next_address++;
    end
    wait_sent(STALL_LIMIT);
    wait_received(window_last(first, 512), STALL_LIMIT);
    report_interval("wide_rows_alternate_interval", 512, 8.0, 1'b1, first);

    // Alpha diagonal alone
    wait_sent(STALL_LIMIT);
    wait_open_empty(STALL_LIMIT);
    first = tile_count;
    for (int i = 0; i < WINDOW_FIRST + 512; i++) begin
      queue_tile(ALPHA_DIAGONAL, next_address);
      next_address++;
    end
    wait_sent(STALL_LIMIT);
    wait_received(window_last(first, 512), STALL_LIMIT);
    report_interval("wide_rows_single_interval", 512, 8.0, 1'b1, first);
  endtask

  // Addresses wrap at 2^40 in both areas
  task automatic run_axi_stress();
    next_address = 18'h1FFF0;
    gap_percent  = 10;
    gap_max      = 3;
    configure_fabric(50, 50, 12, 20);
    queue_mix(100, 35, 30, 15, 10, 5, 5);
    enable_block(40'hFF_FF00_0000, 40'hFF_FFFC_0000);
    poll_interval = 150;
    poll_enable   = 1'b1;
    wait_tiles(60, STALL_LIMIT);

    configure_fabric(90, 85, 3, 50);
    queue_mix(30, 40, 30, 10, 10, 5, 5);
    wait_tiles(110, STALL_LIMIT);

    configure_fabric(5, 10, 40, 10);
    queue_mix(40, 40, 30, 10, 10, 5, 5);
    wait_sent(STALL_LIMIT);
    final_checks();
  endtask

  task automatic run_pix_stall();
    configure_fabric(20, 20, 4, 0);
    next_address = 18'h00400;
    gap_percent  = 50;
    gap_max      = 8;
    queue_mix(70, 40, 30, 15, 5, 5, 5);
    enable_block(40'h01_0000_0000, 40'h02_0000_0000);
    poll_interval = 200;
    poll_enable   = 1'b1;
    wait_sent(STALL_LIMIT);

    gap_percent = 8;
    gap_max     = 40;
    queue_mix(40, 40, 30, 15, 5, 5, 5);
    wait_sent(STALL_LIMIT);

    gap_percent = 90;
    gap_max     = 2;
    queue_mix(24, 40, 30, 15, 5, 5, 5);
    wait_sent(STALL_LIMIT);
    final_checks();
  endtask

  task automatic run_registers();
    logic [31:0] value;
    int          passes_before;

    configure_fabric(10, 10, 2, 30);

    // Reset values
    for (int offset = 0; offset < 256; offset += 4) begin
      expect_register(8'(offset), (offset == 8'h04) ? 32'h1 : 32'h0, "reset value");
    end

    // Writable bits
    write_register(CTRL, 32'hFFFF_FFFE);
    expect_register(CTRL, 32'h0, "CTRL bits above ENABLE");
    write_register(PAYLOAD_BASE_LO, 32'hFFFF_FFFF);
    write_register(PAYLOAD_BASE_HI, 32'hFFFF_FFFF);
    write_register(HEADER_BASE_LO, 32'hFFFF_FFFF);
    write_register(HEADER_BASE_HI, 32'hFFFF_FFFF);
    expect_register(PAYLOAD_BASE_LO, 32'hFFFF_FF80, "PAYLOAD_BASE_LO ones");
    expect_register(PAYLOAD_BASE_HI, 32'h0000_00FF, "PAYLOAD_BASE_HI ones");
    expect_register(HEADER_BASE_LO, 32'hFFFF_FFFC, "HEADER_BASE_LO ones");
    expect_register(HEADER_BASE_HI, 32'h0000_00FF, "HEADER_BASE_HI ones");
    write_register(PAYLOAD_BASE_LO, 32'hA5A5_A5A5);
    write_register(PAYLOAD_BASE_HI, 32'h5A5A_5A5A);
    write_register(HEADER_BASE_LO, 32'h5A5A_5A5A);
    write_register(HEADER_BASE_HI, 32'hA5A5_A5A5);
    expect_register(PAYLOAD_BASE_LO, 32'hA5A5_A580, "PAYLOAD_BASE_LO pattern");
    expect_register(PAYLOAD_BASE_HI, 32'h0000_005A, "PAYLOAD_BASE_HI pattern");
    expect_register(HEADER_BASE_LO, 32'h5A5A_5A58, "HEADER_BASE_LO pattern");
    expect_register(HEADER_BASE_HI, 32'h0000_00A5, "HEADER_BASE_HI pattern");

    // Byte offsets within a word are ignored
    write_register(PAYLOAD_BASE_LO | 8'h3, 32'h1234_5680);
    expect_register(PAYLOAD_BASE_LO | 8'h1, 32'h1234_5680, "PAYLOAD_BASE_LO at byte offset");
    write_register(HEADER_BASE_HI | 8'h2, 32'h0000_0033);
    expect_register(HEADER_BASE_HI | 8'h3, 32'h0000_0033, "HEADER_BASE_HI at byte offset");

    // Read-only and unused offsets ignore writes
    write_register(STATUS, 32'hFFFF_FFFE);
    write_register(PASS_COUNT, 32'hFFFF_FFFF);
    write_register(RAW_COUNT, 32'hFFFF_FFFF);
    write_register(ERROR_COUNT, 32'hFFFF_FFFF);
    for (int offset = 8'h24; offset < 256; offset += 4) begin
      write_register(8'(offset), 32'hFFFF_FFFF);
    end
    expect_register(8'h24, 32'h0, "unused offset after write");
    expect_register(8'hFC, 32'h0, "unused offset after write");
    expect_register(STATUS, 32'h1, "STATUS after write");
    expect_register(PASS_COUNT, 32'h0, "PASS_COUNT after write");
    expect_register(RAW_COUNT, 32'h0, "RAW_COUNT after write");
    expect_register(ERROR_COUNT, 32'h0, "ERROR_COUNT after write");
    expect_register(CTRL, 32'h0, "CTRL after writes elsewhere");
    expect_register(PAYLOAD_BASE_LO, 32'h1234_5680, "PAYLOAD_BASE_LO after writes elsewhere");
    expect_register(PAYLOAD_BASE_HI, 32'h0000_005A, "PAYLOAD_BASE_HI after writes elsewhere");
    expect_register(HEADER_BASE_LO, 32'h5A5A_5A58, "HEADER_BASE_LO after writes elsewhere");
    expect_register(HEADER_BASE_HI, 32'h0000_0033, "HEADER_BASE_HI after writes elsewhere");

    // Disabled, only the input buffer fills
    next_address = 18'h3FF00;
    queue_tile(library_tile(1), next_address);
    repeat (300) @(posedge core_clk);
    if (beats_taken != 3) begin
      fail($sformatf("%0d beats taken while ENABLE was 0, expected the input buffer's 3", beats_taken));
    end
    check_status(value);
    if (!value[0]) begin
      fail("STATUS.IDLE read 0 with beats waiting in the input buffer only");
    end

    // Counters, IDLE and the bases in use
    queue_mix(11, 30, 20, 10, 10, 10, 20);
    for (int i = 0; i < 12; i++) begin
      queue_tile(library_tile(6), 18'h3FF10 + 18'(i));
    end
    enable_block(40'h00_0000_0000, 40'h00_0400_0000);
    wait_tiles(14, STALL_LIMIT);
    check_status(value);
    if (value[0]) begin
      fail("STATUS.IDLE read 1 while six-pass tiles were in flight");
    end
    for (int i = 0; i < 6; i++) begin
      check_counter(PASS_COUNT);
      check_counter(RAW_COUNT);
      check_counter(ERROR_COUNT);
    end
    wait_sent(STALL_LIMIT);
    wait_open_empty(STALL_LIMIT);
    wait_status_idle();
    expect_counters();
    expect_register(CTRL, 32'h1, "CTRL enabled");

    // Counters live in the core and survive a register reset
    passes_before = int'(accepted_passes);
    reg_reset_pulse(REG_RESET_MIN);
    repeat (2) @(posedge reg_clk);
    expect_register(CTRL, 32'h0, "CTRL after register reset");
    expect_register(PAYLOAD_BASE_LO, 32'h0, "PAYLOAD_BASE_LO after register reset");
    expect_register(HEADER_BASE_HI, 32'h0, "HEADER_BASE_HI after register reset");
    expect_counters();
    if (passes_before == 0) begin
      fail("register run counted no passes");
    end

    // Core reset clears them
    core_reset_pulse(CORE_RESET_MIN);
    repeat (4) @(posedge reg_clk);
    expect_register(PASS_COUNT, 32'h0, "PASS_COUNT after core reset");
    expect_register(RAW_COUNT, 32'h0, "RAW_COUNT after core reset");
    expect_register(ERROR_COUNT, 32'h0, "ERROR_COUNT after core reset");

    // Second frame with fresh counters
    configure_fabric(0, 0, 0, 100);
    queue_mix(8, 50, 50, 0, 0, 0, 0);
    enable_block(40'h80_0000_0000, 40'h7F_0000_0000);
    final_checks();
  endtask

  task automatic run_directed();
    logic [17:0] address;

    configure_fabric(0, 0, 0, 0);
    enable_block(40'h00_2000_0000, 40'h00_3000_0000);
    poll_interval = 400;
    poll_enable   = 1'b1;

    // Each case alone
    for (int i = 0; i < DIRECTED_TILES; i++) begin
      queue_tile(i, 18'h00100 + 18'(i));
      wait_sent(STALL_LIMIT);
      wait_open_empty(STALL_LIMIT);
    end

    // Back to back, then again at the same addresses in reverse
    configure_fabric(30, 30, 5, 0);
    for (int i = 0; i < DIRECTED_TILES; i++) begin
      queue_tile(i, 18'h00200 + 18'(i));
    end
    for (int i = 0; i < DIRECTED_TILES; i++) begin
      queue_tile(DIRECTED_TILES - 1 - i, 18'h00200 + 18'(i));
    end
    wait_sent(STALL_LIMIT);

    // Equal tile addresses: noisy six-pass tile, then a flat one-pass tile at the same address
    configure_fabric(0, 0, 0, 0);
    address = 18'h2A5A5;
    queue_tile(7, address);
    queue_tile(5, address);
    wait_sent(STALL_LIMIT);
    wait_open_empty(STALL_LIMIT);

    // Unequal addresses on one busy table index, one up in the middle or upper field and three down in
    // the low field. The six-pass tile holds the entry and the others wait in turn.
    queue_tile(7, 18'h01305);
    queue_tile(5, 18'h01342);
    queue_tile(0, 18'h01305);
    queue_tile(9, 18'h02302);
    wait_sent(STALL_LIMIT);
    wait_open_empty(STALL_LIMIT);

    // Two pairs in flight, and two tiles 64 addresses on, which share the pairs' entries under the low index
    queue_tile(7, 18'h01000);
    queue_tile(library_tile(6), 18'h01001);
    queue_tile(5, 18'h01000);
    queue_tile(0, 18'h01001);
    queue_tile(3, 18'h01040);
    queue_tile(4, 18'h01041);
    wait_sent(STALL_LIMIT);

    // Rows of 200 and 50 bits, and three words from the last row, with every engine and the AXI master busy
    configure_fabric(30, 70, 6, 0);
    for (int i = 0; i < 2 * NUM_ENGINES; i++) begin
      queue_tile(library_tile(6), 18'h01200 + 18'(i));
    end
    for (int i = 0; i < 4; i++) begin
      queue_tile(library_tile(1), 18'h01210 + 18'(i));
    end
    queue_tile(3, 18'h01220);
    queue_tile(4, 18'h01221);
    queue_tile(0, 18'h01222);
    queue_tile(1, 18'h01223);
    queue_tile(3, 18'h01224);
    queue_tile(4, 18'h01225);
    wait_sent(STALL_LIMIT);

    // Same address three times with back-pressure
    configure_fabric(40, 40, 8, 0);
    queue_tile(1, 18'h01100);
    queue_tile(2, 18'h01100);
    queue_tile(9, 18'h01100);
    final_checks();
  endtask

  // Core resets in mid-traffic, at each offset of a counter read across the clocks
  task automatic run_core_reset();
    configure_fabric(20, 20, 4, 10);
    next_address = 18'h05000;
    queue_mix(60, 30, 30, 15, 10, 5, 10);
    enable_block(40'h03_0000_0000, 40'h04_0000_0000);
    poll_interval = 150;
    poll_enable   = 1'b1;

    for (int round = 0; round < 4; round++) begin
      repeat (150 + random_below(250)) @(posedge core_clk);
      fork
        core_reset_pulse(CORE_RESET_MIN + ((round == 3) ? 9 : 0));
      join
      queue_mix(12, 30, 30, 15, 10, 5, 10);
    end
    stop_polling();

    for (int offset = 0; offset < 24; offset++) begin
      logic [7:0] address;
      address = (offset % 3 == 0) ? PASS_COUNT : ((offset % 3 == 1) ? RAW_COUNT : ERROR_COUNT);
      if (send_content.size() < 4) begin
        queue_mix(8, 30, 30, 15, 10, 5, 10);
      end
      repeat (30 + random_below(40)) @(posedge core_clk);
      fork
        check_counter(address);
        begin
          @(posedge reg_clk);
          #(core_period * (real'(2 * offset) + random_fraction()));
          assert_core_reset();
          #(core_period * real'(CORE_RESET_MIN));
          release_core_reset();
          if (offset % 2 == 1) begin
            check_counter(PASS_COUNT, 1'b1);
          end
        end
      join
    end

    // Bases written during a core reset with ENABLE at 0
    wait_sent(STALL_LIMIT);
    write_register(CTRL, 32'h0);
    wait_open_empty(STALL_LIMIT);
    fork
      core_reset_pulse(CORE_RESET_MIN + 120);
      begin
        repeat (2) @(posedge reg_clk);
        program_bases(40'h0E_0000_0000, 40'h0F_0000_0000);
      end
    join
    queue_mix(10, 30, 30, 15, 10, 5, 10);
    write_register(CTRL, 32'h1);
    wait_sent(STALL_LIMIT);
    wait_open_empty(STALL_LIMIT);

    // Core reset at each cycle of the enable crossing, with tiles waiting in the input buffer
    for (int offset = 0; offset < 20; offset++) begin
      write_register(CTRL, 32'h0);
      wait_open_empty(STALL_LIMIT);
      program_bases(40'h10_0000_0000 + (40'(offset) << 28), 40'h20_0000_0000 + (40'(offset) << 22));
      queue_mix(6, 30, 30, 15, 10, 5, 10);
      fork
        write_register(CTRL, 32'h1);
        begin
          @(posedge reg_clk);
          #(core_period * (real'(offset) + random_fraction()));
          assert_core_reset();
          #(core_period * real'(CORE_RESET_MIN));
          release_core_reset();
        end
      join
      wait_sent(STALL_LIMIT);
      wait_open_empty(STALL_LIMIT);
    end

    queue_mix(20, 30, 30, 15, 10, 5, 10);
    final_checks();
  endtask

  // Register resets in mid-traffic, then at each offset of a counter read
  task automatic run_reg_reset();
    logic [31:0] value;

    configure_fabric(20, 20, 4, 10);
    next_address = 18'h06000;
    queue_mix(40, 20, 30, 20, 10, 10, 10);
    enable_block(40'h05_0000_0000, 40'h06_0000_0000);
    poll_interval = 150;
    poll_enable   = 1'b1;

    for (int round = 0; round < 3; round++) begin
      repeat (150 + random_below(200)) @(posedge core_clk);
      fork
        reg_reset_pulse(REG_RESET_MIN + ((round == 2) ? 3 : 0));
        begin
          @(posedge reg_rst_n);
          check_status(value, 1'b1);
        end
      join
      expect_register(CTRL, 32'h0, "CTRL after register reset");
      expect_register(HEADER_BASE_LO, 32'h0, "HEADER_BASE_LO after register reset");
      wait_open_empty(STALL_LIMIT);
      wait_status_idle();
      expect_counters();
      queue_mix(12, 30, 30, 15, 10, 5, 10);
      enable_block(40'h05_0000_0000 + (40'(round + 1) << 28), 40'h06_0000_0000 + (40'(round + 1) << 24));
    end
    stop_polling();
    wait_sent(STALL_LIMIT);
    wait_open_empty(STALL_LIMIT);

    // Counts are static now, so every read has one answer
    for (int offset = 0; offset < 24; offset++) begin
      logic [7:0] address;
      address = (offset % 3 == 0) ? PASS_COUNT : ((offset % 3 == 1) ? RAW_COUNT : ERROR_COUNT);
      fork
        check_counter(address);
        begin
          @(posedge reg_clk);
          #(core_period * (real'(offset) + random_fraction()));
          assert_reg_reset();
          #(REG_PERIOD * real'(REG_RESET_MIN));
          release_reg_reset();
          expect_register(address, 32'(counter_view(address, counter_ceiling(address))), "counter after register reset");
        end
      join
    end

    // Register reset at each cycle of the enable crossing, no tile waiting
    for (int offset = 0; offset < 20; offset++) begin
      wait_sent(STALL_LIMIT);
      write_register(CTRL, 32'h0);
      wait_open_empty(STALL_LIMIT);
      program_bases(40'h30_0000_0000 + (40'(offset) << 28), 40'h40_0000_0000 + (40'(offset) << 22));
      fork
        write_register(CTRL, 32'h1);
        begin
          @(posedge reg_clk);
          #(core_period * (real'(offset) + random_fraction()));
          assert_reg_reset();
          #(REG_PERIOD * real'(REG_RESET_MIN));
          release_reg_reset();
          if (offset % 2 == 0) begin
            expect_register(CTRL, 32'h0, "CTRL read in the first cycle after a register reset", 1'b1);
          end
        end
      join
      repeat (40) @(posedge core_clk);
      wait_status_idle();
      expect_register(CTRL, 32'h0, "CTRL after a register reset in the enable crossing");
      enable_block(40'h50_0000_0000 + (40'(offset) << 28), 40'h60_0000_0000 + (40'(offset) << 22));
      queue_mix(4, 30, 30, 15, 10, 5, 10);
    end

    // First access after the reset is a write, then traffic resumes
    fork
      reg_reset_pulse(REG_RESET_MIN);
      begin
        @(posedge reg_rst_n);
        write_register(PAYLOAD_BASE_LO, 32'h4000_0000, 1'b1);
      end
    join
    expect_register(PAYLOAD_BASE_LO, 32'h4000_0000, "PAYLOAD_BASE_LO written in the first cycle");
    queue_mix(16, 30, 30, 15, 10, 5, 10);
    enable_block(40'h0A_4000_0000, 40'h0B_0000_0000);
    final_checks();
  endtask

  task automatic run_both_resets();
    real skew;

    configure_fabric(20, 20, 4, 10);
    next_address = 18'h07000;
    queue_mix(50, 30, 30, 15, 10, 5, 10);
    enable_block(40'h07_0000_0000, 40'h08_0000_0000);
    poll_interval = 150;
    poll_enable   = 1'b1;

    // Together at the minimum lengths, from a random point of traffic
    for (int round = 0; round < 3; round++) begin
      repeat (200 + random_below(200)) @(posedge core_clk);
      skew = (round == 0) ? 0.0 : real'(random_below(8000)) / 1000.0;
      fork
        begin
          #(skew);
          core_reset_pulse(CORE_RESET_MIN);
        end
        reg_reset_pulse(REG_RESET_MIN);
        begin
          @(posedge reg_rst_n);
          check_counter(PASS_COUNT, 1'b1);
        end
      join
      stop_polling();
      expect_register(CTRL, 32'h0, "CTRL after both resets");
      wait_open_empty(STALL_LIMIT);
      wait_status_idle();
      expect_counters();
      queue_mix(16, 30, 30, 15, 10, 5, 10);
      enable_block(40'h07_0000_0000 + (40'(round + 1) << 24), 40'h08_0000_0000 + (40'(round + 1) << 20));
      poll_enable = 1'b1;
    end
    stop_polling();
    wait_sent(STALL_LIMIT);
    wait_open_empty(STALL_LIMIT);

    // At each offset of a counter read
    for (int offset = 0; offset < 24; offset++) begin
      fork
        check_counter((offset % 2 == 0) ? PASS_COUNT : ERROR_COUNT);
        begin
          @(posedge reg_clk);
          #(core_period * (real'(offset) + random_fraction()));
          fork
            begin
              assert_core_reset();
              #(core_period * real'(CORE_RESET_MIN));
              release_core_reset();
            end
            begin
              assert_reg_reset();
              #(REG_PERIOD * real'(REG_RESET_MIN));
              release_reg_reset();
              check_counter(PASS_COUNT, 1'b1);
            end
          join
        end
      join
    end

    // Pixel beat in the first cycle after the core reset
    queue_mix(8, 30, 30, 15, 10, 5, 10);
    enable_block(40'h09_0000_0000, 40'h0A_0000_0000);
    wait_tiles(tile_count + 2, STALL_LIMIT);
    fork
      core_reset_pulse(CORE_RESET_MIN);
      reg_reset_pulse(REG_RESET_MIN);
    join
    queue_mix(12, 30, 30, 15, 10, 5, 10);
    enable_block(40'h0C_0000_0000, 40'h0D_0000_0000);
    final_checks();
  endtask

  // Disable and enable again before the block drains
  task automatic run_reenable();
    logic [31:0] value;
    int          first;

    configure_fabric(10, 10, 4, 0);
    next_address = 18'h08000;
    for (int i = 0; i < 48; i++) begin
      queue_tile(library_tile(6), next_address);
      next_address++;
    end
    enable_block(40'h10_0000_0000, 40'h11_0000_0000);
    wait_tiles(36, STALL_LIMIT);

    write_register(CTRL, 32'h0);
    check_status(value);
    program_bases(40'h20_0000_0000, 40'h21_0000_0000);
    if (accepted_open_count() == 0) begin
      fail("block drained before the enable came back, the case was not reached");
    end
    write_register(CTRL, 32'h1);
    first = tile_count;
    queue_mix(20, 30, 30, 20, 10, 5, 5);
    wait_sent(STALL_LIMIT);
    if (tile_count == first) begin
      fail("no tile accepted after the second enable");
    end

    // Bases written while enabled wait for the next rise
    queue_mix(30, 10, 20, 20, 20, 10, 20);
    wait_tiles(tile_count + 10, STALL_LIMIT);
    program_bases(40'h30_0000_0000, 40'h31_0000_0000);
    wait_tiles(tile_count + 4, STALL_LIMIT);
    write_register(CTRL, 32'h0);
    write_register(CTRL, 32'h1);
    if (accepted_open_count() == 0) begin
      fail("block drained before the quick re-enable, the case was not reached");
    end
    queue_mix(10, 40, 30, 20, 10, 0, 0);
    wait_sent(STALL_LIMIT);

    // IDLE poll after a disable, then IDLE is final until the next enable
    queue_mix(40, 10, 20, 20, 20, 10, 20);
    wait_tiles(tile_count + 12, STALL_LIMIT);
    write_register(CTRL, 32'h0);
    repeat (4) @(posedge reg_clk);
    wait_status_idle();
    first = accepted_count();
    repeat (400) @(posedge core_clk);
    if (accepted_count() != first) begin
      fail("a tile was accepted after STATUS.IDLE read 1 with ENABLE at 0");
    end
    if (send_content.size() == 0) begin
      fail("no tile waiting after IDLE, the case was not reached");
    end
    program_bases(40'h38_0000_0000, 40'h39_0000_0000);
    write_register(CTRL, 32'h1);
    wait_sent(STALL_LIMIT);

    // Bases written during a core reset
    queue_mix(30, 20, 20, 20, 20, 10, 10);
    wait_tiles(tile_count + 8, STALL_LIMIT);
    write_register(CTRL, 32'h0);
    @(posedge core_clk);
    #(core_period * random_fraction());
    assert_core_reset();
    program_bases(40'h40_0000_0000, 40'h41_0000_0000);
    release_core_reset();
    write_register(CTRL, 32'h1);
    queue_mix(10, 40, 30, 20, 10, 0, 0);
    wait_sent(STALL_LIMIT);

    // Enable written during the core reset as well
    queue_mix(16, 20, 20, 20, 20, 10, 10);
    wait_tiles(tile_count + 4, STALL_LIMIT);
    write_register(CTRL, 32'h0);
    @(posedge core_clk);
    #(core_period * random_fraction());
    assert_core_reset();
    program_bases(40'h50_0000_0000, 40'h51_0000_0000);
    write_register(CTRL, 32'h1);
    repeat (3) @(posedge core_clk);
    #(core_period * random_fraction());
    release_core_reset();
    queue_mix(16, 40, 30, 20, 10, 0, 0);
    final_checks();
  endtask

  task automatic run_random();
    int          phases;
    int          event_kind;
    int          weights [7];
    logic [17:0] pool [8];
    logic [39:0] payload_base;
    logic [39:0] header_base;

    phases = 4 + random_below(3);
    for (int i = 0; i < 8; i++) begin
      pool[i] = 18'(random_word());
    end
    payload_base = random_base(7);
    header_base  = payload_base + 40'h0_0200_0000 + random_base(34) + 40'(random_word() & 32'h003F_FFFC);
    enable_block(payload_base, header_base);
    poll_interval = 100 + random_below(300);
    poll_enable   = 1'b1;

    for (int phase = 0; phase < phases; phase++) begin
      configure_fabric(random_below(60), random_below(60), random_below(16), random_below(25));
      gap_percent = random_below(3) == 0 ? 0 : random_below(60);
      gap_max     = 1 + random_below(10);
      for (int passes = 1; passes <= 6; passes++) begin
        weights[passes] = random_below(10);
      end
      weights[1] += 1;

      for (int i = 0; i < 25 + random_below(30); i++) begin
        int roll;
        int passes;
        logic [17:0] address;
        roll   = random_below(weights[1] + weights[2] + weights[3] + weights[4] + weights[5] + weights[6]);
        passes = 1;
        while (roll >= weights[passes]) begin
          roll -= weights[passes];
          passes++;
        end
        case (random_below(4))
          0:       address = pool[random_below(8)];
          1:       address = pool[random_below(8)] ^ 18'h00040;
          default: begin
            address      = next_address;
            next_address = next_address + 18'd1;
          end
        endcase
        queue_tile(random_below(8) == 0 ? random_below(DIRECTED_TILES) : library_tile(passes), address);
      end

      wait_tiles(tile_count + 10, STALL_LIMIT);
      event_kind = random_below(6);
      case (event_kind)
        0: core_reset_pulse(CORE_RESET_MIN + random_below(6));
        1: begin
          reg_reset_pulse(REG_RESET_MIN + random_below(3));
          payload_base = random_base(7);
          header_base  = payload_base + 40'h0_0200_0000 + random_base(34);
          enable_block(payload_base, header_base);
        end
        2: begin
          fork
            core_reset_pulse(CORE_RESET_MIN);
            reg_reset_pulse(REG_RESET_MIN);
          join
          payload_base = random_base(7);
          header_base  = payload_base - 40'h0_0100_0000 - random_base(34);
          enable_block(payload_base, header_base);
        end
        3: begin
          write_register(CTRL, 32'h0);
          payload_base = random_base(7);
          header_base  = payload_base + 40'h0_0400_0000;
          program_bases(payload_base, header_base);
          write_register(CTRL, 32'h1);
        end
        default: ;
      endcase
      wait_sent(STALL_LIMIT);
    end
    final_checks();
  endtask

  // Rising edges of reg_clk up to and including the one after which reg_ack reads high
  task automatic count_acknowledge_edges(output int edges, input int limit);
    edges = 0;
    do begin
      @(posedge reg_clk);
      edges++;
      #(REG_PERIOD / 4.0);
    end while (!reg_ack && edges < limit);
    if (!reg_ack) begin
      edges = limit + 1;
    end
  endtask

  task automatic drop_request();
    int waited = 0;

    request_valid <= 1'b0;
    request_write <= 1'b0;
    while (reg_ack && waited < 4) begin
      @(posedge reg_clk);
      #(REG_PERIOD / 4.0);
      waited++;
    end
    if (reg_ack) begin
      fail("reg_ack still high 3 reg_clk cycles after the request fell");
    end
  endtask

  // A request held across the end of a register reset is first sampled at the third rising edge
  // after reg_rst_n rises, so its acknowledge comes two edges later than that of a request
  // sampled on a running port.
  task automatic run_reg_release();
    int          normal_edges;
    int          release_edges;
    logic [7:0]  address;
    logic [31:0] data;
    logic [31:0] value;

    // Latency of a plain access
    @(posedge reg_clk);
    #(REG_PERIOD / 4.0);
    request_valid   <= 1'b1;
    request_write   <= 1'b1;
    request_address <= PAYLOAD_BASE_LO;
    request_data    <= 32'h0000_0080;
    count_acknowledge_edges(normal_edges, 5);
    drop_request();
    if (normal_edges > 5) begin
      fail("register write not acknowledged in 4 reg_clk cycles");
      normal_edges = 2;
    end
    $display("INFO plain access acknowledged after %0d reg_clk edges", normal_edges);

    for (int round = 0; round < 8; round++) begin
      address = (round % 2 == 0) ? HEADER_BASE_LO : PAYLOAD_BASE_HI;
      data    = random_word() & ((round % 2 == 0) ? 32'hFFFF_FFFC : 32'h0000_00FF);

      @(posedge reg_clk);
      #(REG_PERIOD * random_fraction());
      assert_reg_reset();
      #(REG_PERIOD * 1.5);
      request_valid   <= 1'b1;
      request_write   <= (round % 4 != 3);
      request_address <= address;
      request_data    <= data;
      #(REG_PERIOD * real'(REG_RESET_MIN) - REG_PERIOD * 1.5);
      release_reg_reset();

      count_acknowledge_edges(release_edges, 6);
      value = reg_rdata;
      drop_request();
      if (release_edges < normal_edges + 2) begin
        fail($sformatf("request held across a register reset acknowledged after %0d reg_clk edges, before the reset ended",
                       release_edges));
      end else if (release_edges > 6) begin
        fail("request held across a register reset not acknowledged within 6 reg_clk cycles");
      end

      // Performed on the reset values
      if (round % 4 != 3) begin
        expect_register(address, data, "written across the end of a register reset");
      end else if (release_edges <= 6 && value != 32'h0) begin
        fail($sformatf("read of 0x%02h across the end of a register reset returned %h, not the reset value", address,
                       value));
      end
      repeat (2) @(posedge reg_clk);
    end
    final_checks();
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin : main
    #0.01;
    random_state = 32'(seed) * 32'd2654435761 + 32'd12345;
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    $display("INFO run %s, seed %0d, core_clk %0.3f ns, reg_clk phase %0.3f ns", test_name, seed, core_period,
             reg_phase);
    load_cases();
    power_on_reset();

    case (test_name)
      "workload":    run_workload();
      "six_pass":    run_six_pass();
      "alternate":   run_alternate();
      "axi_stress":  run_axi_stress();
      "pix_stall":   run_pix_stall();
      "registers":   run_registers();
      "directed":    run_directed();
      "core_reset":  run_core_reset();
      "reg_reset": begin
        run_reg_reset();
        run_reg_release();
      end
      "both_resets": run_both_resets();
      "reenable":    run_reenable();
      "random":      run_random();
      default:       fail($sformatf("unknown run %s", test_name));
    endcase

    $display("INFO %0d tiles accepted in %0d core cycles", tile_count, core_cycle);
    finish_run();
  end

endmodule
