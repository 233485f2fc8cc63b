// ----------------------------------------------------------------------------
// fbc_wake_tb.sv: wake of the block clock gate from idle
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// Path of the block under test, dut.gated under the forced-open comparison
`ifndef WAKE_CORE
`define WAKE_CORE dut
`endif

module fbc_wake_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real CORE_PERIOD    = 1.0;
  localparam real REG_PERIOD     = 4.0;
  localparam real REG_PHASE      = 0.137;
  localparam real INPUT_DELAY    = 0.1;
  localparam real PROBE_DELAY    = 0.05;
  localparam int  CASE_TILES     = 512;
  localparam int  IDLE_CLOSED    = 100;
  localparam int  IDLE_LIMIT     = 3000;
  localparam int  TILE_LIMIT     = 3000;
  localparam int  FAILURE_LINES  = 30;

  // Minimum lengths and acknowledge bounds from the Balalaika-FBC Interface,
  // sections 6.1 and 4.1
  localparam int  CORE_RESET_MIN = 4;
  localparam int  REG_RESET_MIN  = 4;
  localparam int  LOCAL_BOUND    = 4;
  localparam int  COUNTER_BOUND  = 12;

  localparam logic [7:0] CTRL            = 8'h00;
  localparam logic [7:0] STATUS          = 8'h04;
  localparam logic [7:0] PAYLOAD_BASE_LO = 8'h08;
  localparam logic [7:0] PAYLOAD_BASE_HI = 8'h0C;
  localparam logic [7:0] HEADER_BASE_LO  = 8'h10;
  localparam logic [7:0] HEADER_BASE_HI  = 8'h14;
  localparam logic [7:0] PASS_COUNT      = 8'h18;
  localparam logic [7:0] RAW_COUNT       = 8'h1C;
  localparam logic [7:0] ERROR_COUNT     = 8'h20;

  // ==========================================================================
  // Run selection, clocks and failures
  // ==========================================================================

  string test_name = "pixel";
  int    failures  = 0;
  bit    verbose   = 1'b0;

  logic core_clk   = 1'b0;
  logic reg_clk    = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_rst_n  = 1'b1;

  longint core_cycle = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
  end

  initial begin
    #0.001;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  // Register clock edges never meet core clock edges
  initial begin
    #(REG_PHASE);
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  function automatic void fail(string message);
    failures++;
    if (failures <= FAILURE_LINES) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endfunction

  task automatic finish_run();
    $display("INFO run %s: %0d core cycles, %0d closed gate edges", test_name, core_cycle, closed_total);
    if (failures == 0) begin
      $display("WAKE PASS");
    end else begin
      $display("WAKE FAIL %0d checks", failures);
    end
    $finish;
  endtask

  initial begin : watchdog
    #100000.0;
    fail("watchdog expired at 100 us");
    finish_run();
  end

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
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // Inputs change a fixed delay after the edge, clear of the gated clocks
  logic         source_valid    = 1'b0;
  logic [255:0] source_data     = '0;
  logic [17:0]  source_tile     = '0;
  logic         request_valid   = 1'b0;
  logic         request_write   = 1'b0;
  logic [7:0]   request_address = '0;
  logic [31:0]  request_data    = '0;
  logic         slave_bvalid    = 1'b0;
  logic [1:0]   slave_bresp     = 2'b00;
  logic         test_scan_en    = 1'b0;
  logic [15:0]  test_scan_in    = '0;

  assign #(INPUT_DELAY) pix_valid   = source_valid;
  assign #(INPUT_DELAY) pix_data    = source_data;
  assign #(INPUT_DELAY) pix_tile    = source_tile;
  assign #(INPUT_DELAY) reg_req     = request_valid;
  assign #(INPUT_DELAY) reg_write   = request_write;
  assign #(INPUT_DELAY) reg_addr    = request_address;
  assign #(INPUT_DELAY) reg_wdata   = request_data;
  assign #(INPUT_DELAY) axi_bvalid  = slave_bvalid;
  assign #(INPUT_DELAY) axi_bresp   = slave_bresp;
  assign #(INPUT_DELAY) scan_en     = test_scan_en;
  assign #(INPUT_DELAY) scan_mode   = test_scan_en;
  assign #(INPUT_DELAY) scan_in     = test_scan_in;
  assign axi_awready = 1'b1;
  assign axi_wready  = 1'b1;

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
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Block clock gate monitor
  // ==========================================================================

  // The gated clock is probed just after each rising edge of core_clk
  int     closed_run   = 0;
  longint closed_total = 0;
  bit     gate_open    = 1'b1;

  always @(posedge core_clk) begin
    #(PROBE_DELAY);
    gate_open = `WAKE_CORE.core_gclk;
    if (gate_open) begin
      closed_run = 0;
    end else begin
      closed_run++;
      closed_total++;
    end
  end

  // Idle with the gate closed for IDLE_CLOSED edges in a row
  task automatic enter_idle(string source);
    int waited = 0;
    while (closed_run < IDLE_CLOSED && waited < IDLE_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    #(2 * PROBE_DELAY);
    if (closed_run < IDLE_CLOSED) begin
      fail($sformatf("gate closed for only %0d edges in a row in %0d cycles before %s", closed_run, waited, source));
    end else begin
      $display("INFO %0d closed edges in a row before %s", closed_run, source);
    end
  endtask

  // ==========================================================================
  // Reference results
  // ==========================================================================

  logic [255:0] case_pixels  [CASE_TILES * 8];
  logic [255:0] case_payload [CASE_TILES * 4];
  logic [31:0]  case_result  [CASE_TILES];

  function automatic int case_q(int content);
    return int'(case_result[content][13:11]);
  endfunction

  function automatic int case_words(int content);
    return (int'(case_result[content][10:0]) + 255) / 256;
  endfunction

  // First case tile stored at step q (5 for raw)
  function automatic int case_at_step(int q);
    for (int i = 0; i < CASE_TILES; i++) begin
      if (case_q(i) == q) return i;
    end
    return 0;
  endfunction

  // ==========================================================================
  // AXI slave
  // ==========================================================================

  // Every burst is answered in order once its address and last beat are in.
  // Answers stop at response_limit, so a response can be held back.
  logic [39:0]  aw_address [$];
  logic [7:0]   aw_length  [$];
  logic [2:0]   aw_size    [$];
  logic [255:0] w_data     [$];
  logic [31:0]  w_strobe   [$];
  logic         w_last     [$];
  int           addresses      = 0;
  int           lasts          = 0;
  int           issued         = 0;
  int           responses      = 0;
  int           response_limit = 1 << 30;
  int           error_response = -1;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slave_bvalid <= 1'b0;
      slave_bresp  <= 2'b00;
      addresses    = 0;
      lasts        = 0;
      issued       = 0;
      responses    = 0;
      aw_address.delete();
      aw_length.delete();
      aw_size.delete();
      w_data.delete();
      w_strobe.delete();
      w_last.delete();
    end else begin
      if (verbose && axi_awvalid && axi_awready) begin
        $display("INFO %0.3f ns: AW 0x%010h length %0d size %0d", $realtime, axi_awaddr, axi_awlen, axi_awsize);
      end
      if (verbose && axi_wvalid && axi_wready) $display("INFO %0.3f ns: W last %0d", $realtime, axi_wlast);
      if (verbose && axi_bvalid && axi_bready) $display("INFO %0.3f ns: B %0d", $realtime, axi_bresp);
      if (axi_awvalid && axi_awready) begin
        aw_address.push_back(axi_awaddr);
        aw_length.push_back(axi_awlen);
        aw_size.push_back(axi_awsize);
        addresses++;
      end
      if (axi_wvalid && axi_wready) begin
        w_data.push_back(axi_wdata);
        w_strobe.push_back(axi_wstrb);
        w_last.push_back(axi_wlast);
        if (axi_wlast) lasts++;
      end
      if (axi_bvalid && axi_bready) responses++;

      if (!slave_bvalid || axi_bready) begin
        if (issued < addresses && issued < lasts && issued < response_limit) begin
          slave_bvalid <= 1'b1;
          slave_bresp  <= (issued == error_response) ? 2'b10 : 2'b00;
          issued++;
        end else begin
          slave_bvalid <= 1'b0;
          slave_bresp  <= 2'b00;
        end
      end
    end
  end

  // ==========================================================================
  // Pixel source
  // ==========================================================================

  // Queued beats are presented in order. An entry without valid is one idle
  // cycle. A beat taken at an edge at which the gate was closed is counted.
  typedef struct {
    bit           valid;
    bit           first;
    logic [255:0] data;
    logic [17:0]  tile;
  } beat_t;

  beat_t  beats [$];
  bit     presenting   = 1'b0;
  bit     sampled_take = 1'b0;
  longint beats_taken  = 0;
  int     closed_takes = 0;
  int     first_takes  = 0;

  // Sampled at the falling edge, clear of the updates at the rising one
  always @(negedge core_clk) begin
    sampled_take = core_rst_n && pix_valid && pix_ready;
  end

  initial begin : pixel_source
    forever begin
      @(posedge core_clk or negedge core_rst_n);
      if (!core_rst_n) begin
        beats.delete();
        presenting = 1'b0;
        source_valid <= 1'b0;
        continue;
      end

      if (presenting && sampled_take) begin
        beats_taken++;
        if (verbose) $display("INFO %0.3f ns: beat of tile 0x%05h, %h", $realtime, beats[0].tile, beats[0].data[31:0]);
        if (beats[0].first) begin
          first_takes++;
          fork
            begin
              #(PROBE_DELAY);
              if (!`WAKE_CORE.core_gclk) closed_takes++;
            end
          join_none
        end
        void'(beats.pop_front());
        presenting = 1'b0;
      end

      if (!presenting && beats.size() != 0 && !beats[0].valid) begin
        void'(beats.pop_front());
        source_valid <= 1'b0;
      end else if (!presenting && beats.size() != 0) begin
        presenting = 1'b1;
        source_valid <= 1'b1;
        source_data  <= beats[0].data;
        source_tile  <= beats[0].tile;
      end else if (!presenting) begin
        source_valid <= 1'b0;
      end
    end
  end

  // Eight beats, with gap idle cycles after each listed beat (all with -1)
  task automatic queue_tile(int content, logic [17:0] address, input int gap_after_beat = -2, input int gap = 0);
    beat_t entry;

    for (int beat = 0; beat < 8; beat++) begin
      entry.valid = 1'b1;
      entry.first = (beat == 0);
      entry.data  = case_pixels[8 * content + beat];
      entry.tile  = address;
      beats.push_back(entry);
      if (gap_after_beat == -1 || gap_after_beat == beat) begin
        entry.valid = 1'b0;
        repeat (gap) beats.push_back(entry);
      end
    end
  endtask

  task automatic wait_sent();
    int waited = 0;
    while ((beats.size() != 0 || presenting) && waited < TILE_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (beats.size() != 0 || presenting) fail($sformatf("%0d beats not taken in %0d cycles", beats.size(), waited));
  endtask

  // A beat that ends idle opens the gate at the edge that takes it
  task automatic check_first_beat(string what);
    #(2 * PROBE_DELAY);
    if (closed_takes != 0) begin
      fail($sformatf("%s: %0d first beats taken at an edge at which the gate was closed", what, closed_takes));
    end
    closed_takes = 0;
  endtask

  // ==========================================================================
  // Expected state
  // ==========================================================================

  logic [39:0] payload_base = 40'h00_4000_0000;
  logic [39:0] header_base  = 40'h00_8000_0000;
  longint      pass_total   = 0;
  longint      raw_total    = 0;
  longint      error_total  = 0;

  task automatic count_tile(int content);
    pass_total += case_q(content) + 1;
    if (case_q(content) == 5) raw_total++;
  endtask

  task automatic clear_counts();
    pass_total  = 0;
    raw_total   = 0;
    error_total = 0;
  endtask

  // Waits until every write of the tiles so far has its response
  task automatic wait_responses(int count);
    int waited = 0;
    while (responses < count && waited < TILE_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (responses < count) begin
      fail($sformatf("%0d of %0d write responses after %0d cycles", responses, count, waited));
    end
  endtask

  // The payload burst and the header write of one tile, in order
  task automatic check_tile_writes(int content, logic [17:0] address);
    logic [39:0]  expected_address;
    logic [31:0]  header;
    int           words;

    words  = case_words(content);
    header = {address, case_result[content][13:0]};
    if (aw_address.size() < 2 || w_data.size() < words + 1) begin
      fail($sformatf("tile 0x%05h: %0d addresses and %0d beats written, expected 2 and %0d", address,
                     aw_address.size(), w_data.size(), words + 1));
      return;
    end

    expected_address = payload_base + {15'b0, address, 7'b0};
    if (aw_address[0] != expected_address || aw_length[0] != 8'(words - 1) || aw_size[0] != 3'd5) begin
      fail($sformatf("tile 0x%05h payload AW 0x%010h/%0d/%0d, expected 0x%010h/%0d/5", address, aw_address[0],
                     aw_length[0], aw_size[0], expected_address, words - 1));
    end
    for (int k = 0; k < words; k++) begin
      if (w_data[k] != case_payload[4 * content + k] || w_strobe[k] != 32'hFFFF_FFFF || w_last[k] != (k == words - 1)) begin
        fail($sformatf("tile 0x%05h payload word %0d differs from the model", address, k));
      end
    end

    expected_address = header_base + {20'b0, address, 2'b0};
    if (aw_address[1] != expected_address || aw_length[1] != 8'd0 || aw_size[1] != 3'd2) begin
      fail($sformatf("tile 0x%05h header AW 0x%010h/%0d/%0d, expected 0x%010h/0/2", address, aw_address[1],
                     aw_length[1], aw_size[1], expected_address));
    end
    if (w_data[words] != {8{header}} || w_strobe[words] != (32'hF << (4 * expected_address[4:2])) || !w_last[words]) begin
      fail($sformatf("tile 0x%05h header beat %h, expected %h", address, w_data[words][31:0], header));
    end

    repeat (2) void'(aw_address.pop_front());
    repeat (2) void'(aw_length.pop_front());
    repeat (2) void'(aw_size.pop_front());
    repeat (words + 1) begin
      void'(w_data.pop_front());
      void'(w_strobe.pop_front());
      void'(w_last.pop_front());
    end
  endtask

  // One tile from a closed gate through to its header response
  task automatic process_tile(int content, logic [17:0] address, input int gap_after_beat = -2, input int gap = 0);
    int expected;

    expected = responses + 2;
    queue_tile(content, address, gap_after_beat, gap);
    wait_sent();
    check_first_beat($sformatf("tile 0x%05h", address));
    count_tile(content);
    wait_responses(expected);
    repeat (4) @(posedge core_clk);
    check_tile_writes(content, address);
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================

  // Bound in reg_clk cycles from the first rising edge at which reg_req is high
  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] rdata, input int bound, input bit launch_now = 1'b0);
    int waited = 0;

    if (!launch_now) @(posedge reg_clk);
    request_valid   <= 1'b1;
    request_write   <= write;
    request_address <= address;
    request_data    <= data;
    do begin
      @(posedge reg_clk);
      waited++;
      #(PROBE_DELAY);
    end while (!reg_ack && waited <= bound + 1);
    rdata = reg_rdata;
    if (!reg_ack) begin
      fail($sformatf("register %0s at 0x%02h not acknowledged within %0d reg_clk cycles", write ? "write" : "read",
                     address, bound));
    end
    request_valid <= 1'b0;
    request_write <= 1'b0;

    waited = 0;
    while (reg_ack && waited <= 4) begin
      @(posedge reg_clk);
      waited++;
      #(PROBE_DELAY);
    end
    if (reg_ack) fail($sformatf("reg_ack still high 3 reg_clk cycles after the request at 0x%02h fell", address));
  endtask

  function automatic int bound_of(logic [7:0] address);
    return (address == PASS_COUNT || address == RAW_COUNT || address == ERROR_COUNT) ? COUNTER_BOUND : LOCAL_BOUND;
  endfunction

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    logic [31:0] rdata;
    register_access(1'b1, address, data, rdata, LOCAL_BOUND);
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, string what,
                                 input bit launch_now = 1'b0, input int extra = 0);
    logic [31:0] value;
    register_access(1'b0, address, 32'h0, value, bound_of(address) + extra, launch_now);
    if (value != expected) begin
      fail($sformatf("%s: register 0x%02h read %h, expected %h", what, address, value, expected));
    end
  endtask

  task automatic expect_counters(string what);
    expect_register(PASS_COUNT, 32'(pass_total), {what, ", PASS_COUNT"});
    expect_register(RAW_COUNT, 32'(raw_total), {what, ", RAW_COUNT"});
    expect_register(ERROR_COUNT, 32'(error_total), {what, ", ERROR_COUNT"});
  endtask

  task automatic program_bases(logic [39:0] payload, logic [39:0] header);
    write_register(PAYLOAD_BASE_LO, payload[31:0]);
    write_register(PAYLOAD_BASE_HI, {24'h0, payload[39:32]});
    write_register(HEADER_BASE_LO, header[31:0]);
    write_register(HEADER_BASE_HI, {24'h0, header[39:32]});
    payload_base = payload;
    header_base  = header;
  endtask

  task automatic enable_block(logic [39:0] payload, logic [39:0] header);
    program_bases(payload, header);
    write_register(CTRL, 32'h1);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Outputs of a domain stay low from the assertion through the second
  // rising edge after the release
  int  core_quiet = 0;
  int  reg_quiet  = 0;

  always @(posedge core_clk) begin
    #(PROBE_DELAY);
    if (core_quiet > 0 && (pix_ready || axi_awvalid || axi_wvalid || axi_bready)) begin
      fail($sformatf("core reset active: pix_ready %0d axi_awvalid %0d axi_wvalid %0d axi_bready %0d", pix_ready,
                     axi_awvalid, axi_wvalid, axi_bready));
    end
    if (core_rst_n && core_quiet > 0) core_quiet--;
  end

  always @(posedge reg_clk) begin
    #(PROBE_DELAY);
    if (reg_quiet > 0 && reg_ack) fail("register reset active: reg_ack high");
    if (reg_rst_n && reg_quiet > 0) reg_quiet--;
  end

  always @(negedge core_rst_n) begin
    #0.001;
    if (pix_ready || axi_awvalid || axi_wvalid || axi_bready) fail("outputs high at the core reset assertion");
  end

  always @(negedge reg_rst_n) begin
    #0.001;
    if (reg_ack) fail("reg_ack high at the register reset assertion");
  end

  // Asserted at a fraction of a cycle after a rising edge, held for the given cycles
  task automatic core_reset_pulse(int cycles, real fraction);
    @(posedge core_clk);
    #(CORE_PERIOD * fraction);
    core_rst_n = 1'b0;
    core_quiet = 1 << 30;
    #(CORE_PERIOD * real'(cycles));
    core_rst_n = 1'b1;
    core_quiet = 2;
  endtask

  task automatic reg_reset_pulse(int cycles, real fraction);
    @(posedge reg_clk);
    #(REG_PERIOD * fraction);
    reg_rst_n     = 1'b0;
    reg_quiet     = 1 << 30;
    request_valid <= 1'b0;
    #(REG_PERIOD * real'(cycles));
    reg_rst_n = 1'b1;
    reg_quiet = 2;
  endtask

  task automatic power_on_reset();
    #0.05;
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    #(20.0);
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    repeat (4) @(posedge reg_clk);
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================

  int one_pass;
  int six_pass;
  int two_pass;

  // Enabled with some counts behind it, every counter above zero
  task automatic warm_up();
    enable_block(40'h00_4000_0000, 40'h00_8000_0000);
    enter_idle("the first tile");
    process_tile(one_pass, 18'h00010);
    error_response = responses + 1;
    process_tile(six_pass, 18'h00011);
    error_total++;
    process_tile(two_pass, 18'h00012);
  endtask

  // A tile offered while the block is disabled fills only the input buffer
  task automatic expect_refused(int content, logic [17:0] address);
    longint taken_before;

    taken_before = beats_taken;
    queue_tile(content, address);
    repeat (300) @(posedge core_clk);
    if (beats_taken - taken_before != 3) begin
      fail($sformatf("%0d beats taken while disabled, expected the input buffer's 3", beats_taken - taken_before));
    end
  endtask

  // The rest of a refused tile once the block is enabled again
  task automatic finish_refused(int content, logic [17:0] address);
    wait_sent();
    count_tile(content);
    wait_responses(responses + 2);
    repeat (4) @(posedge core_clk);
    check_tile_writes(content, address);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // A whole tile, then one with a gap after its first beat, then gaps after every beat
  task automatic run_pixel();
    enable_block(40'h00_4000_0000, 40'h00_8000_0000);
    enter_idle("a tile");
    process_tile(one_pass, 18'h00100);
    enter_idle("a tile with a gap after its first beat");
    process_tile(two_pass, 18'h00101, 0, 1);
    enter_idle("a tile with gaps after every beat");
    process_tile(six_pass, 18'h00102, -1, 1);
    enter_idle("the counter check");
    expect_counters("after three tiles");
  endtask

  task automatic run_counters();
    warm_up();
    enter_idle("a PASS_COUNT read");
    expect_register(PASS_COUNT, 32'(pass_total), "PASS_COUNT from idle");
    enter_idle("a RAW_COUNT read");
    expect_register(RAW_COUNT, 32'(raw_total), "RAW_COUNT from idle");
    enter_idle("an ERROR_COUNT read");
    expect_register(ERROR_COUNT, 32'(error_total), "ERROR_COUNT from idle");
    enter_idle("a STATUS read");
    expect_register(STATUS, 32'h1, "STATUS from idle");
    enter_idle("the end");
  endtask

  task automatic run_enable_fall();
    warm_up();
    enter_idle("an enable fall");
    write_register(CTRL, 32'h0);
    enter_idle("a STATUS read");
    expect_register(STATUS, 32'h1, "STATUS after the enable fell");
    enter_idle("beats while disabled");
    expect_refused(one_pass, 18'h00200);
    enable_block(40'h01_0000_0000, 40'h02_0000_0000);
    finish_refused(one_pass, 18'h00200);
    enter_idle("the counter check");
    expect_counters("after the enable fall");
  endtask

  // Bases written while disabled take effect at the rise
  task automatic run_enable_rise();
    enter_idle("the bases");
    program_bases(40'h03_0000_0000, 40'h04_0000_0000);
    enter_idle("an enable rise");
    write_register(CTRL, 32'h1);
    enter_idle("a tile at the new bases");
    process_tile(six_pass, 18'h00300);
    enter_idle("a second rise");
    write_register(CTRL, 32'h0);
    enter_idle("new bases");
    program_bases(40'h05_0000_0000, 40'h06_0000_0000);
    enter_idle("the second rise");
    write_register(CTRL, 32'h1);
    enter_idle("a tile at the second bases");
    process_tile(one_pass, 18'h00301);
    enter_idle("the counter check");
    expect_counters("after two rises");
  endtask

  // Each cut at a different phase of core_clk, with a counter read in the first cycle after it
  task automatic run_core_reset();
    warm_up();
    for (int round = 0; round < 4; round++) begin
      enter_idle($sformatf("core reset %0d", round));
      fork
        core_reset_pulse(CORE_RESET_MIN, 0.1 + 0.25 * real'(round));
        begin
          @(posedge core_rst_n);
          @(posedge reg_clk);
          begin
            logic [31:0] value;
            register_access(1'b0, PASS_COUNT, 32'h0, value, COUNTER_BOUND + 1, 1'b1);
            if (value != 0 && value != 32'(pass_total)) begin
              fail($sformatf("PASS_COUNT read %0d in the first cycle after a core reset, expected 0 or %0d",
                             value, pass_total));
            end
          end
        end
      join
      clear_counts();
      enter_idle("the register check");
      expect_register(CTRL, 32'h1, "CTRL after a core reset");
      expect_register(STATUS, 32'h1, "STATUS after a core reset");
      expect_counters("after a core reset");
      enter_idle("a tile after the core reset");
      process_tile(round % 2 == 0 ? one_pass : six_pass, 18'h00400 + 18'(round));
    end
  endtask

  // Each cut at a different phase of reg_clk, with an access in the first cycle after it
  task automatic run_reg_reset();
    warm_up();
    for (int round = 0; round < 4; round++) begin
      enter_idle($sformatf("register reset %0d", round));
      reg_reset_pulse(REG_RESET_MIN, 0.1 + 0.2 * real'(round));
      expect_register(CTRL, 32'h0, "CTRL in the first cycle after a register reset", 1'b1, 2);
      expect_register(PAYLOAD_BASE_LO, 32'h0, "PAYLOAD_BASE_LO after a register reset");
      expect_register(HEADER_BASE_HI, 32'h0, "HEADER_BASE_HI after a register reset");
      enter_idle("the counter check");
      expect_counters("after a register reset");
      expect_register(STATUS, 32'h1, "STATUS after a register reset");
      enter_idle("beats after a register reset");
      expect_refused(one_pass, 18'h00500 + 18'(round));
      enable_block(40'h07_0000_0000 + (40'(round) << 28), 40'h08_0000_0000 + (40'(round) << 24));
      finish_refused(one_pass, 18'h00500 + 18'(round));
    end
  endtask

  // Both at their minimum, together and skewed
  task automatic run_both_resets();
    warm_up();
    for (int round = 0; round < 4; round++) begin
      enter_idle($sformatf("both resets %0d", round));
      fork
        core_reset_pulse(CORE_RESET_MIN, 0.15 + 0.2 * real'(round));
        begin
          #(REG_PERIOD * 0.7 * real'(round));
          reg_reset_pulse(REG_RESET_MIN, 0.3);
        end
      join
      clear_counts();
      repeat (2) @(posedge reg_clk);
      expect_register(CTRL, 32'h0, "CTRL after both resets");
      expect_register(PAYLOAD_BASE_HI, 32'h0, "PAYLOAD_BASE_HI after both resets");
      enter_idle("the check after both resets");
      expect_register(STATUS, 32'h1, "STATUS after both resets");
      expect_counters("after both resets");
      expect_refused(two_pass, 18'h00600 + 18'(round));
      enable_block(40'h09_0000_0000, 40'h0A_0000_0000);
      finish_refused(two_pass, 18'h00600 + 18'(round));
    end
  endtask

  // A held response keeps the gate open, and the tile finishes only when it is taken
  task automatic hold_last_response(int content, logic [17:0] address, int hold, bit error);
    int     expected;
    longint closed_before;

    expected       = responses + 2;
    response_limit = responses + 1;
    queue_tile(content, address);
    wait_sent();
    count_tile(content);
    wait_responses(expected - 1);

    // Header written, its response owed
    while (lasts < expected) @(posedge core_clk);
    closed_before = closed_total;
    repeat (hold) begin
      @(posedge core_clk);
      #(2 * PROBE_DELAY);
      if (!axi_bready) begin
        fail("axi_bready low while a response is owed");
        break;
      end
    end
    if (closed_total != closed_before) begin
      fail($sformatf("gate closed at %0d edges while a write response was owed", closed_total - closed_before));
    end
    expect_register(STATUS, 32'h0, "STATUS while a header response is owed");

    if (error) begin
      error_response = responses;
      error_total++;
    end
    response_limit = 1 << 30;
    wait_responses(expected);
    repeat (4) @(posedge core_clk);
    check_tile_writes(content, address);
  endtask

  task automatic run_late_response();
    warm_up();
    enter_idle("a tile whose header response is held");
    hold_last_response(one_pass, 18'h00700, 300, 1'b1);
    enter_idle("the counter check");
    expect_counters("after a held error response");
    expect_register(STATUS, 32'h1, "STATUS after the held response");

    // The busy entry was released by the held response
    enter_idle("a tile at the same address");
    process_tile(two_pass, 18'h00700);
    enter_idle("a held OKAY response");
    hold_last_response(six_pass, 18'h00701, 200, 1'b0);
    enter_idle("the final counter check");
    expect_counters("after a held OKAY response");
  endtask

  // The last response comes after the enable fell, and IDLE reads 1 with the gate closed
  task automatic run_disable();
    int  expected;
    logic [31:0] value;

    warm_up();
    enter_idle("a tile before the disable");
    expected       = responses + 2;
    response_limit = responses + 1;
    queue_tile(six_pass, 18'h00800);
    wait_sent();
    count_tile(six_pass);
    write_register(CTRL, 32'h0);
    while (lasts < expected) @(posedge core_clk);
    repeat (50) @(posedge core_clk);
    response_limit = 1 << 30;
    wait_responses(expected);

    // Closed within the settle count, then read with the gate held closed
    repeat (20) @(posedge core_clk);
    #(2 * PROBE_DELAY);
    if (closed_run < 10) fail($sformatf("gate not closed 20 cycles after the last response (%0d closed)", closed_run));
    begin
      longint closed_before = closed_total;
      longint cycle_before  = core_cycle;
      register_access(1'b0, STATUS, 32'h0, value, LOCAL_BOUND);
      if (closed_total - closed_before != core_cycle - cycle_before) begin
        fail("gate opened during the STATUS read after the last response");
      end
      if (value != 32'h1) fail($sformatf("STATUS read %h with the gate closed after the last response", value));
    end
    repeat (4) @(posedge core_clk);
    check_tile_writes(six_pass, 18'h00800);
    enter_idle("the counter check");
    expect_counters("after the disable");
    expect_refused(one_pass, 18'h00801);
  endtask

  // The gate passes every edge while scan_en is high, and the block works after a core reset
  task automatic run_scan_shift();
    longint closed_before;

    warm_up();
    enter_idle("scan shift");
    closed_before = closed_total;
    @(posedge core_clk);
    test_scan_en <= 1'b1;
    repeat (2) @(posedge core_clk);
    repeat (200) begin
      @(posedge core_clk);
      test_scan_in <= 16'($urandom);
      #(2 * PROBE_DELAY);
      if (!gate_open) fail("gate closed while scan_en was high");
      if (scan_out != 16'h0) fail($sformatf("scan_out %h before scan insertion", scan_out));
    end
    test_scan_en <= 1'b0;
    test_scan_in <= '0;
    repeat (4) @(posedge core_clk);
    $display("INFO %0d closed edges while scan_en was high", closed_total - closed_before);

    core_reset_pulse(CORE_RESET_MIN, 0.4);
    clear_counts();
    enter_idle("the check after the shift");
    expect_register(STATUS, 32'h1, "STATUS after scan shift and a core reset");
    expect_counters("after scan shift and a core reset");
    enter_idle("a tile after the shift");
    process_tile(six_pass, 18'h00900);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin : main
    $readmemh("tests/cases/tile_pixels.hex", case_pixels);
    $readmemh("tests/cases/tile_payload.hex", case_payload);
    $readmemh("tests/cases/tile_result.hex", case_result);
    one_pass = case_at_step(0);
    two_pass = case_at_step(1);
    six_pass = case_at_step(5);
    $display("INFO run %s, core reset minimum %0d cycles, cases %0d, %0d and %0d", test_name, CORE_RESET_MIN,
             one_pass, two_pass, six_pass);

    power_on_reset();
    case (test_name)
      "pixel":         run_pixel();
      "counters":      run_counters();
      "enable_fall":   run_enable_fall();
      "enable_rise":   run_enable_rise();
      "core_reset":    run_core_reset();
      "reg_reset":     run_reg_reset();
      "both_resets":   run_both_resets();
      "late_response": run_late_response();
      "disable":       run_disable();
      "scan_shift":    run_scan_shift();
      default:         fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
