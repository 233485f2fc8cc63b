// ----------------------------------------------------------------------------
// power_tb.sv: activity bench for the power check
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module power_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real REG_PERIOD  = 4.0;
  localparam real INPUT_DELAY = 0.1;
  localparam int  CASES       = 512;

  // ==========================================================================
  // Options
  // ==========================================================================

  string load = "quarter";
  string vcd  = "power.vcd";
  int    warmup_cycles = 600;
  int    window_cycles = 1000;

  initial begin
    if ($value$plusargs("load=%s", load)) ;
    if ($value$plusargs("vcd=%s", vcd)) ;
    if ($value$plusargs("warmup=%d", warmup_cycles)) ;
    if ($value$plusargs("window=%d", window_cycles)) ;
    if (load != "quarter" && load != "idle") begin
      $display("POWER_TB FAIL unknown load %s", load);
      $finish;
    end
  end

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clk   = 1'b0;
  logic reg_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n  = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // Register clock edges never meet core edges
  initial begin
    #0.137;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         source_valid = 1'b0;
  logic [255:0] source_data  = '0;
  logic [17:0]  source_tile  = '0;
  logic         request      = 1'b0;
  logic         request_write = 1'b0;
  logic [7:0]   request_address = '0;
  logic [31:0]  request_data = '0;
  logic         bvalid_drive = 1'b0;

  wire          pix_valid;
  wire [255:0]  pix_data;
  wire [17:0]   pix_tile;
  wire          pix_ready;
  wire          axi_awvalid, axi_wvalid, axi_wlast, axi_bready;
  wire [39:0]   axi_awaddr;
  wire [7:0]    axi_awlen;
  wire [2:0]    axi_awsize;
  wire [255:0]  axi_wdata;
  wire [31:0]   axi_wstrb;
  wire          axi_bvalid;
  wire          reg_req, reg_write, reg_ack;
  wire [7:0]    reg_addr;
  wire [31:0]   reg_wdata, reg_rdata;
  wire [15:0]   scan_out;

  // Inputs change a little after the edge, clear of the gated clocks inside
  assign #(INPUT_DELAY) pix_valid  = source_valid;
  assign #(INPUT_DELAY) pix_data   = source_data;
  assign #(INPUT_DELAY) pix_tile   = source_tile;
  assign #(INPUT_DELAY) reg_req    = request;
  assign #(INPUT_DELAY) reg_write  = request_write;
  assign #(INPUT_DELAY) reg_addr   = request_address;
  assign #(INPUT_DELAY) reg_wdata  = request_data;
  assign #(INPUT_DELAY) axi_bvalid = bvalid_drive;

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
    .axi_awready (1'b1),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (1'b1),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (2'b00),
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

  // Always ready, one OKAY response for every burst
  int bursts_owed = 0;
  always @(posedge core_clk) begin
    if (axi_wvalid && axi_wlast) bursts_owed = bursts_owed + 1;
    if (bvalid_drive && axi_bready) bursts_owed = bursts_owed - 1;
    bvalid_drive <= bursts_owed > 0;
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    @(posedge reg_clk);
    request         <= 1'b1;
    request_write   <= 1'b1;
    request_address <= address;
    request_data    <= data;
    do @(posedge reg_clk); while (reg_ack !== 1'b1);
    request       <= 1'b0;
    request_write <= 1'b0;
    do @(posedge reg_clk); while (reg_ack !== 1'b0);
  endtask

  // ==========================================================================
  // Tile library
  // ==========================================================================

  logic [255:0] case_pixels [CASES * 8];
  logic [31:0]  case_result [CASES];
  int           by_passes   [7][CASES];
  int           pass_cases  [7];

  initial begin
    $readmemh("tests/cases/tile_pixels.hex", case_pixels);
    $readmemh("tests/cases/tile_result.hex", case_result);
    for (int p = 0; p < 7; p++) pass_cases[p] = 0;
    for (int i = 0; i < CASES; i++) begin
      by_passes[case_result[i][13:11] + 1][pass_cases[case_result[i][13:11] + 1]] = i;
      pass_cases[case_result[i][13:11] + 1]++;
    end
  end

  function automatic int pick_case(int passes);
    return by_passes[passes][$urandom % pass_cases[passes]];
  endfunction

  // ==========================================================================
  // Pixel source
  // ==========================================================================

  logic [17:0] next_address = 18'h00100;
  longint      cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  task automatic send_tile(input int content);
    for (int row = 0; row < 8; row++) begin
      source_valid <= 1'b1;
      source_data  <= case_pixels[content * 8 + row];
      source_tile  <= next_address;
      do @(posedge core_clk); while (pix_ready !== 1'b1);
    end
    source_valid <= 1'b0;
    next_address <= next_address + 1;
  endtask

  initial begin : source
    repeat (40) @(posedge reg_clk);
    write_register(8'h08, 32'h4000_0000);
    write_register(8'h0C, 32'h0000_0000);
    write_register(8'h10, 32'h8000_0000);
    write_register(8'h14, 32'h0000_0000);
    write_register(8'h00, 32'h0000_0001);
    repeat (8) @(posedge core_clk);

    if (load == "quarter") begin
      forever begin
        while (cycle % 32 != 0) @(posedge core_clk);
        send_tile(pick_case(1));
      end
    end
  end

  // ==========================================================================
  // Resets, window and dump
  // ==========================================================================

  longint tiles_seen = 0;
  longint beats_seen = 0;
  always @(posedge core_clk) begin
    if (pix_valid && pix_ready) begin
      beats_seen <= beats_seen + 1;
      if (beats_seen % 8 == 7) tiles_seen <= tiles_seen + 1;
    end
  end

  longint words_written = 0;
  always @(posedge core_clk) begin
    if (axi_wvalid) words_written <= words_written + 1;
  end

  longint window_tiles, window_words;
  real    window_start;
  initial begin : run
    repeat (10) @(posedge reg_clk);
    core_rst_n <= 1'b1;
    reg_rst_n  <= 1'b1;
    wait (core_rst_n && reg_rst_n);
    repeat (warmup_cycles) @(posedge core_clk);
    #(CORE_PERIOD / 4.0);
    window_start = $realtime;
    window_tiles = tiles_seen;
    window_words = words_written;
    $dumpfile(vcd);
    $dumpvars(2, dut);
    repeat (window_cycles) @(posedge core_clk);
    #(CORE_PERIOD / 4.0);
    $dumpflush;
    $display("POWER_TB window_ns %0.3f %0.3f", window_start, $realtime);
    $display("POWER_TB tiles %0d words %0d", tiles_seen - window_tiles, words_written - window_words);
    $display("POWER_TB PASS");
    $finish;
  end

  initial begin : watchdog
    #1000000.0;
    $display("POWER_TB FAIL watchdog");
    $finish;
  end

endmodule
