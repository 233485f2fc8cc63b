// ----------------------------------------------------------------------------
// shift_tb.sv: scan shift through every chain of a netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module shift_tb;

  localparam int  CHAINS      = 16;
  localparam int  WINDOW      = 256;
  localparam int  MOST        = 4096;
  localparam int  IDLE_CLOSED = 100;
  localparam int  IDLE_LIMIT  = 1000;
  localparam real PERIOD      = 10.0;

  // Lengths and output inversion of each chain, written by run.sh
  int length [CHAINS];
  bit parity [CHAINS];
  initial begin
    `include "chains.svh"
  end

  logic clk = 1'b0;
  always #(PERIOD / 2.0) clk = ~clk;

  logic              core_rst_n = 1'b0;
  logic              reg_rst_n  = 1'b0;
  logic              scan_en    = 1'b0;
  logic [CHAINS-1:0] scan_in    = '0;
  wire  [CHAINS-1:0] scan_out;

  fbc dut (
    .core_clk    (clk),
    .core_rst_n  (core_rst_n),
    .reg_clk     (clk),
    .reg_rst_n   (reg_rst_n),
    .pix_valid   (1'b0),
    .pix_ready   (),
    .pix_data    (256'h0),
    .pix_tile    (18'h0),
    .axi_awvalid (),
    .axi_awready (1'b0),
    .axi_awaddr  (),
    .axi_awlen   (),
    .axi_awsize  (),
    .axi_wvalid  (),
    .axi_wready  (1'b0),
    .axi_wdata   (),
    .axi_wstrb   (),
    .axi_wlast   (),
    .axi_bvalid  (1'b0),
    .axi_bready  (),
    .axi_bresp   (2'b00),
    .reg_req     (1'b0),
    .reg_ack     (),
    .reg_write   (1'b0),
    .reg_addr    (8'h0),
    .reg_wdata   (32'h0),
    .reg_rdata   (),
    .scan_en     (scan_en),
    .scan_mode   (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Block clock gate
  // ==========================================================================

  // Every copy of the block gate, written by run.sh
  `include "block_gate.svh"

  int closed_run = 0;

  always @(posedge clk) begin
    #1;
    if (block_gclk === '0) closed_run++;
    else closed_run = 0;
  end

  // Functional reset, then idle until every copy has been closed for IDLE_CLOSED edges
  task automatic enter_idle(output bit closed);
    int waited = 0;

    repeat (8) @(posedge clk);
    @(negedge clk);
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    while (closed_run < IDLE_CLOSED && waited < IDLE_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    #2;
    closed = closed_run >= IDLE_CLOSED;
    $display("IDLE %0d block gate copies closed for %0d edges in a row before the shift", BLOCK_GATES, closed_run);
  endtask

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  logic [CHAINS-1:0] sent [MOST];
  logic [CHAINS-1:0] seen [MOST];
  int longest;
  int cycles;
  int compared;
  int wrong;
  int failures;

  bit closed;

  initial begin
    longest = 0;
    enter_idle(closed);
    if (!closed) begin
      $display("SHIFT FAIL block clock gate not closed before the shift");
      $finish;
    end
    @(negedge clk);
    scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + WINDOW;
    if (cycles > MOST) begin
      $display("SHIFT FAIL chains of %0d flops are longer than the bench allows", longest);
      $finish;
    end

    // A bit driven before edge t leaves a chain of L flops after edge t + L - 1
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      scan_in = $urandom;
      sent[t] = scan_in;
      @(posedge clk);
      #1;
      seen[t] = scan_out;
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared = 0;
      wrong    = 0;
      if (length[chain] > 0) begin
        for (int t = 0; t + length[chain] - 1 < cycles; t++) begin
          compared++;
          if (seen[t + length[chain] - 1][chain] !== (sent[t][chain] ^ parity[chain])) wrong++;
        end
      end
      if (length[chain] == 0 || wrong != 0) failures++;
      $display("chain %2d  length %5d  parity %0d  compared %5d  wrong %5d%s", chain, length[chain],
               parity[chain], compared, wrong, length[chain] == 0 ? "  no scan path" : "");
    end
    if (failures) $display("SHIFT FAIL %0d chains", failures);
    else $display("SHIFT PASS");
    $finish;
  end

endmodule
