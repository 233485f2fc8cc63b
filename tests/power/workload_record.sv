// ----------------------------------------------------------------------------
// workload_record.sv: port trace of a testbench run for replay
// ----------------------------------------------------------------------------

// Times are kept in ps, because $realtime scaled to ns inside a subroutine
// comes out wrong in this simulator.
`timescale 1ps/1ps

module workload_record (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         reg_clk,
  input logic         reg_rst_n,
  input logic         pix_valid,
  input logic         pix_ready,
  input logic [255:0] pix_data,
  input logic [17:0]  pix_tile,
  input logic         axi_awvalid,
  input logic         axi_awready,
  input logic [39:0]  axi_awaddr,
  input logic [7:0]   axi_awlen,
  input logic [2:0]   axi_awsize,
  input logic         axi_wvalid,
  input logic         axi_wready,
  input logic [255:0] axi_wdata,
  input logic [31:0]  axi_wstrb,
  input logic         axi_wlast,
  input logic         axi_bvalid,
  input logic         axi_bready,
  input logic [1:0]   axi_bresp,
  input logic         reg_req,
  input logic         reg_ack,
  input logic         reg_write,
  input logic [7:0]   reg_addr,
  input logic [31:0]  reg_wdata,
  input logic [31:0]  reg_rdata
);

  string path = "workload.trace";
  int    file = 0;

  initial begin
    void'($value$plusargs("trace=%s", path));
    file = $fopen(path, "w");
    if (file == 0) $display("WORKLOAD_RECORD FAIL cannot open %s", path);
  end

  // Clocks and inputs
  // An always block on a plain signal list runs as combinational logic in
  // this simulator, not at the time of the change, so lines are written at
  // the clock and reset edges and 0.2 ns after each clock edge, where the
  // testbench's inputs (driven 0.1 ns after the edge) have settled.
  logic [337:0] inputs;
  logic [337:0] written = '0;

  assign inputs = {pix_valid, pix_data, pix_tile, axi_awready, axi_wready, axi_bvalid, axi_bresp, reg_req,
                   reg_write, reg_addr, reg_wdata};

  task automatic write_line();
    if (file != 0) begin
      $fwrite(file, "I %0d %b%b%b%b %b %h %h %b%b%b %h %b%b %h %h\n", $time, core_clk, reg_clk, core_rst_n,
              reg_rst_n, pix_valid, pix_data, pix_tile, axi_awready, axi_wready, axi_bvalid, axi_bresp, reg_req,
              reg_write, reg_addr, reg_wdata);
    end
    written = inputs;
  endtask

  always @(posedge core_clk or negedge core_clk or posedge reg_clk or negedge reg_clk or
           posedge core_rst_n or negedge core_rst_n or posedge reg_rst_n or negedge reg_rst_n) begin
    write_line();
  end

  always @(posedge core_clk or negedge core_clk) begin
    #200;
    if (inputs !== written) write_line();
  end

  always @(posedge reg_clk or negedge reg_clk) begin
    #200;
    if (inputs !== written) write_line();
  end

  // Outputs, mid core cycle, where every output has settled
  always @(negedge core_clk) begin
    if (file != 0) begin
      $fwrite(file, "O %0d %b %b %h %h %h %b %h %h %b %b %b %h\n", $time, pix_ready, axi_awvalid, axi_awaddr,
              axi_awlen, axi_awsize, axi_wvalid, axi_wdata, axi_wstrb, axi_wlast, axi_bready, reg_ack, reg_rdata);
    end
  end

  final begin
    if (file != 0) $fclose(file);
  end

endmodule

bind fbc workload_record u_workload_record (.*);
