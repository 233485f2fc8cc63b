// ----------------------------------------------------------------------------
// fbc_sram_256x32.sv: 256x32 SRAM macro with its clock gate
// ----------------------------------------------------------------------------

module fbc_sram_256x32 (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       ce,
  input  logic       we,
  input  logic [7:0] addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic macro_clk;

  // Clock forced on in reset
  fbc_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (ce | rst),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram7_256x32 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
