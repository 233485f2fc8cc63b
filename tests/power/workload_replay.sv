// ----------------------------------------------------------------------------
// workload_replay.sv: replays a recorded port trace on the netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module workload_replay;

  // ==========================================================================
  // Options
  // ==========================================================================

  string trace = "workload.trace";
  string vcd   = "full.vcd";
  int    first_tile = 65;
  int    last_tile  = 576;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         core_clk    = 1'b0;
  logic         reg_clk     = 1'b0;
  logic         core_rst_n  = 1'b1;
  logic         reg_rst_n   = 1'b1;
  logic         pix_valid   = 1'b0;
  logic [255:0] pix_data    = '0;
  logic [17:0]  pix_tile    = '0;
  logic         axi_awready = 1'b0;
  logic         axi_wready  = 1'b0;
  logic         axi_bvalid  = 1'b0;
  logic [1:0]   axi_bresp   = '0;
  logic         reg_req     = 1'b0;
  logic         reg_write   = 1'b0;
  logic [7:0]   reg_addr    = '0;
  logic [31:0]  reg_wdata   = '0;

  wire          pix_ready;
  wire          axi_awvalid, axi_wvalid, axi_wlast, axi_bready;
  wire [39:0]   axi_awaddr;
  wire [7:0]    axi_awlen;
  wire [2:0]    axi_awsize;
  wire [255:0]  axi_wdata;
  wire [31:0]   axi_wstrb;
  wire          reg_ack;
  wire [31:0]   reg_rdata;
  wire [15:0]   scan_out;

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
  // Window on the tiles of the testbench's own interval measurement
  // ==========================================================================

  longint beats = 0;
  real    window_start = -1.0;
  real    window_end = -1.0;

  // Sampled mid-cycle, where a beat that is offered and taken is already
  // settled for the next rising edge
  always @(negedge core_clk) begin
    if (pix_valid === 1'b1 && pix_ready === 1'b1) begin
      beats = beats + 1;
      if (beats == 8 * (first_tile - 1) + 1) begin
        window_start = $realtime;
        $dumpfile(vcd);
        $dumpvars(2, dut);
      end
      if (beats == 8 * last_tile) begin
        #(0.75);
        window_end = $realtime;
        $dumpflush;
      end
    end
  end

  // ==========================================================================
  // Replay and compare
  // ==========================================================================

  int     file;
  int     count;
  int     mismatches = 0;
  bit     reset_seen = 1'b0;
  longint lines = 0;
  byte    kind;
  longint at_ps;
  logic [3:0]   levels;
  logic [2:0]   ready_bits;
  logic [1:0]   request_bits;
  logic         want_ready, want_awvalid, want_wvalid, want_wlast, want_bready, want_ack;
  logic [39:0]  want_awaddr;
  logic [7:0]   want_awlen;
  logic [2:0]   want_awsize;
  logic [255:0] want_wdata;
  logic [31:0]  want_wstrb;
  logic [31:0]  want_rdata;

  task automatic compare(string name, logic [255:0] seen, logic [255:0] want);
    if (seen !== want) begin
      mismatches++;
      if (mismatches <= 10) $display("WORKLOAD_REPLAY mismatch at %0d ps on %s: %h, recorded %h", at_ps, name, seen, want);
    end
  endtask

  initial begin : replay
    void'($value$plusargs("trace=%s", trace));
    void'($value$plusargs("vcd=%s", vcd));
    void'($value$plusargs("first=%d", first_tile));
    void'($value$plusargs("last=%d", last_tile));
    file = $fopen(trace, "r");
    if (file == 0) begin
      $display("WORKLOAD_REPLAY FAIL cannot open %s", trace);
      $finish;
    end

    while (!$feof(file)) begin
      count = $fscanf(file, " %c %d", kind, at_ps);
      if (count != 2) break;
      if (real'(at_ps) / 1000.0 > $realtime) #(real'(at_ps) / 1000.0 - $realtime);
      if (window_end >= 0.0) break;
      lines++;
      if (kind == "I") begin
        count = $fscanf(file, " %b %b %h %h %b %h %b %h %h\n", levels, pix_valid, pix_data, pix_tile, ready_bits,
                        axi_bresp, request_bits, reg_addr, reg_wdata);
        {core_clk, reg_clk, core_rst_n, reg_rst_n} = levels;
        {axi_awready, axi_wready, axi_bvalid} = ready_bits;
        {reg_req, reg_write} = request_bits;
        if (!core_rst_n && !reg_rst_n) reset_seen = 1'b1;
        if (count != 9) begin
          $display("WORKLOAD_REPLAY FAIL line %0d of %s not understood", lines, trace);
          $finish;
        end
      end else if (kind == "O") begin
        count = $fscanf(file, " %b %b %h %h %h %b %h %h %b %b %b %h\n", want_ready, want_awvalid, want_awaddr,
                        want_awlen, want_awsize, want_wvalid, want_wdata, want_wstrb, want_wlast, want_bready,
                        want_ack, want_rdata);
        if (count != 12) begin
          $display("WORKLOAD_REPLAY FAIL line %0d of %s not understood", lines, trace);
          $finish;
        end
        #0;
        // Outputs are unknown in the netlist until both resets have acted
        if (!reset_seen) continue;
        compare("pix_ready", pix_ready, want_ready);
        compare("axi_awvalid", axi_awvalid, want_awvalid);
        compare("axi_wvalid", axi_wvalid, want_wvalid);
        compare("axi_bready", axi_bready, want_bready);
        compare("reg_ack", reg_ack, want_ack);
        if (want_awvalid) compare("axi_aw", {axi_awaddr, axi_awlen, axi_awsize}, {want_awaddr, want_awlen, want_awsize});
        if (want_wvalid) compare("axi_w", {axi_wdata, axi_wstrb, axi_wlast}, {want_wdata, want_wstrb, want_wlast});
        if (want_ack) compare("reg_rdata", reg_rdata, want_rdata);
      end else begin
        $display("WORKLOAD_REPLAY FAIL line %0d of %s not understood", lines, trace);
        $finish;
      end
    end

    if (window_start < 0.0 || window_end < 0.0) begin
      $display("WORKLOAD_REPLAY FAIL window of tiles %0d to %0d not reached, %0d beats", first_tile, last_tile, beats);
    end else if (mismatches != 0) begin
      $display("WORKLOAD_REPLAY FAIL %0d outputs differ from the recorded run", mismatches);
    end else begin
      $display("WORKLOAD_REPLAY window_ns %0.3f %0.3f", window_start, window_end);
      $display("WORKLOAD_REPLAY tiles %0d lines %0d", last_tile - first_tile + 1, lines);
      $display("WORKLOAD_REPLAY PASS");
    end
    $finish;
  end

endmodule
