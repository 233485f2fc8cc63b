// ----------------------------------------------------------------------------
// xcheck_tb.sv: four-state check of control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_tb;

  localparam int  POWER_ON_CYCLES = 8;
  localparam int  IDLE_CLOSED     = 100;
  localparam int  IDLE_LIMIT      = 2000;
  localparam real CORE_PERIOD     = 1.0;
  localparam real REG_PERIOD      = 4.0;

  // Minimum lengths from the Balalaika-FBC Interface, section 6.1
  localparam int  CORE_RESET_MIN  = 4;
  localparam int  REG_RESET_MIN   = 4;

  logic core_clk   = 1'b0;
  logic reg_clk    = 1'b0;
  logic core_rst_n = 1'bx;
  logic reg_rst_n  = 1'bx;

  logic         pix_valid;
  logic [255:0] pix_data;
  logic [17:0]  pix_tile;
  logic         axi_awready;
  logic         axi_wready;
  logic         axi_bvalid;
  logic [1:0]   axi_bresp;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [15:0]  scan_in;

  wire          pix_ready;
  wire          axi_awvalid;
  wire  [39:0]  axi_awaddr;
  wire  [7:0]   axi_awlen;
  wire  [2:0]   axi_awsize;
  wire          axi_wvalid;
  wire  [255:0] axi_wdata;
  wire  [31:0]  axi_wstrb;
  wire          axi_wlast;
  wire          axi_bready;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [15:0]  scan_out;

  int errors = 0;
  bit checking = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #0.3;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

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
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Output checks
  // --------------------------------------------------------------------------

  function automatic void report(string message);
    errors++;
    if (errors <= 20) begin
      $display("XCHECK %0t ps: %s", $time, message);
    end
  endfunction

  function automatic void check_known(string name, logic value);
    if ($isunknown(value)) begin
      report($sformatf("%s is %b", name, value));
    end
  endfunction

  task automatic check_outputs();
    check_known("pix_ready", pix_ready);
    check_known("axi_awvalid", axi_awvalid);
    check_known("axi_wvalid", axi_wvalid);
    check_known("axi_bready", axi_bready);
    check_known("axi_wlast", axi_wlast);
    check_known("reg_ack", reg_ack);
  endtask

  // Sampled off both clock edges
  always @(negedge core_clk) if (checking) check_outputs();
  always @(negedge reg_clk)  if (checking) check_outputs();

  // --------------------------------------------------------------------------
  // Block clock gate
  // --------------------------------------------------------------------------

  // The gated clock is probed just after each rising edge of core_clk
  int closed_run  = 0;
  int opened      = 0;

  always @(posedge core_clk) begin
    #0.05;
    if (checking && $isunknown(dut.core_gclk)) begin
      report($sformatf("core_gclk is %b", dut.core_gclk));
    end
    if (dut.core_gclk === 1'b0) begin
      closed_run++;
    end else begin
      closed_run = 0;
      opened++;
    end
  end

  task automatic enter_idle(string source);
    int waited = 0;
    while (closed_run < IDLE_CLOSED && waited < IDLE_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    #0.1;
    if (closed_run < IDLE_CLOSED) begin
      report($sformatf("gate closed for only %0d edges in a row before %s", closed_run, source));
    end else begin
      $display("XCHECK %0d closed edges in a row before %s", closed_run, source);
    end
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // Legal idle handshakes, random readiness, unknown data
  task automatic drive_idle();
    pix_valid   = 1'b0;
    pix_data    = 'x;
    pix_tile    = 'x;
    axi_awready = 1'($urandom);
    axi_wready  = 1'($urandom);
    axi_bvalid  = 1'b0;
    axi_bresp   = 'x;
    reg_req     = 1'b0;
    reg_write   = 'x;
    reg_addr    = 'x;
    reg_wdata   = 'x;
    scan_in     = 'x;
  endtask

  // Asserted a fraction of a cycle after a rising edge, held for the minimum
  task automatic core_reset(real fraction);
    int opened_before;

    @(posedge core_clk);
    #(CORE_PERIOD * fraction);
    opened_before = opened;
    core_rst_n = 1'b0;
    #(CORE_PERIOD * real'(CORE_RESET_MIN));
    core_rst_n = 1'b1;
    if (opened == opened_before) begin
      report("block gate stayed closed through a core reset");
    end
  endtask

  task automatic reg_reset(real fraction);
    @(posedge reg_clk);
    #(REG_PERIOD * fraction);
    reg_rst_n = 1'b0;
    #(REG_PERIOD * real'(REG_RESET_MIN));
    reg_rst_n = 1'b1;
  endtask

  initial begin
    pix_valid   = 'x;
    pix_data    = 'x;
    pix_tile    = 'x;
    axi_awready = 'x;
    axi_wready  = 'x;
    axi_bvalid  = 'x;
    axi_bresp   = 'x;
    reg_req     = 'x;
    reg_write   = 'x;
    reg_addr    = 'x;
    reg_wdata   = 'x;
    scan_in     = 'x;

    // Both resets asserted with every other input unknown
    #1.2;
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    repeat (POWER_ON_CYCLES) @(posedge reg_clk);

    // Release on the inactive clock edges
    @(negedge core_clk);
    drive_idle();
    core_rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;

    // Internal resets end at the second rising edge of each clock
    repeat (3) @(posedge reg_clk);
    checking = 1'b1;

    // Each reset alone and both together, every one from a closed gate
    for (int round = 0; round < 3; round++) begin
      enter_idle($sformatf("core reset %0d", round));
      core_reset(0.15 + 0.3 * real'(round));
      enter_idle($sformatf("register reset %0d", round));
      reg_reset(0.2 + 0.3 * real'(round));
      enter_idle($sformatf("both resets %0d", round));
      fork
        core_reset(0.25 + 0.3 * real'(round));
        reg_reset(0.1 + 0.3 * real'(round));
      join
    end
    enter_idle("the end");

    if (errors == 0) begin
      $display("XCHECK PASS");
      $finish;
    end
    $display("%0d unknown control output samples or gate errors", errors);
    $display("XCHECK FAIL");
    $fatal(1);
  end

  // Random readiness on the AXI channels throughout
  always @(negedge core_clk) begin
    if (checking) begin
      axi_awready = 1'($urandom);
      axi_wready  = 1'($urandom);
    end
  end

endmodule
